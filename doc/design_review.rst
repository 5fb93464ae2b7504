.. ===========================================================================
.. design_review.rst : review findings on the plan and their coverage
.. ===========================================================================

##############
Design Review
##############

1 Method
========

The plan was reviewed against the requirements before any design work, by
readings that had no part in writing it and worked concrete cases through it
step by step. Only faults shown with a failing case are listed. A second
reading of the plan added cases S1 and S2. Each row below gives the failing
case, its severity, the fix now in the specification and the test or run that
covers it. Names of the form tb_top_<case> are scenarios of the top-level
testbench, whose state the README gives. A test named as not yet written is
listed in the known issues of the README.

2 Findings
==========

The findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The watchdog held a stopped pixel domain in reset, which also stopped
       the clock-presence divider in that domain, so the eye never recovered
       when PCLK returned, and the reset cleared the FIFO write pointer while
       clk_sys was reading.
     - high
     - The watchdog never resets a pixel domain. A loss makes capture
       resynchronize at the next FV after a trigger (section 10).
     - tb_top_pclk_stop
   * - R2
     - A register access that timed out left a toggle request pending, so a
       later reset of the target performed a write the host was told had
       failed, or a clk_usb reset created phantom accesses.
     - high
     - Tagged four-phase handshakes. A side leaving reset ignores a request
       until it sees it low or a new tag (section 2).
     - test-host-regbus, test-regbus, tb_top_domain_resets
   * - R3
     - A 16-bit trigger count wrapped every 18.2 minutes. 65,536 is not a
       multiple of 3, so counts 65,535 and 0 shared slot 0 and the replay
       rule stalled or double-forwarded.
     - high
     - 32-bit count, separate modulo-3 slot counter, serial-number
       comparison (section 3).
     - tb_top_count_wrap, model-slot-table
   * - R4
     - A 1 ms frame-start timeout flagged every healthy sensor with a longer
       trigger-to-FV latency as lost.
     - high
     - One programmed latency limit serves tagging and loss detection
       (section 10).
     - tb_top_long_latency
   * - R5
     - Status packets every 33.3 ms reported a loss up to two frame times
       late.
     - medium
     - A status packet every trigger period and at once when a flag sets
       (section 8).
     - test-net (flag to link), tb_top_loss_status
   * - R6
     - A clk_sys reset mid-frame left a partly forwarded frame with nothing
       to mark it incomplete.
     - medium
     - End-of-frame flag, abort packet, and a frame counts as forwarded only
       at its end-of-frame packet (section 8).
     - test-net (abort packets), tb_top_abort
   * - R7
     - A constraint fault (clk_core at 5 MHz instead of 50 MHz) passed CI,
       because routed timing runs outside it.
     - medium
     - A constraint check in CI compares every FREQUENCY, LOCATE and IO_TYPE
       line and every PLL parameter with the specification.
     - check-constraints, test-constraints-bad, planted fault F05
   * - R8
     - A slot-level ring guard left 0.67 ms of margin, so eye latencies 1 ms
       apart dropped every odd left frame.
     - medium
     - Per-line guard, the reader at least 6 ms ahead at the default latency
       limit (section 3).
     - tb_top_latency_skew, tb_top_guard_drop, model-slot-table
   * - R9
     - Seeded windows entirely off the image (x = 5, half seed 60) read stale
       or unwritten buffer words.
     - medium
     - Off-image candidates cost 63 at every level, and a pixel with no
       candidate is invalid with reason code 1 (section 4).
     - test-model-unit, test-core-edges
   * - R10
     - Pixels whose match lies outside the other image counted as misses, so
       a plane at d = 150 could not reach 90%.
     - medium
     - Such pixels are occluded in the renderer's masks (section 11).
     - full-accuracy (scene left_edge)
   * - S1
     - After a register access times out, an acknowledge of the old request
       that arrives after the next request has risen is taken as the answer
       to the next access, so a read returns the wrong register and a write
       reported as failed can take effect.
     - high
     - Register accesses carry a tag that the acknowledge echoes. An
       acknowledge with a stale tag is discarded, and after a timeout the
       domain takes no new access until the old request is acknowledged or
       withdrawn (section 2).
     - test-host-regbus and test-regbus (late restart swept in 1 ns steps)
   * - S2
     - A second trace capture that triggers before the ring has wrapped
       leaves data of the first capture behind the trigger, which the host
       reads as pre-trigger history.
     - medium
     - The trace records its start address and a wrapped flag with the
       trigger address, and the post-trigger count is limited to the ring
       size (section 9.5).
     - tb_top_trace_rearm, test-trace-wrap

3 Review of the Algorithm Change
================================

