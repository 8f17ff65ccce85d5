name,figure,value
fta_port,bench_cycles,21206
fta_port,bench_drain_cycles,1281
fta_port,bench_latency_cycles,10
fta_port,bench_latency_spread_cycles,0
fta_port,bench_rx_stall_cycles,0
fta_port,cell_area_um2,471964
fta_port,core_area_um2,1.79124e+06
fta_port,die_area_um2,1.85702e+06
fta_port,excepted_endpoints,0
fta_port,exceptions,3
fta_port,hold_slack_ns,0.093551
fta_port,period_ns,8.51
fta_port,power_mw,27.3141
fta_port,setup_slack_ns,0.259746
fta_port,synth_cells,13155
fta_port,timed_endpoints,22852
fta_port,wire_length_um,1.85404e+06
fta_port-eco,bench_cycles,21206
fta_port-eco,bench_drain_cycles,1281
fta_port-eco,bench_latency_cycles,10
fta_port-eco,bench_latency_spread_cycles,0
fta_port-eco,bench_rx_stall_cycles,0
fta_port-eco,cell_area_um2,479744
fta_port-eco,core_area_um2,1.79124e+06
fta_port-eco,die_area_um2,1.85702e+06
fta_port-eco,excepted_endpoints,0
fta_port-eco,exceptions,3
fta_port-eco,hold_slack_ns,0.08389
fta_port-eco,period_ns,8.51
fta_port-eco,power_mw,27.9131
fta_port-eco,setup_slack_ns,0.088312
fta_port-eco,synth_cells,13155
fta_port-eco,timed_endpoints,22852
fta_port-eco,wire_length_um,1.86665e+06
fta_top,bench_rx_stall_cycles,0
fta_top,cell_area_um2,409811
fta_top,core_area_um2,8.78356e+06
fta_top,die_area_um2,8.81557e+06
fta_top,excepted_endpoints,250
fta_top,exceptions,21
fta_top,hold_slack_ns,0.051524
fta_top,max_delays_ns,8.5
fta_top,period_ns,8.51
fta_top,power_mw,131.021
fta_top,setup_slack_ns,0.17254
fta_top,synth_cells,14041
fta_top,timed_endpoints,21205
fta_top,wire_length_um,1.90186e+06
fta_top-eco,bench_rx_stall_cycles,0
fta_top-eco,cell_area_um2,412277
fta_top-eco,core_area_um2,8.78356e+06
fta_top-eco,die_area_um2,8.81557e+06
fta_top-eco,excepted_endpoints,250
fta_top-eco,exceptions,21
fta_top-eco,hold_slack_ns,0.045216
fta_top-eco,max_delays_ns,8.5
fta_top-eco,period_ns,8.51
fta_top-eco,power_mw,133.751
fta_top-eco,setup_slack_ns,0.173964
fta_top-eco,synth_cells,14041
fta_top-eco,timed_endpoints,21205
fta_top-eco,wire_length_um,1.91032e+06
