# tbtop: subsystem testbench against the model

The testbench in `tests/top` drives `hussar_subsystem` at its pins in
Verilator 5.046 with `--timing`. Two triggered sensor models run on their own
drifting pixel clocks, `tests/models/sdram_model.sv` sits on the SDRAM pads
and checks every device timing, a USB sync FIFO host model speaks the host
protocol with random stalls, and a PHY model takes the RGMII transmit
halves. The C++ side parses every Ethernet frame (preamble, FCS, IPv4 header
checksum, UDP lengths, packet header), rebuilds the disparity frames by
trigger count and compares every word of each frame closed by end-of-frame
with `hussar::run` on the pair that the sensors sent for that count. A count
that restarts after a clk_sys reset or jumps at a preset starts a new image
epoch, so a stale frame from the SDRAM can never match.

Commands: `make tb_top_<scenario>` for one scenario, `python3
scripts/run_suite.py --jobs 3 tb_top_main ... tb_top_checks` for the CI set,
`make full-top` for the full-length run and `make tbtop-coverage` for line
coverage.

## 1 Short frame

The reduced frame keeps the sensor line of 1.25 times the active width and
the 33 blank replay lines. The figures are listed in the following table.
One trigger period is one frame time, and every time limit of the full
frame is scaled by it (12 ms becomes 144 us).

| Quantity | Full frame | Short frame |
|---|---|---|
| width x height, COARSE_DISP | 1280 x 800, 64 | 128 x 64, 8 |
| replay line, blank lines | 2,000 cycles, 33 | 200 cycles, 33 |
| trigger period | 2,083,333 cycles (16.67 ms) | 25,000 cycles (200 us) |
| pixel clocks | 79.97 MHz | 56.0 and 57.5 MHz, drifting |
| latency limit | 1,500,000 cycles | 18,000 cycles |
| clock and line timeouts | 8,000 and 6,400 | 2,000 and 640 |
| status timeout | 2^22 clk_tx cycles | 50,331 clk_tx cycles |

The replay frame of 97 lines takes 388 us of the 400 us in two trigger
periods. The 128-pixel sensor frame reads out in 183 us of its 200 us.

## 2 Build and run time

The short-frame build took 7 min 30 s with three jobs, and the CI set 12 min
5 s. Verilator inlines every task at its call, so all 18 scenarios, with the
host protocol inlined at several hundred register accesses, ended up in one
coroutine of 87,165 lines in a 6.0 MB file. g++ compiled that file alone for
all but a minute of the build (541 s at -O2 when timed on its own).

Three changes were made, none of which removes a scenario or a check:

* Each scenario is started by an `initial` block of its own, and every
  register access is passed to one process that runs the host protocol. The
  largest generated file is now 1.5 MB and the largest function 12,136
  lines, and the files compile in parallel.
* The generated code is compiled at -O1 rather than -O2. This halves the g++
  time and costs about 6% of simulation speed (edges: 13.8 s against
  13.1 s). -O0 on the slow-path files gained nothing (2 min 24 s against
  2 min 20 s at -O2).
* The trigger wait and the access handoff use events, and the waits for a
  sensor state poll on clk_sys. Verilator evaluates a suspended `wait
  (expression)` again in every scheduling iteration. One such wait left
  pending for a whole run made it three times slower, and the sensor waits
  took a third of guard_drop (32.7 s, now 22.2 s).

The times before and after are listed in the following table, measured on
the shared machine with a load of 7 to 12.

| Item | Before | After |
|---|---|---|
| Verilator build, short frame, three jobs | 7 min 30 s | 1 min 11 s to 1 min 28 s |
| largest generated file, largest function | 6.0 MB, 87,165 lines | 1.5 MB, 12,136 lines |
| edges scenario alone | 18.1 s | 13.8 s |
| CI set, 18 targets, three jobs | 12 min 5 s | 6 min 53 s |

The set time follows the load of the machine. The scenarios take 520 s of
simulation and `tb_top_checks` another 158 s, so the set is bound by CPU
with three jobs. In `make ci` every scenario waits for the one build under a
lock and then runs in parallel with the others. The path through this unit
is then the build and `tb_top_checks` (ten runs in turn), about 4 min in
all, well inside the 16 min of the longest other target.

## 3 Results

The final run rebuilt the testbench from the checkout, with the RTL
changes of the bridge, the top level and the register file in place, and
ran the CI set with three jobs in 6 min 53 s, of which 88 s is the build.
The scenarios are listed in the following table with their simulated time
and the wall time of the simulation.

| Scenario | Content | Simulated | Wall | Result |
|---|---|---|---|---|
| main | both eyes, rendered scenes, frames 1 to 13 forwarded | 3.45 ms | 27.5 s | pass |
| stalls | USB flags held 35% of cycles, trace client loading the SDRAM | 2.73 ms | 21.1 s | pass |
| drift | pixel clocks 62.5 and 56.2 MHz with 4,000 and 3,000 ppm drift, RXC 200 ppm | 3.05 ms | 26.7 s | pass |
| drops | one skipped trigger, two short lines, one long line | 4.05 ms | 31.9 s | pass |
| edges | largest disparities against both edges (R9) | 2.65 ms | 20.7 s | pass |
| pclk_stop | R1, PCLK stopped mid-line for 60 us | 2.81 ms | 22.1 s | pass |
| domain_resets | R2, each domain reset alone | 5.74 ms | 44.8 s | pass |
| count_wrap | R3, preset to 2^32 - 6, frames 4294967291 to 9 forwarded | 3.85 ms | 29.9 s | pass |
| long_latency | R4, 10 ms latency, cable pulled in blanking | 4.20 ms | 31.4 s | pass |
| loss_status | R5, three losses timed to their status packet | 4.67 ms | 35.6 s | pass |
| abort | R6, clk_sys and clk_core reset mid-frame | 3.14 ms | 24.9 s | pass |
| latency_skew | R8, latencies 0 and 12 ms at the default limit, replay held back | 5.37 ms | 46.8 s | pass (rerun alone, see section 5) |
| trigger_retire | counterexample 1, three release offsets | 5.15 ms | 32.1 s | pass |
| trigger_after_select | counterexample 2, five frame-end offsets | 8.45 ms | 53.0 s | pass |
| guard_drop | guard drop with pair n intact | 3.63 ms | 22.1 s | pass |
| abort_mid_read | clk_core reset with the writer one line behind | 3.60 ms | 23.5 s | pass |
| last_aging | preset with the ring idle, then with frames in flight | 4.73 ms | 35.6 s | pass |
| checks | ten planted faults in the testbench's own view | 10 runs | 158 s | pass |

Every frame forwarded in every scenario matched the model in all 8,192
words, and the SDRAM model reported no timing error. The status flags and
counters now reach the status packets, and the SDRAM stays idle while
clk_sdram_phase is held in reset, so the four scenarios that failed on them
pass. The loss figures are shown below, each against one frame time of
200 us.

    left PCLK stopped, STICKY.LOSS: status packet 13.2 us after the loss
    right cable pulled mid-frame, STICKY.LOSS: status packet 11.1 us after the loss
    left cable pulled in blanking, STICKY.LOSS: status packet 156.3 us after the loss
    right cable pulled in blanking, STICKY.LOSS: status packet 67.6 us after the loss (10 ms latency)

The controller kept 79.7% to 81.4% of its busy cycles as data, against the
70% of the budget.

## 4 Expectations checked against the specification

**tb_top_trigger_after_select.** The scenario held clk_core in reset to keep
the replay idle, released it just before trigger m + 4 and expected pair
m + 3 to be taken. The reader in clk_sys selects whether or not clk_core is
in reset (sections 3.7 and 3.10). During the hold it took pair m + 2 when
that pair completed, offered line 0, which was never acked, withdrew it
after (BLANK_LINES + 4) x LINE_CYCLES x 5 cycles (296 us) and released the
pair with last at m + 2. The next qualifying pair was then m + 4, taken when
it completed 192 us after the release, which is what the design did. The
test was wrong. It now makes the left frame of m + 2 malformed, so the
reader has nothing to take until pair m + 3 completes, and sets the right
latency so that the right frame of m + 3 ends just before TRIG of m + 4.
clk_core is reset as soon as LAST_FRAME shows the pair. The five rounds
gave the following.

    round 0: right frame 6 ended 0.521 us before trigger 7, pair 6 cut
    round 1: right frame 13 ended 0.268 us before trigger 14, pair 13 cut
    round 2: right frame 20 ended 0.153 us before trigger 21, pair 20 cut
    round 3: right frame 27 ended 0.125 us before trigger 28, pair 27 cut
    round 4: right frame 34 ended 0.098 us before trigger 35, pair 34 cut

The good end reaches the table about 0.1 us after FV falls (the path of
section 3.2.2 and the staging), so the last rounds bring the select within
a few cycles of the trigger decision, on either side of it. In each round
the cut pair was not replayed and the next one forwarded was two counts
after it. The order of the select and the trigger decision is not visible
at the pins, so the rounds bracket the cycle rather than prove that it was
hit.

**tb_top_latency_skew.** The limit is now the default 12 ms (18,000 cycles
and the allowance of 32), with the right FV 12 ms after TRIG less a
fraction of a PCLK cycle. The left FV rises two to three PCLK cycles (36 to
54 ns) after TRIG. Section 10.4 makes the first frame after the releasing
trigger certain to be lost only below 8 ns plus one PCLK cycle (25.9 ns) and
certain to be taken only above 8 ns plus three PCLK cycles (61.6 ns), with
the outcome set by the phase of PCLK in between. The scenario expected pair
2 first, which the specification does not require in that band. It now
accepts pair 1 or pair 2 as the first frame forwarded, and keeps every other
check: LOSSES_L 0, no untagged frame, no drop, and every second pair
forwarded after the first.

**tb_top_last_aging.** The preset rule retires the ring, so the scenario
was rewritten. After pair 5 is replayed with the ring idle, the count is
preset to 2^31 past it, and the first frame forwarded after the preset must
be P + 1. The count is then preset to j while the replay holds pair j and
both eyes write frame j + 2 (left line 4). DROPS_L and DROPS_R must each
rise by one, pair j must be forwarded, and the next frame forwarded must be
j + 1 of the new count, one past the pair held, which only the preset rule
allows. The link checker fails any frame sent twice.

