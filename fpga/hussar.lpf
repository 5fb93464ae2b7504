# ===========================================================================
# hussar.lpf : pins, I/O types and clocks of the ECP5 top level
# ===========================================================================

# ---------------------------------------------------------------------------
# Core clock
# ---------------------------------------------------------------------------

FREQUENCY NET  "clk_core"        50 MHz;

# ---------------------------------------------------------------------------
# Left sensor and sensor I2C, bank 7
# ---------------------------------------------------------------------------

FREQUENCY PORT "sensor_l_pclk"   80 MHz;

LOCATE COMP "sensor_l_pclk" SITE "F2";
LOCATE COMP "sensor_l_d[0]" SITE "C1";
LOCATE COMP "sensor_l_d[1]" SITE "D1";
LOCATE COMP "sensor_l_d[2]" SITE "D2";
LOCATE COMP "sensor_l_d[3]" SITE "E1";
LOCATE COMP "sensor_l_d[4]" SITE "H4";
LOCATE COMP "sensor_l_d[5]" SITE "G5";
LOCATE COMP "sensor_l_d[6]" SITE "H5";
LOCATE COMP "sensor_l_d[7]" SITE "H3";
LOCATE COMP "sensor_l_lv"   SITE "G3";
LOCATE COMP "sensor_l_fv"   SITE "F3";
LOCATE COMP "sensor_l_trig" SITE "E2";
LOCATE COMP "sensor_scl"    SITE "A2";
LOCATE COMP "sensor_sda"    SITE "C2";

IOBUF  PORT "sensor_l_pclk" IO_TYPE=LVCMOS18;
IOBUF  PORT "sensor_l_d[0]" IO_TYPE=LVCMOS18;
IOBUF  PORT "sensor_l_d[1]" IO_TYPE=LVCMOS18;
IOBUF  PORT "sensor_l_d[2]" IO_TYPE=LVCMOS18;
IOBUF  PORT "sensor_l_d[3]" IO_TYPE=LVCMOS18;
IOBUF  PORT "sensor_l_d[4]" IO_TYPE=LVCMOS18;
IOBUF  PORT "sensor_l_d[5]" IO_TYPE=LVCMOS18;
IOBUF  PORT "sensor_l_d[6]" IO_TYPE=LVCMOS18;
IOBUF  PORT "sensor_l_d[7]" IO_TYPE=LVCMOS18;
IOBUF  PORT "sensor_l_lv"   IO_TYPE=LVCMOS18;
IOBUF  PORT "sensor_l_fv"   IO_TYPE=LVCMOS18;
IOBUF  PORT "sensor_l_trig" IO_TYPE=LVCMOS18;
IOBUF  PORT "sensor_scl"    IO_TYPE=LVCMOS18;
IOBUF  PORT "sensor_sda"    IO_TYPE=LVCMOS18;

# ---------------------------------------------------------------------------
# Right sensor, bank 6
# ---------------------------------------------------------------------------

FREQUENCY PORT "sensor_r_pclk"   80 MHz;

LOCATE COMP "sensor_r_pclk" SITE "H2";
LOCATE COMP "sensor_r_d[0]" SITE "J4";
LOCATE COMP "sensor_r_d[1]" SITE "J5";
LOCATE COMP "sensor_r_d[2]" SITE "J3";
LOCATE COMP "sensor_r_d[3]" SITE "K3";
LOCATE COMP "sensor_r_d[4]" SITE "K2";
LOCATE COMP "sensor_r_d[5]" SITE "J1";
LOCATE COMP "sensor_r_d[6]" SITE "H1";
LOCATE COMP "sensor_r_d[7]" SITE "K1";
LOCATE COMP "sensor_r_lv"   SITE "G2";
LOCATE COMP "sensor_r_fv"   SITE "F1";
LOCATE COMP "sensor_r_trig" SITE "G1";

