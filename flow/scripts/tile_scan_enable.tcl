# Buffer tree for scan_en
#
# Both modes hold scan_en by case analysis, so neither buffer_ports nor
# repair_design touches its net, and the port would drive every SE pin of the
# tile directly. The tester switches it between shift and capture, so we lift
# the case analysis for this one repair and put it back before the stage's own.

set_dont_use $::env(DONT_USE_CELLS)
unset_case_analysis [get_ports scan_en]

set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set pin [[[[ord::get_db_block] findBTerm scan_en] getBPins] getBBox]
set x [expr {max([$pin xMin], [$core xMin] + 0.4 * $dbu) / double($dbu)}]
set y [expr {max([$pin yMin], [$core yMin] + 0.4 * $dbu) / double($dbu)}]
insert_buffer -net scan_en -buffer_cell BUFx2_ASAP7_75t_L -buffer_name scan_en_buffer -net_name scan_en_buffered \
  -location [list $x $y]

estimate_parasitics -placement
repair_design -verbose

set_case_analysis 0 [get_ports scan_en]
global_connect
