.. ===========================================================================
.. handoff.rst : board bring-up and chip hand-off of the prototype
.. ===========================================================================

#####################################
hussar-proto Depth Subsystem Hand-off
#####################################

The depth subsystem (``hussar_subsystem``) is carried on the ECP5 LFE5U-85F,
speed grade 8, in the CABGA381 package by the FPGA top level
(``hussar_fpga_top``), which adds the PLL, the I/O cells and the power-on
reset. The same subsystem RTL is the input of the chip design. The
specification and the interface document remain the references, and their
sections are cited here rather than repeated. Figures measured on the
prototype name the run record they come from.

1 Board and Lab
===============

1.1 Bitstream Build
-------------------

The bitstream is built from a clean checkout by two make targets. They need
Yosys 0.69 with read_slang, nextpnr-ecp5 0.11, ecppack of Project Trellis,
Python 3 and ImageMagick (``magick``, for the placement picture). ``.ci/run``
installs the Debian and Python packages that are missing and checks that the
tools are present.

::

    make synth-top BUILD=<folder>
    make pnr-top BUILD=<folder> TOP_THREADS=1

``synth-top`` reads the FPGA top level, the subsystem RTL and the FPGA cell
wrappers, and runs ``syn/synth.tcl``, which converts the gated and divided
clocks to clock enables, marks the pad registers for their I/O cells and
checks that no clock pin is driven by logic. It then packs the netlist with
``fpga/hussar.lpf`` and checks the power-on count against the interface
document. ``pnr-top`` places and routes the last netlist with the committed
seed (``TOP_SEED``, 1) and packs the bitstream. Another seed is built with
``TOP_SEED=<n>`` and goes to its own folder. ``make full-pnr`` runs
``synth-top``, then seed 1 and seeds 2, 3 and 4 side by side with one thread
each, and then the crossing check on every seed.

The coarse range of the build is the make variable ``COARSE_RANGE``, N = 70
by default, and ``COARSE_RANGE=64`` builds the range of release 1.0. Each
target prints it at its start (``coarse range 70``), and the bitstream
reports it in RANGE (section 1.5.1). The place and route figures of runs 14
and 19 below were taken at N = 64.

The files are written below ``<folder>/top`` and are listed in the following
table.

================================  =========  ====================================================
File                              Target     Content
================================  =========  ====================================================
synth/netlist.json                synth-top  mapped netlist, the input of place and route
synth/converted.v                 synth-top  netlist after the clock conversion, before mapping
synth/netlist.v                   synth-top  mapped netlist as Verilog, for the netlist smoke test
synth/stat.txt, synth/yosys.log   synth-top  cell counts and synthesis log
synth/packed.json, pack.log       synth-top  netlist packed with the constraints, packer log
synth/units.md                    synth-top  logic and block RAM by unit after packing
pnr/seed1/hussar.bit              pnr-top    compressed bitstream
pnr/seed1/hussar.config           pnr-top    routed design as a text configuration
pnr/seed1/report.json             pnr-top    timing and utilisation report of nextpnr
pnr/seed1/nextpnr.log             pnr-top    place and route log
pnr/seed1/summary.txt             pnr-top    Fmax of every clock and the number of hold violations
pnr/seed1/routed.json             pnr-top    routed netlist, read by the crossing check
pnr/seed1/placement.png           pnr-top    placement picture
pnr/seed1/units.md, units.png     pnr-top    logic and block RAM by unit after routing, with the
                                             floorplan regions outlined
pnr/seed1/floorplan.txt           pnr-top    floorplan regions and the cells bound to each
pnr/seed1/paths.txt               pnr-top    worst ten paths of every clock with their logic steps
pnr/seed1/crossings.txt           full-pnr   crossing check of the seed, one line per crossing
pnr/status.txt                    full-pnr   place and route and crossing status of every seed
================================  =========  ====================================================

``pnr-top`` fails when a clock misses its FREQUENCY or a hold check fails,
and it writes the bitstream before it fails. Only a bitstream whose
``summary.txt`` shows every clock met and no hold violation, and whose
``crossings.txt`` shows no failure, is loaded on a board. Release 3.0 is
commit 759707a (N = 70, VERSION 0x00040300). In run 30 of the run record
Whole Design on the LFE5U-85F (``make full`` on that commit), all four
seeds met every clock with no hold violation, the committed seed 1 with
clk_sys at 142.6 MHz against 125 MHz, and the crossing check passed on
each. The routed design of that run holds 66,216 LUTs (79% of the device)
and 126 of the 208 block RAMs. Release 2.0 (commit 5daa49c, run 23) met
the same rule on all four seeds, and release 1.0 (commit 7bd8078, N = 64,
run 14) on seeds 1, 3 and 4.

