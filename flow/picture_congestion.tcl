# Congestion map: the layout after the clock tree, routed globally again on
# the flow's layers, with the use of each gcell as a heat map
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion -congestion_report_file $::env(REPORT_FILE)

gui::fit
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Blockages/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap RoutingCongestion ShowLegend 1
gui::set_heatmap RoutingCongestion rebuild
save_image -resolution 0.3 $::env(IMAGE_FILE)
