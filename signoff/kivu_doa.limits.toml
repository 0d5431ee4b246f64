# Kivu-DOA hard macro, the specification's limits
kind = "block"
kit = "asap7"

# ceiling: twice the planned 86,000 placed cells, because synthesis settings alone move the count by half
cells = 172000

# static drop: the macro's share, from its M9 pins, of the 2% per rail that it shares with the SoC's grid
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# estimate for the typical-only SRAM views
[power]
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeram_32x46 = 0.5

# clocks: setup uncertainty 3% of each period, hold 8 ps
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.694444
uncertainty_ns = [0.008, 0.020833]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.12]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# west and east buses, from the mean clock arrival at the port registers
[[timing.port]]
name = ["det_in_*", "res_in_*"]
modes = ["func"]
input_ns = [0.0, 0.347]
driver = "BUFx4_ASAP7_75t_L"

# the east outputs promise no change before 15 ps after the mean arrival, which covers
# the 15 ps allowed between neighbouring copies' core_clk pins for the west inputs' 0 ps
[[timing.port]]
name = ["det_out_*", "res_out_*"]
modes = ["func"]
output_ns = [-0.015, 0.347]
load_ff = 4.0

# register port and every other port: 40% of its clock's period, in both modes
[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# sustained four-target detections, 480,000 a second over four copies at 1.44 GHz
[[goal]]
figure = "bench_detection_cycles"
max = 12000

# one Newton update at most 128/N + 24 cycles for N lanes
[[goal]]
figure = "newton_overhead_cycles"
value = "bench_max_newton_cycles - 128 / bench_lanes"
max = 24

# west-to-east latency of both buses
[[goal]]
figure = "bench_max_feedthrough_cycles"
max = 3

# outline fixed at RTL freeze: 86 width units of 1.728 um, 148.608 x 208.051 um, 1.4 times as tall as wide,
# 62.4% routed utilisation, the nearest to 62% in whole units
[[goal]]
figure = "die_area_um2"
min = 30900
max = 30940