1.2 Programming
---------------

The file to load is ``hussar.bit`` of the chosen seed. For bring-up it is
loaded into the configuration SRAM over JTAG and lasts until power is
removed. For a board that starts on its own, it is written to the SPI
configuration flash, from which the device configures itself at power-up. No programming tool is
installed on the build machine, so either step is run with the lab's ECP5
programmer.

Configuration starts the power-on counter, which holds every domain in reset
and the PHY reset pin low for 2^18 oscillator cycles (10.5 ms).

1.3 Pins and Banks
------------------

The ball, bank, I/O type and I/O cell register of every port are given in
section 1 of the interface document, together with the VCCIO of each bank.
``fpga/hussar.lpf`` holds the same assignment, and ``make check-constraints``
compares the two. The board also needs the items of the following table.

===============  ==========================================================================
Item             Requirement
===============  ==========================================================================
bank 8           configuration pins only, VCCIO8 as the configuration flash needs
oscillator       25 MHz, 3.3 V single-ended, into C18 (GPLL input of bank 2). The
                 complement ball D17 and the VREF balls D20 and P16 are not used.
SDRAM            one 512 Mbit SDR part, 32 bits wide, 4 banks of 8,192 rows and 512
                 columns, 3.3 V, CAS latency 3 at 125 MHz (specification section 7.1).
                 sdram_cke is driven high.
sensors          8-bit parallel output at 1.8 V, PCLK up to 80 MHz, one frame for each
                 rising edge of TRIG (high for 1 us), FV within 12 ms of TRIG
sensor I2C       pull-ups to 1.8 V on SCL and SDA. The two sensors must be strapped to
                 different addresses (the testbench assumes 0x10 left and 0x36 right).
PHY              RGMII at 2.5 V, with the internal transmit and receive clock delays
                 enabled by strap, because the budgets of the interface document, sections
                 7.3 and 7.6, rely on them. The PHY address is free, because the host
                 supplies it.
MDIO             pull-up to 2.5 V, so that an absent PHY reads 0xFFFF
RGMII traces     TXC matched to TXD and TX_CTL within 0.1 ns, as the transmit budget
                 assumes
USB bridge       FT232H-style bridge in 245 synchronous FIFO mode, CLKOUT at 60 MHz
                 into B11, 3.3 V
board_rst_n      active low, pulled up inside the FPGA (PULLMODE=UP), may stay open
board_status     high while all eight domains are out of reset, for an LED or a test point
===============  ==========================================================================

1.4 Clocks and Resets
---------------------

The clock domains and the reset sources are specified in section 2 of the
specification, and the PLL settings, clock balls and reset sources of the
FPGA in sections 1.2 and 1.3 of the interface document. The clocks are
summarized in the following table.

===============  =====================================  ============  ===================
Clock            Source                                 Frequency     Ball
===============  =====================================  ============  ===================
oscillator       board oscillator                       25 MHz        C18
clk_usb          bridge CLKOUT                          60 MHz        B11
clk_sys          PLL CLKOP, VCO 500 MHz divided by 4    125 MHz
clk_sdram_phase  PLL CLKOS, divided by 4, 180 degrees   125 MHz       leaves on E19
clk_core         PLL CLKOS2, divided by 10              50 MHz
clk_core_div2    clock enable on clk_core               25 MHz
clk_tx           PLL CLKOS3, divided by 4               125 MHz       leaves on A12
clk_rx           PHY RXC                                125 MHz       B12
clk_pix_l        left sensor PCLK                       up to 80 MHz  F2
clk_pix_r        right sensor PCLK                      up to 80 MHz  H2
===============  =====================================  ============  ===================

The power-on counter, the PLL lock and board_rst_n each reset every domain,
and the host resets single domains through SYS_RESET. The reset controller
runs on the oscillator clock, filters the PLL lock and the board pin, and
releases the domains in the stages of section 2.2.2 of the specification,
clk_usb last. Each domain leaves reset on its own clock. A domain whose clock has not yet run therefore stays
in reset, so clk_rx waits for the PHY and the pixel domains wait for their
sensors, and board_status stays low until all of them have run.

1.5 Bring-up Sequence
---------------------

