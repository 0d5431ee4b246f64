# gatesyn script for kivu_doa at the ASAP7 SS corner, set up by tools/synthesis.mk

set out_dir $::env(SYNTH_OUT)
set top $::env(SYNTH_TOP)

set_thread_count $::env(SYNTH_THREADS)
file mkdir $out_dir

# libraries
# LVT comes first, so it sets the units. The SRAMs' views come last because they
# count in ns and pF.
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}

# barred cells
# DFFHQx4 has no scan twin, so the scan swap after the floorplan could not replace
# it. Flops of the other thresholds are barred too, to keep every flop LVT.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
  DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL
}

# sources
read_rtl -top $top -parameter LANES=$::env(SYNTH_LANES) $::env(SYNTH_SOURCES)

# registers and hierarchy
# Registers keep the names and polarity of the RTL, including constant and equal
# ones, so the sign-off comparison with the RTL can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_keep_hierarchy -all -across

# constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# The clock gates are instantiated in the RTL. They are held as placed, so a gate
# whose enable turns out constant is not folded into its clock.
set clock_gates [get_cells -hierarchical -filter {ref_name =~ ICG*}]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

# build
file delete -force $out_dir/stages
synthesize -stages $out_dir/stages

# netlists
write_netlist -flat -paths $out_dir/$top.v
write_netlist $out_dir/$top.hier.v
write_register_record -flat $out_dir/registers.tsv

# reports
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cell_usage.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_checks -path_count 10 -format end > $out_dir/worst_endpoints.rpt
report_checks -path_count 10 > $out_dir/worst_paths.rpt
report_worst_slack -max -digits 1 > $out_dir/worst_slack.rpt
report_check_types > $out_dir/design_rules.rpt
report_self_check > $out_dir/self_check.rpt
