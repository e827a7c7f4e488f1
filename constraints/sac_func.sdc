# Functional mode

# Speed grade
# The core clock's period in ps comes from SAC_CLK_PERIOD: 1111 for the 900 MHz grade and 1000 for the
# 1 GHz grade. The layout is built at 1000; each sign-off configuration sets its grade's value.
if {![info exists ::env(SAC_CLK_PERIOD)] || $::env(SAC_CLK_PERIOD) ni {1000 1111}} {
    error "SAC_CLK_PERIOD must be set to 1000 or 1111 (ps)"
}
set core_period $::env(SAC_CLK_PERIOD)

# Core clock
create_clock -name clk -period $core_period [get_ports clk]

# APB clock
create_clock -name pclk -period 10000 [get_ports pclk]

# Propagate both clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Uncertainty
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs of either product have only a typical Liberty view, so their delays get twice the derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x*]

# Hold the reset bypass off in functional operation
set_case_analysis 0 [get_ports scan_mode]

# Hold scan shift off in functional operation
# The layout flow exports SAC_SCAN_EN_FREE=1 to leave scan_en free, so that repair sees the shift
# paths and fixes their hold.
set scan_en_free [expr {[info exists ::env(SAC_SCAN_EN_FREE)] && $::env(SAC_SCAN_EN_FREE) eq "1"}]
if {!$scan_en_free} {
    # Sign-off holds scan_en at 0 because no scan shift happens in functional operation.
    set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
# A neighbouring block drives each input from a BUFx4 and each output sees about 10 fF, a short
# top-level wire and one buffer input.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# Home-node pipeline, west edge
set hn_inputs [get_ports -filter "direction == input" hn_*]
set hn_outputs [get_ports -filter "direction == output" hn_*]
set_input_delay {*}$core_outside -max 450 $hn_inputs
set_input_delay {*}$core_outside -min 0 $hn_inputs
set_output_delay {*}$core_outside -max 450 $hn_outputs
set_output_delay {*}$core_outside -min 0 $hn_outputs

# Mesh stop, east edge
set ms_inputs [get_ports -filter "direction == input" ms_*]
set ms_outputs [get_ports -filter "direction == output" ms_*]
set_input_delay {*}$core_outside -max 560 $ms_inputs
set_input_delay {*}$core_outside -min 0 $ms_inputs
set_output_delay {*}$core_outside -max 560 $ms_outputs
set_output_delay {*}$core_outside -min 0 $ms_outputs

# APB, south edge
set apb_inputs [get_ports -filter "direction == input" apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set_input_delay {*}$apb_outside -max 4500 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4500 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Scan data, south edge
# Chains 0 to 14 shift on clk and chain 15 on pclk. Their ends are timed at the functional clocks
# too, with the tester taking 444 ps on either side (40% of the 900 MHz period, kept at both grades),
# so that no chain head or tail is left untimed.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max 444 [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max 444 [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
set_input_delay {*}$apb_outside -max 4000 [get_ports {scan_in[15]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb_outside -max 4000 [get_ports {scan_out[15]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[15]}]

# Scan enable in the layout flow
# scan_en launches no functional path: it is 0 throughout functional operation, as sign-off's
# functional mode holds it. It changes only in test, where every clock runs at the 10 ns shift
# period and the tester takes 40% of it, and sign-off's shift mode times it there. Bound its tree
# to the remaining 6 ns, so that repair does not build it for the core period.
if {$scan_en_free} {
    set_input_delay {*}$core_outside -max 0 [get_ports scan_en]
    set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
    # The same edge seen from pclk, so that repair also sees hold to the chain 15 flops, as sign-off's
    # shift mode times it
    set_input_delay {*}$apb_outside -max 0 -add_delay [get_ports scan_en]
    set_input_delay {*}$apb_outside -min 0 -add_delay [get_ports scan_en]
    set_max_delay 6000 -from [get_ports scan_en]
}

# Clock-domain crossings
# clk and pclk are asynchronous. Every bit that crosses goes through a two-flop synchronizer or is
# held stable until a synchronized request loads it, so only its setup delay needs a bound.
# The configuration copies load from the transfer register of sac_config_sync. It changes one pclk
# period before the request rises and never again until the acknowledge is seen low, and no reset
# changes it, so a presetn at any edge of a transfer leaves it whole. The copies load at the second
# or third clk edge after the request rises, over one pclk period after the register's last change.
# After a presetn the register changes again three pclk edges after the release at the earliest,
# while a load in flight ends within three clk edges of the request's fall. Both bounds hold while
# a core period is shorter than a pclk period.
# Bound clk to pclk paths (acknowledge, ready, snapshot) to one core period, well inside the
# two-cycle latency of the handshake.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# Bound pclk to clk paths (request, transfer register to the copies) to one core period for the
# same reason.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Drop hold from clk to pclk, because no edge of one clock has a fixed place against the other.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# Drop hold from pclk to clk for the same reason.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Asynchronous resets
# rst_n and presetn are asserted asynchronously and released through the reset synchronizers, so
# they have no clock.
# Bound the rst_n wire to its synchronizer by one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
# Bound the presetn wire to its synchronizer by one APB period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn]
# Drop hold on both resets, because a reset input has no clock edge to hold against and the
# synchronizer's second stage removes any race at the release.
set_false_path -hold -from [get_ports {rst_n presetn}]
