.. ===========================================================================
.. timing.rst : timing budgets of the external interfaces
.. ===========================================================================

7 Interface Timing Budgets
==========================

Each external interface is timed from the clock edge that launches a signal
to the edge that captures it at the receiving device. A budget adds the terms
along the data path and the clock path and gives the setup and hold slack
that remains. nextpnr times no path that enters or leaves the device, so the
budgets are kept here. The check ``check-io-budgets``
(``scripts/check_io_budgets.py``) reads the term tables of this section,
computes every slack and fails when a slack is negative or differs from the
slack tables below.

The terms inside the FPGA come from two sources. The routed delay between an
I/O cell and a register in the fabric, the register's clock-to-output
included, is read from the detailed net timing of the place-and-route
report and is marked R. It is taken from seed 1 of the whole-design run that
the run record Pad Registers in the I/O Cells names. A register placed in
the IOLOGIC of its pin (section 1.9) is joined to the buffer by a dedicated
connection that the report does not list, so its routed term is 0. The I/O
buffers, the input delay cells, the clock tree from a pin or the PLL to the
registers and the register setup and hold are not reported by nextpnr and
are assumed. Every
figure that is not taken from a report of this project is marked A, the
datasheet figures of the external parts included. A negative slack means
that the interface does not work with the assumed figures.

7.1 Common Figures
------------------

The assumed FPGA figures are listed in the following table. They must be
replaced by the figures of the section External Switching Characteristics of
the ECP5 and ECP5-5G Family Data Sheet for the -8 grade before a budget is
relied on.

===============================================  ========  ========  ====
Term                                             Min (ns)  Max (ns)  Mark
===============================================  ========  ========  ====
output buffer, LVCMOS33, output cell to ball     1.5       2.5       A
input buffer, LVCMOS33, ball to input cell       0.5       1.0       A
input buffer, LVCMOS18, ball to input cell       0.6       1.2       A
input buffer, LVCMOS25, ball to input cell       0.5       1.0       A
clock tree, PCLK ball to registers               1.5       2.0       A
register setup, fabric or I/O cell                         0.2       A
register hold, fabric or I/O cell                          0.1       A
clock jitter, both edges of a path                         0.2       A
===============================================  ========  ========  ====

7.2 SDRAM
---------

The SDRAM runs on clk_sys at 125 MHz with CAS latency 3. Commands,
addresses, masks, write data and the DQ enable leave from clk_sys registers
in the output cells of their pins, and read data is captured by a clk_sys
register in the input cell. The device clock leaves through an ODDRX1F on
clk_sdram_phase, which the PLL sets 180 degrees after clk_sys. The figures
of section 1.5 are kept, 3 ns from a clock edge to a 3.3 V output pin for
the clock and the other outputs alike, since all of them leave from I/O
cells, and 1 ns of board and input delay for read data. The terms are listed in the following table.

=================================================  ========  ========  ====
Term                                               Min (ns)  Max (ns)  Mark
=================================================  ========  ========  ====
clk_sys period                                     8.0       8.0
clk_sdram_phase after clk_sys, 180 degrees         4.0       4.0
clock edge to output pin, clock and other pins     3.0       3.0       A
register to output cell, every output              0         0         R
clock and command traces, mismatch                           0.1       A
SDRAM input setup, tIS and tDS                     1.5                 A
SDRAM input hold, tIH and tDH                      0.8                 A
SDRAM access time tAC at CAS latency 3                       5.4       A
SDRAM output hold tOH                              2.5                 A
board and input delay, read data                   1.0       1.0       A
input cell to capture register, DQ                 0         0         R
=================================================  ========  ========  ====

The device clock edge falls 4.0 + 3.0 = 7.0 ns after the clk_sys edge that
launches a command, so a command has 7.0 ns less its own output delay as
setup and the next clk_sys period as hold. A read word is launched by the
device edge 1.0 ns before a clk_sys edge and is captured by the clk_sys edge
that follows. The slack that results is listed in the following table, with
the figures of the run with the pad registers in the fabric for comparison.

