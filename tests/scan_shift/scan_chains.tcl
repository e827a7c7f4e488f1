#!/usr/bin/env tclsh
# Scan chain tracer

if {[llength $argv] != 2} {
  puts stderr "usage: scan_chains.tcl NETLIST TABLE"
  exit 2
}
lassign $argv netlist_file table_file

# Output pins of the kit's cells, and the cells that carry a scan path between flops
set output_pins {Y QN Q GCLK CON SN H L}
set buffer_pattern {^(BUF|HB)[^_]*_}
set inverter_pattern {^(INV|CKINV)[^_]*_}

set handle [open $netlist_file]
set text [read $handle]
close $handle
puts "scan chains: read $netlist_file"

# Find the scan ports and their width
if {![regexp {output\s+\[(\d+):0\]\s+scan_out\s*;} $text -> top_bit]} {
  puts "scan chains: FAIL, the netlist has no scan_out bus"
  exit 1
}
set chain_count [expr {$top_bit + 1}]

# Map each net to the instance and pin that drive it, or to the net assigned to it
set drivers [dict create]
set aliases [dict create]
set scan_flops [dict create]
set instance_count 0
foreach statement [split $text ";"] {
  if {[regexp {^\s*assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]']+)\s*$} $statement -> target source]} {
    dict set aliases $target $source
    continue
  }
  if {![regexp {^\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\((.*)\)\s*$} $statement -> master name body]} {
    continue
  }
  if {$master in {module input output inout wire}} {
    continue
  }
  incr instance_count
  set pins [dict create]
  foreach {match pin net} [regexp -all -inline {\.(\w+)\(\s*([^(){},]*?)\s*\)} $body] {
    dict set pins $pin $net
  }
  dict for {pin net} $pins {
    if {$pin in $output_pins && $net ne ""} {
      dict set drivers $net [list $name $master $pin]
    }
  }
  if {[dict exists $pins SI]} {
    dict set scan_flops $name [dict get $pins SI]
  }
  set connections($name) $pins
}
puts "scan chains: $instance_count instances, [dict size $scan_flops] scan flops, $chain_count chains"

# Trace each chain back from its scan output to its scan input
set table [open $table_file w]
set failures 0
set on_chain [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net "scan_out\[$chain\]"
  set flops 0
  set inversions 0
  set first ""
  set last ""
  set error ""
  set steps 0
  while {$net ne "scan_in\[$chain\]"} {
    if {[incr steps] > 4 * $instance_count} {
      set error "the path from scan_out\[$chain\] loops"
      break
    }
    if {[dict exists $aliases $net]} {
      set net [dict get $aliases $net]
      continue
    }
    if {![dict exists $drivers $net]} {
      set error "net $net has no driver"
      break
    }
    lassign [dict get $drivers $net] name master pin
    if {[dict exists $scan_flops $name] && $pin in {Q QN}} {
      if {[dict exists $on_chain $name]} {
        set error "flop $name is already on chain [dict get $on_chain $name]"
        break
      }
      dict set on_chain $name $chain
      incr flops
      if {$pin eq "QN"} {
        incr inversions
      }
      if {$last eq ""} {
        set last $name
      }
      set first $name
      set net [dict get $scan_flops $name]
    } elseif {[regexp $buffer_pattern $master]} {
      set net [dict get $connections($name) A]
    } elseif {[regexp $inverter_pattern $master]} {
      incr inversions
      set net [dict get $connections($name) A]
    } else {
      set error "net $net is driven by $name ($master), which is not on a scan path"
      break
    }
  }
  if {$error ne ""} {
    puts "scan chains: FAIL, chain $chain after $flops flops: $error"
    incr failures
    continue
  }
  set polarity [expr {$inversions % 2 ? "inverted" : "true"}]
  puts [format "scan chains: chain %2d  %4d flops  %4d inversions  %-8s  %s .. %s" \
    $chain $flops $inversions $polarity $first $last]
  puts $table "$chain $flops [expr {$inversions % 2}]"
}
close $table

# Every scan flop must sit on exactly one chain
set outside [expr {[dict size $scan_flops] - [dict size $on_chain]}]
if {$outside != 0} {
  set example [lindex [lmap name [dict keys $scan_flops] {
    if {[dict exists $on_chain $name]} continue
    set name
  }] 0]
  puts "scan chains: FAIL, $outside scan flops are on no chain, for example $example"
  incr failures
}

if {$failures != 0} {
  file delete $table_file
  puts "scan chains: FAIL"
  exit 1
}
puts "scan chains: [dict size $on_chain] flops on $chain_count chains, table in $table_file"
