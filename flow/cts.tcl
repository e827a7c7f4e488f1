# Clock tree

source [file join [file dirname [info script]] corners.tcl]

load_corners 7_repair
source_hook cts

# Estimate clock wires on the layer that carries the trunks
set_wire_rc -clock -layer $clock_wire_layer

# Take the SRAM clock pins off their bank gates, so that the tree builder puts no macro tree
# under a gate and balances each gate with the registers instead
set sram_clocks {}
foreach inst [concat {*}[dict values [srams_by_bank]]] {
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    error "SRAM [$inst getName] has no clock net"
  }
  lappend sram_clocks $pin $net
  $pin disconnect
}
puts "clock tree: [expr {[llength $sram_clocks] / 2}] SRAM clock pins taken off"

# Build the trees of clk and pclk
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -max_slew $clock_max_slew

# Hang the SRAM clock pins back on their bank gates, and size each gate for their load
set sram_gates {}
foreach {pin net} $sram_clocks {
  $pin connect $net
  set gate [[net_driver $net] getInst]
  if {[lsearch -exact $sram_gates $gate] < 0} {
    lappend sram_gates $gate
    $gate swapMaster [[ord::get_db] findMaster $sram_gate_cell]
  }
}

read_constraints_after_tree
estimate_parasitics -placement

# Clock the SRAMs early, so that their 50 ps input hold is met by the clock and not by delay
# cells. Each bank gate moves up the tree, one buffer at a time, until its clock pin sees the
# edge at least sram_clock_lead before the place that the tree gave it among the registers.
foreach gate $sram_gates {
  set clock_pin [$gate findITerm CLK]
  set sink_arrival [get_property [get_pins [$gate getName]/CLK] arrival_max]
  set arrival $sink_arrival
  set net [$clock_pin getNet]
  set levels 0
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "" || [[$driver getInst] findITerm A] eq "NULL"} {
      break
    }
    set buffer [$driver getInst]
    set arrival [get_property [get_pins [$buffer getName]/A] arrival_max]
    set net [[$buffer findITerm A] getNet]
    incr levels
    if {$sink_arrival - $arrival >= $sram_clock_lead} {
      break
    }
  }
  $clock_pin disconnect
  $clock_pin connect $net
  puts [format "clock tree: %s moved %d levels up to %s, %.1f ps earlier" [$gate getName] $levels \
    [$net getName] [expr {$sink_arrival - $arrival}]]
}

# Legalize the tree cells and the resized gates
detailed_placement
check_placement

# Order each chain leaf by leaf
# A shift hop between flops of two clock leaves carries in its hold check the derate of both
# unshared clock branches, about 10 ps at the fast corner, and the stitch's stripes cross leaves on
# two hops in three. Each chain keeps its flops, and visits them one leaf at a time, in the order of
# their mean place along the stitched chain.
set block [ord::get_db_block]
set first_stages [synchronizer_first_stages [clock_domains]]

proc chain_source {net} {
  while {1} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[$inst findITerm SI] ne "NULL"} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
}

set report [open $pnr_dir/reports/scan_order.txt w]
set left_nets {}
for {set chain_index 0} {[set scan_out [$block findBTerm "$scan_out_port\[$chain_index\]"]] ne "NULL"} {incr chain_index} {
  # Trace the stitched chain back from its scan output, through the port buffer
  set tail_pin $scan_out
  set net [$scan_out getNet]
  while {[[[net_driver $net] getInst] findITerm SI] eq "NULL"} {
    set tail_pin [[[net_driver $net] getInst] findITerm A]
    set net [$tail_pin getNet]
  }
  set order {}
  for {set flop [chain_source $net]} {$flop ne ""} {set flop [chain_source [[$flop findITerm SI] getNet]]} {
    set order [linsert $order 0 $flop]
  }
  set head_net [[[lindex $order 0] findITerm SI] getNet]

  # Group the flops by leaf, in the order of their mean place along the chain
  set leaves [dict create]
  set index 0
  foreach inst $order {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] [list $inst $index]
    incr index
  }
  set keyed {}
  dict for {leaf members} $leaves {
    set sum 0
    foreach member $members {
      incr sum [lindex $member 1]
    }
    lappend keyed [list [expr {double($sum) / [llength $members]}] [lmap member $members {lindex $member 0}]]
  }
  set new_order {}
  foreach entry [lsort -real -index 0 $keyed] {
    lappend new_order {*}[lindex $entry 1]
  }

  # Keep a synchronizer first stage off the chain's end
  for {set index [expr {[llength $new_order] - 1}]} {$index >= 0} {incr index -1} {
    if {[lsearch -exact $first_stages [[lindex $new_order $index] getName]] < 0} {
      break
    }
  }
  if {$index < 0} {
    error "chain $chain_index holds only synchronizer first stages"
  }
  set new_order [linsert [lreplace $new_order $index $index] end [lindex $new_order $index]]

  # Count the hops between leaves before and after
  set crossings {}
  foreach sequence [list $order $new_order] {
    set count 0
    foreach from [lrange $sequence 0 end-1] to [lrange $sequence 1 end] {
      if {[[$from findITerm CLK] getNet] ne [[$to findITerm CLK] getNet]} {
        incr count
      }
    }
    lappend crossings $count
  }

  # Connect the chain in the new order, from the head's net to the tail's pin
  set previous $head_net
  foreach inst $new_order {
    set scan_input [$inst findITerm SI]
    lappend left_nets [$scan_input getNet]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$inst getName]_scan]
      [$inst findITerm QN] connect $previous
    }
  }
  $tail_pin disconnect
  $tail_pin connect $previous
  set line [format "chain %2d  %5d flops  %4d leaves  %5d hops between leaves before, %4d after" \
    $chain_index [llength $new_order] [dict size $leaves] {*}$crossings]
  puts "scan order: $line"
  puts $report $line
}
close $report
if {$chain_index == 0} {
  error "scan order: no chain found"
}

# Remove buffers that the new order left without loads
set left_nets [lsort -unique $left_nets]
while {[llength $left_nets] > 0} {
  set net [lindex $left_nets 0]
  set left_nets [lrange $left_nets 1 end]
  if {[llength [$net getBTerms]] > 0 || [lsearch -exact [lmap iterm [$net getITerms] {$iterm isInputSignal}] 1] >= 0} {
    continue
  }
  set driver [[net_driver $net] getInst]
  odb::dbNet_destroy $net
  if {[$driver findITerm SI] eq "NULL"} {
    puts "scan order: removed [$driver getName], which drives nothing now"
    lappend left_nets [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
  }
}

estimate_parasitics -placement
report_cts -out_file $pnr_dir/reports/cts.txt
report_clock_skew > $pnr_dir/reports/clock_skew.txt
report_clock_latency > $pnr_dir/reports/clock_latency.txt

save_stage 8_cts
report_stage 8_cts
