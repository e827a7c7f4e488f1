# Detailed placement

source [file join [file dirname [info script]] common.tcl]

load_stage 5_scan_stitch
source_hook detail_place

# Buffer the ports
estimate_parasitics -placement
buffer_ports

# Gather the scan enable's loads behind its port buffer
set block [ord::get_db_block]
set port_buffer [[lindex [[[$block findBTerm $scan_enable_port] getNet] getITerms] 0] getInst]
if {![string match BUF* [[$port_buffer getMaster] getName]]} {
  error "scan enable tree: $scan_enable_port has no port buffer"
}
set trunk_net [[$port_buffer findITerm Y] getNet]
set loads {}
foreach iterm [$trunk_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads $iterm
  }
}

# Build the scan enable's tree for slew alone: a leaf for each tile's loads, and trunk buffers over the leaves
# The enable has 6 ns in shift and is constant in functional operation. Slew repair built its tree
# with a median fanout of 32, which took 319 cells.
set tile [dbu $scan_enable_tile]
set tiles [dict create]
foreach iterm $loads {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  dict lappend tiles [list [expr {$y / $tile}] [expr {$x / $tile}]] [list $iterm $x $y]
}
proc add_buffer {master name input_net members} {
  set block [ord::get_db_block]
  set sum_x 0
  set sum_y 0
  foreach member $members {
    incr sum_x [lindex $member 1]
    incr sum_y [lindex $member 2]
  }
  set x [expr {$sum_x / [llength $members]}]
  set y [expr {$sum_y / [llength $members]}]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_out]
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $net
  foreach member $members {
    set iterm [lindex $member 0]
    $iterm disconnect
    $iterm connect $net
  }
  return [list [$buffer findITerm A] $x $y]
}
set leaf_master [[ord::get_db] findMaster $scan_enable_leaf_cell]
set trunk_master [[ord::get_db] findMaster $scan_enable_trunk_cell]
set leaves {}
foreach key [lsort -integer -index 1 [lsort -integer -index 0 [dict keys $tiles]]] {
  set members [dict get $tiles $key]
  set count [expr {([llength $members] + $scan_enable_leaf_fanout - 1) / $scan_enable_leaf_fanout}]
  set members [lsort -integer -index 1 $members]
  for {set part 0} {$part < $count} {incr part} {
    set first [expr {$part * [llength $members] / $count}]
    set last [expr {($part + 1) * [llength $members] / $count - 1}]
    lappend leaves [add_buffer $leaf_master scan_enable_leaf[llength $leaves] $trunk_net [lrange $members $first $last]]
  }
}
set leaves [lsort -integer -index 2 $leaves]
set count [expr {([llength $leaves] + $scan_enable_trunk_fanout - 1) / $scan_enable_trunk_fanout}]
for {set part 0} {$part < $count} {incr part} {
  set first [expr {$part * [llength $leaves] / $count}]
  set last [expr {($part + 1) * [llength $leaves] / $count - 1}]
  add_buffer $trunk_master scan_enable_trunk$part $trunk_net [lrange $leaves $first $last]
}
global_connect
puts "scan enable tree: [llength $loads] loads, [llength $leaves] leaves, $count trunk buffers"

# Keep the tree as built
# Timing repair otherwise rebuilds nets that stand far below their limits, and took this tree from
# 161 to 583 cells. The electrical checks of every later stage still cover it.
foreach inst [$block getInsts] {
  if {[string match scan_enable_* [$inst getName]]} {
    $inst setDoNotTouch 1
    [[$inst findITerm Y] getNet] setDoNotTouch 1
  }
}

# Repair slew, load and fanout
repair_design

# Legalize and refine
detailed_placement
improve_placement

# Add the spare clusters on the free sites that the legal placement leaves
source [file join [file dirname [info script]] spare_cells.tcl]
place_spare_clusters
check_placement

save_stage 6_detail_place