**tb_top_count_wrap.** The count is preset before the first trigger, with
the table empty and no window open, so the preset rule changes nothing and
the scenario is unchanged.

**tb_top_trigger_retire.** The clk_core hold does not keep the reader idle
either, but with pairs n + 2 and n + 3 malformed nothing qualifies during
the hold, and pair n + 4 is still the next one taken. The expectation holds.

## 5 Failures

No scenario fails. latency_skew failed in the final run of the CI set on
the expectation of section 4, and passed when rerun alone after the
correction, with pair 1 forwarded first.

    scenario latency_skew: 23 triggers, 23 pairs sent whole, 10 frames forwarded (counts 1 3 5 7 9 11 13 17 19 21)
    3922.095 us: dropped by the writer: 1 left, 1 right
    latency_skew: exit 0, PASS

## 6 Checks of the checks

`tb_top_checks` plants one fault per run in the testbench's own view and
expects the run to fail with the message that the fault causes. The ten
planted faults are listed in the following table, and every one is caught.

| Fault | Scenario | First error |
|---|---|---|
| one model word flipped | main | frame 3 row 32 column 65 word 0x8017, model 0x8016 |
| sensor counts one ahead from trigger 3 | main | frame 3 forwarded, but no sensor sent a frame with that trigger count |
| one data packet dropped | main | frame 1 sent row 5 segment 0, expected row 4 segment 1 |
| trigger period expected one cycle longer | main | trigger: 25000 cycles after the one before, expected 25001 |
| one received bit flipped | smoke | FCS 0x9d688b31, expected 0x2709adfe |
| header byte changed, FCS recomputed | smoke | IPv4 header checksum 0xb74a does not sum to 0xffff |
| identification moved on | smoke | identification 2, expected 1 |
| response tag changed | smoke | response command 0x01 tag 0x13, expected 0x01 tag 0x12 |
| pair after the preset expected two counts later | last_aging | frame 2147483659 forwarded after pair 2147483658 and the preset to 2147483658, expected 2147483661 |
| pair after the cut expected four counts later | trigger_after_select | pair 8 replayed after the cut of pair 6, expected 10 |

The new checks of this round were seen to fail as follows. The first-pair
check of latency_skew failed on the design while it still demanded pair 2
(section 4). The
check that a pair starts after trigger m + 3 failed in round 2 while the
poll still ended one frame time after that trigger, before the select that
falls after trigger m + 4. The coverage report fails on a point that it
cannot parse (one garbled line added to a data file), on a run that leaves
no data, and below 90% (86.2% with the drift scenario alone). The checks
of last_aging and the check that the next pair after the cut is two counts
later are planted in the last two rows of the table.

## 7 Line coverage

`make tbtop-coverage` runs the 17 scenarios on a build with
`--coverage-line`, merges the data with `verilator_coverage` and counts a
source line as covered when any statement block or branch arm that holds it
was reached in any instance. The results are listed in the following table.
The behavioural models of the ASIC cells in `rtl/cells` are listed but left
out of the total, because the FPGA wrappers and the cell library replace
them, and so are the testbench and the models under `tests/`.

| Unit | Lines | Covered | Percent |
|---|---|---|---|
| rtl/bridge | 810 | 794 | 98.0% |
| rtl/common | 119 | 113 | 95.0% |
| rtl/core | 872 | 866 | 99.3% |
| rtl/host | 518 | 436 | 84.2% |
| rtl/net | 380 | 380 | 100.0% |
| rtl/sdram | 181 | 179 | 98.9% |
| total | 2,880 | 2,768 | 96.1% |
| rtl/cells, not in the total | 397 | 199 | 50.1% |

The run took 5 min 17 s with three jobs, and the latency_skew scenario
failed in it as in section 5.

The release needs 90% and the total meets it. The host unit is below it.
Most of its misses are registers that no scenario reads or writes (the MAC
and IP settings, the I2C registers, the core and pixel counters and sticky
flags), the answers of the host port to a bad address, a block read and the
status command, and the "in reset" answer of a channel whose target enters
reset while the access waits. Files that hold only instances and assignments
(such as `hussar_subsystem`, `input_bridge`, `depth_core` and `net_top`)
have no line points, and the out-of-context wrappers and the full-size macro models are
not part of the short-frame design. The lines not reached are listed in
`build/tbtop/coverage/missed.txt`.

With the trace, I2C, MDIO, receive and block-read units and their 12
scenarios (commit 0192c47, all 29 scenarios passing in the coverage build)
the figures are those of the following table.

| Unit | Lines | Covered | Percent |
|---|---|---|---|
| rtl/bridge | 822 | 806 | 98.1% |
| rtl/common | 122 | 119 | 97.5% |
| rtl/core | 872 | 866 | 99.3% |
| rtl/host | 1,068 | 964 | 90.3% |
| rtl/net | 600 | 589 | 98.2% |
| rtl/sdram | 186 | 181 | 97.3% |
| rtl/trace | 323 | 320 | 99.1% |
| total | 3,993 | 3,845 | 96.3% |
| rtl/cells, not in the total | 412 | 209 | 50.7% |

## 8 Full-length run

`make full-top` replays the seven rendered scenes at 1280 x 800 with
COARSE_DISP 64, the pixel clocks at 79.97 and 80.03 MHz and the full
trigger period, for ten triggers. It was run on the sources of commit
2378563.

    sdram: data in 31.9% of 20833436 cycles, busy 39.5%, efficiency 80.8% of busy cycles
    compared 5120000 words in 5 forwarded frames, 0 frames with mismatches
    input: 10 triggers, mean period 16666.664 us, 60.00 pairs a second, 10 pairs sent whole
    output: 5 frames forwarded, mean interval 33333.330 us, 30.00 frames a second
    link: 523.1 Mb/s on the wire, 491.5 Mb/s of pixel payload, 52.3% of 1000 Mb/s
    simulated 220009.500 us in 1660.4 s

The five forwarded frames (counts 1, 3, 5, 7 and 9) matched the model in
every word, and the rates equal the 60 fps, 30 fps, 523.0 Mb/s and 491.5
Mb/s of the rate table within the rounding of the measurement.

## 9 Not covered

The SDRAM cannot be stalled from its pins. The load comes from bursts forced
onto one client, with constant forces on the falling edge because Verilator
follows a forced expression one edge late. At the time of this run the load
went to client 3, which was tied off, the FPGA top level was not simulated,
and the I2C, MDIO, receive and trace units were not built. Sections 10 to
12 and test-fpga-top cover them now, and section 12.6 moves the load to
client 4. The usb
domain reset accepts a write answered "ok" that the reset then clears, as
the specification allows, so that case checks only that the register holds
zero or the written value. The tests of counterexample 2 and of an abort
during a line read cannot time the select or the read to a cycle from the
pins, and sweep the frame end or the reset over several offsets instead.

## 10 Trace and block read

These runs were made with the trace unit and the block read engine wired
into the subsystem; the scenarios are those of commit 8c1d251. The host model sends command 0x03 and
takes the response of section 4.6 of the interface document as it streams
(header, count, words, trailer), so a read of up to 65,535 words never fills
its byte buffer. The scenario hands the words to `tests/top/trace.cpp`,
which orders the valid data of the last capture by the rules of section 9.5
of the specification (oldest valid word, TRACE_TRIG_ADDR, TRACE_END_ADDR,
WRAPPED), skips the fill words and compares every core word of each
reference with the words that `tests/unit/trace/trace_reference.hpp` gives
for the model's streams of that frame. The streams are the replayed pixel
pairs, the disparities of both references at each level with the
no-candidate flag, and the output words.

Each frame is traced with the settings that it sampled at its start. The
scenario writes new settings just after LAST_FRAME shows a frame start and
reads LAST_FRAME again afterwards, so the settings belong to the next frame
started. A capture armed in the middle of a row begins with the end of that
row, which is compared with the end of the row that the next row marker
places. A frame that the core cut before its first output row has no abort
packet (out_frame_abort of section 5), so the underrun case names the cut
frame itself.

### 10.1 Scenarios on short frames

The scenarios are listed in the following table, from the CI targets with
seed 1 on a machine load of about 10. Every scenario also passed with
seed 2, and every forwarded frame matched the model in all 8,192 words.

| Scenario | Content | Simulated | Wall | Result |
|---|---|---|---|---|
| trace_sources | one capture over five frames, streams 0 to 4 in turn, each with its own window and decimation D of 2 to 7 | 3.45 ms | 26.7 s | pass |
| trace_triggers | one capture per trigger source: frame count, loss left, loss right, frame drop, underrun, overflow | 8.28 ms | 53.7 s | pass |
| trace_rearm | design review S2 without the wrap: second capture armed while the first runs, triggered two frames later | 4.38 ms | 29.3 s | pass |
| trace_overflow | stream 3 over the whole frame, 2 x 129 words a 200-cycle line | 3.82 ms | 24.8 s | pass |
| block_read | refused requests, "busy" during a capture, six pair-slot eyes and 65,504 ring words during traffic | 11.80 ms | 78.8 s | pass |

The readback figures are shown below. In trace_sources all 1,398 core
words of five frames matched, with the match bit set in the row markers of
frame 5 only. In trace_triggers TRACE_TRIG_ADDR was the address of the
first triggering word in every case: the first row marker with the match
bit, the event word of code 1, 2, 3 or 4 (events enabled), or the first gap
marker.

    trace sources: 1408 words from 0x0600000 to 0x0601600, 10 fill, 1398 core words in 5 and 3 frame runs
    trace frame count: TRACE_TRIG_ADDR 0x06003fc is the first triggering word
    trace underrun: 64 words from 0x0600a00 to 0x0600b00, 29 fill, 34 core words in 1 and 0 frame runs, events 0 0 0 1
    trace overflow: 16512 words offered, 3584 written, 12928 lost in 8000 gap markers, TRACE_LOST 12928
    trace second capture: 2048 words from 0x0604680 to 0x0606680, 5 fill, 2043 core words in 3 and 0 frame runs
    trace first capture: 4512 words from 0x0600000 to 0x0604680, 24 fill, 4488 core words in 5 and 0 frame runs
    block read: 77792 words in 10377.4 us, 30.0 MB/s, 2431 host grants

