# Umangite-SAC limits, the derivative with one 256x128 SRAM in each pending bank, 1 GHz speed grade

kind = "block"
kit = "asap7"

# ceiling on synthesized cells, twice the planned 50,000
cells = 100000

[limits]
ir_drop_pct = 3

# signals up to M7; M8 and M9 carry power only
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# each 256x128 SRAM taken as 3.3 mW for power and IR drop: the 1.5 mW of each of the two 256x64 SRAMs whose
# reads it does, and the Liberty power of the second 256x64 (leakage and accesses at the deferring workload),
# which its own Liberty leaves out
[power]
macro_mw.fakeram_256x128 = 3.3

# core clock, 1 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.000
uncertainty_ns = [0.008, 0.030]

# APB clock, asynchronous to clk
[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# home-node pipeline
[[timing.port]]
name = "hn_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# mesh stop
[[timing.port]]
name = "ms_*"
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]

# APB
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# one verdict per cycle, sustained (FIGURE throughput_pct from the workload run)
[[goal]]
figure = "bench_throughput_pct"
min = 100

# outline fixed at RTL freeze: a 1.5:1 rectangle at 52% starting utilization
[[goal]]
figure = "die_area_um2"
min = 25430
max = 25456

# the base's slot in the home-node slice: 195.1 x 130.4 um
[[goal]]
figure = "die_width_um"
min = 195.05
max = 195.15

[[goal]]
figure = "die_height_um"
min = 130.36
max = 130.46
