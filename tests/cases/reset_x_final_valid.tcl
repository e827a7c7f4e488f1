# Deliberate test bug: tracker valid bit 0 of the routed netlist takes its D input from its own output, so that it keeps its power-up value through reset, for the four-state reset check.

if {[llength $argv] != 1} {
  puts stderr "usage: reset_x_final_valid.tcl NETLIST"
  exit 2
}
set netlist_file [lindex $argv 0]

set handle [open $netlist_file]
set text [read $handle]
close $handle
puts "netlist edit: read $netlist_file"

# Find the statement of the flop of tracker valid bit 0
set found {}
foreach statement [split $text ";"] {
  if {[regexp {^\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\((.*)\)\s*$} $statement -> master name body] &&
      [regexp {^u_tracker\.valid\[0\](\$\S*)?$} [string trimleft $name \\]]} {
    lappend found [list $statement $master $name $body]
  }
}
if {[llength $found] != 1} {
  error "netlist edit: [llength $found] flops of u_tracker.valid\[0\], not 1"
}
lassign [lindex $found 0] old_statement master name body
set pins [dict create]
foreach {match pin net} [regexp -all -inline {\.(\w+)\(\s*([^(){},]*?)\s*\)} $body] {
  dict set pins $pin $net
}
if {![dict exists $pins D] || ![dict exists $pins QN]} {
  error "netlist edit: $master $name has no D and QN pins"
}
set data_net [dict get $pins D]
set output_net [dict get $pins QN]

# Feed the flop's D input from its own output
# An escaped name ends at white space, so the space before the closing parenthesis must stay.
set pattern "\\.D\\(\\s*[regsub -all {[][\\$.()*+?^{}|]} $data_net {\\&}]\\s*\\)"
if {[regsub $pattern $old_statement ".D($output_net )" new_statement] != 1} {
  error "netlist edit: could not rewrite pin D of $name"
}
set start [string first $old_statement $text]
set text [string replace $text $start [expr {$start + [string length $old_statement] - 1}] $new_statement]
puts "netlist edit: $name D moved from $data_net to its own output $output_net"

# Write a new file and move it over the old one, so that a linked netlist is replaced, never written through
set handle [open $netlist_file.part w]
puts -nonewline $handle $text
close $handle
file rename -force $netlist_file.part $netlist_file
puts "netlist edit: wrote $netlist_file"
