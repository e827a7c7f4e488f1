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

estimate_parasitics -placement
report_cts -out_file $pnr_dir/reports/cts.txt
report_clock_skew > $pnr_dir/reports/clock_skew.txt
report_clock_latency > $pnr_dir/reports/clock_latency.txt

save_stage 8_cts
report_stage 8_cts
