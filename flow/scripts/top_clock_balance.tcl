# Balance of the taps of the clock trunks, once the leaf trees are built
#
# Taps that arrive early get pad stages ahead of the tap buffer, each the
# trunk's buffer with a short wire, so that a pad slows down from FF to SS
# about as the trunk does. The count is the one that brings the tap nearest
# the latest tap at the worse of the two corners. The global-route stage
# corrects the counts on the routes' parasitics (top_clock_grt.tcl).

source [file join [file dirname [info script]] top_clock_taps.tcl]

global taps_pad_cell taps_pad_length
set taps_pad_cell BUFx12f_ASAP7_75t_L
set taps_pad_length 30.0
set insertions [taps_insertions]
set taps [taps_find]

estimate_parasitics -placement
set latencies [taps_latencies $taps $insertions]
set steps [taps_pad_steps $taps $insertions $latencies [taps_targets $latencies] {estimate_parasitics -placement}]
set latencies [taps_latencies $taps $insertions]

# Rounds until no tap changes. The target stays the latest tap's latency
# before the first round, because a target that followed the latest tap would
# rise with every tap that overshoots. A tap that overshoots gives back pads,
# and each tap moves on its own step once it has one.
set targets [taps_targets $latencies]
set tap_steps [dict create]
dict for {name tap} $taps {
  dict set tap_steps $name $steps
}
foreach round {1 2 3 4 5 6} {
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
  estimate_parasitics -placement
  set before $latencies
  set latencies [taps_latencies $taps $insertions]
  set tap_steps [taps_own_steps $tap_steps $before $latencies $counts]
  utl::info FLW 943 "xbar_top taps: round $round added $added and removed $removed pad stages"
}

taps_report tree
