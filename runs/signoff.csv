name,figure,value
sac,bench_cycles,3374
sac,bench_throughput_pct,100
sac,cell_area_um2,8019.58
sac,core_area_um2,25092.9
sac,die_area_um2,25443.3
sac,excepted_endpoints,13772
sac,exceptions,18
sac,hold_slack_ns,0.012976
sac,max_delays_ns,16.111
sac,period_ns,1.111
sac,power_mw,20.8928
sac,setup_slack_ns,0.071012
sac,synth_cells,47746
sac,timed_endpoints,41386
sac,wire_length_um,364811
