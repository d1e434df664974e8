# Gate after a top stage: the stage's database must hold what the next stage
# needs. A failed gate stops the session with an error once the summary is
# written, and only a session that passes them all writes the pass file.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)

set stage $::env(TOP_STAGE)
set mode $::env(TOP_MODE)
set databases {
  place 3_place.odb
  cts 4_cts.odb
  global_route 5_1_grt.odb
  route 6_final.odb
}
set database $::env(RESULTS_DIR)/[dict get $databases $stage]
set name check_${stage}_$mode
set pass_file $::env(REPORTS_DIR)/$name.pass
set summary_file $::env(REPORTS_DIR)/$name.summary
file delete -force $pass_file $summary_file
set summary {}
set failures {}

proc gate {name value message} {
  if {!$value} {
    error "gate '$name' failed: $message"
  }
}

# A finding that lets the rest of the gate run, so that the summary is complete
proc finding {name value message} {
  upvar #0 failures failures
  if {!$value} {
    lappend failures "gate '$name' failed: $message"
  }
}

# Database
gate database [expr {[file exists $database] && [file size $database] > 0}] "$database is missing or empty"
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $database
set block [ord::get_db_block]
set instances [$block getInsts]
gate instances [expr {[llength $instances] > 0}] "$database holds no instance"
set dbu [$block getDbUnitsPerMicron]

# Parasitics of the stage, with the wire parasitics that the stage's repair used
if {[info exists ::env(LAYER_PARASITICS_FILE)] && $::env(LAYER_PARASITICS_FILE) ne ""} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
set built [expr {$stage ne "place"}]
switch $stage {
  place {
    estimate_parasitics -placement
  }
  cts {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  global_route {
    gate routes [grt::have_routes] "$database holds no global routes"
    estimate_parasitics -global_routing
  }
  route {
    set spef $::env(RESULTS_DIR)/6_final.spef
    gate spef [expr {[file exists $spef] && [file size $spef] > 0}] "$spef is missing or empty"
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $spef
    }
  }
}
if {$built} {
  set ::clock_tree_built 1
}

# Constraints of the mode, read afresh from the committed file
sta::redirect_string_begin
read_sdc $::env(TOP_SDC)
set sdc_messages [string trim [sta::redirect_string_end]]
puts $sdc_messages
gate sdc [expr {$sdc_messages eq ""}] "reading $::env(TOP_SDC) printed messages"

sta::redirect_string_begin
check_setup -verbose
set setup_messages [string trim [sta::redirect_string_end]]

# Shift mode holds scan_en at 1, and OpenSTA passes no clock edge through a
# clock gate whose test enable is held at 1, so the registers behind the
# shapers' 80 clock gates are unclocked here and every scan path that starts
# at one is an unconstrained endpoint (sign-off times them; 'signoff help
# closing', ASAP7). Such an endpoint is excused when the first register or
# latch behind it, through buffers and inverters, is clocked through a clock
# gate. Any other endpoint, and any other finding, fails.
proc check_plain {name} {
  return [string map {\\ ""} $name]
}

# Whether an instance's clock reaches it through a clock gate
proc check_gated {inst} {
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL"} { return 0 }
  set net [$pin getNet]
  for {set depth 0} {$depth < 60 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return 0 }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} { return 1 }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} { return 0 }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# The sequential instance that drives a net, through buffers and inverters
