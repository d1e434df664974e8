# Before the clock tree

# Clock wire estimate on M5, as in the tile
set_wire_rc -clock -layer M5

# SRAM clock pins off the tree
# The tree builder puts every macro on one macro tree and balances it against
# the registers only on average, so the SRAMs would be clocked well before
# their shaper's flops. Their clock pins are taken off the clock net here and
# hung on the register tree next to each SRAM once the tree is built. The
# tiles stay on, so their Liberty insertion delay is balanced.
set block [ord::get_db_block]
set rams 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    error "xbar_top tree: [$inst getName] has no clock net"
  }
  $pin disconnect
  incr rams
}
if {$rams != 8} {
  error "xbar_top tree: found $rams SRAMs, not 8"
}
utl::info FLW 930 "xbar_top tree: clock pins of $rams SRAMs taken off the tree"
