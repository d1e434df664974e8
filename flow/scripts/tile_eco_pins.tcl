# Post-route move of the tile's top-driven pins to its south edge
#
# Reads the routed tile after its threshold-voltage pass (TILE_ECO_SOURCE,
# variant eco_vt), moves the pins that the top drives or reads itself from the
# middle of the west edge to free pin slots at the west end of the south edge,
# routes again only the nets of those pins, and writes 6_1_fill.odb and
# 6_1_fill.sdc into this variant's results, from which the flow's own final
# report and GDS stages continue.
#
# Why (run 10-3, runs/10_top_route.rst): the tiles stand at the 50 um bump
# pitch with channels of 0.67 um between them, and the abstract blocks M1 to
# M6 over the whole tile. time_now, tile_id, rst_n, clk, scan_en, scan_in and
# scan_out sat on M4 at 88 to 93 um up the west edge, so the top could reach
# them only along those channels, which global routing counts as no capacity;
# the top's global route stopped on 4,152 overflows, 85% of them there. On the
# south edge they face the top's south band, where their drivers and loads
# stand. The register chain (chain_in_*, chain_out_*) runs between neighbours
# straight across a channel at one height and stays on the long edges.
#
# No cell moves or changes: each moved pin's net loses its wire and is routed
# again from the new pin to the same port buffer at mid-height (about 90 um
# more wire on each of the 24 nets). The clock net gains that wire ahead of the
# tree's two root buffers, so every register's insertion grows alike.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL

proc pins_fail {message} {
  error "tile pins eco: $message"
}

set source_dir $::env(TILE_ECO_SOURCE)
foreach file {6_final.odb 5_route.sdc 6_1_fill.sdc} {
  if {![file exists $source_dir/$file] || [file size $source_dir/$file] == 0} {
    pins_fail "$source_dir/$file is missing or empty"
  }
}
read_db $source_dir/6_final.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# The pins to move, in slot order from west to east
set moved [list clk rst_n scan_en scan_in scan_out]
for {set bit 2} {$bit >= 0} {incr bit -1} { lappend moved "tile_id\[$bit\]" }
for {set bit 15} {$bit >= 0} {incr bit -1} { lappend moved "time_now\[$bit\]" }
foreach name $moved {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    pins_fail "the tile has no port $name"
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box xMin] != [$die xMin]} {
    pins_fail "$name is not on the west edge (x = [$box xMin]): this stage expects the layout of eco_vt"
  }
}

# Free slots on the south edge
# The slots are those of flow/scripts/tile_pins.tcl: every other track of M3
# and of M5 within the core's x range, M5 slots two tracks clear of the M5
# straps. A slot is free when no pin on its layer lies within one slot pitch.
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
  pins_fail "no M5 strap found"
}
set used [dict create M3 {} M5 {}]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMin] != [$die yMin]} continue
      set layer [[$box getTechLayer] getName]
      if {$layer ni {M3 M5}} {
        pins_fail "south pin [$bterm getName] is on $layer"
      }
      dict lappend used $layer [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
}
set clearance [expr {round(0.096 * $dbu)}]
set slots {}
foreach layer {M3 M5} {
  set tech_layer [$tech findLayer $layer]
  set grid [$block findTrackGrid $tech_layer]
  set slot_pitch [expr {2 * [$tech_layer getPitch]}]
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
    foreach other [dict get $used $layer] {
      if {abs($other - $x) < $slot_pitch} { set free 0 }
    }
    if {$free} { lappend slots [list $x $layer] }
  }
}
# Every other free slot from the west end, so that the moved pins spread over
# about 4 um and keep a free track between their wires
set free_slots [lsort -integer -index 0 $slots]
set slots {}
for {set i 0} {$i < [llength $free_slots]} {incr i 2} {
  lappend slots [lindex $free_slots $i]
}
if {[llength $slots] < [llength $moved]} {
  pins_fail "[llength $slots] free south slots for [llength $moved] pins"
}

# Move each pin to its slot and reconnect its net, which marks the net for the
# incremental global route; the net's old wire goes
remove_fillers
global_route -start_incremental
set index 0
foreach name $moved {
  lassign [lindex $slots $index] x layer
  incr index
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  set width [expr {[[$tech findLayer $layer] getWidth] / double($dbu)}]
  place_pin -pin_name $name -layer $layer -location [list [expr {$x / double($dbu)}] [expr {[$die yMin] / double($dbu)}]] \
    -pin_size [list $width 0.2] -force_to_die_boundary
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box yMin] != [$die yMin] || [llength [$bterm getBPins]] != 1} {
    pins_fail "$name did not land on the south edge"
  }
  $bterm disconnect
  $bterm connect $net
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts [format "tile pins eco: %-12s -> %s x = %.3f um" $name $layer [expr {$x / double($dbu)}]]
}
global_route -end_incremental

set drt_args {}
append_env_var drt_args dbProcessNode -db_process_node 1
append_env_var drt_args OR_SEED -or_seed 1
append_env_var drt_args OR_K -or_k 1
append_env_var drt_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var drt_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
detailed_route -output_drc $::env(REPORTS_DIR)/6_pins_drc.rpt -verbose 1 {*}$drt_args
check_antennas -report_file $::env(REPORTS_DIR)/6_pins_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
foreach file {5_route.sdc 6_1_fill.sdc} {
  file copy -force $source_dir/$file $::env(RESULTS_DIR)/$file
}

if {![design_is_routed]} {
  pins_fail "nets are left unrouted"
}
set violations 0
if {[file exists $::env(REPORTS_DIR)/6_pins_drc.rpt]} {
  set report [open $::env(REPORTS_DIR)/6_pins_drc.rpt]
  set violations [regexp -all {violation type} [read $report]]
  close $report
}
puts "tile pins eco: $violations routing violations"
if {$violations > 0} {
  pins_fail "$violations routing violations remain (see 6_pins_drc.rpt)"
}
