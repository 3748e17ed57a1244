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
