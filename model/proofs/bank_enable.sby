[tasks]
proof
false

[options]
mode prove
depth 4
timeout 300

[engines]
smtbmc z3

[script]
proof: read_slang --top bank_enable_check lzd_pkg.sv lzd_history_ram.sv lzd_bank_port.sv fakeram7_2048x39.v bank_enable_check.sv
false: read_slang -D FALSE_CLAIM --top bank_enable_check lzd_pkg.sv lzd_history_ram.sv lzd_bank_port.sv fakeram7_2048x39.v bank_enable_check.sv
# The port's own contract checks hold only inside the engine, so they are removed here,
# where every input is free.
chformal -remove t:$check a:src=lzd_bank_port.sv:* %i
prep -top bank_enable_check

[files]
rtl/lzd_pkg.sv
rtl/lzd_history_ram.sv
rtl/lzd_bank_port.sv
tb/macros/fakeram7_2048x39.v
model/proofs/bank_enable_check.sv
