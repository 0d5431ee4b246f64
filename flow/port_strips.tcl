# Port registers in two strips, one along each bus edge, placed and fixed
# before global placement
#
# Every bit of the west inputs (det_in_*, res_in_*) is registered by one flop,
# and every bit of the east outputs (det_out_*, res_out_*) comes from one
# flop, through the inverter behind its QN (ASAP7 flops drive only QN). The
# flops are found from the port nets, walking single-input buffers and
# inverters, and the step stops with an error where a bit finds no register
# or more than one. Each flop then goes into the row nearest its pin, in pin
# order, at the first free place of that row counted from the strip's inner
# edge, and is fixed there. The space between the core edge and the flops
# is left for the port buffers and the west inputs' hold buffers. The sizes
# are derived in the specification's floorplan section.

# The flow sources this file inside a procedure, so the tables that the
# procedures below share are declared global.
global block rows taken strip_space strip_reach
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# strip geometry, um
# West: flops start STRIP_GAP from the core edge. East: flops end STRIP_GAP
# from the core edge. Each flop keeps STRIP_SPACE to its neighbour in the
# row, room for an upsize from x1 to x4 in place. A bit may move to another
# row while its distance stays within STRIP_REACH of the pin.
set strip_gap_w [expr {round($::env(PORT_STRIP_GAP_WEST) * $dbu)}]
set strip_gap_e [expr {round($::env(PORT_STRIP_GAP_EAST) * $dbu)}]
set strip_space [expr {round($::env(PORT_STRIP_SPACE) * $dbu)}]
set strip_reach [expr {round($::env(PORT_STRIP_REACH) * $dbu)}]

proc is_register {inst} {
  return [regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]
}

# a single-input buffer or inverter of the library
proc is_repeater {inst} {
  set master [$inst getMaster]
  if {![regexp {^(BUFx|INVx|HB[0-9]x)} [$master getName]]} {
    return 0
  }
  set inputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] == "INPUT" && [$mterm getSigType] == "SIGNAL"} {
      incr inputs
    }
  }
  return [expr {$inputs == 1}]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# the flops whose D the input net reaches through repeaters
proc registers_from_input {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      if {[[$iterm getMTerm] getName] == "D"} {
        lappend found $inst
      }
    } elseif {[is_repeater $inst]} {
      set next [output_of $inst]
      if {$next != "NULL" && [$next getNet] != "NULL"} {
        lappend found {*}[registers_from_input [$next getNet]]
      }
    }
  }
  return $found
}

# the flop that drives the output net through repeaters
proc register_to_output {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      return [list $inst]
    }
    if {[is_repeater $inst]} {
      set input [input_of $inst]
      if {$input != "NULL" && [$input getNet] != "NULL"} {
        return [register_to_output [$input getNet]]
      }
    }
    return {}
  }
  return {}
}

proc bus_ports {patterns} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        lappend found [list $bterm [expr {([$box xMin] + [$box xMax]) / 2}] \
          [expr {([$box yMin] + [$box yMax]) / 2}]]
        break
      }
    }
  }
  return [lsort -integer -index 2 $found]
}

set west [bus_ports {det_in_* res_in_*}]
set east [bus_ports {det_out_* res_out_*}]
if {[llength $west] != [llength $east] || [llength $west] == 0} {
  utl::error FLW 951 "port_strips.tcl: [llength $west] west and [llength $east] east bus ports"
}

# rows of the core with their occupied spans, from the cells already placed
# (taps and end caps) and the macros with their halos
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set taken [dict create]
proc add_taken {xl yl xh yh} {
  global taken rows
  foreach entry $rows {
    lassign $entry row rxl ryl rxh ryh
    if {$yl < $ryh && $yh > $ryl && $xl < $rxh && $xh > $rxl} {
      dict lappend taken [$row getName] [list $xl $xh]
    }
  }
}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set xl [$box xMin]
  set yl [$box yMin]
  set xh [$box xMax]
  set yh [$box yMax]
  if {[[$inst getMaster] isBlock]} {
    set halo [$inst getHalo]
    if {$halo != "NULL"} {
      set xl [expr {$xl - [$halo xMin]}]
      set yl [expr {$yl - [$halo yMin]}]
      set xh [expr {$xh + [$halo xMax]}]
      set yh [expr {$yh + [$halo yMax]}]
    }
  }
  add_taken $xl $yl $xh $yh
}

