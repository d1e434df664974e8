# After global placement: supplies, the scan chains, then the nets round the
# tile row (top_crossings.tcl), whose corner buffers need supplies too
set scripts [file dirname [info script]]
source $scripts/common_global_connect.tcl
source $scripts/top_scan_stitch.tcl
source $scripts/top_crossings.tcl
source $scripts/common_global_connect.tcl
