# Class 3 redirect, metal-only change

source [file join [file dirname [info script]] .. flow corners.tcl]

# Read the base's final database and its extracted wires
set eco_dir $pnr_dir
set base_db [file normalize $::env(ECO_BASE)]
set pnr_dir [file dirname $base_db]
load_corners [file rootname [file tail $base_db]]
read_corner_parasitics $pnr_dir/final.spef
read_constraints_after_tree
set pnr_dir $eco_dir
set block [ord::get_db_block]
set report [open $pnr_dir/reports/eco_qos3.txt w]
proc say {text} {
  global report
  puts $text
  puts $report $text
}

# Registers of the change, found by their RTL names without the database's escapes
# The answer's outcome is p_outcome in stage P and a_outcome in stage A. The request's QoS class lies in
# bits 76:75 of the request register (interface specification, Request flit).
proc find_register {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set inst_name [string map {\\ ""} [$inst getName]]
    if {$inst_name eq $name || [string first "$name\$" $inst_name] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco: [llength $found] registers match $name"
  }
  return [lindex $found 0]
}
set outcome_p0 [find_register {u_policy.p_outcome[0]}]
set outcome_p1 [find_register {u_policy.p_outcome[1]}]
set qos_p0 [find_register {u_policy.p_request[75]}]
set qos_p1 [find_register {u_policy.p_request[76]}]
set outcome_a0 [find_register {u_policy.a_outcome[0]}]

# Timing pin of an instance, with the brackets of its name escaped
proc sta_pin {pin} {
  return [get_pins [string map {[ \\[ ] \\]} $pin]]
}

# Worst slack (ps) of the paths to a pin, setup at the slow corner or hold at the fast one
proc pin_slack {pin {check setup}} {
  if {$check eq "setup"} {
    set paths [find_timing_paths -to [sta_pin $pin] -path_delay max -corner slow]
  } else {
    set paths [find_timing_paths -to [sta_pin $pin] -path_delay min -corner fast]
  }
  if {[llength $paths] == 0} {
    error "eco: no timed path to $pin"
  }
  return [get_property [lindex $paths 0] slack]
}

# Choose the point of change by slack
# The outcome bit 0 can be changed at stage P, on the decision's D input, or one stage later at
# stage A, where the registered outcome and class are at hand. Each costs an AOI21, a NOR2 and an
# inverter, and the wires to the spare cluster.
set candidates {}
foreach {stage inst} [list P $outcome_p0 A $outcome_a0] {
  set pin "[$inst getName]/D"
  lappend candidates $stage $pin [pin_slack $pin]
}
set choice ""
foreach {stage pin slack} $candidates {
  say [format "eco: stage %s, %s, worst setup slack %.1f ps at the slow corner" $stage $pin $slack]
  if {$choice eq "" || $slack > [lindex $choice 2]} {
    set choice [list $stage $pin $slack]
  }
}
lassign $choice stage pin slack
say "eco: point of change at stage $stage, $pin"
if {$stage ne "A"} {
  error "eco: the RTL change is written at stage A, but stage $stage has more slack"
}
report_checks -to [sta_pin $pin] -path_delay max -corner slow -fields {slew cap fanout} -digits 1 \
  > $pnr_dir/reports/eco_path_before_setup.txt
report_checks -to [sta_pin $pin] -path_delay min -corner fast -fields {slew cap fanout} -digits 1 \
  > $pnr_dir/reports/eco_path_before_hold.txt
set hold_before [pin_slack $pin hold]

# Shapes of a net's wire, one entry for each path start, point and via, with its layer
proc wire_shapes {net} {
  set wire [$net getWire]
  set shapes {}
  if {$wire eq "NULL"} {
    return $shapes
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                $odb::dbWireDecoder_VWIRE]} {
      set layer [[$decoder getLayer] getName]
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      lappend shapes [list $layer [$decoder getPoint]]
    } elseif {$op == $odb::dbWireDecoder_VIA} {
      set via [$decoder getVia]
      lappend shapes [list [[$via getBottomLayer] getName] via [$via getName]] \
        [list [[[$via getTechVia] getTopLayer] getName] via [$via getName]]
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
      set via [$decoder getTechVia]
      lappend shapes [list [[$via getBottomLayer] getName] via [$via getName]] \
        [list [[$via getTopLayer] getName] via [$via getName]]
      set layer [[$via getTopLayer] getName]
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      lappend shapes [list $layer rect [$decoder getRect]]
    }
  }
  return $shapes
}
proc top_layer {shapes} {
  set top 1
  foreach shape $shapes {
    if {[regexp {^M(\d+)$} [lindex $shape 0] -> level]} {
      set top [expr {max($top, $level)}]
    }
  }
  return $top
}

