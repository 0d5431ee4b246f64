# Macro placement from the data flow

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

# Sites are 0.054 um wide, and macro pins sit on M4 tracks when the macro's
# origin is on a multiple of the 0.048 um track pitch.
proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] == $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set sorted {}
  foreach entry [lsort -dictionary -index 0 $found] {
    lappend sorted [lindex $entry 1]
  }
  return $sorted
}

proc put_macro {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list [snap $x 0.054] [snap $y 0.048]] \
    -orientation $orientation -exact
  $inst setPlacementStatus LOCKED
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# detection buffer
# Both halves stand in one column next to the west port registers, pins to
# the east, 11 width units (19.008 um) from the west edge. The rows west of
# them then stay longer than the 14 um that a row needs for its taps.
set buffers [macros_of fakeram_256x64]
if {[llength $buffers] != 2} {
  utl::error FLW 911 "floorplan.tcl: [llength $buffers] detection buffer macros, expected 2"
}
lassign [macro_size [lindex $buffers 0]] buffer_width buffer_height
set buffer_x [expr {11 * 1.728}]
set column_height [expr {2 * $buffer_height + 2 * $halo_y}]
set buffer_y [expr {($die_height - $column_height) / 2}]
foreach inst $buffers {
  put_macro $inst $buffer_x $buffer_y MY
  set buffer_y [expr {$buffer_y + $buffer_height + 2 * $halo_y}]
}

# lane count
# The netlist tells how many lanes it has, by the lane instances in its paths.
set lane_numbers [dict create]
foreach inst [$block getInsts] {
  if {[regexp {g_lane\\?\[([0-9]+)\\?\]} [$inst getName] -> lane]} {
    dict set lane_numbers $lane 1
  }
}
set lanes [dict size $lane_numbers]
if {$lanes < 2} {
  utl::error FLW 914 "floorplan.tcl: found $lanes lanes in the netlist"
}

# residual banks
# Bank b belongs to lane b mod LANES. The first half of the lanes sits north
# of the middle band and the rest south (lanes 0 and 1 north at four lanes,
# lane 0 north at two). A row's banks stand in two columns back to back on
# the vertical centre line, taken in bank order west, east, west, east from
# the band outwards, with pins facing the lane logic on either side. The
# columns start an eighth of the die height from the middle.
set banks [macros_of fakeram_32x46]
if {[llength $banks] != 8} {
  utl::error FLW 912 "floorplan.tcl: [llength $banks] residual bank macros, expected 8"
}
lassign [macro_size [lindex $banks 0]] bank_width bank_height
set centre_x [expr {$die_width / 2}]
set band_half [expr {$die_height / 8}]
set stack_pitch [expr {$bank_height + 2 * $halo_y}]
set north_lanes [expr {($lanes + 1) / 2}]

set rows [dict create north {} south {}]
foreach inst $banks {
  if {![regexp {bank[^0-9]*([0-9]+)} [$inst getName] -> bank]} {
    utl::error FLW 913 "floorplan.tcl: no bank number in [$inst getName]"
  }
  set row [expr {$bank % $lanes < $north_lanes ? "north" : "south"}]
  dict lappend rows $row [list $bank $inst]
}

dict for {row members} $rows {
  set slot 0
  foreach entry [lsort -integer -index 0 $members] {
    set inst [lindex $entry 1]
    set level [expr {$slot / 2}]
    if {$slot % 2 == 0} {
      set x [expr {$centre_x - $halo_x - $bank_width}]
      set orientation R0
    } else {
      set x [expr {$centre_x + $halo_x}]
      set orientation MY
    }
    if {$row == "north"} {
      set y [expr {$die_height / 2 + $band_half + $level * $stack_pitch}]
    } else {
      set y [expr {$die_height / 2 - $band_half - $bank_height - $level * $stack_pitch}]
    }
    put_macro $inst $x $y $orientation
    incr slot
  }
}

# halos
foreach inst [concat $buffers $banks] {
  $inst setHalo [expr {round($halo_x * $dbu)}] [expr {round($halo_y * $dbu)}] \
    [expr {round($halo_x * $dbu)}] [expr {round($halo_y * $dbu)}]
}
