# Bus output port buffers, before the first repair
#
# The block's constraints assume that a BUFx4_ASAP7_75t_L drives each bus
# input, so an abutted copy's bus output must be driven by that cell. Port
# buffering gives each port the smallest buffer, and repair would size it
# for the block's own 4 fF load. Each bus output's port buffer becomes a
# BUFx4_ASAP7_75t_L here, and it and its pin net are kept from repair.

set block [ord::get_db_block]
set buffer_cell $::env(PORT_OUTPUT_BUFFER)
set buffer_master [[ord::get_db] findMaster $buffer_cell]
if {$buffer_master == "NULL"} {
  utl::error FLW 961 "port_buffers.tcl: no cell $buffer_cell"
}

set swapped 0
foreach bterm [$block getBTerms] {
  if {![string match {det_out_*} [$bterm getName]] && ![string match {res_out_*} [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver == "NULL" || ![regexp {^(BUFx|HB[0-9]x)} [[$driver getMaster] getName]]} {
    utl::error FLW 962 "port_buffers.tcl: [$bterm getName] has no port buffer"
  }
  if {[llength [$net getITerms]] != 1} {
    utl::error FLW 963 "port_buffers.tcl: [$bterm getName] drives cells inside the block"
  }
  if {[[$driver getMaster] getName] != $buffer_cell} {
    $driver swapMaster $buffer_master
  }
  $driver setDoNotTouch 1
  $net setDoNotTouch 1
  incr swapped
}
if {$swapped == 0} {
  utl::error FLW 964 "port_buffers.tcl: no bus output found"
}
utl::info FLW 965 "port_buffers.tcl: $swapped bus outputs driven by $buffer_cell, kept from repair"
