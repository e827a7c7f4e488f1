# Two-corner setup from the clock tree on

source [file join [file dirname [info script]] common.tcl]

set stage_start [clock seconds]

# Read both corners, each with the SRAM's own view, then a saved stage
proc load_corners {name} {
  global corners slow_libs fast_libs sram_lib tech_lef cell_lefs sram_lef pnr_dir signal_layers
  define_corners {*}$corners
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_lef $sram_lef
  foreach corner $corners libs [list $slow_libs $fast_libs] {
    foreach lib $libs {
      read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $sram_lib
  }
  read_db $pnr_dir/$name.odb
  read_constraints
  set_routing_layers -signal $signal_layers -clock $signal_layers
}

# Read the constraints again once the tree stands, so that clocks propagate and port
# budgets count from the registers' mean clock arrival
proc read_constraints_after_tree {} {
  set ::clock_tree_built 1
  read_constraints
}

# Read one extracted SPEF into both corners
proc read_corner_parasitics {spef} {
  global corners
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}

# Worst slack of one corner, in ps
proc corner_slack {corner path_delay} {
  set worst ""
  foreach path [find_timing_paths -path_delay $path_delay -corner $corner -sort_by_slack] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "no timed path at the $corner corner"
  }
  return $worst
}

# Repair hold at the fast corner to a margin, without the repair's own padding against crosstalk
# Sign-off times hold on extracted wires without crosstalk, and no limit asks for that padding: on
# global routes it put 473 buffers on endpoints that met the margin (RSZ-9495). The margin goes into
# the hold uncertainty instead, and repair aims just under zero, which leaves the padding out.
proc repair_hold {margin args} {
  set channel [open $::env(FUNC_SDC)]
  set constraints [read $channel]
  close $channel
  if {![regexp {set_clock_uncertainty -hold ([0-9.]+) \[all_clocks\]} $constraints -> uncertainty]} {
    error "no hold uncertainty for all clocks in $::env(FUNC_SDC)"
  }
  set_clock_uncertainty -hold [expr {$uncertainty + $margin}] [all_clocks]
  repair_timing -hold -hold_margin -0.001 {*}$args
  set_clock_uncertainty -hold $uncertainty [all_clocks]
}

# Remove the hold buffers whose hold slack, less their own delay, still keeps the margin and a guard,
# most spare first, each judged again after the removals before it. With apart, a buffer that shares
# a net with one already removed is kept, because extracted wires no longer describe that net.
proc remove_spare_hold_buffers {margin guard {apart 0}} {
  set spares [hold_buffer_spares]
  set removed 0
  set merged {}
  foreach entry $spares {
    set name [lindex $entry 1]
    set nets [lmap pin {A Y} {get_full_name [get_nets -of_objects [get_pins $name/$pin]]}]
    if {$apart && ([lindex $nets 0] in $merged || [lindex $nets 1] in $merged)} {
      continue
    }
    if {[last_port_buffer $name]} {
      continue
    }
    if {[hold_spare [get_cells $name]] >= $margin + $guard} {
      remove_buffers [get_cells $name]
      lappend merged {*}$nets
      incr removed
    }
  }
  return [list $removed [llength $spares]]
}

# Tell whether a buffer is the last one between a port and the logic
# Setup repair can take out a port's own buffer and leave a hold buffer in its place, and every port needs a
# buffer at sign-off.
proc last_port_buffer {name} {
  set inst [[ord::get_db_block] findInst $name]
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  if {[llength [$input_net getBTerms]] > 0} {
    foreach iterm [concat [$input_net getITerms] [$output_net getITerms]] {
      if {[$iterm getInst] ne $inst && [$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
        return 0
      }
    }
    return 1
  }
  if {[llength [$output_net getBTerms]] > 0} {
    foreach iterm [$input_net getITerms] {
      if {[$iterm isOutputSignal]} {
        return [expr {![is_buffer [$iterm getInst]]}]
      }
    }
    return 1
  }
  return 0
}
proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc hold_buffer_spares {} {
  set spares [lmap inst [get_cells hold*] {
    if {![string match BUF* [get_property $inst ref_name]]} continue
    list [hold_spare $inst] [get_full_name $inst]
  }]
  return [lsort -real -decreasing -index 0 $spares]
}
proc hold_spare {inst} {
  set name [get_full_name $inst]
  set delay [expr {[get_property [get_pins $name/Y] arrival_min] - [get_property [get_pins $name/A] arrival_min]}]
  return [expr {[get_property [get_pins $name/Y] slack_min] - $delay}]
}

# Write one line of figures for a stage, and the worst paths of both corners
proc report_stage {stage {overflow "n/a"} {drc "n/a"}} {
  global pnr_dir report_paths barred_cells stage_start spare_prefix
  set block [ord::get_db_block]

  # Count cells, spare cells apart, area and cells outside the approved list
  set cells 0
  set spares 0
  set slvt 0
  set area 0.0
  set barred 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    set size [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set area [expr {$area + $size}]
      continue
    }
    if {$type eq "CORE_SPACER" || [string match "DECAP*" [$master getName]] || [string match "FILLER*" [$master getName]]} {
      continue
    }
    set area [expr {$area + $size}]
    if {$type eq "CORE_WELLTAP"} {
      continue
    }
    if {[string match "${spare_prefix}*" [$inst getName]]} {
      incr spares
    } else {
      incr cells
    }
    if {[string match "*_SL" [$master getName]]} {
      incr slvt
    }
    foreach pattern $barred_cells {
      if {[string match $pattern [$master getName]]} {
        incr barred
        break
      }
    }
  }
  set core [$block getCoreArea]
  set utilization [expr {100.0 * $area / ([microns [$core dx]] * [microns [$core dy]])}]

  # Take setup at the slow corner and hold at the fast one
  set setup_wns [corner_slack slow max]
  set setup_tns [sta::total_negative_slack_cmd max]
  set hold_wns [corner_slack fast min]
  set scan_enable_loads [llength [[[$block findBTerm scan_en] getNet] getITerms]]

  set line [format "%s: setup WNS %.1f ps (slow), TNS %.1f ps, hold WNS %.1f ps (fast), overflow %s, DRC %s, cells %d and %d spare (%.1f%% SLVT), utilization %.1f%%, outside the approved list %d, scan_en port loads %d, %d s" \
    $stage $setup_wns [sta::time_sta_ui $setup_tns] $hold_wns \
    $overflow $drc $cells $spares [expr {100.0 * $slvt / ($cells + $spares)}] $utilization $barred $scan_enable_loads \
    [expr {[clock seconds] - $stage_start}]]
  puts $line
  set summary [open $pnr_dir/reports/stages.txt a]
  puts $summary "[clock format [clock seconds] -format {%H:%M:%S}] $line"
  close $summary

  # Keep the worst paths of each corner
  report_checks -path_delay max -corner slow -group_path_count $report_paths -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > $pnr_dir/reports/${stage}_setup.txt
  report_checks -path_delay min -corner fast -group_path_count $report_paths -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > $pnr_dir/reports/${stage}_hold.txt
  if {$barred > 0} {
    error "$stage: $barred cells outside the approved list"
  }
}

# Count the markers in a router DRC report
proc route_violations {report} {
  if {![file exists $report]} {
    error "no router DRC report $report"
  }
  set channel [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  return $count
}