The change of specification section 4.10 (summed costs, seed medians, coarse
candidate N) and the longer row schedule were reviewed in the same way, by a
reading that had no part in the change and got only the requirements, the
plan and the two revised sections. Its findings are listed in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - The summed cost of one left pixel at x = 100 with lo = 0 needs the
       other-eye columns 84 to 101, 18 words, but banks 4 and 5 of the
       16-bank buffer would each have to give two words in one cycle.
     - high
     - Pixels 2m and 2m + 1 share a window and are matched together, with the
       19 words read over two cycles by 32 cost units per reference
       (section 5.7).
     - test-core-frames, test-core-scenes, full-core-scenes
   * - A2
     - Two rows of DR0 were too few. With d = 255 the full matcher writes row
       f + 2 into the slot of row f before the validation has read it, so the
       left-right check reads the wrong row.
     - high
     - Three rows of DR0 (section 5.3).
     - test-core-frames, test-core-scenes, full-core-scenes
   * - A3
     - The LUT estimates were not derived again for the summed costs.
     - medium
     - Derived in section 5.7. The seeded and coarse units are timed again
       out of context.
     - ooc-core-match (runs/ooc-core-match.md)
   * - A4
     - The coarse right reference along the left-reference diagonal differs
       from the right-reference sum at right pixel 0 and where x + d = W - 1.
     - low
     - Stated as a property of the coarse level in section 4.6. The model
       and the RTL share it.
     - model unit tests
   * - A5
     - The stated range of the summed cost, 0 to 189, cannot be reached. The
       maximum for an in-image candidate is 159.
     - low
     - Corrected in section 4.5.
     - none needed
   * - A6
     - Section 5.3 claimed every engine reads only complete rows, which the
       pyramid does not, and gave a wrong reason for the quarter buffer.
     - low
     - Reworded.
     - none needed

4 Review of the Peripheral Units and Later Changes
==================================================

The plans of the receive path with ARP (specification section 8.9), the I2C
master (9.3), the MDIO master and PHY reset (9.4), the trace unit (9.5) and
the SDRAM block read (9.6) were reviewed before their RTL was written,
together with the architecture changes made since the first review: the
count preset as a slot-table operation, the trigger wait, the pad registers
in the I/O cells and the register stage of the intake judgement. The reading
had no part in these plans and got only the requirements and the sections
named. Its findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A clk_sys reset after 4 of the 16 data bits of a write of 0x1140 to
       BMCR cut the MDIO frame. Clause 22 has no abort, so the next frame's
       preamble completed the write as 0x1FFF, which powers the PHY down,
       and the shortened preamble made the next read report an absent PHY.
     - high
     - The frame sequencer is reset at power-on only and finishes a frame
       that a clk_sys or board reset cuts. Commands wait for it (section
       9.4).
     - tb_top_mdio_reset, unit testbench of the MDIO master
   * - P2
     - START, repeated START and STOP moved SDA HIGH/2 cycles into the SCL
       high phase, 2.5 us at 100 kHz against the 4.7 us START setup and the
       4.0 us hold and STOP setup of the standard, and 0.5 us against 0.6 us
       at 400 kHz. The bus-free time after a STOP was not kept, and LOST
       fired on every acknowledge.
     - medium
     - START and STOP take an SCL high phase of 2 x HIGH with SDA moving at
       HIGH, the bus is kept free for LOW cycles after a STOP, and LOST
       checks only bits the master sends as 1 (section 9.3).
     - timing checks of the I2C sensor model in the I2C unit testbench and
       in tb_top_i2c at 100 and 400 kHz
   * - P3
     - Five ARP requests for the own IP arriving back to back while segment
       0 waits filled the four-entry reply queue, and the fifth, left
       unacknowledged, timed out in cdc_pulse after 8.2 us. It was neither
       answered nor counted in RX_DROPS.
     - low
     - clk_tx acknowledges every request at once and counts a request that
       finds the queue full in ARP_DROPS. RX_DROPS counts requests that find
       the crossing busy and events reported lost (section 8.9).
     - tb_top_arp (back-to-back burst), unit testbench of the receive path
   * - P4
     - The register map said that clk_rx and pixel registers return
       "timeout" while their clock is stopped, the pin plan said that a
       domain stays in reset while its clock is absent, and the host
       protocol answered "in reset" for a domain in reset. A read of FRAMES_L
       with the sensor cable pulled had no single expected answer.
     - low
     - A stopped clock does not reset its domain. Accesses time out until
       the clock returns, and only a reset source asserted while the clock
       was absent holds the domain in reset (interface sections 1.3 and
       4.5).
     - tb_top_pclk_stop, tb_top_rx_clock
   * - P5
     - PHY_CONTROL.RESET held the PHY reset pin low in the register map,
       while the pin plan had phy_rst_n follow por_n only.
     - low
     - phy_rst_n is low while por_n is low or PHY_CONTROL.RESET is set,
       stated in interface section 1.3.
     - tb_top_mdio (writes the bit and checks the pin)

