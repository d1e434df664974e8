# Post-route engineering change of the tile
#
# Reads the routed tile (TILE_ECO_SOURCE/6_final.odb) with its extracted
# parasitics at every corner, changes cells on the placed and routed layout,
# routes again only the nets whose pins changed, and writes 6_1_fill.odb and
# 6_1_fill.sdc into this variant's results, from which the flow's own final
# report and GDS stages continue.
#
# The changes, each for a figure of the first whole sign-off run of the routed
# tile (run 08; record runs/07_tile_route.rst):
# 1. Clock of the egress entries. The egress entries' registers sit behind
#    their clock gates on a branch that reached them 63 ps before the other
#    registers at SS (267 against 330 ps), so the grant and read paths from the
#    queues into the entries missed setup by up to 92.8 ps, and paths out of
#    the entries missed hold at FF by up to 4.6 ps. Two buffers ahead of each
#    entry's clock gate move the branch back towards the others. The paths out
#    of the entries had more than 640 ps of setup slack at SS.
# 2. Data slew. The drivers of pins over the Liberty limit of 320 ps at SS are
#    sized up in place.
# 3. Setup at SS. Cells on the failing paths move to a faster threshold
#    voltage (R to L to SL, same footprint, no new wires) or, once SLVT, one
#    size up in place, a step a round; a round that does not improve the worst
#    slack is undone.
# 4. Hold at FF (repair_timing -hold), with the HB delay cells freed as in the
#    tree stage.
# Sizing in place keeps each net's extracted parasitics, so steps 2 and 3 are
# judged on the routed wires. repair_design and repair_timing -setup were
# tried here first (run 09-1): with no estimate for the nets that they change
# (see below), repair_design split a 22-load net into a buffer that then
# drove 64 fF at 213 ps of slew, and the routed result missed setup by 138.7
# ps where the repair had read +15.1 ps.
# Unchanged cells stay where they are: only new, resized and displaced cells
# move in legalization, and only the nets on their pins are routed again.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

proc eco_fail {message} {
  error "tile eco: $message"
}

set source_dir $::env(TILE_ECO_SOURCE)
foreach file {6_final.odb 6_final.spef 5_route.sdc 6_1_fill.sdc} {
  if {![file exists $source_dir/$file] || [file size $source_dir/$file] == 0} {
    eco_fail "$source_dir/$file is missing or empty"
  }
}
read_db $source_dir/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Parasitics before constraints: the port delays refer to the mean clock
# arrival of this layout. The resizer keeps the extracted parasitics of the
# nets that it leaves alone and times the nets that it changes without wires
# (EST-0027): estimate_parasitics -placement after read_spef makes the resizer
# stop with EST-0104, and after a global route of the routed tile the
# resizer finds incomplete routes (RSZ-0074). Only the hold repair below adds
# nets; the final report times the routed result on its own extraction.
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $source_dir/6_final.spef
}
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
set_propagated_clock [all_clocks]

proc eco_report {label} {
  foreach corner $::env(CORNERS) {
    puts [format "tile eco: %-28s %s setup %8.1f ps, hold %8.1f ps" $label $corner \
      [expr {[sta::worst_slack_scene $corner max] * 1e12}] [expr {[sta::worst_slack_scene $corner min] * 1e12}]]
  }
  report_tns
}

# Snapshot of the routed layout: master and origin of every instance
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getOrigin]]
}
eco_report "routed"

remove_fillers
global_route -start_incremental

# 1. Clock of the egress entries
set entry_gates [get_cells -hierarchical u_egress.g_entry*.u_icg.u_cell]
if {[llength $entry_gates] != 7} {
  eco_fail "expected 7 egress entry clock gates (2 x 4 beats - 1), found [llength $entry_gates]"
}
set skew_buffer BUFx4_ASAP7_75t_L
set serial 0
foreach gate $entry_gates {
  set pin [get_pins [get_full_name $gate]/CLK]
  set box [[sta::sta_to_db_inst $gate] getBBox]
  set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  foreach stage {0 1} {
    insert_buffer -buffer_cell $skew_buffer -net [get_nets -of_objects $pin] -load_pins $pin \
      -location $location -buffer_name eco_entry_clk_$serial
    incr serial
  }
}
eco_report "entry clocks delayed"

# 2. Data slew at SS
# Next larger size of a cell in its own family and threshold voltage, or ""
proc eco_larger {master} {
  if {![regexp {^([A-Za-z0-9]+?)x([0-9]+)f?_ASAP7_75t_(R|L|SL)$} $master all stem size vt]} {
    return ""
  }
  set best ""
  set best_size 1000
  foreach cell [get_lib_cells */${stem}x*_ASAP7_75t_$vt] {
    set name [get_name $cell]
    if {![regexp "^${stem}x(\[0-9\]+)f?_ASAP7_75t_${vt}\$" $name all candidate]} continue
    if {$candidate > $size && $candidate < $best_size} {
      set best $name
      set best_size $candidate
    }
  }
  return $best
}

proc eco_resize {inst} {
  set master [get_property $inst ref_name]
  if {[string match SDF* $master] || [string match ICG* $master] || [string match TAPCELL* $master]} {
    return 0
  }
  set larger [eco_larger $master]
  if {$larger eq ""} {
    return 0
  }
  replace_cell $inst [lindex [get_lib_cells */$larger] 0]
  return 1
}

