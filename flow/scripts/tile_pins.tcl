# Tile pins, placed once the power grid exists so that the M5 pins can keep
# clear of the M5 straps
#
# Inputs 0 to 3 (row bus and credit) are on the south edge, each in its own
# quarter from west to east. Inputs 4 and 5, the egress port, then inputs 6
# and 7 follow on the north edge. The short edges take M3 and M5 pins mixed in
# x order. The clock, reset, scan, tile number and time base ports take the
# free slots at the west end of the south edge, facing the top's south band.
# The register chain enters on the west edge and leaves on the east edge at
# the same height, on M4.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# Port groups in edge order
proc tile_input_pins {p} {
  set names [list "row_valid\[$p\]" "row_first\[$p\]"]
  for {set bit 0} {$bit < 24} {incr bit} { lappend names "row_side\[[expr {24 * $p + $bit}]\]" }
  for {set bit 0} {$bit < 64} {incr bit} { lappend names "row_data\[[expr {64 * $p + $bit}]\]" }
  lappend names "credit_out\[$p\]"
  return $names
}

set egress [list eg_valid eg_ready eg_last]
for {set bit 0} {$bit < 24} {incr bit} { lappend egress "eg_tag\[$bit\]" }
for {set bit 0} {$bit < 64} {incr bit} { lappend egress "eg_data\[$bit\]" }

set south [concat [tile_input_pins 0] [tile_input_pins 1] [tile_input_pins 2] [tile_input_pins 3]]
set north [concat [tile_input_pins 4] [tile_input_pins 5] $egress [tile_input_pins 6] [tile_input_pins 7]]

set corner [list clk rst_n scan_en scan_in scan_out]
for {set bit 2} {$bit >= 0} {incr bit -1} { lappend corner "tile_id\[$bit\]" }
for {set bit 15} {$bit >= 0} {incr bit -1} { lappend corner "time_now\[$bit\]" }

set west [list chain_in_valid]
for {set bit 0} {$bit < 8} {incr bit} { lappend west "chain_in_data\[$bit\]" }

set east [list chain_out_valid]
for {set bit 0} {$bit < 8} {incr bit} { lappend east "chain_out_data\[$bit\]" }

# Every port in exactly one group
set grouped [concat $south $north $corner $west $east]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[lsearch -exact $grouped [$bterm getName]] < 0} {
    error "tile pins: port [$bterm getName] has no edge"
  }
}
foreach name $grouped {
  if {[$block findBTerm $name] eq "NULL"} {
    error "tile pins: the netlist has no port $name"
  }
}

# M5 strap keep-outs, from the grid as built
set keep_out {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
      lappend keep_out [list [$box xMin] [$box xMax]]
    }
  }
}
if {![llength $keep_out]} {
  error "tile pins: no M5 strap found"
}

# Slots on the short edges
# Every other track of M3 and of M5 within the core's x range, with two M5
# tracks of clearance to each strap.
set clearance [expr {round(0.096 * $dbu)}]
set slots {}
foreach layer {M3 M5} {
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set index 0
  foreach x [$grid getGridX] {
    incr index
    if {$index % 2 || $x < [$core xMin] || $x > [$core xMax]} continue
    set free 1
    if {$layer eq "M5"} {
      foreach strap $keep_out {
        if {$x > [lindex $strap 0] - $clearance && $x < [lindex $strap 1] + $clearance} { set free 0 }
      }
    }
    if {$free} { lappend slots [list $x $layer] }
  }
}
set slots [lsort -integer -index 0 $slots]

# Spread one edge's pins evenly over its slots, in order
proc tile_place_edge {names slots y} {
  set count [llength $names]
  set room [llength $slots]
  if {$count > $room} {
    error "tile pins: $count pins for $room slots"
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $slots [expr {int(($i + 0.5) * $room / $count)}]] x layer
    set width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double($dbu)}]
    place_pin -pin_name [lindex $names $i] -layer $layer \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -pin_size [list $width 0.2] -force_to_die_boundary
  }
}

tile_place_edge $south $slots [$die yMin]
tile_place_edge $north $slots [$die yMax]

# West end of the south edge
# Every other slot that the row pins left free, from the west end, so that
# these pins spread over about 3 um and keep a free track between their wires.
set count [llength $south]
set room [llength $slots]
set taken {}
for {set i 0} {$i < $count} {incr i} { lappend taken [expr {int(($i + 0.5) * $room / $count)}] }
set free {}
for {set i 0} {$i < $room} {incr i} {
  if {$i ni $taken} { lappend free [lindex $slots $i] }
}
set corner_slots {}
for {set i 0} {$i < [llength $free]} {incr i 2} { lappend corner_slots [lindex $free $i] }
tile_place_edge $corner [lrange $corner_slots 0 [expr {[llength $corner] - 1}]] [$die yMin]

# Long edges, every fourth M4 track from 30 tracks above mid-height
# The chain keeps the rows that it had while these edges also held the
# top-driven pins, so the top's chain wires across the channels stay as built.
set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
set rows [$grid getGridY]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set centre 0
while {[lindex $rows $centre] < $middle} { incr centre }
set first [expr {$centre + 30}]
set chain_rows {}
for {set i 0} {$i < [llength $west]} {incr i} {
  set name [lindex $west $i]
  set y [expr {[lindex $rows [expr {$first + 4 * $i}]] / double($dbu)}]
  place_pin -pin_name $name -layer M4 -location [list [expr {[$die xMin] / double($dbu)}] $y] \
    -pin_size {0.2 0.024} -force_to_die_boundary
  if {[string match chain_in* $name]} { lappend chain_rows $y }
}
for {set i 0} {$i < [llength $east]} {incr i} {
  place_pin -pin_name [lindex $east $i] -layer M4 \
    -location [list [expr {[$die xMax] / double($dbu)}] [lindex $chain_rows $i]] \
    -pin_size {0.2 0.024} -force_to_die_boundary
}

# Every port placed
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    error "tile pins: [$bterm getName] is not placed"
  }
}
puts "Tile pins: [llength $south] south and [llength $corner] at its west end, [llength $north] north, [llength $west] west, [llength $east] east"
