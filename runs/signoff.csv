name,figure,value
bsd_lane,bench_peak_latency_cycles,10
bsd_lane,bench_samples_per_lane_cycle,2
bsd_lane,cell_area_um2,5851.36
bsd_lane,core_area_um2,10878.6
bsd_lane,die_area_um2,11341.1
bsd_lane,excepted_endpoints,74
bsd_lane,exceptions,46
bsd_lane,hold_slack_ns,0.005503
bsd_lane,max_delays_ns,0.888889
bsd_lane,period_ns,0.888889
bsd_lane,power_mw,23.4248
bsd_lane,setup_slack_ns,0.014136
bsd_lane,synth_cells,42606
bsd_lane,timed_endpoints,29197
bsd_lane,wire_length_um,148550
bsd_top,bench_samples_per_lane_cycle,2
bsd_top,bench_switch_slow_cycles,13.1
bsd_top,cell_area_um2,4489.53
bsd_top,core_area_um2,133785
bsd_top,die_area_um2,135379
bsd_top,excepted_endpoints,15358
bsd_top,exceptions,71
bsd_top,hold_slack_ns,0.001613
bsd_top,max_delays_ns,27.2178
bsd_top,period_ns,0.888889
bsd_top,power_mw,250.165
bsd_top,setup_slack_ns,0.009549
bsd_top,synth_cells,29006
bsd_top,timed_endpoints,33068
bsd_top,wire_length_um,469292
