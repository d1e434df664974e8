# Post-route slew and hold repair of the top
#
# Not in the flow: the make of commit 6394574 (flow/xbar_top.mk) runs it as
# the top's first post-route stage (variant eco_slew), whose extraction the
# threshold-voltage stage (flow/scripts/top_eco_vt.tcl) then read. Its
# incremental routes did not converge on the routed tops of runs 20-4, 21-5,
# 26-3, 27-7 and 27-9, so the flow now makes the top's hold margin before
# detailed routing (flow/scripts/top_grt_repair.tcl) and repairs slew after it
# by threshold voltage only.
#
# Its trial on the routed top of run 19-4, whose data slew the transition
# limit at the tile pins had left at 2,354 pins (run 20-4,
# runs/20_top_crossings.rst), placed and legalized its cells, but the
# incremental detailed route stopped on pins with no access point (DRT-1231);
# the retry below got past both such pins, and that attempt was stopped in its
# first pass after 31 minutes on 6 threads, with about 750 nets to route.
#
# Reads the routed top (TOP_ECO_SOURCE) with its extraction at every corner,
# adds buffers where long routed wires make the slew, repairs the hold that
# is left with cells where setup can carry them, routes again only the nets
# that changed, and writes 6_1_fill.odb and its constraints into this
# variant's results, from which the flow's final report and then the
# threshold-voltage stage continue.
#
# Why (run 19-5 on run 19-1): clock-pin slew of 60.9 ps at TT at eight pins at
# the far end of one leaf net, data slew over 0.32 ns at SS at 69 pins, and
# hold at FF 1.6 ps short at three endpoints. Slew at the routed top comes
# from long routed wires behind drivers that are already strong, so sizing
# cannot help, and the repair at global route estimates some of those wires
# lower than the router builds them.
#
# The method is the tile's (flow/scripts/tile_eco_slew.tcl), with the top's
# floorplan: no cell may stand over a tile or an SRAM, so a buffer's place is
# moved off them to the nearest free point, and a buffer inside the
# configuration region joins the region's group, whose fence the legalizer
# keeps. New and changed nets have no parasitics in this session (EST-0027),
# so the figures printed before routing are estimates; the final report's
# extraction judges the result.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

proc slew_fail {message} {
  error "xbar_top slew eco: $message"
}

proc slew_note {message} {
  puts "xbar_top slew eco: $message"
}

set source_dir $::env(TOP_ECO_SOURCE)
foreach file {6_final.odb 6_final.spef 5_route.sdc 6_1_fill.sdc} {
  if {![file exists $source_dir/$file] || [file size $source_dir/$file] == 0} {
    slew_fail "$source_dir/$file is missing or empty"
  }
}
read_db $source_dir/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $source_dir/6_final.spef
}
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(TOP_FLOW_SDC)
set_propagated_clock [all_clocks]

foreach corner {WC TC BC} {
  if {$corner ni $::env(CORNERS)} {
    slew_fail "CORNERS ($::env(CORNERS)) leaves out $corner"
  }
}

# Limits. The clock limit holds at TT (sign-off's corner for it) and is
# checked at every corner here; data pins are repaired from 5 ps inside the
# Liberty limit of 320 ps. Reason (runs/27_tile_close.rst, runs 27-7 and
# 27-8): from 20 ps inside, on the routed top of run 27-5 the stage buffered
# 79 pins over 300 ps, sharing out nets of 52 to 109 loads into the row-bus
# bands, and its incremental route ended with 1,326 violations there, while
# sign-off on that layout found one pin over 320 ps (331.4 ps at SS). The
# stage reads the routed top's own extraction, so its figures are sign-off's
# but for the new nets.
set clock_limit 58.0
set data_limit 315.0
# Hold is repaired to 2 ps at every corner. A cell goes only where the worst
# setup path through the endpoint keeps 40 ps at SS after it, and the repair
# adds at most one cell per 200 (run 17-10: hundreds of hold cells on the
# routed top and the incremental route did not converge).
set hold_margin 2.0
set hold_setup_room 40.0

