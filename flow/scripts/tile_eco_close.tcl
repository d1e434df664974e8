# Closing stage of the tile: port skew and slew
#
# Reads the tile after its last hold repair (TILE_ECO_SOURCE/6_final.odb and
# that variant's extraction) and changes threshold-voltage flavours, which
# share footprint and pins, so that nothing is placed or routed again; only a
# buffer that is already on the fastest flavour and still drives a pin over
# the slew target gets a copy behind it for the farther half of its loads,
# legalized and routed with the nets it changes. The flow's final report then
# extracts and times the result: in this session the split nets keep the
# parasitics read at its start (a SPEF read again over them did not replace
# them, run 27-3).
#
# Reason (runs/22_tile_close.rst): on the last stage's layout (run 21-2) the
# tile's sign-off failed on two items that no earlier stage judges:
# - port skew at SS: three port registers of u_select.grant on one leaf
#   buffer of the register tree (clkbuf_leaf_8_clk_regs) clocked 57.8 ps
#   before the mean arrival, against 5% of the period (55.6 ps), after the
#   rail stage's moves shifted their branch;
# - slew at SS: nine pins over 320 ps, behind one repair buffer (BUFx5 on L)
#   driving 18 loads over 47 um, two HB4 delay cells on R and one scan
#   register's output over 85 um.
# A leaf buffer whose port registers are too early moves to a slower flavour
# (SL to L to R) and one whose port registers are too late to a faster one;
# the driver of a pin over the slew target moves to a faster flavour. A swap
# is kept only if it brings its own figure closer to its target, setup at SS
# stays at or above its value before the stage (or 3 ps, whichever is lower),
# and hold stays at 3 ps or more at every corner (or, where it was already
# lower, does not fall).

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

proc close_fail {message} {
  error "tile close: $message"
}

set source_dir $::env(TILE_ECO_SOURCE)
foreach file {6_final.odb 6_final.spef 5_route.sdc 6_1_fill.sdc} {
  if {![file exists $source_dir/$file] || [file size $source_dir/$file] == 0} {
    close_fail "$source_dir/$file is missing or empty"
  }
}
read_db $source_dir/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $source_dir/6_final.spef
}
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
set_propagated_clock [all_clocks]
if {[info commands ::clock_arrival::latencies] eq ""} {
  close_fail "$::env(TILE_SDC) does not load the clock arrival helpers"
}

# Targets, in ps: sign-off's bars less a margin. A swap keeps every wire, so
# the extraction after the stage differs only by the pins' capacitance.
set period_ps [expr {[sta::time_sta_ui [[sta::find_clock clk] period]]}]
set skew_bar [expr {max(0.05 * $period_ps, 30.0)}]
set skew_target [expr {$skew_bar - 2.0}]
set slew_target 300.0
set clock_slew_target 55.0
set hold_floor 3.0

proc ps {seconds} { return [expr {$seconds * 1e12}] }
proc close_slack {corner min_max} { return [ps [sta::worst_slack_scene $corner $min_max]] }

# Registers on paths from the input ports or to the output ports, clock and
# scan enable left out, as for the top's port budgets
set port_regs [dict create]
set data_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] in {scan_en rst_n}} continue
  lappend data_inputs $port
}
foreach pin [get_fanout -from $data_inputs -endpoints_only -flat] {
  set cell [get_cells -quiet -of_objects $pin]
  if {$cell ne ""} { dict set port_regs [get_full_name $cell] 1 }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
  set cell [get_cells -quiet -of_objects $pin]
  if {$cell ne ""} { dict set port_regs [get_full_name $cell] 1 }
}

# Clock arrival (sign-off's: the active edge midway between early and late) of
# every register, the mean per corner, and each port register's offset
proc port_offsets {} {
  global port_regs
  set arrivals [dict get [::clock_arrival::latencies] clk]
  set sums {}
  dict for {pin corners} $arrivals {
    dict for {corner time} $corners { dict lappend sums $corner $time }
  }
  set means [dict map {corner values} $sums { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }]
  set offsets {}
  dict for {pin corners} $arrivals {
    set inst [sta::get_full_name [$pin instance]]
    if {![dict exists $port_regs $inst]} continue
    dict for {corner time} $corners {
      dict set offsets $inst $corner [ps [expr {$time - [dict get $means $corner]}]]
    }
  }
  return $offsets
}

