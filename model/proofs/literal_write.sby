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
proof: read_slang --top literal_write_check lzd_pkg.sv lzd_queue_ram.sv lzd_token_queue.sv fakeregfile_128x64.v literal_write_check.sv
false: read_slang -D FALSE_CLAIM --top literal_write_check lzd_pkg.sv lzd_queue_ram.sv lzd_token_queue.sv fakeregfile_128x64.v literal_write_check.sv
prep -top literal_write_check

[files]
rtl/lzd_pkg.sv
rtl/lzd_queue_ram.sv
rtl/lzd_token_queue.sv
tb/macros/fakeregfile_128x64.v
model/proofs/literal_write_check.sv
