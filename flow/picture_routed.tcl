# Picture of the routed layout: macros, pins and signal routing, supplies hidden
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

gui::fit
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Blockages/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
save_image -resolution 0.25 $::env(IMAGE_FILE)
