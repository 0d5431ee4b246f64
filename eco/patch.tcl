# Release 1.3 layout patch: gates on the released D nets of drop_count,
# newton_max and the ID bits, placed beside their loads on the routed layout
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_START_DEF)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(PLATFORM_DIR)/fastroute.tcl

set block [ord::get_db_block]
set ::eco_block $block
set ::eco_cells {}
set ::eco_nets {}
set ::eco_touched {}
set ::eco_released_d {}

# queries
# Every object is found from a released register or net name. A name that
# matches no instance, or more than one, stops the run.
proc register {name} {
  set found {}
  foreach candidate [lsort -unique [list $name [string map {[ \\[ ] \\]} $name]]] {
    set inst [$::eco_block findInst $candidate]
    if {$inst != "NULL"} {
      lappend found $inst
    }
  }
  set found [lsort -unique $found]
  if {[llength $found] != 1} {
    error "ECO: register $name matches [llength $found] instances"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm == "NULL" || [$iterm getNet] == "NULL"} {
    error "ECO: [$inst getName]/$pin has no net"
  }
  return [$iterm getNet]
}

proc net_driver {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  if {[llength $drivers] != 1} {
    error "ECO: net [$net getName] has [llength $drivers] drivers"
  }
  return [lindex $drivers 0]
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A register output may have been buffered by repair. The copy whose driver
# lies nearest the new gate is taken, through buffers only, so the polarity
# is kept and no long wire is added to the register's own net.
proc nearest_copy {net x y} {
  set best $net
  set best_distance 1e12
  set queue [list $net]
  while {[llength $queue] > 0} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set driver [[net_driver $current] getInst]
    lassign [location $driver] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance < $best_distance} {
      set best $current
      set best_distance $distance
    }
    foreach iterm [$current getITerms] {
      set load [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$load getMaster] getName]]} {
        lappend queue [pin_net $load Y]
      }
    }
  }
  return $best
}

# new cells
# A cell is set at the centre of its anchors and legalised later. Nets are
# created for outputs; every net that gains or loses a pin is listed.
proc add_cell {master name anchors inputs output} {
  set cell_master [[ord::get_db] findMaster $master]
  if {$cell_master == "NULL"} {
    error "ECO: no master $master"
  }
  set inst [odb::dbInst_create $::eco_block $cell_master eco_$name]
  set xs 0
  set ys 0
  foreach anchor $anchors {
    lassign [location $anchor] x y
    set xs [expr {$xs + $x}]
    set ys [expr {$ys + $y}]
  }
  set count [llength $anchors]
  $inst setLocation [expr {$xs / $count}] [expr {$ys / $count}]
  $inst setPlacementStatus PLACED
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect $net
    lappend ::eco_touched $net
  }
  if {$output != ""} {
    set net [odb::dbNet_create $::eco_block eco_net_$output]
    [$inst findITerm Y] connect $net
    lappend ::eco_nets $net
    lappend ::eco_touched $net
  }
  lappend ::eco_cells $inst
  return $inst
}

proc output_net {inst} {
  return [[$inst findITerm Y] getNet]
}

# A source more than 25 um from the new gate gets a buffer beside its
# driver, so that the long wire loads the buffer and not a register output
# on a timed path (angle_done lost 20 ps of setup without one).
proc source_net {net x y name} {
  set copy [nearest_copy $net $x $y]
  set driver [[net_driver $copy] getInst]
  lassign [location $driver] dx dy
  if {abs($dx - $x) + abs($dy - $y) <= 25000} {
    return $copy
  }
  set buffer [add_cell BUFx2_ASAP7_75t_L ${name}_copy [list $driver] [list A $copy] ${name}_copy]
  return [output_net $buffer]
}

# A gate on a register's D net: the released net keeps its driver and
# feeds the gate, and the gate drives the register's D pin.
proc gate_d_net {register master name inputs} {
  set d_pin [$register findITerm D]
  set released [$d_pin getNet]
  set gate [add_cell $master $name [list $register] $inputs ${name}_d]
  $d_pin disconnect
  $d_pin connect [output_net $gate]
  lappend ::eco_touched $released
  lappend ::eco_released_d $released
  return $gate
}

proc released_d {register} {
  return [pin_net $register D]
}

# The registers store their true value, so QN is the complement.
proc qn {register} {
  return [pin_net $register QN]
}

# Incremental routing is opened before the edits.
global_route -start_incremental

