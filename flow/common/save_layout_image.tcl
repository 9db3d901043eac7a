# Layout picture of a database, for the README and run records
# Inputs: ODB and IMAGE. The GUI draws off screen, without the supply nets,
# so the cells and memories stand out.
read_db $::env(ODB)
set view {
  gui::fit
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
}
gui::show "$view; save_image -resolution 1.0 $::env(IMAGE)" false
