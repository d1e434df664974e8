# Before the placement repair: the scan enable's buffer tree, then its nets
# round the tile row (top_crossings.tcl, corner buffers only)
set scripts [file dirname [info script]]
source $scripts/tile_scan_enable.tcl
set ::ring_move_cells 0
source $scripts/top_crossings.tcl
global_connect
