# Timing repair on global routes (laypnr), in place of the stock flow's
# The route stage runs with SKIP_INCREMENTAL_REPAIR = 1 and this script as its
# POST_GLOBAL_ROUTE_TCL. By default laypnr's hold repair also pads ends that
# already meet the hold margin. On global routes that padding took about
# 2,400 hold buffers (205 um2) on the folded RTL's layout for the same worst
# slacks, and the routed repair sets the margin again on extracted wires, so
# this repair keeps nothing in hand beyond the margin (-hold_missed_only).
estimate_parasitics -global_routing
repair_design_helper

global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -repair_tns 100 -hold_missed_only -verbose

global_route -start_incremental
detailed_placement
global_route -end_incremental

source [file join [file dirname [info script]] .. flow grt_repair.tcl]
