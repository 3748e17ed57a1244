# lzd_engine_eco3: the third functional ECO, on the layout of lzd_engine_eco2, held to the limits of lzd_engine from the specification
kind = "block"
kit = "asap7"
cells = 96000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_2048x39 = 3.0
macro_mw.fakeregfile_128x64 = 1.5

# clocks in mode func
[[timing.clock]]
name = "clk_eng"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_half"
modes = ["func"]
period_ns = 1.886
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_qtr"
modes = ["func"]
period_ns = 3.772
uncertainty_ns = [0.008, 0.030]

# clock in mode shift
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# port budgets in mode func; the first entry that matches a port binds, so the catch-all comes last
[[timing.port]]
name = "s_in_*"
modes = ["func"]
input_ns = [0.0, 0.850]
output_ns = [0.0, 0.850]

[[timing.port]]
name = "m_out_*"
modes = ["func"]
input_ns = [0.0, 1.040]
output_ns = [0.0, 1.040]

[[timing.port]]
name = "m_rf_*"
modes = ["func"]
input_ns = [0.0, 1.510]
output_ns = [0.0, 1.510]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.660]
output_ns = [0.0, 0.660]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# port budgets in mode shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# sustained throughput on the 2:1 workload, output bytes per 1,000 engine cycles
[[goal]]
figure = "bench_bytes_per_kcycle"
min = 16000

# outline fixed at RTL freeze: 53% starting utilization of the frozen netlist, die 282.474 x 235.980 um
[[goal]]
figure = "die_area_um2"
max = 66700
