# Post-route rail stage of the tile: clock trunk buffers onto the power
# straps, then hold to a margin, estimated
#
# Built by make tile-rail, in the chain of make tile after the grid stage's
# threshold-voltage pass (variant eco_grid_vt) and followed by the last stage
# (make tile-last, flow/scripts/tile_eco_final.tcl). On run 21-3 the two took
# the tile's IR drop to 0.395% and its hold to +1.9 ps at FF, but moving the
# trunk buffers up to 10.75 um put port registers 57.8 ps from the mean at SS
# (limit 55.6), and the last stage's hold cells left nine pins over 320 ps
# (runs/21_tile_final.rst); the closing stage follows for those.
#
# Reads the tile named by TILE_ECO_SOURCE with that layout's extraction at
# every corner, routes again only the nets of moved and new cells, and writes
# 6_1_fill.odb and 6_1_fill.sdc into this variant's results, from which the
# flow's final report continues and the last stage repairs hold on its
# extraction.
#
# Why (run 20-9, the tile's sign-off on the slew stage's layout):
# - IR: VSS dropped 0.413% against the tile's 0.4% at clkbuf_3_7__f_clk_regs,
#   a BUFx24 of the free-running register tree (35 uW at the workload's
#   activity) that sat 2.5 um from the nearest pair of M5 straps, half the
#   strap pitch. Between the M5 straps (5.4 um pitch) the current runs along
#   the M1 and M2 rails of 18 nm, about 35 ohm/um in parallel, so such a cell
#   drops most of its own 2.9 mV in the rail. The free-running trees' trunk
#   buffers are the cells of highest power in the tile (24 to 36 uW against
#   under 1 uW for most cells); those that drive other clock buffers move to
#   the nearest place whose span covers both straps of a pair.
# - Hold: -3.0 ps at FF on one scan link (g_input[1] to g_input[2]), whose
#   clocks the slew stage's sibling clock buffer moved 51 ps apart. This stage
#   repairs hold to a margin of 5 ps at every corner on the slew stage's
#   extraction, with the moved buffers' nets still on their old parasitics.
#
# Moved and new nets have no parasitics in this session (EST-0027), so the
# slacks printed after the changes are estimates: on run 21-1 they read hold
# +5.2 ps at FF, and the extraction read -9.8 ps at FF with 106 endpoints
# under 3 ps, since the moves shift the trees' branches by a few picoseconds.
# The last stage repairs that on the extraction.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

proc final_fail {message} {
  error "tile rail eco: $message"
}

set source_dir $::env(TILE_ECO_SOURCE)
foreach file {6_final.odb 6_final.spef 5_route.sdc 6_1_fill.sdc} {
  if {![file exists $source_dir/$file] || [file size $source_dir/$file] == 0} {
    final_fail "$source_dir/$file is missing or empty"
  }
}
read_db $source_dir/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $source_dir/6_final.spef
}
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
set_propagated_clock [all_clocks]

set hold_margin 5.0
# A trunk buffer's center may sit this far from its strap pair's center; a
# BUFx24 (1.62 um) then covers both straps of the pair (0.31 um).
set strap_reach 0.5
# Rows searched above and below a buffer's own row for a place
set row_reach 8

proc final_worst {corner side} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]
}

proc final_report {label} {
  foreach corner $::env(CORNERS) {
    puts [format "tile rail eco: %-22s %s setup %8.1f ps, hold %8.1f ps" $label $corner \
      [final_worst $corner max] [final_worst $corner min]]
  }
}

proc final_same_footprint {a b} {
  return [expr {[regsub {_ASAP7_75t_(R|L|SL)$} $a ""] eq [regsub {_ASAP7_75t_(R|L|SL)$} $b ""]}]
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getOrigin]]
}
final_report "routed"

remove_fillers
global_route -start_incremental

