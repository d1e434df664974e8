# Abstract and Liberty view of the routed tile at one corner
#
# Run once per corner, each in a session of its own: with several corners
# loaded, every view gets the slow clock-to-output. The SDC is read without
# its set_driving_cell lines, because write_timing_model folds the driver into
# every arc.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set corner $::env(TILE_VIEW_CORNER)
set views $::env(TILE_VIEWS)
file mkdir $views

read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# Constraints without drivers
set source [open $::env(TILE_SDC)]
set lines [split [read $source] "\n"]
close $source
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}]
if {[llength $kept] == [llength $lines]} {
  error "tile views: $::env(TILE_SDC) has no set_driving_cell line to leave out"
}
set view_sdc $views/xbar_tile_$corner.sdc
set target [open $view_sdc w]
puts $target [join $kept "\n"]
close $target
set ::clock_tree_built 1
read_sdc $view_sdc

# write_timing_model puts the source latency into the model
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name xbar_tile_$corner -cell_name xbar_tile $views/xbar_tile_$corner.lib

if {$corner eq "WC"} {
  write_abstract_lef -bloat_occupied_layers $views/xbar_tile.lef
}
