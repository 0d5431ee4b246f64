# Kivu-DOA hard macro, sign-off configuration
include = "signoff/kivu_doa.limits.toml"
design = "design.json"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["tb/models/fakeram_32x46.sv"]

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