# 1. Strap pairs: each VSS strap on M5 with the nearest VDD strap, by query
proc final_strap_centers {net_name} {
  global block dbu
  set centers {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
      lappend centers [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
  }
  return [lsort -real -unique $centers]
}
set vss_straps [final_strap_centers VSS]
set vdd_straps [final_strap_centers VDD]
if {[llength $vss_straps] < 2 || [llength $vss_straps] != [llength $vdd_straps]} {
  final_fail "[llength $vss_straps] VSS and [llength $vdd_straps] VDD straps on M5"
}
set pairs {}
foreach vss $vss_straps {
  set nearest [lindex [lsort -real -command [list apply {{x a b} {
    expr {abs($a - $x) < abs($b - $x) ? -1 : abs($a - $x) > abs($b - $x)}
  }} $vss] $vdd_straps] 0]
  lappend pairs [expr {($vss + $nearest) / 2.0}]
}
puts "tile rail eco: [llength $pairs] strap pairs on M5, first at [format %.3f [lindex $pairs 0]] um"

proc final_pair_distance {x} {
  global pairs
  set best 1e9
  foreach pair $pairs {
    set best [expr {min($best, abs($x - $pair))}]
  }
  return $best
}

# 2. Trunk buffers of the free-running trees: buffers reached from a clock
# port through buffers and inverters alone, that drive two or more clock
# buffers
proc final_is_repeater {inst} {
  return [regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]
}
proc final_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}
set queue {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [$bterm getIoType] eq "INPUT"} {
    lappend queue $net
  }
}
if {![llength $queue]} {
  final_fail "no clock input port"
}
set free_buffers {}
set seen [dict create]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![final_is_repeater $inst] || [dict exists $seen [$inst getName]]} continue
    dict set seen [$inst getName] 1
    lappend free_buffers $inst
    set out [final_output_net $inst]
    if {$out ne "NULL"} {
      lappend queue $out
    }
  }
}
set trunk {}
foreach inst $free_buffers {
  set out [final_output_net $inst]
  if {$out eq "NULL"} continue
  set repeaters 0
  foreach iterm [$out getITerms] {
    if {[$iterm isInputSignal] && [final_is_repeater [$iterm getInst]]} {
      incr repeaters
    }
  }
  if {$repeaters >= 2} {
    lappend trunk $inst
  }
}
puts "tile rail eco: [llength $free_buffers] buffers on the free-running trees, [llength $trunk] trunk buffers"

