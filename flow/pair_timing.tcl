# Flat timing of kivu_doa_pair at one corner, copy B's core_clk moved by each skew

foreach lef $::env(PAIR_LEFS) {
  read_lef $lef
}
foreach lib $::env(PAIR_LIBS) {
  read_liberty $lib
}
read_verilog $::env(PAIR_BLOCK_NETLIST)
read_verilog $::env(PAIR_NETLIST)
link_design -hier kivu_doa_pair

# Nets inside each copy from the block's extraction, and the nets that cross
# a copy's edge, with the block's wire on each side, at the top
read_spef -path copy_a $::env(PAIR_INNER_SPEF)
read_spef -path copy_b $::env(PAIR_INNER_SPEF)
read_spef $::env(PAIR_TOP_SPEF)
read_sdc $::env(PAIR_SDC)
set_propagated_clock [all_clocks]

set corner $::env(PAIR_CORNER)
set checks $::env(PAIR_CHECKS)
set boundary [get_pins {copy_b/det_in_* copy_b/res_in_*}]
set sources [get_pins {copy_a/det_out_* copy_a/res_out_*}]
if {![llength $boundary] || [llength $boundary] != [llength $sources]} {
  error "copy_b has [llength $boundary] boundary pins against [llength $sources] on copy_a"
}

proc worst {side args} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack {*}$args]
  if {![llength $paths]} {
    error "no $side path found for $args"
  }
  set path [lindex $paths 0]
  list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]
}

set report [open $::env(PAIR_REPORT) w]
set failed 0
puts $report "kivu_doa_pair at $corner, checks: $checks"
puts $report [format "%-6s %-5s %-8s %9s  %s" skew check paths slack "worst path"]

foreach skew $::env(PAIR_SKEWS) {
  set_clock_latency -source $skew [get_clocks core_clk_b]

  foreach side {max min} {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    foreach scope {all boundary} {
      if {$scope eq "all"} {
        lassign [worst $side] slack from to
      } else {
        lassign [worst $side -through $boundary] slack from to
      }
      set verdict ""
      if {$check in $checks && $slack < 0} {
        set verdict "  FAIL"
        incr failed
      }
      puts $report [format "%-6s %-5s %-8s %9.2f  %s -> %s%s" $skew $check $scope $slack $from $to $verdict]
    }
  }
}

# worst boundary paths in full, setup at the earliest copy B clock and hold at the latest
puts $report ""
close $report
set skews [lsort -real $::env(PAIR_SKEWS)]
set_clock_latency -source [lindex $skews 0] [get_clocks core_clk_b]
report_checks -path_delay max -through $boundary -format full_clock_expanded -digits 2 >> $::env(PAIR_REPORT)
set_clock_latency -source [lindex $skews end] [get_clocks core_clk_b]
report_checks -path_delay min -through $boundary -format full_clock_expanded -digits 2 >> $::env(PAIR_REPORT)

set report [open $::env(PAIR_REPORT) a]
if {$failed} {
  puts $report "FAIL pair timing $corner: $failed negative slacks among the required checks"
} else {
  puts $report "PASS pair timing $corner: no negative $checks slack at skews $::env(PAIR_SKEWS)"
}
close $report
