include = ["signoff/lzd_engine_eco3.limits.toml", "signoff/power_sources.toml"]
design = "eco/eco3_design.json"

[files]
synth = "build/eco3/synth/synth.v"
def = "build/eco3/flow/final.def"
gds = "build/eco3/flow/final.gds"

# the routed database of release 1.4, as make builds it from the frozen sources and the first two ECOs
[frozen]
start = "build/eco2/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]

[[mode]]
name = "func"
sdc = ["constraints/lzd_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lzd_engine_shift.sdc"]

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/macros/fakeram7_2048x39.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location after the first global placement, and the flops of the three ECOs are joined to them"

[[allow]]
what = "constant_output"
names = ["csr_bresp", "csr_rresp"]
reason = "every CSR access ends with OKAY, unlisted addresses included (interface, csr port)"

[[allow]]
what = "constant_output"
names = ["m_rf_arid", "m_rf_arsize", "m_rf_arburst"]
reason = "refetch reads are incrementing bursts of 32-byte beats with ID 0 (interface, m_rf port)"

[[allow]]
what = "unread_input"
names = ["csr_araddr[0]", "csr_araddr[1]", "csr_awaddr[0]", "csr_awaddr[1]"]
reason = "registers are 32 bits at 4-byte aligned addresses, and address bits 1:0 are ignored (interface, csr port)"

[[allow]]
what = "unread_input"
names = ["m_rf_rid"]
reason = "the refetch port issues ID 0 only and expects data in order (interface, m_rf port)"

[[crossing]]
scheme = "reset"
from = ["rst_eng_n", "rst_half_n", "rst_qtr_n"]
modes = ["func"]
reason = "asynchronous reset pins, each released through a two-stage synchronizer on the root clock"

[power]
workload = "test=workload"
from_ns = "sustained_start_ns"
to_ns = "sustained_end_ns"

# targets of the change (specification, section "Third functional ECO"): 1 flop and 22 gates by
# construction, up to 2 repair buffers at each of the 30 register inputs whose paths change, no
# frozen cell moved, and the 23 new and 19 changed nets with those of the repair buffers and
# neighbours that the router moves
[[goal]]
figure = "cells_added"
max = 85

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 180
