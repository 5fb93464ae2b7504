.. ===========================================================================
.. pins.rst : pin and bank plan, clocks and resets
.. ===========================================================================

1 Pins, Clocks and Resets
=========================

The FPGA top level (``hussar_fpga_top``) carries the subsystem
(``hussar_subsystem``) on the LFE5U-85F, speed grade 8, in the CABGA381
package. It adds the PLL, the DDR registers of the RGMII pins and the SDRAM
clock, the receive delay cells, the tristate buffers and the input registers
of the sensor buses, and it uses 115 of the 205 user I/O balls. The ball, I/O
type and frequency constraints are kept in ``fpga/hussar.lpf``. The constraint
check (``scripts/check_constraints.py``) compares that file and the PLL
settings of the top level with the tables of this section and with the clock
table of section 2.1 of the specification.

1.1 Banks
---------

The camera ports share the left side at 1.8 V and the SDRAM takes the right
side at 3.3 V. The banks are listed in the following table. Every port of a
bank uses the I/O type of its VCCIO.

====  =====  =====  ========  ===========================================  ====
Bank  Side   VCCIO  I/O type  Interface                                    Pins
====  =====  =====  ========  ===========================================  ====
0     top    3.3 V  LVCMOS33  USB bridge, board reset and status           16
1     top    2.5 V  LVCMOS25  RGMII, PHY management and reset              15
2     right  3.3 V  LVCMOS33  oscillator, SDRAM data 15:0 and commands     32
3     right  3.3 V  LVCMOS33  SDRAM address 12:5 and data 31:16            26
6     left   1.8 V  LVCMOS18  right sensor                                 12
7     left   1.8 V  LVCMOS18  left sensor, sensor I2C                      14
====  =====  =====  ========  ===========================================  ====

Bank 8 holds the configuration pins and carries no port. The two sensors share
one I2C bus and are told apart by addresses strapped on the board. The VREF
balls of banks 2 and 3 (D20, P16) and the complement ball of the oscillator
input (D17) are left unused.

1.2 Clocks
----------

One EHXPLLL makes clk_sys, clk_sdram_phase, clk_core and clk_tx from the
oscillator. Its output dividers follow from the clock table of section 2.1 of
the specification, and the settings that the table does not give are listed
below. An output with a phase of p degrees and divider N has CPHASE
N - 1 + floor(p N / 360) and FPHASE the remaining eighths of a VCO period.

===============  ===========  ==================================================
Setting          Value        Note
===============  ===========  ==================================================
input frequency  25 MHz       osc_clk, the GPLL input of bank 2
CLKI_DIV         1
FEEDBK_PATH      CLKOP        CLKFB driven by clk_sys
CLKFB_DIV        5            CLKOP at five times the input
CLKOP phase      0 degrees
CLKOS phase      180 degrees  SDRAM clock, section 1.5
CLKOS2 phase     0 degrees
CLKOS3 phase     0 degrees
===============  ===========  ==================================================

The clocks that arrive on pins use the primary clock input of their bank and
the global clock network. They are listed in the following table.

==========  =============  ====  =============  =====================================
Clock       Port           Ball  Ball function  Loads
==========  =============  ====  =============  =====================================
oscillator  osc_clk        C18   URC_GPLL0T_IN  PLL reference, power-on counter
clk_usb     usb_clkout     B11   PCLKT0_0       host port and usb domain
clk_rx      rgmii_rxc      B12   PCLKT1_0       receive IDDRX1F cells and rx domain
clk_pix_l   sensor_l_pclk  F2    PCLKT7_0       left input registers and capture
clk_pix_r   sensor_r_pclk  H2    PCLKT6_0       right input registers and capture
==========  =============  ====  =============  =====================================

Two clocks leave on pins. The SDRAM clock (sdram_clk) is clk_sdram_phase and
the RGMII transmit clock (rgmii_txc) is clk_tx, each through an ODDRX1F with
D0 high and D1 low, so the pin copies the clock with the delay of a data
output. clk_core_div2 does not exist in the FPGA, because synthesis turns the
divided clock into an enable on clk_core, and it has no constraint.

