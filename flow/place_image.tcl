# placed layout as a picture: macros, pins, cells and blockages; ODB names
# another database, such as the final one, whose wiring then shows too
read_db [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$::env(RESULTS_DIR)/3_place.odb"}]
set view {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Blockages/*" visible true
  save_image -width 1200 $::env(IMAGE)
}
gui::show $view false
