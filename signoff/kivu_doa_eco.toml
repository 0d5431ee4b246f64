# Kivu-DOA hard macro, release 1.3 as an ECO: the clear-on-read change as a
# patch on release 1.2's routed layout. This configuration, eco/ and
# tools/eco.mk run at commit b9de660, where rtl/ is release 1.2 and the
# Makefile includes them. The build and CI here do not read them.
include = "signoff/kivu_doa.limits.toml"
name = "kivu_doa-eco"
design = "eco/design.json"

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

# Hand-off views of release 1.3, from make eco-views on the patched layout.
# The abstract must equal release 1.2's byte for byte.
[[rebuilt]]
committed = "views/kivu_doa.lef"
built = "build/eco/views/kivu_doa.lef"

[[rebuilt]]
committed = "views/kivu_doa_SS.lib"
built = "build/eco/views/kivu_doa_SS.lib"

[[rebuilt]]
committed = "views/kivu_doa_TT.lib"
built = "build/eco/views/kivu_doa_TT.lib"

[[rebuilt]]
committed = "views/kivu_doa_FF.lib"
built = "build/eco/views/kivu_doa_FF.lib"

# Power of the sustained workload at TT, with the clock gated by register
# group: the specification's target for this release
[[goal]]
figure = "power_mw"
max = 68

# Against the patched RTL, sign-off's rtl check pairs no partner for the
# lane multiplier's sign registers, which synthesis recodes (select_negative
# for the RTL's high and low words), nor for the Newton unit's partial sums
# that it merges, and then finds 742 next states apart although every output
# is proved equal. The equivalence checker proves the patched layout's
# netlist equal to the patched RTL in full (make eco-equiv), so these
# registers are listed and what they feed rests on the check's random runs.
[[retimed]]
registers = ["engine.g_lane*.u_lane.u_product.*", "engine.u_newton.*"]
reason = "synthesis recodes the multiplier's sign registers and merges the Newton unit's partial sums; make eco-equiv proves the routed netlist equal to the patched RTL"

# The resynthesised patched RTL stands for synthesis, and the layout is the
# patch on release 1.2's routed layout.
[files]
synth = "build/eco/synth/kivu_doa.v"
def = "build/eco/layout/final.def"
gds = "build/eco/layout/final.gds"

# Only the patch may differ from release 1.2's routed DEF.
[frozen]
start = "build/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["M7", "V7", "M8", "V8", "M9"]

# The patch adds 61 cells (eco/patch.tcl) and moves, removes or resizes none.
# It touches 132 nets, the 61 new ones and 71 released ones that gain or lose
# a pin. The router may move a few neighbours to make way (one on run eco-l1).
[[goal]]
figure = "cells_added"
max = 61

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 140

# A clear that wins over a drop in the same cycle loses the drop, which only
# the cycle-exact unit test of the bridge can see.
[[fault]]
name = "clear_wins_over_drop"
patch = "tests/faults/eco_clear_wins.patch"
build = "make eco-rtl"
command = "make test-eco-units"
says = "FAIL bridge seed 1: drop in the sampling cycle"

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
