# Global placement

source [file join [file dirname [info script]] common.tcl]

load_stage 3_scan_swap
source_hook place

global_placement -timing_driven -density $place_density

# Report timing on placement wires
estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 4_place
