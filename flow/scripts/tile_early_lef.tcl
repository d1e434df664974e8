# Abstract of the tile floorplan, so that the top can be floorplanned before the tile is placed

source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(RESULTS_DIR)/2_floorplan.odb
file mkdir [file dirname $::env(TILE_EARLY_LEF)]
write_abstract_lef -bloat_occupied_layers $::env(TILE_EARLY_LEF)