# Floorplan: the tile row as one box (the gaps between tiles hold no rows),
# the SRAMs and the placement regions
set slew_blocked {}
set row {1e9 1e9 -1e9 -1e9}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set edges [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  if {[[$inst getMaster] getName] eq "xbar_tile"} {
    lassign $row x0 y0 x1 y1
    lassign $edges a0 b0 a1 b1
    set row [list [expr {min($x0, $a0)}] [expr {min($y0, $b0)}] [expr {max($x1, $a1)}] [expr {max($y1, $b1)}]]
  } else {
    lappend slew_blocked $edges
  }
}
if {[lindex $row 0] > [lindex $row 2]} {
  slew_fail "no tile found"
}
lappend slew_blocked $row
set slew_regions {}
foreach region [$block getRegions] {
  set groups [$region getGroups]
  foreach box [$region getBoundaries] {
    lappend slew_regions [list [lindex $groups 0] [expr {[$box xMin] / double($dbu)}] \
      [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}

# The nearest point off every macro, 1 um clear of its edge
proc slew_free_point {point} {
  global slew_blocked
  lassign $point x y
  for {set pass 0} {$pass < 4} {incr pass} {
    set moved 0
    foreach box $slew_blocked {
      lassign $box x0 y0 x1 y1
      if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
      set options [list [list [expr {$x0 - 1.0}] $y] [list [expr {$x1 + 1.0}] $y] \
        [list $x [expr {$y0 - 1.0}]] [list $x [expr {$y1 + 1.0}]]]
      set best ""
      foreach option $options {
        set d [expr {abs([lindex $option 0] - $x) + abs([lindex $option 1] - $y)}]
        if {$best eq "" || $d < [lindex $best 0]} { set best [list $d {*}$option] }
      }
      lassign $best d x y
      set moved 1
    }
    if {!$moved} break
  }
  return [list $x $y]
}

# A new cell inside a placement region, or within 3 um of it, joins its group
# and goes inside its box: the configuration region ends 2 um below the tile
# row, and a buffer put in that strip found no site within the legalizer's
# reach outside the region.
proc slew_join_region {inst} {
  global slew_regions dbu
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set reach 3.0
  foreach item $slew_regions {
    lassign $item group x0 y0 x1 y1
    if {[$inst getGroup] ne "NULL"} return
    if {$x < $x0 - $reach || $x >= $x1 + $reach || $y < $y0 - $reach || $y >= $y1 + $reach} continue
    set width [expr {([$box xMax] - [$box xMin]) / double($dbu)}]
    set height [expr {([$box yMax] - [$box yMin]) / double($dbu)}]
    set cx [expr {min(max($x, $x0 + $width), $x1 - $width)}]
    set cy [expr {min(max($y, $y0 + $height), $y1 - $height)}]
    $inst setLocation [expr {round(($cx - $width / 2) * $dbu)}] [expr {round(($cy - $height / 2) * $dbu)}]
    $group addInst $inst
  }
}

proc slew_over {pins limit} {
  set found {}
  foreach pin $pins {
    if {[get_property $pin slew_max] > $limit} {
      lappend found $pin
    }
  }
  return $found
}

proc slew_clock_pins {} {
  global clock_limit
  return [slew_over [all_registers -clock_pins] $clock_limit]
}

proc slew_data_pins {} {
  global data_limit
  return [slew_over [get_pins -hierarchical * -filter "direction == input"] $data_limit]
}

proc slew_worst {corner side} {
  set slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]
  if {![string is double -strict $slack]} {
    slew_fail "no $side slack at $corner"
  }
  return $slack
}

proc slew_report {label} {
  global clock_limit data_limit
  slew_note [format "%-16s %d clock pins over %.0f ps, %d pins over %.0f ps" $label \
    [llength [slew_clock_pins]] $clock_limit [llength [slew_data_pins]] $data_limit]
  foreach corner $::env(CORNERS) {
    slew_note [format "%-16s %s setup %8.1f ps, hold %8.1f ps" $label $corner \
      [slew_worst $corner max] [slew_worst $corner min]]
  }
}

proc slew_center {inst} {
  global dbu
  set box [[sta::sta_to_db_inst $inst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc slew_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc slew_mean {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

proc slew_touch {net} {
  global rerouted
  dict set rerouted [[sta::sta_to_db_net $net] getName] 1
}

proc slew_same_footprint {a b} {
  return [expr {[regsub {_ASAP7_75t_(R|L|SL)$} $a ""] eq [regsub {_ASAP7_75t_(R|L|SL)$} $b ""]}]
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getOrigin]]
}
slew_report "routed"

remove_fillers
global_route -start_incremental
set rerouted [dict create]
set serial 0

# 1. Clock
# The far sinks of a leaf net move to a new buffer of the leaf buffer's own
# cell, driven from the leaf buffer's input net and placed at those sinks: as
# a sibling of the leaf buffer it keeps the sinks at their depth in the tree
# (the tile's stage, run 09-1). Trunk nets are never leaf nets.
set far_sinks [dict create]
foreach pin [slew_clock_pins] {
  dict lappend far_sinks [get_full_name [get_nets -of_objects $pin]] $pin
}
dict for {leaf_name sinks} $far_sinks {
  if {[string match clktrunk_* $leaf_name]} {
    slew_fail "clock pins over the limit on the trunk net $leaf_name"
  }
  set leaf [get_nets $leaf_name]
  set leaf_buffer [get_cells -of_objects [get_pins -of_objects $leaf -filter "direction == output"]]
  if {[llength $leaf_buffer] != 1 || ![string match BUF* [get_property $leaf_buffer ref_name]]} {
    slew_fail "leaf net $leaf_name is not driven by one buffer"
  }
  set master [get_property $leaf_buffer ref_name]
  set parent [get_nets -of_objects [get_pins -of_objects $leaf_buffer -filter "direction == input"]]
  set parent_net [sta::sta_to_db_net $parent]
  set points {}
  foreach sink $sinks {
    set iterm [sta::sta_to_db_pin $sink]
    $iterm disconnect
    $iterm connect $parent_net
    lappend points [slew_center [get_cells -of_objects $sink]]
  }
  set location [slew_free_point [slew_mean $points]]
  insert_buffer -buffer_cell $master -net $parent -load_pins $sinks -location $location \
    -buffer_name eco_slew_clk_${serial}_ -net_name eco_slew_clknet_${serial}_
  slew_touch $leaf
  slew_touch $parent
  slew_note [format "%d sinks of %s moved to a %s at (%.1f, %.1f)" [llength $sinks] $leaf_name \
    $master {*}$location]
  incr serial
}
foreach net [$block getNets] {
  if {[string match eco_slew_clknet_* [$net getName]]} {
    $net setSigType CLOCK
  }
}

# 2. Data
# As in the tile: loads within 20 um of the driver stay on it, unless there
# are more than 24 of them; the others are split into shares of 30 um span
# and 24 loads at most, each share of two or more behind a buffer at its
# center; a strong driver's shares beyond 45 um are grouped again within 60 um
# behind trunk buffers; a weak driver (its own slew over 150 ps) gets one
# buffer beside it for everything split off; whatever is then farther than 90
# um from its driver gets a repeater half way. A net whose driver and a load
# lie on opposite bands is reported and left: its cause is the placement
# (flow/scripts/top_crossings.tcl).
set data_buffer BUFx6f_ASAP7_75t_L
set near 20.0
set span 30.0
set most 24
set trunk_reach 45.0
set trunk_span 60.0
set weak_drive 150.0
set reach 90.0

proc slew_halve {items span most} {
  set xs [lsort -real [lmap item $items { lindex $item 1 0 }]]
  set ys [lsort -real [lmap item $items { lindex $item 1 1 }]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {[llength $items] <= 1 || ($width + $height <= $span && [llength $items] <= $most)} {
    return [list $items]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -real -command [list apply {{axis a b} {
    expr {[lindex $a 1 $axis] < [lindex $b 1 $axis] ? -1 : [lindex $a 1 $axis] > [lindex $b 1 $axis]}
  }} $axis] $items]
  set cut [expr {[llength $sorted] / 2}]
  if {$width + $height > $span} {
    set widest -1.0
    for {set i 1} {$i < [llength $sorted]} {incr i} {
      set gap [expr {[lindex $sorted $i 1 $axis] - [lindex $sorted $i-1 1 $axis]}]
      if {$gap > $widest} {
        set widest $gap
        set cut $i
      }
    }
  }
  return [concat [slew_halve [lrange $sorted 0 $cut-1] $span $most] \
    [slew_halve [lrange $sorted $cut end] $span $most]]
}

# insert_buffer appends a number to the names that it is given
proc slew_buffer {role net pins location} {
  global data_buffer serial
  slew_touch $net
  set location [slew_free_point $location]
  set name eco_slew_${serial}_
  insert_buffer -buffer_cell $data_buffer -net $net -load_pins $pins -location $location \
    -buffer_name $name -net_name eco_slew_net_${serial}_
  incr serial
  set inst [get_cells ${name}*]
  if {[llength $inst] != 1} {
    slew_fail "buffer $name was not added"
  }
  slew_note [format "  %-8s %s for %d loads of %s at (%.1f, %.1f)" $role [get_full_name $inst] \
    [llength $pins] [get_full_name $net] {*}$location]
  return [get_pins -of_objects $inst -filter "direction == input"]
}

proc slew_group {role net items span} {
  global most
  set fed {}
  foreach share [slew_halve $items $span $most] {
    if {[llength $share] == 1} {
      lappend fed [lindex $share 0]
    } else {
      set location [slew_mean [lmap item $share { lindex $item 1 }]]
      lappend fed [list [slew_buffer $role $net [lmap item $share { lindex $item 0 }] $location] $location]
    }
  }
  return $fed
}

# Bands of the tile row, for the check on crossing nets
set row_y0 1e9
set row_y1 -1e9
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "xbar_tile"} continue
  set box [$inst getBBox]
  set row_y0 [expr {min($row_y0, [$box yMin] / double($dbu))}]
  set row_y1 [expr {max($row_y1, [$box yMax] / double($dbu))}]
}
proc slew_band {point} {
  global row_y0 row_y1
  set y [lindex $point 1]
  return [expr {$y <= $row_y0 ? "S" : ($y >= $row_y1 ? "N" : "")}]
}

set slow_nets [dict create]
foreach pin [slew_data_pins] {
  set net [get_nets -of_objects $pin]
  if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} continue
  dict set slow_nets [get_full_name $net] 1
}
# A few dozen nets are the stage's work; hundreds mean a cause upstream (the
# transition limit at the tile pins, a crossing), which buffers here would
# hide and which no incremental route should carry.
set slow_limit 300
if {[dict size $slow_nets] > $slow_limit} {
  slew_fail "[dict size $slow_nets] nets have pins over $data_limit ps, more than $slow_limit: repair them upstream"
}
set crossing {}
foreach net_name [dict keys $slow_nets] {
  set net [get_nets $net_name]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    slew_note "net $net_name has [llength $driver] drivers and is left"
    lappend crossing $net_name
    continue
  }
  set origin [slew_center [get_cells -of_objects $driver]]
  set weak [expr {[get_property $driver slew_max] > $weak_drive}]

  set loads [get_pins -of_objects $net -filter "direction == input"]
  set near_loads {}
  set far_loads {}
  set crosses 0
  foreach pin $loads {
    set point [slew_center [get_cells -of_objects $pin]]
    if {"[slew_band $origin][slew_band $point]" in {SN NS}} {
      set crosses 1
    }
    if {[slew_distance $origin $point] > $near} {
      lappend far_loads [list $pin $point]
    } else {
      lappend near_loads [list $pin $point]
    }
  }
  if {$crosses} {
    slew_note "net $net_name joins the south and the north band across the tile row and is left"
    lappend crossing $net_name
    continue
  }
  if {[llength $near_loads] > $most} {
    set far_loads [concat $near_loads $far_loads]
  }
  if {![llength $far_loads]} {
    slew_note "net $net_name has no load farther than $near um and is left"
    lappend crossing $net_name
    continue
  }

  set first $serial
  set fed [slew_group share $net $far_loads $span]
  if {$weak} {
    slew_buffer helper $net [lmap item $fed { lindex $item 0 }] $origin
  } else {
    set farthest 0.0
    foreach item $fed {
      set farthest [expr {max($farthest, [slew_distance $origin [lindex $item 1]])}]
    }
    if {$farthest > $trunk_reach && [llength $fed] >= 2} {
      set fed [slew_group trunk $net $fed $trunk_span]
    }
  }
  foreach item $fed {
    lassign $item pin point
    if {[slew_distance $origin $point] > $reach} {
      set half_way [list [expr {([lindex $origin 0] + [lindex $point 0]) / 2}] \
        [expr {([lindex $origin 1] + [lindex $point 1]) / 2}]]
      slew_buffer repeater [get_nets -of_objects $pin] $pin $half_way
    }
  }
  slew_note [format "%-30s %2d loads, %2d split off, %s driver: %d buffers" $net_name \
    [llength $loads] [llength $far_loads] [expr {$weak ? "weak" : "strong"}] [expr {$serial - $first}]]
}
slew_report "buffered"

# 3. Hold
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
set cells_before [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -max_buffer_percent 0.5 -verbose
slew_note "repair_timing -hold added [expr {[llength [$block getInsts]] - $cells_before}] cells"
slew_report "hold repaired"

proc slew_hold_short {limit} {
  set names [dict create]
  foreach corner $::env(CORNERS) {
    foreach path_end [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 \
                        -endpoint_path_count 1 -slack_max $limit] {
      dict set names [get_full_name [[$path_end path] pin]] 1
    }
  }
  return [dict keys $names]
}

# Endpoints that repair_timing leaves (RSZ-0064) get a delay cell ahead of the
# pin where the setup path to it keeps the room; the others are listed.
set delay_cell HB2xp67_ASAP7_75t_R
set left {}
for {set round 1} {$round <= 3} {incr round} {
  set short [slew_hold_short $hold_margin]
  set delayed 0
  foreach name $short {
    if {$name in $left} continue
    set pin [get_pins $name]
    set path_end [lindex [find_timing_paths -path_delay max -to $pin -scenes WC] 0]
    set setup [expr {$path_end eq "" ? 1e6 : [sta::time_sta_ui [get_property $path_end slack]]}]
    if {$setup < $hold_setup_room} {
      slew_note [format "hold endpoint %s left: %.1f ps of setup at SS" $name $setup]
      lappend left $name
      continue
    }
    set net [get_nets -of_objects $pin]
    slew_touch $net
    set location [slew_free_point [slew_center [get_cells -of_objects $pin]]]
    insert_buffer -buffer_cell $delay_cell -net $net -load_pins $pin -location $location \
      -buffer_name eco_slew_hold_${serial}_ -net_name eco_slew_holdnet_${serial}_
    incr serial
    incr delayed
  }
  slew_note "hold round $round: [llength $short] endpoints under $hold_margin ps, $delayed delayed"
  if {$delayed == 0} break
}
slew_report "hold finished"

# Nothing to change: the layout goes on as it is, since the incremental route
# of even a few nets reads the whole top (run 20-4: over 25 minutes on 4
# threads before its first pass got far)
set touched 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]
      || ![slew_same_footprint [lindex [dict get $before $name] 0] [[$inst getMaster] getName]]} {
    incr touched
  }
}
if {$touched == 0 && [dict size $rerouted] == 0} {
  slew_note "nothing to repair; the routed layout goes on unchanged"
  filler_placement $::env(FILL_CELLS)
  global_connect
  global_route -end_incremental
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  foreach file {5_route.sdc 6_1_fill.sdc} {
    file copy -force $source_dir/$file $::env(RESULTS_DIR)/$file
  }
  set report [open $::env(REPORTS_DIR)/6_slew_drc.rpt w]
  close $report
  if {[llength $left]} {
    slew_note "[llength $left] hold endpoints left for want of setup room: [join [lrange $left 0 9] {, }]"
  }
  if {[llength $crossing]} {
    slew_note "[llength $crossing] slow nets left: [join [lrange $crossing 0 9] {, }]"
  }
  return
}

