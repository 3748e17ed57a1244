[tasks]
proof
false

[options]
mode prove
timeout 300
aigsmt z3

[engines]
abc pdr

[script]
read_slang --top lzd_csr --top lzd_csr_mutant lzd_pkg.sv lzd_csr.sv lzd_csr_mutant.sv
miter -equiv -flatten -make_assert lzd_csr lzd_csr_mutant miter
hierarchy -top miter
# A miter needs one start state for both copies, so every flop of both starts at zero.
setundef -zero -init
prep -top miter

[files]
rtl/lzd_pkg.sv
rtl/lzd_csr.sv

# The mutated copy is made here from rtl/lzd_csr.sv, so that it always follows the RTL. Each
# edit must match exactly once, or the job stops with an error.
--pycode-begin--
edits = [
    ("module lzd_csr\n", "module lzd_csr_mutant\n"),
    ("assign replay_event = replay_stage != replay_seen;", "assign replay_event = ~replay_stage != replay_seen;"),
]
if "proof" in tags:
    edits.append(("replay_seen <= replay_stage;", "replay_seen <= ~replay_stage;"))
text = open("rtl/lzd_csr.sv").read()
for old, new in edits:
    if text.count(old) != 1:
        raise ValueError("lzd_csr.sv: edit does not match exactly once: " + old.strip())
    text = text.replace(old, new)
output("[file lzd_csr_mutant.sv]")
for line in text.splitlines():
    output(line)
--pycode-end--
