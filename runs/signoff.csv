name,figure,value
sac,bench_cycles,1989
sac,bench_throughput_pct,100
sac,cell_area_um2,7885.27
sac,core_area_um2,25092.9
sac,die_area_um2,25443.3
sac,excepted_endpoints,44019
sac,exceptions,18
sac,hold_slack_ns,0.005284
sac,max_delays_ns,16.111
sac,period_ns,1.111
sac,power_mw,22.7013
sac,setup_slack_ns,0.173525
sac,synth_cells,47714
sac,timed_endpoints,51937
sac,wire_length_um,382290
sac-1ghz,bench_cycles,1990
sac-1ghz,bench_throughput_pct,100
sac-1ghz,cell_area_um2,7885.27
sac-1ghz,core_area_um2,25092.9
sac-1ghz,die_area_um2,25443.3
sac-1ghz,excepted_endpoints,44019
sac-1ghz,exceptions,18
sac-1ghz,hold_slack_ns,0.005284
sac-1ghz,max_delays_ns,16
sac-1ghz,period_ns,1
sac-1ghz,power_mw,23.7647
sac-1ghz,setup_slack_ns,0.062525
sac-1ghz,synth_cells,47714
sac-1ghz,timed_endpoints,51937
sac-1ghz,wire_length_um,382290
sac-w128,bench_cycles,1990
sac-w128,bench_throughput_pct,100
sac-w128,cell_area_um2,7874.64
sac-w128,core_area_um2,25092.9
sac-w128,die_area_um2,25443.3
sac-w128,excepted_endpoints,44019
sac-w128,exceptions,18
sac-w128,hold_slack_ns,0.006223
sac-w128,max_delays_ns,16
sac-w128,period_ns,1
sac-w128,power_mw,23.2121
sac-w128,setup_slack_ns,0.062418
sac-w128,synth_cells,47447
sac-w128,timed_endpoints,51857
sac-w128,wire_length_um,383186