1.3 Resets
----------

The reset sources of the FPGA are listed in the following table. Each of them
resets every domain through the reset controller of section 2.2 of the
specification, which filters the PLL lock and the board pin in the
oscillator domain and releases the domains in stages, each on its own clock.

===========  ============================================  ==========================================
Source       Origin                                        Taken when low
===========  ============================================  ==========================================
por_n        counter of 2^18 oscillator cycles in the top  10.5 ms after configuration
pll_lock     EHXPLLL LOCK                                  until the PLL has been locked for 10.24 us,
                                                           and when it loses lock for 1.28 us or more
board_rst_n  board pin, pulled up                          for 1.28 us or more, then until the pin
                                                           has been high for 1.28 us
===========  ============================================  ==========================================

The PHY reset (phy_rst_n) is low while por_n is low or PHY_CONTROL.RESET is
set, so the PHY leaves reset once after power-up, the host can reset it on
purpose, and no domain reset takes the link down. The status pin
(board_status) is high while all eight domains are out of reset. A domain
whose reset was asserted while its clock was absent stays in reset until the
clock runs, so after power-up the pin also shows that every clock has run. A
clock that stops later does not reset its domain.

1.4 Sensor Ports
----------------

Each sensor port carries an 8-bit pixel bus with line and frame valid, sampled
on the rising PCLK edge by a register in the top level, and a trigger output.
The pins are listed in the following table.

=============  =====  ====  ====  ========  =====================  ==========
Port           Dir    Ball  Bank  I/O type  Register               Note
=============  =====  ====  ====  ========  =====================  ==========
sensor_l_pclk  in     F2    7     LVCMOS18                         clk_pix_l
sensor_l_d[0]  in     C1    7     LVCMOS18  input
sensor_l_d[1]  in     D1    7     LVCMOS18  input
sensor_l_d[2]  in     D2    7     LVCMOS18  input
sensor_l_d[3]  in     E1    7     LVCMOS18  input
sensor_l_d[4]  in     H4    7     LVCMOS18  input
sensor_l_d[5]  in     G5    7     LVCMOS18  input
sensor_l_d[6]  in     H5    7     LVCMOS18  input
sensor_l_d[7]  in     H3    7     LVCMOS18  input
sensor_l_lv    in     G3    7     LVCMOS18  input
sensor_l_fv    in     F3    7     LVCMOS18  input
sensor_l_trig  out    E2    7     LVCMOS18
sensor_scl     bidir  A2    7     LVCMOS18                         open drain
sensor_sda     bidir  C2    7     LVCMOS18                         open drain
sensor_r_pclk  in     H2    6     LVCMOS18                         clk_pix_r
sensor_r_d[0]  in     J4    6     LVCMOS18  input
sensor_r_d[1]  in     J5    6     LVCMOS18  input
sensor_r_d[2]  in     J3    6     LVCMOS18  input
sensor_r_d[3]  in     K3    6     LVCMOS18  input
sensor_r_d[4]  in     K2    6     LVCMOS18  input
sensor_r_d[5]  in     J1    6     LVCMOS18  input
sensor_r_d[6]  in     H1    6     LVCMOS18  input
sensor_r_d[7]  in     K1    6     LVCMOS18  input
sensor_r_lv    in     G2    6     LVCMOS18  input
sensor_r_fv    in     F1    6     LVCMOS18  input
sensor_r_trig  out    G1    6     LVCMOS18
=============  =====  ====  ====  ========  =====================  ==========

1.5 SDRAM
---------

The SDRAM pins and the oscillator are listed in the following table. DQ is
driven through BB cells while ``sdram_dq_oe`` is high.