IOBUF  PORT "sensor_r_pclk" IO_TYPE=LVCMOS18;
IOBUF  PORT "sensor_r_d[0]" IO_TYPE=LVCMOS18;
IOBUF  PORT "sensor_r_d[1]" IO_TYPE=LVCMOS18;
IOBUF  PORT "sensor_r_d[2]" IO_TYPE=LVCMOS18;
IOBUF  PORT "sensor_r_d[3]" IO_TYPE=LVCMOS18;
IOBUF  PORT "sensor_r_d[4]" IO_TYPE=LVCMOS18;
IOBUF  PORT "sensor_r_d[5]" IO_TYPE=LVCMOS18;
IOBUF  PORT "sensor_r_d[6]" IO_TYPE=LVCMOS18;
IOBUF  PORT "sensor_r_d[7]" IO_TYPE=LVCMOS18;
IOBUF  PORT "sensor_r_lv"   IO_TYPE=LVCMOS18;
IOBUF  PORT "sensor_r_fv"   IO_TYPE=LVCMOS18;
IOBUF  PORT "sensor_r_trig" IO_TYPE=LVCMOS18;

# ---------------------------------------------------------------------------
# Oscillator and SDRAM, banks 2 and 3
# ---------------------------------------------------------------------------

FREQUENCY PORT "osc_clk"         25 MHz;
FREQUENCY NET  "clk_sys"         125 MHz;
FREQUENCY NET  "clk_sdram_phase" 125 MHz;

LOCATE COMP "osc_clk"      SITE "C18";
LOCATE COMP "sdram_dq[0]"  SITE "E16";
LOCATE COMP "sdram_dq[1]"  SITE "F16";
LOCATE COMP "sdram_dq[2]"  SITE "D18";
LOCATE COMP "sdram_dq[3]"  SITE "E17";
LOCATE COMP "sdram_dq[4]"  SITE "E18";
LOCATE COMP "sdram_dq[5]"  SITE "F18";
LOCATE COMP "sdram_dq[6]"  SITE "F17";
LOCATE COMP "sdram_dq[7]"  SITE "G18";
LOCATE COMP "sdram_dq[8]"  SITE "G16";
LOCATE COMP "sdram_dq[9]"  SITE "H16";
LOCATE COMP "sdram_dq[10]" SITE "H18";
LOCATE COMP "sdram_dq[11]" SITE "H17";
LOCATE COMP "sdram_dq[12]" SITE "J17";
LOCATE COMP "sdram_dq[13]" SITE "J16";
LOCATE COMP "sdram_dq[14]" SITE "K16";
LOCATE COMP "sdram_dq[15]" SITE "K17";
LOCATE COMP "sdram_dqm[0]" SITE "C20";
LOCATE COMP "sdram_dqm[1]" SITE "D19";
LOCATE COMP "sdram_clk"    SITE "E19";
LOCATE COMP "sdram_cke"    SITE "E20";
LOCATE COMP "sdram_cs_n"   SITE "F19";
LOCATE COMP "sdram_ras_n"  SITE "F20";
LOCATE COMP "sdram_cas_n"  SITE "G20";
LOCATE COMP "sdram_we_n"   SITE "G19";
LOCATE COMP "sdram_ba[0]"  SITE "H20";
LOCATE COMP "sdram_ba[1]"  SITE "J18";
LOCATE COMP "sdram_a[0]"   SITE "K18";
LOCATE COMP "sdram_a[1]"   SITE "J19";
LOCATE COMP "sdram_a[2]"   SITE "K19";
LOCATE COMP "sdram_a[3]"   SITE "J20";
LOCATE COMP "sdram_a[4]"   SITE "K20";
LOCATE COMP "sdram_a[5]"   SITE "L20";
LOCATE COMP "sdram_a[6]"   SITE "M20";
LOCATE COMP "sdram_a[7]"   SITE "L19";
LOCATE COMP "sdram_a[8]"   SITE "M19";
LOCATE COMP "sdram_a[9]"   SITE "L16";
LOCATE COMP "sdram_a[10]"  SITE "L17";
LOCATE COMP "sdram_a[11]"  SITE "L18";
LOCATE COMP "sdram_a[12]"  SITE "M18";
LOCATE COMP "sdram_dq[16]" SITE "N17";
LOCATE COMP "sdram_dq[17]" SITE "R16";
LOCATE COMP "sdram_dq[18]" SITE "R17";
LOCATE COMP "sdram_dq[19]" SITE "T16";
LOCATE COMP "sdram_dq[20]" SITE "N19";
LOCATE COMP "sdram_dq[21]" SITE "N20";
LOCATE COMP "sdram_dq[22]" SITE "P19";
LOCATE COMP "sdram_dq[23]" SITE "P18";
LOCATE COMP "sdram_dq[24]" SITE "P20";
LOCATE COMP "sdram_dq[25]" SITE "R20";
LOCATE COMP "sdram_dq[26]" SITE "T20";
LOCATE COMP "sdram_dq[27]" SITE "U20";
LOCATE COMP "sdram_dq[28]" SITE "T19";
LOCATE COMP "sdram_dq[29]" SITE "R18";
LOCATE COMP "sdram_dq[30]" SITE "U19";
LOCATE COMP "sdram_dq[31]" SITE "T18";
LOCATE COMP "sdram_dqm[2]" SITE "U18";
LOCATE COMP "sdram_dqm[3]" SITE "U17";

