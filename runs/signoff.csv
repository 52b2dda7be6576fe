name,figure,value
xpc,bench_frame_cycles,1024
xpc,bench_lanes,1
xpc,bench_latency_cycles,4544
xpc,cell_area_um2,10859.5
xpc,core_area_um2,27304.3
xpc,die_area_um2,28201.2
xpc,excepted_endpoints,8
xpc,exceptions,5
xpc,hold_slack_ns,0.005833
xpc,lane_frame_cycles,1024
xpc,max_delays_ns,0.889
xpc,period_ns,0.889
xpc,power_mw,79.4855
xpc,setup_slack_ns,0.00653
xpc,synth_cells,76374
xpc,timed_endpoints,50578
xpc,wire_length_um,439070
