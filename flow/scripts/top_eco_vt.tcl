# Threshold-voltage repair on the routed top
#
# Reads the routed top (TOP_ECO_SOURCE, the route stage's 6_final.odb and
# its extraction), moves data-path cells of the hold paths that miss at any
# corner to a slower threshold voltage (SL to L, L to R), then those of the
# setup paths that miss at SS to a faster one, then the drivers of data pins
# whose slew is over the target to a faster one, and writes 6_1_fill.odb and
# its constraints into this variant's results. The flavours of a cell share
# footprint and pins, so nothing is placed or routed again and the
# extraction holds; the flow's own final report then extracts and times the
# result.
#
# A new cell needs a placement and a route: on the routed top, incremental
# detailed routes of hold and slew cells in the row-bus bands did not
# converge (runs 17-10, 20-4, 21-5, 26-3, 27-7 and 27-9), so the top's slew
# and hold margins are made before detailed routing (top_grt_repair.tcl) and
# this stage adds no cell.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

proc vt_fail {message} {
  error "xbar_top vt: $message"
}

set source_dir $::env(TOP_ECO_SOURCE)
foreach file {6_final.odb 6_final.spef 5_route.sdc 6_1_fill.sdc} {
  if {![file exists $source_dir/$file] || [file size $source_dir/$file] == 0} {
    vt_fail "$source_dir/$file is missing or empty"
  }
}
read_db $source_dir/6_final.odb
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $source_dir/6_final.spef
}

# Functional constraints with the built tree
# Shift mode cannot share this session (top_eco_hold.tcl says why); the
# route gate times it on the result.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(TOP_FLOW_SDC)
set_propagated_clock [all_clocks]

foreach corner {WC BC} {
  if {$corner ni $::env(CORNERS)} {
    vt_fail "CORNERS ($::env(CORNERS)) leaves out $corner"
  }
}

proc vt_slack {corner min_max} {
  set slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $min_max]]
  if {![string is double -strict $slack]} {
    vt_fail "no $min_max slack at $corner"
  }
  return $slack
}

proc vt_report {label} {
  foreach corner $::env(CORNERS) {
    puts [format "xbar_top vt: %-14s %s setup %8.1f ps, hold %8.1f ps" $label $corner \
      [vt_slack $corner max] [vt_slack $corner min]]
  }
}

# Slack of the worst path through a pin
proc vt_through {pin corner min_max} {
  set path_end [lindex [find_timing_paths -path_delay $min_max -through $pin -scenes $corner] 0]
  if {$path_end eq ""} {
    return 1e6
  }
  return [sta::time_sta_ui [get_property $path_end slack]]
}

proc vt_flavour {master direction} {
  if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $master -> stem vt]} {
    return ""
  }
  set steps [dict get {slower {SL L L R} faster {R L L SL}} $direction]
  if {![dict exists $steps $vt]} {
    return ""
  }
  set next ${stem}_ASAP7_75t_[dict get $steps $vt]
  if {[llength [get_lib_cells -quiet */$next]] == 0} {
    return ""
  }
  return $next
}

# Data-path cells of a path, as {cell output_pin} names
# Path ends are freed by the next path search, so callers read them into
# names first. Latches, clock gates and the clock nets' cells stay as they
# are, so no clock arrival moves; registers only where asked, for the
# launch of a hold path after its other cells.
proc vt_cells {path_end registers} {
  set cells {}
  foreach pin [[$path_end path] pins] {
    if {[get_property $pin direction] ne "output"} continue
    set inst [get_cells -of_objects $pin]
    set master [get_property $inst ref_name]
    if {[regexp {^(DHL|DLL|ICG|TIE)} $master]} continue
    if {!$registers && [regexp {^(DFF|SDF)} $master]} continue
    set sta_net [get_nets -quiet -of_objects $pin]
    if {$sta_net eq ""} continue
    set net [[ord::get_db_block] findNet [get_full_name $sta_net]]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    if {[string match clktrunk_* [get_full_name $inst]]} continue
    lappend cells [list [get_full_name $inst] [get_full_name $pin]]
  }
  return $cells
}

proc vt_swap {name master} {
  replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
}

proc vt_endpoint_slack {endpoint corner} {
  set path_end [lindex [find_timing_paths -path_delay min -to $endpoint -scenes $corner] 0]
  if {$path_end eq ""} {
    return 1e6
  }
  return [sta::time_sta_ui [get_property $path_end slack]]
}

vt_report "routed"

# Hold
# A slower cell only adds delay, so hold elsewhere cannot fall; a swap stays
# only while the worst setup path through the cell keeps the setup margin at
# SS. The target leaves room for the new report's extraction and rounding.
set hold_target 2.0
set setup_margin 10.0
set slowed 0
for {set round 1} {$round <= 6} {incr round} {
  set kept 0
  set misses {}
  foreach corner $::env(CORNERS) {
    foreach path_end [find_timing_paths -path_delay min -scenes $corner -group_path_count 5000 \
                        -endpoint_path_count 1 -slack_max $hold_target] {
      lappend misses [list $corner [get_full_name [get_property $path_end endpoint]]]
    }
  }
  if {![llength $misses]} break
  foreach miss [lsort -unique $misses] {
    lassign $miss corner endpoint
    set path_end [lindex [find_timing_paths -path_delay min -to $endpoint -scenes $corner] 0]
    if {$path_end eq "" || [sta::time_sta_ui [get_property $path_end slack]] >= $hold_target} continue
    set cells [vt_cells $path_end 0]
    foreach item [vt_cells $path_end 1] {
      if {$item ni $cells} {
        lappend cells $item
      }
    }
    foreach item $cells {
      lassign $item name pin
      set master [get_property [get_cells $name] ref_name]
      set slower [vt_flavour $master slower]
      if {$slower eq ""} continue
      vt_swap $name $slower
      if {[vt_through $pin WC max] < $setup_margin} {
        vt_swap $name $master
        continue
      }
      incr kept
      if {[vt_endpoint_slack $endpoint $corner] >= $hold_target} break
    }
  }
  puts [format "xbar_top vt: hold round %d: %d endpoints under %.1f ps, %d cells slower" \
    $round [llength $misses] $hold_target $kept]
  incr slowed $kept
  if {$kept == 0} break
}
vt_report "hold repaired"

