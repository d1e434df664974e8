# Shaping of the top's clk tree after the tree builder, before timing repair
#
# Sourced by top_cts_post.tcl with the signoff SDC helpers loaded, the tree
# built with the tiles' clock pins off the net (top_cts_pre.tcl) and the
# clock marked propagated. Two steps, both judged at the hold corner, the last
# of CORNERS (the fast one), where the scan paths between neighbouring flops
# and the ports' minimum delays leave no room for skew:
#
# 1. Branch balance. The tree builder's H-tree spans the ring of top logic
#    around the tile row, and its branches over the tiles are legalized into
#    the bands and buffered again by the clock-net repair, so whole regions
#    come out late: the north band 60 to 140 ps after the south band at the
#    slow corner on the placed top. Walking down from the root, every branch
#    whose registers arrive earlier on average than its latest sibling gets
#    delay buffers ahead of it; then, from the deepest branch points up, each
#    child is matched to its latest sibling again, so that every subtree is
#    even before its parent compares it with the others. A shortfall takes
#    whole steps of a coarse delay cell and what is left whole steps of a
#    fine one. Balanced at the slow corner only (run 14-4), branches whose
#    delay is mostly wire stayed up to 100 ps late at the fast corner, where
#    cells speed up and wires don't, and hold repair ran out of buffers.
#
# 2. Tile branch. Each tile's registers are clocked at its clk pin plus its
#    own insertion, which its Liberty view at that corner gives as the
#    clock-tree path of clk (the midpoint of the earliest and latest rise).
#    Every tile gets a chain of its own from one root buffer at the clk port,
#    along the band under the tile row to the tile's pin, and delay buffers at
#    the chain's start until its pin is clocked that insertion ahead of the
#    mean arrival at the top's registers.

# The flow sources hooks inside a procedure, so the settings that the
# procedures below share are declared global.
global tree_block tree_dbu tree_corner tree_delay_cell tree_serial
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tree_block $block
set tree_dbu $dbu
set tree_corner [lindex $::env(CORNERS) end]
set tree_delay_cell BUFx4_ASAP7_75t_L
set tree_coarse_cell $tree_delay_cell
set tree_fine_cell BUFx2_ASAP7_75t_SL
set tree_chain_cell BUFx12f_ASAP7_75t_L
# A branch within this of its target is left alone (ps)
set tree_tolerance 6.0
# Chain buffers stand at most this far apart (um)
set tree_chain_pitch 100.0

foreach cell [list $tree_delay_cell $tree_fine_cell $tree_chain_cell] {
  if {[[ord::get_db] findMaster $cell] eq "NULL"} {
    error "xbar_top tree: no cell $cell"
  }
}

proc tree_plain {name} {
  return [string map {\\ ""} $name]
}

# Clock latency of every register clock pin of clk at the tree corner, in ps,
# keyed by the pin's full name
proc tree_latencies {} {
  global tree_corner
  set found [dict create]
  set all [::clock_arrival::latencies]
  if {![dict exists $all clk]} {
    error "xbar_top tree: no register is clocked by clk"
  }
  dict for {pin corners} [dict get $all clk] {
    if {![dict exists $corners $tree_corner]} {
      error "xbar_top tree: no latency at $tree_corner for [sta::get_full_name $pin]"
    }
    dict set found [sta::get_full_name $pin] [sta::time_sta_ui [dict get $corners $tree_corner]]
  }
  return $found
}

# Loads of a clock net: {children sinks}, where a child is an instance that
# passes the clock on (buffer, inverter, clock gate) and a sink is any other
# input pin. Dummy loads, which drive nothing, are neither.
proc tree_loads {net} {
  set children {}
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^(BUF|INV|CKINV|HB)} $master] || ([string match ICG* $master] && $pin eq "CLK")} {
      set output [$inst getFirstOutput]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
      lappend children $iterm
    } else {
      lappend sinks "[tree_plain [$inst getName]]/$pin"
    }
  }
  return [list $children $sinks]
}

# Register clock pins below a child, by full name
proc tree_subtree_sinks {iterm} {
  set found {}
  set stack [list [[[$iterm getInst] getFirstOutput] getNet]]
  set seen [dict create]
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    lassign [tree_loads $net] children sinks
    lappend found {*}$sinks
    foreach child $children {
      lappend stack [[[$child getInst] getFirstOutput] getNet]
    }
  }
  return $found
}

