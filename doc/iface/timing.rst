.. ===========================================================================
.. timing.rst : timing budgets of the external interfaces
.. ===========================================================================

7 Interface Timing Budgets
==========================

Each external interface is timed from the clock edge that launches a signal
to the edge that captures it at the receiving device. A budget adds the terms
along the data path and the clock path and gives the setup and hold slack
that remains. nextpnr times no path that enters or leaves the device, so the
budgets are kept here and no tool checks them.

The terms inside the FPGA come from two sources. The routed delay between an
I/O cell and a register in the fabric, the register's clock-to-output
included, is read from the detailed net timing of the place-and-route
report and is marked R. It is taken from seed 1 of the whole-design run that
the run record Pad Registers in the I/O Cells names. A register placed in
the IOLOGIC of its pin (section 1.9) is joined to the buffer by a dedicated
connection that the report does not list, so its routed term is 0. The I/O
buffers, the clock tree from a pin or the PLL to the registers and the
register setup and hold are not reported by nextpnr and are assumed. Every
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
TskewT of 0.5 ns by 0.15 ns. Behind the 2.0 ns internal delay the PHY sees
the data 0.55 ns before its setup limit and 0.35 ns after its hold limit.
With the internal delay at its low end of 1.5 ns the setup slack
falls by 0.5 ns and the hold slack grows by the same. The receive path is
not built in this release and has no budget (section 1.6).

7.4 USB Bridge
--------------

The bridge is an FT232H-class device in FT245 synchronous FIFO mode. It
drives CLKOUT at 60 MHz, changes RXF#, TXE# and read data after each CLKOUT
rising edge, and samples RD#, WR#, OE# and write data on that edge. CLKOUT
enters on PCLKT0_0 and clocks the host port. RXF#, TXE# and read data are
captured, and RD# and OE# launched, by registers in the I/O cells. Write
data, its enable and WR# are decoded from the host port's state after its
registers and leave from logic in the fabric. The terms are listed in the
following table.

===================================================  ========  ========  ====
Term                                                 Min (ns)  Max (ns)  Mark
===================================================  ========  ========  ====
CLKOUT period                                        16.67     16.67
CLKOUT to RXF#, TXE# and read data, bridge           1.0       7.15      A
setup of RD#, WR#, OE# and write data, bridge        8.0                 A
hold of RD#, WR#, OE# and write data, bridge         0.0                 A
board flight, each way                               0.5       0.5       A
input cell to register, D, RXF# and TXE#             0         0         R
register to output cell, RD# and OE#                 0         0         R
logic to output cell, D                              3.39      7.59      R
logic to output cell, D enable                       1.31      2.00      R
logic to output cell, WR#                            4.54      8.62      R
===================================================  ========  ========  ====

An output launched by a CLKOUT edge must reach the bridge 8.0 ns before the
next edge, that is 8.67 ns after the launching edge at the bridge, and it
travels the board twice, the clock tree, the routed path and the output
buffer on the way. An input has the bridge's clock-to-out and the input path
against a full period. The slack is listed in the following table, with the
figures of the run with the pad registers in the fabric for comparison.

=============================  ===============  ===============  ===============  ===============
Signal                         Setup (ns)       Hold (ns)        Setup, fabric    Hold, fabric
=============================  ===============  ===============  ===============  ===============
D, write to bridge             -4.62            7.19             -2.00            6.26
D enable                       0.97             5.11             -2.00            6.26
WR#                            -5.65            8.34             -2.16            7.10
RD#                            2.97             3.80             0.89             5.81
OE#                            2.97             3.80             1.01             5.69
D, read from bridge            9.62             -0.80            8.55             -0.02
RXF#                           9.62             -0.80            8.53             0.29
TXE#                           9.62             -0.80            7.98             0.84
=============================  ===============  ===============  ===============  ===============

RD# and OE# now close with margin on both sides. Write data and WR# fail
setup, because the round trip of CLKOUT and the bridge's 8 ns setup leave
8.67 ns for a path that spends 5.5 ns in the board, the clock tree and the
output buffer alone, and these signals still pass logic and fabric routing
after their registers. They close only when the host port launches them
from registers with no logic behind them, which can then be placed in the
output cells, or from a clock that leads CLKOUT. This is open in the host
port.

The three inputs fail hold by 0.80 ns. The bridge's minimum clock-to-out of
1.0 ns, the board and the input buffer bring a changing input to the I/O
cell register 2.0 ns after the CLKOUT edge at the bridge, while the clock
reaches the register up to 2.5 ns after that edge. The fabric routing that
the registers had before added the missing delay by chance. The input cells
can delay the data (DELAYG), and the 9.62 ns of setup slack leaves room for
a fixed delay of 1 to 2 ns on D, RXF# and TXE#. The tap delay must be taken
from the data sheet before the value is set in the top level.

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

7.6 Open Paths
--------------

With the pad registers in the I/O cells the SDRAM, RGMII transmit and
sensor budgets close. The paths that still fail are listed in the following
table.

==================================  ========  ===============  ================================================
Path                                Check     Slack (ns)       Cause
==================================  ========  ===============  ================================================
USB write data                      setup     -4.62            logic and fabric routing after the host port's
                                                               registers
USB WR#                             setup     -5.65            logic and fabric routing after the host port's
                                                               registers
USB read data, RXF# and TXE#        hold      -0.80            clock tree longer than the bridge's minimum
                                                               clock-to-out, no input delay set
==================================  ========  ===============  ================================================

The registers in the I/O cells also move timing inside the device. On
routed seed 1 the left and right pixel clocks reach only 75.2 and 69.3 MHz
of their 80 MHz, because the capture uses D, LV and FV in logic in the
cycle after the input cell, across half the device, and seeds 2 and 3 miss
them too. clk_sys reaches 111.1 MHz of 125 MHz on seed 1, on a path inside
the SDRAM controller that is drawn towards its pins, and meets 125 MHz on
seeds 2 and 3.
The run record Pad Registers in the I/O Cells gives the figures.

7.7 What Is Not Analysed
------------------------

nextpnr times no I/O constraint, so every slack above rests on the assumed
figures and on the routed figures of one seed. The clock tree delay from a
pin or the PLL to a register, the output and input buffers, the
simultaneous switching of a bank and the signal integrity of the board are
not analysed. The RGMII receive path, MDIO, I2C, the triggers and the board
status pin have no budget. The first three are slow or not built, and the
last two are static against their clocks.
