# Placement region for the logic that serves both shaper columns

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Region
# xbar_cfg trades single-cycle signals with all eight shapers, both ends of
# the register chain and the AXI4-Lite pins, and the time base counter and the
# core reset's input register each feed a copy beside every shaper group and
# tile. These registers are therefore kept in the middle of the south band,
# halfway between the two shaper columns, with the logic that feeds them.
# The legalizer keeps other cells out of the region, so the row-bus repeaters
# stand on either side of it. A region half as tall made the global placer
# diverge (GPL-0305).

set tile_x0 {}
set tile_x1 {}
set tile_y0 {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "xbar_tile"} continue
  set box [$inst getBBox]
  lappend tile_x0 [$box xMin]
  lappend tile_x1 [$box xMax]
  lappend tile_y0 [$box yMin]
}
if {[llength $tile_x0] != 8} {
  error "xbar_top regions: found [llength $tile_x0] tiles, not 8"
}
set middle [expr {([tcl::mathfunc::min {*}$tile_x0] + [tcl::mathfunc::max {*}$tile_x1]) / 2}]
set half_width [expr {round(30.0 * $dbu)}]
set halo [expr {round(2.0 * $dbu)}]

set region [odb::dbRegion_create $block config]
odb::dbBox_create $region [expr {$middle - $half_width}] [$core yMin] \
  [expr {$middle + $half_width}] [expr {[tcl::mathfunc::min {*}$tile_y0] - $halo}]
set group [odb::dbGroup_create $region config]

# Members
# The logic in front of each register is followed back to the previous
# register, macro or port, so that the select between the eight shapers'
# responses stands with the registers that use it.
proc is_boundary {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG|TIE)} [$master getName]]}]
}

set members {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^(u_cfg\.|u_timebase\.(count|phase)|u_reset\.core_rst_in)} $name]} {
    dict set members $inst 1
  }
}
set registers [dict size $members]
if {$registers == 0} {
  error "xbar_top regions: no register of u_cfg, u_timebase or u_reset found"
}

set queue [dict keys $members]
while {[llength $queue]} {
  set queue [lassign $queue inst]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach driver [[$iterm getNet] getITerms] {
      if {![$driver isOutputSignal]} continue
      set source [$driver getInst]
      if {[dict exists $members $source] || [is_boundary $source]} continue
      dict set members $source 1
      lappend queue $source
    }
  }
}

foreach inst [dict keys $members] {
  $group addInst $inst
}
utl::info FLW 920 "xbar_top regions: $registers registers and [expr {[dict size $members] - $registers}] cells of their logic kept in the middle of the south band"