proc tree_mean {latencies pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    if {[dict exists $latencies $pin]} {
      set sum [expr {$sum + [dict get $latencies $pin]}]
      incr count
    }
  }
  if {!$count} { return "" }
  return [expr {$sum / $count}]
}

proc tree_centre {iterm} {
  global tree_dbu
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $tree_dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $tree_dbu}]]
}

set tree_serial 0
# Puts count delay buffers ahead of the child's clock input
proc tree_delay {iterm count} {
  global tree_delay_cell tree_serial
  set inst_name [[$iterm getInst] getName]
  set pin_name "$inst_name/[[$iterm getMTerm] getName]"
  set location [tree_centre $iterm]
  for {set i 0} {$i < $count} {incr i} {
    set net [$iterm getNet]
    insert_buffer -net [$net getName] -load_pins [get_pins $pin_name] -buffer_cell $tree_delay_cell \
      -location $location -buffer_name tree_delay_$tree_serial -net_name tree_delay_net_$tree_serial
    incr tree_serial
  }
}

# The root of the clk tree
proc tree_root_net {} {
  global tree_block
  set port [$tree_block findBTerm clk]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "xbar_top tree: no clk port net"
  }
  return [$port getNet]
}

# The delay of one buffer of each cell, measured on the first branch that
# needs one: {cell ps}
proc tree_calibrate {cell child} {
  global tree_delay_cell
  upvar latencies latencies
  set pins [tree_subtree_sinks $child]
  set was [tree_mean $latencies $pins]
  set tree_delay_cell $cell
  tree_delay $child 1
  estimate_parasitics -placement
  set latencies [tree_latencies]
  set step [expr {[tree_mean $latencies $pins] - $was}]
  if {$step <= 1.0} {
    error "xbar_top tree: a $cell added [format %.1f $step] ps"
  }
  utl::info FLW 941 [format "xbar_top tree: one %s adds %.1f ps at %s" $cell $step [lindex $::env(CORNERS) end]]
  return $step
}

set latencies [tree_latencies]
set before [tree_mean $latencies [dict keys $latencies]]
set values [lsort -real [dict values $latencies]]
utl::info FLW 940 [format "xbar_top tree: %d registers on clk at %s before the branch balance: mean %.1f ps, %.1f to %.1f ps" \
  [llength $values] $tree_corner $before [lindex $values 0] [lindex $values end]]

# Level by level from the root: the children of each branch point are
# balanced against their latest sibling, then their own children in turn. A
# shortfall takes whole steps of the coarse cell, and what is left whole
# steps of the fine one.
set coarse_step ""
set fine_step ""
set tree_added 0
set level [list [tree_root_net]]
set depth 0
while {[llength $level] && $depth < 40} {
  incr depth
  set tree_depth $depth
  set next {}
  set plan {}
  foreach net $level {
    lassign [tree_loads $net] children sinks
    set groups {}
    foreach child $children {
      set mean [tree_mean $latencies [tree_subtree_sinks $child]]
      if {$mean ne ""} {
        lappend groups [list $child $mean]
      }
      lappend next [[[$child getInst] getFirstOutput] getNet]
    }
    if {[llength $groups] < 2} continue
    set target [tcl::mathfunc::max {*}[lmap group $groups {lindex $group 1}]]
    foreach group $groups {
      lassign $group child mean
      if {$target - $mean > $tree_tolerance} {
        lappend plan [list $child [expr {$target - $mean}]]
      }
    }
  }
  if {![llength $plan]} {
    set level $next
    continue
  }
  if {$coarse_step eq ""} {
    lassign [lindex $plan 0] child gap
    set coarse_step [tree_calibrate $tree_coarse_cell $child]
    incr tree_added
    set plan [lreplace $plan 0 0 [list $child [expr {$gap - $coarse_step}]]]
  }
  if {$fine_step eq "" && [llength $plan] > 1} {
    lassign [lindex $plan 1] child gap
    set fine_step [tree_calibrate $tree_fine_cell $child]
    incr tree_added
    set plan [lreplace $plan 1 1 [list $child [expr {$gap - $fine_step}]]]
  }
  foreach item $plan {
    lassign $item child gap
    set coarse [expr {int(floor(($gap + $tree_tolerance) / $coarse_step))}]
    set fine 0
    if {$fine_step ne ""} {
      set fine [expr {int(floor(($gap - $coarse * $coarse_step) / $fine_step + 0.5))}]
    }
    if {$fine < 0} {
      set fine 0
    }
    set tree_delay_cell $tree_coarse_cell
    tree_delay $child $coarse
    set tree_delay_cell $tree_fine_cell
    tree_delay $child $fine
    incr tree_added [expr {$coarse + $fine}]
  }
  estimate_parasitics -placement
  set latencies [tree_latencies]
  set level $next
}
set tree_delay_cell $tree_coarse_cell
set top_down $tree_added

