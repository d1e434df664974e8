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

# Hold repair
# The row buses may change at the mean clock arrival itself (a minimum input
# delay of 0), so every input register a little later on the tree misses hold
# by up to 56 ps at FF and needs several buffers. The platform bars the HB
# delay cells with the other weak *xp* cells, and with plain buffers only the
# repair ran into its limit of 20% new cells (RSZ-0060 at 5,662), so the delay
# cells are freed for this repair and the limit is raised.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]

estimate_parasitics -placement
repair_timing_helper -max_buffer_percent 40

detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
