# Sign-off configuration of the base revision
include = "signoff/home_buffer.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]
