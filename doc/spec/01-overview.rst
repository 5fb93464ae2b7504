.. ===========================================================================
.. 01-overview.rst : subsystem overview
.. ===========================================================================

1 Overview
==========

The depth subsystem takes two 1280x800 sensors at 60 fps and delivers a
left-referenced disparity map with a validity bit and a reason code per pixel
at 30 fps. The prototype carries it on an ECP5 LFE5U-85F, speed grade 8, in
the CABGA381 package. Both sensor streams are written to a 64 MB SDR SDRAM.
Every second pair is replayed to the disparity core, which runs at 50 MHz, and
the result leaves on gigabit Ethernet as UDP. A synchronous USB FIFO bridge
carries the register bus, sensor I2C and trace readback.

1.1 Units
---------

The units, their clocks and the estimates of the requirements are listed in
the following table. The estimates are neither padded nor cut to. Measured
figures are kept in ``runs/`` and summarized in the README.

=======================================  =====  ==================  ======  =====
Unit                                     Count  Clocks              LUTs    EBR
=======================================  =====  ==================  ======  =====
Sensor capture and input bridge          2      pixel, sys          3,200   8
SDRAM controller and arbiter             1      sys                 2,800   10
Pyramid downscaler, per eye              2      core                3,000   12
Rank and census transform                6      core, core/2        6,600   30
Coarse full-range matcher                1      core/2              9,000   16
Seeded matcher, half and full            2      core                16,000  24
Left-right check and median test         1      core                4,500   16
Output bridge, MAC and framer            1      core, tx, rx        3,000   8
Host port, registers, I2C, trace         1      usb, sys, core      3,500   8
Total                                                               51,600  132
=======================================  =====  ==================  ======  =====

1.2 Rates
---------

The rates that size the design are derived in the following table.

==========================  ==========================================  =============
Quantity                    Derivation                                  Value
==========================  ==========================================  =============
sensor pixel clock          1600 x 833 x 60                             79.97 MHz
capture writes              2 x 1280 x 800 x 60 bytes                   122.9 MB/s
replay reads                2 x 1280 x 800 x 30 bytes                   61.4 MB/s
trace, at most              programmed window and decimation            50.0 MB/s
SDRAM demand                sum of the three                            234.3 MB/s
SDRAM available             4 bytes x 125 MHz x 70%                     350 MB/s
core line period            2,000 cycles at 50 MHz                      40 us
core frame                  833 x 2,000 cycles                          33.32 ms
two trigger periods         2 / 60 Hz at 50 MHz                         1,666,667 cycles
output payload              1280 x 800 x 2 bytes x 8 x 30               491.5 Mb/s
output on the wire          1,600 packets x 1,362 bytes x 8 x 30        523.0 Mb/s
==========================  ==========================================  =============

The SDRAM demand is 67% of the 350 MB/s that the part gives at the assumed 70%
efficiency. Section 7 derives the efficiency of the controller itself.

1.3 Design Style
----------------

Everything between the I/O ring and the pins is written in ASIC style. SRAM
macros, the integrated clock gate and the clock divider are instantiated by
cell name (section 6). FPGA primitives (PLL, DDR I/O registers, delay cells,
tristate buffers) appear only in the FPGA top level and in the cell wrappers.
The FPGA synthesis flow converts gated and divided clocks to clock enables and
a netlist check fails the build if any clock pin is driven by logic.