=================================  ===============  ===============  ===============  ===============
Path                               Setup (ns)       Hold (ns)        Setup, fabric    Hold, fabric
=================================  ===============  ===============  ===============  ===============
commands and addresses at SDRAM    2.20             2.90             -0.22            4.59
DQ, DQM and DQ enable at SDRAM     2.20             2.90             -3.27            4.33
read data at capture register      2.20             2.20             -2.54            2.85
=================================  ===============  ===============  ===============  ===============

Every SDRAM path closes. The phase of clk_sdram_phase, taken as its delay p
after clk_sys, bounds the slacks as follows. Command and write setup need
p of at least 1.8 ns and their hold allows up to 6.9 ns, while read hold
needs p of at least 1.8 ns and read setup allows up to 6.2 ns. The window
is therefore 1.8 to 6.2 ns, and its centre of 4.0 ns is 180 degrees, the
present setting. The phase stays at 180 degrees, 2.2 ns from either limit.

7.3 RGMII Transmit
------------------

TXD[3:0], TX_CTL and TXC leave through ODDRX1F cells on clk_tx at 125 MHz,
each half period carrying one nibble. TXC is driven with D0 high and D1 low,
so its edges leave together with the data edges, and the PHY's internal
transmit delay, enabled by its strap, centres the clock in the data window.
The routed path from the fabric registers to the ODDRX1F inputs (1.22 to
1.61 ns, R) is timed by nextpnr within clk_tx and takes no part here. The
terms are listed in the following table.

==================================================  ========  ========  ====
Term                                                Min (ns)  Max (ns)  Mark
==================================================  ========  ========  ====
half period of clk_tx                               4.0       4.0
duty-cycle distortion of TXC at the ball                      0.2       A
ODDRX1F to ball, spread between TXC and data                  0.25      A
board traces, TXC against data, mismatch                      0.1       A
transmitter skew allowed, TskewT                    -0.5      0.5       RGMII
PHY internal clock delay                            1.5       2.0       A
PHY input setup and hold behind its delay, each     1.0                 RGMII
PLL output jitter, one edge                                   0.1       A
==================================================  ========  ========  ====

The figures marked RGMII are those of the Reduced Gigabit Media Independent
Interface specification, version 2.0, in its table of timing figures. The
skew between TXC and data at the PHY balls is at most 0.35 ns, inside the
TskewT of 0.5 ns by 0.15 ns. The PHY samples each nibble its internal delay
after the TXC edge. Setup is taken with the shortest internal delay of
1.5 ns and hold with the longest of 2.0 ns, which gives the slack of the
following table.

=============================  ===============  ===============
Path                           Setup (ns)       Hold (ns)
=============================  ===============  ===============
TXD and TX_CTL at the PHY      0.05             0.35
=============================  ===============  ===============

The setup slack is small but rests on the PHY's own delay, which the strap
sets. The receive direction is budgeted in section 7.6.

7.4 USB Bridge
--------------

The bridge is an FT232H-class device in FT245 synchronous FIFO mode. It
drives CLKOUT at 60 MHz, changes RXF#, TXE# and read data after each CLKOUT
rising edge, and samples RD#, WR#, OE# and write data on that edge. CLKOUT
enters on PCLKT0_0 and clocks the host port. Every USB signal has its
register in the I/O cell of its pin: RXF#, TXE# and read data are captured
behind a DELAYG, and RD#, OE#, WR#, write data and its enable are launched
with no logic behind them. The terms are listed in the following table.

