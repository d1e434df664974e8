# Hold repair on the routed tile
#
# The clock tree stage repairs hold on estimated parasitics. This stage reads
# the tile after its threshold-voltage pass (variant eco_vt) with its own
# extraction, repairs hold with the flow's margin, and routes again only the
# nets of new or moved cells. It first ran after the post-route pin move,
# which put 90 um of wire ahead of the clock tree and took hold at SS from
# +1.7 to -7.1 ps (run 12-1); the pins are now placed at the floorplan.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

proc hold_fail {message} {
  error "tile hold eco: $message"
}

set source_dir $::env(TILE_ECO_SOURCE)
foreach file {6_final.odb 6_final.spef 5_route.sdc 6_1_fill.sdc} {
  if {![file exists $source_dir/$file] || [file size $source_dir/$file] == 0} {
    hold_fail "$source_dir/$file is missing or empty"
  }
}
read_db $source_dir/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $source_dir/6_final.spef
}
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
set_propagated_clock [all_clocks]

proc hold_report {label} {
  foreach corner $::env(CORNERS) {
    puts [format "tile hold eco: %-22s %s setup %8.1f ps, hold %8.1f ps" $label $corner \
      [expr {[sta::worst_slack_scene $corner max] * 1e12}] [expr {[sta::worst_slack_scene $corner min] * 1e12}]]
  }
}

proc eco_same_footprint {a b} {
  return [expr {[regsub {_ASAP7_75t_(R|L|SL)$} $a ""] eq [regsub {_ASAP7_75t_(R|L|SL)$} $b ""]}]
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getOrigin]]
}
hold_report "routed"

remove_fillers
global_route -start_incremental

unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing_helper -hold -max_buffer_percent 2
hold_report "hold repaired"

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
puts "tile hold eco: [llength $changed_insts] new or resized cells (threshold-voltage swaps not counted)"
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
puts "tile hold eco: [dict size $touched] nets to route again"
global_route -end_incremental
hold_report "legalized, estimated"

set drt_args {}
append_env_var drt_args dbProcessNode -db_process_node 1
append_env_var drt_args OR_SEED -or_seed 1
append_env_var drt_args OR_K -or_k 1
append_env_var drt_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var drt_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
detailed_route -output_drc $::env(REPORTS_DIR)/6_hold_drc.rpt -verbose 1 {*}$drt_args
check_antennas -report_file $::env(REPORTS_DIR)/6_hold_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
foreach file {5_route.sdc 6_1_fill.sdc} {
  file copy -force $source_dir/$file $::env(RESULTS_DIR)/$file
}

if {![design_is_routed]} {
  hold_fail "nets are left unrouted"
}
set violations 0
if {[file exists $::env(REPORTS_DIR)/6_hold_drc.rpt]} {
  set report [open $::env(REPORTS_DIR)/6_hold_drc.rpt]
  set violations [regexp -all {violation type} [read $report]]
  close $report
}
puts "tile hold eco: $violations routing violations"
if {$violations > 0} {
  hold_fail "$violations routing violations remain (see 6_hold_drc.rpt)"
}