proc check_source {net} {
  for {set depth 0} {$depth < 60 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    set master [[$driver getMaster] getName]
    if {![regexp {^(BUF|INV|HB)} $master]} { return $driver }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

if {$mode eq "shift" && [regexp {^Warning: There are (\d+) unconstrained endpoints\.\s*\n(.*)$} $setup_messages -> count listing]} {
  set names {}
  set rest {}
  foreach line [split $listing "\n"] {
    if {[regexp {^\s+(\S+)\s*$} $line -> name]} {
      lappend names $name
    } elseif {[string trim $line] ne ""} {
      lappend rest $line
    }
  }
  if {[llength $names] != $count} {
    error "gate 'check_setup': read [llength $names] unconstrained endpoints of the $count listed"
  }
  set by_name [dict create]
  foreach inst $instances {
    dict set by_name [check_plain [$inst getName]] $inst
  }
  set unexcused {}
  foreach name $names {
    if {[regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name] && [dict exists $by_name $inst_name]} {
      set iterm [[dict get $by_name $inst_name] findITerm $pin_name]
      set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    } else {
      set bterm [$block findBTerm $name]
      set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    }
    set source [expr {$net eq "NULL" ? "" : [check_source $net]}]
    if {$source eq "" || ![check_gated $source]} {
      lappend unexcused $name
    }
  }
  puts "check_setup in shift mode: $count unconstrained endpoints, [expr {$count - [llength $unexcused]}] of them behind a register clocked through a clock gate"
  lappend summary shift_gated_endpoints [expr {$count - [llength $unexcused]}]
  set setup_messages [join [concat $rest [lmap name $unexcused {format "  unconstrained, not behind a clock gate: %s" $name}]] "\n"]
}
puts $setup_messages
finding check_setup [expr {$setup_messages eq ""}] "check_setup found problems"

# Cells
# Taps, fill and macros are left out of the counts.
set counts {cells 0 flops 0 scan_flops 0 latches 0 slvt 0 gates 0}
set cell_area 0.0
set macro_area 0.0
foreach inst $instances {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set master_name [$master getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master_name]} continue
  dict incr counts cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match DFF* $master_name]} { dict incr counts flops }
  if {[string match SDFH* $master_name]} { dict incr counts scan_flops }
  if {[regexp {^(DLL|DHL)} $master_name]} { dict incr counts latches }
  if {[string match ICG* $master_name]} { dict incr counts gates }
  if {[string match *_ASAP7_75t_SL $master_name]} { dict incr counts slvt }
}
set core [$block getCoreArea]
set free_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu) - $macro_area}]
set cells [dict get $counts cells]
lappend summary cells $cells cell_area_um2 [format %.1f $cell_area]
lappend summary utilization_pct [format %.1f [expr {100.0 * $cell_area / $free_area}]]
lappend summary scan_flops [dict get $counts scan_flops] clock_gates [dict get $counts gates]
lappend summary slvt_pct [format %.1f [expr {100.0 * [dict get $counts slvt] / $cells}]]
gate scan [expr {[dict get $counts flops] == 0 && [dict get $counts scan_flops] > 0}] \
  "[dict get $counts flops] flops without scan, [dict get $counts scan_flops] scan flops"

# Placement
set unplaced 0
foreach inst $instances {
  if {![$inst isPlaced]} { incr unplaced }
}
gate placed [expr {$unplaced == 0}] "$unplaced instances are not placed"
set illegal [catch {check_placement -verbose} message]
finding legal [expr {!$illegal}] "check_placement: $message"

# Supplies
set open 0
foreach inst $instances {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} { incr open }
  }
}
lappend summary open_supply_pins $open
finding supplies [expr {$open == 0}] "$open supply pins are not on a supply net"

# Clock domain of a clock pin: the port behind it, through clock gates,
# buffers and inverters
proc clock_domain {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 60} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} { set driver $pin }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# A register whose D comes from a port or from a flop of another clock
# domain, through buffers and inverters alone
proc first_stage {inst domain} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 20} {incr depth} {
    if {[llength [$net getBTerms]]} { return 1 }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return 0 }
    set master [[$driver getMaster] getName]
    if {[string match SDFH* $master]} {
      return [expr {[clock_domain [$driver findITerm CLK]] ne $domain}]
    }
    if {![regexp {^(BUF|INV|HB)} $master]} { return 0 }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# Scan chains
