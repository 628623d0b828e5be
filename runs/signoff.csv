name,figure,value
ndt_engine,bench_cycles,23461
ndt_engine,bench_iteration_end_ns,25645.5
ndt_engine,bench_iteration_start_ns,3569.1
ndt_engine,bench_pair_latency_cycles,65
ndt_engine,bench_pairs_per_kcycle,305.5
ndt_engine,cell_area_um2,4037.7
ndt_engine,core_area_um2,172286
ndt_engine,die_area_um2,174094
ndt_engine,excepted_endpoints,1926
ndt_engine,exceptions,12
ndt_engine,hold_slack_ns,0.004191
ndt_engine,max_delays_ns,13.441
ndt_engine,period_ns,0.941
ndt_engine,power_mw,381.616
ndt_engine,setup_slack_ns,0.026547
ndt_engine,synth_cells,18162
ndt_engine,timed_endpoints,18690
ndt_engine,wire_length_um,650426
ndt_engine_revb,aspect_ratio,1.15848
ndt_engine_revb,bench_cycles,23461
ndt_engine_revb,bench_iteration_end_ns,25645.5
ndt_engine_revb,bench_iteration_start_ns,3569.1
ndt_engine_revb,bench_pair_latency_cycles,65
ndt_engine_revb,bench_pairs_per_kcycle,305.5
ndt_engine_revb,cell_area_um2,4010.55
ndt_engine_revb,core_area_um2,161894
ndt_engine_revb,die_area_um2,163641
ndt_engine_revb,east_strip_um,27.81
ndt_engine_revb,excepted_endpoints,1926
ndt_engine_revb,exceptions,12
ndt_engine_revb,hold_slack_ns,0.005255
ndt_engine_revb,max_delays_ns,13.441
ndt_engine_revb,period_ns,0.941
ndt_engine_revb,power_mw,380.947
ndt_engine_revb,setup_slack_ns,0.022786
ndt_engine_revb,synth_cells,18162
ndt_engine_revb,timed_endpoints,18690
ndt_engine_revb,wire_length_um,657614
ndt_frontend,bench_cycles,23461
ndt_frontend,bench_iteration_end_ns,25645.5
ndt_frontend,bench_iteration_start_ns,3569.1
ndt_frontend,bench_pair_latency_cycles,65
ndt_frontend,bench_pairs_per_kcycle,305.5
ndt_frontend,cell_area_um2,3715.51
ndt_frontend,core_area_um2,7207.07
ndt_frontend,die_area_um2,7582.42
ndt_frontend,excepted_endpoints,0
ndt_frontend,exceptions,4
ndt_frontend,hold_slack_ns,0.006945
ndt_frontend,period_ns,0.941
ndt_frontend,power_mw,9.05699
ndt_frontend,setup_slack_ns,0.140118
ndt_frontend,synth_cells,25661
ndt_frontend,timed_endpoints,13284
ndt_frontend,wire_length_um,111357
ndt_lane,bench_cycles,23461
ndt_lane,bench_iteration_end_ns,25645.5
ndt_lane,bench_iteration_start_ns,3569.1
ndt_lane,bench_pair_latency_cycles,65
ndt_lane,bench_pairs_per_kcycle,305.5
ndt_lane,cell_area_um2,8092.99
ndt_lane,core_area_um2,21592.2
ndt_lane,die_area_um2,22233.3
ndt_lane,excepted_endpoints,0
ndt_lane,exceptions,4
ndt_lane,hold_slack_ns,0.010942
ndt_lane,period_ns,0.941
ndt_lane,power_mw,81.9713
ndt_lane,setup_slack_ns,0.002087
ndt_lane,synth_cells,57158
ndt_lane,timed_endpoints,28184
ndt_lane,wire_length_um,427843
