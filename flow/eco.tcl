# Post-route ECO

source [file join [file dirname [info script]] corners.tcl]

load_corners 11_detail_route
source_hook eco

# Read the constraints once the wires are extracted, so that the port budgets count from the register that
# sign-off takes as the mean clock arrival on these wires
read_corner_parasitics $pnr_dir/11_detail_route.spef
read_constraints_after_tree
set block [ord::get_db_block]

# Take the margins from the environment where given, which forces a repair on a closed database
if {[info exists ::env(ECO_SETUP_MARGIN)]} {
  set eco_setup_margin $::env(ECO_SETUP_MARGIN)
}
if {[info exists ::env(ECO_HOLD_MARGIN)]} {
  set eco_hold_margin $::env(ECO_HOLD_MARGIN)
}
puts "eco: setup margin $eco_setup_margin ps at slow, hold margin $eco_hold_margin ps at fast"

proc timing_figures {} {
  return [dict create \
    setup [corner_slack slow max] \
    tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    hold [corner_slack fast min] \
    instances [llength [[ord::get_db_block] getInsts]]]
}

# Time and check the routed database
set before [timing_figures]
drt::check_drc -output_file $pnr_dir/reports/eco_drc_before.rpt
dict set before drc [route_violations $pnr_dir/reports/eco_drc_before.rpt]
puts [format "eco: before, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, %d router DRC markers" \
  [dict get $before setup] [dict get $before tns] [dict get $before hold] [dict get $before drc]]

set repair [expr {[dict get $before setup] < $eco_setup_margin || [dict get $before hold] < $eco_hold_margin}]

# Count the hold buffers that the extracted wires show to be unneeded
set spare_buffers 0
foreach entry [hold_buffer_spares] {
  if {[lindex $entry 0] >= $eco_hold_margin + $hold_recovery_guard} {
    incr spare_buffers
  }
}
puts "eco: $spare_buffers hold buffers keep the hold margin and guard without their own delay"
set repair [expr {$repair || $spare_buffers > 0}]
set changes [dict create added 0 resized 0 removed 0 moved 0 nets 0 wires 0 neighbours 0]
if {!$repair} {
  # Save the routed database as it was read
  puts "eco: setup and hold meet their margins and every hold buffer is needed, nothing to repair"
  save_stage 12_eco
  file copy -force $pnr_dir/11_detail_route.spef $pnr_dir/12_eco.spef
  set after $before
} else {
  # Record every cell's master and place, and every signal net's pins and wire
  proc cell_place {inst} {
    return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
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
  set pins [dict create]
  set wires [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set pins [$net getName] [net_pins $net]
      dict set wires [$net getName] [wire_signature $net]
    }
  }

  # Repair setup at the slow corner, then hold at the fast one, on the extracted wires. Cell moves
  # and placing again are left out, because every moved cell costs its nets' wires.
  set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment
  global_route -start_incremental
  repair_timing -setup -setup_margin $eco_setup_margin -skip_cell_moves -skip_placing_again
  repair_hold $eco_hold_margin -skip_cell_moves -skip_placing_again
  lassign [remove_spare_hold_buffers $eco_hold_margin $hold_recovery_guard 1] removed count
  puts "eco: removed $removed of $count hold buffers"

  # Lock the cells that repair left alone, so that only new and resized cells are legalized
  set locked [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set status [$inst getPlacementStatus]
    set unchanged [expr {[dict exists $places $name] && [dict get $places $name] eq [cell_place $inst]}]
    if {$status eq "PLACED" && $unchanged} {
      dict set locked $name $status
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {name status} $locked {
    [$block findInst $name] setPlacementStatus $status
  }
  check_placement

  # Collect the nets of new, resized and moved cells, and every net whose pins changed
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set place [cell_place $inst]
    if {![dict exists $places $name]} {
      dict incr changes added
    } elseif {[lindex [dict get $places $name] 0] ne [lindex $place 0]} {
      dict incr changes resized
    } elseif {[dict get $places $name] ne $place} {
      dict incr changes moved
    } else {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] 1
      }
    }
  }
  dict for {name place} $places {
    if {[$block findInst $name] eq "NULL"} {
      dict incr changes removed
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && (![dict exists $pins $name] || [dict get $pins $name] ne [net_pins $net])} {
      dict set touched $name 1
    }
  }
  dict set changes nets [dict size $touched]
  puts [format "eco: %d cells added, %d resized, %d removed, %d moved, %d nets to route again" \
    [dict get $changes added] [dict get $changes resized] [dict get $changes removed] \
    [dict get $changes moved] [dict get $changes nets]]

  # Destroy the wires that repair left on the touched nets, and route those nets again
  foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      dict incr changes wires
    }
  }
  global_route -end_incremental -congestion_report_file $pnr_dir/reports/congestion_eco.rpt
  set_thread_count $route_threads
  lassign [split $signal_layers -] bottom_layer top_layer
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -or_seed $route_seed \
    -output_drc $pnr_dir/reports/eco_route_drc.rpt -verbose 1

  # Count the other nets whose wires the router changed to make way, by length and shape count
  foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $wires $name] && ![dict exists $touched $name] &&
        [dict get $wires $name] ne [wire_signature $net]} {
      dict incr changes neighbours
    }
  }

  # Save and check before extraction, which drops the router's patches from the database
  save_stage 12_eco
  drt::check_drc -output_file $pnr_dir/reports/eco_drc_after.rpt
  set route_markers [route_violations $pnr_dir/reports/eco_route_drc.rpt]

  extract_parasitics -ext_model_file $rcx_rules
  write_spef $pnr_dir/12_eco.spef
  read_corner_parasitics $pnr_dir/12_eco.spef
  set after [timing_figures]
  dict set after drc [expr {max($route_markers, [route_violations $pnr_dir/reports/eco_drc_after.rpt])}]
}
report_stage 12_eco 0 [dict get $after drc]