In trace_rearm the second ARM left TRACE_END_ADDR unchanged, filled the
first capture's open burst (24 fill words) and started the second capture
at the next burst boundary, so the valid data from TRACE_START_ADDR holds
only frames from the one running at the ARM. TRACE_END_ADDR lay exactly
at the post-trigger count rounded up to 32 words in the frame count,
overflow and S2 cases. In trace_overflow STICKY.TRACE_OVERFLOW was set, the
written words of each reference came in their offered order, and the
written words and the gap counts added up to the words offered. In
block_read every line of the six pair-slot eyes was a whole line of one
sensor frame, and DROPS_L, DROPS_R, UNDERRUNS and ABORTS did not move.

### 10.2 Full-length run with the trace

`make full-top-trace` (commit 8c1d251, rerun from a clean build with the
same figures as a first run on the uncommitted tree before it) runs the
full-length configuration of section 8 with
stream 0 traced over x = 0 to 497, D = 1 and every row, 498 data words and
one row marker in each 40 us line period. The capture is armed before the
first trigger and triggers on the first row marker of pair 5, the third
replayed pair, with a post-trigger count of 399,200 words, which is that
whole frame. The SDRAM statistics were cleared at the start of pair 1 in the
core and read when the capture had stopped, so the window covers the
replay of pairs 1, 3 and 5. The post-trigger data was read back while the
sensors and the replay went on. The figures are listed in the following
table.

| Quantity | Requirement | Measured |
|---|---|---|
| input | 60 pairs a second | 14 triggers, mean period 16,666.664 us, 60.00 pairs a second, 14 pairs whole |
| output | 30 frames a second | 7 frames forwarded (1 to 13), 30.00 frames a second, all 1,024,000 words of each equal to the model |
| link | 523.0 Mb/s on the wire | 523.1 Mb/s, 491.5 Mb/s of payload |
| capture left, right | 61.4 MB/s each | 61.6 and 61.5 MB/s (47,428 and 47,333 grants) |
| replay | 61.4 MB/s | 62.2 MB/s (47,920 grants) |
| trace writer | at most 50.0 MB/s | 48.6 MB/s (37,379 grants) |
| all clients | 234.3 MB/s, 67% of 350 MB/s | 233.9 MB/s, 66.8% |
| SDRAM_DATA / SDRAM_CYCLES | | 46.8% (busy 57.5%, 81.3% of busy cycles carry data) |
| drops, underruns, aborts, trace words lost | none | DROPS_L and _R 0, UNDERRUNS 0, ABORTS 0, TRACE_LOST 0, core STICKY 0 |
| readback | whole post-trigger capture equal to the model | 399,200 words in 53.2 ms (30.0 MB/s), all equal |

The lines of the report are shown below.

    sdram: window of 98.539 ms, data in 46.8% of 12317340 cycles (SDRAM_DATA / SDRAM_CYCLES), busy 57.5%, efficiency 81.3% of busy cycles
    sdram share: all clients      233.9 MB/s, 66.8% of the 350 MB/s of the budget, demand 234.3 MB/s (67%)
    trace full length: 399200 words from 0x090bb00 to 0x0a91880, 0 fill, 399200 core words in 1 and 0 frame runs
    trace full length: TRACE_TRIG_ADDR 0x090bb00 is the first triggering word
    compared 7168000 words in 7 forwarded frames, 0 frames with mismatches
    simulated 286685.300 us in 2389.6 s

TRACE_TRIG_ADDR lies 798,400 words past the ring base, which is frames 1
and 3 whole. The trace writer's 48.6 MB/s is below the 49.9 MB/s of an
active line because the 33 blank lines of each frame carry no trace words.
The host read took no grant in the window, since it ran after the capture.

### 10.3 Checks of the checks

Three faults planted in the testbench's own view were added to
`tb_top_checks`, and each was caught with the message listed in the
following table.

| Fault | Scenario | First error |
|---|---|---|
| one expected trace word flipped | trace_sources | frame 1 row 3 word 5 at 0x0600014 is data ref 0 value 0xf254, expected 0xf255 |
| triggering word expected one word later | trace_rearm | TRACE_TRIG_ADDR 0x0606360, first triggering word at 0x0606364 |
| one word of a block read lost | trace_sources | block read of 1408 words at 0x0600000 returned 1407 |

`make tbtop-trace-mutants` builds the short-frame testbench five times,
each with one line of the trace unit or the block read engine changed, and
every mutant was rejected by its scenario, as the following table lists.

| Mutant | Scenario | First error |
|---|---|---|
| window leaves out column x1 | trace_sources | frame 5 row 8 word 11 is a row marker, expected data value 0x000d |
| TRACE_TRIG_ADDR one word late | trace_rearm | fill words start at 0x060666c, expected 0x0606670 |
| one post-trigger word more | trace_rearm | fill words start at 0x0606670, expected 0x060666c |
| lost count kept after a gap marker | trace_overflow | 56 words written and 72660187 in gap markers, 16512 offered |
| no "busy" while a capture runs | block_read | block read during a capture: status 0x00, expected busy |

The readback check was also run offline on rings built by the trace
reference's own writer model, where a flipped word, a missing frame and a
wrong post-trigger count each gave an error, and a capture armed
mid-row passed.

### 10.4 Not covered

The ring of 15,204,352 words is wrapped at the top level only with the
short ring of the testbench (TRACE_RING_WORDS of 65,536 words, which only
the testbench sets; check-trace-ring confirms that the synthesized design
keeps the specification's size). With it tb_top_trace_rearm wraps the first
capture (WRAPPED set after 65,688 to 65,744 words), triggers the second
early, and its readback from TRACE_START_ADDR equals the model and holds
only frames from the second capture (6,177.6 us simulated in 38.7 s). The
second capture does not cross the top of the ring; tb_top_trace_ring_top
(section 12.5) reads a capture back across it. A block read cannot be ended
early by ARM from the host, because the host port executes one request at a
time. tb_top_block_read_end (section 12.2) gives the design the effect of
that write by a force and reaches the "busy" and "in reset" trailers. Event timestamps were
checked only for order. Gap markers carry no reference, so with two
references only the order of the written words and the totals were
checked. Frames are matched by the low 16 bits of their count, and the
scenarios keep below 65,536 triggers. The full-length capture ended on a
burst boundary, so it had no fill words. At the time of these runs the
stalls scenario loaded the SDRAM by forcing the request of client 3, the
trace writer's port, with the trace idle. Section 12.6 describes the
change.

## 11 Sensor I2C, PHY management and receive path

The testbench connects the project's device models to the subsystem's
pins: two sensor register ports on one I2C bus (addresses 0x10 and 0x36,
assumed board straps) with the bus model's pull-ups and rise time, a
clause-22 PHY at address 1 on MDC and MDIO with the PHY reset pin, and an
RGMII frame source on the receive pins and clk_rx. Every timing and
protocol check of the models fails the scenario, from the end of power-on.
The link parser recognises ARP replies and checks every field against the
requester named by the target IP, and flags a second reply to one
request. The scenarios are listed in the following table, from the CI
targets of commit 8c1d251. Every forwarded frame matched the model.

| Scenario | Content | Wall | Result |
|---|---|---|---|
| i2c | register write and read of both sensors at 100 kHz and one at 400 kHz, address NACK, clock stretching, a command while BUSY, a clk_sys reset in the middle of a read and an access in the first cycle after it | 49 s | pass |
| mdio | PHY register write and read, an absent PHY (ABSENT, 0xFFFF), PHY_CONTROL.RESET on the PHY reset pin, a command while busy | 16 s | pass |
| mdio_reset | a clk_sys reset in the middle of an MDIO write: 8 MDC rises during the 4 us reset, the PHY register holds the value written, the next frame is well formed | 14 s | pass |
| arp | ARP requests in the middle of a data packet, two back to back and a burst of six while data packets wait: 5 answered, 1 in ARP_DROPS, RX_DROPS 0; data packets delayed 0 to 0.408 us against 0.768 us | 15 s | pass |
| rx_errors | bad FCS, runt, oversize, RX_ER, a frame to another MAC, with the counters | 10 s | pass |
| rx_clock | RXC at +100 and -100 ppm with requests answered, RXC stopped in a frame and restarted; rx registers answer "timeout" while it is stopped; RX_CLOCK and LINK_UP back 1.38 us after the restart | 12 s | pass |
| rx_reset | clk_rx reset alone in a frame, an rx register access in the first cycle after it, the next request answered, transmit unchanged | 12 s | pass |

During the clk_sys reset of the i2c scenario four checks of the sensor
models are excused from the reset to the end of the next address byte:
short SCL low, SCL period, data setup and SDA moving while SCL is high. The
master releases both lines at once in the middle of a byte, as section 9.3
of the specification states, and the bus clear and START that follow cannot
meet those minimums. The run shows exactly three such events a sensor; any
other check in that window still fails the run.

Three planted faults of the testbench's own checks (an ARP sender IP
changed, an I2C read value not compared, an MDIO read value not compared)
are caught by tb_top_checks, and `make tbtop-periph-mutants` (make full)
rejects five RTL mutants: REJECTED only with NACK, the MDIO sequencer reset
by clk_sys, the address filter open, a runt limit of 60 and a wrong ARP
operation code.

Not covered at the top level: a frame without a start frame delimiter,
which the unit testbench reaches. A request that finds the ARP crossing busy
(legal frames are 84 clk_rx cycles apart and the crossing takes about 12)
and I2C TIMEOUT and LOST are covered by the scenarios of section 12.

## 12 Bus errors, early ends of a block read and the ring top

These scenarios reach paths that only the unit testbenches reached before:
an ARP request that finds the crossing to clk_tx busy, the I2C outcomes
TIMEOUT and LOST, every status and trailer of a block read, a trace
readback across the top of the ring and the trace writer at its full rate
under the stall load. A register map scenario reads and writes the
registers that no other scenario touches. All of them are in
TBTOP_SCENARIOS and run in CI.

