[tasks]
proof
false

[options]
mode prove
proof: depth 2
false: depth 8
timeout 300

# With --stbv, z3 finds the false variant's counterexample in about 30 s. Without it, the
# base case had not decided step 6 after 15 minutes.
[engines]
smtbmc --stbv z3

[script]
proof: read_slang --top lzd_copy_engine lzd_pkg.sv lzd_copy_engine.sv issue_ready_check.sv
false: read_slang -D FALSE_CLAIM --top lzd_copy_engine lzd_pkg.sv lzd_copy_engine.sv issue_ready_check.sv
# The engine's own contract checks hold only inside the engine, so they are removed here,
# where every input is free.
chformal -remove t:$check a:src=lzd_copy_engine.sv:* %i
prep -top lzd_copy_engine

# keep only the cone of the checks
delete -output o:*
opt_clean

[files]
rtl/lzd_pkg.sv
rtl/lzd_copy_engine.sv
model/proofs/issue_ready_check.sv