# From each net, the scan inputs reached through buffers and inverters alone,
# with the number of inverters passed: {kind pin inversions}.
proc scan_reach {net inversions} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { lappend found [list port $bterm $inversions] }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master]} {
      if {$pin eq "SI"} { lappend found [list flop $iterm $inversions] }
    } elseif {[regexp {^(DLL|DHL)} $master]} {
      if {$pin eq "D"} { lappend found [list latch $iterm $inversions] }
    } elseif {$master eq "xbar_tile"} {
      if {$pin eq "scan_in"} { lappend found [list tile $iterm $inversions] }
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master kind]} {
      set output [[$inst getFirstOutput] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[scan_reach $output [expr {$inversions + [string match *INV $kind]}]]
      }
    }
  }
  return $found
}

# The stitch report, written when the chains were made
# The post-route variant eco changes no net, so the stitch and router reports
# of the base flow stand for it.
set base_reports [file join [file dirname $::env(REPORTS_DIR)] base]
set expected {}
set listed 0
set report_file $base_reports/scan_chains.txt
gate scan_report [file exists $report_file] "$report_file is missing"
set report [open $report_file]
foreach line [split [read $report] "\n"] {
  if {[regexp {^chain (\d+) (\S+) (\S+) (\S+) (\d+) (\d+) (\d+) (\d+) (\d+) (\d+) (\S+)$} $line -> k in out tile configuration core clock_latches tile_latches inverters inversions wire]} {
    dict set expected $k [list $in $out $tile [expr {$configuration + $core}] [expr {$clock_latches + $tile_latches}] $inversions]
  } elseif {[regexp {^chains (\d+)$} $line -> listed]} {
  } elseif {$line ne "" && ![string match "#*" $line]} {
    error "gate 'scan_report' failed: unparsed line '$line' in $report_file"
  }
}
close $report
gate scan_report [expr {$listed == 8 && [dict size $expected] == 8}] \
  "$report_file lists [dict size $expected] chains and a count of $listed, not 8"

