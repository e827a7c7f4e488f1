# Scan chain stitching

source [file join [file dirname [info script]] common.tcl]

read_platform
read_db $pnr_dir/4_place.odb
source_hook scan_stitch

set block [ord::get_db_block]

# Sort the scan flops by clock
set domains [clock_domains]
set flops [dict create]
dict for {name port} $domains {
  set inst [$block findInst $name]
  if {[$inst findITerm SI] ne "NULL"} {
    dict lappend flops $port $inst
  }
}
set first_stages [synchronizer_first_stages $domains]
puts "scan stitch: [llength $first_stages] synchronizer first stages"

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order flops up the west half of a stripe and back down its east half, row band by row band
proc stripe_order {insts band} {
  set by_x [lsort -integer -index 1 [lmap inst $insts {list $inst {*}[centre $inst]}]]
  set half [expr {[llength $by_x] / 2}]
  set order {}
  foreach part [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] upward {1 0} {
    set keyed {}
    foreach entry $part {
      lassign $entry inst x y
      set row [expr {$y / $band}]
      lappend keyed [list $inst [expr {$upward ? $row : -$row}] [expr {$row % 2 ? -$x : $x}]]
    }
    foreach entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
      lappend order [lindex $entry 0]
    }
  }
  return $order
}

# Visit the flops of one clock gate together, in the order of their mean place along the stripe
# A shift hop between flops of two clock gates carries the 5% derate of both unshared clock branches
# in its hold check, about 10 ps at the fast corner. Plain stripes crossed gates on most hops.
proc group_by_gate {order} {
  set gates [dict create]
  set index 0
  foreach inst $order {
    dict lappend gates [[[$inst findITerm CLK] getNet] getName] [list $inst $index]
    incr index
  }
  set keyed {}
  dict for {gate members} $gates {
    set sum 0
    foreach member $members {
      incr sum [lindex $member 1]
    }
    lappend keyed [list [expr {double($sum) / [llength $members]}] [lmap member $members {lindex $member 0}]]
  }
  set grouped {}
  foreach entry [lsort -real -index 0 $keyed] {
    lappend grouped {*}[lindex $entry 1]
  }
  return $grouped
}

# Split each clock's flops into stripes of equal count, west to east, one chain each
set chains {}
foreach {port count} $scan_chains {
  if {![dict exists $flops $port]} {
    error "no scan flop is clocked by $port"
  }
  set by_x [lsort -integer -index 1 [lmap inst [dict get $flops $port] {list $inst {*}[centre $inst]}]]
  set total [llength $by_x]
  for {set stripe 0} {$stripe < $count} {incr stripe} {
    set first [expr {$stripe * $total / $count}]
    set last [expr {($stripe + 1) * $total / $count - 1}]
    set members [lmap entry [lrange $by_x $first $last] {lindex $entry 0}]
    lappend chains $port [group_by_gate [stripe_order $members [dbu $scan_band]]]
  }
}

# Keep synchronizer first stages off the chain ends, moving the nearest other flop there
set chain_index 0
foreach {port order} $chains {
  set last [expr {[llength $order] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {[lsearch -exact $first_stages [[lindex $order $index] getName]] < 0} {
      break
    }
  }
  if {$index < 0} {
    error "chain $chain_index holds only synchronizer first stages"
  }
  if {$index != $last} {
    set moved [lindex $order $index]
    set order [linsert [lreplace $order $index $index] end $moved]
    lset chains [expr {2 * $chain_index + 1}] $order
    puts "scan stitch: chain $chain_index ends on [$moved getName] in place of a synchronizer stage"
  }
  incr chain_index
}

# Remove a net's driver once nothing reads it, and its own input nets after it
proc remove_unread {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set driver [net_driver $net]
  odb::dbNet_destroy $net
  if {$driver eq ""} {
    return
  }
  set inst [$driver getInst]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return
    }
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  puts "scan stitch: removed [$inst getName] ([[$inst getMaster] getName])"
  odb::dbInst_destroy $inst
  foreach input $inputs {
    remove_unread $input
  }
}

proc output_net {inst} {
  set output [$inst findITerm QN]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan]
  }
  return [$output getNet]
}

# Connect each chain from its scan input to its scan output, in place of the output's tie
set report [open $pnr_dir/reports/scan_chains.txt w]
set chain_index 0
foreach {port order} $chains {
  set scan_in [$block findBTerm "$scan_in_port\[$chain_index\]"]
  set scan_out [$block findBTerm "$scan_out_port\[$chain_index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "chain $chain_index has no scan ports"
  }
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block [$scan_in getName]]
    $scan_in connect $previous
  }
  set length 0
  set from [list [[$scan_in getBBox] xMin] [[$scan_in getBBox] yMin]]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
    set to [centre $inst]
    set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    set from $to
  }
  set tie [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$tie ne "NULL"} {
    remove_unread $tie
  }
  set line [format "chain %2d  %-5s %5d flops  %7.0f um  %s .. %s" $chain_index $port \
    [llength $order] [microns $length] [[lindex $order 0] getName] [[lindex $order end] getName]]
  puts "scan stitch: $line"
  puts $report $line
  incr chain_index
}
close $report

save_stage 5_scan_stitch
