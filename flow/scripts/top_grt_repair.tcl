# Repair of the global-routed top on the routes' parasitics, after the trunks'
# balance
#
# The stock stage repairs before its hook balances the trunk, so its repair is
# skipped (SKIP_INCREMENTAL_REPAIR) and done here, in a session of its own:
# in the stage's session the resizer stopped on EST-0104 after the balance's
# incremental routes (run 17-8). Each repair works on the routes' parasitics,
# and its cells are legalized and their nets routed again before the next.

source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(TOP_GRT_SOURCE)] 5_1_grt.sdc
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(TOP_FLOW_SDC)
source [file join [file dirname [info script]] top_legalize.tcl]
source [file join [file dirname [info script]] top_clock_taps.tcl]

set block [ord::get_db_block]

# Full route first
# Incremental routes made in a session that has not routed the design gave
# guides on which the detailed router met twice the violations (runs 18-1 to
# 18-4), so the session routes every net before its repairs route their
# changes incrementally (run 18-6).
source [file join [file dirname [info script]] top_global_route_pre.tcl]
global_route -congestion_iterations 30 -verbose

set_dont_touch [get_cells clktrunk_*]
set_dont_touch [get_nets clktrunk_*]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Configuration region set aside
# The resizer legalizes its new cells as it goes, with the stock reach and
# outside every group, and stopped on DPL-0036 at the first buffer that it put
# inside the configuration region (run 17-8). The region and its group are
# taken off for the repair and made again after it, with every cell inside
# the region's box.
set region [$block findRegion config]
set group [$block findGroup config]
if {$region eq "NULL" || $group eq "NULL"} {
  error "xbar_top repair: no configuration region"
}
set box [lindex [$region getBoundaries] 0]
set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
set members [$group getInsts]
foreach inst $members {
  $group removeInst $inst
}
odb::dbGroup_destroy $group
odb::dbRegion_destroy $region

repair_design_helper
global_route -start_incremental
detailed_placement -max_displacement {60 100}
global_connect
global_route -end_incremental

estimate_parasitics -global_routing
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_*}]
# Setup is repaired to 40 ps. With the fitted wire capacitance
# (flow/xbar_top/layer_rc.tcl) the worst path of run 26-2 still read 61 ps
# better at global route than extracted, on a net whose extracted capacitance
# was 44% over the estimate; with this margin the repair of run 26-4 resized
# 78 cells and added 4 buffers.
repair_timing_helper -setup_margin 40
global_route -start_incremental
detailed_placement -max_displacement {60 100}
global_connect

# The repair's own cells inside the box join the group too: left out, the
# legalizer pushed them out of the region, and the buffers that drive the
# configuration block's scan-enable pins ended up to 40 um away on low metal
# (79 of run 18-6's 91 slew misses).
set region [odb::dbRegion_create $block config]
odb::dbBox_create $region {*}$corners
set group [odb::dbGroup_create $region config]
foreach inst $members {
  $group addInst $inst
}
proc join_config_region {block group corners} {
  lassign $corners region_x0 region_y0 region_x1 region_y1
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [$inst getPlacementStatus] eq "FIRM"} continue
    if {[[$inst getMaster] getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
    lassign [$inst getLocation] x y
    if {$x >= $region_x0 && $x < $region_x1 && $y >= $region_y0 && $y < $region_y1} {
      $group addInst $inst
      incr joined
    }
  }
  utl::info FLW 945 "xbar_top repair: $joined new cells join the configuration region"
}
join_config_region $block $group $corners
detailed_placement -max_displacement {60 100}
check_placement -verbose
global_route -end_incremental

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Hold with a margin for the extraction
# The repair above keeps the flow's hold margin of 10 ps, but the routed
# extraction reads hold lower than the routes' estimate: run 27-5 went from
# +5.6 ps at FF here to -10.7 ps extracted (14 endpoints, g_shaper[7]'s row
# registers into u_tile5), and run 26-7 from +4.1 to -11.0 ps on the same
# paths. A hold cell added after detailed routing needs an incremental route
# through the row-bus bands, which did not converge (runs 27-7 and 27-9), so
# the margin is made here: the tree stage's endpoint repair
# (top_cts_hold.tcl) runs again on the routes' parasitics with a margin of
# TOP_GRT_HOLD_MARGIN ps at every corner, and its cells are legalized and
# routed like the repair's.
proc hold_legalize {} {
  global block group corners
  join_config_region $block $group $corners
  detailed_placement -max_displacement {60 100}
  check_placement -verbose
  global_connect
}
set hold_margin_at $::env(TOP_GRT_HOLD_MARGIN)
set hold_parasitics -global_routing
set hold_prefix hold_grt
source [file join [file dirname [info script]] top_cts_hold.tcl]
global_route -start_incremental
join_config_region $block $group $corners
detailed_placement -max_displacement {60 100}
check_placement -verbose
global_connect
global_route -end_incremental

estimate_parasitics -global_routing
taps_report repaired
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
