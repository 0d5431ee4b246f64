# Checks of the routed layout that CI runs: constraints, placement, supplies,
# routing and slack at both corners from extracted parasitics. Each section
# starts with a line "== name", so the reader can tell a missing one.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]
set path $::env(ROUTE_CHECK_REPORT)

# constraints
# The SDC is read again so that a name that matches nothing shows on the
# routed layout. Its warnings go to the log, which the reader scans.
puts "== sdc read begins"
set ::clock_tree_built 1
read_sdc $::env(KIVU_FUNC_SDC)
set_propagated_clock [all_clocks]
puts "== sdc read ends"

set report [open $path w]
puts $report "== constraints"
close $report
check_setup -verbose >> $path
set report [open $path a]

# placement
puts $report "== placement"
set placement_ok [expr {![catch {check_placement -verbose} message]}]
puts $report "check_placement [expr {$placement_ok ? "clean" : "failed: $message"}]"
set die [$block getDieArea]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin] \
    && [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax]}]
  puts $report "macro [$inst getName] [$master getName] [$inst getPlacementStatus] [$inst getOrient] \
    [expr {$inside ? "inside" : "outside"}]"
}

# supplies
# Every cell's supply pins must sit on the supply nets, and each net's
# shapes must form one connected grid.
puts $report "== supplies"
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type != "POWER" && $type != "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] != $type} {
      incr loose
      if {$loose <= 20} {
        puts $report "loose supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
puts $report "loose supply pins $loose"
foreach net {VDD VSS} {
  set grid_ok [expr {![catch {check_power_grid -net $net} message]}]
  puts $report "grid $net [expr {$grid_ok ? "connected" : "failed: $message"}]"
}

# routing
# A signal net with two or more pins must have wire.
puts $report "== routing"
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] == "POWER" || [$net getSigType] == "GROUND"} {
    continue
  }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins < 2} {
    continue
  }
  if {[$net getWire] == "NULL"} {
    incr unrouted
    if {$unrouted <= 20} {
      puts $report "unrouted net [$net getName]"
    }
  }
}
puts $report "unrouted nets $unrouted"

# slack
# The final report's extraction is read once for each corner.
puts $report "== slack"
close $report
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
report_worst_slack -max -digits 2 >> $path
report_tns -max -digits 2 >> $path
report_worst_slack -min -digits 2 >> $path
report_tns -min -digits 2 >> $path
set report [open $path a]
puts $report "== end"
close $report
report_checks -path_delay max -group_path_count 5 -format end >> [file rootname $path].paths
report_checks -path_delay min -group_path_count 5 -format end >> [file rootname $path].paths
