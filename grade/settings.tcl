# settings of the speed grade lzd_engine_1160 ahead of the clock tree, read after flow/settings.tcl

# scan
# At 862 ps the scan ports of mode func missed the catch-all budget by up to 72 ps after the
# tree, from chain ends in the east and west slices to pins in the middle of the south edge.
set scan_heads_at_pins 1
set scan_tails_at_pins 1
