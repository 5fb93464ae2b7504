.. ===========================================================================
.. 11-verification.rst : verification plan and results
.. ===========================================================================

11 Verification
===============

The C++ model of section 4 is the reference for every output bit. Each
testbench is written from this specification by an engineer who did not
write the unit under test, and every check is shown to fail once on a bad
input. A check that cannot run fails.

11.1 Accuracy
-------------

The renderer (``scripts/scenes/render.py``) draws textured planar layers with
known disparity from parameter files in ``tests/cases/scenes``. A left pixel is
occluded when its true match lies outside the right image (x - d < 0) or when
the right image shows a nearer layer there. Occluded pixels are not counted.
A counted pixel is a hit when it is valid and its disparity lies within one
disparity of the truth. An invalid pixel is a miss. The model must hit 90% of
the counted pixels of every scene at N = 64, and again at N = 70. The misses
are listed by cause and place in the accuracy record.

11.2 Checks in CI
-----------------

``make ci`` runs the checks of the following table on reduced frames.

==============================  =================================================================
Group                           Checks
==============================  =================================================================
lint                            Verilator -Wall and read_slang on every unit, and on the FPGA top
                                level at N = 64, document parse
model                           hand-computed unit tests, bad inputs, second reading on scenes
cells                           SRAM model, clock conversion RTL against netlist, bad clock case
units                           SDRAM model and controller, CDC library, register bus, host port,
                                block read, output bridge, receive path and ARP, I2C and MDIO
                                masters, trace unit, core front end, matchers, core, each with
                                RTL mutants
core against model              back-to-back frames, thresholds, edges, aborts, resets, scenes
device models                   sensor I2C port, clause-22 PHY, RGMII source, each check seen
                                failing on a bad case
four-state                      core, host port and output bridge after reset, and the FPGA top
                                level from power-on with its data pins driven and every output
                                pin checked (Icarus)
top level                       main path, the design review scenarios, I2C, MDIO, ARP and
                                receive errors, trace and block read, early-ended block reads,
                                I2C bus errors, a busy ARP crossing, other network addresses, a
                                full ARP reply queue, trace captures across the ring, changing
                                status packet counters and every read-write register field on
                                short frames, a per-unit line coverage check on bad data, and
                                the link mode smoke test and write checks (section 11.4)
host reader                     packet and trace decoding on crafted input, and the frames and
                                trace readback of two scenarios against the model
hand-off                        the file list of the hand-off document against the build
FPGA top level                  one pair of frames at the pins with the project's own models of
                                the PLL, DDR and delay cells, register access over the USB pins
synthesis                       whole design, clock check, packing, constraint check, power-on
                                count, interface timing budgets
crossing check                  hand-made netlists with an unsynchronized crossing, an over-long
                                bundled path and a skewed Gray pointer, each failing the check
planted faults                  ``tests/faults/table.csv``, each caught by its checks
==============================  =================================================================

A check that fails stays in and is listed with its reason in
``tests/known_misses.txt``. The suite counts it as failed and stops only on a
failure that is not listed, or on a listed check that passes.

11.3 Full-Size Runs
-------------------

``make full`` runs the checks that do not fit in CI: the accuracy of section
11.1, the core at 1280x800 against the model on every scene, the full-length
top-level run with and without the trace at 50 MB/s, testbench line
coverage of at least 90% in each unit with toggle coverage reported, the netlist smoke test (the synthesized FPGA top level at the short
frame size on the testbench of its pins), the same testbench on the netlist
that place and route reads, with one pair of 1280x800 frames from the sensor
pins to the RGMII pins compared word for word with the model, the host reader
on the capture of the full-length run, which must hold disparities of 256 and
more (test-reader-full), out-of-context
timing of every unit, and place and route of the whole design with the
bitstream pack.

Four sensor losses run at full size with the time limits of the FPGA top
and TRIGGER_PERIOD and LATENCY_LIMIT at their reset values: a pixel clock
stopped in the middle of a frame for two frame times, a cable pulled in the
middle of a frame and in vertical blanking, and a trigger that a sensor
skips. Each loss must be flagged within the bounds of section 10.2 and reach
a status packet within one frame time, while clk_core, the link and every
domain keep running. Exactly the pairs of the outage must be missing,
capture must resume at the first trigger after it, and LOSSES, DROPS,
UNTAGGED, UNPAIRED and the status packet counts must follow sections 3.6.2
and 10. A fifth run resets clk_sys through SYS_RESET, pulls the left cable
as soon as the reset ends and programs the first trigger about 0.2 ms later.
Its right sensor raises FV within one PCLK cycle of TRIG throughout. The
left eye must be flagged when the window of the first trigger after the
reset closes, within one frame time of the pull, and the right eye must
never be flagged lost and must have the frame of every trigger taken. The
same scenarios run on short frames in CI, together with the fifth one after
a board reset.

The core also runs at N = 64 on every scene at full size, and on the
384-column frames in CI, and each run must show that its build has that
range.

The full-size runs take the coarse range of the build, N = 70 after the range
change of section 4.9 (make variable ``COARSE_RANGE``), and each prints it
at its start. The accuracy and the model's second reading on the scenes run
at N = 64 as well. The short frames of CI are too narrow for either range,
so they run at N = 8, and the register map scenario checks that RANGE
reports the N of the build.

Place and route runs on the committed seed 1 and on seeds 2, 3 and 4 side by
side. Every clock must meet its FREQUENCY with no hold violation on seed 1 and
on at least one other seed, and all four are reported. The crossing check
(``scripts/check_crossings.py``) then reads the netlist and each routed
report. It finds every path between flops of different clocks, classifies it
by the crossing block of section 2.4 that it enters, and fails on a crossing
through no listed block, on a bundled path or Gray pointer bus whose routed
delay is not below one period of the destination clock, and on a Gray
pointer whose bits spread by more than the faster period.