The board is brought up over the USB bridge with the host protocol of
section 4 of the interface document and the registers of its section 3.
The lab host software runs the whole sequence with ``hussar bring-up`` and
each step with a command of its own (user guide, sections 3 and 5). The
frames below are the reference for those commands and for a host without
the package.
Multi-byte fields are little-endian, and the tag is any byte that the host
chooses. The frames used in the steps below are shown in the following
table in hexadecimal, for address A, value V, SDRAM byte address B, word
count N and status word S.

==========  ==========================================  ==========================================
Request     Bytes                                       Response with status ok
==========  ==========================================  ==========================================
read        A5 01 tag 02 A[7:0] A[15:8]                 5A 01 tag 00 04 V[7:0] .. V[31:24]
write       A5 02 tag 06 A[7:0] A[15:8]                 5A 02 tag 00 00
            V[7:0] .. V[31:24]
status      A5 04 tag 00                                5A 04 tag 00 04 S[7:0] .. S[31:24]
block read  A5 03 tag 06 B[7:0] .. B[31:24]             5A 03 tag 00 N[7:0] N[15:8], N words,
            N[7:0] N[15:8]                              trailer 00
==========  ==========================================  ==========================================

A status byte other than 00 is one of the codes of section 4.4 of the
interface document. In the tables below, "poll" means reading the register
until its BUSY bit is 0.

1.5.1 Identification
~~~~~~~~~~~~~~~~~~~~

The first step reads the identification and the coarse range of the
bitstream and checks that the register bus reaches the domains that run from
the PLL. The host compares RANGE with the range that it was set up for and stops
on a mismatch, because the disparity maps of a bitstream built for another
range differ from the ones it expects. The requests and the expected responses are listed
in the following table.

==========================  =====================  ==============================================
Request                     Bytes or value         Expected
==========================  =====================  ==============================================
read ID (0x0000)            A5 01 00 02 00 00      5A 01 00 00 04 52 50 53 48 (0x48535052)
read VERSION (0x0004)       A5 01 01 02 04 00      5A 01 01 00 04 00 03 04 00 (0x00040300)
read RANGE (0x0024)         A5 01 02 02 24 00      5A 01 02 00 04 46 00 17 01 (0x01170046),
                                                   coarse range 70, disparities 0 to 279
write HOST_STICKY (0x0014)  0x0003FFFF             status ok, clears the flags raised while the
                                                   host opened the bridge
read RESET_STATUS (0x0010)                         bits 4:0 zero. Bits 7:5 (clk_rx and the pixel
                                                   clocks) clear once the PHY and sensors run.
write, then read SCRATCH    0x5A5A0001 to 0x1000,  the value written, status ok, from clk_sys,
                            0x3000 and 0x4000      clk_core and clk_tx. A domain that answers
                                                   02 is in reset, and one that answers 01 has
                                                   no clock.
status command              A5 04 03 00            S[15:8] zero (every channel clean), S[16] zero
==========================  =====================  ==============================================

Until the sensors follow their triggers, the watchdog reports them lost, so
clk_sys STATUS (0x1010) reads 0x3 and STICKY (0x1014) bits 1:0 are set. This
is expected at this step.

1.5.2 Sensor Configuration
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each sensor register is written with four I2C commands, each written to
I2C_COMMAND (0x10C4) after the previous one has completed, for sensor
address S, register address R and value V. The sequence for a sensor with
16-bit register addresses is listed in the following table. The bus runs at
100 kHz from reset, and writing 0x007D00BC to I2C_TIMING (0x10C0) selects
400 kHz.

==================================  =====================================  ========================
I2C_COMMAND value                   Command                                I2C_STATUS[5:0] after
                                                                           BUSY clears (poll 0x10C8)
==================================  =====================================  ========================
0x0500 | S << 1                     START, address byte for a write        0x20 (OWNED)
0x0400 | R[15:8]                    register address, high byte            0x20
0x0400 | R[7:0]                     register address, low byte             0x20
0x0600 | V                          data byte and STOP                     0x00
==================================  =====================================  ========================

For a read, the three commands of the address are followed by 0x0501 | S << 1
(repeated START, address byte for a read), which shows 0x20, and by 0x1A00
(READ, NACK and STOP), which shows 0x00 with the byte read in bits 15:8. NACK
(bit 1) on the address byte means that no sensor answers at S, and the host
then sends STOP (0x0200). The register settings themselves come from the
sensor's datasheet. They must give 1280 x 800 active pixels, 8-bit output
with LV and FV active high, and one frame for each TRIG pulse. After both
sensors run, RESET_STATUS bits 7:6 are zero, and GEOMETRY of each eye
(0x6020, 0x7020) reads 0x03200500.

