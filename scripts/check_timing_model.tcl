# Timing model against the routed block

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] port_groups.tcl]

set corner $::env(VIEW_CORNER)
set session $::env(MODEL_CHECK_SESSION)
set out_dir $::env(VIEW_CHECK_DIR)
set flat_table $out_dir/model_${corner}_flat.txt
file mkdir $out_dir
if {$corner ni {slow fast}} {
  error "model check: VIEW_CORNER must be slow or fast, not $corner"
}

# Both sessions read the constraints that the models were written from. sac.sdc does not serve,
# because its port delays refer to register clock pins inside the block, which a black box lacks.
set constraints $::env(VIEW_DIR)/sac_func_no_drivers.sdc

# Model and block may differ by 3 ps at a port. The model's tables hold 0.01 ps, and the ports sit at
# 0 ps input slew, which is a table index, and at 10 fF, which falls between two load indices, so
# the interpolation there is the main error (1.3 ps at most on the routed block). 3 ps leaves room
# for that and stays a tenth of the 30 ps setup uncertainty.
set tolerance 3.0

# Port groups in report order, with those left out of the comparison after them
set groups [concat $port_groups {
  scan_control input  {scan_en scan_mode}
  clocks       input  {clk pclk}
  resets       input  {rst_n presetn}
}]

# Groups left out of the comparison, each with its reason
set not_compared {
  scan_control "held at 0 by set_case_analysis in functional mode, so neither view has a path from them"
  clocks "clock pins start no data path, and their insertion delay is reported by the clock figures"
  resets "bounded by set_max_delay -ignore_clock_latency in the block, which the model turns into a setup\
    check against its own clock with the insertion delay counted, so the two differ by about that delay"
}

# Groups whose ports must have no path in either view
set pathless {scan_control clocks}

proc group_of {port direction} {
  global groups
  foreach {name group_direction patterns} $groups {
    if {$direction ne $group_direction} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $port]} {
        return $name
      }
    }
  }
  return ""
}

# Measure at each port the figure that does not depend on its external delay: at an input the
# latest (setup) or earliest (hold) arrival that its registers accept, at an output the arrival
# after the clock edge. Slacks would not serve, because the flat session measures the port delays
# from the mean register clock arrival and the black box from its clock pin.
proc port_figures {file_name} {
  set figures [dict create]
  set channel [open $file_name w]
  set ports [dict create]
  foreach object [get_ports *] {
    dict set ports [get_full_name $object] $object
  }
  foreach port [lsort [dict keys $ports]] {
    set object [dict get $ports $port]
    set direction [get_property $object direction]
    if {$direction in {power ground}} {
      continue
    }
    foreach check {max min} {
      foreach edge {rise fall} {
        if {$direction eq "input"} {
          set paths [find_timing_paths -${edge}_from $object -path_delay $check -group_path_count 1]
        } elseif {$direction eq "output"} {
          set paths [find_timing_paths -${edge}_to $object -path_delay $check -group_path_count 1]
        } else {
          error "model check: port $port has direction $direction"
        }
        set best ""
        set clocks "- -"
        foreach path $paths {
          set points [get_property $path points]
          set start_arrival [get_property [lindex $points 0] arrival]
          set arrival [get_property [lindex $points end] arrival]
          set slack [get_property $path slack]
          foreach value [list $start_arrival $arrival $slack] {
            if {![string is double -strict $value]} {
              error "model check: unparsed figure '$value' on a path of $port"
            }
          }
          if {$direction eq "input"} {
            set start [get_full_name [get_property [lindex $points 0] pin]]
            if {$start ne $port} {
              error "model check: a path from $port starts at $start"
            }
            set figure [expr {$check eq "max" ? $start_arrival + $slack : $start_arrival - $slack}]
            set worse [expr {$best eq "" || ($check eq "max" ? $figure < $best : $figure > $best)}]
          } else {
            set figure $arrival
            set worse [expr {$best eq "" || ($check eq "max" ? $figure > $best : $figure < $best)}]
          }
          if {$worse} {
            set best $figure
            set clocks [list [clock_name [get_property $path startpoint_clock]] \
              [clock_name [get_property $path endpoint_clock]]]
          }
        }
        set row [list $port $direction $check $edge [expr {$best eq "" ? "-" : [format %.3f $best]}] {*}$clocks]
        puts $channel [join $row " "]
        dict set figures [list $port $check $edge] $row
      }
    }
  }
  close $channel
  return $figures
}