proc worst_offset {offsets} {
  set worst 0.0
  dict for {inst corners} $offsets {
    dict for {corner off} $corners { set worst [expr {max($worst, abs($off))}] }
  }
  return $worst
}

# Pins over the slew target at their worst corner, with their slew in ps
proc slow_pins {} {
  global slew_target
  set found {}
  foreach pin [get_pins -hierarchical *] {
    set slew [get_property $pin slew_max]
    if {$slew > $slew_target} { dict set found [get_full_name $pin] $slew }
  }
  return $found
}

# Worst slew at the register clock pins on a net, in ps
proc clock_pin_slew {net} {
  set worst 0.0
  foreach pin [get_pins -of_objects $net -filter "direction==input"] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

proc flavour {master step} {
  if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $master all stem vt]} { return "" }
  set order {R L SL}
  set next [expr {[lsearch $order $vt] + $step}]
  if {$next < 0 || $next > 2} { return "" }
  set name ${stem}_ASAP7_75t_[lindex $order $next]
  if {[llength [get_lib_cells -quiet */$name]] == 0} { return "" }
  return $name
}

proc timing_ok {setup_floor hold_before} {
  global hold_floor
  if {[close_slack WC max] < $setup_floor - 0.05} { return 0 }
  foreach corner $::env(CORNERS) {
    set hold [close_slack $corner min]
    if {$hold < $hold_floor && $hold < [dict get $hold_before $corner] - 0.05} { return 0 }
  }
  return 1
}

proc close_report {label} {
  foreach corner $::env(CORNERS) {
    puts [format "tile close: %-10s %s setup %8.1f ps, hold %8.1f ps" $label $corner \
      [close_slack $corner max] [close_slack $corner min]]
  }
  puts [format "tile close: %-10s port skew %.1f ps (target %.1f, bar %.1f) over %d port registers" $label \
    [worst_offset [port_offsets]] $::skew_target $::skew_bar [dict size $::port_regs]]
}

set before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getOrigin]]
}
close_report "before"
set setup_floor [expr {min([close_slack WC max], 3.0)}]
set swaps 0

