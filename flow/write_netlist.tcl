# Netlist of a placed or routed DEF, for the equivalence check
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

write_verilog $::env(NETLIST_FILE)
