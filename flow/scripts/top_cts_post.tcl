# After the clock tree: SRAM clocks, the trunks' balance (top_clock_balance.tcl),
# repair, then hold off the setup paths and at the endpoints (top_cts_hold.tcl)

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

# Far sinks of the leaf trees
# The tree builder's leaf clusters can hold a few registers far from the rest:
# on run 21-4 one BUFx24 at y = 155 um drove the beat registers of
# g_shaper[5] that sit at y = 85 and 118 um, beside their SRAM, and the eleven
# farthest read 62 to 74 ps of clock slew against 60 on the routed
# extraction; the post-route slew stage then moved them to new buffers and
# routed 842 nets again. Here, before the taps are balanced, the sinks of a
# leaf net farther than leaf_reach from its buffer move to a new buffer of the
# leaf buffer's own cell, driven from the leaf buffer's input net and placed
# at their centre, off every macro: a sibling of the leaf buffer, at the same
# depth of the tree (as the slew stages of both levels do after routing).
# (The hook runs inside a procedure, so the list of macros that a procedure
# reads is global.)
set leaf_reach 30.0
set ::top_macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::top_macro_boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
proc off_macros {x y} {
  foreach box $::top_macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
    set best ""
    foreach option [list [list [expr {$x0 - 1.0}] $y] [list [expr {$x1 + 1.0}] $y] \
                      [list $x [expr {$y0 - 1.0}]] [list $x [expr {$y1 + 1.0}]]] {
      set d [expr {abs([lindex $option 0] - $x) + abs([lindex $option 1] - $y)}]
      if {$best eq "" || $d < [lindex $best 0]} { set best [list $d {*}$option] }
    }
    lassign $best d x y
  }
  return [list $x $y]
}
set far_moves {}
foreach net [$block getNets] {
  if {[string match clktrunk_* [$net getName]]} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq "" || ![string match clkbuf_* [[$driver getInst] getName]]} continue
  if {![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  lassign [box_centre [[$driver getInst] getBBox]] dx dy
  set far {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} continue
    if {[string match clkload* [$inst getName]]} continue
    lassign [box_centre [$inst getBBox]] sx sy
    if {(abs($sx - $dx) + abs($sy - $dy)) / double($dbu) > $leaf_reach} {
      lappend far [list [$inst getName] [$iterm getMTerm] $sx $sy]
    }
  }
  if {[llength $far]} {
    lappend far_moves [list [$net getName] [[$driver getInst] getName] $far]
  }
}
set serial 0
foreach move $far_moves {
  lassign $move leaf_name buffer_name far
  set leaf_buffer [$block findInst $buffer_name]
  set master [$leaf_buffer getMaster]
  set parent_net [[$leaf_buffer findITerm A] getNet]
  set sum_x 0.0
  set sum_y 0.0
  foreach item $far {
    lassign $item inst_name mterm sx sy
    set sum_x [expr {$sum_x + $sx / double($dbu)}]
    set sum_y [expr {$sum_y + $sy / double($dbu)}]
  }
  lassign [off_macros [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]] x y
  set sibling [odb::dbInst_create $block $master clkbuf_far_$serial]
  $sibling setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $sibling setPlacementStatus PLACED
  set sibling_net [odb::dbNet_create $block clknet_far_$serial]
  $sibling_net setSigType CLOCK
  [$sibling findITerm A] connect $parent_net
  [$sibling findITerm Y] connect $sibling_net
  foreach item $far {
    lassign $item inst_name mterm sx sy
    set iterm [[$block findInst $inst_name] findITerm [$mterm getName]]
    $iterm disconnect
    $iterm connect $sibling_net
  }
  utl::info FLW 946 [format "xbar_top tree: %d sinks of %s farther than %.0f um from %s moved to a sibling %s at (%.1f, %.1f)" \
    [llength $far] $leaf_name $leaf_reach $buffer_name [$master getName] $x $y]
  incr serial
}
utl::info FLW 947 "xbar_top tree: $serial leaf nets with sinks farther than $leaf_reach um"

# Taps of the trunks balanced on the leaf trees
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
source [file join [file dirname [info script]] top_clock_balance.tcl]

# Timing repair once the tree is built
# The port budgets count from the mean clock arrival at the top's registers,
# which exists only now, so the constraints are read again with the tree
# marked as built.
read_sdc $::env(TOP_FLOW_SDC)

# Leaf nets on the default rule, as in the tile: the tree builder's double
# spacing overflowed global routing there. The trunk keeps its rule, and
# repair leaves its cells alone.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL" && ![string match clktrunk_* [$net getName]]} {
    $net setNonDefaultRule NULL
  }
}
set_dont_touch [get_cells clktrunk_*]
set_dont_touch [get_nets clktrunk_*]

# Hold repair with the HB delay cells freed and the limit on new cells
# raised, as in the tile (tile_cts_repair.tcl): with plain buffers only, the
# repair after the balanced tree reached its limit of 20% new cells (RSZ-0060
# at 9,941 hold buffers, run 14-4). Only HB1 and HB2 are freed: the repair
# puts its delay cells on logic shared with setup paths, and with HB3 and HB4
# as well (164 to 187 ps each at SS) the cfg_clk to clk paths missed setup by
# 432.2 ps at SS after this stage (run 14-7), with HB1 and HB2 only by 255.95
# ps (run 14-12).
estimate_parasitics -placement
repair_design_helper
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_*}]
estimate_parasitics -placement
repair_timing_helper -max_buffer_percent 40
detailed_placement

# Hold buffers off the setup paths that miss, and hold at the endpoints,
# on the legalized placement
source [file join [file dirname [info script]] top_cts_hold.tcl]

detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
