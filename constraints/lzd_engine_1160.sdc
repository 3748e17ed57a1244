# times in ps

# The speed grade's engine period. The constraints of both modes read it, and clk_half, clk_qtr
# and the reset bound follow it. The grade's build reads the figure from this line.
set ::env(LZD_ENGINE_PERIOD) 862

# At 862 ps the chain heads' scan inputs have no window between setup at SS and hold at FF in
# mode func, so the mode's constraints time them for hold alone.
set ::env(LZD_SCAN_IN_HOLD_ONLY) 1
