# Gate after a tile stage: the stage's database must hold what the next stage
# needs. Every failed gate stops the session with an error, and only a session
# that passes them all writes the pass file.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)

set stage $::env(TILE_STAGE)
set databases {
  synth 1_synth.odb
  floorplan 2_floorplan.odb
  global_place 3_3_place_gp.odb
  place 3_place.odb
  cts 4_cts.odb
  global_route 5_1_grt.odb
  route 6_final.odb
}
set database $::env(RESULTS_DIR)/[dict get $databases $stage]
set pass_file $::env(REPORTS_DIR)/check_$stage.pass
set summary_file $::env(REPORTS_DIR)/check_$stage.summary
file delete -force $pass_file $summary_file
set summary {}

proc gate {name value message} {
  if {!$value} {
    error "gate '$name' failed: $message"
  }
}

# Database
gate database [expr {[file exists $database] && [file size $database] > 0}] "$database is missing or empty"
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $database
set block [ord::get_db_block]
set instances [$block getInsts]
gate instances [expr {[llength $instances] > 0}] "$database holds no instance"
lappend summary instances [llength $instances]

# Parasitics of the stage
# They come ahead of the constraints once the tree is built, because the port
# delays then refer to the mean clock arrival of this layout.
source $::env(PLATFORM_DIR)/setRC.tcl
set built [expr {$stage in {cts global_route route}}]
switch $stage {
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

# Constraints, read afresh from the committed file
# Any warning while the SDC is read (an object that matches nothing, for one)
# and any finding of check_setup (unconstrained endpoints, ports without
# delays, unclocked registers, loops) fails the stage.
sta::redirect_string_begin
read_sdc $::env(TILE_SDC)
set sdc_messages [string trim [sta::redirect_string_end]]
puts $sdc_messages
gate sdc [expr {$sdc_messages eq ""}] "reading $::env(TILE_SDC) printed messages"

set clocks [llength [all_clocks]]
gate clocks [expr {$clocks == 1}] "expected the clock clk, found $clocks clocks"

sta::redirect_string_begin
check_setup -verbose
set setup_messages [string trim [sta::redirect_string_end]]
puts $setup_messages
gate check_setup [expr {$setup_messages eq ""}] "check_setup found problems"

# Cells
set flops 0
set scan_flops 0
set slvt 0
set cells 0
set cell_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst $instances {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} continue
  incr cells
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[string match DFF* $name]} { incr flops }
  if {[string match SDFH* $name]} { incr scan_flops }
  if {[string match *_ASAP7_75t_SL $name]} { incr slvt }
}
lappend summary cells $cells cell_area_um2 [format %.1f $cell_area] flops [expr {$flops + $scan_flops}]
lappend summary scan_flops $scan_flops slvt_pct [format %.1f [expr {100.0 * $slvt / $cells}]]

if {$stage ne "synth"} {
  gate scan [expr {$flops == 0 && $scan_flops > 0}] "$flops flops without scan, $scan_flops scan flops"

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
  gate supplies [expr {$open == 0}] "$open supply pins are not on a supply net"
  foreach net {VDD VSS} {
    set supply [$block findNet $net]
    gate grid_$net [expr {$supply ne "NULL" && [llength [$supply getSWires]] > 0}] "$net has no grid"
    gate pins_$net [expr {[llength [$supply getBTerms]] > 0}] "$net has no block pin"
  }

  # Pins
  set unplaced 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED COVER}} { incr unplaced }
  }
  gate pins [expr {$unplaced == 0}] "$unplaced ports are not placed"

  # Outline and utilization
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
  lappend summary die_um [format "%.3f x %.3f" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
  lappend summary core_um [format "%.3f x %.3f" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
  lappend summary utilization_pct [format %.1f [expr {100.0 * $cell_area / $core_area}]]

  # Macros, of which the tile has none; any that appears must lie legally
  set macros 0
  foreach inst $instances {
    if {![[$inst getMaster] isBlock]} continue
    incr macros
    set box [$inst getBBox]
    gate macro_[$inst getName] [expr {[$inst isPlaced] && [$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] \
      && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}] "[$inst getName] is not placed inside the core"
  }
  lappend summary macros $macros
}

if {$stage ni {synth floorplan}} {
  set unplaced 0
  foreach inst $instances {
    if {![$inst isPlaced]} { incr unplaced }
  }
  gate placed [expr {$unplaced == 0}] "$unplaced instances are not placed"
}

# Scan chain
# From each net, the pins reached through buffers and inverters alone, with
# the number of inverters passed: {kind object inversions}.
proc scan_reach {net inversions} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq "scan_out"} { lappend found [list port $bterm $inversions] }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      if {[[$iterm getMTerm] getName] eq "SI"} { lappend found [list pin $iterm $inversions] }
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master kind]} {
      set output [[$inst getFirstOutput] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[scan_reach $output [expr {$inversions + [string match *INV $kind]}]]
      }
    }
  }
  return $found
}

