# Timing repair of the routed layout on extracted parasitics (laypnr)
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_routed.odb 5_route.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(ECO_DONT_USE_CELLS)
define_process_corner -ext_model_index 0 X

# Fillers make room for the repair's cells and are laid again after it.
remove_fillers

# The margins are the flow's own. Placement and the tree are repaired on
# estimated wires, and detailed routing moves the clock arrivals of some
# short scan paths by up to 25 ps, so a few hold and setup endpoints come
# out below the margins on the extracted layout.
repair_routed_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -route_args [list -output_drc $::env(REPORTS_DIR)/5_4_repair_drc.rpt -verbose 1]

filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