### 12.1 Scenarios

The CI set (35 scenarios and tb_top_checks) was run with `make -j2` on a
copy of the working tree, so that every scenario saw the same sources while
the RTL of other units was being changed for timing. It took 30 min 43 s
with the build, at a machine load of 2 to 20. Every scenario passed, all 21
planted faults were caught, and every frame forwarded matched the model in
all 8,192 words. The new scenarios are listed in the following table, with
the simulated time and the wall time of the simulation. host_read.sv
changed for timing after that run, and block_read, block_read_end,
stalls_trace and trace_ring_top passed again on the changed file with the
same figures.

| Scenario | Content | Simulated | Wall | Result |
|---|---|---|---|---|
| stalls | USB flags held 35% of cycles, read bursts forced on client 4 (section 12.6) | 2.75 ms | 24.4 s | pass |
| stalls_trace | the same with stream 0 traced at 50 MB/s throughout, readback equal to the model | 7.44 ms | 51.7 s | pass |
| trace_ring_top | a capture from 3,936 words below the top of the ring to 12,640 words above its base, read back in two block reads | 7.28 ms | 59.9 s | pass |
| block_read_end | "timeout" status (clk_sys stopped, twice), "timeout", "busy" and "in reset" trailers, "in reset" status, each followed by an access that works | 7.63 ms | 66.0 s | pass |
| register_map | status command, every kind of bad address, reset values and writes of the core, pixel and transmit registers | 2.30 ms | 15.8 s | pass |
| i2c_errors | TIMEOUT by clock stretching and by SDA held through the bus clear, LOST in a data bit, a repeated START and a STOP | 8.49 ms | 75.4 s | pass |
| arp_busy | second request while clk_tx is stopped, a request lost with clk_tx stopped past the crossing's limit and in reset | 1.76 ms | 18.6 s | pass |

### 12.2 Block read ends

The host port executes one request at a time, so no register write can
reach the design while a block read response streams. The scenario
therefore gives the design what the write would: one clk_sys cycle of
cmd_trace_arm, as a TRACE_CONTROL write with ARM gives it, and the clk_sys
bit of SYS_RESET set in the register of regs_usb. Both are forced on the
falling edge. The bit is released after the response and cleared by the
host's own write of SYS_RESET. The other outcomes come from the pins:
clk_sys stopped before a request and just after it acknowledged one, the
SDRAM held by a SYS_RESET of clk_sdram_phase, and a request while SYS_RESET
holds clk_sys. Since ARM and SYS_RESET come only from the host port, the
"busy" and "in reset" trailers cannot occur in the subsystem as built. The
engine handles them as section 9.6 of the specification states, and the
scenario checks that.

Every response is checked against section 4.6 of the interface document:
the status, the count field, the length (7 bytes and 4 a word with status
ok, 6 bytes otherwise), the trailer, the words up to the end equal to a
reference read of the same range, and every later word zero. The reference
is the first 2,048 words of a capture of one frame, which was compared with
the model first. The two early ends are shown below.

    block read ended by ARM: 832 words read before the end, 512 when the event came, 1216 zero words after it
    block read ended by a clk_sys reset: 515 words read before the end, 512 when the event came, 1533 zero words after it

At the ARM, clk_sys had read 320 words beyond those that the host had, as
the room granted in the FIFO allows, and sent them before the end entry.
The clk_sys reset flushed the FIFO, so only the words that clk_usb had
already taken followed. The access after each end worked: with the capture
armed by the ARM running, a read was answered "busy", and after STOP the
range read back equal to the reference. After the reset (207 us long),
SYS_SCRATCH read 0 and all six pair-slot eyes read back as whole lines of
frames of the new trigger count. The reads with clk_sys stopped were
answered "timeout" after 17.6 us, and set HOST_STICKY.TIMEOUT of clk_sys
and TIMEOUTS. The read with the SDRAM held got status ok and 64 zero words
with a "timeout" trailer after 26.2 us. The read while clk_sys was held
was answered "in reset" with no count and set HOST_STICKY.REFUSED.

### 12.3 ARP crossing busy

Requests on the wire are at least 84 byte times (0.672 us) apart, and the
crossing takes about 12 clk_rx cycles, so the second of two requests finds
the crossing busy only when clk_tx is slow to take the first. The scenario
stops clk_tx between two packets, which the specification covers as a
clock that is absent, and expects the outcomes of section 8.9 of the
specification listed in the following table, before the first trigger.

| Case | Requests | Expected and seen |
|---|---|---|
| crossing free | 1 | answered, RX_FRAMES and ARP_REQUESTS 1 |
| clk_tx stopped for 2.28 us | 2, the second 0.672 us after the first | first answered after the restart, second dropped: RX_DROPS 1, ARP_REQUESTS +1, no reply to the second |
| clk_tx stopped for more than 12 us | 2 | first lost when the crossing gives up after 1,024 clk_rx cycles, second dropped: RX_DROPS +2, ARP_REQUESTS +1, no reply |
| clk_tx held in reset by SYS_RESET | 2 | the same, and ARP_REPLIES back at 0 |
| after the reset, idle and during a frame | 2 | answered, ARP_REPLIES 2 |

Every request was either answered or counted once as dropped: 4 replies on
the link, RX_DROPS 5 and ARP_DROPS 0 for 9 requests. The link checker fails
any reply to a request that must not be answered.

### 12.4 I2C errors

The scenario sets I2C_TIMEOUT to 5,000 cycles (40 us) and holds the lines
with the device models of the bus and of the sensors. The outcomes are
listed in the following table. I2C_STATUS bits 5:0 were exactly the error
bit, with BUSY and OWNED clear, and the master had released both lines.

| Case | Stimulus | I2C_STATUS 5:0 |
|---|---|---|
| slave holds SCL | the left sensor stretches SCL 100 us after its address | TIMEOUT, 40.9 us after the master let SCL go, while the sensor still held it |
| SDA stuck | SDA held low on an idle bus, then a START | TIMEOUT after exactly 9 clear pulses |
| data bit | SDA held low before the first bit of a byte of ones | LOST in that bit, kept until the next command |
| repeated START | SDA held low before a repeated START | LOST in its high phase |
| STOP | SDA held low from the STOP's low phase | LOST at its end, the data byte before it written |

After each error a register write and read of a sensor gave the value
written. The device that holds SDA lets it go only while SCL is low or
after the STOP setup time, so the sensor models saw no START or STOP inside
a byte, and no model check was excused (0 violations).

### 12.5 Readback across the top of the ring

A first capture of stream 0 over the whole frame (8,256 words a replayed
frame) runs the write address up to 3,936 words below the top of the
short ring and stops. A second capture armed there triggers on the first
row marker of the replayed frame after next, with a post-trigger count of
three rows. Its valid data runs from 0x063c280 over the top at 0x0640000
and on from the base to 0x060c580, with WRAPPED clear. The readback is
split at the top into two block reads, and all 16,576 words were compared
with the model of the trace, including TRACE_END_ADDR and TRACE_TRIG_ADDR
against the first triggering word.

### 12.6 Stall load

The stall load used to be forced onto client 3, which has been the trace
writer's port since the trace unit exists, with the trace idle, so the load
wrote into the ring and would have taken the writer's port from a capture.
Section 7.8 of the specification lists the clients as capture left and
right, replay, trace writer and host block read. The load now goes to
client 4, the host block read, as saturating read bursts. No scenario reads
the SDRAM while the load is on, a read changes no word of the memory, and
the port is released to the block read engine between bursts. stall_traffic
checks that GRANTS_HOST rose by exactly the number of forced bursts, and
stalls checks that GRANTS_TRACE stayed at 0. The planted fault "load" puts
the bursts back on client 3, and the check fails. The two runs are
compared in the following table.

| Quantity | Load on client 3 (planted "load") | Load on client 4 |
|---|---|---|
| forced bursts | 2,992 | 3,069 |
| GRANTS_HOST, GRANTS_TRACE | 0, 2,992 | 3,069, 0 |
| SDRAM busy, data | 72.3%, 58.5% | 72.3%, 59.5% |
| frames forwarded, equal to the model | 5 of 5 | 5 of 5 |

In stalls_trace the capture ran from before the first trigger with stream
0 over x = 0 to 48, D = 1 and every row, 49 data words and one row marker
in each 4 us line period, which is the 50 MB/s of the trace's share scaled
to the short line. The writer wrote 19,200 words in 599 grants (6 frames)
against 4,192 forced bursts on client 4. TRACE_LOST, the core STICKY,
UNDERRUNS, ABORTS, DROPS_L and DROPS_R stayed at 0, TRACE_WORDS rose by the
words of the capture, and the readback of all 19,200 words equalled the
model.

### 12.7 Block read data

`+readback_file=<path>` writes the data words of every block read response
to a file, in the order received and little-endian as on the wire, so 4
bytes a word with no header, count or trailer. The zero words after an early
end are included, since the host receives them. The run of block_read_end
with it wrote 28,928 words, which is the sum of the counts of its responses
with status ok. In the file the ARM-ended read matched the reference read
for 832 words and was zero after them, as in section 12.2.

### 12.8 Checks of the checks

Five faults planted in the testbench's own view were added to
tb_top_checks, and each was caught with the message listed in the following
table.

| Fault | Scenario | First error |
|---|---|---|
| load forced on client 3 | stalls | GRANTS_HOST rose by 0 for 2992 forced bursts |
| readback runs on past the top of the ring | trace_ring_top | gap marker ... at 0x0600000, a word from above the ring in place of the base |
| one word more kept before an early end | block_read_end | word 831 is 0x00007e9e after the end at word 831, expected zero |
| second request of the busy crossing expected to be answered | arp_busy | no reply to requester 2 within 22.0 us of its request |
| LOST expected as TIMEOUT | i2c_errors | SDA held low in a bit sent as 1, I2C_STATUS 0x3304, expected bits 5:0 0x08 |

### 12.9 Host unit lines

