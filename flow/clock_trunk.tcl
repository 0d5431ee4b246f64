# Clock entry and trunk
# core_clk enters at the middle of the north edge. One strong buffer at the
# centre of the core is the root of the distribution, so the tree grows out
# from the middle of the block and the SRAM gates and lanes see equal wire
# to it. The tree builder then buffers the wire from the pin to this root.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]

set trunk [insert_buffer -net core_clk -buffer_cell $::env(CLOCK_TRUNK_CELL) \
  -location [list $centre_x $centre_y] -buffer_name core_clk_trunk -net_name core_clk_root]
set_dont_touch $trunk
utl::info FLW 931 "clock_trunk.tcl: core_clk root [get_full_name $trunk] at $centre_x $centre_y"
