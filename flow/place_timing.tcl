# Setup and hold after placement, at the flow's corner, from placement parasitics
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set report $::env(PLACE_TIMING_REPORT)
set block [ord::get_db_block]
set cells 0
set registers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore] && ![$master isEndCap] && [$master getType] != "CORE_WELLTAP"} {
    incr cells
  }
  if {[string match SDFH* [$master getName]]} {
    incr registers
  }
}

set out [open $report w]
puts $out "placed cells $cells"
puts $out "scan flops $registers"
close $out
report_design_area >> $report
report_wns -digits 1 >> $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $report
