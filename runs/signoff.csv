name,figure,value
sac,bench_cycles,1989
sac,bench_throughput_pct,100
sac,cell_area_um2,7952.92
sac,core_area_um2,25092.9
sac,die_area_um2,25443.3
sac,excepted_endpoints,44193
sac,exceptions,18
sac,hold_slack_ns,0.007064
sac,max_delays_ns,16.111
sac,period_ns,1.111
sac,power_mw,22.9541
sac,setup_slack_ns,0.171397
sac,synth_cells,48269
sac,timed_endpoints,52117
sac,wire_length_um,387689
sac-1ghz,bench_cycles,1990
sac-1ghz,bench_throughput_pct,100
sac-1ghz,cell_area_um2,7952.92
sac-1ghz,core_area_um2,25092.9
sac-1ghz,die_area_um2,25443.3
sac-1ghz,excepted_endpoints,44193
sac-1ghz,exceptions,18
sac-1ghz,hold_slack_ns,0.007064
sac-1ghz,max_delays_ns,16
sac-1ghz,period_ns,1
sac-1ghz,power_mw,24.0446
sac-1ghz,setup_slack_ns,0.060397
sac-1ghz,synth_cells,48269
sac-1ghz,timed_endpoints,52117
sac-1ghz,wire_length_um,387689
sac-w128,bench_cycles,1990
sac-w128,bench_throughput_pct,100
sac-w128,cell_area_um2,7969.43
sac-w128,core_area_um2,25092.9
sac-w128,die_area_um2,25443.3
sac-w128,excepted_endpoints,44193
sac-w128,exceptions,18
sac-w128,hold_slack_ns,0.006761
sac-w128,max_delays_ns,16
sac-w128,period_ns,1
sac-w128,power_mw,23.6018
sac-w128,setup_slack_ns,0.041576
sac-w128,synth_cells,48350
sac-w128,timed_endpoints,52037
sac-w128,wire_length_um,389429