===================================================  ========  ========  ====
Term                                                 Min (ns)  Max (ns)  Mark
===================================================  ========  ========  ====
CLKOUT period                                        16.67     16.67
CLKOUT to RXF#, TXE# and read data, bridge           1.0       7.15      A
setup of RD#, WR#, OE# and write data, bridge        8.0                 A
hold of RD#, WR#, OE# and write data, bridge         0.0                 A
board flight, each way                               0.5       0.5       A
input delay, DELAYG of 80 taps                       1.6       2.4       A
input cell to register, D, RXF# and TXE#             0         0         R
register to output cell, every output                0         0         R
===================================================  ========  ========  ====

An output launched by a CLKOUT edge must reach the bridge 8.0 ns before the
next edge, that is 8.67 ns after the launching edge at the bridge, and it
travels the board twice, the clock tree and the output buffer on the way.
An input has the bridge's clock-to-out, the input buffer and the input
delay against a full period. The slack is listed in the following table.

=============================  ===============  ===============
Signal                         Setup (ns)       Hold (ns)
=============================  ===============  ===============
D, write to bridge             2.97             3.80
D enable                       2.97             3.80
WR#                            2.97             3.80
RD#                            2.97             3.80
OE#                            2.97             3.80
D, read from bridge            7.22             0.80
RXF#                           7.22             0.80
TXE#                           7.22             0.80
=============================  ===============  ===============

Without the input delay the three inputs fail hold by 0.80 ns, because the
bridge's minimum clock-to-out of 1.0 ns, the board and the input buffer
bring a changing input to the input cell 2.0 ns after the CLKOUT edge at the
bridge, while the clock reaches the register up to 2.5 ns after that edge.
DELAYG (USB_DELAY in the top level) adds 80 taps of 25 ps (assumed), 2.0 ns,
and the table takes a spread of 20% either way (assumed), 1.6 to 2.4 ns. The
setup slack of 9.62 ns without the delay leaves room for all 127 taps. The
value of 80 keeps the hold slack at 0.80 ns with the shortest taps, and the
cell's own delay at zero taps, which is not known, only adds to it. The tap
delay must be taken from the data sheet before the budget is relied on.

The write path cannot react to TXE# of the edge before. TXE# of one edge
reaches the input cell as late as 7.15 + 0.5 + 1.0 = 8.65 ns after that
edge at the bridge, while write data for the next edge must leave the
output cell by 8.67 - 2.5 - 0.5 = 5.67 ns after it. A byte moves only where
WR# and TXE# are both low (section 4.1), so the host port learns whether a
byte was taken one cycle after the next WR# has been launched. The bridge interface
therefore drives WR# low on every second edge at most and presents the next
byte only once the outcome of the last one is known. Writes run at up to
30 MB/s, half the bus rate, and reads are not affected.

7.5 Sensor Ports
----------------

Each sensor drives D[7:0], LV and FV with PCLK, at up to 80 MHz. The budget
assumes a sensor that changes its outputs after the falling PCLK edge, so
that the rising edge, on which the top level samples them, lies in the
middle of the data window. PCLK enters on the primary clock pin of the bank,
and the input registers sit in the input cells. The terms are listed in the
following table.

=====================================================  ========  ========  ====
Term                                                   Min (ns)  Max (ns)  Mark
=====================================================  ========  ========  ====
PCLK period at 80 MHz                                  12.5      12.5
sensor clock-to-out after falling PCLK                 -1.0      3.0       A
board traces, PCLK against data, mismatch                        0.2       A
input cell to input register, both ports               0         0         R
=====================================================  ========  ========  ====

The slack for capture on the rising edge is listed in the following table,
with the figures of the run with the input registers in the fabric for
comparison.

=====  =============  =============  =============  =============
Port   Setup (ns)     Hold (ns)      Setup, fabric  Hold, fabric
=====  =============  =============  =============  =============
left   2.95           3.35           -1.56          6.55
right  2.95           3.35           -1.97          6.05
=====  =============  =============  =============  =============

Both ports close on the rising edge. The sensor's output edge is still to
be confirmed against its own datasheet.

7.6 RGMII Receive
-----------------

