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
                                short frames, and a per-unit line coverage check on bad data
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
