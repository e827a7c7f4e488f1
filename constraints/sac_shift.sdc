# Scan shift mode

# Speed grade
# The core clock's period in ps comes from SAC_CLK_PERIOD: 1111 for the 900 MHz grade and 1000 for the
# 1 GHz grade. The layout is built at 1000; each sign-off configuration sets its grade's value.
if {![info exists ::env(SAC_CLK_PERIOD)] || $::env(SAC_CLK_PERIOD) ni {1000 1111}} {
    error "SAC_CLK_PERIOD must be set to 1000 or 1111 (ps)"
}
set core_period $::env(SAC_CLK_PERIOD)

# Core clock at the shift rate
create_clock -name clk -period 10000 [get_ports clk]

# APB clock at the shift rate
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

# Hold the reset bypass on, so that rst_n and presetn control every register directly
set_case_analysis 1 [get_ports scan_mode]

# Drivers and loads
# A neighbouring block or the tester drives each input from a BUFx4 and each output sees about
# 10 fF, a short top-level wire and one buffer input.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# Scan data, south edge
# Chains 0 to 14 shift on clk and chain 15 on pclk. The tester takes 40% of the shift period on
# either side.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max 4000 [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max 4000 [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
set_input_delay {*}$apb_outside -max 4000 [get_ports {scan_in[15]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb_outside -max 4000 [get_ports {scan_out[15]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[15]}]

# Scan enable, south edge
# The tester switches it between shift and capture with the same 40% of the shift period, in step
# with both shift clocks.
set_input_delay {*}$core_outside -max 4000 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
# The same edge seen from pclk, so that scan_en's hold to the chain 15 flops and the pclk clock gates
# is checked: hold between clk and pclk is dropped below, which would otherwise leave it untimed.
set_input_delay {*}$apb_outside -max 4000 -add_delay [get_ports scan_en]
set_input_delay {*}$apb_outside -min 0 -add_delay [get_ports scan_en]
# Bound scan_en to the flops and clock gates of both clocks by one shift period from the tester's edge,
# since its loads on pclk would otherwise take the one-core-period bound of the crossings below.
set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_en]

# Functional ports keep their functional budgets at the shift clocks
set hn_inputs [get_ports -filter "direction == input" hn_*]
set hn_outputs [get_ports -filter "direction == output" hn_*]
set_input_delay {*}$core_outside -max 450 $hn_inputs
set_input_delay {*}$core_outside -min 0 $hn_inputs
set_output_delay {*}$core_outside -max 450 $hn_outputs
set_output_delay {*}$core_outside -min 0 $hn_outputs
set ms_inputs [get_ports -filter "direction == input" ms_*]
set ms_outputs [get_ports -filter "direction == output" ms_*]
set_input_delay {*}$core_outside -max 560 $ms_inputs
set_input_delay {*}$core_outside -min 0 $ms_inputs
set_output_delay {*}$core_outside -max 560 $ms_outputs
set_output_delay {*}$core_outside -min 0 $ms_outputs
set apb_inputs [get_ports -filter "direction == input" apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set_input_delay {*}$apb_outside -max 4500 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4500 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Clock-domain crossings
# clk and pclk stay asynchronous in shift. No chain crosses between them, and the functional
# crossings keep the bound of functional mode, so that one layout meets both.
# Bound clk to pclk paths to one core period, as in functional mode.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# Bound pclk to clk paths to one core period, as in functional mode.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Drop hold from clk to pclk, because no edge of one clock has a fixed place against the other.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# Drop hold from pclk to clk for the same reason.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Asynchronous resets
# With the bypass on, each reset pin reaches every register of its domain. The tester changes it
# only between shift sequences.
# Bound the rst_n tree to half a shift cycle.
set_max_delay 5000 -ignore_clock_latency -from [get_ports rst_n]
# Bound the presetn tree to half a shift cycle.
set_max_delay 5000 -ignore_clock_latency -from [get_ports presetn]
# Drop hold on both resets, because a reset input has no clock edge to hold against.
set_false_path -hold -from [get_ports {rst_n presetn}]
