# After the global route: the trunks' taps balanced again on the routes'
# parasitics
#
# The tree stage balances the taps on placement parasitics. Where the bands
# are crowded, the router takes the trunk's and the pads' nets round about,
# and in a trial global route the taps spread from 540-569 ps to 567-785 ps
# at SS. Pads are added or taken off each tap's chain until the taps meet the
# median tap at the worse of the corners, with each change legalized and its
# nets routed again incrementally before it is measured.

source [file join [file dirname [info script]] common_global_connect.tcl]
source [file join [file dirname [info script]] top_legalize.tcl]
source [file join [file dirname [info script]] top_clock_taps.tcl]

source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(TOP_FLOW_SDC)

global taps_pad_cell taps_pad_length
set taps_pad_cell BUFx12f_ASAP7_75t_L
set taps_pad_length 30.0
set insertions [taps_insertions]
set taps [taps_find]

proc grt_estimate {} {
  global_route -end_incremental
  global_route -start_incremental
  estimate_parasitics -global_routing
}

unset_dont_touch [get_cells clktrunk_*]
unset_dont_touch [get_nets clktrunk_*]
global_route -start_incremental
estimate_parasitics -global_routing
set latencies [taps_report global_route]

set steps [taps_pad_steps $taps $insertions $latencies [taps_targets $latencies 1] grt_estimate]
set latencies [taps_latencies $taps $insertions]

set tap_steps [dict create]
dict for {name tap} $taps {
  dict set tap_steps $name $steps
}
foreach round {1 2 3} {
  set targets [taps_targets $latencies 1]
  set added 0
  set removed 0
  set counts [dict create]
  dict for {name tap} $taps {
    set pads [llength [taps_pads $name $tap]]
    set count [taps_pads_needed $latencies $targets [dict get $tap_steps $name] $name $pads]
    dict set counts $name $count
    if {$count > 0} {
      taps_add_pads $name $tap $count
      incr added $count
    } elseif {$count < 0} {
      taps_remove_pads $name $tap [expr {-$count}]
      incr removed [expr {-$count}]
    }
  }
  if {!$added && !$removed} break
  taps_legalize
  global_connect
  grt_estimate
  set before $latencies
  set latencies [taps_latencies $taps $insertions]
  set tap_steps [taps_own_steps $tap_steps $before $latencies $counts]
  utl::info FLW 946 "xbar_top taps: global-route round $round added $added and removed $removed pad stages"
}

global_route -end_incremental
set_dont_touch [get_cells clktrunk_*]
set_dont_touch [get_nets clktrunk_*]
estimate_parasitics -global_routing
taps_report global_route

report_worst_slack -max
report_worst_slack -min