# released registers
for {set bit 0} {$bit < 8} {incr bit} {
  set index($bit) [register bridge_core.access_index\[$bit\]\$_DFFE_PP_]
}
set access_we [register bridge_core.access_we\$_DFFE_PP_]
set bridge_state0 [register bridge_core.state\[0\]\$_SDFFE_PP0P_]
set bridge_state1 [register bridge_core.state\[1\]\$_SDFFE_PP0P_]
set drop [register det_buffer.drop\$_SDFF_PP0_]
set angle_done [register engine.u_newton.angle_done\$_SDFF_PP0_]
set core_reset [register core_reset_sync.level\[1\]\$_DFF_P_]
set cfg_reset [register cfg_reset_sync.level\[1\]\$_DFF_P_]
for {set bit 0} {$bit < 32} {incr bit} {
  set drop_count($bit) [register bridge_core.drop_count\[$bit\]\$_SDFFE_PP0P_]
}
for {set bit 0} {$bit < 16} {incr bit} {
  set newton_max($bit) [register engine.u_sequencer.newton_max\[$bit\]\$_SDFFE_PP0P_]
}
for {set bit 0} {$bit < 14} {incr bit} {
  set word($bit) [register reg_port.word\[$bit\]\$_DFF_P_]
}
set write [register reg_port.write\$_DFF_P_]
set request [register reg_port.request\$_DFF_P_]
set armed [register reg_port.armed\$_DFFE_PP_]
set port_state0 [register reg_port.state\[0\]\$_DFFE_PP_]
set port_state1 [register reg_port.state\[1\]\$_DFFE_PP_]
set rdata16 [register reg_port.cfg_rdata\[16\]\$_DFFE_PP_]
set rdata17 [register reg_port.cfg_rdata\[17\]\$_DFFE_PP_]

# newton_max select
# The released D driver of each newton_max bit is an AO32 with two pins tied
# that selects newton_cycles or the register's own value. Its select and the
# select's complement are nets shared by all 16 drivers. The shared net that
# pairs with the register's own value (its QN through an inverter) is the
# complement, and the other is the select.
set drivers {}
for {set bit 0} {$bit < 16} {incr bit} {
  set driver [[net_driver [released_d $newton_max($bit)]] getInst]
  if {![string match AO32x* [[$driver getMaster] getName]]} {
    error "ECO: newton_max\[$bit\] D driver is [[$driver getMaster] getName], not AO32"
  }
  set pins($bit) {}
  foreach pin {A1 A2 A3 B1 B2} {
    lappend pins($bit) [[pin_net $driver $pin] getName]
  }
  lappend drivers $driver
}
set common [lsort -unique $pins(0)]
for {set bit 1} {$bit < 16} {incr bit} {
  set shared {}
  foreach name $common {
    if {[lsearch -exact $pins($bit) $name] >= 0} {
      lappend shared $name
    }
  }
  set common $shared
}
if {[llength $common] != 2} {
  error "ECO: newton_max D drivers share [llength $common] nets, not a select and its complement"
}
set select_names {}
set complement_names {}
for {set bit 0} {$bit < 16} {incr bit} {
  lassign $pins($bit) a1 a2 a3 b1 b2
  if {$a2 ne $a3} {
    error "ECO: newton_max\[$bit\] D driver has A2 and A3 apart"
  }
  set own_true {}
  foreach iterm [[qn $newton_max($bit)] getITerms] {
    set load [$iterm getInst]
    if {[$iterm isInputSignal] && [string match INV* [[$load getMaster] getName]]} {
      lappend own_true [[pin_net $load Y] getName]
    }
  }
  foreach {shared value} [list $a1 $a2 $b1 $b2 $b2 $b1] {
    if {[lsearch -exact $common $shared] < 0 || [lsearch -exact $common $value] >= 0} {
      continue
    }
    if {[lsearch -exact $own_true $value] >= 0} {
      lappend complement_names $shared
    } else {
      lappend select_names $shared
    }
  }
}
set select_names [lsort -unique $select_names]
set complement_names [lsort -unique $complement_names]
if {[llength $select_names] != 1 || [llength $complement_names] != 1 || $select_names eq $complement_names} {
  error "ECO: newton_max select ($select_names) and complement ($complement_names) are not one net each"
}
set newton_select [$block findNet $select_names]
set newton_complement [$block findNet $complement_names]
puts "ECO: newton_max select is net $select_names, its complement $complement_names"

