// ===========================================================================
// tb_netlist.svh : smoke test settings for the synthesized netlist
// ===========================================================================

`define TB_NETLIST

// The pad cells keep the instance names of the FPGA top level. The drive
// enable of bit 0 stands for its bus, because the synthesis flow gives each
// pad its own copy of the enable register.
`define TB_USB_D_DRIVEN    (dut.\g_usb_d[0].u_d .T === 1'b0)
`define TB_SDRAM_DQ_DRIVEN (dut.\g_sdram_dq[0].u_dq .T === 1'b0)
