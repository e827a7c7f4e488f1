name,figure,value
sac,bench_cycles,3374
sac,bench_throughput_pct,100
sac,cell_area_um2,7846.18
sac,core_area_um2,25092.9
sac,die_area_um2,25443.3
sac,excepted_endpoints,43534
sac,exceptions,18
sac,hold_slack_ns,0.00492
sac,max_delays_ns,16.111
sac,period_ns,1.111
sac,power_mw,20.8499
sac,setup_slack_ns,0.161778
sac,synth_cells,47359
sac,timed_endpoints,51135
sac,wire_length_um,385368
sac-1ghz,bench_cycles,3374
sac-1ghz,bench_throughput_pct,100
sac-1ghz,cell_area_um2,7846.18
sac-1ghz,core_area_um2,25092.9
sac-1ghz,die_area_um2,25443.3
sac-1ghz,excepted_endpoints,43534
sac-1ghz,exceptions,18
sac-1ghz,hold_slack_ns,0.00492
sac-1ghz,max_delays_ns,16
sac-1ghz,period_ns,1
sac-1ghz,power_mw,21.7056
sac-1ghz,setup_slack_ns,0.050778
sac-1ghz,synth_cells,47359
sac-1ghz,timed_endpoints,51135
sac-1ghz,wire_length_um,385368
