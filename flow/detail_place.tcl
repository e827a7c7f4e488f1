# Detailed placement

source [file join [file dirname [info script]] common.tcl]

load_stage 5_scan_stitch
source_hook detail_place

# Buffer the ports, and build the scan enable's tree with the other slew, load and fanout repairs
estimate_parasitics -placement
buffer_ports
repair_design

# Legalize and refine
detailed_placement
improve_placement
check_placement

save_stage 6_detail_place