============  =====  ====  ====  ========  =====================  ===============================
Port          Dir    Ball  Bank  I/O type  Register               Note
============  =====  ====  ====  ========  =====================  ===============================
osc_clk       in     C18   2     LVCMOS33                         oscillator, PLL reference
sdram_dq[0]   bidir  E16   2     LVCMOS33  input, output, enable
sdram_dq[1]   bidir  F16   2     LVCMOS33  input, output, enable
sdram_dq[2]   bidir  D18   2     LVCMOS33  input, output, enable
sdram_dq[3]   bidir  E17   2     LVCMOS33  input, output, enable
sdram_dq[4]   bidir  E18   2     LVCMOS33  input, output, enable
sdram_dq[5]   bidir  F18   2     LVCMOS33  input, output, enable
sdram_dq[6]   bidir  F17   2     LVCMOS33  input, output, enable
sdram_dq[7]   bidir  G18   2     LVCMOS33  input, output, enable
sdram_dq[8]   bidir  G16   2     LVCMOS33  input, output, enable
sdram_dq[9]   bidir  H16   2     LVCMOS33  input, output, enable
sdram_dq[10]  bidir  H18   2     LVCMOS33  input, output, enable
sdram_dq[11]  bidir  H17   2     LVCMOS33  input, output, enable
sdram_dq[12]  bidir  J17   2     LVCMOS33  input, output, enable
sdram_dq[13]  bidir  J16   2     LVCMOS33  input, output, enable
sdram_dq[14]  bidir  K16   2     LVCMOS33  input, output, enable
sdram_dq[15]  bidir  K17   2     LVCMOS33  input, output, enable
sdram_dqm[0]  out    C20   2     LVCMOS33  output
sdram_dqm[1]  out    D19   2     LVCMOS33  output
sdram_clk     out    E19   2     LVCMOS33                         clk_sdram_phase through ODDRX1F
sdram_cke     out    E20   2     LVCMOS33
sdram_cs_n    out    F19   2     LVCMOS33  output
sdram_ras_n   out    F20   2     LVCMOS33  output
sdram_cas_n   out    G20   2     LVCMOS33  output
sdram_we_n    out    G19   2     LVCMOS33  output
sdram_ba[0]   out    H20   2     LVCMOS33  output
sdram_ba[1]   out    J18   2     LVCMOS33  output
sdram_a[0]    out    K18   2     LVCMOS33  output
sdram_a[1]    out    J19   2     LVCMOS33  output
sdram_a[2]    out    K19   2     LVCMOS33  output
sdram_a[3]    out    J20   2     LVCMOS33  output
sdram_a[4]    out    K20   2     LVCMOS33  output
sdram_a[5]    out    L20   3     LVCMOS33  output
sdram_a[6]    out    M20   3     LVCMOS33  output
sdram_a[7]    out    L19   3     LVCMOS33  output
sdram_a[8]    out    M19   3     LVCMOS33  output
sdram_a[9]    out    L16   3     LVCMOS33  output
sdram_a[10]   out    L17   3     LVCMOS33  output
sdram_a[11]   out    L18   3     LVCMOS33  output
sdram_a[12]   out    M18   3     LVCMOS33  output
sdram_dq[16]  bidir  N17   3     LVCMOS33  input, output, enable
sdram_dq[17]  bidir  R16   3     LVCMOS33  input, output, enable
sdram_dq[18]  bidir  R17   3     LVCMOS33  input, output, enable
sdram_dq[19]  bidir  T16   3     LVCMOS33  input, output, enable
sdram_dq[20]  bidir  N19   3     LVCMOS33  input, output, enable
sdram_dq[21]  bidir  N20   3     LVCMOS33  input, output, enable
sdram_dq[22]  bidir  P19   3     LVCMOS33  input, output, enable
sdram_dq[23]  bidir  P18   3     LVCMOS33  input, output, enable
sdram_dq[24]  bidir  P20   3     LVCMOS33  input, output, enable
sdram_dq[25]  bidir  R20   3     LVCMOS33  input, output, enable
sdram_dq[26]  bidir  T20   3     LVCMOS33  input, output, enable
sdram_dq[27]  bidir  U20   3     LVCMOS33  input, output, enable
sdram_dq[28]  bidir  T19   3     LVCMOS33  input, output, enable
sdram_dq[29]  bidir  R18   3     LVCMOS33  input, output, enable
sdram_dq[30]  bidir  U19   3     LVCMOS33  input, output, enable
sdram_dq[31]  bidir  T18   3     LVCMOS33  input, output, enable
sdram_dqm[2]  out    U18   3     LVCMOS33  output
sdram_dqm[3]  out    U17   3     LVCMOS33  output
============  =====  ====  ====  ========  =====================  ===============================