The PHY drives RXD[3:0] and RX_CTL with RXC at 125 MHz, one nibble in each
half period. Its internal receive clock delay, assumed enabled by its strap
as on the transmit side, moves the RXC edges into the data window at the
balls. RXC enters on PCLKT1_0 and clocks the IDDRX1F cell of each data pin
through the global clock network. Each data pin passes a DELAYG of 30 taps
(RX_DELAY in the top level) on the way to its IDDRX1F in the same I/O cell.
The path from the IDDRX1F outputs to the input registers of ``net_rx`` is
timed by nextpnr within clk_rx. The terms are listed in the following table.

==================================================  ========  ========  ====
Term                                                Min (ns)  Max (ns)  Mark
==================================================  ========  ========  ====
half period of clk_rx                               4.0       4.0
PHY internal receive clock delay                    1.5       2.0       A
PHY output skew before its delay, TskewT            -0.5      0.5       RGMII
duty-cycle distortion of RXC at the input cells               0.2       A
board traces, RXC against data, mismatch                      0.1       A
input delay, DELAYG of 30 taps                      0.6       0.9       A
input cell to IDDRX1F, RXD and RX_CTL               0         0         R
RXC jitter, one edge                                          0.1       A
==================================================  ========  ========  ====

The data of one half period leave the PHY within TskewT of its internal
clock edge, and RXC follows them by the internal delay. At the IDDRX1F the
data are later by the input buffer and the DELAYG, and RXC by the clock
tree of section 7.1. Setup is taken with the shortest clock delays and the
longest data delays, and hold with the reverse, which gives the slack of the
following table. It holds for the rising and the falling edge alike.

=============================  ===============  ===============
Path                           Setup (ns)       Hold (ns)
=============================  ===============  ===============
RXD and RX_CTL at the IDDRX1F  0.20             0.10
=============================  ===============  ===============

Without the DELAYG the hold slack is -0.50 ns, because the clock tree adds
up to 2.0 ns to the PHY's delay of up to 2.0 ns and so brings the capture
edge too close to the end of the 4 ns window. The taps are taken as 25 ps
(assumed, as in section 7.4) with a spread of 20% either way. Setup allows
up to 36 taps and hold needs at least 25, and 30 taps sit near the middle.
The tap delay, the clock tree delay and the PHY's delay must be taken from
their data sheets before the budget is relied on.

7.7 Routed Figures
------------------

Every budget of this section closes with the assumed figures. The routed
terms (R) of the SDRAM, RGMII transmit and sensor rows, and of USB RD# and
OE#, are those of seed 1 of the run that the run record Pad Registers in
the I/O Cells names, and the logic behind those pins has not changed since.
The rows listed in the following table changed after that run. Their
registers sit in the I/O cells of their pins, where the routed term is 0 by
construction, and the routed netlists of runs 10 and 11 of the run record
Whole Design on the LFE5U-85F place every one of them there (13 SIOLOGIC
cells on the USB pins, IDDRX1F cells with their DELAYG on RXD and RX_CTL).

==================================  ============================================================
Rows                                Change since the routed run of the pad registers
==================================  ============================================================
USB D write, D enable and WR#       launched from output and enable registers in the I/O cells
USB D read, RXF# and TXE#           DELAYG of 80 taps in the input cells
RGMII RXD and RX_CTL                DELAYG of 30 taps, and the receive path behind the IDDRX1F
                                    cells
==================================  ============================================================

The receive budget takes the RXC clock tree from the common figures of
section 7.1, because nextpnr reports no insertion delay for it.

7.8 What Is Not Analysed
------------------------

nextpnr times no I/O constraint, so every slack above rests on the assumed
figures and on the routed figures of one seed. The check recomputes the
slack from the tables and reads no report. The clock tree delay from a
pin or the PLL to a register, the output and input buffers, the
simultaneous switching of a bank and the signal integrity of the board are
not analysed. MDIO, I2C, the triggers and the board status pin have no
budget, because MDIO and I2C are slow and the other two are static against
their clocks.