proc clock_name {clock} {
  if {$clock eq "" || $clock eq "NULL"} {
    return "-"
  }
  return [get_name $clock]
}

# Check that the session's time unit is the ps of the constraints, at the grade's period
proc check_time_unit {} {
  set period [get_property [get_clocks clk] period]
  if {abs($period - $::env(SAC_CLK_PERIOD)) > 0.01} {
    error "model check: clk period reads $period, not $::env(SAC_CLK_PERIOD) ps"
  }
}

# Propagate the clocks, as the constraints do once the tree stands
set ::clock_tree_built 1

if {$session eq "flat"} {

  # Time the routed block with this corner's cells alone
  foreach lib [dict get [list slow $slow_libs fast $fast_libs] $corner] {
    read_liberty $lib
  }
  read_liberty $sram_lib
  read_db $::env(PNR_DIR)/final.odb
  read_sdc $constraints
  source $rc_script
  read_spef $::env(PNR_DIR)/final.spef
  check_time_unit
  report_worst_slack -max
  report_worst_slack -min

  # Write the block's figures for the model session
  set figures [port_figures $flat_table]
  puts "model check: [dict size $figures] figures of the routed block at the $corner corner in $flat_table"
  exit 0
}

if {$session ne "model"} {
  error "model check: MODEL_CHECK_SESSION must be flat or model, not $session"
}

