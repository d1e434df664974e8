# Placement report of xbar_top

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TOP_STAGE).odb $::env(TOP_STAGE).sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(TOP_REPORT) w]

proc line {text} {
  upvar report report
  puts $report $text
  puts $text
}

proc microns {value} {
  upvar dbu dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

# Floorplan
set die [$block getDieArea]
set core [$block getCoreArea]
line "stage $::env(TOP_STAGE)"
line "die_um [microns [$die dx]] x [microns [$die dy]]"
line "core_um [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]"

# Macros
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] {
  set box [$inst getBBox]
  set macro_area [expr {$macro_area + double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / $dbu / $dbu}]
  line "macro [$inst getName] [[$inst getMaster] getName] [microns [$box xMin]] [microns [$box yMin]] [$inst getOrient] [$inst getPlacementStatus]"
}

# Cells
# Taps, fill and macros are left out of the counts and the Vt share.
set counts {cells 0 flops 0 buffers 0 LVT 0 RVT 0 SLVT 0 unplaced 0}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set name [$master getName]
  dict incr counts cells
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {![$inst isPlaced]} {
    dict incr counts unplaced
  }
  if {[regexp {^(SDF|DFF|DHL|DLL)} $name]} {
    dict incr counts flops
  }
  if {[regexp {^(BUF|HB)} $name]} {
    dict incr counts buffers
  }
  switch -regexp -- $name {
    {_SL$} { dict incr counts SLVT }
    {_L$} { dict incr counts LVT }
    {_R$} { dict incr counts RVT }
  }
}
set cells [dict get $counts cells]
if {$cells == 0} {
  error "xbar_top report: the database holds no standard cells"
}
set free_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu - $macro_area}]
line "cells $cells"
line "flops [dict get $counts flops]"
line "buffers [dict get $counts buffers]"
line "unplaced [dict get $counts unplaced]"
line [format "cell_area_um2 %.1f" $cell_area]
line [format "utilization_pct %.1f (of the core less the macros)" [expr {100.0 * $cell_area / $free_area}]]
foreach vt {LVT RVT SLVT} {
  line [format "%s %d %.1f%%" $vt [dict get $counts $vt] [expr {100.0 * [dict get $counts $vt] / $cells}]]
}

# Supply
# Every shape and every cell of each supply net must join the bumps.
foreach net_name {VDD VSS} {
  set connected [check_power_grid -net $net_name -error_file $::env(REPORTS_DIR)/grid_$net_name.rpt]
  line "grid_$net_name [expr {$connected ? "connected" : "broken"}]"
}

# Timing
# Setup at the slow corner with the SDC's derates and uncertainty, ideal clocks
# and wires estimated from the placement.
# The path list is taken last, because any later timing query frees its paths.
set wns [expr {[sta::worst_slack_cmd max] * 1e12}]
set tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
set paths [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]
if {![llength $paths]} {
  error "xbar_top report: no timed path"
}
set failing 0
foreach path $paths {
  if {[$path slack] < 0} {
    incr failing
  }
}
line [format "setup_wns_ps %.1f" [expr {min($wns, 0.0)}]]
line [format "setup_worst_slack_ps %.1f" $wns]
line [format "setup_tns_ps %.1f" $tns]
line "setup_failing_endpoints $failing (of the [llength $paths] worst)"

# Levels count the cells between the launching pin and the capturing pin,
# buffers included.
proc levels {path_end start} {
  set count 0
  foreach pin [[$path_end path] pins] {
    if {[sta::pin_direction $pin] eq "output" && ![$pin is_top_level_port] && $pin ne $start} {
      incr count
    }
  }
  return $count
}

line "worst paths, one for each pair of start and end buses: slack_ps levels start end"
set shown {}
foreach path $paths {
  set start_pin [get_property $path startpoint]
  set start [get_full_name $start_pin]
  set end [get_full_name [get_property $path endpoint]]
  regsub -all {\[\d+\]} $start {[*]} start_group
  regsub -all {\[\d+\]} $end {[*]} end_group
  if {[dict exists $shown "$start_group $end_group"]} continue
  dict set shown "$start_group $end_group" 1
  line [format "path %.1f %d %s %s" [expr {[$path slack] * 1e12}] [levels $path $start_pin] $start $end]
  if {[dict size $shown] >= 25} break
}

# Interfaces
# The worst path through each boundary of the floorplan, one query at a time.
set interfaces [list \
  "row bus to tiles" -to [get_pins u_tile*/row_*] \
  "credits from tiles" -from [get_pins u_tile*/credit_out*] \
  "time base and resets to tiles" -to [get_pins {u_tile*/time_now* u_tile*/rst_n}] \
  "register chain" -through [get_pins {u_tile*/chain_*}] \
  "SRAM read" -from [get_pins */rd_out*] \
  "SRAM address and data" -to [get_pins {*/addr_in* */wd_in* */we_in */ce_in}] \
  "ingress ports" -through [get_ports in_*] \
  "egress ports" -through [get_ports eg_*] \
  "AXI4-Lite ports" -through [get_ports axi_*]]
line "interfaces: slack_ps levels start end"
foreach {name option objects} $interfaces {
  if {![llength $objects]} {
    error "xbar_top report: the interface '$name' matches nothing"
  }
  set path [lindex [find_timing_paths -path_delay max $option $objects] 0]
  if {$path eq ""} {
    error "xbar_top report: no timed path for the interface '$name'"
  }
  set start_pin [get_property $path startpoint]
  line [format "interface %-30s %.1f %d %s %s" "'$name'" [expr {[$path slack] * 1e12}] \
    [levels $path $start_pin] [get_full_name $start_pin] [get_full_name [get_property $path endpoint]]]
}
close $report

report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
