# Before the clock tree

# Clock wire estimate on M5, as in the tile
set_wire_rc -clock -layer M5

# SRAM and tile clock pins off the tree
# The tree builder puts every macro and every clock gate on one macro tree. It
# balances the SRAMs against the registers only on average, so they would be
# clocked well before their shaper's flops, and with the tiles on it the
# macro tree spanned the die in clusters of 366 um, which the register tree
# then waited for (1.18 ns of latency in run 12-4). The SRAMs' clock pins are
# taken off the clock net here and hung on the register tree next to each SRAM
# once the tree is built; the tiles get a branch of their own then
# (top_cts_tree.tcl). The clock gates stay on the macro tree, in clusters of
# up to 10 within 60 um (CTS_ARGS), which the tree builder balances against
# the registers.
set block [ord::get_db_block]
set counts [dict create fakeram_256x64 0 xbar_tile 0]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $counts $master]} continue
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    error "xbar_top tree: [$inst getName] has no clock net"
  }
  $pin disconnect
  dict incr counts $master
}
dict for {master count} $counts {
  if {$count != 8} {
    error "xbar_top tree: found $count instances of $master, not 8"
  }
}
utl::info FLW 930 "xbar_top tree: clock pins of 8 SRAMs and 8 tiles taken off the tree"

# Legalization reach of the tree stage
# The tree builder keeps its buffers off the tiles, so the register tree's
# root and its first branches land on the tiles' south edge at the middle of
# the die, right above the configuration region, which the legalizer keeps
# other cells out of. The nearest free sites then lie beyond either side of
# the region, 30 um away, and the stock reach of 500 sites by 100 rows (27 um)
# stopped the stage on seven of those buffers (DPL-0036, run 10-2). Every
# legalization of this session therefore reaches 60 um each way (the option
# counts in microns; run 10-3 passed with {1000 200}, which spans the die).
if {[info commands ::xbar_top_detailed_placement] eq ""} {
  rename ::detailed_placement ::xbar_top_detailed_placement
  proc ::detailed_placement {args} {
    if {"-max_displacement" ni $args} {
      lappend args -max_displacement {60 60}
    }
    ::xbar_top_detailed_placement {*}$args
  }
}
