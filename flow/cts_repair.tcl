# Timing repair behind the clock tree
# The port budgets count from the mean arrival at the registers, so the SDC
# is read again once the tree exists, and repair works on the new budgets.
set ::clock_tree_built 1
read_sdc $::env(KIVU_FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# scan enable tree
# The constraints hold scan_en at 0, so no repair sees the slew on its tree,
# while sign-off judges slew in every mode. Lift the case analysis for one
# repair of slew and load, with a margin for routing, then set it again.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 25 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]

repair_timing_helper
detailed_placement
check_placement -verbose