# Read the model and wrap one instance of it, its ports named as the block's
set model $::env(TIMING_MODEL)
read_liberty $model
set library sac_$corner
set model_pins [get_lib_pins -quiet $library/$top_module/*]
if {[llength $model_pins] == 0} {
  error "model check: $model has no cell $library/$top_module"
}
set buses [dict create]
set directions [dict create]
set pin_count 0
foreach pin $model_pins {
  set name [get_name $pin]
  set base $name
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> base index]} {
    dict lappend buses $base $index
  }
  dict set directions $base [get_property $pin direction]
}
foreach pin $model_pins {
  if {![dict exists $buses [get_name $pin]]} {
    incr pin_count
  }
}
set wrapper $out_dir/model_${corner}_wrapper.v
set channel [open $wrapper w]
puts $channel "module sac_black_box ([join [dict keys $directions] {, }]);"
dict for {name direction} $directions {
  set range ""
  if {[dict exists $buses $name]} {
    set indices [dict get $buses $name]
    set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
  }
  puts $channel "  $direction $range$name;"
}
set connections [lmap name [dict keys $directions] {string cat . $name ( $name )}]
puts $channel "  $top_module u_block ([join $connections {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $wrapper
link_design sac_black_box
puts "model check: $model as one black box of $pin_count pins"

# Time the black box under the same constraints, without parasitics
read_sdc $constraints
check_time_unit
set figures [port_figures $out_dir/model_${corner}_model.txt]

# Read the block's figures
if {![file exists $flat_table]} {
  error "model check: no figures of the routed block in $flat_table"
}
set flat [dict create]
set channel [open $flat_table]
foreach line [split [string trim [read $channel]] "\n"] {
  if {[llength $line] != 7 || [lindex $line 2] ni {max min} || [lindex $line 3] ni {rise fall}} {
    error "model check: unparsed line in $flat_table: $line"
  }
  dict set flat [list [lindex $line 0] [lindex $line 2] [lindex $line 3]] $line
}
close $channel
if {[dict size $flat] == 0} {
  error "model check: $flat_table is empty"
}

# Write the comparison to the report as well as the log
set report [open $out_dir/model_${corner}.rpt w]
proc say {line} {
  global report
  puts $line
  puts $report $line
}

# Compare port by port
set failed 0
set worst [dict create]
set counts [dict create]
set unused [dict create]
set gap_figures [dict create]
foreach key [lsort -unique [concat [dict keys $flat] [dict keys $figures]]] {
  lassign $key port check edge
  if {![dict exists $flat $key]} {
    say "FAIL  $port: the model has a pin that the block lacks"
    incr failed
    continue
  }
  if {![dict exists $figures $key]} {
    say "FAIL  $port: the block has a port that the model lacks"
    incr failed
    continue
  }
  lassign [dict get $flat $key] - direction - - block_figure block_start block_end
  lassign [dict get $figures $key] - model_direction - - model_figure model_start model_end
  set group [group_of $port $direction]
  set label "$port $edge $check"
  if {$group eq ""} {
    say "FAIL  $port: $direction port of no group"
    incr failed
  } elseif {$model_direction ne $direction} {
    say "FAIL  $port: $direction in the block, $model_direction in the model"
    incr failed
  } elseif {$group in $pathless} {
    if {$block_figure ne "-" || $model_figure ne "-"} {
      say "FAIL  $label: a path in a group that should have none (block $block_figure, model $model_figure)"
      incr failed
    }
  } elseif {[dict exists $not_compared $group]} {
    dict lappend gap_figures $group \
      "$label: block $block_figure ($block_start to $block_end), model $model_figure ($model_start to $model_end)"
  } elseif {$block_figure eq "-" && $model_figure eq "-"} {
    dict set unused $group $port 1
  } elseif {$block_figure eq "-" || $model_figure eq "-"} {
    say "FAIL  $label: no path in the [expr {$block_figure eq "-" ? "block" : "model"}] (block $block_figure, model $model_figure)"
    incr failed
  } elseif {$block_start ne $model_start || $block_end ne $model_end} {
    say "FAIL  $label: clocks $block_start to $block_end in the block, $model_start to $model_end in the model"
    incr failed
  } else {
    set difference [expr {$model_figure - $block_figure}]
    dict incr counts [list $group $check]
    set entry [list $difference $label $block_figure $model_figure]
    if {![dict exists $worst [list $group $check]] ||
        abs($difference) > abs([lindex [dict get $worst [list $group $check]] 0])} {
      dict set worst [list $group $check] $entry
    }
  }
}

# Report the worst difference of each group and check
say [format "\nmodel check, %s corner: model minus block, tolerance %.1f ps" $corner $tolerance]
say [format "%-6s %-13s %-5s %6s %9s  %s" result group check figures "worst ps" "at (block, model ps)"]
foreach {group direction patterns} $groups {
  if {[dict exists $not_compared $group]} {
    say [format "%-6s %-13s %s" "--" $group "not compared: [dict get $not_compared $group]"]
    continue
  }
  foreach check {max min} {
    set name [dict get {max setup min hold} $check]
    if {![dict exists $worst [list $group $check]]} {
      say [format "%-6s %-13s %-5s no figure" FAIL $group $name]
      incr failed
      continue
    }
    lassign [dict get $worst [list $group $check]] difference label block_figure model_figure
    set result [expr {abs($difference) <= $tolerance ? "PASS" : "FAIL"}]
    if {$result eq "FAIL"} {
      incr failed
    }
    say [format "%-6s %-13s %-5s %6d %9.2f  %s (%.2f, %.2f)" $result $group $name \
      [dict get $counts [list $group $check]] $difference $label $block_figure $model_figure]
  }
}

# List ports that neither view times, and the figures of the groups left out
dict for {group ports} $unused {
  say "note: $group: [dict size $ports] ports with no path in either view: [join [dict keys $ports] { }]"
}
dict for {group lines} $gap_figures {
  foreach line $lines {
    say "note: $group: $line"
  }
}

# Name what the model leaves out
set crossings 0
dict for {key line} $flat {
  lassign $line - - - - - start end
  if {$start ne "-" && $end ne "-" && $start ne $end} {
    incr crossings
  }
}
say "note: the model leaves out exceptions with -to, so the clk and pclk crossing bounds inside the block\
  are not in it; $crossings port figures of the block cross between clocks"
say "note: scan shift is not modelled, since scan_en and scan_mode are held at 0"

# Show that the clock-to-output arcs take their derate from the constraints, since the
# setup and hold arcs of the inputs already hold it
set latest ""
dict for {key row} $figures {
  lassign $row port direction check edge figure
  if {$direction eq "output" && $check eq "max" && $figure ne "-" && ($latest eq "" || $figure > [lindex $latest 2])} {
    set latest [list $port $edge $figure]
  }
}
lassign $latest port edge figure
unset_timing_derate
set path [find_timing_paths -${edge}_to [get_ports $port] -path_delay max]
say [format "note: the model's clock-to-output arcs carry no derate: %s %s reads %.2f ps with the\
  constraints' derates and %.2f ps without" \
  $port $edge $figure [get_property [lindex [get_property $path points] end] arrival]]

if {$failed > 0} {
  say "model check, $corner corner: FAIL, $failed failures"
  close $report
  exit 1
}
say "model check, $corner corner: PASS"
close $report
