name,figure,value
vdc,bench_backpressure_beats,1400
vdc,bench_backpressure_ready_cycles,2058
vdc,bench_hit_cycles,1200
vdc,bench_hit_end_ns,2384
vdc,bench_hit_latency_cycles,12
vdc,bench_hit_start_ns,1253
vdc,bench_hit_vertices,3600
vdc,bench_lanes,3
vdc,cell_area_um2,13163.9
vdc,core_area_um2,47356.8
vdc,die_area_um2,49224
vdc,excepted_endpoints,2520
vdc,exceptions,8
vdc,hit_vertices_per_lane_cycle,1
vdc,hold_slack_ns,0.005675
vdc,max_delays_ns,10.943
vdc,period_ns,0.943
vdc,power_mw,130.275
vdc,setup_slack_ns,0.003928
vdc,synth_cells,86491
vdc,timed_endpoints,54604
vdc,wire_length_um,883365
