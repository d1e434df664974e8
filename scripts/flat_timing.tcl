# Flat setup and hold of xbar_top with its eight tiles, one mode and one corner
#
# Run as: sta -no_init -exit -threads 2 scripts/flat_timing.tcl, with the
# settings of flat_load.tcl.

source [file join [file dirname [info script]] flat_load.tcl]

if {$flat_unannotated > 0 || $flat_partial > 0} {
  flat_fail "$flat_unannotated drivers without parasitics and $flat_partial partly without (tiles read: $flat_tiles)"
}

# Worst paths, kept beside the verdict
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} > $flat_work/setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} > $flat_work/hold.rpt

set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_tns [sta::total_negative_slack_cmd min]
# An untimed design reports an infinite slack
foreach value [list $setup $hold] {
  if {![string is double -strict $value] || abs($value) > 1e-6} {
    flat_fail "no path is timed (worst slack $value)"
  }
}

set setup_ps [expr {$setup * 1e12}]
set hold_ps [expr {$hold * 1e12}]
set figures [format "%s %s setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f); paths in %s" \
  $flat_mode $flat_corner $setup_ps [expr {$setup_tns * 1e12}] $hold_ps [expr {$hold_tns * 1e12}] $flat_work]
if {$setup_ps >= 0 && $hold_ps >= 0} {
  puts "$flat_tag PASS $figures"
  exit 0
}
puts "$flat_tag FAIL $figures"
exit 1
