# Congestion map: the layout after the clock tree, routed globally again on
# the flow's layers, with the use of each gcell as a heat map
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
global_route -allow_congestion -congestion_report_file $::env(REPORT_FILE)

gui::set_heatmap Routing ShowLegend 1
gui::set_heatmap Routing rebuild
save_image -resolution 0.6 \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  -display_option {{Nets/Signal} false} \
  -display_option {{Nets/Clock} false} \
  -display_option {{Blockages/Routing} false} \
  -display_option {{Misc/Instances/Pins} false} \
  -display_option {{Heat Maps/Routing Congestion} true} \
  $::env(IMAGE_FILE)