# Write the table of figures before and after
set report [open $pnr_dir/reports/eco.txt w]
puts $report "Post-route ECO on 11_detail_route"
puts $report "Margins: setup $eco_setup_margin ps at slow, hold $eco_hold_margin ps at fast"
if {$repair} {
  puts $report "Repair: setup at slow, then hold at fast, then removal of unneeded hold buffers"
} else {
  puts $report "Repair: none, since setup and hold meet their margins and every hold buffer is needed, so 12_eco is the routed database"
}
puts $report ""
puts $report [format "%-24s %12s %12s" Figure Before After]
foreach {key label form} {setup "Setup WNS slow (ps)" %.1f tns "Setup TNS (ps)" %.1f
                          hold "Hold WNS fast (ps)" %.1f drc "Router DRC markers" %d
                          instances "Instances" %d} {
  puts $report [format "%-24s %12s %12s" $label [format $form [dict get $before $key]] \
    [format $form [dict get $after $key]]]
}
puts $report ""
puts $report [format "Cells added %d, resized %d, removed %d, moved %d." [dict get $changes added] \
  [dict get $changes resized] [dict get $changes removed] [dict get $changes moved]]
puts $report [format "Nets routed again %d, of which %d still had wires after repair." \
  [dict get $changes nets] [dict get $changes wires]]
puts $report [format "Other nets whose wires the router changed to make way: %d." \
  [dict get $changes neighbours]]
close $report
puts "eco: wrote $pnr_dir/reports/eco.txt"

# Fail on any setup or hold miss, or on markers left by the router
if {[dict get $after setup] < 0 || [dict get $after hold] < 0 || [dict get $after drc] > 0} {
  error [format "eco: setup WNS %.1f ps, hold WNS %.1f ps, %d router DRC markers after the ECO" \
    [dict get $after setup] [dict get $after hold] [dict get $after drc]]
}
