name,figure,value
lzd_engine,bench_bytes_per_kcycle,14674
lzd_engine,bench_idle_end_ns,24960.4
lzd_engine,bench_idle_start_ns,21188.4
lzd_engine,bench_sustained_end_ns,17144.6
lzd_engine,bench_sustained_start_ns,298.871
lzd_engine,cell_area_um2,9552.79
lzd_engine,core_area_um2,65543
lzd_engine,die_area_um2,66658.2
lzd_engine,excepted_endpoints,42
lzd_engine,exceptions,8
lzd_engine,hold_slack_ns,0.010755
lzd_engine,max_delays_ns,0.943
lzd_engine,period_ns,0.943
lzd_engine,power_mw,103.788
lzd_engine,setup_slack_ns,0.012362
lzd_engine,synth_cells,56215
lzd_engine,timed_endpoints,43301
lzd_engine,wire_length_um,667232
lzd_engine_1160,bench_bytes_per_kcycle,14674
lzd_engine_1160,bench_idle_end_ns,22826.7
lzd_engine_1160,bench_idle_start_ns,19378.7
lzd_engine_1160,bench_sustained_end_ns,15682.3
lzd_engine_1160,bench_sustained_start_ns,283.538
lzd_engine_1160,cell_area_um2,9503.87
lzd_engine_1160,core_area_um2,65543
lzd_engine_1160,die_area_um2,66658.2
lzd_engine_1160,excepted_endpoints,58
lzd_engine_1160,exceptions,9
lzd_engine_1160,hold_slack_ns,0.006576
lzd_engine_1160,max_delays_ns,0.862
lzd_engine_1160,period_ns,0.862
lzd_engine_1160,power_mw,110.302
lzd_engine_1160,setup_slack_ns,0.013287
lzd_engine_1160,synth_cells,57125
lzd_engine_1160,throughput_mbytes_per_s,17021.8
lzd_engine_1160,timed_endpoints,43493
lzd_engine_1160,wire_length_um,638621
lzd_engine_eco1,bench_bytes_per_kcycle,14674
lzd_engine_eco1,bench_idle_end_ns,24971.7
lzd_engine_eco1,bench_idle_start_ns,21199.7
lzd_engine_eco1,bench_sustained_end_ns,17155.9
lzd_engine_eco1,bench_sustained_start_ns,310.187
lzd_engine_eco1,cell_area_um2,9597.65
lzd_engine_eco1,core_area_um2,65543
lzd_engine_eco1,die_area_um2,66658.2
lzd_engine_eco1,excepted_endpoints,42
lzd_engine_eco1,exceptions,8
lzd_engine_eco1,hold_slack_ns,0.010528
lzd_engine_eco1,max_delays_ns,0.943
lzd_engine_eco1,period_ns,0.943
lzd_engine_eco1,power_mw,103.884
lzd_engine_eco1,setup_slack_ns,0.012387
lzd_engine_eco1,synth_cells,56332
lzd_engine_eco1,timed_endpoints,43501
lzd_engine_eco1,wire_length_um,670862
lzd_engine_eco2,bench_bytes_per_kcycle,14674
lzd_engine_eco2,bench_idle_end_ns,24971.7
lzd_engine_eco2,bench_idle_start_ns,21199.7
lzd_engine_eco2,bench_sustained_end_ns,17155.9
lzd_engine_eco2,bench_sustained_start_ns,310.187
lzd_engine_eco2,cell_area_um2,9600.2
lzd_engine_eco2,core_area_um2,65543
lzd_engine_eco2,die_area_um2,66658.2
lzd_engine_eco2,excepted_endpoints,42
lzd_engine_eco2,exceptions,8
lzd_engine_eco2,hold_slack_ns,0.010522
lzd_engine_eco2,max_delays_ns,0.943
lzd_engine_eco2,period_ns,0.943
lzd_engine_eco2,power_mw,103.885
lzd_engine_eco2,setup_slack_ns,0.012267
lzd_engine_eco2,synth_cells,56600
lzd_engine_eco2,timed_endpoints,43505
lzd_engine_eco2,wire_length_um,670960
lzd_engine_eco3,bench_bytes_per_kcycle,14674
lzd_engine_eco3,bench_idle_end_ns,24971.7
lzd_engine_eco3,bench_idle_start_ns,21199.7
lzd_engine_eco3,bench_sustained_end_ns,17155.9
lzd_engine_eco3,bench_sustained_start_ns,310.187
lzd_engine_eco3,cell_area_um2,9602.42
lzd_engine_eco3,core_area_um2,65543
lzd_engine_eco3,die_area_um2,66658.2
lzd_engine_eco3,excepted_endpoints,42
lzd_engine_eco3,exceptions,8
lzd_engine_eco3,hold_slack_ns,0.010529
lzd_engine_eco3,max_delays_ns,0.943
lzd_engine_eco3,period_ns,0.943
lzd_engine_eco3,power_mw,103.886
lzd_engine_eco3,setup_slack_ns,0.012471
lzd_engine_eco3,synth_cells,56646
lzd_engine_eco3,timed_endpoints,43509
lzd_engine_eco3,wire_length_um,671406