# A shared net moves to the new gate's output at every D driver's pin, and
# keeps its own driver, which then feeds the new gate alone.
proc move_loads {net drivers gate} {
  set moved [output_net $gate]
  foreach driver $drivers {
    foreach iterm [$driver getITerms] {
      if {[$iterm getNet] eq $net && [$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $moved
      }
    }
  }
  lappend ::eco_touched $net
  lappend ::eco_released_d $net
}

# read strobes
# EXECUTE is state 01 and the index 0x44 or 0x45 (bits 7:1 0100010), from
# the QN pins of the access registers.
set strobe_anchors [list $index(2) $index(6) $bridge_state0 $access_we]
lassign [location $index(2)] ax ay
set decode_select [add_cell NOR3x1_ASAP7_75t_L decode_select $strobe_anchors \
  [list A [source_net [qn $index(6)] $ax $ay index_6] B [source_net [qn $index(2)] $ax $ay index_2] \
  C [source_net [qn $bridge_state0] $ax $ay bridge_state0]] decode_select]
set decode_high [add_cell AND4x1_ASAP7_75t_L decode_high $strobe_anchors \
  [list A [source_net [qn $index(7)] $ax $ay index_7] B [source_net [qn $index(5)] $ax $ay index_5] \
  C [source_net [qn $index(4)] $ax $ay index_4] D [source_net [qn $index(3)] $ax $ay index_3]] decode_high]
set decode_low [add_cell AND4x1_ASAP7_75t_L decode_low $strobe_anchors \
  [list A [source_net [qn $index(1)] $ax $ay index_1] B [source_net [qn $bridge_state1] $ax $ay bridge_state1] \
  C [source_net [qn $access_we] $ax $ay access_we] D [output_net $decode_select]] decode_low]
set statistics_read [add_cell AND2x2_ASAP7_75t_L statistics_read $strobe_anchors \
  [list A [output_net $decode_high] B [output_net $decode_low]] statistics_read]
set index0_n [source_net [qn $index(0)] $ax $ay index_0]
set index0 [add_cell INVx1_ASAP7_75t_L index0 $strobe_anchors [list A $index0_n] index0]

# DROP_COUNT
# Bit 0 takes the drop of the read's own cycle, unless the core is in reset.
lassign [location $drop_count(0)] dx dy
set drop_clear [add_cell AND2x2_ASAP7_75t_L drop_clear [list $drop_count(0) $index(0)] \
  [list A [output_net $statistics_read] B $index0_n] drop_clear]
set drop_clear_n [add_cell NAND2x2_ASAP7_75t_L drop_clear_n [list $drop_count(0) $index(0)] \
  [list A [output_net $statistics_read] B $index0_n] drop_clear_n]
set drop_kept [add_cell NOR2x1_ASAP7_75t_L drop_kept [list $drop_count(0)] \
  [list A [source_net [qn $drop] $dx $dy drop] B [source_net [qn $core_reset] $dx $dy core_reset]] drop_kept]
gate_d_net $drop_count(0) AO22x1_ASAP7_75t_L drop_count_0 \
  [list A1 [output_net $drop_clear] A2 [output_net $drop_kept] \
  B1 [output_net $drop_clear_n] B2 [released_d $drop_count(0)]]
for {set bit 1} {$bit < 32} {incr bit} {
  gate_d_net $drop_count($bit) AND2x2_ASAP7_75t_L drop_count_$bit \
    [list A [released_d $drop_count($bit)] B [output_net $drop_clear_n]]
}

# NEWTON_MAX
# On a clearing read the select takes the update that ends in that cycle
# (angle_done out of reset) and the complement falls, so the register loads
# newton_cycles or zero. Gating the two shared select nets leaves the late
# compare path as fast as before, where a gate on each D net cost it 9 ps.
set newton_anchors $drivers
set newton_clear_n [add_cell NAND2x2_ASAP7_75t_L newton_clear_n $strobe_anchors \
  [list A [output_net $statistics_read] B [output_net $index0]] newton_clear_n]
set newton_clear_local [add_cell BUFx4_ASAP7_75t_L newton_clear_local $newton_anchors \
  [list A [output_net $newton_clear_n]] newton_clear_local]
lassign [location [lindex $drivers 8]] nx ny
set newton_take [add_cell NOR3x1_ASAP7_75t_L newton_take $newton_anchors \
  [list A [output_net $newton_clear_local] B [source_net [qn $angle_done] $nx $ny angle_done] \
  C [source_net [qn $core_reset] $nx $ny core_reset_newton]] newton_take]
set select_gate [add_cell AO21x2_ASAP7_75t_SL newton_select $newton_anchors \
  [list A1 $newton_select A2 [output_net $newton_clear_local] B [output_net $newton_take]] newton_select]
move_loads $newton_select $drivers $select_gate
set complement_gate [add_cell AND2x4_ASAP7_75t_SL newton_complement $newton_anchors \
  [list A $newton_complement B [output_net $newton_clear_local]] newton_complement]
move_loads $newton_complement $drivers $complement_gate

# ID version 0x0002
# An ID read is loaded in IDLE with the request armed, no write and the
# word address 0, out of cfg reset. Bit 16 is then forced low and bit 17 high.
set id_anchors [list $rdata16 $rdata17]
lassign [location $rdata16] ix iy
set id_words_low [add_cell AND4x1_ASAP7_75t_L id_words_low $id_anchors \
  [list A [source_net [qn $word(0)] $ix $iy word_0] B [source_net [qn $word(1)] $ix $iy word_1] \
  C [source_net [qn $word(2)] $ix $iy word_2] D [source_net [qn $word(3)] $ix $iy word_3]] id_words_low]
set id_words_middle [add_cell AND4x1_ASAP7_75t_L id_words_middle $id_anchors \
  [list A [source_net [qn $word(4)] $ix $iy word_4] B [source_net [qn $word(5)] $ix $iy word_5] \
  C [source_net [qn $word(6)] $ix $iy word_6] D [source_net [qn $word(7)] $ix $iy word_7]] id_words_middle]
set id_words_high [add_cell AND4x1_ASAP7_75t_L id_words_high $id_anchors \
  [list A [source_net [qn $word(8)] $ix $iy word_8] B [source_net [qn $word(9)] $ix $iy word_9] \
  C [source_net [qn $word(10)] $ix $iy word_10] D [source_net [qn $word(11)] $ix $iy word_11]] id_words_high]
set id_words_top [add_cell AND4x1_ASAP7_75t_L id_words_top $id_anchors \
  [list A [source_net [qn $word(12)] $ix $iy word_12] B [source_net [qn $word(13)] $ix $iy word_13] \
  C [source_net [qn $write] $ix $iy write] D [source_net [qn $port_state0] $ix $iy port_state0]] id_words_top]
set id_request [add_cell NOR3x1_ASAP7_75t_L id_request $id_anchors \
  [list A [source_net [qn $request] $ix $iy request] B [source_net [qn $armed] $ix $iy armed] \
  C [source_net [qn $cfg_reset] $ix $iy cfg_reset]] id_request]
set id_idle [add_cell AND3x1_ASAP7_75t_L id_idle $id_anchors \
  [list A [source_net [qn $port_state1] $ix $iy port_state1] B [output_net $id_request] \
  C [output_net $id_words_top]] id_idle]
set id_load [add_cell AND4x1_ASAP7_75t_L id_load $id_anchors \
  [list A [output_net $id_words_low] B [output_net $id_words_middle] \
  C [output_net $id_words_high] D [output_net $id_idle]] id_load]
set id_load_n [add_cell INVx1_ASAP7_75t_L id_load_n $id_anchors [list A [output_net $id_load]] id_load_n]
gate_d_net $rdata16 AND2x2_ASAP7_75t_L id_bit16 [list A [released_d $rdata16] B [output_net $id_load_n]]
gate_d_net $rdata17 OR2x2_ASAP7_75t_L id_bit17 [list A [released_d $rdata17] B [output_net $id_load]]

add_global_connection -net VDD -inst_pattern {^eco_.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {^eco_.*} -pin_pattern {^VSS$} -ground
global_connect
puts "ECO: [llength $::eco_cells] cells and [llength $::eco_nets] nets added"

# placement
# Fillers give way, every start cell is locked while the new ones are
# legalised, and the fill is laid again.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $::eco_cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
filler_placement $::env(FILL_CELLS)
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose
foreach inst $::eco_cells {
  lassign [location $inst] x y
  puts "ECO: cell [$inst getName] [[$inst getMaster] getName] at [expr {$x / 1000.0}] [expr {$y / 1000.0}]"
}

# routing
# The released D nets lost their register pin, so their old wires go. Nets
# that only gained a pin keep their wires and are extended.
foreach net $::eco_released_d {
  odb::dbWire_destroy [$net getWire]
}
global_route -end_incremental

set touched [lsort -unique $::eco_touched]
set listing [open $::env(ECO_NETS_FILE) w]
foreach net $touched {
  puts $listing [$net getName]
}
close $listing
puts "ECO: [llength $touched] nets touched, [llength $::eco_released_d] released nets rerouted"

orfs_write_db $::env(RESULTS_DIR)/5_1_eco_patch.odb