The line coverage of section 7 was run with the 35 scenarios on an earlier
copy of the working tree, on which the CI set had given the same figures
(coverage.py of the tbtop-coverage target, with two jobs instead of its
three). The 29 scenarios that existed before
section 12 (stalls in its new form) reach 1,029 of the 1,111 line points of
rtl/host (92.6%), and all 35 reach 1,095 (98.6%), with every scenario
passing. The following table lists every line that the 29 scenarios leave,
with the test that now reaches it or the reason why no top-level test can.
The line numbers are those of the sources of that run.

| File | Lines | Test, or reason |
|---|---|---|
| host_port.sv | 300, 335 to 338 | register_map: status command (no payload), compared with RESET_STATUS, BUS_CLEAN and HOST_STICKY |
| host_port.sv | 317, 318 | register_map: bit 15, domain 2 and misaligned addresses answered "bad address" |
| host_read.sv | 210 to 214 | block_read_end: read while SYS_RESET holds clk_sys, answered "in reset" |
| host_read.sv | 229 to 234 | block_read_end: read behind one that clk_sys acknowledged just before it stopped, "timeout" in the start handshake |
| host_read.sv | 248 to 253 | block_read_end: read with clk_sys stopped, "timeout" |
| host_read.sv | 283 to 294 | block_read_end: early ends by ARM, clk_sys reset and no word for 1,024 cycles ("busy", "in reset", "timeout" trailers) |
| host_read.sv | 358 to 360, 452, 453, 456 | block_read_end: end entry after ARM, read withdrawn by clk_usb |
| i2c_master.sv | 177 to 179, 184 to 186, 293, 294 | i2c_errors: TIMEOUT with SCL held, LOST with SDA held |
| regs_core.sv | 80 to 82 | register_map: THRESHOLDS written and read back before the first frame |
| regs_pix.sv | 79 | register_map: STICKY cleared |
| regs_sys.sv | 174 | i2c_errors: I2C_TIMEOUT written and read back |
| regs_tx.sv | 75 to 82, 97 | register_map: network addresses written with their reset values, STICKY cleared |
| regs_usb.sv | 53, 63 | register_map, block_read_end: HOST_STICKY cleared |
| host_bridge.sv | 165 | defensive default, the 2-bit mode has no other code |
| host_port.sv | 373 | defensive default, the state never holds the six unused codes |
| host_read.sv | 277, 458 | defensive defaults, the 3-bit state never holds its two unused codes and the 2-bit one has none |
| reg_channel.sv | 163 | defensive default, the state never holds its two unused codes |
| reg_channel.sv | 118 to 121 | a clean channel with its target in reset: the target's reset sets seen_req at once, and its two-flop synchronizer reaches clk_usb in the same cycle as the reset flag, so the channel answers from L_DIRTY (108 to 111) |
| reg_target.sv | 150 to 152 | a request still raised when the target leaves reset: the channel withdraws within 3 cycles of seeing the reset, a SYS_RESET hold lasts at least one request, and the other reset sources also reset clk_usb |
| reg_target.sv | 183 to 185 | a new tag while the target acknowledges: the channel raises a request only when it is clean, which needs the acknowledge low |
| reg_target.sv | 189 | defensive default, the state never holds its three unused codes |

### 12.10 Not covered

The ARM and the SYS_RESET bit inside a block read are forced, as section
12.2 states, and so is the stall load. The clk_tx and clk_sys stops are
clock stops of the testbench, which the specification treats as an absent
clock. The toggle coverage that the line coverage report now also gives was
not examined here. The clk_sys reset of section 12.2 happened a quarter into
a read only, and the ARM likewise.

## 13 Reset Scenarios, Register Fields and the Full-Size Capture

Ten scenarios were added on commit 1f89a48, all passing in CI: the four
reset scenarios of specification section 2.2 (reset_lock_glitch,
reset_lock_loss, reset_board_pulse, reset_host_traffic) and the six
register scenarios of the coverage record, section 7. Each was seen failing
on a one-line change to a copy of the RTL. The reset scenarios measured the
release stages 4 clk_osc cycles apart (core 4, tx and rx 8, pixel clocks 12
and usb 16 cycles after stage 0), no domain moving on lock glitches and
board pulses of 20 and 31 cycles, every domain reset 36 cycles after a
longer one, and a first pair written whole and forwarded after every host
reset.

Until commit 3af3d85 the testbench took scene (count mod 8) for the pair of
a trigger count, so the forwarded pairs, which have odd counts, never showed
scenes 0, 2, 4 and 6, and the full-length run never carried high_range.
Two consecutive counts now share a scene, with rows rolled by 2 more for the
odd count, so the forwarded pairs step through the whole list. On the
sources of 3af3d85 (run outside `make full`) the runs gave the following
figures.

| Run | Result |
|---|---|
| full-top, N = 70 | 5 frames at 30.00 frames a second, 5,120,000 words equal to the model, 523.1 Mb/s on the wire, 491.5 Mb/s of payload, 1,321 s |
| full-top-trace, N = 70 | 7 frames, 7,168,000 words equal, all SDRAM clients 233.9 MB/s (66.8%), efficiency 79.9%, 399,200 trace words read back in 53.2 ms, 1,710 s |
| test-reader-full | 5 frames of 1280 x 800 rebuilt by the host reader from the capture, bit for bit equal to the model, 445,829 valid disparities of 256 or more, 1,350 s |

test-reader-full fails when the capture holds no valid disparity of 256 or
more. The same script at the short frame (N = 8, where none can occur) with
`--min-high 1` failed with "0 valid disparities of 256 or more, at least 1
required".

In `make full` on commit 5daa49c (release 2.0, run 23 of the run record
Whole Design on the LFE5U-85F) the same three runs passed with the same
figures, as listed in the following table.

| Run | Result |
|---|---|
| full-top, N = 70 | 10 triggers at 60.00 pairs a second, 5 frames at 30.00 frames a second, 5,120,000 words equal to the model, 523.1 Mb/s on the wire, 491.5 Mb/s of payload, SDRAM efficiency 78.9% of busy cycles, 1,440 s |
| full-top-trace, N = 70 | 14 triggers, 7 frames, 7,168,000 words equal, trace writer 48.6 MB/s, all SDRAM clients 233.9 MB/s (66.8% of 350 MB/s), efficiency 79.9%, 399,200 trace words read back in 53.2 ms equal to the model, 1,831 s |
| test-reader-full | 5 frames of 1280 x 800 rebuilt from the capture, bit for bit equal to the model, 445,829 valid disparities of 256 or more, 1,222 s |

## 14 Sensor Loss at the Product's Limits

The loss scenarios of section 3 ran on short frames only, with every
time limit scaled. Four scenarios in `tests/top/scenarios_loss.svh` now
run the full-size build (1280 x 800, N = 70, pixel clocks at 79.97 and
80.03 MHz) with the values of the FPGA top: CLOCK_TIMEOUT 8,000,
LINE_TIMEOUT 6,400, PULSE_CYCLES 125 and STATUS_TIMEOUT 2^22. The scenario
writes none of TRIGGER_PERIOD, LATENCY_LIMIT and TRIGGER_ENABLE. It reads
them at their reset values (2,083,333, 1,500,000 and 1), so the triggers run
from the clk_sys reset, and the trigger monitor checks every period against
2,083,333 cycles. The make targets pass `+product`, which fails the run on a
build with other values. On the short frame the same code programs the
scaled period and limit, because the reset values are those of the product.

Commands: `make full-loss-pclk-mid full-loss-cable-mid full-loss-cable-blank
full-loss-trigger-skip` at full size, and the same names with `tb_top_loss_`
and underscores on the short frame. In `make full` the four runs start with
the other long runs, with a limit of 5,400 s each and 5,000 s for the
simulation inside the target.

### 14.1 Scenarios and checks

Each scenario loses one eye in the frame of trigger 3 and takes no host
action afterwards. The scenarios are listed in the following table.

| Scenario | Loss | End of the fault | Pairs lost | Capture from |
|---|---|---|---|---|
| loss_pclk_mid | left PCLK held at line 400, pixel 640 | PCLK back two frame times later | 3, 4, 5 | trigger 6 |
| loss_cable_mid | right cable pulled at line 400, pixel 640, PCLK running | put back one frame time later | 3, 4 | trigger 5 |
| loss_cable_blank | left cable pulled when frame 2 ends | put back once the loss is seen | 3 | trigger 4 |
| loss_trigger_skip | right sensor ignores trigger 3 | | 3 | trigger 4 |

The PCLK stop is one long half period of the clock model, because a stopped
`tb_clock` leaves a wait on its running flag that Verilator evaluates in
every scheduling iteration. The sensor model continues its cut frame when
the clock returns, as a sensor that only lost its clock output would.

The times are taken inside the design, from `sensor_lost_l` and
`sensor_lost_r` and from the STICKY register (`status_sticky`), as the reset
scenarios already probe `domain_rst_n`. The status pin shows only resets.
STICKY is also read over the USB host model every 2 us until the flag
shows, and the first status packets with STICKY.LOSS and with SENSOR_LOST
come from the link parser. Each run checks the following.

* The flag comes within the bound of section 10.2 of the specification for
  its kind of loss, counted from the stop or pull, or from TRIG of the
  trigger whose window finds it. STICKY.LOSS follows within two cycles.
* The USB read and both status packets come within one frame time of the
  loss, and the packet within 12 us of STICKY.LOSS.
* From the loss to the resuming trigger, clk_core and the divided clock in
  the core keep their edge counts, the core finishes a frame, and a status
  packet arrives for every trigger and for the loss. RESET_STATUS reads 0,
  tx STATUS reads LINK_UP and RX_CLOCK, and SENSOR_LOST stays set.
* `domain_rst_n` stays 0xFF and the status pin high from the first trigger to
  the end, RESET_STATUS reads 0 at the end, and the counters of clk_sys,
  clk_core and clk_tx count from power-on (FRAMES against the good frame
  ends seen at the writers, PAIRS_FORWARDED, ABORTS_SENT and STATUS_PACKETS
  against the link).
* Every status packet while the triggers run has no link flag and no count
  below the packet before, and the first packet with STICKY.LOSS counts the
  loss.
