# Fill and final checks

source [file join [file dirname [info script]] corners.tcl]

load_corners 12_eco
read_constraints_after_tree
source_hook finish

# Fill every gap in the rows, and join the fill cells' supply pins
filler_placement $fill_cells
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

# Check the placement and the routing against the technology rules
check_placement
drt::check_drc -output_file $pnr_dir/reports/final_drc.rpt
set violations [route_violations $pnr_dir/reports/final_drc.rpt]
puts "final checks: $violations router DRC markers"

# Write the database, the DEF and the netlist before extraction
write_db $pnr_dir/final.odb
write_def $pnr_dir/final.def
write_verilog -remove_cells $fill_cells $pnr_dir/final.v
puts "saved $pnr_dir/final.odb, final.def and final.v"

# Extract and time both corners on the final wires
extract_parasitics -ext_model_file $rcx_rules
write_spef $pnr_dir/final.spef
read_corner_parasitics $pnr_dir/final.spef
read_constraints_after_tree
report_stage final 0 $violations
report_clock_skew > $pnr_dir/reports/final_clock_skew.txt
report_clock_latency > $pnr_dir/reports/final_clock_latency.txt
if {$violations > 0} {
  error "final checks: $violations router DRC markers"
}
