# Clock gates of a kivu_doa layout at one corner: enable slack, the flops
# behind each gate, their clock arrivals and their spread around the gate

proc required {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "ERROR gate_report: $name is not set"
    exit 2
  }
  return $::env($name)
}

# design
foreach lef [required LEF_FILES] {
  read_lef $lef
}
suppress_message STA 1212
foreach lib [required LIB_FILES] {
  read_liberty $lib
}
read_def [required LAYOUT_FILE]
set ::clock_tree_built 1
read_sdc [required SDC_FILE]
set_propagated_clock [all_clocks]
read_spef [required SPEF_FILE]
puts "corner [required CORNER_NAME] layout [file tail $::env(LAYOUT_FILE)] spef [file tail $::env(SPEF_FILE)]"

# bad input: one gate's output taken off its tree
set block [ord::get_db_block]
if {[info exists ::env(CUT_GATE)] && $::env(CUT_GATE) ne ""} {
  set cut [$block findInst $::env(CUT_GATE)]
  if {$cut eq "NULL"} {
    puts "ERROR gate_report: no instance $::env(CUT_GATE)"
    exit 2
  }
  [$cut findITerm GCLK] disconnect
  puts "cut $::env(CUT_GATE)"
}

# Sinks behind a clock pin. The walk passes buffers and inverters and stops at
# a register, a macro or the next gate.
proc sinks_of {pin} {
  set flops {}
  set gates {}
  set macros {}
  set other {}
  set queue [list $pin]
  while {[llength $queue] > 0} {
    set queue [lassign $queue driver]
    set net [get_nets -quiet -of_objects $driver]
    if {$net eq ""} {
      continue
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      set master [get_property $cell ref_name]
      if {[string match BUF* $master] || [string match INV* $master] || [string match HB* $master]} {
        lappend queue {*}[get_pins -of_objects $cell -filter "direction == output"]
      } elseif {[string match ICG* $master]} {
        lappend gates $load
      } elseif {[string match fakeram* $master]} {
        lappend macros $load
      } elseif {[string match *DFF* $master] || [string match SDF* $master]} {
        lappend flops $load
      } else {
        lappend other $load
      }
    }
  }
  return [list $flops $gates $macros $other]
}

proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return ""
  }
  return $value
}

proc location {pin} {
  set block [ord::get_db_block]
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set box [$inst getBBox]
  set dbu [$block getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# one line a gate
set gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
if {[llength $gates] == 0} {
  puts "ERROR gate_report: no clock gate in the layout"
  exit 2
}
puts "gates [llength $gates]"
foreach gate [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $gates] {
  set name [get_full_name $gate]
  set enable [get_pins $name/ENA]
  set slack [get_property $enable slack_max]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    set slack NA
  } else {
    set slack [format %.1f $slack]
  }
  set gate_arrival [arrival [get_pins $name/CLK]]
  lassign [sinks_of [get_pins $name/GCLK]] flops inner macros other
  set arrivals {}
  set distances {}
  lassign [location [get_pins $name/CLK]] gate_x gate_y
  foreach flop $flops {
    set value [arrival $flop]
    if {$value ne ""} {
      lappend arrivals $value
    }
    lassign [location $flop] x y
    lappend distances [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
  }
  if {[llength $arrivals] > 0} {
    set flop_arrival [format "%.1f %.1f" [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
    set spread [format "%.1f %.1f" [expr {[tcl::mathop::+ {*}$distances] / [llength $distances]}] [tcl::mathfunc::max {*}$distances]]
  } else {
    set flop_arrival "NA NA"
    set spread "NA NA"
  }
  if {$gate_arrival eq ""} {
    set gate_arrival NA
  } else {
    set gate_arrival [format %.1f $gate_arrival]
  }
  puts [format "gate %s slack %s flops %d timed %d gates %d macros %d other %d clock %s flop_clock %s distance %s at %.1f %.1f" \
    $name $slack [llength $flops] [llength $arrivals] [llength $inner] [llength $macros] [llength $other] \
    $gate_arrival $flop_arrival $spread $gate_x $gate_y]
}
puts "gate_report done"