* Two triggers after capture resumes, LOSSES is 1 for the lost eye and 0 for
  the other, DROPS, UNTAGGED and PAIRS_PASSED are 0, UNPAIRED of the other
  eye equals the pairs lost (each retired by the third trigger after its
  own), STICKY holds exactly LOSS of the lost eye and UNPAIRED of the other,
  STATUS is 0, and the status packet of that trigger carries the same
  values.
* The first frame that the lost eye's writer starts after the loss has the
  count of the first trigger after the fault, and SENSOR_LOST falls within a
  frame time of that trigger.
* A pair captured before the loss is forwarded, no pair of the outage is
  forwarded, and the next two are the resuming pair and the pair two counts
  on. The harness compares every word of each with the model and fails a
  pair that the sensors did not send whole.

### 14.2 Results at full size

The four runs ran side by side at a machine load of 12 to 21. The times are
listed in the following table against one frame time of 16,666.664 us.

| Scenario | Flagged | Bound | STICKY.LOSS | Read over USB | Status packet |
|---|---|---|---|---|---|
| loss_pclk_mid | 62.808 us | 60.799 to 67.233 us | 62.816 us | 65.101 us | 62.904 us |
| loss_cable_mid | 72.024 us | 63.974 to 80.008 us | 72.032 us | 73.146 us | 72.120 us |
| loss_cable_blank | 12,160.776 us | 12,001.088 to 12,001.120 us after trigger 3 (flagged at 12,001.088) | 12,160.784 us | 12,163.171 us | 12,163.960 us |
| loss_trigger_skip | 12,001.088 us | 12,001.088 to 12,001.120 us | 12,001.096 us | 12,003.483 us | 12,004.272 us |

The window losses are flagged in the cycle that section 3.2.2 gives, 1,500,136
cycles after TRIG. The pull in blanking came 0.160 ms before trigger 3,
which leaves 4.5 ms of the frame time. The first status packet carried both
STICKY.LOSS and SENSOR_LOST in every run. The counts and outcomes are listed
in the following table.

| Scenario | LOSSES L, R | UNPAIRED L, R | DROPS, UNTAGGED, PASSED | Forwarded | Status packets in the outage | Result |
|---|---|---|---|---|---|---|
| loss_pclk_mid | 1, 0 | 0, 3 | all 0 | 1, 6, 8 | 4 for 2 triggers | fail, section 14.3 |
| loss_cable_mid | 0, 1 | 2, 0 | all 0 | 1, 5, 7 | 3 for 1 trigger | fail, section 14.3 |
| loss_cable_blank | 1, 0 | 0, 1 | all 0 | 1, 4, 6 | 2 for 1 trigger | pass |
| loss_trigger_skip | 0, 1 | 1, 0 | all 0 | 1, 4, 6 | 2 for 1 trigger | pass |

Every other check passed in all four runs. clk_core gave its expected edge
count over each outage (2,074,425 in 41.5 ms for the PCLK stop), the core
finished one frame in each outage, no abort packet was sent, UNDERRUNS,
ABORTS and the core STICKY stayed 0, and the 6 to 10 status packets that
each run watched counted up only. The runs are listed in the following table.

| Scenario | Triggers | Simulated | Wall | Words compared |
|---|---|---|---|---|
| loss_pclk_mid | 8 | 183.1 ms | 803 s | 3,072,000 in 3 frames, all equal |
| loss_cable_mid | 7 | 166.4 ms | 748 s | 3,072,000 in 3 frames, all equal |
| loss_cable_blank | 6 | 149.8 ms | 684 s | 3,072,000 in 3 frames, all equal |
| loss_trigger_skip | 6 | 149.8 ms | 683 s | 3,072,000 in 3 frames, all equal |

The lines of the PCLK run are shown below.

    58587.622 us: loss: left PCLK stopped mid-frame for two frame times: flagged 62.808 us, STICKY.LOSS 62.816 us (probe), read over USB 65.101 us, status packet 62.904 us with STICKY.LOSS and 62.904 us with SENSOR_LOST after the loss, one frame time is 16666.664 us
    100011.767 us: loss: left PCLK stopped mid-frame for two frame times: 41488.5 us from the loss to trigger 6, clk_core 2074425 edges (2074425 expected), clk_div in the core 1037231, core frames done 1, 4 status packets for 2 triggers
    133392.051 us: loss: left PCLK stopped mid-frame for two frame times: LOSSES 1 0, DROPS 0 0, UNTAGGED 0 0, UNPAIRED 0 3, PAIRS_PASSED 0, FRAMES 4 7 (1 0 before the loss)
    ERROR 133393.451 us: loss: the first status packet with STICKY.LOSS counts 0 left losses, expected 1
    133393.451 us: loss: left PCLK stopped mid-frame for two frame times: flag fell 41988.568 us after the loss, frames started left 1 2 3 6 7, right 1 2 3 4 5 6 7
    scenario loss_pclk_mid: 8 triggers, 5 pairs sent whole, 3 frames forwarded (counts 1 6 8), 0 closed without end of frame, 0 abort packets, 13 status packets, 4813 packets in all

### 14.3 A loss reaches the status packet before its count

In two runs the first status packet of the loss shows STICKY.LOSS and
SENSOR_LOST of the lost eye with LOSSES still 0, and a second packet 0.98 us
later carries the count. A capture of the PCLK run (`+pcap`, stopped at
59 ms) shows the two packets.

    58585.425 us  id  1212  status count 3 flags 0x0101 link 0 losses 0 0 drops 0 0 untagged 0 0
    58586.401 us  id  1213  status count 3 flags 0x0101 link 0 losses 1 0 drops 0 0 untagged 0 0

Counting the cycle in which `evt_loss` and `sensor_lost` rise as t, STICKY
shows the loss from t + 1, but LOSSES only from t + 2, because
`reg_counters` registers each event before it counts it. `net_status` sees
the new flag in cycle t, requests a snapshot and latches the fields at the
end of t + 1, when LOSSES still holds the old value. With the link idle the
framer sends that snapshot at once. The rise of STICKY in t + 1 requests a
second snapshot, which is sent next. When a data packet is on the wire, the
second snapshot replaces the first before it leaves, and the one packet is
consistent, which is what happened in the blanking and skip runs and in all
four short runs.

Section 5.4 of the interface document states that the fields of a status
packet belong to one instant, and the register map that each sticky flag is
set by the event that its counter counts, so a host reading packet 1212
sees a loss that LOSSES does not count. The RTL was not changed. The check
stays in, and full-loss-pclk-mid and full-loss-cable-mid fail and are listed
in `tests/known_misses.txt`. The packet would be consistent if the snapshot
request after a flag change waited one more cycle, or if the flags passed
through the same register stage as the events of the counters. Otherwise
section 5.4 has to say that the count of a flag can follow in the next
packet. Section 14.7 gives the fix that followed.

### 14.4 Short frames

The same scenarios run in CI as `tb_top_loss_pclk_mid`,
`tb_top_loss_cable_mid`, `tb_top_loss_cable_blank` and
`tb_top_loss_trigger_skip`, each in 8 to 10 s on the short-frame build, and
all four pass with the counts and forwarded pairs of the full-size runs.
Their flags came 15.920 us (bound 11.4 to 20.6 us), 10.088 us (8.9 to
11.2 us), 144.320 us after trigger 3 and 144.320 us after the loss, against
a frame time of 200 us. They do not show the fault of section 14.3, because
the link was busy when each loss was flagged.

### 14.5 Checks of the checks

Three copies of the RTL with one line changed each were built at the short
frame and run on one scenario each. Each was rejected, as the following
table lists. `+product` on the short-frame build failed with "+product
given, but the build differs from the FPGA top's values". The check on the
first status packet failed on the design itself (section 14.3).

| Change | Scenario | Errors |
|---|---|---|
| sensor_watchdog counts a loss in every cycle of it | loss_pclk_mid | LOSSES 48570 and 0, one loss of the left eye expected |
| sensor_watchdog without the line check | loss_cable_mid | flagged 245.376 us after the loss, outside 8.904 us to 11.170 us, and more than one frame time |
| net_status takes no snapshot on a flag change | loss_cable_mid | status packet 91.024 us after STICKY.LOSS rose, within 12 us required, and 1 status packet for 1 trigger and the loss |

### 14.6 Not covered

Both eyes were never lost together, and no loss fell on a releasing
trigger or on a frame whose FV rises within a few PCLK cycles of TRIG. The
PCLK stop holds the clock at one level, and the returning clock finishes the
cut frame, so a sensor that restarts its readout after its clock returns was
not run. The cable pulls in blanking and at the skip were run on one eye
each. The frames are the texture pattern rather than the rendered scenes.
No pair was passed over, so PAIRS_PASSED was checked only at 0. The gated
clocks of the core were not counted, only clk_core and clk_div. The status
packet fields for frames forwarded, frames aborted and rows broken were
checked only for never falling. The USB reads resolve a time to about 3 us.

### 14.7 Flags in step with the counters

The flags now take the same register stage as the counter events. `regs_sys`
registers the eight sticky events before it sets STICKY, as `reg_counters`
registers the events before it counts them, so a flag and its counter change
on the same edge and both show an event pulsed in cycle t from t + 2.
`hussar_subsystem` passes `sensor_lost_l` and `_r` through two registers
before they enter the snapshot's flags, and the trigger pulse and
TRIGGER_COUNT through one, because the count steps a cycle after its pulse.
`net_status` is unchanged. A loss now rises in the snapshot's flags at
t + 2, its snapshot is taken at t + 3 (24 ns after `evt_loss`), and the
STATUS register still shows it at t. Section 8.7 of the specification lists
these figures. The statements of section 5.4 of the interface document
hold as written, so it was not changed.

The other fields were checked for the same skew. DROPS and UNTAGGED share
the path of LOSSES and their flags, and PAIRS_PASSED has no flag and counts
through the same stage, so all of them are consistent with the fix. The
trigger count was a cycle ahead of the counters, which a snapshot could show
next to a preset's untagged count, and it is delayed with the trigger pulse.
Frames forwarded and frames aborted step on the edge that ends the FCS,
together with their events, rows broken steps on the edge that queues the
abort entry, and the MAC takes all three in the cycle that starts the status
packet, so none of them is skewed. A packet can show a broken row before the
abort packet of its frame has been sent, which is the order on the wire.

