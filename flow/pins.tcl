# Port pins: both buses across the west and east edges, the rest on the north edge

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

set bus_layer M4
set north_layer M5
set bus_step 4
set north_step 6
set pin_length 0.192

proc ports_of {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    if {[[ord::get_db_block] findBTerm $pattern] != "NULL"} {
      lappend names $pattern
      continue
    }
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend matched [$bterm getName]
      }
    }
    if {$matched == {}} {
      utl::error FLW 901 "pins.tcl: no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

proc track_centres {layer_name axis} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set centres {}
  if {$axis == "y"} {
    set coords [$grid getGridY]
  } else {
    set coords [$grid getGridX]
  }
  foreach coordinate $coords {
    lappend centres [expr {$coordinate / double($dbu)}]
  }
  return $centres
}

# west and east buses
# Both edges use the same tracks in the same order, so abutted copies meet
# pin to pin with no routing.
set west_pins [ports_of {det_in_data* det_in_valid det_in_first det_in_tag* \
  res_in_data* res_in_valid res_in_tag*}]
set east_pins [ports_of {det_out_data* det_out_valid det_out_first det_out_tag* \
  res_out_data* res_out_valid res_out_tag*}]
if {[llength $west_pins] != [llength $east_pins]} {
  utl::error FLW 902 "pins.tcl: [llength $west_pins] west pins against [llength $east_pins] east pins"
}

set bus_tracks [track_centres $bus_layer y]
set band_tracks [expr {([llength $west_pins] - 1) * $bus_step}]
set middle_track 0
foreach y $bus_tracks {
  if {$y >= $die_height / 2} {
    break
  }
  incr middle_track
}
set first_track [expr {$middle_track - $band_tracks / 2}]

set index 0
foreach west $west_pins east $east_pins {
  set expected [string map {_in_ _out_} $west]
  if {$expected != $east} {
    utl::error FLW 903 "pins.tcl: $west faces $east"
  }
  set y [lindex $bus_tracks [expr {$first_track + $index * $bus_step}]]
  place_pin -pin_name $west -layer $bus_layer -location [list [expr {$pin_length / 2}] $y] \
    -pin_size [list $pin_length 0.024]
  place_pin -pin_name $east -layer $bus_layer \
    -location [list [expr {$die_width - $pin_length / 2}] $y] -pin_size [list $pin_length 0.024]
  incr index
}

# north edge
set north_tracks [track_centres $north_layer x]
set taken [dict create]

proc free_track_near {x tracks step} {
  upvar taken taken
  set nearest 0
  set best 1e9
  set index 0
  foreach centre $tracks {
    if {abs($centre - $x) < $best} {
      set best [expr {abs($centre - $x)}]
      set nearest $index
    }
    incr index
  }
  for {set offset 0} {$offset < [llength $tracks]} {incr offset} {
    foreach candidate [list [expr {$nearest + $offset}] [expr {$nearest - $offset}]] {
      if {$candidate < $step || $candidate >= [llength $tracks] - $step} {
        continue
      }
      set clear 1
      for {set other [expr {$candidate - $step + 1}]} {$other < $candidate + $step} {incr other} {
        if {[dict exists $taken $other]} {
          set clear 0
          break
        }
      }
      if {$clear} {
        dict set taken $candidate 1
        return $candidate
      }
    }
  }
  utl::error FLW 904 "pins.tcl: no free north track near $x"
}

proc place_north {name track_index tracks layer die_height pin_length} {
  set x [lindex $tracks $track_index]
  place_pin -pin_name $name -layer $layer \
    -location [list $x [expr {$die_height - $pin_length / 2}]] -pin_size [list 0.024 $pin_length]
}

# The register port sits in the middle with the clocks and resets, and the
# cfg_clk chain's scan pins beside it.
set middle_pins [ports_of {cfg_rst_n cfg_clk cfg_req cfg_we cfg_addr* cfg_wdata* \
  cfg_ack cfg_err cfg_rdata* scan_in[15] scan_out[15] core_clk core_rst_n scan_en}]
set block_width [expr {[llength $middle_pins] * $north_step * 0.048}]
set x [expr {($die_width - $block_width) / 2}]
foreach name $middle_pins {
  set track [free_track_near $x $north_tracks $north_step]
  place_north $name $track $north_tracks $north_layer $die_height $pin_length
  set x [expr {[lindex $north_tracks $track] + $north_step * 0.048}]
}

# Chains 0 to 14 are stitched in vertical strips west to east, so each
# pair of scan pins sits above its strip.
set core_chains [expr {$::env(SCAN_CHAINS) - 1}]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set centre [expr {$die_width * ($chain + 0.5) / $core_chains}]
  foreach name [list "scan_in\[$chain\]" "scan_out\[$chain\]"] offset {-0.144 0.144} {
    set track [free_track_near [expr {$centre + $offset}] $north_tracks $north_step]
    place_north $name $track $north_tracks $north_layer $die_height $pin_length
  }
}

# every port placed
set unplaced {}
foreach bterm [$block getBTerms] {
  set type [[$bterm getNet] getSigType]
  if {$type == "POWER" || $type == "GROUND"} {
    continue
  }
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {$unplaced != {}} {
  utl::error FLW 905 "pins.tcl: ports without a pin: $unplaced"
}
