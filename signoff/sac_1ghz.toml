include = ["signoff/sac_1ghz.limits.toml", "signoff/sac_logic.toml", "signoff/sac_common.toml"]
name = "sac-1ghz"
design = "design_1ghz.json"

# The 1 GHz grade of the same layout: both modes read the core clock period of 1000 ps
[[mode]]
name = "func"
sdc = ["constraints/sac_func.sdc"]
vars = { SAC_CLK_PERIOD = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/sac_shift.sdc"]
vars = { SAC_CLK_PERIOD = "1000" }

# Power of the workload run with the core clock at the grade's period
[power]
workload = "test=workload +period_ns=1.000"

# The base's SRAM, two in each bank
[[macro]]
name = "fakeram_256x64"
model = ["tb/cells/fakeram_256x64.sv"]

[files]
synth = "build/synth/sac.v"
def = "build/pnr/final.def"
gds = "build/gds/sac.gds"

# Faults of the own checks at this grade: the timing models checked against the routed block at 1000 ps.
# The cell-list, floorplan, scan, reset and abstract checks do not depend on the grade, and their faults
# stand in signoff/sac.toml. The copy keeps the work tree's file dates, so a command names its target's
# built prerequisites with make -o, and needs lists the large built files that it reads.
[[fault]]
name = "model_hold_scaled_slow_1ghz"
build = "sed -i -f tests/cases/model_hold_scaled.sed build/views/sac_slow.lib"
command = "make check-model-slow VIEW_CHECK_PERIOD=1000 -o build/views/sac_slow.lib -o build/pnr/final.odb -o build/pnr/final.spef"
says = "model check, slow corner: FAIL"
needs = ["build/views/sac_slow.lib", "build/pnr/final.odb", "build/pnr/final.spef"]

[[fault]]
name = "model_hold_scaled_fast_1ghz"
build = "sed -i -f tests/cases/model_hold_scaled.sed build/views/sac_fast.lib"
command = "make check-model-fast VIEW_CHECK_PERIOD=1000 -o build/views/sac_fast.lib -o build/views/sac_slow.lib -o build/pnr/final.odb -o build/pnr/final.spef"
says = "model check, fast corner: FAIL"
needs = ["build/views/sac_fast.lib", "build/views/sac_slow.lib", "build/pnr/final.odb", "build/pnr/final.spef"]
