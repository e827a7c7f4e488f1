# Global routing

source [file join [file dirname [info script]] corners.tcl]

load_corners 9_cts_repair
read_constraints_after_tree
source_hook global_route

# Route on M2 to M7, around the M7 tracks that the floorplan keeps for the top level. The
# router stops with an error if overflow remains.
set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment
global_route -congestion_iterations $route_congestion_iterations \
  -congestion_report_file $pnr_dir/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage 10_global_route_before_repair 0

# Repair on the routes' wires, and route what the repair changed
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_hold $hold_margin

# Remove the hold buffers that the routes' wires and the setup repair since the tree left unneeded
# Hold repair after the tree worked on placement estimates, before setup repair resized the cells
# around its buffers.
lassign [remove_spare_hold_buffers $hold_margin $hold_recovery_guard] removed count
puts "global route: removed $removed of $count hold buffers"
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $pnr_dir/reports/congestion_repair.rpt
estimate_parasitics -global_routing

save_stage 10_global_route
report_stage 10_global_route 0

# Route in detail only when setup is nearly met and hold is met
set setup_wns [corner_slack slow max]
set hold_wns [corner_slack fast min]
if {$setup_wns < $route_setup_floor || $hold_wns < 0} {
  error [format "global route: setup WNS %.1f ps (floor %.1f), hold WNS %.1f ps, so detailed routing would not close" \
    $setup_wns $route_setup_floor $hold_wns]
}
