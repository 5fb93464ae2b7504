# ===========================================================================
# host_ooc.sdc : out-of-context clocks, a third above the design's
# ===========================================================================

# Reset controller
create_clock -period 30.000 [get_ports clk_osc]

# Host port
create_clock -period 12.500 [get_ports clk_usb]

# Register targets and reset synchronizers
create_clock -period  6.000 [get_ports clk_sys]
create_clock -period  6.000 [get_ports clk_sdram_phase]
create_clock -period 15.000 [get_ports clk_core]
create_clock -period  6.000 [get_ports clk_tx]
create_clock -period  6.000 [get_ports clk_rx]
create_clock -period  9.375 [get_ports clk_pix_l]
create_clock -period  9.375 [get_ports clk_pix_r]
