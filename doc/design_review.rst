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
       size (section 9). The trace unit is not built yet.
     - tb_trace_rearm (not yet written, the trace unit is not built)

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
