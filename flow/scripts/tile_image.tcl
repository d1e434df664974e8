# Picture of the routed tile: cells, signal routing and the clock tree

proc draw_routing {path} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -width 1600 $path
}

read_db $::env(RESULTS_DIR)/6_final.odb

# Display controls act only in the GUI, so the picture is drawn in one that
# runs offscreen (QT_QPA_PLATFORM=offscreen).
gui::show "draw_routing $::env(TILE_IMAGE)" false
