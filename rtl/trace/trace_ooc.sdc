# ===========================================================================
# trace_ooc.sdc : out-of-context clocks, a third above the design's
# ===========================================================================

# Capture
create_clock -period 15.000 [get_ports clk_core]

# Writer
create_clock -period  6.000 [get_ports clk_sys]
