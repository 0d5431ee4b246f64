# Stitch the scan chains by location after global placement

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count $::env(SCAN_CHAINS)
set cfg_chain $::env(SCAN_CFG_CHAIN)
set core_chains [expr {$chain_count - 1}]
set ::asynchronous_ports {core_rst_n cfg_rst_n}

proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] == "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  return [list none {}]
}

proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] != "NULL"} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc is_register {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match SDFH* $master] || [string match DFF* $master]
    || [[$inst getMaster] isBlock]}]
}

# clock root of a clock pin, through clock gates, buffers and inverters
proc clock_root {iterm} {
  global clock_root_of
  set net [$iterm getNet]
  if {$net == "NULL"} {
    return ""
  }
  set net_name [$net getName]
  if {[info exists clock_root_of($net_name)]} {
    return $clock_root_of($net_name)
  }
  lassign [net_driver $net] kind driver
  set root ""
  if {$kind == "port"} {
    set root $driver
  } elseif {$kind == "pin"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set root [clock_root [$inst findITerm CLK]]
    } else {
      set inputs [signal_inputs $inst]
      if {[llength $inputs] == 1} {
        set root [clock_root [lindex $inputs 0]]
      }
    }
  }
  set clock_root_of($net_name) $root
  return $root
}

proc register_clock {inst} {
  if {[[$inst getMaster] isBlock]} {
    return [clock_root [$inst findITerm clk]]
  }
  return [clock_root [$inst findITerm CLK]]
}

# A flop that captures from another clock or from a reset pin is a
# synchroniser's first stage, or as good as one for the chain's end.
proc captures_across {inst clock} {
  global asynchronous_ports
  set pending [list [[$inst findITerm D] getNet]]
  set seen [dict create]
  while {$pending != {}} {
    set pending [lassign $pending net]
    if {$net == "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    if {[dict size $seen] > 4000} {
      return 1
    }
    lassign [net_driver $net] kind driver
    if {$kind == "port"} {
      if {[lsearch -exact $asynchronous_ports $driver] >= 0} {
        return 1
      }
      continue
    }
    if {$kind != "pin"} {
      continue
    }
    set source [$driver getInst]
    if {[is_register $source]} {
      if {[register_clock $source] != $clock} {
        return 1
      }
      continue
    }
    foreach input [signal_inputs $source] {
      lappend pending [$input getNet]
    }
  }
  return 0
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# scan flops by clock
set core_flops {}
set cfg_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [register_clock $inst]
  lassign [centre $inst] x y
  switch -- $clock {
    core_clk { lappend core_flops [list $inst $x $y] }
    cfg_clk { lappend cfg_flops [list $inst $x $y] }
    default {
      utl::error FLW 941 "scan_stitch.tcl: [$inst getName] is clocked from '$clock'"
    }
  }
}
if {[llength $core_flops] < $core_chains || $cfg_flops == {}} {
  utl::error FLW 942 "scan_stitch.tcl: [llength $core_flops] core_clk and [llength $cfg_flops] cfg_clk flops"
}

# core_clk chains
# Equal counts of flops in vertical strips west to east. Each chain runs
# down the west half of its strip and back up the east half, so both ends
# are near the north edge where its scan pins are.
set chains [dict create]
set by_x [lsort -integer -index 1 $core_flops]
set total [llength $by_x]
set start 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set end [expr {($chain + 1) * $total / $core_chains}]
  set strip [lrange $by_x $start [expr {$end - 1}]]
  set half [expr {[llength $strip] / 2}]
  set down [lsort -integer -decreasing -index 2 [lrange $strip 0 [expr {$half - 1}]]]
  set up [lsort -integer -index 2 [lrange $strip $half end]]
  dict set chains $chain [concat $down $up]
  set start $end
}

# cfg_clk chain, nearest neighbour from its scan input
set pin_box [[lindex [[$block findBTerm "scan_in\[$cfg_chain\]"] getBPins] 0] getBBox]
set x [$pin_box xMin]
set y [$pin_box yMin]
set left $cfg_flops
set order {}
while {$left != {}} {
  set best 0
  set best_distance -1
  set index 0
  foreach entry $left {
    set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  set entry [lindex $left $best]
  lappend order $entry
  set left [lreplace $left $best $best]
  lassign $entry -> x y
}
dict set chains $cfg_chain $order

# no chain ends on a first stage
dict for {chain members} $chains {
  set clock [expr {$chain == $cfg_chain ? "cfg_clk" : "core_clk"}]
  set last [expr {[llength $members] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![captures_across [lindex $members $index 0] $clock]} {
      break
    }
  }
  if {$index < 0} {
    utl::error FLW 943 "scan_stitch.tcl: chain $chain has only first stages"
  }
  if {$index != $last} {
    set tail [lindex $members $index]
    set members [lreplace $members $index $index]
    lappend members $tail
    dict set chains $chain $members
  }
}

# wiring
set buffer_master [$db findMaster $::env(SCAN_OUT_BUFFER)]
set net_count 0
dict for {chain members} $chains {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous == "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  foreach entry $members {
    set inst [lindex $entry 0]
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous == "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_${chain}_[incr net_count]"]
      $output connect $previous
    }
  }

  # The RTL ties scan_out low. The chain's last flop drives it through a buffer instead.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set out_net [$scan_out getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie [$iterm getInst]
      $iterm disconnect
      set used 0
      foreach other [$tie getITerms] {
        if {[$other isOutputSignal] && [$other getNet] != "NULL"} {
          set used 1
        }
      }
      if {!$used} {
        odb::dbInst_destroy $tie
      }
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  lassign [lindex $members end] -> x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  utl::info FLW 944 "scan_stitch.tcl: chain $chain holds [llength $members] flops"
}
