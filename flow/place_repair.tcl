# Scan enable tree after placement repair
# The constraints hold scan_en at 0, so the timing repair of placement sees
# its tree only as constant nets and may rebuffer it past the fanout bound
# (84 loads on one net in a placement of the folded RTL). Lift the case
# analysis for one repair of fanout, slew and load, then set it again.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 25 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose
