# Timing repair once the tree is built
#
# The port budgets count from the mean clock arrival at the tile's registers,
# which exists only now. We read the constraints again with the tree marked
# as built, so every port delay gets its reference pin, and repair setup and
# hold at both corners against them.

set ::clock_tree_built 1
read_sdc $::env(TILE_FLOW_SDC)

# Clock nets on the default rule
# The tree builder gives its nets double spacing. With over 1,200 such nets
# global routing overflowed tenfold around the gated branches, and without the
# rule the same tree routed with no overflow at 55% of the capacity.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

estimate_parasitics -placement
repair_timing_helper

detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
