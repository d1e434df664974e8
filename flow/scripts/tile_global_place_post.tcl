# After global placement: supplies, clock gates split by location, scan chain
set scripts [file dirname [info script]]
source $scripts/common_global_connect.tcl
source $scripts/tile_clock_gates.tcl
source $scripts/tile_scan_stitch.tcl
