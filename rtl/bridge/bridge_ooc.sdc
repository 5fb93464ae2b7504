# ===========================================================================
# bridge_ooc.sdc : out-of-context clocks, a third above the design's
# ===========================================================================

# Capture, 80 MHz sensors
create_clock -period  9.375 [get_ports clk_pix_l]
create_clock -period  9.375 [get_ports clk_pix_r]

# Intake, writers, slot table and replay prefetch
create_clock -period  6.000 [get_ports clk_sys]

# Replay stream
create_clock -period 15.000 [get_ports clk_core]
