# A tile database whose scan_in stands 20 um from the west end of the south
# edge, where the floorplan puts it within 4 um. Run with MOVED_INPUT (a tile
# database) and MOVED_OUTPUT.
read_db $::env(MOVED_INPUT)
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]

place_pin -pin_name scan_in -layer M3 -location [list 20.0 [expr {[$die yMin] / double($dbu)}]] \
  -pin_size {0.018 0.2} -force_to_die_boundary
write_db $::env(MOVED_OUTPUT)
