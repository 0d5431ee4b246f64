# Timing repair behind the clock tree
# The port budgets count from the mean arrival at the registers, so the SDC
# is read again once the tree exists, and repair works on the new budgets.
set ::clock_tree_built 1
read_sdc $::env(KIVU_FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