# 1. Port skew: leaf buffers of port registers off the mean
for {set round 1} {$round <= 6} {incr round} {
  set offsets [port_offsets]
  set worst [worst_offset $offsets]
  if {$worst <= $skew_target} break
  # Leaf buffers of the offending registers, with the direction they need
  set leaves [dict create]
  dict for {inst corners} $offsets {
    set off 0.0
    dict for {corner value} $corners { if {abs($value) > abs($off)} { set off $value } }
    if {abs($off) <= $skew_target} continue
    set clock_pin [get_pins -quiet $inst/CLK]
    if {$clock_pin eq ""} continue
    set driver [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction==output"]
    set leaf [get_full_name [get_cells -of_objects $driver]]
    dict set leaves $leaf [expr {$off < 0 ? -1 : 1}]
  }
  set kept 0
  dict for {leaf step} $leaves {
    set cell [get_cells $leaf]
    set master [get_property $cell ref_name]
    set other [flavour $master $step]
    if {$other eq ""} {
      puts "tile close: $leaf ($master) has no [expr {$step < 0 ? {slower} : {faster}}] flavour"
      continue
    }
    set hold_before [dict create]
    foreach corner $::env(CORNERS) { dict set hold_before $corner [close_slack $corner min] }
    set leaf_net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
    set clock_slew_before [clock_pin_slew $leaf_net]
    replace_cell $cell [lindex [get_lib_cells */$other] 0]
    set after [worst_offset [port_offsets]]
    set clock_slew_after [clock_pin_slew $leaf_net]
    if {$after < $worst - 0.05 && [timing_ok $setup_floor $hold_before]
        && ($clock_slew_after <= $clock_slew_target || $clock_slew_after <= $clock_slew_before)} {
      puts [format "tile close: %-34s %s -> %s, port skew %.1f -> %.1f ps" $leaf $master $other $worst $after]
      set worst $after
      incr kept
    } else {
      replace_cell $cell [lindex [get_lib_cells */$master] 0]
      puts [format "tile close: %-34s %s -> %s not kept (port skew %.1f ps, setup %.1f ps)" $leaf $master $other \
        $after [close_slack WC max]]
    }
  }
  incr swaps $kept
  if {$kept == 0} break
}

# 2. Slew: drivers of pins over the target to a faster flavour
proc vt_slew_pass {} {
  global setup_floor skew_target swaps
  for {set round 1} {$round <= 3} {incr round} {
    set slow [slow_pins]
    if {![dict size $slow]} break
    # Drivers, each once, read into names before any swap
    set drivers [dict create]
    dict for {name slew} $slow {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} continue
      if {[get_property $pin direction] eq "output"} {
        set driver $pin
      } else {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
      }
      if {$driver eq ""} continue
      set cell [get_full_name [get_cells -of_objects $driver]]
      if {![dict exists $drivers $cell] || [dict get $drivers $cell] < $slew} { dict set drivers $cell $slew }
    }
    set kept 0
    dict for {name slew} $drivers {
      set cell [get_cells $name]
      set master [get_property $cell ref_name]
      set other [flavour $master 1]
      if {$other eq ""} {
        puts [format "tile close: %-34s %s drives a pin at %.1f ps and has no faster flavour" $name $master $slew]
        continue
      }
      set hold_before [dict create]
      foreach corner $::env(CORNERS) { dict set hold_before $corner [close_slack $corner min] }
      set skew_before [worst_offset [port_offsets]]
      replace_cell $cell [lindex [get_lib_cells */$other] 0]
      set worst_after 0.0
      foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]] {
        set worst_after [expr {max($worst_after, [get_property $pin slew_max])}]
      }
      if {$worst_after < $slew - 0.05 && [timing_ok $setup_floor $hold_before]
          && [worst_offset [port_offsets]] <= max($skew_target, $skew_before)} {
        puts [format "tile close: %-34s %s -> %s, slew %.1f -> %.1f ps" $name $master $other $slew $worst_after]
        incr kept
      } else {
        replace_cell $cell [lindex [get_lib_cells */$master] 0]
        puts [format "tile close: %-34s %s -> %s not kept (slew %.1f ps)" $name $master $other $worst_after]
      }
    }
    incr swaps $kept
    if {$kept == 0} break
  }
}
vt_slew_pass

