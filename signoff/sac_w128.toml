include = ["signoff/sac_w128.limits.toml", "signoff/sac_logic.toml", "signoff/sac_common.toml"]
name = "sac-w128"
design = "design_w128.json"

# The derivative at 1 GHz: both modes read the core clock period of 1000 ps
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

# The derivative's SRAM, one in each bank
[[macro]]
name = "fakeram_256x128"
model = ["tb/cells/fakeram_256x128.sv"]

[files]
synth = "build/w128/synth/sac.v"
def = "build/w128/pnr/final.def"
gds = "build/w128/gds/sac.gds"

# Faults of the own checks, each planted from a bad input of tests/cases. The copy keeps the work
# tree's file dates, so a command names its target's built prerequisites with make -o, because a flow
# script changed since the last layout would otherwise rebuild it. The copy also leaves out large
# built files, so needs lists those that a fault reads.

# Floorplan check
[[fault]]
name = "floorplan_w128_sram_r0"
build = "make VARIANT=w128 edit-db DB_EDIT=tests/cases/floorplan_w128_sram_r0.tcl EDIT_DB=build/w128/pnr/7_repair.odb"
command = "make VARIANT=w128 check_floorplan -o build/w128/pnr/7_repair.odb -o build/w128/pnr/1_floorplan.odb"
says = "FAIL  bank 1 orientation:"
needs = ["build/w128/pnr/7_repair.odb", "build/w128/pnr/1_floorplan.def"]

# Abstract pins against the base's
[[fault]]
name = "abstract_pin_moved"
build = "sed -i -f tests/cases/abstract_pin_moved.sed build/w128/views/sac.lef"
command = "make VARIANT=w128 check-abstract-pins -o build/w128/views/sac.lef"
says = "FAIL  pin ms_fill_valid:"
needs = ["build/w128/views/sac.lef", "build/views/sac.lef"]