1.5.3 PHY and Link
~~~~~~~~~~~~~~~~~~

The PHY leaves reset once after configuration. For a defined start the host
resets it again, then reads its identification and writes its settings over
MDIO for PHY address P as listed in the following table. An MDIO frame takes 32.8 us.

=====================  ===============================  =============================================
Register write         Value                            Expected
=====================  ===============================  =============================================
PHY_CONTROL (0x10EC)   0x1                              PHY reset pin low, held for the reset time of
                                                        the PHY's datasheet
PHY_CONTROL (0x10EC)   0x0                              PHY reset pin released
MDIO_COMMAND (0x10E0)  0x0800 | P << 5 | R, read of R   poll MDIO_STATUS (0x10E8). ABSENT (bit 1) and
                                                        REJECTED (bit 2) zero, data in bits 31:16.
MDIO_DATA (0x10E4)     D, data of a write
MDIO_COMMAND (0x10E0)  0x0C00 | P << 5 | R, write of D  poll MDIO_STATUS, REJECTED zero
=====================  ===============================  =============================================

With P = 1, the address the testbench assumes, the identification registers
2 and 3 are read with 0x0822 and 0x0823. When the link is up at 1000 Mb/s,
RESET_STATUS bit 5 is zero, STATUS of clk_rx (0x5010) reads 0xD (link,
1000 Mb/s, full duplex) and STATUS of clk_tx (0x4010) reads 0x3 (LINK_UP,
RX_CLOCK).

The network addresses are then written to the clk_tx registers of section 3.5
of the interface document, at least DEST_IP (0x4030) and, unless broadcast
is wanted, DEST_MAC_LOW and DEST_MAC_HIGH (0x4034, 0x4038). They must be
written before frames are forwarded. The board answers ARP requests for
IP_ADDRESS (192.168.1.10 from reset), which ARP_REQUESTS (0x504C) and
ARP_REPLIES (0x4054) count.

1.5.4 Capture
~~~~~~~~~~~~~

The trigger generator runs from reset (TRIGGER_ENABLE 0x1028 is 1, and
TRIGGER_PERIOD 0x1020 is 2,083,333 cycles, 60 Hz), so capture starts as soon
as the sensors follow their triggers. The host then clears the counters and
sticky flags by writing 0x1 to CONTROL and all ones to STICKY of each domain
(0x1004 and 0x1014, 0x3004 and 0x3014, 0x4004 and 0x4014, 0x5004 and 0x5014,
0x6004 and 0x6014, 0x7004 and 0x7014). The registers then change over one
second as listed in the following table.

==============================================  =========================
Register                                        Expected after one second
==============================================  =========================
TRIGGER_COUNT (0x102C)                          +60
FRAMES_L, FRAMES_R (0x1040, 0x1044)             +60 each
FRAMES of each eye (0x6040, 0x7040)             +60 each
PAIRS_REPLAYED (0x1060)                         +30
FRAMES_DONE (0x3040)                            +30
PAIRS_FORWARDED (0x4040)                        +30
PACKETS_SENT (0x4044)                           +48,000 (1,600 per frame)
STATUS_PACKETS (0x404C)                         +60
DROPS_L to LOSSES_R (0x1048 to 0x105C)          unchanged
PAIRS_PASSED to UNPAIRED_R (0x1064 to 0x106C)   unchanged
UNDERRUNS, ABORTS (0x3044, 0x3048)              unchanged
ABORTS_SENT, ROWS_BROKEN (0x4048, 0x4050)       unchanged
BAD_FRAMES, OVERRUNS of each eye                unchanged
STATUS and STICKY of clk_sys (0x1010, 0x1014)   zero
STICKY of clk_core and clk_tx (0x3014, 0x4014)  zero
board_status pin                                high
==============================================  =========================

The SDRAM load is read by writing 0x4 to CONTROL (0x1004, CLEAR_SDRAM_STATS)
and, after a while, reading SDRAM_DATA (0x1088) and SDRAM_CYCLES (0x1080).
Capture and replay move 184.3 MB/s (section 1.2 of the specification), so
the ratio should be close to 0.37 without the trace.

1.5.5 Frame Reception
~~~~~~~~~~~~~~~~~~~~~

