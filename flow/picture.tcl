# Picture of a placed DEF: cells, macros and pins, without the power grid
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

save_image -width 800 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Blockages/Routing false} \
  $::env(IMAGE_FILE)