# 3. Slew: a buffer already on SL that still drives a pin over the target
# has a wire-bound net, which a larger buffer does not mend: on the first
# trial of this stage a BUFx24 in place of a BUFx5 on a net of 18 loads over
# 25 x 47 um read 299.6 ps before routing and 324 ps on the extraction after,
# and loaded its own input net. The net is split instead: the farther half of
# its loads, by distance from the buffer, move to a copy of the buffer placed
# midway between the buffer and their centre and driven from the buffer's
# output, so that the buffer's input net keeps its wires. The copy is
# legalized, and the net and the copy's net are routed again.
# Reason (runs/27_tile_close.rst): driven from the buffer's input net, the
# copy of place2639 (run 26-8) put 50.3 fF on that net, an OR3x4 on R, and
# read 386.4 ps at its own input at SS in sign-off; the OR3x4's fastest
# flavour still left 348.5 ps, since the wire to the copy is the load.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set split {}
dict for {name slew} [slow_pins] {
  set pin [get_pins $name]
  if {[get_property $pin direction] ne "output"} {
    set pin [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  }
  if {$pin eq ""} continue
  set cell [get_cells -of_objects $pin]
  if {[regexp {^BUFx[0-9]+f?_ASAP7_75t_SL$} [get_property $cell ref_name]]
      && [lsearch $split [get_full_name $cell]] < 0} {
    lappend split [get_full_name $cell]
  }
}
set resized 0
set split_nets {}
if {[llength $split]} {
  remove_fillers
  global_route -start_incremental
  foreach name $split {
    set inst [sta::sta_to_db_inst [get_cells $name]]
    set output [$inst findITerm Y]
    set net [$output getNet]
    set box [$inst getBBox]
    set dx [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set dy [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set loads {}
    foreach iterm [$net getITerms] {
      if {$iterm eq $output} continue
      set lbox [[$iterm getInst] getBBox]
      set lx [expr {([$lbox xMin] + [$lbox xMax]) / 2.0 / $dbu}]
      set ly [expr {([$lbox yMin] + [$lbox yMax]) / 2.0 / $dbu}]
      lappend loads [list [expr {abs($lx - $dx) + abs($ly - $dy)}] $iterm $lx $ly]
    }
    if {[llength $loads] < 2 || [llength [$net getBTerms]] > 0} {
      puts "tile close: $name drives [llength $loads] loads: not split"
      continue
    }
    set loads [lsort -real -decreasing -index 0 $loads]
    set far [lrange $loads 0 [expr {[llength $loads] / 2 - 1}]]
    set sum_x 0.0
    set sum_y 0.0
    foreach item $far {
      set sum_x [expr {$sum_x + [lindex $item 2]}]
      set sum_y [expr {$sum_y + [lindex $item 3]}]
    }
    set x [expr {($sum_x / [llength $far] + $dx) / 2.0}]
    set y [expr {($sum_y / [llength $far] + $dy) / 2.0}]
    set copy [odb::dbInst_create $block [$inst getMaster] eco_close_split_$resized]
    $copy setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $copy setPlacementStatus PLACED
    set copy_net [odb::dbNet_create $block eco_close_split_net_$resized]
    [$copy findITerm A] connect $net
    [$copy findITerm Y] connect $copy_net
    foreach item $far {
      set iterm [lindex $item 1]
      $iterm disconnect
      $iterm connect $copy_net
    }
    lappend split_nets $net $copy_net
    puts [format "tile close: %-34s %s: %d of %d loads, up to %.1f um away, moved to a copy behind it at (%.1f, %.1f)" \
      $name [[$inst getMaster] getName] [llength $far] [llength $loads] [lindex $loads 0 0] $x $y]
    incr resized
  }
}

proc same_footprint {a b} {
  return [expr {[regsub {_ASAP7_75t_(R|L|SL)$} $a ""] eq [regsub {_ASAP7_75t_(R|L|SL)$} $b ""]}]
}
if {$resized > 0} {
  # Legalization of the new cells alone
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]
        && [same_footprint [lindex [dict get $before $name] 0] [[$inst getMaster] getName]]} {
      if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus FIRM }
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && [dict exists $before [$inst getName]]} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement -verbose
  global_connect

  # Nets whose pins changed or moved lose their wires and are routed again
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
      lassign [dict get $before $name] master origin
      if {[same_footprint $master [[$inst getMaster] getName]] && $origin eq [$inst getOrigin]} continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set touched [$net getName] $net
    }
  }
  foreach net $split_nets {
    dict set touched [$net getName] $net
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts "tile close: [dict size $touched] nets to route again"
  global_route -end_incremental

  set drt_args {}
  append_env_var drt_args dbProcessNode -db_process_node 1
  append_env_var drt_args OR_SEED -or_seed 1
  append_env_var drt_args OR_K -or_k 1
  append_env_var drt_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var drt_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  detailed_route -output_drc $::env(REPORTS_DIR)/6_close_drc.rpt -verbose 1 {*}$drt_args
  check_antennas -report_file $::env(REPORTS_DIR)/6_close_antennas.log

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  if {![design_is_routed]} {
    close_fail "nets are left unrouted"
  }
  set violations 0
  if {[file exists $::env(REPORTS_DIR)/6_close_drc.rpt]} {
    set report [open $::env(REPORTS_DIR)/6_close_drc.rpt]
    set violations [regexp -all {violation type} [read $report]]
    close $report
  }
  puts "tile close: $violations routing violations"
  if {$violations > 0} {
    close_fail "$violations routing violations remain (see 6_close_drc.rpt)"
  }
} elseif {[llength $resize]} {
  global_route -end_incremental
  filler_placement $::env(FILL_CELLS)
  global_connect
}

puts "tile close: $swaps cells on another threshold voltage, $resized nets split"
close_report "after"
set left [slow_pins]
puts "tile close: [dict size $left] pins over $slew_target ps (split nets timed on their old wires)"
dict for {name slew} $left { puts [format "tile close:   %-60s %.1f ps" $name $slew] }

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
foreach file {5_route.sdc 6_1_fill.sdc} {
  file copy -force $source_dir/$file $::env(RESULTS_DIR)/$file
}
