# Picture of the routed layout: macros, pins and signal routing, supplies hidden
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

save_image -resolution 0.25 \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  -display_option {{Blockages/Routing} false} \
  -display_option {{Misc/Instances/Pins} false} \
  $::env(IMAGE_FILE)
