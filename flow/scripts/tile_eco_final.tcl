# Hold repair on the extraction of the tile's rail stage
#
# Not in the chain of make tile: built by make tile-last after make tile-rail
# (runs/21_tile_final.rst, run 21-2).
#
# The rail stage (flow/scripts/tile_eco_rail.tcl, variant eco_rail) moves the
# trunk buffers of the free-running clock trees onto the power straps by a few
# micrometres, and it repairs hold before its own routing, with the old
# parasitics on the moved buffers' nets. On its extraction hold read +2.0,
# -4.9 and -9.8 ps at SS, TT and FF, with 106 endpoints under 3 ps at FF, most
# of them scan inputs between queue registers (run 21-1). This stage is the
# hold stage of flow/scripts/tile_eco_hold.tcl, run again on that extraction
# (TILE_ECO_SOURCE, variant eco_rail): it repairs hold with the flow's margin
# and routes again only the nets of new and moved cells. Its gate fails on
# negative slack at any corner. On run 21-2 it added 163 cells, and its weak
# delay cells, placed away from their loads, left nine pins over 320 ps at SS.

source [file join [file dirname [info script]] tile_eco_hold.tcl]