# Bottom-up pass: from the deepest branch points up, each child is matched
# to its latest sibling, so that every subtree is even before its parent
# compares it with the others.
proc tree_branch_depths {} {
  set found {}
  set level [list [tree_root_net]]
  set depth 0
  while {[llength $level]} {
    set next {}
    foreach net $level {
      lassign [tree_loads $net] children sinks
      if {[llength $children] > 1} {
        lappend found [list $net $depth]
      }
      foreach child $children {
        lappend next [[[$child getInst] getFirstOutput] getNet]
      }
    }
    set level $next
    incr depth
  }
  return $found
}
set points [tree_branch_depths]
set deepest [tcl::mathfunc::max {*}[lmap point $points {lindex $point 1}]]
for {set depth $deepest} {$depth >= 0} {incr depth -1} {
  set plan {}
  foreach point $points {
    lassign $point net point_depth
    if {$point_depth != $depth} continue
    lassign [tree_loads $net] children sinks
    set groups {}
    foreach child $children {
      set mean [tree_mean $latencies [tree_subtree_sinks $child]]
      if {$mean ne ""} {
        lappend groups [list $child $mean]
      }
    }
    if {[llength $groups] < 2} continue
    set target [tcl::mathfunc::max {*}[lmap group $groups {lindex $group 1}]]
    foreach group $groups {
      lassign $group child mean
      if {$target - $mean > $tree_tolerance} {
        lappend plan [list $child [expr {$target - $mean}]]
      }
    }
  }
  if {![llength $plan]} continue
  foreach item $plan {
    lassign $item child gap
    set coarse [expr {int(floor(($gap + $tree_tolerance) / $coarse_step))}]
    set fine [expr {max(0, int(floor(($gap - $coarse * $coarse_step) / $fine_step + 0.5)))}]
    set tree_delay_cell $tree_coarse_cell
    tree_delay $child $coarse
    set tree_delay_cell $tree_fine_cell
    tree_delay $child $fine
    incr tree_added [expr {$coarse + $fine}]
  }
  estimate_parasitics -placement
  set latencies [tree_latencies]
}
set tree_delay_cell $tree_coarse_cell
utl::info FLW 946 [format "xbar_top tree: %d delay buffers from the root down, %d from the leaves up" $top_down [expr {$tree_added - $top_down}]]

set after [tree_mean $latencies [dict keys $latencies]]
set values [lsort -real [dict values $latencies]]
set n [llength $values]
utl::info FLW 942 [format "xbar_top tree: %d delay buffers over %d levels; at %s mean %.1f ps, %.1f to %.1f ps, 5%% to 95%% %.1f to %.1f ps" \
  $tree_added $tree_depth $tree_corner $after [lindex $values 0] [lindex $values end] \
  [lindex $values [expr {$n / 20}]] [lindex $values [expr {$n * 19 / 20}]]]

# Tile branch

proc tile_insertion {lib_file} {
  set stream [open $lib_file]
  set text [read $stream]
  close $stream
  set found {}
  foreach kind {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $kind]
    if {![regexp $pattern $text -> value]} {
      error "xbar_top tree: $lib_file has no ${kind}_clock_tree_path rise"
    }
    lappend found $value
  }
  return [expr {([lindex $found 0] + [lindex $found 1]) / 2.0}]
}

