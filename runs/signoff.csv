name,figure,value
xpc,bench_frame_cycles,1024
xpc,bench_lanes,1
xpc,bench_latency_cycles,4544
xpc,cell_area_um2,10842.6
xpc,core_area_um2,27304.3
xpc,die_area_um2,28201.2
xpc,excepted_endpoints,8
xpc,exceptions,5
xpc,hold_slack_ns,0.007222
xpc,lane_frame_cycles,1024
xpc,max_delays_ns,0.889
xpc,period_ns,0.889
xpc,power_mw,78.6952
xpc,setup_slack_ns,0.010389
xpc,synth_cells,76353
xpc,timed_endpoints,50588
xpc,wire_length_um,436845
xpc_l2,bench_frame_cycles,512
xpc_l2,bench_lanes,2
xpc_l2,bench_latency_cycles,2496
xpc_l2,cell_area_um2,13810.7
xpc_l2,core_area_um2,32335.2
xpc_l2,die_area_um2,33310.9
xpc_l2,excepted_endpoints,8
xpc_l2,exceptions,5
xpc_l2,hold_slack_ns,0.007227
xpc_l2,max_delays_ns,0.889
xpc_l2,period_ns,0.889
xpc_l2,power_mw,85.0162
xpc_l2,setup_slack_ns,0.005194
xpc_l2,synth_cells,98267
xpc_l2,timed_endpoints,59086
xpc_l2,wire_length_um,535786