The device samples commands and write data on the rising edge of sdram_clk,
and the controller samples read data on the clk_sys edge, which needs the
device edge between about 3 ns early and 1 ns late against that edge
(section 7.5 of the specification). With clk_sdram_phase at 180 degrees the
ODDRX1F edges fall 4 ns after the clk_sys edges. The timing at the device
is derived in the following table, with a delay of 3 ns (assumed) from a
clock edge to a 3.3 V output pin, the same for the clock and the command
outputs, and 1 ns (assumed) of board and input delay for read data.

========================================  ==================  ======
Quantity                                  Derivation          Value
========================================  ==================  ======
device clock edge against clk_sys         4 + 3 - 8           -1 ns
command setup at the device               8 - 1 - 3           4 ns
command hold at the device                3 - (-1)            4 ns
read word valid at the FPGA, from         -1 + 5.4 + 1        5.4 ns
read word valid at the FPGA, until        -1 + 8 + 2.5 + 1    10.5 ns
read capture edge                         clk_sys edge        8 ns
========================================  ==================  ======

The read word of one device edge is therefore captured with 2.6 ns of setup
and 2.5 ns of hold, before the input cell's own requirements.

1.6 Ethernet PHY
----------------

The RGMII and PHY management pins are listed in the following table.

============  =====  ====  ====  ========  =====================  ======================
Port          Dir    Ball  Bank  I/O type  Register               Note
============  =====  ====  ====  ========  =====================  ======================
rgmii_rxc     in     B12   1     LVCMOS25                         clk_rx
rgmii_rx_ctl  in     C12   1     LVCMOS25
rgmii_rxd[0]  in     D12   1     LVCMOS25
rgmii_rxd[1]  in     E12   1     LVCMOS25
rgmii_rxd[2]  in     D11   1     LVCMOS25
rgmii_rxd[3]  in     E11   1     LVCMOS25
rgmii_txc     out    A12   1     LVCMOS25                         clk_tx through ODDRX1F
rgmii_tx_ctl  out    A13   1     LVCMOS25
rgmii_txd[0]  out    B13   1     LVCMOS25
rgmii_txd[1]  out    C13   1     LVCMOS25
rgmii_txd[2]  out    D13   1     LVCMOS25
rgmii_txd[3]  out    E13   1     LVCMOS25
phy_mdc       out    A14   1     LVCMOS25
phy_mdio      bidir  C14   1     LVCMOS25                         open drain
phy_rst_n     out    D14   1     LVCMOS25
============  =====  ====  ====  ========  =====================  ======================

TXD, TX_CTL and TXC leave through ODDRX1F cells as section 8.6 of the
specification states. RXD and RX_CTL pass a DELAYG cell and an IDDRX1F
clocked by rgmii_rxc, whose rise and fall halves go to the receive ports of
``net_top``. The PHY's internal receive clock delay (assumed enabled) centres
RXC in the data window at the pins. The DELAYG value (RX_DELAY in the top
level, 30 taps) offsets the insertion delay of the RXC clock tree and is
derived in section 7.6.

1.7 USB Bridge and Board
------------------------

The USB bridge, board reset and status pins are listed in the following
table. D is driven through BB cells while ``usb_d_oe`` is high. D, RXF# and
TXE# pass a DELAYG of 80 taps (USB_DELAY in the top level) on the way to
their input registers, which nextpnr places in the same I/O cell. The delay
is derived in section 7.4.

