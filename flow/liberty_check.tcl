# Port arcs of the routed kivu_doa in flat timing at one corner, for scripts/compare_liberty.py

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design kivu_doa
read_spef $::env(CHECK_SPEF)

# Clocks, derates, loads and case analysis of the view's SDC. Port budgets,
# exceptions and clock uncertainty stay out, because a Liberty arc carries
# none of them: the top adds its own.
set keep {create_clock set_timing_derate set_load set_case_analysis}
set file [open $::env(CHECK_SDC)]
foreach line [split [read $file] \n] {
  if {[regexp {^\s*(\S+)} $line -> command] && $command in $keep} {
    eval $line
  }
}
close $file
set_propagated_clock [all_clocks]

# Each port is timed from the edge of one clock at its pin, as the view's arcs
# are: setup and hold against the clock that captures, clock-to-output from
# the clock that launches. Every port, clocks included, switches with each of
# the slews in turn.
set inputs [lsort [lmap port [all_inputs -no_clocks] {get_full_name $port}]]
set outputs [lsort [lmap port [all_outputs] {get_full_name $port}]]
set out [open $::env(CHECK_OUTPUT) w]
foreach slew $::env(CHECK_SLEWS) {
  set_input_transition $slew [all_inputs]

  foreach clock [lsort [lmap clock [all_clocks] {get_full_name $clock}]] {
    set period [get_property [get_clocks $clock] period]
    set_input_delay 0 -clock $clock [get_ports $inputs]
    set_output_delay 0 -clock $clock [get_ports $outputs]

    foreach port $inputs {
      foreach rf {rise fall} {
        set path [find_timing_paths -${rf}_from [get_ports $port] -to [get_clocks $clock] -path_delay max]
        if {[llength $path]} {
          set setup [expr {[get_property $path arrival] - [get_property $path required] + $period}]
          puts $out "$port $clock setup $rf $slew $setup"
        }
        set path [find_timing_paths -${rf}_from [get_ports $port] -to [get_clocks $clock] -path_delay min]
        if {[llength $path]} {
          set hold [expr {[get_property $path required] - [get_property $path arrival]}]
          puts $out "$port $clock hold $rf $slew $hold"
        }
      }
    }

    foreach port $outputs {
      foreach rf {rise fall} {
        set path [find_timing_paths -from [get_clocks $clock] -${rf}_to [get_ports $port] -path_delay max]
        if {[llength $path]} {
          puts $out "$port $clock late $rf $slew [get_property $path arrival]"
        }
        set path [find_timing_paths -from [get_clocks $clock] -${rf}_to [get_ports $port] -path_delay min]
        if {[llength $path]} {
          puts $out "$port $clock early $rf $slew [get_property $path arrival]"
        }
      }
    }

    unset_input_delay -clock $clock [get_ports $inputs]
    unset_output_delay -clock $clock [get_ports $outputs]
  }
}
close $out
