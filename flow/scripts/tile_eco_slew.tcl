# Post-route slew and hold repair of the tile
#
# Reads the tile after its hold repair (TILE_ECO_SOURCE, variant eco_hold)
# with that layout's extraction at every corner, adds buffers where long wires
# make the slew, repairs hold with a margin, routes again only the nets that
# changed, and writes 6_1_fill.odb and 6_1_fill.sdc into this variant's
# results, from which the flow's own final report and GDS stages continue.
#
# Why (run 13-1): three clock pins read 78.8 ps of slew at TT against 60 ps,
# all at the far end of one leaf net behind a clock gate, and 81 data pins
# read up to 493 ps at SS against 320 ps. Each of those nets is driven either
# by a strong buffer whose own slew is low or by a cell with no larger size (a
# flop, a NAND2x2), and the slew comes from the routed wire to the far pins,
# so sizing cannot help.
#
# New and changed nets have no parasitics in this session (EST-0027), so the
# slews and slacks printed before routing are estimates without those wires.
# The final report's extraction judges the result.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

proc slew_fail {message} {
  error "tile slew eco: $message"
}

set source_dir $::env(TILE_ECO_SOURCE)
foreach file {6_final.odb 6_final.spef 5_route.sdc 6_1_fill.sdc} {
  if {![file exists $source_dir/$file] || [file size $source_dir/$file] == 0} {
    slew_fail "$source_dir/$file is missing or empty"
  }
}
read_db $source_dir/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Parasitics before constraints, because the port delays refer to the mean
# clock arrival of this layout
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $source_dir/6_final.spef
}
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
set_propagated_clock [all_clocks]

# Limits, checked at the worst corner of each pin. The clock limit holds at
# TT, where slews are a few picoseconds lower than at SS. Data pins are
# repaired from 20 ps inside the Liberty limit of 320 ps.
set clock_limit 60.0
set data_limit 300.0

# Hold is repaired to 5 ps at every corner, the least margin of the layout
# this stage starts from (eco_hold: +5.5 ps at FF), and the stage stops where
# any endpoint stays under 3 ps. A margin of 12 ps (run 14-11) put 629 hold
# buffers on scan inputs, touched 1,303 nets, and detailed routing did not
# converge.
set hold_margin 5.0
set hold_floor 3.0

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
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]
}

proc slew_report {label} {
  global clock_limit data_limit
  puts [format "tile slew eco: %-16s %d clock pins over %.0f ps, %d pins over %.0f ps" $label \
    [llength [slew_clock_pins]] $clock_limit [llength [slew_data_pins]] $data_limit]
  foreach corner $::env(CORNERS) {
    puts [format "tile slew eco: %-16s %s setup %8.1f ps, hold %8.1f ps" $label $corner \
      [slew_worst $corner max] [slew_worst $corner min]]
  }
}

# Center of an instance and distance between points, in um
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

# 1. Clock
# The far sinks of a leaf net move to a new buffer of the leaf buffer's own
# cell, driven from the leaf buffer's input net and placed at those sinks. As
# a sibling of the leaf buffer it keeps the sinks at their depth in the tree.
# A buffer behind the leaf (run 09-1) added a level and 78 ps of insertion at
# FF.
set far_sinks [dict create]
foreach pin [slew_clock_pins] {
  dict lappend far_sinks [get_full_name [get_nets -of_objects $pin]] $pin
}
set serial 0
dict for {leaf_name sinks} $far_sinks {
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
  set location [slew_mean $points]
  insert_buffer -buffer_cell $master -net $parent -load_pins $sinks -location $location \
    -buffer_name eco_slew_clk_${serial}_ -net_name eco_slew_clknet_${serial}_
  slew_touch $leaf
  puts [format "tile slew eco: %d sinks of %s moved to a %s at (%.1f, %.1f)" [llength $sinks] $leaf_name \
    $master {*}$location]
  incr serial
}
foreach net [$block getNets] {
  if {[string match eco_slew_clknet_* [$net getName]]} {
    $net setSigType CLOCK
  }
}

# 2. Data
# Loads within 20 um of the driver stay on it, unless there are more than 24
# of them (the scan enable nets). The others are split into shares of 30 um
# span and 24 loads at most, and every share of two or more loads gets a
# buffer at its center. A lone load stays a direct load. Where a strong
# driver's shares reach beyond 45 um, they are grouped again within 60 um and
# each group of two or more gets a trunk buffer at its center. A weak driver
# (its own slew over 150 ps, as for a flop's QN or a NAND2x2) instead gets one
# buffer beside it for everything split off. Whatever then sits farther than
# 90 um from its driver gets a repeater half way. A strong buffer reaches
# about 90 um of plain wire within 150 ps at SS in this tile, and much less
# of a tree.
set data_buffer BUFx6f_ASAP7_75t_L
set near 20.0
set span 30.0
set most 24
set trunk_reach 45.0
set trunk_span 60.0
set weak_drive 150.0
set reach 90.0