# Faster threshold voltage of the same cell (R to L, L to SL), or ""; the
# flavours share their footprint and pins, so a swap needs no new wires
proc eco_faster {master} {
  if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $master all stem vt]} {
    return ""
  }
  set next [dict get {R L L SL} $vt]
  set cells [get_lib_cells */${stem}_ASAP7_75t_$next]
  if {[llength $cells] == 0} {
    return ""
  }
  return ${stem}_ASAP7_75t_$next
}

proc eco_same_footprint {a b} {
  return [expr {[regsub {_ASAP7_75t_(R|L|SL)$} $a ""] eq [regsub {_ASAP7_75t_(R|L|SL)$} $b ""]}]
}

proc eco_slew_pins {limit} {
  set found {}
  foreach pin [get_pins -hierarchical * -filter "direction == input"] {
    if {[get_property $pin slew_max] > $limit} {
      lappend found $pin
    }
  }
  return $found
}

set slew_limit 300.0
for {set round 1} {$round <= 3} {incr round} {
  set pins [eco_slew_pins $slew_limit]
  puts "tile eco: slew round $round: [llength $pins] pins over $slew_limit ps"
  if {[llength $pins] == 0} break
  set drivers [dict create]
  foreach pin $pins {
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] [get_cells -of_objects $driver]
    }
  }
  set resized 0
  dict for {name inst} $drivers {
    incr resized [eco_resize $inst]
  }
  puts "tile eco: slew round $round: $resized of [dict size $drivers] drivers sized up"
  if {$resized == 0} break
}
eco_report "slew repaired"

# 3. Setup at SS
# A cell on a failing path moves to a faster threshold voltage first, and is
# sized up once it is SLVT.
proc eco_wns {} {
  return [expr {[sta::worst_slack_scene WC max] * 1e12}]
}

for {set round 1} {$round <= 8} {incr round} {
  set before_wns [eco_wns]
  if {$before_wns >= 10.0} break
  set candidates [dict create]
  foreach path_end [find_timing_paths -path_delay max -corner WC -group_path_count 200 -endpoint_path_count 1 -slack_max 10] {
    foreach pin [[$path_end path] pins] {
      if {[get_property $pin direction] ne "output"} continue
      set inst [get_cells -of_objects $pin]
      if {[get_property $pin slew_max] < 60.0 && [llength [get_pins -of_objects [get_nets -of_objects $pin]]] < 4} continue
      dict set candidates [get_full_name $inst] $inst
    }
  }
  set changed {}
  dict for {name inst} $candidates {
    set master [get_property $inst ref_name]
    if {[string match SDF* $master] || [string match ICG* $master]} continue
    set faster [eco_faster $master]
    if {$faster ne ""} {
      replace_cell $inst [lindex [get_lib_cells */$faster] 0]
      lappend changed [list $inst $master]
    } elseif {[eco_resize $inst]} {
      lappend changed [list $inst $master]
    }
  }
  set after_wns [eco_wns]
  puts [format "tile eco: setup round %d: %d cells sized up, WNS %.1f -> %.1f ps" $round [llength $changed] $before_wns $after_wns]
  if {[llength $changed] == 0} break
  if {$after_wns <= $before_wns} {
    foreach change $changed {
      lassign $change inst master
      replace_cell $inst [lindex [get_lib_cells */$master] 0]
    }
    puts "tile eco: setup round $round undone"
    break
  }
}
eco_report "setup repaired"

# 4. Hold at FF
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing_helper -hold -max_buffer_percent 10
eco_report "hold repaired"

# Legalization of the changed cells alone
set changed_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]
      && [eco_same_footprint [lindex [dict get $before $name] 0] [[$inst getMaster] getName]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
    }
  } else {
    lappend changed_insts $inst
  }
}
puts "tile eco: [llength $changed_insts] new or resized cells (threshold-voltage swaps not counted)"
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && [dict exists $before [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
global_connect

# Nets whose pins changed or moved lose their wires and are routed again
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master origin
    if {[eco_same_footprint $master [[$inst getMaster] getName]] && $origin eq [$inst getOrigin]} continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "tile eco: [dict size $touched] nets to route again"
global_route -end_incremental
eco_report "legalized, estimated"

set drt_args {}
append_env_var drt_args dbProcessNode -db_process_node 1
append_env_var drt_args OR_SEED -or_seed 1
append_env_var drt_args OR_K -or_k 1
append_env_var drt_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var drt_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1 {*}$drt_args
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
foreach file {5_route.sdc 6_1_fill.sdc} {
  file copy -force $source_dir/$file $::env(RESULTS_DIR)/$file
}

if {![design_is_routed]} {
  eco_fail "nets are left unrouted"
}
set violations 0
if {[file exists $::env(REPORTS_DIR)/6_eco_drc.rpt]} {
  set report [open $::env(REPORTS_DIR)/6_eco_drc.rpt]
  set violations [regexp -all {violation type} [read $report]]
  close $report
}
puts "tile eco: $violations routing violations"
if {$violations > 0} {
  eco_fail "$violations routing violations remain (see 6_eco_drc.rpt)"
}