IOBUF  PORT "osc_clk"      IO_TYPE=LVCMOS33;
IOBUF  PORT "sdram_dq[0]"  IO_TYPE=LVCMOS33;
IOBUF  PORT "sdram_dq[1]"  IO_TYPE=LVCMOS33;
IOBUF  PORT "sdram_dq[2]"  IO_TYPE=LVCMOS33;
IOBUF  PORT "sdram_dq[3]"  IO_TYPE=LVCMOS33;
IOBUF  PORT "sdram_dq[4]"  IO_TYPE=LVCMOS33;
IOBUF  PORT "sdram_dq[5]"  IO_TYPE=LVCMOS33;
IOBUF  PORT "sdram_dq[6]"  IO_TYPE=LVCMOS33;
IOBUF  PORT "sdram_dq[7]"  IO_TYPE=LVCMOS33;
IOBUF  PORT "sdram_dq[8]"  IO_TYPE=LVCMOS33;
IOBUF  PORT "sdram_dq[9]"  IO_TYPE=LVCMOS33;
IOBUF  PORT "sdram_dq[10]" IO_TYPE=LVCMOS33;
IOBUF  PORT "sdram_dq[11]" IO_TYPE=LVCMOS33;
IOBUF  PORT "sdram_dq[12]" IO_TYPE=LVCMOS33;
IOBUF  PORT "sdram_dq[13]" IO_TYPE=LVCMOS33;
IOBUF  PORT "sdram_dq[14]" IO_TYPE=LVCMOS33;
IOBUF  PORT "sdram_dq[15]" IO_TYPE=LVCMOS33;
IOBUF  PORT "sdram_dqm[0]" IO_TYPE=LVCMOS33;
IOBUF  PORT "sdram_dqm[1]" IO_TYPE=LVCMOS33;
IOBUF  PORT "sdram_clk"    IO_TYPE=LVCMOS33;
IOBUF  PORT "sdram_cke"    IO_TYPE=LVCMOS33;
IOBUF  PORT "sdram_cs_n"   IO_TYPE=LVCMOS33;
IOBUF  PORT "sdram_ras_n"  IO_TYPE=LVCMOS33;
IOBUF  PORT "sdram_cas_n"  IO_TYPE=LVCMOS33;
IOBUF  PORT "sdram_we_n"   IO_TYPE=LVCMOS33;
IOBUF  PORT "sdram_ba[0]"  IO_TYPE=LVCMOS33;
IOBUF  PORT "sdram_ba[1]"  IO_TYPE=LVCMOS33;
IOBUF  PORT "sdram_a[0]"   IO_TYPE=LVCMOS33;
IOBUF  PORT "sdram_a[1]"   IO_TYPE=LVCMOS33;
IOBUF  PORT "sdram_a[2]"   IO_TYPE=LVCMOS33;
IOBUF  PORT "sdram_a[3]"   IO_TYPE=LVCMOS33;
IOBUF  PORT "sdram_a[4]"   IO_TYPE=LVCMOS33;
IOBUF  PORT "sdram_a[5]"   IO_TYPE=LVCMOS33;
IOBUF  PORT "sdram_a[6]"   IO_TYPE=LVCMOS33;
IOBUF  PORT "sdram_a[7]"   IO_TYPE=LVCMOS33;
IOBUF  PORT "sdram_a[8]"   IO_TYPE=LVCMOS33;
IOBUF  PORT "sdram_a[9]"   IO_TYPE=LVCMOS33;
IOBUF  PORT "sdram_a[10]"  IO_TYPE=LVCMOS33;
IOBUF  PORT "sdram_a[11]"  IO_TYPE=LVCMOS33;
IOBUF  PORT "sdram_a[12]"  IO_TYPE=LVCMOS33;
IOBUF  PORT "sdram_dq[16]" IO_TYPE=LVCMOS33;
IOBUF  PORT "sdram_dq[17]" IO_TYPE=LVCMOS33;
IOBUF  PORT "sdram_dq[18]" IO_TYPE=LVCMOS33;
IOBUF  PORT "sdram_dq[19]" IO_TYPE=LVCMOS33;
IOBUF  PORT "sdram_dq[20]" IO_TYPE=LVCMOS33;
IOBUF  PORT "sdram_dq[21]" IO_TYPE=LVCMOS33;
IOBUF  PORT "sdram_dq[22]" IO_TYPE=LVCMOS33;
IOBUF  PORT "sdram_dq[23]" IO_TYPE=LVCMOS33;
IOBUF  PORT "sdram_dq[24]" IO_TYPE=LVCMOS33;
IOBUF  PORT "sdram_dq[25]" IO_TYPE=LVCMOS33;
IOBUF  PORT "sdram_dq[26]" IO_TYPE=LVCMOS33;
IOBUF  PORT "sdram_dq[27]" IO_TYPE=LVCMOS33;
IOBUF  PORT "sdram_dq[28]" IO_TYPE=LVCMOS33;
IOBUF  PORT "sdram_dq[29]" IO_TYPE=LVCMOS33;
IOBUF  PORT "sdram_dq[30]" IO_TYPE=LVCMOS33;
IOBUF  PORT "sdram_dq[31]" IO_TYPE=LVCMOS33;
IOBUF  PORT "sdram_dqm[2]" IO_TYPE=LVCMOS33;
IOBUF  PORT "sdram_dqm[3]" IO_TYPE=LVCMOS33;

