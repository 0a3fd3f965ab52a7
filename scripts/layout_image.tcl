# Picture of a placed database (IMAGE_DB) as IMAGE_FILE

read_db $::env(IMAGE_DB)

# The viewer runs the drawing commands, then closes.
gui::show {
  gui::fit
  gui::set_display_controls "Nets/Signal" visible false
  gui::set_display_controls "Nets/Clock" visible false
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Layers/M8" visible true
  gui::set_display_controls "Layers/M9" visible true
  gui::set_display_controls "Misc/Instances/Pins" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -resolution 0.2 $::env(IMAGE_FILE)
} false

if {![file exists $::env(IMAGE_FILE)]} {
  error "no picture was written to $::env(IMAGE_FILE)"
}
