# Detailed routing

source [file join [file dirname [info script]] corners.tcl]

load_corners 10_global_route
read_constraints_after_tree
source_hook detail_route

# Route on the global routes' guides, on M2 to M7 only
set_thread_count $route_threads
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -or_seed $route_seed \
  -output_drc $pnr_dir/reports/route_drc.rpt -verbose 1
set violations [route_violations $pnr_dir/reports/route_drc.rpt]

# Save before extraction, which drops the router's patches from the database
save_stage 11_detail_route

extract_parasitics -ext_model_file $rcx_rules
write_spef $pnr_dir/11_detail_route.spef
read_corner_parasitics $pnr_dir/11_detail_route.spef
report_stage 11_detail_route 0 $violations
