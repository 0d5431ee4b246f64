# Scan enable tree after global routing
# The timing repair of this stage sees the scan enable tree only as constant
# nets, since the constraints hold scan_en at 0, and may rebuffer parts of it
# with weak drivers. Lift the case analysis for one more repair of slew and
# load, with the margins of the repair behind the clock tree, and route the
# nets that it changed.
estimate_parasitics -global_routing
unset_case_analysis [get_ports scan_en]
global_route -start_incremental
repair_design -slew_margin 25 -cap_margin 10
detailed_placement
global_route -end_incremental
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -global_routing
check_placement -verbose
write_guides $::env(RESULTS_DIR)/route.guide
