# Deliberate test bug: the reset term of the gate that drives tracker valid bit 0 is tied to its inactive level in the routed netlist, so that the flop is no longer reset, for the four-state reset check.

if {[llength $argv] != 1} {
  puts stderr "usage: reset_x_final_valid.tcl NETLIST"
  exit 2
}
set netlist_file [lindex $argv 0]

set output_pins {Y QN Q GCLK CON SN H L}
set buffer_pattern {^(BUF|HB)[^_]*_}
set inverter_pattern {^(INV|CKINV)[^_]*_}

set handle [open $netlist_file]
set text [read $handle]
close $handle
puts "netlist edit: read $netlist_file"

# Map each net to the instance and pin that drive it
set drivers [dict create]
foreach statement [split $text ";"] {
  if {![regexp {^\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\((.*)\)\s*$} $statement -> master name body]} {
    continue
  }
  if {$master in {module input output inout wire}} {
    continue
  }
  set pins [dict create]
  foreach {match pin net} [regexp -all -inline {\.(\w+)\(\s*([^(){},]*?)\s*\)} $body] {
    dict set pins $pin $net
    if {$pin in $output_pins && $net ne ""} {
      dict set drivers $net [list $name $pin]
    }
  }
  set masters($name) $master
  set connections($name) $pins
  set statements($name) $statement
}

proc instances_named {pattern} {
  global masters
  set found {}
  foreach name [array names masters] {
    if {[regexp $pattern [string trimleft $name \\]]} {
      lappend found $name
    }
  }
  return $found
}

# Find the flop of tracker valid bit 0 and the gate that drives its D pin
set flops [instances_named {^u_tracker\.valid\[0\](\$\S*)?$}]
if {[llength $flops] != 1} {
  error "netlist edit: [llength $flops] flops of u_tracker.valid\[0\], not 1"
}
set flop [lindex $flops 0]
set data_net [dict get $connections($flop) D]
if {![dict exists $drivers $data_net]} {
  error "netlist edit: nothing drives $data_net, the D pin of $flop"
}
set gate [lindex [dict get $drivers $data_net] 0]
puts "netlist edit: $flop D is driven by $masters($gate) $gate"

# Find the output of the reset synchronizer's second stage
set stages [instances_named {^u_rst_sync\.second_stage(\$\S*)?$}]
if {[llength $stages] != 1} {
  error "netlist edit: [llength $stages] second stages of u_rst_sync, not 1"
}
set stage [lindex $stages 0]
dict for {pin net} $connections($stage) {
  if {$pin in {Q QN}} {
    set stage_net $net
    set stage_inversions [expr {$pin eq "QN"}]
  }
}

# Trace each input of the gate back through buffers and inverters. The reset term ends at the gate that
# combines the second stage with the scan-mode bypass, and the count of inversions from the second stage
# gives the level of the term outside reset.
set reset_pin ""
dict for {pin net} $connections($gate) {
  if {$pin in $output_pins} {
    continue
  }
  set inversions 0
  set source $net
  while {[dict exists $drivers $source]} {
    set driver [lindex [dict get $drivers $source] 0]
    if {[regexp $buffer_pattern $masters($driver)]} {
      set source [dict get $connections($driver) A]
    } elseif {[regexp $inverter_pattern $masters($driver)]} {
      incr inversions
      set source [dict get $connections($driver) A]
    } else {
      break
    }
  }
  if {![dict exists $drivers $source]} {
    continue
  }
  set root [lindex [dict get $drivers $source] 0]
  if {$root eq $stage} {
    set root_inversions 0
  } elseif {$stage_net ni [dict values $connections($root)]} {
    continue
  } elseif {[regexp {^(AND|OR)\d} $masters($root)]} {
    set root_inversions 0
  } elseif {[regexp {^(NAND|NOR)\d} $masters($root)]} {
    set root_inversions 1
  } else {
    error "netlist edit: the reset term of $gate starts at $masters($root) $root, not a plain gate"
  }
  if {$reset_pin ne ""} {
    error "netlist edit: $gate has reset terms on $reset_pin and $pin"
  }
  set reset_pin $pin
  set reset_net $net
  set running_level [expr {($stage_inversions + $root_inversions + $inversions) % 2 == 0 ? "1'b1" : "1'b0"}]
}
if {$reset_pin eq ""} {
  error "netlist edit: no input of $gate comes from the reset synchronizer"
}

# Tie the reset term to its level outside reset
set old_statement $statements($gate)
set pattern "\\.${reset_pin}\\(\\s*[regsub -all {[][\\$.()*+?^{}|]} $reset_net {\\&}]\\s*\\)"
if {[regsub $pattern $old_statement ".${reset_pin}($running_level)" new_statement] != 1} {
  error "netlist edit: could not rewrite pin $reset_pin of $gate"
}
set start [string first $old_statement $text]
set text [string replace $text $start [expr {$start + [string length $old_statement] - 1}] $new_statement]
puts "netlist edit: $gate $reset_pin moved from $reset_net to $running_level"

# Write a new file and move it over the old one, so that a linked netlist is replaced, never written through
set handle [open $netlist_file.part w]
puts -nonewline $handle $text
close $handle
file rename -force $netlist_file.part $netlist_file
puts "netlist edit: wrote $netlist_file"