if {$stage ni {synth floorplan}} {
  set net [[$block findBTerm scan_in] getNet]
  set inversions 0
  set visited [dict create]
  set chain_end ""
  while {$chain_end eq ""} {
    set next [scan_reach $net 0]
    gate chain [expr {[llength $next] == 1}] \
      "[llength $next] scan inputs follow [$net getName] after [dict size $visited] flops"
    lassign [lindex $next 0] kind pin passed
    incr inversions $passed
    if {$kind eq "port"} {
      set chain_end [$pin getName]
      continue
    }
    set flop [$pin getInst]
    gate chain_loop [expr {![dict exists $visited [$flop getName]]}] "[$flop getName] is passed twice"
    dict set visited [$flop getName] 1
    incr inversions
    set net [[$flop findITerm QN] getNet]
  }
  gate chain_length [expr {[dict size $visited] == $scan_flops}] \
    "the chain passes [dict size $visited] of $scan_flops scan flops"
  gate chain_parity [expr {$inversions % 2 == 0}] "scan_out is scan_in inverted ($inversions inversions)"
  lappend summary chain_flops [dict size $visited] chain_inversions $inversions
}

# Scan enable, through buffers alone, at every scan flop and clock gate
if {$stage ni {synth floorplan}} {
  set reached 0
  set pending [list [[$block findBTerm scan_en] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[regexp {^(SDFH|ICG)} [$master getName]] && [[$iterm getMTerm] getName] eq "SE"} {
        incr reached
      } elseif {[regexp {^(BUF|HB)} [$master getName]]} {
        lappend pending [[[$iterm getInst] getFirstOutput] getNet]
      }
    }
  }
  set gates 0
  foreach inst $instances {
    if {[string match ICG* [[$inst getMaster] getName]]} { incr gates }
  }
  gate scan_enable [expr {$reached == $scan_flops + $gates}] \
    "scan_en reaches $reached SE pins of $scan_flops scan flops and $gates clock gates"
}

if {$stage eq "place"} {
  # check_placement stops with an error on the first kind of violation
  set illegal [catch {check_placement -verbose} message]
  gate legal [expr {!$illegal}] "check_placement: $message"

  # Timing at the slow corner with placement parasitics
  estimate_parasitics -placement
  set wns [sta::worst_slack_cmd max]
  lappend summary setup_wns_ps [format %.1f [sta::time_sta_ui $wns]]
  lappend summary setup_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  set paths $::env(REPORTS_DIR)/check_place.paths
  report_checks -path_delay max -group_path_count 10 -fields {fanout} -digits 1 > $paths
  report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] \
    -group_path_count 10 -fields {fanout} -digits 1 >> $paths
  report_checks -path_delay max -to [all_outputs] -fields {fanout} -digits 1 >> $paths
}

if {$built} {
  set illegal [catch {check_placement -verbose} message]
  gate legal [expr {!$illegal}] "check_placement: $message"

  # Routing
  if {$stage eq "route"} {
    gate routed [design_is_routed] "some nets are not routed"
    set markers 0
    set drc $::env(REPORTS_DIR)/5_route_drc.rpt
    if {[file exists $drc]} {
      set report [open $drc]
      set markers [regexp -all -line {^\s*violation type:} [read $report]]
      close $report
    }
    lappend summary drc_markers $markers
    gate drc [expr {$markers == 0}] "the router left $markers markers in $drc"
  }

  # Timing at each corner, with the tree propagated
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    foreach {side name} {max setup min hold} {
      set wns [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
      set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
      lappend summary ${name}_wns_ps_$corner [format %.1f $wns] ${name}_tns_ps_$corner [format %.1f $tns]
      if {[info exists ::env(TILE_CHECK_CLOSED)]} {
        gate ${name}_$corner [expr {$wns >= 0.0}] [format "%s slack at %s is %.1f ps" $name $corner $wns]
      }
    }
  }

  # Slew at the registers' clock pins, at the typical corner
  if {"TC" in $::env(CORNERS)} {
    set clock_pins [all_registers -clock_pins]
    set worst 0.0
    set worst_pin ""
    set typical [list [sta::find_scene TC]]
    foreach pin $clock_pins {
      set vertex [lindex [$pin vertices] 0]
      foreach edge {rise fall} {
        set slew [string trim [sta::Vertex_slew_scenes_string $vertex $edge $typical max 0 2]]
        if {$slew > $worst} {
          set worst $slew
          set worst_pin [get_full_name $pin]
        }
      }
    }
    lappend summary clock_pins [llength $clock_pins] clock_slew_ps_TC [format %.1f $worst] clock_slew_pin $worst_pin
  }

  set paths $::env(REPORTS_DIR)/check_$stage.paths
  report_clock_skew -setup > $paths
  report_clock_skew -hold >> $paths
  report_checks -path_delay max -group_path_count 5 -fields {fanout slew} -digits 1 >> $paths
  report_checks -path_delay min -group_path_count 5 -fields {fanout slew} -digits 1 >> $paths
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $paths
}

set report [open $summary_file w]
dict for {key value} $summary { puts $report "$key $value" }
close $report
puts "Stage $stage summary:"
dict for {key value} $summary { puts "  $key $value" }

set pass [open $pass_file w]
puts $pass "$stage passed"
close $pass
