# ===========================================================================
# clocks.lpf : two clocks of the crossing check cases
# ===========================================================================

FREQUENCY PORT "clk_a" 100 MHz;
FREQUENCY PORT "clk_b" 50 MHz;