# Every corner of the session: the mean latency of the top's registers (the
# macros left out, as the sign-off helpers measure it), the tile's insertion
# from its view at that corner, and the clk pin's target
proc tree_corner_means {clock} {
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  if {![dict exists $all $clock]} {
    error "xbar_top tree: no register is clocked by $clock"
  }
  set sums [dict create]
  set counts [dict create]
  dict for {pin corners} [dict get $all $clock] {
    dict for {corner time} $corners {
      dict set sums $corner [expr {[expr {[dict exists $sums $corner] ? [dict get $sums $corner] : 0.0}] + [sta::time_sta_ui $time]}]
      dict incr counts $corner
    }
  }
  set means [dict create]
  foreach corner $::env(CORNERS) {
    if {![dict exists $sums $corner]} {
      error "xbar_top tree: no latency of $clock at $corner"
    }
    dict set means $corner [expr {[dict get $sums $corner] / [dict get $counts $corner]}]
  }
  return $means
}

set register_means [tree_corner_means clk]
set tile_targets [dict create]
set insertions [dict create]
foreach corner $::env(CORNERS) {
  set tile_lib [lsearch -inline -glob $::env(${corner}_LIB_FILES) *xbar_tile_${corner}.lib]
  if {$tile_lib eq ""} {
    error "xbar_top tree: ${corner}_LIB_FILES names no view of the tile at $corner"
  }
  dict set insertions $corner [tile_insertion $tile_lib]
  dict set tile_targets $corner [expr {[dict get $register_means $corner] - [dict get $insertions $corner]}]
}
set insertion [dict get $insertions $tree_corner]

set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "xbar_tile"} {
    lappend tiles $inst
  }
}
if {[llength $tiles] != 8} {
  error "xbar_top tree: found [llength $tiles] tiles, not 8"
}

