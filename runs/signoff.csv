name,figure,value
sac,bench_cycles,3374
sac,bench_throughput_pct,100
sac,cell_area_um2,7816.75
sac,core_area_um2,25092.9
sac,die_area_um2,25443.3
sac,excepted_endpoints,24648
sac,exceptions,18
sac,hold_slack_ns,0.006798
sac,max_delays_ns,16.111
sac,period_ns,1.111
sac,power_mw,20.4974
sac,setup_slack_ns,0.068708
sac,synth_cells,47298
sac,timed_endpoints,51135
sac,wire_length_um,372879
