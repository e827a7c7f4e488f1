include = "signoff/sac.limits.toml"
design = "design.json"

[files]
synth = "build/synth/sac.v"
def = "build/pnr/final.def"
gds = "build/gds/sac.gds"

[[mode]]
name = "func"
sdc = ["constraints/sac_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sac_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/cells/fakeram_256x64.sv"]
