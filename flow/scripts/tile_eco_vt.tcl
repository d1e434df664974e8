# Threshold-voltage pass on the changed tile
#
# Reads the tile after its post-route change (TILE_ECO_SOURCE/6_final.odb and
# the final report's extraction of it), moves cells on the setup paths that
# miss or nearly miss at SS to a faster threshold voltage (R to L, L to SL),
# and writes 6_1_fill.odb and its constraints into this variant's results. The
# flavours of a cell share footprint and pins, so nothing is placed or routed
# again; the flow's own final report then extracts and times the result.
#
# Reason: the change in flow/scripts/tile_eco.tcl read +42.8 ps at SS with the
# nets that it rerouted timed without wires, and its routed result read
# -1.8 ps at one endpoint (run 09).

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

proc vt_fail {message} {
  error "tile vt: $message"
}

set source_dir $::env(TILE_ECO_SOURCE)
foreach file {6_final.odb 6_final.spef 5_route.sdc 6_1_fill.sdc} {
  if {![file exists $source_dir/$file] || [file size $source_dir/$file] == 0} {
    vt_fail "$source_dir/$file is missing or empty"
  }
}
read_db $source_dir/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $source_dir/6_final.spef
}
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
set_propagated_clock [all_clocks]

proc vt_slack {corner min_max} {
  return [expr {[sta::worst_slack_scene $corner $min_max] * 1e12}]
}

proc vt_report {label} {
  foreach corner $::env(CORNERS) {
    puts [format "tile vt: %-12s %s setup %8.1f ps, hold %8.1f ps" $label $corner \
      [vt_slack $corner max] [vt_slack $corner min]]
  }
}

proc vt_faster {master} {
  if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $master all stem vt]} {
    return ""
  }
  set next ${stem}_ASAP7_75t_[dict get {R L L SL} $vt]
  if {[llength [get_lib_cells */$next]] == 0} {
    return ""
  }
  return $next
}

vt_report "before"
# Target: 5 ps of setup slack at SS. A swap is kept only if setup at SS does
# not get worse and hold at FF stays at 3 ps or more (or, if it was already
# lower, does not fall): a faster cell on a failing setup path can also sit on
# a short path, and a whole round of ten swaps took hold at FF from 5.5 to
# 1.6 ps.
set setup_target 5.0
set hold_floor 3.0
set swapped 0
for {set round 1} {$round <= 6} {incr round} {
  set round_start [vt_slack WC max]
  if {$round_start >= $setup_target} break
  set kept 0
  set tried 0
  # The cells are read into names first: a swap retimes the design, which
  # frees the path objects of the search, and reading them after a swap
  # crashed the session (Signal 11 in sta::Path::vertex, run 20-5's tile).
  set seen [dict create]
  set names {}
  foreach path_end [find_timing_paths -path_delay max -corner WC -group_path_count 100 \
                      -endpoint_path_count 1 -slack_max $setup_target] {
    foreach pin [[$path_end path] pins] {
      if {[get_property $pin direction] ne "output"} continue
      set name [get_full_name [get_cells -of_objects $pin]]
      if {[dict exists $seen $name]} continue
      dict set seen $name 1
      lappend names $name
    }
  }
  foreach name $names {
    set inst [get_cells $name]
    set master [get_property $inst ref_name]
    if {[string match SDF* $master] || [string match ICG* $master]} continue
    set faster [vt_faster $master]
    if {$faster eq ""} continue
    set setup_before [vt_slack WC max]
    set hold_before [vt_slack BC min]
    replace_cell $inst [lindex [get_lib_cells */$faster] 0]
    incr tried
    set setup_after [vt_slack WC max]
    set hold_after [vt_slack BC min]
    if {$setup_after < $setup_before || ($hold_after < $hold_floor && $hold_after < $hold_before)} {
      replace_cell $inst [lindex [get_lib_cells */$master] 0]
    } else {
      incr kept
    }
  }
  puts [format "tile vt: round %d: %d of %d swaps kept, setup %.1f -> %.1f ps, hold at FF %.1f ps" \
    $round $kept $tried $round_start [vt_slack WC max] [vt_slack BC min]]
  incr swapped $kept
  if {$kept == 0} break
}
puts "tile vt: $swapped cells on a faster threshold voltage"
vt_report "after"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
foreach file {5_route.sdc 6_1_fill.sdc} {
  file copy -force $source_dir/$file $::env(RESULTS_DIR)/$file
}
