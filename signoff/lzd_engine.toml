include = ["signoff/lzd_engine.limits.toml", "signoff/power_sources.toml"]
design = "design.json"

[files]
synth = "build/flow/synth.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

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
reason = "the scan chains are stitched by location after the first global placement"

[[crossing]]
scheme = "reset"
from = ["rst_eng_n", "rst_half_n", "rst_qtr_n"]
modes = ["func"]
reason = "asynchronous reset pins, each released through a two-stage synchronizer on the root clock"

[power]
workload = "test=workload"
from_ns = "sustained_start_ns"
to_ns = "sustained_end_ns"
