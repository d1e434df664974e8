# After the clock tree: SRAM clocks, the clk tree's branch balance and the
# tiles' branch (top_cts_tree.tcl), cfg_clk balance, repair, then hold off the setup
# paths and at the endpoints (top_cts_hold.tcl)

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

# cfg_clk against clk
# The configuration tree is small, so it arrives long before the clk
# registers, which wait for the tiles' internal latency. Every path between
# the two domains would lose that difference as hold or setup, so buffers go
# in at the cfg_clk port until the mean arrivals at the registers agree.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set corner [lindex $::env(CORNERS) end]
set port_net [[$block findBTerm cfg_clk] getNet]
lassign [box_centre [[lindex [[$block findBTerm cfg_clk] getBPins] 0] getBBox]] port_x port_y
set core [$block getCoreArea]
set location [list [expr {([$core xMin] + 0.5 * $dbu) / $dbu}] [expr {double($port_y) / $dbu}]]

# Branch balance and the tiles' own branch (top_cts_tree.tcl)
estimate_parasitics -placement
source [file join [file dirname [info script]] top_cts_tree.tcl]

# A chain of delay buffers slows down more from the fast to the slow corner
# than the clk tree does (run 14-5: balanced at the fast corner, cfg_clk came
# 127 ps after clk at the slow one), so the chain gets the number of buffers
# that makes the larger of the two corners' gaps smallest. The first buffer
# takes the port's wire off the port's driver and adds little (0.8 ps at SS in
# run 14-6), so the step of one buffer at each corner is measured on the
# second.
estimate_parasitics -placement
set clk_means [tree_corner_means clk]
foreach i {0 1} {
  insert_buffer -net [$port_net getName] -buffer_cell BUFx4_ASAP7_75t_L -location $location \
    -buffer_name cfg_clk_delay_$i -net_name cfg_clk_delay_net_$i
  estimate_parasitics -placement
  set cfg_with($i) [tree_corner_means cfg_clk]
}
set steps [dict create]
foreach corner $::env(CORNERS) {
  set step [expr {[dict get $cfg_with(1) $corner] - [dict get $cfg_with(0) $corner]}]
  if {$step <= 1.0} {
    error "xbar_top tree: a delay buffer at cfg_clk added [format %.1f $step] ps at $corner"
  }
  dict set steps $corner $step
}
set cfg_means $cfg_with(0)
set best ""
for {set count 2} {$count <= 80} {incr count} {
  set miss 0.0
  foreach corner $::env(CORNERS) {
    set at [expr {[dict get $cfg_means $corner] + ($count - 1) * [dict get $steps $corner]}]
    set miss [expr {max($miss, abs($at - [dict get $clk_means $corner]))}]
  }
  if {$best eq "" || $miss < [lindex $best 0] - 0.01} {
    set best [list $miss $count]
  }
}
lassign $best miss added
for {set i 2} {$i < $added} {incr i} {
  insert_buffer -net [$port_net getName] -buffer_cell BUFx4_ASAP7_75t_L -location $location \
    -buffer_name cfg_clk_delay_$i -net_name cfg_clk_delay_net_$i
}
estimate_parasitics -placement
set clk_means [tree_corner_means clk]
set cfg_means [tree_corner_means cfg_clk]
set text {}
foreach corner $::env(CORNERS) {
  lappend text [format "%s clk %.1f ps, cfg_clk %.1f ps" $corner [dict get $clk_means $corner] [dict get $cfg_means $corner]]
}
utl::info FLW 932 "xbar_top tree: $added buffers at cfg_clk, mean arrivals: [join $text {; }]"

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