A short scenario, `tb_top_loss_idle_link`, was added to CI. It stops the
triggers, waits 3.2 frame times until the last pair has left, and stops the
left PCLK for 64 us, so the snapshot of the loss finds the link idle. It
checks that no packet started in the 3 us before the first status packet
that shows the loss, and that this packet carries flags 0x0101 with LOSSES
1 and 0. On the RTL before the fix it failed with one error.

    1273.042 us: loss: left PCLK stopped with the link idle: first status packet with the loss 0.096 us after the flag, 0 packets in the 3 us before it, flags 0x0101, losses 0 0
    ERROR   1273.042 us: loss: left PCLK stopped with the link idle, the first status packet has flags 0x0101 and losses 0 0, expected 0x0101 and 1 0

After the fix it passes in 14 s with "flags 0x0101, losses 1 0" and one
status packet fewer (11 against 12). The four full-size runs were repeated
side by side at a machine load of about 11 to 18, and all four pass. Their
times after the loss are compared in the following table. The flag times are
unchanged, and STICKY.LOSS comes two cycles after the flag.

| Scenario | STICKY.LOSS before | after | Status packet before | after | Packets in the outage before | after | Result before | after |
|---|---|---|---|---|---|---|---|---|
| loss_pclk_mid | 62.816 us | 62.824 us | 62.904 us | 62.920 us | 4 for 2 triggers | 3 for 2 triggers | fail | pass |
| loss_cable_mid | 72.032 us | 72.040 us | 72.120 us | 72.136 us | 3 for 1 trigger | 2 for 1 trigger | fail | pass |
| loss_cable_blank | 12,160.784 us | 12,160.792 us | 12,163.960 us | 12,163.960 us | 2 for 1 trigger | 2 for 1 trigger | pass | pass |
| loss_trigger_skip | 12,001.096 us | 12,001.104 us | 12,004.272 us | 12,004.272 us | 2 for 1 trigger | 2 for 1 trigger | pass | pass |

The counts, forwarded pairs and compared words equal those of section 14.2.
The runs took 914, 845, 782 and 774 s of wall time and watched 9, 8, 6 and 6
status packets, none with a link flag or a falling count. The PCLK run sent
12 status packets in all against 13. Both lines are removed from
`tests/known_misses.txt`. The short loss scenarios, `tb_top_main`, the
status, drop and PCLK stop scenarios, the other `tb_top` scenarios of CI and
`tb_top_checks`, `test-net`, the host checks and their mutants and the lint
targets pass. `test-faults` was not judged, because its baseline failed in
`test-core-front`, which it builds under an absolute build folder and which
passes under the relative one. The FPGA build was not run, so the timing of
the 45 added clk_sys registers is not checked on the device.

## 15 Lab Host Software on the Link

The host package runs against the short-frame build through the link mode
of the testbench, one simulation for each case, as the Depth Subsystem
Prototype Architecture asks in section 10 and the Design Review of the
Architecture asks in section 4 (findings H1 to H5). `tests/host/link_tests.py`
runs one case under `tests/top/link_run.py`. Every command of the package
ends the scenario when it finishes, so a case of several commands reaches
the testbench through a relay in the driver, which answers the end message
of every command but the last with a count of 0 and passes the last one on.
The driver's own waits and the in-process client of the gap cases use the
package's `LinkTransport` through the same relay. `scenarios_host_gap.svh`
adds scenario `host_gap`, and `scenarios_regs.svh` adds the checks of the
registers fixed by the build to scenario `register_map`. The make targets
are in `mk/hosttests.mk`.

Commands: `make BUILD=/var/cache/hosttests-build` with each target of the
table below, on commit f4409f5 with the files of this section added.

### 15.1 Cases on short frames

The CI cases are listed in the following table. Each time is one run at a
machine load of 6 to 10.

| Target | Case | Result | Wall time | Simulated |
|---|---|---|---|---|
| test-host-bringup | `bring-up --range 8` with the sensor models' file, period 25,000 and limit 18,000, 8 periods | pass | 46.9 s | 9,260 us |
| test-host-bringup-range | the same with `--range 9` | pass, exit 1 at identification | 3.6 s | 702 us |
| test-host-trace-top | two captures, the second across the ring's top, read back and compared | pass | 28.2 s | 5,685 us |
| test-host-writes | THRESHOLDS, all network addresses, a clk_sys reset, then planted `link_write` | pass, fault caught | 24.0 + 19.3 s | 4,269 us |
| test-host-gap-below | write cut after byte 6, rest after 0.5 x REQUEST_GAP | pass | 5.6 s | 1,178 us |
| test-host-gap-above | write cut after byte 6, then `resynchronize()` | fail, section 15.5 | 8.1 s | 1,650 us |
| tb_top_host_gap | the gap at the pins, REQUEST_GAP - 8 and + 8 cycles | pass | 10.7 s | 2,462 us |
| tb_top_register_map | VERSION, ring bounds and REQUEST_GAP against the build | pass | 11.2 s | 2,319 us |
| test-host-receive | `receive` on the forwarded datagrams, 12 periods | pass | 15.9 s | 3,064 us |
| test-host-receive-drops | the same with datagrams 150, 333, 392, 520 and 700 dropped | pass, exit 1 | 18.5 s | 3,064 us |
| test-host-errors | I2C address 0x50 without a device, core held in reset (and, since the PCLK plusarg, the right pixel domain without clock) | pass | 10.1 s | 1,989 us |
| test-ftdi-transport | `FtdiTransport` against a stand-in for pyftdi's `Ftdi` | pass, 36 checks | 2.8 s | none |

Together the new cases take about 190 s of one core, and the longest, the
bring-up, sets the time that they add to CI on 15 cores. The twelve targets
ran together once more through `scripts/run_suite.py --jobs 3` on the final
files, with 11 passed in 3 to 42 s each and test-host-gap-above counted as
its known miss. The bring-up
printed its steps as follows.

```
bring-up step 1 identification: ok, ID 0x48535052, VERSION 0x00040300 (map 4, design 3.0), RANGE 0x001F0008 (N = 8), ring 0x00600000 to 0x00640000 (65536 words), REQUEST_GAP 12583 cycles
bring-up step 3 sensor setup: ok, 6 sensor registers written and read back, RESET_STATUS 0x00, GEOMETRY 0x00400080 (128 x 64)
bring-up step 7 streaming: ok, 8 trigger periods of 25000 cycles (0.2 ms): 8 triggers, 4 pairs forwarded, 520 packets, status and sticky flags zero
hussar: bring-up step 'identification' failed: RANGE 0x001F0008 gives coarse range 8, the host is set up for 9
```

The testbench compared every forwarded frame with the model in every case,
for example 180,224 words in 22 frames in the bring-up and 57,344 words in
7 frames of two image epochs in test-host-writes, where the frames after the
THRESHOLDS write, after the address writes and after the clk_sys reset all
matched. With `+perturb=link_write` the frames after the THRESHOLDS write
failed (`link: frame 1 row 0 column 14 word 0x800d, model 0x300d`).

The trace case ends its first capture 4,096 words below the top of the
65,536-word ring with a forced trigger and a post-trigger count, then
captures 8,192 words from there. `trace-read` read 0x0063C000 to 0x00640000
and 0x00600000 to 0x00604200, 8,320 words with WRAPPED clear, and
`trace-decode` gave 8,224 pixel words and 65 row markers. Every pixel word
after the first row marker, 8,192 of them in frames 15 and 17, equals the
sensor image of its frame and place, and a pixel flipped in the copy above
the ring's base was found. `identify` showed the ring of the build
(0x00600000 to 0x00640000, 65,536 words) and REQUEST_GAP 12,583.