============  =====  ====  ====  ========  =====================  =========
Port          Dir    Ball  Bank  I/O type  Register               Note
============  =====  ====  ====  ========  =====================  =========
usb_clkout    in     B11   0     LVCMOS33                         clk_usb
usb_d[0]      bidir  A10   0     LVCMOS33  input, output, enable
usb_d[1]      bidir  A11   0     LVCMOS33  input, output, enable
usb_d[2]      bidir  A9    0     LVCMOS33  input, output, enable
usb_d[3]      bidir  B10   0     LVCMOS33  input, output, enable
usb_d[4]      bidir  B9    0     LVCMOS33  input, output, enable
usb_d[5]      bidir  C10   0     LVCMOS33  input, output, enable
usb_d[6]      bidir  D10   0     LVCMOS33  input, output, enable
usb_d[7]      bidir  E10   0     LVCMOS33  input, output, enable
usb_rxf_n     in     C9    0     LVCMOS33  input
usb_txe_n     in     D9    0     LVCMOS33  input
usb_rd_n      out    E9    0     LVCMOS33  output
usb_wr_n      out    A7    0     LVCMOS33  output
usb_oe_n      out    A8    0     LVCMOS33  output
board_rst_n   in     C8    0     LVCMOS33                         pulled up
board_status  out    B8    0     LVCMOS33
============  =====  ====  ====  ========  =====================  =========

1.8 Open-Drain and Management Pins
----------------------------------

The sensor I2C lines and MDIO are driven as the following table states. The
pull-ups are on the board.

============================  ========================  ====================================
Pins                          Unit                      Drive
============================  ========================  ====================================
sensor_scl, sensor_sda        I2C master                low or released, released in reset
phy_mdc                       MDIO master               push-pull, low in idle and reset
phy_mdio                      MDIO master               driven only during a frame
phy_rst_n                     subsystem                 low while por_n is low or
                                                        PHY_CONTROL.RESET is set
============================  ========================  ====================================

1.9 Registers in the I/O Cells
------------------------------

The column Register of the pin tables names the registers that are placed
in the IOLOGIC of their pin, so that their delay to the ball does not depend
on placement. An input register is fed by the input buffer alone, an output
register drives the output buffer alone, and an enable register drives the
tristate control of one pin. The synthesis step ``io_registers``
(``syn/io_registers.py``) runs on the mapped netlist and marks each of them
with ``syn_useioff`` and with its direction (``ioff_dir``). nextpnr then packs
every marked register into the IOLOGIC of its pin, or stops with an error.
The step fails the synthesis when a named register is missing, when the pin
feeds other logic besides its input register, or when the registers of one
pin cannot share the cell. An input register may sit behind a DELAYG, which
belongs to the same I/O cell.

The step changes the netlist in the cases listed in the following table. No
change alters the value of any register in any cycle.

==========================================  ==========================================  ====================
Case                                        Change                                      Pins
==========================================  ==========================================  ====================
register drives several pins, or also       a copy drives the pin, and the original     sdram_dqm, usb_rd_n,
other logic                                 keeps its other loads                       usb_wr_n
enable register drives the tristate         each pin takes a copy that holds the        sdram_dq, usb_d
controls of a bus through an inverter       inverse, with inverted input and reset
                                            value
register without reset in the cell of one   the reset input tied low is removed         sdram_dq
with a reset
==========================================  ==========================================  ====================

The output and enable registers of one pin share the clock enable, clock
polarity and reset mode of the output side of the cell. nextpnr takes these
settings from the register that it packs last and does not compare them, so
the step compares them itself. An output register with a clock enable in
the cell of an enable register without one would get a copy without the
enable, which takes the new word or the output of the original. No pin of
the present design needs it, since the SDRAM controller loads its pad
registers from plain registers. nextpnr also tries a marked register as an input register first, so
that an output register loaded straight from an input pin would land in that
pin's cell. The direction attribute prevents this.

The following pins carry no register in the I/O cell. The clock inputs, the
SDRAM clock and the RGMII pins use their own cells (sections 1.2 and 1.6).
``sdram_cke`` is tied high. The reset, status, PHY management and I2C pins
are static or slow and have no timing budget. The sensor triggers are slow
pulses with no timing budget either, and their registers stay in the fabric,
because the left-edge I/O cells of both triggers are far from the trigger
generator and a register there lengthened clk_sys paths beyond its period
(runs/io-timing.md).
