include = ["signoff/sac.limits.toml", "signoff/sac_logic.toml", "signoff/sac_common.toml"]
design = "design.json"

# The 900 MHz grade: both modes read the core clock period of 1111 ps
[[mode]]
name = "func"
sdc = ["constraints/sac_func.sdc"]
vars = { SAC_CLK_PERIOD = "1111" }

[[mode]]
name = "shift"
sdc = ["constraints/sac_shift.sdc"]
vars = { SAC_CLK_PERIOD = "1111" }

# The base's SRAM, two in each bank
[[macro]]
name = "fakeram_256x64"
model = ["tb/cells/fakeram_256x64.sv"]

[files]
synth = "build/synth/sac.v"
def = "build/pnr/final.def"
gds = "build/gds/sac.gds"

# Faults of the own checks, each planted from a bad input of tests/cases. The copy keeps the work
# tree's file dates, so a command names its target's built prerequisites with make -o, because a flow
# script changed since the last layout would otherwise rebuild it. The copy also leaves out large
# built files, so needs lists those that a fault reads.

# Cell-list check
[[fault]]
name = "cells_unapproved"
build = "cp --remove-destination tests/cases/cells_unapproved.v build/synth/sac.v"
command = "make check-cells CELL_STAGES=final"
says = "check_cells: FAIL 2 instances outside the approved list"
needs = ["build/synth/sac.v", "build/pnr/final.def"]

[[fault]]
name = "cells_slvt_share"
build = "cp --remove-destination tests/cases/cells_slvt_share.v build/synth/sac.v"
command = "make check-cells CELL_STAGES=final"
says = "check_cells: FAIL SLVT share 50.00% is over 32%"
needs = ["build/synth/sac.v", "build/pnr/final.def"]

# Floorplan check
[[fault]]
name = "floorplan_pin_east"
build = "make edit-db DB_EDIT=tests/cases/floorplan_pin_east.tcl EDIT_DB=build/pnr/7_repair.odb"
command = "make check_floorplan -o build/pnr/7_repair.odb -o build/pnr/1_floorplan.odb"
says = "FAIL  west pins:"
needs = ["build/pnr/7_repair.odb", "build/pnr/1_floorplan.def"]

[[fault]]
name = "floorplan_sram_turned"
build = "make edit-db DB_EDIT=tests/cases/floorplan_sram_turned.tcl EDIT_DB=build/pnr/7_repair.odb"
command = "make check_floorplan -o build/pnr/7_repair.odb -o build/pnr/1_floorplan.odb"
says = "FAIL  bank 2 orientation:"
needs = ["build/pnr/7_repair.odb", "build/pnr/1_floorplan.def"]

# Scan shift simulation
[[fault]]
name = "scan_enable_tied"
build = "make edit-db DB_EDIT=tests/cases/scan_enable_tied.tcl EDIT_DB=build/pnr/final.odb"
command = "make scan-shift SCAN_DB=build/pnr/final.odb"
says = "scan shift: FAIL"
needs = ["build/pnr/final.odb"]

# Hold from scan_en to each clock's registers in shift mode
[[fault]]
name = "scan_enable_pclk_dropped"
patch = "tests/cases/scan_enable_pclk_dropped.patch"
command = "make scan-enable-hold -o build/pnr/final.odb -o build/pnr/final.spef"
says = "scan enable hold: FAIL"
needs = ["build/pnr/final.odb", "build/pnr/final.spef"]

# Four-state reset check
[[fault]]
name = "reset_x_tracker_valid"
patch = "tests/cases/reset_x_tracker_valid.patch"
command = "make reset-x-rtl"
says = "reset x rtl seed 1: FAIL"

[[fault]]
name = "reset_x_final_valid"
build = "tclsh tests/cases/reset_x_final_valid.tcl build/pnr/final.v"
command = "make reset-x-final -o build/pnr/final.v"
says = "reset x final seed 1: FAIL"
needs = ["build/pnr/final.v"]

# Hand-off views, checked against the routed block at this grade's period
[[fault]]
name = "model_hold_scaled_slow"
build = "sed -i -f tests/cases/model_hold_scaled.sed build/views/sac_slow.lib"
command = "make check-model-slow VIEW_CHECK_PERIOD=1111 -o build/views/sac_slow.lib -o build/pnr/final.odb -o build/pnr/final.spef"
says = "model check, slow corner: FAIL"
needs = ["build/views/sac_slow.lib", "build/pnr/final.odb", "build/pnr/final.spef"]

[[fault]]
name = "model_hold_scaled_fast"
build = "sed -i -f tests/cases/model_hold_scaled.sed build/views/sac_fast.lib"
command = "make check-model-fast VIEW_CHECK_PERIOD=1111 -o build/views/sac_fast.lib -o build/views/sac_slow.lib -o build/pnr/final.odb -o build/pnr/final.spef"
says = "model check, fast corner: FAIL"
needs = ["build/views/sac_fast.lib", "build/views/sac_slow.lib", "build/pnr/final.odb", "build/pnr/final.spef"]

[[fault]]
name = "abstract_blocked_track"
build = "sed -i -f tests/cases/abstract_blocked_track.sed build/views/sac.lef"
command = "make check-abstract -o build/views/sac.lef"
says = "FAIL  reserved M7 tracks:"