11.4 Link Mode of the Top-Level Testbench
-----------------------------------------

Scenario ``link`` of the top-level testbench lets a host program drive the
simulated subsystem through its USB bridge. The testbench listens on a TCP
socket on 127.0.0.1 and accepts one client. The sensors and triggers run as
in scenario main at the frame size of the build, and every forwarded frame
is still compared with the model. The USB host model takes the bytes that the
client sends into its bridge buffer and hands them to the FPGA with its own
FIFO handshake and stalls. The bytes that the FPGA writes go back to the
client, and the testbench does not judge them. The pin checks of the FIFO
handshake stay on. The socket is polled every 32 clk_usb cycles (0.53 us),
which is also the resolution of a wait, and the simulation runs on while the
client has nothing queued.

The plusargs of the link mode are listed in the following table.

======================  ==================================================================
Plusarg                 Meaning
======================  ==================================================================
+link_port=N            TCP port, 0 for any free port
+link_port_file=PATH    file that receives the port number, one line, once the socket
                        listens
+link_udp=N             UDP port on 127.0.0.1 that receives the payload of every data,
                        abort and status datagram that the checker parses, in order. It
                        works in every scenario.
+link_udp_drop=LIST     comma-separated indexes, from 0 in forwarding order, of datagrams
                        that are not sent, each printed as a ``link: dropped datagram``
                        line. An index that the run never reaches is an error.
+link_stall=P           percent of clk_usb cycles with RXF# and TXE# held high
+link_pclk_r_stop_us=T  the right PCLK stops at T us of simulated time for the rest of
                        the run, so that the client meets a domain without clock
+limit_us=N             simulated time limit, as for the other scenarios
======================  ==================================================================

Both directions carry messages of one type byte, a 4-byte little-endian
payload length and the payload, as the following table shows.

=====  ================  ========  ===========================================================
Type   Direction         Payload   Meaning
=====  ================  ========  ===========================================================
0x01   client to bench   bytes     bytes for the bridge to hand to the FPGA
0x81   bench to client   bytes     bytes that the FPGA wrote to the bridge, possibly batched
0x02   client to bench   u64 ps    wait, answered with 0x82 once the simulated time has
                                   advanced by at least this much (0 answers at once)
0x82   bench to client   u64 ps    simulated time at the end of the wait
0x03   client to bench   none      end of the scenario
0x83   bench to client   u32       error count of the run, after the final checks
=====  ================  ========  ===========================================================

Messages are taken in order, and a wait holds back the messages behind it.
Every byte that the FPGA wrote before the end of a wait is sent ahead of its
0x82. After 0x03 the requests already sent are answered, the final checks of
scenario main run, and 0x83 is sent before the simulation exits. A request
still unanswered after 8,192 clk_usb cycles without a byte on the bridge, a
request left unfinished and a connection closed without 0x03 are errors.
The client must release every domain that it holds in reset before it ends,
because the final checks read registers of clk_sys and clk_tx.

The testbench decodes the requests that it passes on and the responses. For
each write answered ok it tells the checker what the scenarios tell it for
the same change, as listed in the following table. The write takes effect
between the request and its response, so a packet that starts, or a frame
that the core starts, within that window may follow either value.

================================  ==============================================================
Write                             Checker
================================  ==============================================================
MAC_LOW to DEST_MAC_HIGH          addresses and ports of every later packet
THRESHOLDS                        thresholds of every frame that the core starts later
CONTROL.TRIGGER_PRESET            trigger count set to TRIGGER_PRESET, in a new image epoch
TRIGGER_PERIOD, TRIGGER_ENABLE    period expected between triggers, unchecked across the write
LATENCY_LIMIT                     value kept as the scenarios keep it
SYS_RESET, clk_sys                count restart, reset values of the trigger registers, a cut
                                  trigger pulse, SDRAM refresh lapse until the SDRAM has
                                  initialized after the release, status packets excused until
                                  three frame times after the release
SYS_RESET, clk_sdram_phase        no SDRAM command while the domain is held
SYS_RESET, clk_core               THRESHOLDS at their reset value
SYS_RESET, clk_tx                 transmit reset, packets cut from the request on, addresses at
                                  their reset values, status packets excused as for clk_sys,
                                  transmit counters not compared at the end
SYS_RESET, clk_usb                requests sent after it may be lost, and every domain is
                                  released
transmit CONTROL.CLEAR_COUNTERS   transmit counters not compared at the end
================================  ==============================================================

Writes to SCRATCH registers, sticky flags, the counter clears of the other
domains, the I2C and MDIO masters and the trace settings change nothing that
is compared. Any other write answered ok is printed as a note, because its
effect is not modeled.

``tests/top/link_run.py`` starts the simulation with a port file, waits for
the port, and runs a client command with ``HUSSAR_LINK=127.0.0.1:PORT`` and
``HUSSAR_UDP=PORT`` in its environment. It fails when the client fails, the
simulation fails, or its final checks find errors. The make targets of the
following table use the short-frame build.

================  ==========================================================================
Target            Run
================  ==========================================================================
test-link-smoke   reads ID, VERSION and RANGE, writes and reads SCRATCH of clk_sys, waits one
                  trigger period of simulated time and receives a datagram on its UDP port
test-link-checks  every kind of write of the table above with frames after each, which must
                  pass, and planted fault ``link_write``, which leaves out the first call to
                  the checker (here for THRESHOLDS) and must fail on the frames after it
link-client       the command in LINK_COMMAND, with further plusargs in LINK_PLUSARGS
================  ==========================================================================