# Legalization of new and resized cells alone
set changed_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]
      && [slew_same_footprint [lindex [dict get $before $name] 0] [[$inst getMaster] getName]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
    }
  } else {
    lappend changed_insts $inst
    if {![dict exists $before $name]} {
      slew_join_region $inst
    }
  }
}
set requested [dict create]
foreach inst $changed_insts {
  dict set requested [$inst getName] [$inst getOrigin]
}
slew_note "[llength $changed_insts] new or resized cells (threshold-voltage swaps not counted)"
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && [dict exists $before [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
global_connect
set far_moved 0
set worst_move 0.0
foreach inst $changed_insts {
  lassign [dict get $requested [$inst getName]] x y
  lassign [$inst getOrigin] legal_x legal_y
  set moved [expr {(abs($legal_x - $x) + abs($legal_y - $y)) / double($dbu)}]
  if {$moved > 5.0} {
    incr far_moved
  }
  set worst_move [expr {max($worst_move, $moved)}]
}
slew_note [format "%d cells legalized over 5 um from where they were put, at most %.1f um" $far_moved $worst_move]

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  lassign [dict get $before $name] master origin
  if {[slew_same_footprint $master [[$inst getMaster] getName]] && $origin ne [$inst getOrigin]} {
    slew_fail "$name moved"
  }
}

# Nets on new or resized cells and nets that lost loads lose their wires
foreach inst $changed_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set rerouted [$net getName] 1
  }
}
# Cells that abut a new or resized cell lose their wires too: the router's
# incremental pin access can find no access point on such a neighbour's pin
# and stop (DRT-1231, run 20-4), though the net was not touched.
set row_cells [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set reach [expr {round(0.5 * $dbu)}]
set neighbours 0
foreach inst $changed_insts {
  set box [$inst getBBox]
  if {![dict exists $row_cells [$box yMin]]} continue
  foreach item [dict get $row_cells [$box yMin]] {
    lassign $item x0 x1 other
    if {$other eq $inst || $x1 < [$box xMin] - $reach || $x0 > [$box xMax] + $reach} continue
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      # The trunks keep their routes, which their balance was read on
      if {[string match clktrunk_* [$net getName]]} continue
      if {![dict exists $rerouted [$net getName]]} {
        dict set rerouted [$net getName] 1
        incr neighbours
      }
    }
  }
}
slew_note "$neighbours nets of abutting cells to route again as well"
foreach name [dict keys $rerouted] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    slew_fail "net $name is gone"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
slew_note "[dict size $rerouted] nets to route again"
global_route -end_incremental
slew_report "legalized"

