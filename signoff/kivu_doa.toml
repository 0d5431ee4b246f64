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