The reading recomputed and found sound the SDRAM demand with the trace at
50 MB/s (234.3 MB/s, 57.6% of what the controller moves), the arbiter's worst
wait and per-client floor, the trace FIFO peak for stream 0 at its full
window (about 275 of 512 words), the ring size and the clamp of the
post-trigger count, the pre- and post-trigger address rules with their
example, the Ethernet rates, the packet buffer peak with an ARP reply ahead
(1,564 of 8,192 bytes with the status packet of that time, 1,575 with the wider one), the MDIO and I2C data timing, the pins and banks, and
the block-read pacing. For the intake judgement stage it found that the
stage must come before the window comparison and the count tag, because the
pipeline model and the preset drop rule assume START two cycles after the
tag. The stage was placed so, and the tag and START keep their cycles.

5 Review of the Range Change and of Release 1.0
===============================================

The change to 70 coarse disparities (280 at full resolution) was read across
the core, the model, the output path, the host reader and the build targets,
at limits and mode changes. Release 1.0 was read, and ``make full`` was run
once on a clean checkout. The core RTL and the model hold at 70 by their own
parameters (tag and counter widths, seed window clamps, circular buffer
reach, coarse row time and the 9-bit output field). The findings are listed
in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - ``make full`` builds the FPGA top at 64 and runs the full-length
       top-level, coverage and core scene runs at 64, and the netlist and
       four-state runs at 8, so no target can sign off a 70-disparity build.
     - high
     - One build variable for the coarse range (COARSE_RANGE, 70 by
       default), passed to synthesis, the full-size top-level, core, model
       and accuracy runs, each printing its range. 64 stays buildable.
     - ``make full`` at 70 on the release 2.0 commit (5daa49c, run 23 of
       the run record Whole Design on the LFE5U-85F), lint-top-64 in CI
   * - C2
     - No simulation drives a disparity of 256 or more. Coarse candidates 65
       to 70, the upper seed clamps, bit 8 of the disparity and the reader's
       decode above 255 are never exercised.
     - high
     - A full-size scene with surfaces from 256 to 279 and a reduced core
       configuration at 70 in CI.
     - the high_range scene in full-accuracy, full-model-scenes and
       full-core-scenes; test-core-wide-random, -edges, -abort and -reset
       (384x48 at 70, failing when no disparity of 256 or more is
       produced); the high-range case of test-model-unit; full-top and
       test-reader-full, whose forwarded pairs include high_range (445,829
       valid disparities of 256 or more read back by the host reader)
   * - C3
     - VERSION and the packet formats carry no coarse range, so a capture
       of a 70-disparity build is compared with a model at 64.
     - medium
     - A read-only register gives the range (RANGE, 0x0024), and the
       reader and the bring-up sequence use it.
     - tb_top_register_map (RANGE against the built parameter, seen failing
       on a wrong value), test-reader
   * - C4
     - The reset request of each domain was the AND of power-on, PLL lock,
       the board pin and a host bit, routed as one net to eight
       synchronizers on both sides of the device. A lock glitch or a short
       board pulse could reset some domains and not others, and the untimed
       net reached 8.24 to 8.43 ns against the 8.00 ns crossing bound on
       seed 1 of the clean-checkout run.
     - high
     - PLL lock and the board pin are synchronized and filtered in clk_osc,
       each domain's request leaves a register of its own, the domains are
       released in stages, and the floorplan script moves each request
       register beside its synchronizer after placement (specification
       sections 2.2 and 12).
     - tb_top_reset_lock_glitch, tb_top_reset_lock_loss,
       tb_top_reset_board_pulse, tb_top_reset_host_traffic, the reset
       controller cases of test-cdc-sync, test-place-resets, and the
       crossing check on every routed seed of full-pnr
   * - C5
     - The netlist smoke test synthesizes its own netlist at the short
       frame, so the full-size netlist that place and route reads has never
       run a frame.
     - medium
     - Simulate the full-size netlist through the FPGA top for a frame pair
       from the sensor pins to the packets at the RGMII pins, every word
       against the model.
     - netlist-full in ``make full``

6 Review of the Lab Host Software Plan
======================================

