# Release 1.3: detailed routing of the patch's nets on M2 to M6
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_eco_patch.odb 5_route.sdc
source $::env(PLATFORM_DIR)/fastroute.tcl
set_propagated_clock [all_clocks]

# The start's sound wires are loaded and kept, so only the touched nets and
# any neighbour that must make way are routed.
detailed_route -output_drc $::env(REPORTS_DIR)/5_2_eco_route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas

orfs_write_db $::env(RESULTS_DIR)/5_2_eco_route.odb
