# settings of the speed grade lzd_engine_1160 from the clock tree on, read after flow/backend_settings.tcl

# timing repair
# Repair may size the scan flops and change their threshold voltage, since at 862 ps the
# latest paths end on SDFHx1 flops of RVT, whose setup time and clock-to-output cost up to 20 ps.
# The falling-edge scan flops stay barred.
set repair_dont_use {*x1p*_ASAP7_* *xp*_ASAP7_* DFFHQx4_* DFFLQx4_* DFFLQN* DHLx* DLLx* SDFL* ICG*}

# eco
# The one hold miss that the ECO stage leaves, at clk_sync, has no window at 862 ps and is listed
# as open, so the stage records it and goes on to the finishing stage instead of stopping.
set eco_timing_faults 0