The lab host records the UDP stream to its destination port (5000 from
reset) in a pcap file. ``python3 -m hussar frames`` reads such a file and
writes the disparity and validity image of every frame, the counters of the
status packets and the number of lost and reordered packets. It is given the
value read from RANGE (``--range-register 0x01170046``) or the coarse range
(``--coarse-range``, 70 by default) and counts every disparity above 4N - 1,
which a correct stream never holds. ``python3 -m hussar receive`` takes the
same stream live from the port and writes the same images, and
``python3 -m hussar trace-decode`` decodes a trace readback (section 1.5.6).
A correct stream gives 30 frames a second of 800 rows, no lost or
reordered packet, and no status packet with the restart or stale flag after
the first one, as section 5 of the interface document states.

1.5.6 Trace
~~~~~~~~~~~

The trace is set up, armed, triggered and read back as listed in the
following table. The example traces the replayed pixel pairs in columns 0 to
497 of every row, which is within the trace rate of section 9.5 of the
specification, and stops 1,048,576 words after a forced trigger.

==========================  ==============================  ===========================================
Request                     Value                           Expected
==========================  ==============================  ===========================================
write TRACE_SOURCE          0x3100 = 0x00000010             stream 0 from the next frame on
write TRACE_WINDOW_X        0x3104 = 0x01F10000             x0 = 0, x1 = 497
write TRACE_EVENTS          0x1124 = 0x00000001             events enter the trace
write TRACE_POST_COUNT      0x1110 = 0x00100000
write TRACE_CONTROL         0x1100 = 0x1 (ARM)              TRACE_STATUS (0x1104) reads 0x1
write TRACE_CONTROL         0x1100 = 0x4 (FORCE)            TRACE_STATUS reads 0x3, then 0x2 when the
                                                            post-trigger words are written
read the capture addresses  0x1114, 0x1118, 0x111C          TRACE_START_ADDR, TRACE_TRIG_ADDR and
                                                            TRACE_END_ADDR, the first 0x00600000 after
                                                            a clk_sys reset
read TRACE_LOST, STICKY     0x3140, 0x3014                  zero, and STICKY bit 2 zero
block read                  A5 03 10 06 00 00 60 00 00 80   5A 03 10 00 00 80, 32,768 words, trailer 00
                            (32,768 words from 0x00600000)
==========================  ==============================  ===========================================

The valid data runs from TRACE_START_ADDR to TRACE_END_ADDR in ring order,
wrapping from 0x04000000 to 0x00600000, and starts at TRACE_END_ADDR instead
when TRACE_STATUS.WRAPPED (bit 2) is set. Each block read takes up to 65,535
words at up to 30 MB/s and is refused with status 06 (busy) while the
capture runs. A trailer other than 00 means that the words after an early
end are zero. The words, saved in ring order, are decoded by
``python3 -m hussar trace-decode``. A correct trace holds a row marker before
every traced row, 498 data words after it, no gap marker with a non-zero
count, and fill words only at its end.

2 Chip Team
===========

2.1 RTL Files
-------------

The subsystem is elaborated from ``rtl/top/hussar_subsystem.sv`` with the
packages of ``TOP_RTL`` in ``mk/top.mk``, and every other module is found by
its file name in the unit folders of ``TOP_UNITS``, as in the lint and
synthesis targets. The files that this reads are listed in the following
table, the packages and the top file first. The FPGA top level and the cell wrappers of
``fpga/`` are not part of it. The table and the one of section 2.2 are
written by ``scripts/handoff_files.py --write``, and ``make check-handoff``
fails when either differs from the files that Verilator reads for
``hussar_subsystem`` with the source lists of the build.

.. begin rtl-files, generated by scripts/handoff_files.py, do not edit