set root_net [tree_root_net]
set port [$block findBTerm clk]
set port_box [[lindex [$port getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]
set core [$block getCoreArea]
set start_x [expr {[$core xMin] / double($dbu) + 1.0}]

# The instance that drives an input pin's net
proc tree_driver {iterm} {
  set net [$iterm getNet]
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  error "xbar_top tree: the net of [[$iterm getInst] getName] has no driver"
}

proc tree_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Chains: each tile pin first joins the port's net, then buffers go in from
# the pin back to the port, one every chain pitch along the path that runs
# below the pin to the band's height, then west to the port's column. The
# command names a buffer with a single load itself, so each new buffer is
# found as its load's driver.
foreach tile $tiles {
  set iterm [$tile findITerm clk]
  if {[$iterm getNet] ne "NULL"} {
    error "xbar_top tree: [$tile getName]/clk kept a net through the tree"
  }
  $iterm connect $root_net
}
estimate_parasitics -placement
set heads [dict create]
foreach tile $tiles {
  set iterm [$tile findITerm clk]
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
  set pin_y [expr {[$pin_box yMin] / double($dbu)}]
  set band_y [expr {$pin_y - 2.0}]
  # Path points from the pin towards the port
  set points [list [list $pin_x $band_y]]
  set x $pin_x
  while {$x - $start_x > $tree_chain_pitch} {
    set x [expr {$x - $tree_chain_pitch}]
    lappend points [list $x $band_y]
  }
  set dy [expr {abs($band_y - $port_y)}]
  set steps [expr {int(ceil($dy / $tree_chain_pitch))}]
  for {set i 1} {$i <= $steps} {incr i} {
    lappend points [list $start_x [expr {$band_y + ($port_y - $band_y) * $i / double($steps)}]]
  }
  set load $iterm
  foreach point $points {
    insert_buffer -net [$root_net getName] -load_pins [get_pins [tree_pin_name $load]] -buffer_cell $tree_chain_cell \
      -location $point -buffer_name tile_clk_$tree_serial -net_name tile_clk_net_$tree_serial
    incr tree_serial
    set load [[tree_driver $load] findITerm A]
  }
  dict set heads [$tile getName] $load
}
insert_buffer -net [$root_net getName] -load_pins [get_pins [lmap head [dict values $heads] {tree_pin_name $head}]] \
  -buffer_cell $tree_chain_cell -location [list $start_x $port_y] -buffer_name tile_clk_root -net_name tile_clk_root_net

# The clock arrival at a tile's clk pin at every corner: {corner ps}
proc tile_pin_arrivals {tile} {
  set pin [get_pins [$tile getName]/clk]
  # The path iterator reads arrivals as they stand, so timing is brought up
  # to date first
  sta::worst_slack_cmd max
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  set found [dict create]
  foreach corner $::env(CORNERS) {
    if {![dict exists $arrivals clk $corner]} {
      error "xbar_top tree: no clock arrival at [$tile getName]/clk at $corner"
    }
    dict set found $corner [sta::time_sta_ui [dict get $arrivals clk $corner]]
  }
  return $found
}

# The largest miss over the corners of a chain whose pin arrives at
# arrivals, with coarse and fine more buffers of the given steps
proc tile_miss {arrivals targets coarse_steps fine_steps coarse fine} {
  set worst 0.0
  foreach corner $::env(CORNERS) {
    set at [expr {[dict get $arrivals $corner] + $coarse * [dict get $coarse_steps $corner] + $fine * [dict get $fine_steps $corner]}]
    set worst [expr {max($worst, abs($at - [dict get $targets $corner]))}]
  }
  return $worst
}

if {$coarse_step eq "" || $fine_step eq ""} {
  error "xbar_top tree: the branch balance measured no delay step"
}
# A chain's delay buffers slow down more from the fast to the slow corner than
# the top's tree does (run 14-5: balanced at the fast corner alone, the tiles
# came 180 ps late at the slow one), so each chain gets the number of coarse
# and fine delay buffers that makes its largest miss over the corners
# smallest. The steps of each cell at each corner are measured on the first
# chain.
estimate_parasitics -placement
set added 0
set coarse_steps ""
set fine_steps ""
foreach tile $tiles {
  set head [dict get $heads [$tile getName]]
  set first [tile_pin_arrivals $tile]
  set arrivals $first
  set count 0
  if {$coarse_steps eq ""} {
    foreach cell [list $tree_coarse_cell $tree_fine_cell] name {coarse_steps fine_steps} {
      set tree_delay_cell $cell
      tree_delay $head 1
      incr count
      estimate_parasitics -placement
      set now [tile_pin_arrivals $tile]
      set steps [dict create]
      foreach corner $::env(CORNERS) {
        set step [expr {[dict get $now $corner] - [dict get $arrivals $corner]}]
        if {$step <= 1.0} {
          error "xbar_top tree: a $cell on a tile's chain added [format %.1f $step] ps at $corner"
        }
        dict set steps $corner $step
      }
      set $name $steps
      set arrivals $now
    }
    utl::info FLW 947 "xbar_top tree: on a tile's chain one $tree_coarse_cell adds $coarse_steps ps and one $tree_fine_cell $fine_steps ps"
  }
  set best ""
  for {set coarse 0} {$coarse <= 60} {incr coarse} {
    for {set fine 0} {$fine <= 4} {incr fine} {
      set miss [tile_miss $arrivals $tile_targets $coarse_steps $fine_steps $coarse $fine]
      if {$best eq "" || $miss < [lindex $best 0] - 0.01} {
        set best [list $miss $coarse $fine]
      }
    }
  }
  lassign $best miss coarse fine
  set tree_delay_cell $tree_coarse_cell
  tree_delay $head $coarse
  set tree_delay_cell $tree_fine_cell
  tree_delay $head $fine
  set tree_delay_cell $tree_coarse_cell
  incr count [expr {$coarse + $fine}]
  estimate_parasitics -placement
  set arrivals [tile_pin_arrivals $tile]
  incr added $count
  set text {}
  foreach corner $::env(CORNERS) {
    lappend text [format "%s %.1f ps (target %.1f, chain alone %.1f)" $corner [dict get $arrivals $corner] \
      [dict get $tile_targets $corner] [dict get $first $corner]]
  }
  utl::info FLW 943 "xbar_top tree: [$tile getName]/clk with $count delay buffers: [join $text {, }]"
  set worst [tile_miss $arrivals $tile_targets $coarse_steps $fine_steps 0 0]
  if {$worst > 90.0} {
    error "xbar_top tree: [$tile getName]/clk misses its target by [format %.1f $worst] ps at one corner"
  }
}
set text {}
foreach corner $::env(CORNERS) {
  lappend text [format "%s insertion %.1f ps, target %.1f ps" $corner [dict get $insertions $corner] [dict get $tile_targets $corner]]
}
utl::info FLW 944 "xbar_top tree: $added delay buffers on the tiles' chains; [join $text {; }]"