set drt_args {}
append_env_var drt_args dbProcessNode -db_process_node 1
append_env_var drt_args OR_SEED -or_seed 1
append_env_var drt_args OR_K -or_k 1
append_env_var drt_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var drt_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
# A pin that the router's incremental pin access finds no access point for
# stops it (DRT-1231): neighbours' wires, kept from the full route, cover the
# points that the full route's pin access had chosen. The nets of that
# instance and of every cell within 1 um of it, in its row and the rows above
# and below, lose their wires, and the route runs again, at most four times.
proc slew_free_pin {pin_name} {
  global block dbu
  set slash [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    slew_fail "the router named pin $pin_name, whose instance is not in the design"
  }
  set box [$inst getBBox]
  set reach [expr {round(1.0 * $dbu)}]
  set height [expr {[$box yMax] - [$box yMin]}]
  set freed 0
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {[$other_box xMax] < [$box xMin] - $reach || [$other_box xMin] > [$box xMax] + $reach} continue
    if {[$other_box yMax] < [$box yMin] - $height || [$other_box yMin] > [$box yMax] + $height} continue
    if {[[$other getMaster] isBlock]} continue
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {[string match clktrunk_* [$net getName]]} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr freed
      }
    }
  }
  slew_note "no access point on $pin_name: $freed nets round it lose their wires"
}

