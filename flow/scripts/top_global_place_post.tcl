# After global placement: supplies, then the scan chains
set scripts [file dirname [info script]]
source $scripts/common_global_connect.tcl
source $scripts/top_scan_stitch.tcl