# 3. Places on the straps. Each trunk buffer that sits farther than
# strap_reach from a pair goes to the site-aligned place nearest to it, in its
# own row or up to row_reach rows off, whose center is within reach of a pair
# and whose span holds no fixed cell, register, clock gate, clock buffer or
# other moved buffer. Other cells in that span (logic, data and hold buffers)
# are legalized out of it afterwards, each counted as 1 um of cost, so a free
# place wins over a nearer occupied one. In the densest rows no place is free
# near the straps (a first trial of run 21-1: the nearest free place was up to 30 um away).
set rows [$block getRows]
set row_y {}
foreach row $rows {
  lappend row_y [[$row getBBox] yMin]
}
proc final_row_index {y} {
  global row_y
  set index [lsearch -exact -integer $row_y $y]
  if {$index < 0} {
    final_fail "no row starts at y [expr {$y / 1000.0}]"
  }
  return $index
}
set site [[lindex $rows 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

proc final_hard {inst} {
  if {[$inst getPlacementStatus] in {FIXED LOCKED COVER}} {
    return 1
  }
  set master [[$inst getMaster] getName]
  if {[regexp {^(ICG|DFF|SDF|DHL|DLL|TAPCELL)} $master]} {
    return 1
  }
  if {[final_is_repeater $inst]} {
    set out [final_output_net $inst]
    if {$out ne "NULL" && [$out getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# Spans of each row: {x0 x1 name hard}
set occupied [dict create]
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  set hard [final_hard $inst]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    set index [lsearch -exact -integer $row_y $y]
    if {$index < 0} continue
    dict lappend occupied $index [list [$box xMin] [$box xMax] [$inst getName] $hard]
  }
}

# Soft cells overlapping [x0, x1) in row index, or -1 where a hard cell or
# the row's end is in the way; the cell called self is ignored
proc final_overlap {index x0 x1 self} {
  global occupied rows
  set row_box [[lindex $rows $index] getBBox]
  if {$x0 < [$row_box xMin] || $x1 > [$row_box xMax]} {
    return -1
  }
  if {![dict exists $occupied $index]} {
    return {}
  }
  set soft {}
  foreach span [dict get $occupied $index] {
    lassign $span a b name hard
    if {$name eq $self || $a >= $x1 || $b <= $x0} continue
    if {$hard} {
      return -1
    }
    lappend soft $name
  }
  return $soft
}

set moved {}
set unmoved {}
set displaced [dict create]
foreach inst $trunk {
  set box [$inst getBBox]
  set old_x [$box xMin]
  set old_y [$box yMin]
  set width [expr {[$box xMax] - $old_x}]
  set center [expr {($old_x + [$box xMax]) / 2.0 / $dbu}]
  if {[final_pair_distance $center] <= $strap_reach} continue
  set own_row [final_row_index $old_y]
  set best {}
  set best_cost 1e9
  foreach pair $pairs {
    if {abs($pair - $center) > 12.0} continue
    # Site-aligned origins whose center is within reach of this pair
    set low [expr {int(ceil((($pair - $strap_reach) * $dbu - $width / 2.0) / $site_width)) * $site_width}]
    set high [expr {int(floor((($pair + $strap_reach) * $dbu - $width / 2.0) / $site_width)) * $site_width}]
    for {set index [expr {max(0, $own_row - $row_reach)}]} \
        {$index <= min([llength $rows] - 1, $own_row + $row_reach)} {incr index} {
      set row_x [[[lindex $rows $index] getBBox] xMin]
      for {set x $low} {$x <= $high} {incr x $site_width} {
        if {($x - $row_x) % $site_width != 0} continue
        set soft [final_overlap $index $x [expr {$x + $width}] [$inst getName]]
        if {$soft eq "-1"} continue
        set cost [expr {(abs($x - $old_x) + abs([lindex $row_y $index] - $old_y)) / double($dbu) \
          + [llength $soft]}]
        if {$cost < $best_cost} {
          set best_cost $cost
          set best [list $index $x $soft]
        }
      }
    }
  }
  if {![llength $best]} {
    lappend unmoved [$inst getName]
    continue
  }
  lassign $best index x soft
  set row [lindex $rows $index]
  # Free the old span, take the new one as a hard span
  set spans {}
  foreach span [dict get $occupied $own_row] {
    if {[lindex $span 2] ne [$inst getName]} {
      lappend spans $span
    }
  }
  dict set occupied $own_row $spans
  dict lappend occupied $index [list $x [expr {$x + $width}] [$inst getName] 1]
  $inst setOrient [$row getOrient]
  $inst setLocation $x [lindex $row_y $index]
  lappend moved $inst
  foreach name $soft {
    dict set displaced $name 1
  }
  puts [format "tile rail eco: %-28s moved %.2f um to (%.3f, %.3f), %.2f um from its strap pair, %d cells to legalize" \
    [$inst getName] [expr {(abs($x - $old_x) + abs([lindex $row_y $index] - $old_y)) / double($dbu)}] \
    [expr {$x / double($dbu)}] [expr {[lindex $row_y $index] / double($dbu)}] \
    [final_pair_distance [expr {($x + $width / 2.0) / $dbu}]] [llength $soft]]
}
puts "tile rail eco: [llength $moved] trunk buffers moved onto strap pairs, [dict size $displaced] cells to legalize"
if {[llength $unmoved]} {
  final_fail "no place on a strap pair within $row_reach rows for [join $unmoved {, }]"
}
final_report "trunk moved"

# 4. Hold to the margin at every corner, then delay cells ahead of endpoints
# that the repair leaves (RSZ-0064)
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -max_buffer_percent 2 -verbose
final_report "hold repaired"

proc final_hold_short {limit} {
  set names [dict create]
  foreach corner $::env(CORNERS) {
    foreach path_end [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 \
                        -endpoint_path_count 1 -slack_max $limit] {
      dict set names [get_full_name [[$path_end path] pin]] 1
    }
  }
  return [dict keys $names]
}
proc final_center {inst} {
  global dbu
  set box [[sta::sta_to_db_inst $inst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
set delay_cell HB2xp67_ASAP7_75t_R
set setup_room 100.0
set serial 0
for {set round 1} {$round <= 3} {incr round} {
  set short [final_hold_short $hold_margin]
  if {![llength $short]} break
  foreach name $short {
    set pin [get_pins $name]
    set setup [sta::time_sta_ui [[lindex [find_timing_paths -path_delay max -to $pin] 0] slack]]
    if {$setup < $setup_room} {
      final_fail [format "hold endpoint %s has only %.1f ps of setup slack for a delay cell" $name $setup]
    }
    insert_buffer -buffer_cell $delay_cell -net [get_nets -of_objects $pin] -load_pins $pin \
      -location [final_center [get_cells -of_objects $pin]] -buffer_name eco_final_hold_${serial}_ \
      -net_name eco_final_holdnet_${serial}_
    incr serial
  }
  puts "tile rail eco: hold round $round: [llength $short] endpoints delayed"
}
final_report "hold finished"
set short [final_hold_short 0.0]
if {[llength $short]} {
  final_fail "[llength $short] endpoints under 0 ps of hold, first [lindex $short 0]"
}
foreach corner $::env(CORNERS) {
  if {[final_worst $corner max] < 0} {
    final_fail "setup at $corner is [format %.1f [final_worst $corner max]] ps"
  }
}

# 5. Legalization of new and resized cells and of the cells in the moved
# buffers' new spans alone; the moved buffers stay where they were put
set changed_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && ![dict exists $displaced $name]
      && [final_same_footprint [lindex [dict get $before $name] 0] [[$inst getMaster] getName]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
    }
  } else {
    lappend changed_insts $inst
  }
}
puts "tile rail eco: [llength $changed_insts] new, resized or displaced cells to legalize (threshold-voltage swaps not counted)"
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && [dict exists $before [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
global_connect
set worst_shift 0.0
foreach name [dict keys $displaced] {
  lassign [lindex [dict get $before $name] 1] x y
  lassign [[$block findInst $name] getOrigin] legal_x legal_y
  set worst_shift [expr {max($worst_shift, (abs($legal_x - $x) + abs($legal_y - $y)) / double($dbu))}]
}
puts [format "tile rail eco: %d displaced cells legalized, the farthest %.2f um" [dict size $displaced] $worst_shift]
foreach inst $moved {
  set box [$inst getBBox]
  set distance [final_pair_distance [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]]
  if {$distance > $strap_reach} {
    final_fail "[$inst getName] ended [format %.2f $distance] um from its strap pair after legalization"
  }
}

# Nets whose pins changed or moved lose their wires and are routed again
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master origin
    if {[final_same_footprint $master [[$inst getMaster] getName]] && $origin eq [$inst getOrigin]} continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "tile rail eco: [dict size $touched] nets to route again"
global_route -end_incremental
final_report "legalized, estimated"

set drt_args {}
append_env_var drt_args dbProcessNode -db_process_node 1
append_env_var drt_args OR_SEED -or_seed 1
append_env_var drt_args OR_K -or_k 1
append_env_var drt_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var drt_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
# The router stops after pass 24. On run 24-6 it held one M2 short from its
# 20th pass to its 53rd, some passes taking over an hour, and had not ended
# when the session did (runs/24_tile_grid.rst). A violation left after the
# router's last pass is repaired by flow/scripts/tile_eco_rail_move.tcl, in a
# session of its own, which fails the stage on what remains.
set drc_report $::env(REPORTS_DIR)/6_rail_drc.rpt
proc rail_violations {drc_report} {
  if {![file exists $drc_report]} {
    final_fail "the router wrote no $drc_report"
  }
  set stream [open $drc_report]
  set text [read $stream]
  close $stream
  set count [regexp -all {violation type} $text]
  set names {}
  set boxes {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*bbox = \(\s*(\S+),\s*(\S+)\s*\) - \(\s*(\S+),\s*(\S+)\s*\)} $line -> x0 y0 x1 y1]} {
      lappend boxes [list $x0 $y0 $x1 $y1]
      continue
    }
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
    foreach source [regexp -all -inline {\S+} $sources] {
      if {![regexp {^net:(.+)$} $source -> name]} continue
      if {$name ni $names} {
        lappend names $name
      }
    }
  }
  if {[llength $boxes] != $count} {
    final_fail "$drc_report holds $count violations and [llength $boxes] boxes"
  }
  return [list $count $names $boxes]
}
set drt_end_iter 24
detailed_route -output_drc $drc_report -droute_end_iter $drt_end_iter -verbose 1 {*}$drt_args

check_antennas -report_file $::env(REPORTS_DIR)/6_rail_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
foreach file {5_route.sdc 6_1_fill.sdc} {
  file copy -force $source_dir/$file $::env(RESULTS_DIR)/$file
}

if {![design_is_routed]} {
  final_fail "nets are left unrouted"
}
set violations [lindex [rail_violations $drc_report] 0]
puts "tile rail eco: $violations routing violations, left to flow/scripts/tile_eco_rail_move.tcl"