# Setup at SS
# A faster cell can shorten a hold path through it: a swap stays only if the
# worst setup at SS does not fall and the hold through the cell at every
# corner keeps the hold target, or does not fall where it was already lower.
# Each trial times five paths, so the rounds take the 200 worst endpoints:
# on run 16-9's route (-193.9 ps) one round of 500 ran past 30 minutes.
set setup_target 2.0
set quickened 0
for {set round 1} {$round <= 3} {incr round} {
  set round_start [vt_slack WC max]
  if {$round_start >= $setup_target} break
  set kept 0
  set tried 0
  set candidates {}
  foreach path_end [find_timing_paths -path_delay max -scenes WC -group_path_count 200 \
                      -endpoint_path_count 1 -slack_max $setup_target] {
    lappend candidates {*}[vt_cells $path_end 0]
  }
  set seen [dict create]
  foreach item $candidates {
    lassign $item name pin
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    set master [get_property [get_cells $name] ref_name]
    set faster [vt_flavour $master faster]
    if {$faster eq ""} continue
    set setup_before [vt_slack WC max]
    set hold_before {}
    foreach corner $::env(CORNERS) {
      lappend hold_before [vt_through $pin $corner min]
    }
    vt_swap $name $faster
    incr tried
    set keep [expr {[vt_slack WC max] >= $setup_before}]
    foreach corner $::env(CORNERS) before $hold_before {
      set after [vt_through $pin $corner min]
      if {$after < $hold_target && $after < $before} {
        set keep 0
      }
    }
    if {$keep} {
      incr kept
    } else {
      vt_swap $name $master
    }
  }
  puts [format "xbar_top vt: setup round %d: %d of %d swaps kept, setup at SS %.1f -> %.1f ps" \
    $round $kept $tried $round_start [vt_slack WC max]]
  incr quickened $kept
  if {$kept == 0} break
}
# Data slew
# A driver behind a data pin over the target moves to a faster flavour,
# whose output slew into the same wire is lower. A swap stays only if the
# pin's slew falls, the worst setup at SS does not fall, and the hold through
# the driver at every corner keeps the hold target or does not fall where it
# was already lower. The target is 5 ps inside the Liberty limit of 320 ps
# (constraints/xbar_top.func.sdc), for the new report's extraction.
set slew_target 315.0
proc vt_slew_pins {limit} {
  set found {}
  foreach pin [get_pins -hierarchical * -filter "direction == input"] {
    if {[get_property $pin slew_max] > $limit} {
      lappend found [get_full_name $pin]
    }
  }
  return $found
}
set sped 0
set slew_pins [vt_slew_pins $slew_target]
puts [format "xbar_top vt: %d data pins over %.0f ps" [llength $slew_pins] $slew_target]
foreach name $slew_pins {
  set pin [get_pins $name]
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} continue
  set db_net [[ord::get_db_block] findNet [get_full_name $net]]
  if {$db_net eq "NULL" || [$db_net getSigType] eq "CLOCK"} continue
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    puts "xbar_top vt: $name: its net has [llength $driver] drivers and is left"
    continue
  }
  set inst [get_cells -of_objects $driver]
  set driver_name [get_full_name $inst]
  if {[string match clktrunk_* $driver_name]} continue
  # Up to two steps (R to L to SL) while the pin stays over the target
  for {set step 0} {$step < 2} {incr step} {
    set slew_before [get_property $pin slew_max]
    if {$slew_before <= $slew_target} break
    set master [get_property $inst ref_name]
    if {[regexp {^(DHL|DLL|ICG|TIE)} $master]} break
    set faster [vt_flavour $master faster]
    if {$faster eq ""} break
    set setup_before [vt_slack WC max]
    set hold_before {}
    foreach corner $::env(CORNERS) {
      lappend hold_before [vt_through [get_full_name $driver] $corner min]
    }
    vt_swap $driver_name $faster
    set keep [expr {[get_property $pin slew_max] < $slew_before && [vt_slack WC max] >= $setup_before}]
    foreach corner $::env(CORNERS) before $hold_before {
      set after [vt_through [get_full_name $driver] $corner min]
      if {$after < $hold_target && $after < $before} {
        set keep 0
      }
    }
    if {!$keep} {
      vt_swap $driver_name $master
      break
    }
    incr sped
    puts [format "xbar_top vt: %s %s to %s, %s %.1f -> %.1f ps" $driver_name $master $faster $name \
      $slew_before [get_property $pin slew_max]]
  }
}
set slew_left [vt_slew_pins $slew_target]
puts [format "xbar_top vt: %d drivers faster for slew, %d data pins still over %.0f ps" $sped \
  [llength $slew_left] $slew_target]
foreach name [lrange $slew_left 0 19] {
  puts [format "xbar_top vt: %s stays at %.1f ps" $name [get_property [get_pins $name] slew_max]]
}

puts "xbar_top vt: $slowed cells slower, $quickened cells faster, $sped drivers faster for slew"
vt_report "after"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
foreach file {5_route.sdc 6_1_fill.sdc} {
  file copy -force $source_dir/$file $::env(RESULTS_DIR)/$file
}
