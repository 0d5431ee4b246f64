# Picture of a placed or routed DEF: outline, macros, pins and placement density
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# At 0.6 um a pixel the cells are too small to draw one by one, so the
# density map stands in for them and the file stays small.
save_image -resolution 0.6 \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  -display_option {{Blockages/Routing} false} \
  -display_option {{Misc/Instances/Pins} false} \
  -display_option {{Heat Maps/Placement Density} true} \
  $::env(IMAGE_FILE)
