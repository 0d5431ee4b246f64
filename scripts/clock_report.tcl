# Clock insertion delay and skew of a kivu_doa layout at one corner

proc required {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "ERROR clock_report: $name is not set"
    exit 2
  }
  return $::env($name)
}

proc fail_to_run {message} {
  puts "ERROR clock_report: $message"
  exit 2
}

set corner [required CORNER_NAME]
set max_latency [required MAX_LATENCY]
set max_skew [required MAX_SKEW]

# design
foreach lef [required LEF_FILES] {
  read_lef $lef
}
# The platform's Liberty puts timing groups on some output pins, which OpenSTA skips.
suppress_message STA 1212
foreach lib [required LIB_FILES] {
  read_liberty $lib
}
set layout [required LAYOUT_FILE]
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  read_def $layout
}

# The SDC asks for the clock arrivals at the port registers only once the tree is built.
set ::clock_tree_built 1
read_sdc [required SDC_FILE]
set_propagated_clock [all_clocks]

# The limits are on the tree itself, so the SDC's derates for variation are taken off.
unset_timing_derate

# parasitics
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
  read_spef $::env(SPEF_FILE)
  set parasitics "extracted ([file tail $::env(SPEF_FILE)])"
} else {
  source [required SETRC_FILE]
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
puts "corner $corner layout [file tail $layout] parasitics $parasitics"

# clock buffers
# A buffer or inverter whose output carries a clock belongs to the tree.
set repeaters [get_cells -quiet -filter "ref_name =~ BUF* || ref_name =~ INV* || ref_name =~ CKINV* || ref_name =~ HB*" *]
set tree_cells 0
foreach pin [get_pins -quiet -of_objects $repeaters -filter "direction == output"] {
  if {[sta::is_clock $pin]} {
    incr tree_cells
  }
}
puts "clock_buffers $tree_cells"

# sinks
# all_registers finds the SRAM clock pins only where their Liberty has a timing
# check on them, so the SRAM pins are added by name once.
proc sinks_of {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    dict set pins [get_full_name $pin] $pin
  }
  foreach macro [get_cells -quiet -filter "ref_name =~ fakeram*" *] {
    set pin [get_pins -quiet [get_full_name $macro]/clk]
    if {$pin ne "" && $clock in [lmap found [get_property $pin clocks] {get_name $found}]} {
      dict set pins [get_full_name $pin] $pin
    }
  }
  return [dict values $pins]
}

# Latency is the late arrival of the rising edge.
proc latency_of {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    return ""
  }
  return $arrival
}

set results {}
foreach clock {core_clk cfg_clk} {
  set pins [sinks_of $clock]
  set latencies {}
  set unknown 0
  foreach pin $pins {
    set latency [latency_of $pin]
    if {$latency eq ""} {
      incr unknown
      continue
    }
    lappend latencies $latency
  }
  if {[llength $latencies] == 0} {
    fail_to_run "no clock pin of $clock has an arrival"
  }
  set least [tcl::mathfunc::min {*}$latencies]
  set most [tcl::mathfunc::max {*}$latencies]
  set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  set over [llength [lmap latency $latencies {if {$latency > $max_latency} {set latency} else continue}]]
  set skew [expr {$most - $least}]
  puts [format "latency %s pins %d unknown %d min %.1f max %.1f mean %.1f over %d" \
    $clock [llength $latencies] $unknown $least $most $mean $over]
  puts [format "skew %s %.1f" $clock $skew]
  dict set results $clock [list $least $most $over $skew $unknown]
}

# OpenSTA's own skew, setup and hold
puts "report_clock_skew begin"
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
puts "report_clock_skew end"

# verdicts
foreach clock {core_clk cfg_clk} {
  lassign [dict get $results $clock] least most over skew unknown
  set ok [expr {$over == 0 && $unknown == 0 && $least > 0 && $tree_cells > 0}]
  puts [format "%s insertion %s %s max %.1f ps, limit %s ps, %d pins over, %d without arrival, %d clock buffers" \
    [expr {$ok ? "PASS" : "FAIL"}] $clock $corner $most $max_latency $over $unknown $tree_cells]
  set ok [expr {$skew <= $max_skew && $tree_cells > 0}]
  puts [format "%s skew %s %s %.1f ps, limit %s ps" [expr {$ok ? "PASS" : "FAIL"}] $clock $corner $skew $max_skew]
}
puts "clock_report done"
