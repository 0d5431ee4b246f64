# The SoC's M7 tracks filled with wires: extraction of the routed kivu_doa with
# the tracks empty and filled, or timing of one case at one corner

foreach lef $::env(M7_LEFS) {
  read_lef $lef
}

if {$::env(M7_STEP) eq "extract"} {
  read_def $::env(M7_DEF)
  set block [ord::get_db_block]
  set rules $::env(M7_RULES)

  # The threshold keeps couplings far below one wire's, so that every track
  # appears as a neighbour in the file and can be scaled there.
  set couplings {-pairs -cc_model 3 -coupling_threshold 0.01}

  extract_parasitics -ext_model_file $rules {*}$couplings
  write_spef $::env(M7_EMPTY_SPEF)

  # One minimum-width wire on each reserved track (index mod 3 = 2 from the
  # west edge), over the die's height, on a net of its own. Each net enters
  # by a pin at the north edge, which the extraction needs to keep it.
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set layer [[ord::get_db_tech] findLayer M7]
  set width [$layer getWidth]
  set pitch [expr {round($::env(M7_TRACK_PITCH) * $dbu)}]
  set offset [expr {round($::env(M7_TRACK_OFFSET) * $dbu)}]
  set bottom [expr {[$die yMin] + $width / 2}]
  set top [expr {[$die yMax] - $width / 2}]

  set filled 0
  for {set track 2} {$offset + $track * $pitch + $width / 2 <= [$die xMax]} {incr track 3} {
    set x [expr {$offset + $track * $pitch}]
    set net [odb::dbNet_create $block soc_track_$track]
    $net setSigType SIGNAL

    set term [odb::dbBTerm_create $net soc_track_$track]
    $term setIoType INPUT
    set pin [odb::dbBPin_create $term]
    odb::dbBox_create $pin $layer [expr {$x - $width / 2}] [expr {[$die yMax] - $width}] \
      [expr {$x + $width / 2}] [$die yMax]
    $pin setPlacementStatus FIRM

    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    $encoder newPath $layer ROUTED
    $encoder addPoint $x $bottom
    $encoder addPoint $x $top
    $encoder end
    incr filled
  }
  puts "m7_fill: $filled tracks filled"

  write_def $::env(M7_FILLED_DEF)
  extract_parasitics -ext_model_file $rules {*}$couplings
  write_spef $::env(M7_FILLED_SPEF)
  exit
}

# timing of one case
foreach lib $::env(M7_LIBS) {
  read_liberty $lib
}
read_def $::env(M7_DEF)
if {[info exists ::env(M7_SPEF)]} {
  read_spef $::env(M7_SPEF)
} else {
  read_spef -max $::env(M7_SPEF_MAX)
  read_spef -min $::env(M7_SPEF_MIN)
}

set ::clock_tree_built 1
read_sdc $::env(M7_SDC)
set_propagated_clock [all_clocks]

proc worst {side args} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack {*}$args]
  if {![llength $paths]} {
    return "-"
  }
  format %.2f [get_property [lindex $paths 0] slack]
}

set out [open $::env(M7_OUTPUT) w]
set case $::env(M7_CASE)
set corner $::env(M7_CORNER)
set total 0.0
set late [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
foreach path $late {
  set total [expr {$total + [get_property $path slack]}]
}
set early [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
puts $out "summary $case $corner [worst max] [format %.2f $total] [llength $late] [worst min] [llength $early]"

# nets that couple most to the tracks, from scripts/scale_couplings.py
if {[info exists ::env(M7_VICTIMS)]} {
  set file [open $::env(M7_VICTIMS)]
  foreach line [split [read $file] \n] {
    if {[llength $line] >= 2} {
      set net [get_nets -quiet [lindex $line 0]]
      if {![llength $net]} {
        error "net [lindex $line 0] of $::env(M7_VICTIMS) is not in the design"
      }
      puts $out "net $case $corner [lindex $line 0] [worst max -through $net] [worst min -through $net]"
    }
  }
  close $file
}
close $out