# Record every cell's master and place, and every signal net's pins and wire
proc cell_place {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
proc wire_signature {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  return [list [$wire getLength] [$wire length] [$wire count]]
}
set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [cell_place $inst]
}
set wires [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set wires [$net getName] [wire_signature $net]
  }
}
set before [dict create setup [corner_slack slow max] hold [corner_slack fast min]]

# Take the nets of the change from the registers' inverted outputs
proc output_net {inst} {
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName] has no QN net"
  }
  return $net
}
set not_outcome0 [output_net $outcome_p0]
set not_outcome1 [output_net $outcome_p1]
set not_qos0 [output_net $qos_p0]
set not_qos1 [output_net $qos_p1]
set data_pin [$outcome_a0 findITerm D]
set tapped [list $not_outcome0 $not_outcome1 $not_qos0 $not_qos1]

# Find the free spare cells
# A spare is free while its output is open and its inputs are on its cluster's tie net.
proc free_spares {master_name} {
  global spare_prefix
  set free {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match "${spare_prefix}*" [$inst getName]] || [[$inst getMaster] getName] ne $master_name} {
      continue
    }
    if {[[$inst findITerm Y] getNet] ne "NULL"} {
      continue
    }
    lappend free $inst
  }
  return $free
}
proc pin_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Distance from a point to the nearest pin of a net, where a new branch can start
proc net_distance {net x y} {
  set best ""
  foreach iterm [$net getITerms] {
    lassign [pin_point $iterm] pin_x pin_y
    set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

# Take the cluster that adds the least wire
# Each cluster with a free NOR2, inverter and AOI21 is scored by the distance from its AOI21 to the
# nearest pin of each net that the change taps, and to the register's D pin.
set gates {NOR2x1_ASAP7_75t_L INVx1_ASAP7_75t_L AOI21x1_ASAP7_75t_L}
set clusters [dict create]
foreach master_name $gates {
  foreach inst [free_spares $master_name] {
    if {![regexp "^${spare_prefix}(\\d+)_" [$inst getName] -> cluster]} {
      error "eco: spare [$inst getName] has no cluster index"
    }
    if {![dict exists $clusters $cluster $master_name]} {
      dict set clusters $cluster $master_name $inst
    }
  }
}
set best ""
lassign [pin_point $data_pin] data_x data_y
dict for {cluster members} $clusters {
  if {[dict size $members] != [llength $gates]} {
    continue
  }
  lassign [pin_point [[dict get $members AOI21x1_ASAP7_75t_L] findITerm Y]] x y
  set wire [expr {abs($data_x - $x) + abs($data_y - $y)}]
  foreach net $tapped {
    incr wire [net_distance $net $x $y]
  }
  if {$best eq "" || $wire < [lindex $best 0]} {
    set best [list $wire $cluster]
  }
}
if {$best eq ""} {
  error "eco: no cluster has a free NOR2, inverter and AOI21"
}
lassign $best wire cluster
set class_gate [dict get $clusters $cluster NOR2x1_ASAP7_75t_L]
set outcome1_gate [dict get $clusters $cluster INVx1_ASAP7_75t_L]
set data_gate [dict get $clusters $cluster AOI21x1_ASAP7_75t_L]
set spares [list $class_gate $outcome1_gate $data_gate]
say [format "eco: cluster %d, %.1f um from its AOI21 to the nearest pins of the four tapped nets and to D" \
  $cluster [microns $wire]]
foreach inst $spares {
  lassign [$inst getLocation] x y
  say [format "eco: spare %s (%s) at (%.1f, %.1f) um" [$inst getName] [[$inst getMaster] getName] \
    [microns $x] [microns $y]]
}

# Keep new wires on M2 and M3
# Each further metal or via layer that the change touches is one more mask to make again. M2 and M3
# give both directions, and the cells' pins need M1 and V1 only to be reached. A tapped net keeps its
# own layers, so that the incremental global route does not take off its wire above M3.
set eco_route_layers M2-M3
lassign [split $eco_route_layers -] eco_bottom eco_top
set eco_top_level [string range $eco_top 1 end]
set old_shapes [dict create]
foreach net $tapped {
  dict set old_shapes [$net getName] [wire_shapes $net]
}
proc keep_to_layers {nets} {
  global eco_bottom eco_top_level old_shapes
  set ::eco_route_ranges {}
  set ::eco_route_net_names {}
  foreach net $nets {
    set name [$net getName]
    set top $eco_top_level
    if {[dict exists $old_shapes $name]} {
      set top [expr {max($top, [top_layer [dict get $old_shapes $name]])}]
    }
    lappend ::eco_route_ranges [get_nets [string map {[ \\[ ] \\]} $name]] $eco_bottom-M$top
    lappend ::eco_route_net_names $name
  }
  set ::eco_detail_route_options {}
  source_hook eco_route
}
set_routing_layers -signal $eco_route_layers -clock $signal_layers
set_global_routing_layer_adjustment $eco_route_layers $route_layer_adjustment
keep_to_layers $tapped
global_route -start_incremental

# Connect the spares
# D = outcome[0] and not (outcome[1] and qos == 3), so that a decline (3) of class 3 becomes a
# redirect (2): the NOR2 of the inverted class bits gives qos == 3, the inverter gives outcome[1],
# and the AOI21 gives not ((outcome[1] and qos == 3) or not outcome[0]).
set touched [dict create]
set lost [dict create]
proc connect_pin {inst pin net} {
  global touched lost
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched [$old getName] 1
    dict set lost [$old getName] 1
    $old setDoNotTouch 0
    $iterm disconnect
  }
  $iterm connect $net
  dict set touched [$net getName] 1
}
proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  return $net
}
foreach inst $spares {
  $inst setDoNotTouch 0
}
set class3 [new_net eco_qos3_class3]
set outcome1 [new_net eco_qos3_outcome1]
set data [new_net eco_qos3_data]
set old_data [$data_pin getNet]
dict set old_shapes [$old_data getName] [wire_shapes $old_data]
connect_pin $class_gate A $not_qos0
connect_pin $class_gate B $not_qos1
connect_pin $class_gate Y $class3
connect_pin $outcome1_gate A $not_outcome1
connect_pin $outcome1_gate Y $outcome1
connect_pin $data_gate A1 $outcome1
connect_pin $data_gate A2 $class3
connect_pin $data_gate B $not_outcome0
connect_pin $data_gate Y $data
connect_pin $outcome_a0 D $data
foreach inst $spares {
  $inst setDoNotTouch 1
}
foreach name [dict keys $touched] {
  if {![dict exists $old_shapes $name]} {
    dict set old_shapes $name [wire_shapes [$block findNet $name]]
  }
}
foreach net [$block getNets] {
  if {[string match "${spare_prefix}*_tie_lo" [$net getName]]} {
    $net setDoNotTouch 1
  }
}