set visited [dict create]
for {set k 0} {$k < 8} {incr k} {
  set bterm [$block findBTerm "scan_in\[$k\]"]
  gate chain_$k [expr {$bterm ne "NULL" && [$bterm getNet] ne "NULL"}] "scan_in\[$k\] has no net"
  set net [$bterm getNet]
  set flops 0
  set latches 0
  set inversions 0
  set tiles {}
  set last_kind port
  set last_master ""
  set last_domain ""
  set crossings 0
  set chain_end ""
  while {$chain_end eq ""} {
    set next [scan_reach $net 0]
    gate chain_$k [expr {[llength $next] == 1}] "[llength $next] scan inputs follow [$net getName]"
    lassign [lindex $next 0] kind pin passed
    incr inversions $passed
    # A tile's scan_in follows a latch open while clk is low, and its scan_out
    # feeds one too.
    if {$last_kind eq "tile"} {
      finding lockup_tile_$k [expr {$kind eq "latch" && [string match DLL* [[[$pin getInst] getMaster] getName]]}] \
        "chain $k leaves [$last_inst getName] without a DLL lockup latch"
    }
    if {$kind eq "tile"} {
      finding lockup_tile_$k [expr {$last_kind eq "latch" && [string match DLL* $last_master]}] \
        "chain $k enters [[$pin getInst] getName] without a DLL lockup latch"
    }
    if {$kind eq "port"} {
      set chain_end [$pin getName]
      break
    }
    set inst [$pin getInst]
    gate chain_loop [expr {![dict exists $visited [$inst getName]]}] "[$inst getName] is passed twice"
    dict set visited [$inst getName] 1
    set domain [clock_domain [$inst findITerm [expr {$kind eq "tile" ? "clk" : "CLK"}]]]
    gate chain_clock_$k [expr {$domain in {clk cfg_clk}}] "[$inst getName] is clocked from '$domain'"
    if {$last_domain ne "" && $domain ne $last_domain} {
      incr crossings
      finding lockup_$k [expr {$last_kind eq "latch"}] \
        "chain $k passes from $last_domain to $domain at [$inst getName] without a lockup latch"
    }
    switch $kind {
      flop {
        incr flops
        incr inversions
        set net [[$inst findITerm QN] getNet]
      }
      latch {
        incr latches
        set net [[$inst findITerm Q] getNet]
      }
      tile {
        lappend tiles [$inst getName]
        set net [[$inst findITerm scan_out] getNet]
      }
    }
    gate chain_$k [expr {$net ne "NULL"}] "the chain stops at [$inst getName]"
    set last_kind $kind
    set last_master [[$inst getMaster] getName]
    set last_domain $domain
    set last_inst $inst
  }
  lassign [dict get $expected $k] in out tile count latch_count expected_inversions
  finding chain_end_$k [expr {$chain_end eq $out}] "chain $k ends on $chain_end, not $out"
  finding chain_tile_$k [expr {$tiles eq [list $tile]}] "chain $k passes the tiles {$tiles}, not $tile"
  # No chain ends on a register that takes a port or the other clock domain.
  finding chain_last_$k [expr {$last_kind eq "flop" && $last_domain eq "clk" && ![first_stage $last_inst clk]}] \
    "chain $k ends on [$last_inst getName], which is no clk flop or is the first stage after a port or cfg_clk"
  finding chain_length_$k [expr {$flops == $count && $latches == $latch_count}] \
    "chain $k passes $flops flops and $latches latches, the report lists $count and $latch_count"
  finding chain_parity_$k [expr {$inversions % 2 == 0 && $inversions == $expected_inversions}] \
    "chain $k inverts $inversions times, the report lists $expected_inversions"
  lappend summary chain_$k "$flops flops, $latches latches, [join $tiles], $inversions inversions, $crossings clock crossings"
}
set chained [expr {[dict size $visited] - 8 - [dict get $counts latches]}]
finding chain_cover [expr {$chained == [dict get $counts scan_flops]}] \
  "the chains pass $chained of [dict get $counts scan_flops] scan flops"
lappend summary chains 8

# Scan enable, through buffers alone, at every scan flop, clock gate and tile
set reached 0
set pending [list [[$block findBTerm scan_en] getNet]]
while {[llength $pending]} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^(SDFH|ICG)} $master] && $pin eq "SE"} {
      incr reached
    } elseif {$master eq "xbar_tile" && $pin eq "scan_en"} {
      incr reached
    } elseif {[regexp {^(BUF|HB)} $master]} {
      lappend pending [[$inst getFirstOutput] getNet]
    }
  }
}
set wanted [expr {[dict get $counts scan_flops] + [dict get $counts gates] + 8}]
finding scan_enable [expr {$reached == $wanted}] "scan_en reaches $reached of $wanted scan enable pins"