The receiver took 781 datagrams without a drop, rebuilt 6 complete frames
and each equals the model in disparity, validity and reason. With the five
drops (four data packets and the status packet of trigger 8, as the
testbench's drop lines give) it reported each loss with its trigger count,
and the data losses with their row, counted 4 data packets and 1 status
packet lost, and exited with 1. A run that dropped the end-of-frame packet
of frame 5 instead was reported as a lost frame as well. The I2C read and the setting file at 0x50 exited with 1 and named
the NACK with device, register, command and, for the file, its name and
line. `domains sys core tx` with core held through SYS_RESET exited with 1
and showed `core: in reset` with RESET_STATUS 0x08 and BUS_CLEAN 0xF7.

### 15.2 Request gap at the pins

Scenario `host_gap` cuts writes after their sixth byte while frames run,
holds the bridge empty for a counted number of clk_usb cycles from the
cycle in which the FPGA took the sixth byte, and checks the outcome as
listed in the following table. The margin of 8 cycles covers the
registered RXF# of the bridge model and the OE# cycle ahead of RD#.

| Cut write | Gap | Then | Seen |
|---|---|---|---|
| sys SCRATCH | 12,575 cycles | its 4 value bytes | answered ok, SCRATCH holds the value, DISCARDS unchanged |
| TRIGGER_PERIOD | 12,591 cycles | a status request | word 0x00010000, TRIGGER_PERIOD 25,000, DISCARDS +6, DISCARD set |
| TRIGGER_PERIOD | 12,591 cycles | its 4 value bytes, then a status request | TRIGGER_PERIOD 25,000, DISCARDS +10 |
| sys SCRATCH | 6,291 cycles, RXF# stalled 30% | its 4 value bytes | answered ok, SCRATCH holds the value |

Two copies of `host_port.sv` were built with one line changed each. With
the gap limit removed the status request completed the cut write, as
finding H5 of the Design Review of the Architecture, section 4, describes
(`TRIGGER_PERIOD ... reads 2032805 (0x001f04a5)`), and
with a limit 16 cycles too long the write cut for 12,591 cycles was
completed in the same way. Both runs failed.

### 15.3 Registers fixed by the build

`register_map` reads VERSION (0x00040300), TRACE_RING_BASE, TRACE_RING_END
and REQUEST_GAP, expects the ring end from the macro `TB_TRACE_RING_WORDS`
and the gap from the parameter `REQUEST_GAP_CYCLES` of the build, and on the
1280 x 800 build also the values of the FPGA top (0x04000000 and
1,048,576). All four are read-only and 0x0034 is unmapped. The checks run
beside the scenario's own from the end of power-on, take the bus by polling
`access_busy`, and end with the note `register map: VERSION,
TRACE_RING_BASE, TRACE_RING_END 0x00640000 and REQUEST_GAP 12583 checked`.
With `+perturb=build_registers`, which adds 4 to the expected ring end, the
run failed with `TRACE_RING_END (0x002c) reads 6553600 (0x00640000), expected
6553604`.

### 15.4 Full size

The full-size runs use the 1280 x 800 build at N = 70 with both pixel
clocks near 80 MHz, the plusargs of full-top, and the trigger registers at
their reset values, so the bring-up leaves out step 0 and counts its waits
in periods of 2,083,333 cycles. They are listed in the following table.

| Target | Run | Result | Wall time | Simulated |
|---|---|---|---|---|
| full-host-bringup | `bring-up --range 70`, 2 settling and 6 counted periods | pass | 1,089 s | 196.0 ms |
| full-host-trace | rows 100 to 103 of the pixel stream (5,124 words), forced, read back and compared | pass | 477 s | 91.7 ms |
| full-register-map | `register_map` with the product's ring end 0x04000000 and REQUEST_GAP 1,048,576 | pass | 992 s | 186.7 ms |

The register map run printed `register map: VERSION, TRACE_RING_BASE,
TRACE_RING_END 0x04000000 and REQUEST_GAP 1048576 checked` with no error.
The bring-up passed every step, with 6 triggers, 3 pairs forwarded and
4,800 packets in its window, and the testbench compared 4,096,000 words in 4
frames without a mismatch. The trace run compared all 5,120 pixel words of
its four rows with the scene images of frame 1. Simulated time ran at 5.2 to
5.6 s a millisecond at a machine load of 6 to 10, where 8.6 s is the figure
of an idle full-top run. The bring-up needs about 200 ms (sensor setup 6 ms,
8 trigger periods 133 ms, the final checks 3.2 frame times 53 ms), 18 to 29
minutes between those rates, and the trace run about 95 ms (8 to 14
minutes). Each target has a limit of 2,400 s. The end message waits
for the final checks of 53 ms, which the package's default time scale of
20,000 allows only 240 s, so the full runs give the commands and the driver
`--time-scale 100000`. A capture across the top of the product's ring is not
run, because it needs about 15 replayed frames (500 ms simulated, 45 to 75
minutes).

The first full-size runs went without the pixel clock plusargs. At the
testbench's default clocks of 56 and 57.5 MHz a 1280 x 800 frame takes
longer than the trigger period, and both eyes were lost in the streaming
window (LOSSES_L and LOSSES_R +2, frame 5 differing from the model in
1,018,702 of 1,024,000 words). The targets now pass the plusargs.

### 15.5 Failures

test-host-gap-above first failed in the testbench, not in the design. The
host port dropped the cut write, SCRATCH kept 0x11111111, DISCARDS rose by
6, HOST_STICKY.DISCARD was set and the status word of the resynchronization
was 0x00010000. The request decoder of the link harness had no gap limit at
f4409f5, so it took the first four bytes of the status request as the cut
write's value, waited for an answer to it and matched no later response, as
the following lines of the simulation log show. Since 446e717 the decoder
drops a partial request whose next byte comes later than REQUEST_GAP_CYCLES
after the one before, and the case passes on d366a19 with the other
cases of this section (12 of 12).

```
   463.276 us: link: response command 0x04 tag 0x04 answers no request of the client, ignored
   464.526 us: link: response command 0x01 tag 0x05 answers no request of the client, ignored
ERROR   1004.670 us: link: 6 requests of the client unanswered or unfinished at the end, 0 bytes left in the bridge
```

Each passing check was also seen to fail once on a bad input, as listed
in the following table.

| Check | Bad input | Seen |
|---|---|---|
| test-host-bringup | `--sensor tests/cases/host/sensor_absent.txt` | exit 1, `step 'sensor setup' failed ... NACK` |
| test-host-trace-top | `--ring-words 65504` | `ring 0x00600000 to 0x00640000 (65536 words), the build's ring is ... (65504 words)` |
| test-host-trace-top | one pixel flipped in a copy of the decoded words | found on every run |
| test-host-writes | `+perturb=link_write` | caught on every run |
| test-host-gap-below | `--request-gap 12582` | `REQUEST_GAP 12583, the build's limit is 12582` |
| test-host-receive | `+link_udp_drop=150` without telling the case | exit 1 of the receiver, 1 packet lost |
| test-host-receive-drops | drops named to the case but not made | `0 drop lines in the simulation log, 4 asked for`, receiver exit 0 |
| test-host-errors | `--absent 0x10`, where a model answers | `i2c-read --device: exit 0, 1 expected` |
| tb_top_host_gap | host port without the gap limit, and with it 16 cycles long | both runs failed |
| tb_top_register_map | `+perturb=build_registers` | `TRACE_RING_END (0x002c) reads 6553600 (0x00640000), expected 6553604` |
| test-ftdi-transport | transport copies with a latency timer of 16 ms, and without the idle sleep | `set_latency_timer (16,)`, `2388 read_data calls in 50 ms` |

### 15.6 Not covered

At the commit of these tests the link scenario had no plusarg that stops
a clock, so the domain without an answer was core held in reset through
SYS_RESET. The plusarg +link_pclk_r_stop_us was added after them, and
test-host-errors now also stops the right PCLK at 1.5 ms and checks that
the domain check names pix_r as timed out with BUS_CLEAN (0x7F) and sys as
ok; without the plusarg the same case fails (`domains pix_r: exit 0, 1
expected`). RXC is never stopped on the link. No trace capture with WRAPPED set
was read back over the link, and the trace compare covers the pixel stream
only. The gap scenario keeps 8 cycles from the limit on either side, and
the rule that a pause of the FPGA's own (a full request buffer, a response
held by TXE#) never counts was not exercised. The bridge transport has not
run on an FT232H. Its calls were bound to the signatures of pyftdi 0.57.2's
`Ftdi`, and the FPGA top itself was not elaborated for its register values,
which only the full tb_top build shows.

## 16 Cable Loss Around a clk_sys Reset

A cable pulled between a clk_sys reset and the first trigger after it was
flagged one trigger period late. The watchdog reset `want_resync` high, so
the first trigger after every clk_sys reset released a resynchronization,
and the frame check skips the window of a releasing trigger. The eye was
not flagged lost, so nothing else looked at that window, and the pull was
found when the second window closed. Commit 649cd25 releases the
resynchronization that follows a clk_sys reset as soon as the handshake
completes, without a trigger, checks every window from the first trigger
on, and holds the first trigger off for CLOCK_TIMEOUT cycles after the
reset, which is longer than the handshake at the slowest clock seen present
(specification section 10.4).

`tests/top/scenarios_loss_reset.svh` holds two scenarios. Both run the
right sensor with `direct_trigger`, a setting of the sensor model that
raises FV at the first PCLK edge that sees TRIG high, from power-on on.
After the frames of trigger 4 the host resets clk_sys, by SYS_RESET bit 1
for 2 us in `loss_reset` and by the board pin in `loss_reset_board`, and
the left cable is pulled as soon as the reset ends. Once the SDRAM of the
FPGA top would have initialized (25,000 cycles, scaled on the short frame)
the host writes TRIGGER_ENABLE 0, TRIGGER_PERIOD 2,000 and TRIGGER_ENABLE 1,
and after the first trigger the frame period. The left eye must be flagged
L_lim + A to L_lim + A + 4 cycles after that trigger and within one frame
time of the pull, with one status packet, STICKY.LOSS_L and LOSSES_L 1. The
right eye must never be flagged, before or after the reset, and its writer
must take counts 1, 2 and 3 good. The testbench's POWERUP_CYCLES is 100,
so the host waits the product's power-up time rather than the model's.

Commands: `make tb_top_loss_reset tb_top_loss_reset_board` (CI) and
`make full-loss-reset` (make full). The runs of the following table were
made on a worktree of 649cd25, and the two bad designs were built from
copies of sensor_watchdog.sv and trigger_gen.sv in a scratch folder.

| Design | Run | Left flagged after the pull | After the first trigger | Right eye | Verdict |
|---|---|---|---|---|---|
| 649cd25 | tb_top_loss_reset | 172.2 us (frame 200.0 us) | 144.320 us | never flagged, counts 1 to 3 good | PASS, 10 s |
| 649cd25 | tb_top_loss_reset_board | 171.6 us | 144.320 us | never flagged, counts 1 to 3 good | PASS, 7 s |
| 649cd25 | full-loss-reset | 12,218.8 us (frame 16,666.7 us) | 12,001.088 us | never flagged, counts 1 to 3 good | PASS, 699 s |
| b223f33 | both short | 372.2 and 371.6 us | 344.32 us, one period late | frame of count 1 not taken | FAIL |
| b223f33 | full-loss-reset | 28,885.5 us | one period late | | FAIL, 752 s |
| b223f33 with the skip only for a lost eye (`awaiting <= !want_resync \|\| !sensor_lost`) | both short | 144.320 us after the trigger | | flagged lost 172 us after the pull, counts 1 and 2 lost | FAIL |
| the same | full-loss-reset | | | flagged lost 12,218.8 us after the pull | FAIL, 651 s |

The right FV followed TRIG by at most 12.28 ns in the full build and by
16.5 to 17.1 ns in the short one (PCLK 12.5 and 20.0 ns), which the
scenario checks. On b223f33 the fast right sensor also lost its first frame
after power-on (FRAMES_R 2 after three triggers), which the new design
takes.

The subsystem testbench drives the capture without the I/O register on D,
LV and FV that the FPGA top adds (section 3.1 of the specification), so the
capture sees FV one PCLK cycle earlier against the released request than on
the device. The loss of a fast frame at a release that follows a loss
therefore happens one cycle earlier in this testbench than section 10.4
gives. This was read from the code and was not run on the FPGA top. The
replay cut by the reset (one frame closed without its end, one abort
packet) is not checked by these scenarios.
