# kivu_doa, functional mode (ps, fF)

# core_clk
create_clock -name core_clk -period 694.444 [get_ports core_clk]
set_clock_uncertainty -setup 20.833 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# cfg_clk
create_clock -name cfg_clk -period 4000 [get_ports cfg_clk]
set_clock_uncertainty -setup 120 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have a typical view only, so their own delays get twice the margin.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram_32x46}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram_32x46}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [get_ports {det_out_* res_out_*}]
set_load 10 [get_ports {cfg_ack cfg_err cfg_rdata* scan_out*}]

# fanout bound
# Repair then builds the scan enable and the wide pipeline selects as buffer
# trees of at most 64 loads a net, the bound the floorplan check holds.
set_max_fanout 64 [current_design]

# scan_en is low in functional operation, and only shift mode times the scan paths
# and the clock gates' test override.
set_case_analysis 0 [get_ports scan_en]

# port budgets against the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]

set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}

# west and east buses
# Neighbouring copies abut, east bus to west bus, and their core_clk pins may
# switch up to 15 ps apart. The east outputs promise no change before 15 ps
# after the mean arrival, which covers that skew, so the west inputs of the
# copy to the east may change from 0 ps after its own mean arrival. Setup
# needs no allowance, because the two budgets leave one 20.8 ps uncertainty
# spare on the joined path.
set_input_delay {*}$core_outside -max 347 [get_ports {det_in_* res_in_*}]
set_input_delay {*}$core_outside -min 0 [get_ports {det_in_* res_in_*}]
set_output_delay {*}$core_outside -max 347 [get_ports {det_out_* res_out_*}]
set_output_delay {*}$core_outside -min -15 [get_ports {det_out_* res_out_*}]

# register port
set_input_delay {*}$cfg_outside -max 1600 [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}]
set_output_delay {*}$cfg_outside -max 1600 [get_ports {cfg_ack cfg_err cfg_rdata*}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {cfg_ack cfg_err cfg_rdata*}]

# resets
set_input_delay {*}$core_outside -max 277.778 [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]
set_input_delay {*}$cfg_outside -max 1600 [get_ports cfg_rst_n]
set_input_delay {*}$cfg_outside -min 0 [get_ports cfg_rst_n]

# scan, chain 15 on cfg_clk
set_input_delay {*}$core_outside -max 277.778 [get_ports [concat scan_en $core_scan_in]]
set_input_delay {*}$core_outside -min 0 [get_ports [concat scan_en $core_scan_in]]
set_output_delay {*}$core_outside -max 277.778 [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
set_input_delay {*}$cfg_outside -max 1600 [get_ports {scan_in[15]}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$cfg_outside -max 1600 [get_ports {scan_out[15]}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {scan_out[15]}]

# crossings
# The clocks are asynchronous. Paths between them are the bridge's request and
# acknowledge synchronisers, the address, data and read data that the handshake
# holds stable, and each reset synchronised into the other domain. They are bounded
# to one core_clk period, so the held words settle before a synchronised request
# or acknowledge uses them. Hold is cut because the two clock trees are not
# balanced against each other.
set_max_delay 694.444 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_max_delay 694.444 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]

# A bound from an input port counts the port's own input delay, so each reset pin
# gets its budget plus one core_clk period to the other domain's synchroniser.
set_max_delay 2294.444 -ignore_clock_latency -from [get_ports cfg_rst_n] -to [get_clocks core_clk]
set_max_delay 972.222 -ignore_clock_latency -from [get_ports core_rst_n] -to [get_clocks cfg_clk]