# ---------------------------------------------------------------------------
# RGMII and PHY management, bank 1
# ---------------------------------------------------------------------------

FREQUENCY NET  "clk_tx"          125 MHz;
FREQUENCY PORT "rgmii_rxc"       125 MHz;

LOCATE COMP "rgmii_rxc"    SITE "B12";
LOCATE COMP "rgmii_rx_ctl" SITE "C12";
LOCATE COMP "rgmii_rxd[0]" SITE "D12";
LOCATE COMP "rgmii_rxd[1]" SITE "E12";
LOCATE COMP "rgmii_rxd[2]" SITE "D11";
LOCATE COMP "rgmii_rxd[3]" SITE "E11";
LOCATE COMP "rgmii_txc"    SITE "A12";
LOCATE COMP "rgmii_tx_ctl" SITE "A13";
LOCATE COMP "rgmii_txd[0]" SITE "B13";
LOCATE COMP "rgmii_txd[1]" SITE "C13";
LOCATE COMP "rgmii_txd[2]" SITE "D13";
LOCATE COMP "rgmii_txd[3]" SITE "E13";
LOCATE COMP "phy_mdc"      SITE "A14";
LOCATE COMP "phy_mdio"     SITE "C14";
LOCATE COMP "phy_rst_n"    SITE "D14";

