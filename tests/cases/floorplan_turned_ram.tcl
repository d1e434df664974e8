# A top database whose SRAM of port 0 stands in R0, with its pins facing the
# west edge instead of its shaper. Run with TURNED_INPUT (a top database) and
# TURNED_OUTPUT.
read_db $::env(TURNED_INPUT)
set block [ord::get_db_block]

set ram ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64" && [regexp {(\d+)} [$inst getName] -> port] && $port == 0} {
    set ram $inst
  }
}
if {$ram eq ""} {
  error "no SRAM of port 0"
}

# The floorplan fixes the macros, so the SRAM is released while it turns
set box [$ram getBBox]
set x [$box xMin]
set y [$box yMin]
$ram setPlacementStatus PLACED
$ram setOrient R0
$ram setLocation $x $y
$ram setPlacementStatus FIRM
puts "[$ram getName] turned to [$ram getOrient] at [$box xMin] [$box yMin]"
write_db $::env(TURNED_OUTPUT)
