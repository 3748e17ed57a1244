name,figure,value
lzd_engine,bench_bytes_per_kcycle,11977
lzd_engine,bench_idle_end_ns,18434.8
lzd_engine,bench_idle_start_ns,14662.8
lzd_engine,bench_sustained_end_ns,10619.1
lzd_engine,bench_sustained_start_ns,298.871
lzd_engine,cell_area_um2,8306.66
lzd_engine,core_area_um2,65543
lzd_engine,die_area_um2,66658.2
lzd_engine,excepted_endpoints,42
lzd_engine,exceptions,8
lzd_engine,hold_slack_ns,0.013106
lzd_engine,max_delays_ns,0.943
lzd_engine,period_ns,0.943
lzd_engine,power_mw,96.7997
lzd_engine,setup_slack_ns,0.00556
lzd_engine,synth_cells,47838
lzd_engine,timed_endpoints,41301
lzd_engine,wire_length_um,563274