for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/6_slew_drc.rpt -verbose 1 {*}$drt_args} message]
  set output [utl::teeStringEnd]
  if {!$failed} break
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
  if {$attempt >= 4 || ![llength $pins]} {
    slew_fail "detailed route, attempt $attempt: $message"
  }
  foreach {match pin_name} $pins {
    slew_free_pin $pin_name
  }
}
check_antennas -report_file $::env(REPORTS_DIR)/6_slew_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
foreach file {5_route.sdc 6_1_fill.sdc} {
  file copy -force $source_dir/$file $::env(RESULTS_DIR)/$file
}

if {![design_is_routed]} {
  slew_fail "nets are left unrouted"
}
set drc_report $::env(REPORTS_DIR)/6_slew_drc.rpt
if {![file exists $drc_report]} {
  slew_fail "the router wrote no $drc_report"
}
set report [open $drc_report]
set violations [regexp -all {violation type} [read $report]]
close $report
slew_note "$violations routing violations"
if {[llength $left]} {
  slew_note "[llength $left] hold endpoints left for want of setup room: [join [lrange $left 0 9] {, }]"
}
if {[llength $crossing]} {
  slew_note "[llength $crossing] slow nets left: [join [lrange $crossing 0 9] {, }]"
}
if {$violations > 0} {
  slew_fail "$violations routing violations remain (see 6_slew_drc.rpt)"
}
