# Haarlem-ALF block sign-off
include = "signoff/haarlem_alf.limits.toml"
design = "design.json"

[files]
synth = "build/haarlem_alf/1_synth/haarlem_alf.v"
def = "build/haarlem_alf/final/haarlem_alf.def"
gds = "build/haarlem_alf/final/haarlem_alf.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SRAM models with plain writes, the same ones our own simulations use
[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the layout flow; the RTL ties scan_out low"
