# Timing repair after the clock tree

source [file join [file dirname [info script]] corners.tcl]

load_corners 8_cts
read_constraints_after_tree
source_hook cts_repair

# Repair setup at the slow corner, then hold at the fast one with scan_en free, so that the
# shift paths get their hold cells too
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $cts_setup_margin
repair_hold $hold_margin

# Legalize what moved
detailed_placement
check_placement
estimate_parasitics -placement

save_stage 9_cts_repair
report_stage 9_cts_repair