# Destroy the wires of the nets that lost a pin, and route every touched net
# A net that only gains a pin keeps its wire, which the router extends.
set destroyed 0
foreach name [dict keys $lost] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
keep_to_layers [lmap name [dict keys $touched] {$block findNet $name}]
global_route -end_incremental -congestion_report_file $pnr_dir/reports/congestion_eco_qos3.rpt
set_thread_count $route_threads
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route {*}$::eco_detail_route_options -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -or_seed $route_seed -output_drc $pnr_dir/reports/eco_qos3_route_drc.rpt -verbose 1

# Count the changes of cells, of the touched nets' shapes by layer, and of other nets' wires
set changes [dict create added 0 removed 0 resized 0 moved 0 neighbours 0]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places $name]} {
    dict incr changes added
  } elseif {[lindex [dict get $places $name] 0] ne [lindex [cell_place $inst] 0]} {
    dict incr changes resized
  } elseif {[dict get $places $name] ne [cell_place $inst]} {
    dict incr changes moved
  }
}
dict for {name place} $places {
  if {[$block findInst $name] eq "NULL"} {
    dict incr changes removed
  }
}
set layer_changes [dict create]
foreach name [lsort [dict keys $touched]] {
  set old [lsort [dict get $old_shapes $name]]
  set new [lsort [wire_shapes [$block findNet $name]]]
  set counts [dict create]
  foreach shape $old {
    dict incr counts $shape -1
  }
  foreach shape $new {
    dict incr counts $shape 1
  }
  set layers [dict create]
  dict for {shape count} $counts {
    if {$count != 0} {
      dict incr layers [lindex $shape 0] [expr {abs($count)}]
      dict incr layer_changes [lindex $shape 0] [expr {abs($count)}]
    }
  }
  say [format "eco: net %s, %d shapes before, %d after, changed on %s" $name [llength $old] [llength $new] \
    [lsort [dict keys $layers]]]
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $wires $name] && ![dict exists $touched $name] && [dict get $wires $name] ne [wire_signature $net]} {
    dict incr changes neighbours
  }
}