The plan of the lab host software (specification section 13) was read before
the package was written, against the landed host protocol, register map,
packet format, bring-up sequence of the hand-off, testbench harness and pcap
reader, in ordinary operation, at errors and mode changes, and against the
budgets. Found sound: I2C polling with requests in flight, the budgets of
491.5 Mb/s in 48,000 datagrams a second and of 2 s to read the 58 MiB ring at
30 MB/s, and lost responses reported rather than retried. The findings are
listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - The bring-up sequence expects the product's RANGE and GEOMETRY, which
       the short-frame build of CI does not have, and TRIGGER_PERIOD resets
       to 16.7 ms, about two minutes of simulation a trigger, so a window of
       one second takes hours.
     - high
     - The client takes every expected figure from the device (RANGE,
       GEOMETRY, TRIGGER_PERIOD, the ring bounds) or from its arguments,
       counts its waits in trigger periods and, in link mode, writes the
       short frame's period and latency limit first.
     - test-host-bringup and test-host-bringup-range (fails with exit code
       1 at identification when RANGE differs from the range given), CI;
       full-host-bringup at 1280x800 in ``make full``
   * - H2
     - The harness learns of address, THRESHOLDS, SYS_RESET and trigger
       preset changes only from the scenarios, so a host write makes every
       later packet fail, or compares frames with the wrong pair or
       thresholds.
     - high
     - In link mode the harness decodes the requests that it passes on and
       makes the scenarios' calls for each write answered ok.
     - test-link-checks (with the planted link_write fault caught) and
       test-host-writes, CI
   * - H3
     - No register gives the ring's size, the testbench ring is 65,536
       words, and a client that wraps at 0x04000000 reads 15 M words that
       are not trace.
     - high
     - Read-only TRACE_RING_BASE and TRACE_RING_END (interface section 3.2),
       and the client wraps there.
     - test-host-trace-top (a capture across the ring's top read back equal
       to the model), tb_top_register_map and full-register-map (both
       rings against the built TRACE_RING_WORDS), full-host-trace
   * - H4
     - The stream's sequence number is the IPv4 identification, which a
       UDP socket does not deliver, so the live receiver cannot see a lost
       frame or abort packet.
     - medium
     - The receiver counts lost data packets from gaps in trigger count,
       row and segment, and lost frames from the status packets' counts.
     - test-receiver and test-host-receive-drops, CI; full-receiver with
       datagrams dropped on purpose, each loss reported
   * - H5
     - The host port waits in its body state without limit, so after a
       bridge purge the resynchronizing status request supplies the missing
       value bytes of a half-received write (TRIGGER_PERIOD becoming
       0x002204A5).
     - high
     - A request whose next byte does not arrive within REQUEST_GAP_CYCLES
       clk_usb cycles is dropped and counted in DISCARDS (interface section
       4.2), and the client waits 2.1 limits before it resynchronizes.
     - test-host-gap-below and test-host-gap-above through the link,
       tb_top_host_gap at the cycle, CI

7 Review of Release 2.0
=======================

Release 2.0 (commit 5daa49c) and its run records were read against the
board constraints of the requirements, the timing of its routed seeds and
the builds that it calls supported. The findings are listed in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - A lost sensor clock or cable and a dropped frame ran only on short
       frames with every limit scaled. The product's CLOCK_TIMEOUT,
       LINE_TIMEOUT, TRIGGER_PERIOD and LATENCY_LIMIT never saw a loss at
       1280x800, and at those values the first status packet of a loss,
       with the link idle, showed STICKY.LOSS with LOSSES still 0.
     - high
     - Full-length scenarios at the FPGA top's values and the registers'
       reset values. STICKY and the status snapshot take their events
       through the counters' register stage (specification section 8.7).
     - full-loss-pclk-mid, full-loss-cable-mid, full-loss-cable-blank and
       full-loss-trigger-skip in ``make full``; their short versions and
       tb_top_loss_idle_link in CI
   * - G2
     - clk_tx kept 9.4% on seed 1 of run 23. Its worst paths were the MAC's
       queue pop into the framer's fill flags (7 LUTs, 7.31 ns) and one
       reset synchronizer driving 1,061 reset pins across the device.
     - medium
     - A registered queue pop with the fill test precomputed for both
       outcomes, and the clk_tx and clk_rx resets through one leaf register
       per block (specification section 2.2.3). The tx register target's
       enable reaches its fields through two registers.
     - full-pnr runs 25 and 26 of the run record Whole Design on the
       LFE5U-85F, run 30 of the same record on the release 3.0 commit
       (clk_tx 168.2 to 174.6 MHz on four seeds), and the crossing check on
       every seed
   * - G3
     - The worst clk_sys path of seeds 2 and 3 ran from the I2C_TIMING
       fields through the I2C master's clamp and 17-bit subtraction, timed
       as one cycle while the document only said that the fields change
       between commands.
     - medium
     - The clamped and decremented phase lengths are registers, updated
       while the master is idle, and a command runs with the value held as
       it starts (specification section 9.3).
     - test-periph-i2c; full-pnr (no I2C path over 17 carries among the
       400 worst clk_sys paths)
   * - G4
     - N = 64 was called a supported build, but no simulation ran the RTL at
       64 since release 2.0.
     - medium
     - The 384-column core configuration at 64 in CI and every scene at
       1280x800 and 64 in ``make full``.
     - test-core-wide64-random, test-core-wide64-edges (failing on a build
       at 70), full-core-scenes-64