=============================  ==================================================
File                           Content
=============================  ==================================================
rtl/host/host_pkg.sv           register bus types, commands and status codes
rtl/net/net_pkg.sv             output bridge entries and packet constants
rtl/bridge/bridge_pkg.sv       capture word and slot table requests
rtl/top/hussar_subsystem.sv    depth subsystem between the I/O ring and pins
rtl/bridge/capture.sv          sensor capture and word packing, pixel domain
rtl/bridge/frame_intake.sv     capture words to tagged frames, one eye
rtl/bridge/frame_writer.sv     tagged frames into the SDRAM ring, one eye
rtl/bridge/input_bridge.sv     sensor capture, SDRAM ring and replay
rtl/bridge/replay_reader.sv    pair selection and line prefetch, clk_sys
rtl/bridge/replay_stream.sv    replay line cadence and pixel stream, clk_core
rtl/bridge/sensor_watchdog.sv  sensor clock and cable loss detection, one eye
rtl/bridge/slot_table.sv       pair slot table, decide and update stages
rtl/bridge/trigger_gen.sv      sensor trigger, trigger count and slot counter
rtl/bridge/write_stage.sv      burst staging for one SDRAM write client
rtl/common/cdc_bit_sync.sv     level synchronizer for independent bits
rtl/common/cdc_fifo.sv         asynchronous FIFO with show-ahead read
rtl/common/cdc_fifo_ram.sv     SRAM macro selection for the async FIFOs
rtl/common/cdc_pulse.sv        event transfer on a four-phase handshake
rtl/common/cdc_reset_sync.sv   reset synchronizer, asynchronous assertion
rtl/common/rst_ctrl.sv         per-domain reset generation
rtl/core/depth_core.sv         disparity core top level
rtl/core/depth_front.sv        core front end, pyramid and transform streams
rtl/core/depth_match.sv        matchers, validation and output stream of the core
rtl/core/front_census.sv       rank and sparse census of one window
rtl/core/front_pyramid.sv      input pixels, half and quarter downscale
rtl/core/front_transform.sv    7x7 rank and census engine, both eyes
rtl/core/match_argmin.sv       pipelined argmin tree, ties to the lower input
rtl/core/match_bank.sv         circular word buffer of the seeded matcher
rtl/core/match_coarse.sv       full-range quarter matcher, both references
rtl/core/match_cost.sv         pipelined rank and census matching cost
rtl/core/match_median.sv       sliding 3x3 median of a disparity row window
rtl/core/match_rows.sv         disparity rows, one macro per row slot
rtl/core/match_search.sv       seeded pair search for one reference
rtl/core/match_seeded.sv       seeded matcher of one level, both references
rtl/core/match_validate.sv     left-right check, median test and output words
rtl/host/host_bridge.sv        synchronous FIFO bridge interface, 245 mode
rtl/host/host_port.sv          host protocol and register bus master
rtl/host/host_read.sv          SDRAM block read for the host port
rtl/host/i2c_master.sv         open-drain I2C master for the sensor bus
rtl/host/mdio_master.sv        clause 22 MDIO master for the PHY
rtl/host/reg_channel.sv        register bus requester for one domain
rtl/host/reg_counters.sv       wrapping event counters of a register file
rtl/host/reg_target.sv         register bus target handshake of one domain
rtl/host/regs_core.sv          clk_core register file
rtl/host/regs_pix.sv           pixel clock register file, one per eye
rtl/host/regs_rx.sv            clk_rx register file
rtl/host/regs_sys.sv           clk_sys register file
rtl/host/regs_tx.sv            clk_tx register file
rtl/host/regs_usb.sv           host port local register file
rtl/net/net_arp_queue.sv       ARP request crossing and reply queue
rtl/net/net_bridge.sv          core output rows into tagged FIFO entries
rtl/net/net_framer.sv          row records into segments and packet queue
rtl/net/net_mac_tx.sv          packet scheduling, headers, CRC-32 and byte stream
rtl/net/net_rgmii_tx.sv        RGMII transmit nibbles for the DDR output cells
rtl/net/net_rx.sv              RGMII frame receive, checks and ARP request parse
rtl/net/net_rx_clock.sv        RXC presence and link status in clk_tx
rtl/net/net_status.sv          status snapshot from clk_sys into clk_tx
rtl/net/net_top.sv             output bridge, Ethernet transmit and ARP receive
rtl/sdram/sdram_arbiter.sv     refresh-first round-robin burst arbiter
rtl/sdram/sdram_ctrl.sv        SDR SDRAM controller, one 32-word burst per grant
rtl/trace/trace_capture.sv     core stream selection, window and staging
rtl/trace/trace_unit.sv        trace capture, crossing and ring writer
rtl/trace/trace_writer.sv      trace events, triggers and SDRAM ring
=============================  ==================================================

.. end rtl-files

2.2 Cell Models
---------------

The behavioural models of the cells that the subsystem instantiates are
listed in the following table. They serve simulation only and are replaced
by the library cells and memory macros of the chip.

.. begin model-files, generated by scripts/handoff_files.py, do not edit