IOBUF  PORT "rgmii_rxc"    IO_TYPE=LVCMOS25;
IOBUF  PORT "rgmii_rx_ctl" IO_TYPE=LVCMOS25;
IOBUF  PORT "rgmii_rxd[0]" IO_TYPE=LVCMOS25;
IOBUF  PORT "rgmii_rxd[1]" IO_TYPE=LVCMOS25;
IOBUF  PORT "rgmii_rxd[2]" IO_TYPE=LVCMOS25;
IOBUF  PORT "rgmii_rxd[3]" IO_TYPE=LVCMOS25;
IOBUF  PORT "rgmii_txc"    IO_TYPE=LVCMOS25;
IOBUF  PORT "rgmii_tx_ctl" IO_TYPE=LVCMOS25;
IOBUF  PORT "rgmii_txd[0]" IO_TYPE=LVCMOS25;
IOBUF  PORT "rgmii_txd[1]" IO_TYPE=LVCMOS25;
IOBUF  PORT "rgmii_txd[2]" IO_TYPE=LVCMOS25;
IOBUF  PORT "rgmii_txd[3]" IO_TYPE=LVCMOS25;
IOBUF  PORT "phy_mdc"      IO_TYPE=LVCMOS25;
IOBUF  PORT "phy_mdio"     IO_TYPE=LVCMOS25;
IOBUF  PORT "phy_rst_n"    IO_TYPE=LVCMOS25;

# ---------------------------------------------------------------------------
# USB bridge and board, bank 0
# ---------------------------------------------------------------------------

FREQUENCY PORT "usb_clkout"      60 MHz;

LOCATE COMP "usb_clkout"   SITE "B11";
LOCATE COMP "usb_d[0]"     SITE "A10";
LOCATE COMP "usb_d[1]"     SITE "A11";
LOCATE COMP "usb_d[2]"     SITE "A9";
LOCATE COMP "usb_d[3]"     SITE "B10";
LOCATE COMP "usb_d[4]"     SITE "B9";
LOCATE COMP "usb_d[5]"     SITE "C10";
LOCATE COMP "usb_d[6]"     SITE "D10";
LOCATE COMP "usb_d[7]"     SITE "E10";
LOCATE COMP "usb_rxf_n"    SITE "C9";
LOCATE COMP "usb_txe_n"    SITE "D9";
LOCATE COMP "usb_rd_n"     SITE "E9";
LOCATE COMP "usb_wr_n"     SITE "A7";
LOCATE COMP "usb_oe_n"     SITE "A8";
LOCATE COMP "board_rst_n"  SITE "C8";
LOCATE COMP "board_status" SITE "B8";

IOBUF  PORT "usb_clkout"   IO_TYPE=LVCMOS33;
IOBUF  PORT "usb_d[0]"     IO_TYPE=LVCMOS33;
IOBUF  PORT "usb_d[1]"     IO_TYPE=LVCMOS33;
IOBUF  PORT "usb_d[2]"     IO_TYPE=LVCMOS33;
IOBUF  PORT "usb_d[3]"     IO_TYPE=LVCMOS33;
IOBUF  PORT "usb_d[4]"     IO_TYPE=LVCMOS33;
IOBUF  PORT "usb_d[5]"     IO_TYPE=LVCMOS33;
IOBUF  PORT "usb_d[6]"     IO_TYPE=LVCMOS33;
IOBUF  PORT "usb_d[7]"     IO_TYPE=LVCMOS33;
IOBUF  PORT "usb_rxf_n"    IO_TYPE=LVCMOS33;
IOBUF  PORT "usb_txe_n"    IO_TYPE=LVCMOS33;
IOBUF  PORT "usb_rd_n"     IO_TYPE=LVCMOS33;
IOBUF  PORT "usb_wr_n"     IO_TYPE=LVCMOS33;
IOBUF  PORT "usb_oe_n"     IO_TYPE=LVCMOS33;
IOBUF  PORT "board_rst_n"  IO_TYPE=LVCMOS33 PULLMODE=UP;
IOBUF  PORT "board_status" IO_TYPE=LVCMOS33;
