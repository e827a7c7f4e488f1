# Clock figures of the routed block

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] port_groups.tcl]

set corner $::env(VIEW_CORNER)
set out_dir $::env(VIEW_CHECK_DIR)
file mkdir $out_dir
if {$corner ni {slow fast}} {
  error "clock figures: VIEW_CORNER must be slow or fast, not $corner"
}

# Time the routed block at this corner alone, under the constraints of the timing models (the
# functional ones without set_driving_cell), so that the clock pins carry no driving cell
foreach lib [dict get [list slow $slow_libs fast $fast_libs] $corner] {
  read_liberty $lib
}
read_liberty $sram_lib
read_db $::env(PNR_DIR)/final.odb
set ::clock_tree_built 1
read_sdc $::env(CLOCK_CONSTRAINTS)
source $rc_script
read_spef $::env(PNR_DIR)/final.spef
report_worst_slack -max

# Write the figures to the report as well as the log
set report [open $out_dir/clock_figures_$corner.rpt w]
proc say {line} {
  global report
  puts $line
  puts $report $line
}
set failed 0
proc fail {line} {
  global failed
  incr failed
  say "FAIL  $line"
}

# Take each sink's latency midway between its early and late arrival, as the port budgets do
proc latency {pin clock} {
  set edge [lindex [$clock waveform] 0]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
    error "clock figures: no clock arrival at [get_full_name $pin] (early '$early', late '$late')"
  }
  return [list [expr {$early - $edge}] [expr {$late - $edge}]]
}

# Find every sink and its clock, registers and SRAMs apart
set sinks [dict create]
set register_pins [dict create]
set unclocked {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set instance [get_cells -of_objects $pin]
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    lappend unclocked "[get_full_name $pin] ([llength $clocks] clocks)"
    continue
  }
  set clock [lindex $clocks 0]
  set kind [expr {[get_property $instance ref_name] eq $sram_master ? "SRAMs" : "registers"}]
  lassign [latency $pin $clock] early late
  dict lappend sinks [list [get_name $clock] $kind] [list $early $late]
  if {$kind eq "registers"} {
    dict set register_pins [get_full_name $instance] [list [get_name $clock] [expr {($early + $late) / 2}]]
  }
}

# Check that every sink has exactly one clock
if {[llength $unclocked] > 0} {
  fail "[llength $unclocked] sinks not reached by exactly one clock: [join [lrange $unclocked 0 4] {, }]"
}

# Report the insertion delay of each clock
proc spread {times} {
  set sorted [lsort -real $times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list [lindex $sorted 0] $mean [lindex $sorted end]]
}
say "Clock figures, $corner corner, from $::env(PNR_DIR)/final.odb and final.spef (ps)"
say "Latency from the block's clock pin, midway between early and late arrival with the constraints' derates."
say ""
say [format "%-5s %-10s %6s %8s %8s %8s %10s %9s" clock sinks count min mean max "early min" "late max"]
foreach clock {clk pclk} {
  if {[llength [get_clocks -quiet $clock]] == 0} {
    fail "no clock $clock in the constraints"
    continue
  }
  foreach kind {registers SRAMs} {
    if {![dict exists $sinks [list $clock $kind]]} {
      if {$kind eq "registers" || $clock eq "clk"} {
        fail "$clock reaches no $kind"
      }
      continue
    }
    set times [dict get $sinks [list $clock $kind]]
    set middle [lmap time $times {expr {([lindex $time 0] + [lindex $time 1]) / 2}}]
    lassign [spread $middle] least mean most
    set earliest [tcl::mathfunc::min {*}[lmap time $times {lindex $time 0}]]
    set latest [tcl::mathfunc::max {*}[lmap time $times {lindex $time 1}]]
    say [format "%-5s %-10s %6d %8.1f %8.1f %8.1f %10.1f %9.1f" $clock $kind [llength $times] $least $mean \
      $most $earliest $latest]
  }
}

# Find the registers of each port group: those whose data pins its inputs reach, and those that
# drive its outputs
set groups $port_groups
say ""
say "Skew at the registers of each port group"
say [format "%-13s %-5s %9s %8s %8s %8s" group clock registers min max skew]
foreach {group direction pattern} $groups {
  set ports [get_ports -quiet -filter "direction == $direction" $pattern]
  if {[llength $ports] == 0} {
    fail "$group: no port matches $pattern"
    continue
  }
  if {$direction eq "input"} {
    set pins [get_fanout -from $ports -endpoints_only -flat]
  } else {
    set pins [get_fanin -to $ports -startpoints_only -flat]
  }
  set members [dict create]
  foreach pin $pins {
    if {[get_property $pin is_port]} {
      continue
    }
    set instance [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $register_pins $instance]} {
      lassign [dict get $register_pins $instance] clock time
      dict set members $clock $instance $time
    }
  }
  if {[dict size $members] == 0} {
    fail "$group: no register found from [llength $ports] ports"
    continue
  }
  dict for {clock registers} $members {
    set times [dict values $registers]
    set least [tcl::mathfunc::min {*}$times]
    set most [tcl::mathfunc::max {*}$times]
    say [format "%-13s %-5s %9d %8.1f %8.1f %8.1f" $group $clock [dict size $registers] $least $most \
      [expr {$most - $least}]]
  }
}

close $report
if {$failed > 0} {
  puts "clock figures, $corner corner: FAIL, $failed failures"
  exit 1
}
puts "clock figures, $corner corner: written to $out_dir/clock_figures_$corner.rpt"
