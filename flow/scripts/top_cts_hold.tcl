# Hold buffers off the setup paths, and hold repaired at the endpoints
#
# Sourced by top_cts_post.tcl after the tree stage's hold repair and a first
# legalization. That repair puts its delay cells on nets that short and long
# paths share, and at SS the long paths through them miss setup: after the
# tree stage of run 15-1, four HB2 cells (505 ps at SS) sat on the decode from
# u_cfg.op_addr (cfg_clk) to u_cfg.ram_req_valid (clk), worst -256.0 ps. This
# hook takes out every hold buffer on a setup path that misses, then gives
# each endpoint still under the hold margin a delay cell ahead of its own pin,
# sized to the setup slack that endpoint has at the slow corner, so that no
# long path through a shared net is delayed. An endpoint with less than 50 ps
# of setup slack gets nothing, and is listed.
#
# Timed before the legalization, the repair's cells showed no setup path
# missing (scratch run 15-7a), so the hook runs on the legalized placement.
# Each cell goes to its endpoint pin: at a tile's origin, far from the tile's
# pin, one HB1 took 571.9 ps (scratch run 15-7b). With both, the tree stage
# ended at setup -1.10 ps at SS and hold -5.07 ps at FF, against -255.95 and
# -31.16 ps, with 144 hold buffers out, 378 endpoint cells in and 27 endpoints
# left (scratch run 15-7c, runs/15_top_signoff.rst).

# The global-route repair (top_grt_repair.tcl) sources this too, with its own
# margin and the routes' parasitics in hold_margin_at and hold_parasitics.
if {![info exists hold_margin_at]} {
  set hold_margin_at $::env(HOLD_SLACK_MARGIN)
}
if {![info exists hold_parasitics]} {
  set hold_parasitics -placement
}
if {![info exists hold_prefix]} {
  set hold_prefix hold_end
}
set hold_margin $hold_margin_at
set hold_rounds 6
# Setup slack (ps) at the slow corner that each delay cell needs at its endpoint
set hold_cells {
  160 HB2xp67_ASAP7_75t_R
  100 HB1xp67_ASAP7_75t_R
  50  BUFx2_ASAP7_75t_R
}

proc hold_summary {label} {
  # Path ends are freed by the next search, so each slack is read at once
  set setup [get_property [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0] slack]
  set hold [get_property [lindex [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack] 0] slack]
  utl::info FLW 950 [format "xbar_top hold: %s: %d cells, worst setup %.1f ps, worst hold %.1f ps" \
    $label [llength [get_cells *]] $setup $hold]
}

estimate_parasitics $hold_parasitics
hold_summary "after the hold repair"

# 1. The repair's hold buffers on setup paths that miss
set victims [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 5 -slack_max 0] {
  foreach point [get_property $path_end points] {
    set inst [get_cells -quiet -of_objects [get_property $point pin]]
    if {$inst ne "" && [string match hold* [get_full_name $inst]]} {
      dict set victims [get_full_name $inst] 1
    }
  }
}
set removed 0
foreach name [dict keys $victims] {
  set in_pin [get_pins $name/A]
  set out_pin [get_pins $name/Y]
  set in_net [get_nets -of_objects $in_pin]
  set out_net [get_nets -of_objects $out_pin]
  if {[llength [get_ports -quiet -of_objects $out_net]]} {
    utl::info FLW 951 "xbar_top hold: $name drives a port and stays"
    continue
  }
  set loads {}
  foreach pin [get_pins -of_objects $out_net] {
    if {[get_full_name $pin] ne "$name/Y"} {
      lappend loads $pin
    }
  }
  disconnect_pin $in_net $in_pin
  disconnect_pin $out_net $out_pin
  foreach pin $loads {
    disconnect_pin $out_net $pin
    connect_pin $in_net $pin
  }
  delete_instance [get_cells $name]
  delete_net $out_net
  incr removed
}
estimate_parasitics $hold_parasitics
hold_summary "$removed hold buffers off setup paths that miss"

# 2. A delay cell ahead of each endpoint under the margin
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set serial 0
set used [dict create]
for {set round 1} {$round <= $hold_rounds} {incr round} {
  set short {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                      -slack_max $hold_margin] {
    lappend short [get_full_name [get_property $path_end endpoint]]
  }
  # Each endpoint's cell is chosen first, on one timing of the round, and the
  # cells are inserted after, so that no search waits on the timing of the
  # cells before it (run 29-4's first round at global route had placed over
  # 1,000 cells in more than half an hour). A cell at one endpoint's pin
  # delays only that pin's paths, so the other endpoints' setup slack is the
  # same to within the driver's changed load.
  set delayed 0
  set refused {}
  set chosen {}
  foreach name $short {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      lappend refused $name
      continue
    }
    set path_end [lindex [find_timing_paths -path_delay max -to $pin] 0]
    if {$path_end eq ""} {
      lappend refused $name
      continue
    }
    set room [get_property $path_end slack]
    unset path_end
    set cell ""
    foreach {need candidate} $hold_cells {
      if {$room >= $need} {
        set cell $candidate
        break
      }
    }
    if {$cell eq ""} {
      lappend refused $name
      continue
    }
    lappend chosen $name $cell
  }
  # Inserted on placement parasitics: on the routes' parasitics each
  # insert_buffer routed its nets again at once (the global router's update of
  # dirty nets, seen in a stack of run 30-3's process), and that round had not
  # ended after 35 minutes. At global route the caller's hold_legalize then
  # legalizes the new cells, joining those inside the configuration region's
  # box to its group first, and every net is routed again in one pass (under
  # two minutes on the top). An incremental route legalized the cells itself
  # before they joined the group and stopped on 19 of them (DPL-0036, run
  # 30-4), and a full route of cells still at their endpoints' pins stopped on
  # congestion (GRT-0116, run 30-5).
  set hold_reroute [expr {$hold_parasitics eq "-global_routing"}]
  estimate_parasitics -placement
  foreach {name cell} $chosen {
    set pin [get_pins $name]
    # At the pin itself: a tile's pin lies far from the tile's origin
    set found 0
    catch {lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y}
    if {!$found} {
      lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
    }
    insert_buffer -buffer_cell $cell -net [get_nets -of_objects $pin] -load_pins $pin \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name ${hold_prefix}_${serial}_ -net_name ${hold_prefix}net_${serial}_
    dict incr used $cell
    incr serial
    incr delayed
  }
  if {$hold_reroute && $delayed} {
    if {![llength [info procs hold_legalize]]} {
      error "xbar_top hold: no hold_legalize procedure for the route's parasitics"
    }
    hold_legalize
    global_route -congestion_iterations 30
  }
  estimate_parasitics $hold_parasitics
  hold_summary "round $round: [llength $short] endpoints under $hold_margin ps, $delayed delayed"
  if {!$delayed} {
    break
  }
}
utl::info FLW 952 "xbar_top hold: delay cells at endpoints: $used"
foreach name [lrange $refused 0 19] {
  utl::info FLW 953 "xbar_top hold: $name stays under the margin for want of setup slack"
}
utl::info FLW 954 "xbar_top hold: [llength $refused] endpoints stay under the margin for want of setup slack"