============================  ==============================================
File                          Content
============================  ==============================================
rtl/cells/cells_pkg.sv        shared state of the cell models
rtl/cells/ckdiv2_x1.sv        divide-by-two clock divider, behavioural model
rtl/cells/icg_x1.sv           integrated clock gate, behavioural model
rtl/cells/sram2p_16x30.sv     SRAM model, generated by scripts/gen_cells.py
rtl/cells/sram2p_32x30.sv     SRAM model, generated by scripts/gen_cells.py
rtl/cells/sram2p_64x32.sv     SRAM model, generated by scripts/gen_cells.py
rtl/cells/sram2p_320x9.sv     SRAM model, generated by scripts/gen_cells.py
rtl/cells/sram2p_320x18.sv    SRAM model, generated by scripts/gen_cells.py
rtl/cells/sram2p_320x96.sv    SRAM model, generated by scripts/gen_cells.py
rtl/cells/sram2p_512x30.sv    SRAM model, generated by scripts/gen_cells.py
rtl/cells/sram2p_512x32.sv    SRAM model, generated by scripts/gen_cells.py
rtl/cells/sram2p_512x36.sv    SRAM model, generated by scripts/gen_cells.py
rtl/cells/sram2p_640x9.sv     SRAM model, generated by scripts/gen_cells.py
rtl/cells/sram2p_640x16.sv    SRAM model, generated by scripts/gen_cells.py
rtl/cells/sram2p_640x18.sv    SRAM model, generated by scripts/gen_cells.py
rtl/cells/sram2p_640x96.sv    SRAM model, generated by scripts/gen_cells.py
rtl/cells/sram2p_1280x9.sv    SRAM model, generated by scripts/gen_cells.py
rtl/cells/sram2p_1280x32.sv   SRAM model, generated by scripts/gen_cells.py
rtl/cells/sram2p_1280x96.sv   SRAM model, generated by scripts/gen_cells.py
rtl/cells/sram2p_4096x16.sv   SRAM model, generated by scripts/gen_cells.py
rtl/cells/sram2p_5120x16.sv   SRAM model, generated by scripts/gen_cells.py
rtl/cells/sram2p_28160x16.sv  SRAM model, generated by scripts/gen_cells.py
============================  ==============================================

.. end model-files

2.3 Cells
---------

The ports and the behaviour of the cells are specified in section 6 of the
specification and the macro sizes in its section 6.4. The behaviour and the
timing that the RTL relies on are listed in the following table.

==========================  ========================  =====================================================
Cell                        Function                  Behaviour and timing the RTL assumes
==========================  ========================  =====================================================
sram2p_<words>x<bits>       two-port SRAM, one write  Read in one cycle. RD shows the word after the RCLK
                            port and one read port    edge that sampled RE high and holds it until the next
                                                      read, and the logic behind RD uses the rest of that
                                                      cycle. A write completes on the WCLK edge that
                                                      samples WE high. A read of the word written on the
                                                      same edge is never issued, and across two clocks no
                                                      word is read while its write may be in progress.
icg_x1                      integrated clock gate     E is sampled while CK is low, so a register on GCK
                                                      updates on the CK edges for which E was high in the
                                                      preceding low phase. E is a clk_core register, which
                                                      for the gate on clk_core_div2 changes only at its
                                                      falling edges, and must settle before the next rising
                                                      edge of CK. SE is tied low.
ckdiv2_x1                   clock divider by two      CKO toggles on every CK rising edge after RN rises and
                                                      rises on the edges at which PH is low. PH is a CK
                                                      register equal to CKO. RN low clears CKO
                                                      asynchronously and holds it low.
==========================  ========================  =====================================================

The ports of each macro run on the clocks of the following table, so a macro
must complete a read within one period of its read clock, less the logic
behind it. clk_half is clk_core and clk_coarse is clk_core_div2, each gated
by an icg_x1 in ``depth_core``.

======================  ============  =============================================================
Clock                   Frequency     Macros
======================  ============  =============================================================
clk_sys                 125 MHz       64x32, 1280x32 (write), 512x36 (capture read, block read
                                      write), 512x32 (trace read)
clk_tx                  125 MHz       4096x16, 512x36 (output FIFO read)
clk_pix_l, clk_pix_r    up to 80 MHz  512x36 (capture write)
clk_usb                 60 MHz        512x36 (block read, read port)
clk_core                50 MHz        28160x16, 5120x16, 1280x96, 640x96, 640x18, 320x18, 1280x9,
                                      16x30, 32x30 and 512x30 (full-level matcher), 640x16 (write),
                                      1280x32 (read), 640x9 (read), 512x32 (trace write), 512x36
                                      (output FIFO write)