# Nets across the tile row
# A net whose driver and a load stand on opposite bands, unless both lie
# beyond the same end of the row, crosses the row where no buffer can stand
# (flow/scripts/top_crossings.tcl takes them round its ends).
# Clock nets are the trunks' and the leaf trees' own.
set row_tiles {}
foreach inst $instances {
  if {[[$inst getMaster] getName] eq "xbar_tile"} { lappend row_tiles $inst }
}
gate tiles [expr {[llength $row_tiles] == 8}] "found [llength $row_tiles] tiles, not 8"
set row_x0 [tcl::mathfunc::min {*}[lmap t $row_tiles { [$t getBBox] xMin }]]
set row_x1 [tcl::mathfunc::max {*}[lmap t $row_tiles { [$t getBBox] xMax }]]
set row_y0 [tcl::mathfunc::min {*}[lmap t $row_tiles { [$t getBBox] yMin }]]
set row_y1 [tcl::mathfunc::max {*}[lmap t $row_tiles { [$t getBBox] yMax }]]
proc row_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set crossing_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {CLOCK POWER GROUND}} continue
  set driver ""
  set points {}
  set clock 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} { set clock 1; break }
    set point [row_centre [$iterm getBBox]]
    if {[$iterm isOutputSignal]} { set driver $point } else { lappend points $point }
  }
  if {$clock} continue
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set point [row_centre [$bpin getBBox]]
      if {[$bterm getIoType] eq "INPUT"} { set driver $point } else { lappend points $point }
      break
    }
  }
  if {$driver eq ""} continue
  lassign $driver dx dy
  if {$dy > $row_y0 && $dy < $row_y1} continue
  foreach point $points {
    lassign $point px py
    if {!(($dy <= $row_y0 && $py >= $row_y1) || ($dy >= $row_y1 && $py <= $row_y0))} continue
    if {max($dx, $px) > $row_x0 && min($dx, $px) < $row_x1} {
      lappend crossing_nets [$net getName]
      break
    }
  }
}
lappend summary row_crossing_nets [llength $crossing_nets]
finding row_crossings [expr {[llength $crossing_nets] == 0}] \
  "[llength $crossing_nets] nets cross the tile row between the bands: [join [lrange $crossing_nets 0 9] {, }]"

# Routing
if {$stage eq "route"} {
  finding routed [design_is_routed] "some nets are not routed"
  set markers 0
  # The full route's report; the threshold-voltage variant routes nothing
  set drc_reports [list $base_reports/5_route_drc.rpt]
  foreach drc $drc_reports {
    gate drc_report [file exists $drc] "$drc is missing"
    set stream [open $drc]
    set found [regexp -all -line {^\s*violation type:} [read $stream]]
    close $stream
    incr markers $found
    finding drc [expr {$found == 0}] "the router left $found markers in $drc"
  }
  lappend summary drc_markers $markers
}

# Timing at each corner
foreach corner $::env(CORNERS) {
  set scene [sta::find_scene $corner]
  foreach {side kind} {max setup min hold} {
    set wns [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
    gate timing_$corner [expr {[string is double -strict $wns] && [string is double -strict $tns]}] \
      "no $kind slack at $corner"
    lappend summary ${kind}_wns_ps_$corner [format %.1f $wns] ${kind}_tns_ps_$corner [format %.1f $tns]
  }
}

# Clock latency and slew at the registers' clock pins, at the first corner
if {$built} {
  set first [lindex $::env(CORNERS) 0]
  foreach clock [lmap item [all_clocks] { get_name $item }] {
    lappend summary mean_latency_ps_${clock}_$first [format %.1f [mean_clock_arrival $clock $first]]
  }
  set worst 0.0
  set worst_pin ""
  set scenes [list [sta::find_scene $first]]
  foreach pin [all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    foreach edge {rise fall} {
      set slew [string trim [sta::Vertex_slew_scenes_string $vertex $edge $scenes max 0 2]]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
    }
  }
  lappend summary clock_slew_ps_$first [format %.1f $worst] clock_slew_pin $worst_pin
}

set paths $::env(REPORTS_DIR)/$name.paths
report_checks -path_delay max -group_path_count 5 -fields {fanout slew} -digits 1 > $paths
report_checks -path_delay min -group_path_count 5 -fields {fanout slew} -digits 1 >> $paths
if {$built} {
  report_clock_skew -setup >> $paths
  report_clock_skew -hold >> $paths
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $paths

set report [open $summary_file w]
puts $report "stage $stage"
puts $report "mode $mode"
dict for {key value} $summary { puts $report "$key $value" }
foreach failure $failures { puts $report "failed $failure" }
close $report
puts "Stage $stage summary ($mode):"
dict for {key value} $summary { puts "  $key $value" }

if {[llength $failures]} {
  error [join $failures "\n"]
}
set pass [open $pass_file w]
puts $pass "$stage $mode passed"
close $pass
