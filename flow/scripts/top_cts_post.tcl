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

# Nearest buffered leaf net of the register tree to a point
proc nearest_leaf {leaves x y} {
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
  return [list $best $best_distance]
}

# Clock gates onto the register tree
# The tree builder puts every clock gate on the macro tree with the tiles and
# balances it against the tiles' internal insertion, which the gates don't
# have, while the register tree came out hundreds of picoseconds later than it
# planned: in run 10-3 the gated shaper registers were clocked 627 ps before
# the ungated ones at FF. Each gate moves to the register tree's leaf nearest
# to it, so its registers trail the ungated ones by the gate and its own small
# tree.
set moved_gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm CLK]
  set net [$pin getNet]
  if {$net eq "NULL" || [dict exists $leaves $net]} continue
  lassign [tree_root $net] root gated
  if {$root ne "clk" || $gated} continue
  lassign [box_centre [$pin getBBox]] x y
  lassign [nearest_leaf $leaves $x $y] best distance
  $pin disconnect
  $pin connect $best
  incr moved_gates
}
utl::info FLW 933 "xbar_top tree: $moved_gates clock gates moved onto the register tree"

# Buffers of the tree that now drive nothing
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    if {![regexp {^(clkbuf|delaybuf)} [$inst getName]]} continue
    set output [$inst getFirstOutput]
    if {$output eq "NULL"} continue
    set net [$output getNet]
    set dummies {}
    set live 0
    if {$net ne "NULL"} {
      set live [llength [$net getBTerms]]
      foreach iterm [$net getITerms] {
        if {$iterm eq $output} continue
        if {[string match clkload* [[$iterm getInst] getName]]} {
          lappend dummies [$iterm getInst]
        } else {
          incr live
        }
      }
    }
    if {$live} continue
    foreach dummy $dummies {
      odb::dbInst_destroy $dummy
    }
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
    set again 1
    break
  }
}
utl::info FLW 934 "xbar_top tree: $removed clock buffers left without loads removed"

set rams 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  set pin [$inst findITerm clk]
  if {[$pin getNet] ne "NULL"} {
    error "xbar_top tree: [$inst getName] kept its clock net through the tree"
  }
  lassign [box_centre [$pin getBBox]] x y
  lassign [nearest_leaf $leaves $x $y] best best_distance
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

# Tiles against the top's registers
# A tile's registers are clocked at its clk pin plus its own insertion, which
# its Liberty view gives as the clock-tree path of clk (the midpoint of the
# earliest and the latest rise at the slow corner). Buffers go in ahead of the
# tiles' branch, or ahead of the registers' branch, until the two agree.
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

proc tile_pin_mean {corner} {
  set times {}
  foreach pin [get_pins u_tile*/clk] {
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $arrivals clk $corner]} {
      error "xbar_top tree: no clock arrival at [get_full_name $pin]"
    }
    lappend times [sta::time_sta_ui [dict get $arrivals clk $corner]]
  }
  if {[llength $times] != 8} {
    error "xbar_top tree: found [llength $times] tile clock pins, not 8"
  }
  return [expr {[tcl::mathop::+ {*}$times] / 8.0}]
}

set tile_lib [lsearch -inline -glob $::env(ADDITIONAL_LIBS) *xbar_tile_WC.lib]
if {$tile_lib eq ""} {
  error "xbar_top tree: ADDITIONAL_LIBS names no slow-corner view of the tile"
}
set insertion [tile_insertion $tile_lib]
set tile_root [$block findInst clkbuf_0_clk]
if {$tile_root eq "NULL"} {
  error "xbar_top tree: the macro tree's root clkbuf_0_clk is missing"
}
# The register tree branches off where the macro tree's root net meets it,
# possibly above buffers that repair added on the port's net
set branch $tile_root
set shared_net [[$branch findITerm A] getNet]
set register_loads {}
for {set depth 0} {$depth < 10} {incr depth} {
  set register_loads {}
  set driver ""
  foreach iterm [$shared_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal] && [$iterm getInst] ne $branch} {
      lappend register_loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  if {[llength $register_loads] || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
  set branch $driver
  set shared_net [[$branch findITerm A] getNet]
}
if {![llength $register_loads]} {
  error "xbar_top tree: the register tree does not branch off above clkbuf_0_clk"
}
set tile_loads [list [get_pins [$branch getName]/A]]
utl::info FLW 937 "xbar_top tree: tiles and registers part at net [$shared_net getName], tiles behind [$branch getName]"
lassign [box_centre [$branch getBBox]] root_x root_y
set root_location [list [expr {double($root_x) / $dbu}] [expr {double($root_y) / $dbu}]]

estimate_parasitics -placement
set register_mean [mean_clock_arrival clk $corner]
set tiles_mean [expr {[tile_pin_mean $corner] + $insertion}]
utl::info FLW 935 [format "xbar_top tree: mean arrival at %s: registers %.1f ps, tiles %.1f ps (%.1f ps inside)" \
  $corner $register_mean $tiles_mean $insertion]
set added 0
set step 0.0
while {$added < 40} {
  set gap [expr {$register_mean - $tiles_mean}]
  if {abs($gap) <= $step / 2} break
  if {$gap > 0} {
    set loads $tile_loads
  } else {
    set loads $register_loads
  }
  insert_buffer -net [$shared_net getName] -load_pins $loads -buffer_cell BUFx4_ASAP7_75t_L -location $root_location \
    -buffer_name tile_balance_$added -net_name tile_balance_net_$added
  # With one load the command picks its own names, so the new buffer is found
  # as the load's driver
  set driver [get_pins -of_objects [get_nets -of_objects [lindex $loads 0]] -filter "direction == output"]
  set loads [list [get_pins [get_full_name [get_cells -of_objects $driver]]/A]]
  if {$gap > 0} {
    set tile_loads $loads
  } else {
    set register_loads $loads
  }
  incr added
  estimate_parasitics -placement
  set before [list $register_mean $tiles_mean]
  set register_mean [mean_clock_arrival clk $corner]
  set tiles_mean [expr {[tile_pin_mean $corner] + $insertion}]
  set step [expr {abs(($register_mean - $tiles_mean) - $gap)}]
  if {$step <= 0} {
    error "xbar_top tree: a balance buffer made no difference"
  }
}
utl::info FLW 936 [format "xbar_top tree: %d balance buffers, mean arrival at %s: registers %.1f ps, tiles %.1f ps" \
  $added $corner $register_mean $tiles_mean]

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
