name,figure,value
fta_port,bench_cycles,21206
fta_port,bench_drain_cycles,1281
fta_port,bench_latency_cycles,10
fta_port,bench_latency_spread_cycles,0
fta_port,bench_rx_stall_cycles,0
fta_port,cell_area_um2,458528
fta_port,core_area_um2,1.79124e+06
fta_port,die_area_um2,1.85702e+06
fta_port,excepted_endpoints,0
fta_port,exceptions,3
fta_port,hold_slack_ns,0.074271
fta_port,period_ns,8.51
fta_port,power_mw,16.7056
fta_port,setup_slack_ns,0.035216
fta_port,synth_cells,12602
fta_port,timed_endpoints,23223
fta_port,wire_length_um,1.86766e+06
fta_port-eco,bench_cycles,21206
fta_port-eco,bench_drain_cycles,1281
fta_port-eco,bench_latency_cycles,10
fta_port-eco,bench_latency_spread_cycles,0
fta_port-eco,bench_rx_stall_cycles,0
fta_port-eco,cell_area_um2,477982
fta_port-eco,core_area_um2,1.79124e+06
fta_port-eco,die_area_um2,1.85702e+06
fta_port-eco,excepted_endpoints,0
fta_port-eco,exceptions,3
fta_port-eco,hold_slack_ns,0.088529
fta_port-eco,period_ns,8.51
fta_port-eco,power_mw,17.1983
fta_port-eco,setup_slack_ns,0.141253
fta_port-eco,synth_cells,12602
fta_port-eco,timed_endpoints,23223
fta_port-eco,wire_length_um,1.8702e+06
fta_top,bench_rx_stall_cycles,0
fta_top,cell_area_um2,426720
fta_top,core_area_um2,8.78356e+06
fta_top,die_area_um2,8.81557e+06
fta_top,excepted_endpoints,248
fta_top,exceptions,20
fta_top,hold_slack_ns,0.047669
fta_top,max_delays_ns,8.5
fta_top,period_ns,8.51
fta_top,power_mw,75.7567
fta_top,setup_slack_ns,0.15979
fta_top,synth_cells,13347
fta_top,timed_endpoints,25417
fta_top,wire_length_um,2.05256e+06
fta_top-eco,bench_rx_stall_cycles,0
fta_top-eco,cell_area_um2,430630
fta_top-eco,core_area_um2,8.78356e+06
fta_top-eco,die_area_um2,8.81557e+06
fta_top-eco,excepted_endpoints,248
fta_top-eco,exceptions,20
fta_top-eco,hold_slack_ns,0.043506
fta_top-eco,max_delays_ns,8.5
fta_top-eco,period_ns,8.51
fta_top-eco,power_mw,77.921
fta_top-eco,setup_slack_ns,0.112859
fta_top-eco,synth_cells,13347
fta_top-eco,timed_endpoints,25417
fta_top-eco,wire_length_um,2.06646e+06
