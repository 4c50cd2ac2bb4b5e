name,figure,value
vdc,bench_backpressure_beats,1400
vdc,bench_backpressure_ready_cycles,2058
vdc,bench_hit_cycles,1200
vdc,bench_hit_end_ns,2381
vdc,bench_hit_latency_cycles,12
vdc,bench_hit_start_ns,1250
vdc,bench_hit_vertices,3600
vdc,bench_lanes,3
vdc,cell_area_um2,13094.6
vdc,core_area_um2,47124.7
vdc,die_area_um2,49056.8
vdc,excepted_endpoints,2520
vdc,exceptions,8
vdc,hit_vertices_per_lane_cycle,1
vdc,hold_slack_ns,-0.006938
vdc,max_delays_ns,10.943
vdc,period_ns,0.943
vdc,power_mw,128.038
vdc,setup_slack_ns,-0.211249
vdc,synth_cells,85352
vdc,timed_endpoints,54029
vdc,wire_length_um,824245