# Items are {pin {x y}}. A share wider than span is cut at the widest gap
# along its longer side, one with too many items at its median.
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
  set name eco_slew_${serial}_
  insert_buffer -buffer_cell $data_buffer -net $net -load_pins $pins -location $location \
    -buffer_name $name -net_name eco_slew_net_${serial}_
  incr serial
  set inst [get_cells ${name}*]
  if {[llength $inst] != 1} {
    slew_fail "buffer $name was not added"
  }
  puts [format "tile slew eco:   %-8s %s for %d loads of %s at (%.1f, %.1f)" $role [get_full_name $inst] \
    [llength $pins] [get_full_name $net] {*}$location]
  return [get_pins -of_objects $inst -filter "direction == input"]
}

# Shares of items on net, each of two or more behind a buffer at its center.
# Returns the items that net then feeds in their place.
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

set slow_nets [dict create]
foreach pin [slew_data_pins] {
  set net [get_nets -of_objects $pin]
  if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} continue
  dict set slow_nets [get_full_name $net] 1
}
set serial 0
foreach net_name [dict keys $slow_nets] {
  set net [get_nets $net_name]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    slew_fail "net $net_name has [llength $driver] drivers"
  }
  set origin [slew_center [get_cells -of_objects $driver]]
  set weak [expr {[get_property $driver slew_max] > $weak_drive}]

  set loads [get_pins -of_objects $net -filter "direction == input"]
  set near_loads {}
  set far_loads {}
  foreach pin $loads {
    set point [slew_center [get_cells -of_objects $pin]]
    if {[slew_distance $origin $point] > $near} {
      lappend far_loads [list $pin $point]
    } else {
      lappend near_loads [list $pin $point]
    }
  }
  if {[llength $near_loads] > $most} {
    set far_loads [concat $near_loads $far_loads]
  }
  if {![llength $far_loads]} {
    slew_fail "$net_name has no load to split off"
  }

  # Shares, then the weak driver's helper or the trunk buffers, then repeaters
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
  puts [format "tile slew eco: %-12s %2d loads, %2d split off, %s driver: %d buffers" $net_name \
    [llength $loads] [llength $far_loads] [expr {$weak ? "weak" : "strong"}] [expr {$serial - $first}]]
}
slew_report "buffered"

# 3. Hold
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -max_buffer_percent 5 -verbose
slew_report "hold repaired"

# Endpoints under the margin at any corner, by name
proc slew_hold_short {limit} {
  set names [dict create]
  foreach corner $::env(CORNERS) {
    foreach path_end [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 \
                        -endpoint_path_count 1 -slack_max $limit] {
      dict set names [get_full_name [[$path_end path] pin]] 1
    }
  }
  return [dict keys $names]
}

# repair_timing -hold can leave endpoints (RSZ-0064). Each gets a delay cell
# ahead of its pin, provided its setup slack at every corner stays over 100 ps.
set delay_cell HB2xp67_ASAP7_75t_R
set setup_room 100.0
for {set round 1} {$round <= 3} {incr round} {
  set short [slew_hold_short $hold_margin]
  if {![llength $short]} break
  foreach name $short {
    set pin [get_pins $name]
    set setup [sta::time_sta_ui [[lindex [find_timing_paths -path_delay max -to $pin] 0] slack]]
    if {$setup < $setup_room} {
      slew_fail [format "hold endpoint %s has only %.1f ps of setup slack for a delay cell" $name $setup]
    }
    set net [get_nets -of_objects $pin]
    slew_touch $net
    insert_buffer -buffer_cell $delay_cell -net $net -load_pins $pin \
      -location [slew_center [get_cells -of_objects $pin]] -buffer_name eco_slew_hold_${serial}_ \
      -net_name eco_slew_holdnet_${serial}_
    incr serial
  }
  puts "tile slew eco: hold round $round: [llength $short] endpoints delayed"
}
slew_report "hold finished"

# Estimates before routing
set short [slew_hold_short $hold_floor]
if {[llength $short]} {
  slew_fail "[llength $short] endpoints under $hold_floor ps of hold, first [lindex $short 0]"
}
foreach corner $::env(CORNERS) {
  if {[slew_worst $corner max] < 0} {
    slew_fail "setup at $corner is [format %.1f [slew_worst $corner max]] ps"
  }
}
if {[llength [slew_clock_pins]] || [llength [slew_data_pins]]} {
  slew_fail "[llength [slew_clock_pins]] clock pins and [llength [slew_data_pins]] pins are still over their limits"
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
  }
}
set requested [dict create]
foreach inst $changed_insts {
  dict set requested [$inst getName] [$inst getOrigin]
}
puts "tile slew eco: [llength $changed_insts] new or resized cells (threshold-voltage swaps not counted)"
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
puts [format "tile slew eco: %d cells legalized over 5 um from where they were put, at most %.1f um" \
  $far_moved $worst_move]

# Every cell of the same footprint keeps its origin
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
puts "tile slew eco: [dict size $rerouted] nets to route again"
global_route -end_incremental
slew_report "legalized"

set drt_args {}
append_env_var drt_args dbProcessNode -db_process_node 1
append_env_var drt_args OR_SEED -or_seed 1
append_env_var drt_args OR_K -or_k 1
append_env_var drt_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var drt_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
detailed_route -output_drc $::env(REPORTS_DIR)/6_slew_drc.rpt -verbose 1 {*}$drt_args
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
puts "tile slew eco: $violations routing violations"
if {$violations > 0} {
  slew_fail "$violations routing violations remain (see 6_slew_drc.rpt)"
}