proc is_free {row_name xl xh} {
  global taken strip_space
  if {![dict exists $taken $row_name]} {
    return 1
  }
  foreach span [dict get $taken $row_name] {
    lassign $span sl sh
    if {$xl < $sh + $strip_space && $xh + $strip_space > $sl} {
      return 0
    }
  }
  return 1
}

# Place one flop in the row nearest to pin_y, or the next rows out, at the
# first free site counted from start towards the core's middle (step +1 in
# the west strip, -1 in the east strip, where start is the flop's right edge).
proc place_in_strip {inst pin_x pin_y start step} {
  global rows taken strip_reach block
  set master [$inst getMaster]
  set width [$master getWidth]
  set order {}
  foreach entry $rows {
    lassign $entry row rxl ryl rxh ryh
    lappend order [list [expr {abs(($ryl + $ryh) / 2 - $pin_y)}] $entry]
  }
  foreach candidate [lsort -integer -index 0 $order] {
    lassign [lindex $candidate 1] row rxl ryl rxh ryh
    set site [[$row getSite] getWidth]
    set origin_x [$row getOrigin]
    set origin_x [lindex $origin_x 0]
    if {$step > 0} {
      set xl [expr {$origin_x + (($start - $origin_x + $site - 1) / $site) * $site}]
    } else {
      set xl [expr {$origin_x + (($start - $width - $origin_x) / $site) * $site}]
    }
    while {$xl >= $rxl && $xl + $width <= $rxh} {
      set distance [expr {abs($xl - $pin_x) + abs($ryl - $pin_y)}]
      if {$distance > $strip_reach} {
        break
      }
      if {[is_free [$row getName] $xl [expr {$xl + $width}]]} {
        $inst setOrient [$row getOrient]
        $inst setLocation $xl $ryl
        # FIRM is the database's name for DEF's FIXED.
        $inst setPlacementStatus FIRM
        dict lappend taken [$row getName] [list $xl [expr {$xl + $width}]]
        return $distance
      }
      set xl [expr {$xl + $step * $site}]
    }
  }
  utl::error FLW 954 "port_strips.tcl: no free place within reach for [$inst getName]"
}

set placed 0
set worst 0
set seen [dict create]
foreach side {west east} ports [list $west $east] {
  foreach entry $ports {
    lassign $entry bterm pin_x pin_y
    set net [$bterm getNet]
    if {$side == "west"} {
      set found [lsort -unique [registers_from_input $net]]
      set start [expr {[$core xMin] + $strip_gap_w}]
      set step 1
    } else {
      set found [register_to_output $net]
      set start [expr {[$core xMax] - $strip_gap_e}]
      set step -1
    }
    if {[llength $found] != 1} {
      utl::error FLW 952 "port_strips.tcl: [$bterm getName] reaches [llength $found] registers\
        through buffers and inverters, expected one"
    }
    set inst [lindex $found 0]
    if {[dict exists $seen [$inst getName]]} {
      utl::error FLW 953 "port_strips.tcl: [$inst getName] serves both [dict get $seen [$inst getName]]\
        and [$bterm getName]"
    }
    dict set seen [$inst getName] [$bterm getName]
    set distance [place_in_strip $inst $pin_x $pin_y $start $step]
    if {$distance > $worst} {
      set worst $distance
    }
    incr placed
  }
}

utl::info FLW 955 "port_strips.tcl: $placed port registers fixed in the strips,\
  farthest origin [format %.2f [expr {$worst / double($dbu)}]] um from its pin"
