# Global placement

source [file join [file dirname [info script]] common.tcl]

load_stage 3_scan_swap
source_hook place

# Hold the scan enable at 0 while placing
# Its loads are timed only once the chains are stitched. Left free, its 9,963 loads took a slew
# repair tree of 857 cells here, 28 levels deep, and their misses weighted the placement's nets.
set_case_analysis 0 [get_ports $scan_enable_port]

# Keep none of the buffers that timing-driven placement plans on its rough early places
# They were 2,078 cells in the first release, and detailed placement's repair buffers what the
# final places need.
global_placement -timing_driven -density $place_density -keep_resize_below_overflow 0
unset_case_analysis [get_ports $scan_enable_port]

# Report timing on placement wires
estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 4_place