clk_half                50 MHz        16x30 and 512x30 (half-level matcher), 640x9 (write), 320x9
                                      (read)
clk_core_div2           25 MHz        320x96, 640x16 (read)
clk_coarse              25 MHz        320x9 (write)
======================  ============  =============================================================

2.4 Clocks, Resets and Crossings
--------------------------------

The eight clock domains, their reset sources and the reset of one domain
are specified in section 2 of the specification, and the clocks inside the
core in its section 5.4. Every pair of the eight domains is asynchronous,
and every path between two of them passes a block of ``rtl/common``
(section 2.4 of the specification). The timing that the blocks need in the
chip flow is listed in the following table.

===================================  ==============================================================
Path                                 Constraint
===================================  ==============================================================
into cdc_reset_sync or cdc_bit_sync  asynchronous, with a delay below one period of the destination
                                     clock
data bundled with a level            delay below one period of the destination clock
Gray pointers of cdc_fifo            delay below one destination period, and a spread between the
                                     bits below the period of the faster clock
cdc_fifo macro, write to read        none, the pointers carry it
clk_core and clk_core_div2           synchronous. clk_core_div2 is a clock divided by two at CKO
                                     of ``u_divider`` in ``depth_core``, and every path between the
                                     two is timed in one clk_core period with the two clock trees
                                     balanced (specification section 5.4).
gated clocks of the matchers         clock-gating checks at the two icg_x1 in ``depth_core``
===================================  ==============================================================

The frame sequencer of the MDIO master is reset only at power-on and by a
loss of lock, through a request register and ``cdc_reset_sync`` of its own
(sections 2.2 and 9.4 of the specification), so the chip must supply a
power-on reset apart from the domain resets. The reset controller runs on
clk_osc, the 25 MHz reference, which the chip must also supply. Its request
registers drive the synchronizers' reset pins directly and are timed as
crossings into the destination domains. The crossing check (``scripts/check_crossings.py``) applies
the bounds above to the routed FPGA design, and the run record Clock
Crossings of the Routed Design lists the crossings found by kind and their
state.

2.5 Changes in the FPGA Build
-----------------------------

The FPGA build changes the design between the subsystem and the pins as
listed in the following table. The subsystem RTL itself is the same in both.

=====================  ===========================================================  ==============================
Item                   FPGA build                                                   Source
=====================  ===========================================================  ==============================
clock gates            registers and memory ports on GCK move to CK with E as       ``syn/clock_convert.py``
                       their clock enable, and the cell is removed
clock divider          registers and memory ports on CKO move to CK with the        ``syn/clock_convert.py``,
                       enable not PH, and only the phase register is built          ``fpga/cells/ckdiv2_x1.sv``
SRAM macros            wrappers with block RAM and an unregistered output, or       ``fpga/cells``,
                       distributed RAM up to 16 words                               ``scripts/gen_cells.py``
clock check            the synthesis fails when a clock pin is driven by logic      ``syn/check_clocks.py``
I/O registers          the pad registers named in the pin tables are placed in      ``syn/io_registers.py``,
                       the I/O cells, with copies where a register drives several   interface section 1.9
                       pins
PLL                    EHXPLLL from the 25 MHz oscillator gives clk_sys,            ``fpga/hussar_fpga_top.sv``
                       clk_sdram_phase, clk_core and clk_tx
power-on reset         counter of 2^18 oscillator cycles for por_n, PLL LOCK for    ``fpga/hussar_fpga_top.sv``
                       pll_lock
DDR cells              ODDRX1F for the RGMII transmit pins and the SDRAM clock,     ``fpga/hussar_fpga_top.sv``
                       IDDRX1F for the RGMII receive pins
delays                 DELAYG of 30 taps on RGMII receive data, 80 taps on the      ``fpga/hussar_fpga_top.sv``
                       USB data and flags
tristate buffers       BB cells for SDRAM DQ, USB D, SCL, SDA and MDIO              ``fpga/hussar_fpga_top.sv``
sensor inputs          D, LV and FV registered on PCLK before the subsystem         ``fpga/hussar_fpga_top.sv``
=====================  ===========================================================  ==============================

The capture expects its pixel inputs registered once on PCLK outside the
subsystem, and its request synchronizer has three stages to match
(specification sections 3.1 and 10.4), so the chip must keep that register
stage. The FPGA top level passes the full-size parameter values, which are
also the defaults of the subsystem.
