# After the clock tree: SRAM clocks, cfg_clk balance, then timing repair

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The clock port behind a net and whether a clock gate lies on the way
proc tree_root {net} {
  set gated 0
  for {set depth 0} {$depth < 40} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $gated]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return [list "" $gated] }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set gated 1
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|CKINV|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [list "" $gated]
    }
    if {$net eq "NULL"} { return [list "" $gated] }
  }
  return [list "" $gated]
}

proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SRAM clock pins onto the register tree
# Each SRAM joins the leaf net of clk, ungated, whose buffer stands nearest to
# its clock pin, so it is clocked with the shaper flops around it.
set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {[dict exists $leaves $net]} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
  lassign [tree_root $net] root gated
  if {$root ne "clk" || $gated} continue
  dict set leaves $net [box_centre [$driver getBBox]]
}
if {![dict size $leaves]} {
  error "xbar_top tree: no buffered leaf net of clk found"
}

set rams 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  set pin [$inst findITerm clk]
  if {[$pin getNet] ne "NULL"} {
    error "xbar_top tree: [$inst getName] kept its clock net through the tree"
  }
  lassign [box_centre [$pin getBBox]] x y
  set best ""
  set best_distance 0
  dict for {net centre} $leaves {
    lassign $centre leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $pin connect $best
  utl::info FLW 931 [format "xbar_top tree: %s clocked from %s, %.1f um from its buffer" \
    [$inst getName] [$best getName] [expr {$best_distance / double($dbu)}]]
  incr rams
}
if {$rams != 8} {
  error "xbar_top tree: reconnected $rams SRAMs, not 8"
}

# cfg_clk against clk
# The configuration tree is small, so it arrives long before the clk
# registers, which wait for the tiles' internal latency. Every path between
# the two domains would lose that difference as hold or setup, so buffers go
# in at the cfg_clk port until the mean arrivals at the registers agree at
# the slow corner.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set corner [lindex $::env(CORNERS) 0]
set port_net [[$block findBTerm cfg_clk] getNet]
lassign [box_centre [[lindex [[$block findBTerm cfg_clk] getBPins] 0] getBBox]] port_x port_y
set core [$block getCoreArea]
set location [list [expr {([$core xMin] + 0.5 * $dbu) / $dbu}] [expr {double($port_y) / $dbu}]]

estimate_parasitics -placement
set clk_mean [mean_clock_arrival clk $corner]
set cfg_mean [mean_clock_arrival cfg_clk $corner]
set added 0
set step 0.0
while {$added < 40} {
  set gap [expr {$clk_mean - $cfg_mean}]
  if {$gap <= $step / 2} break
  insert_buffer -net [$port_net getName] -buffer_cell BUFx4_ASAP7_75t_L -location $location \
    -buffer_name cfg_clk_delay_$added -net_name cfg_clk_delay_net_$added
  incr added
  estimate_parasitics -placement
  set before $cfg_mean
  set cfg_mean [mean_clock_arrival cfg_clk $corner]
  set step [expr {$cfg_mean - $before}]
  if {$step <= 0} {
    error "xbar_top tree: a delay buffer at cfg_clk made no difference"
  }
}
utl::info FLW 932 [format "xbar_top tree: %d buffers at cfg_clk, mean arrival at %s: clk %.1f ps, cfg_clk %.1f ps" \
  $added $corner $clk_mean $cfg_mean]

# Timing repair once the tree is built
# The port budgets count from the mean clock arrival at the top's registers,
# which exists only now, so the constraints are read again with the tree
# marked as built.
read_sdc $::env(TOP_FLOW_SDC)

# Clock nets on the default rule, as in the tile: the tree builder's double
# spacing overflowed global routing there.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

estimate_parasitics -placement
repair_timing_helper

detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
