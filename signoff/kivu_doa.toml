# Kivu-DOA hard macro, sign-off configuration
include = "signoff/kivu_doa.limits.toml"
design = "design.json"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["tb/models/fakeram_32x46.sv"]

# Registers are 32 bits wide and the port carries byte addresses, so the two
# low address bits select nothing and are ignored.
[[allow]]
what = "unread_input"
names = ["cfg_addr[0]", "cfg_addr[1]"]
reason = "byte address of 32-bit registers; bits 1 and 0 are ignored by the interface's definition"

# Scan flops replace the plain ones after the floorplan, and the chains are
# stitched after placement, so the layout is compared with scan held off.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the 16 chains stitched after placement"

# Hand-off views, committed from make views on the layout.
[[rebuilt]]
committed = "views/kivu_doa.lef"
built = "build/views/kivu_doa.lef"

[[rebuilt]]
committed = "views/kivu_doa_SS.lib"
built = "build/views/kivu_doa_SS.lib"

[[rebuilt]]
committed = "views/kivu_doa_TT.lib"
built = "build/views/kivu_doa_TT.lib"

[[rebuilt]]
committed = "views/kivu_doa_FF.lib"
built = "build/views/kivu_doa_FF.lib"

# Power of the sustained workload at TT, with the clock gated by register
# group: the specification's target for this release
[[goal]]
figure = "power_mw"
max = 68

# Synthesis recodes the lane multiplier's sign words (high and low, which
# the netlist holds as select_negative) and merges the Newton unit's partial
# sums, squares and magnitudes, so sign-off's rtl check finds no partner for
# 742 of these registers and no next state to compare. The patterns name the
# ten register arrays that hold them (761 registers, 19 of which the check
# pairs). make equiv-routed proves the routed netlist equal to the RTL in
# full, and what these registers feed rests on the check's random runs.
[[retimed]]
registers = [
  "engine.g_lane*.u_lane.u_product.g_conjugate.high*",
  "engine.g_lane*.u_lane.u_product.g_conjugate.low*",
  "engine.u_newton.full_cross*",
  "engine.u_newton.full_magnitude*",
  "engine.u_newton.full_negative",
  "engine.u_newton.full_square*",
  "engine.u_newton.magnitude_or*",
  "engine.u_newton.sum_total_c*",
  "engine.u_newton.sum_total_m1*",
  "engine.u_newton.sum_total_m2*",
]
reason = "synthesis recodes the multiplier's sign words and merges the Newton unit's partial sums, so the rtl check pairs no partner for them; make equiv-routed proves the routed netlist equal to the RTL"

[files]
synth = "build/synth/kivu_doa.v"
def = "build/layout/final.def"
gds = "build/layout/final.gds"

[[mode]]
name = "func"
sdc = "constraints/kivu_doa_func.sdc"

[[mode]]
name = "shift"
sdc = "constraints/kivu_doa_shift.sdc"

# crossings between core_clk and cfg_clk: the bridge and the resets
[[crossing]]
scheme = "synchroniser"
from = ["reg_port.bridge_req"]
reason = "bridge request, a level held until the acknowledge is seen, into two core_clk flops"

[[crossing]]
scheme = "synchroniser"
from = ["bridge_core.bridge_ack"]
reason = "bridge acknowledge, a level held until the request falls, into two cfg_clk flops"

[[crossing]]
scheme = "qualified"
from = ["reg_port.bridge_we", "reg_port.bridge_index", "reg_port.bridge_wdata"]
reason = "access held stable from before the request rises until the acknowledge is seen; the core takes it only after its synchronised request"

[[crossing]]
scheme = "qualified"
from = ["bridge_core.bridge_err", "bridge_core.bridge_rdata"]
reason = "answer held stable from before the acknowledge rises until the request falls; the cfg side takes it only after its synchronised acknowledge"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "cfg_rst_n"]
reason = "reset pins, each into a two-flop synchroniser in its own domain and in the other"

# A clear that wins over a drop in the same cycle loses the drop, which only
# the cycle-exact unit test of the bridge can see.
[[fault]]
name = "clear_wins_over_drop"
patch = "tests/faults/clear_wins.patch"
command = "make test-clear-units"
says = "FAIL bridge seed 1: drop in the sampling cycle"
