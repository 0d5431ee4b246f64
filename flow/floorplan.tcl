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
# the east. The column west of them is 11 width units of 1.728 um wide, so
# its rows stay longer than the 14 um that a row needs for its taps.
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

# residual banks
# Lane l owns banks l and l + 4. Each lane's pair stands back to back with
# its neighbour's on the vertical centre line, pins facing the lane's own
# quadrant, an eighth of the die height away from the middle band's centre.
set banks [macros_of fakeram_32x46]
if {[llength $banks] != 8} {
  utl::error FLW 912 "floorplan.tcl: [llength $banks] residual bank macros, expected 8"
}
lassign [macro_size [lindex $banks 0]] bank_width bank_height
set centre_x [expr {$die_width / 2}]
set band_half [expr {$die_height / 8}]
set stack_pitch [expr {$bank_height + 2 * $halo_y}]

foreach inst $banks {
  if {![regexp {bank[^0-9]*([0-9]+)} [$inst getName] -> bank]} {
    utl::error FLW 913 "floorplan.tcl: no bank number in [$inst getName]"
  }
  set quadrant [expr {$bank % 4}]
  set level [expr {$bank / 4}]
  if {$quadrant % 2 == 0} {
    set x [expr {$centre_x - $halo_x - $bank_width}]
    set orientation R0
  } else {
    set x [expr {$centre_x + $halo_x}]
    set orientation MY
  }
  if {$quadrant < 2} {
    set y [expr {$die_height / 2 + $band_half + $level * $stack_pitch}]
  } else {
    set y [expr {$die_height / 2 - $band_half - $bank_height - $level * $stack_pitch}]
  }
  put_macro $inst $x $y $orientation
}

# halos
foreach inst [concat $buffers $banks] {
  $inst setHalo [expr {round($halo_x * $dbu)}] [expr {round($halo_y * $dbu)}] \
    [expr {round($halo_x * $dbu)}] [expr {round($halo_y * $dbu)}]
}
