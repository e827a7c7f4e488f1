# Routing layers of the nets of a metal-only change

# Keep each listed net to its range of layers with the router's own per-net setting
# The incremental global route otherwise takes upper layers for the new branches, even with the
# design's signal layers lowered.
foreach {net range} $::eco_route_ranges {
  set_net_routing -layers $range $net
}
puts "hook: [expr {[llength $::eco_route_ranges] / 2}] nets kept to their layers"

# Route those nets first and on their guides' layers
# Timing-driven detailed routing picks their layers by slack and took them up to M7.
set ::eco_detail_route_options [list -no_timing -first_nets $::eco_route_net_names]
