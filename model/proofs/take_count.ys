read_slang --top lzd_copy_engine --ignore-assertions rtl/lzd_pkg.sv rtl/lzd_copy_engine.sv
proc
opt_clean

# input cone of the take count, cut at the registers
select -set cone w:token_take %ci*:-$dff,$adff,$aldff,$dffsr,$dlatch

prove:
# no input and no register state gives a take count of 3
sat -set token_take 2'b11 -falsify -timeout 300 -show token_take,token_count,queue_token_valid,fetch_go @cone

# The labels split the script. The proof is "script take_count.ys :false", and the false
# variant is "script take_count.ys :prove" followed by "script take_count.ys false:".
false:
# no input and no register state gives a take count of 2
sat -set token_take 2'b10 -falsify -timeout 300 -show token_take,token_count,queue_token_valid,fetch_go @cone