# Save the routed database, the DEF and the netlist, and check the routing
write_db $pnr_dir/final.odb
write_def $pnr_dir/final.def
write_verilog -remove_cells $fill_cells $pnr_dir/final.v
drt::check_drc -output_file $pnr_dir/reports/eco_qos3_drc.rpt
set violations [expr {max([route_violations $pnr_dir/reports/eco_qos3_route_drc.rpt], \
  [route_violations $pnr_dir/reports/eco_qos3_drc.rpt])}]

# Extract and time both corners
extract_parasitics -ext_model_file $rcx_rules
write_spef $pnr_dir/final.spef
read_corner_parasitics $pnr_dir/final.spef
read_constraints_after_tree
set after [dict create setup [corner_slack slow max] hold [corner_slack fast min]]
report_checks -to [sta_pin $pin] -path_delay max -corner slow -fields {slew cap fanout} -digits 1 \
  > $pnr_dir/reports/eco_path_after_setup.txt
report_checks -to [sta_pin $pin] -path_delay min -corner fast -fields {slew cap fanout} -digits 1 \
  > $pnr_dir/reports/eco_path_after_hold.txt
set slack_after [pin_slack $pin]
set hold_after [pin_slack $pin hold]
report_stage eco_qos3 0 $violations

# Write the figures
say ""
say [format "%-34s %10s %10s" Figure Before After]
say [format "%-34s %10.1f %10.1f" "Setup slack at $stage D, slow (ps)" $slack $slack_after]
say [format "%-34s %10.1f %10.1f" "Hold slack at $stage D, fast (ps)" $hold_before $hold_after]
say [format "%-34s %10.1f %10.1f" "Setup WNS, slow (ps)" [dict get $before setup] [dict get $after setup]]
say [format "%-34s %10.1f %10.1f" "Hold WNS, fast (ps)" [dict get $before hold] [dict get $after hold]]
say ""
say [format "Cells added %d, removed %d, resized %d, moved %d." [dict get $changes added] \
  [dict get $changes removed] [dict get $changes resized] [dict get $changes moved]]
say [format "Nets routed %d, of which %d lost a pin and were routed anew: %s." [dict size $touched] $destroyed \
  [lsort [dict keys $touched]]]
say [format "Layers changed, with the count of shapes added or removed: %s." \
  [join [lmap layer [lsort [dict keys $layer_changes]] {format "%s %d" $layer [dict get $layer_changes $layer]}] ", "]]
say [format "Other nets whose wires the router changed: %d. Router DRC markers: %d." \
  [dict get $changes neighbours] $violations]
close $report

# Fail on a timing miss or a router marker
if {[dict get $after setup] < 0 || [dict get $after hold] < 0 || $violations > 0} {
  error [format "eco: setup WNS %.1f ps, hold WNS %.1f ps, %d router DRC markers" \
    [dict get $after setup] [dict get $after hold] $violations]
}
