# Picture of the placed xbar_top

proc draw_placement {path} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  gui::set_heatmap Placement ShowLegend 1
  save_image -width 1600 $path
}

read_db $::env(TOP_ODB)

# Display controls act only in the GUI, so the picture is drawn in one that
# runs offscreen (QT_QPA_PLATFORM=offscreen).
gui::show "draw_placement $::env(TOP_IMAGE)" false
