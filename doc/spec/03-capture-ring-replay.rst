.. ===========================================================================
.. 03-capture-ring-replay.rst : sensor capture, slot table and replay
.. ===========================================================================

3 Capture, Pairing, Ring and Replay
===================================

Each sensor is triggered by the FPGA and read out at its own pixel clock. The
capture of each eye packs four pixels into a 32-bit word and passes the words
through a 512 x 36 asynchronous FIFO to clk_sys. There the frame intake tags
each frame with the count of the trigger that started it, and the frame
writer stores it in a ring of three pair slots in the SDRAM. The slot table
records what each slot holds and pairs the two eyes by trigger count. The
replay reader takes every second complete pair and moves it line by line
through a ping-pong line buffer to clk_core, where the replay stream plays it
to the core with the line and frame blanking of the sensors.

The unit is ``input_bridge`` in ``rtl/bridge``. Its parameters are listed in
the following table. CI runs a reduced frame with the same cadence.

===============  ==========  ===============================================================
Parameter        Full size   Meaning
===============  ==========  ===============================================================
WIDTH            1280        active pixels a line, a multiple of 128
HEIGHT           800         active lines a frame
BLANK_LINES      33          blank line periods after the active lines of a replayed frame
LINE_CYCLES      2000        clk_core cycles a replay line period, at least 5 x WIDTH/4 + 8
LINE_TIMEOUT     6400        PCLK cycles without a line start that mean the lines stopped
CLOCK_TIMEOUT    8000        clk_sys cycles without a presence toggle that mean the clock
                             stopped, which also sets the window allowance (section 3.2.2)
PULSE_CYCLES     125         clk_sys cycles of a TRIG pulse (1 us)
===============  ==========  ===============================================================

The blocks and their clocks are listed in the following table.

===================  ===========  ==========================================================
Block                Clock        Function
===================  ===========  ==========================================================
capture              clk_pix      checks and packs the pixels, presence toggle, line watch
cdc_fifo 512 x 36    pix to sys   capture words
sensor_watchdog      clk_sys      loss detection and resynchronization (section 10)
trigger_gen          clk_sys      TRIG pins, trigger count, slot counter, latency window
frame_intake         clk_sys      tagging and word checks
frame_writer         clk_sys      slot table requests, SDRAM addresses
write_stage          clk_sys      two-burst staging, SDRAM capture client
slot_table           clk_sys      slot states, pairing, line guard, pair selection
replay_reader        clk_sys      SDRAM replay client, line buffer writes, line handshake
sram2p_1280x32       sys to core  ping-pong line buffer
replay_stream        clk_core     replay stream of section 5.1
===================  ===========  ==========================================================

3.1 Capture
-----------

The FPGA top level registers D, LV and FV in the I/O cells on PCLK, and the
capture (``capture``, one per eye) registers them once more next to its
checks, because the I/O cells sit at the edge of the device. The capture
therefore sees the pins two PCLK cycles late and glitch-free, and its words,
markers and events follow the pins by one cycle more than the I/O registers
alone would give. Its request synchronizer has three stages to match, so the
request keeps its timing against FV (section 10.4). A frame is the time FV
is high, and a pixel is valid in every cycle with both LV and FV high. The
capture checks every frame against the WIDTH and HEIGHT parameters, which
the ring, the replay and the core are built for. The GEOMETRY register of
each eye is read-only and shows the same two values. The checks are listed
in the following table.

==============================  ======================================================
Check                           Malformed when
==============================  ======================================================
line length                     LV falls, or FV falls inside a line, after a number of
                                pixels other than WIDTH
line too long                   LV is still high after WIDTH pixels
line count                      a line starts after HEIGHT lines, or FV falls after a
                                number of lines other than HEIGHT
FIFO full                       a word finds no room
==============================  ======================================================

A frame starts at the first FV rising edge after the capture has seen FV low
outside resynchronization (section 10.4). The capture then writes a start
marker, so that clk_sys can time the frame from FV rather than from its
first line. Pixels 4i to 4i+3 of a line form word i, pixel 4i in bits 7:0.
The words enter the FIFO in the format of the following table.

=======  ===========  ==================================================
Bits     Field        Meaning
=======  ===========  ==================================================
31:0     data         four pixels, or zero in a marker
32       frame_start  with marker, a start marker
33       line_end     last word of a line
34       marker       start or end marker, carries no pixels
35       bad          with an end marker, the frame is malformed
=======  ===========  ==================================================

Every start marker is followed by exactly one end marker, unless the FIFO is
flushed in between. A good frame gets its end marker when FV falls. A
malformed frame gets a bad end marker as soon as it is found, and the
capture ignores the rest of it until FV falls. The FIFO is written from a
register, which a word or marker finds free when it is empty or drains in
that cycle. The start marker is loaded in the cycle after FV is seen high.
If it finds no room, or the end marker of the frame before still waiting,
the frame is skipped as malformed and counts in OVERRUNS and BAD_FRAMES
without a marker. An end marker that finds no room waits for it, and a
pixel word that falls due while it waits, or finds no room itself, is lost
and makes its frame malformed. Lost pixel words count in OVERRUNS and
malformed frames in BAD_FRAMES. The status bit IN_FRAME is high from the
frame start to the end of a good frame or the discovery of a malformed one.

3.2 Trigger Generator
---------------------

One trigger generator (``trigger_gen``) in clk_sys serves both eyes. While
TRIGGER_ENABLE is set it raises ``trigger`` for one cycle every
TRIGGER_PERIOD cycles, counted from the enable or from the previous trigger.
No trigger is raised in the first CLOCK_TIMEOUT cycles after its reset, so
that the captures have been released first (section 10.4). A period that
ends within that time gives its trigger at its end.
Both TRIG outputs are registers that rise together three cycles after
``trigger`` and stay high for PULSE_CYCLES cycles. The pulse is formed in one
register and then passes two plain registers per pin, the last of them the
TRIG output, because the pins are on the far side of the device from the
generator.

At the end of the cycle of ``trigger``, the 32-bit trigger count and the slot
counter step by one, the slot counter from 2 back to 0. The count of a
trigger is the count after its step, so the first trigger after a clk_sys
reset has count 1 and slot 1. Counts are compared only by equality and by
serial-number arithmetic on 32 bits, so a preset shortly before 2^32 tests
the wrap.

The TRIGGER request of the slot table is raised at the edge that steps the
count and slot, so it is pending from the cycle after ``trigger``. The table
decides it only in a cycle that follows a cycle without a step or a preset,
because it compares the new count with last in a register. It therefore
waits at least one cycle, and nothing else is decided while it waits or in
its update cycle.
Counting the cycle of ``trigger`` as t, TRIGGER is decided in cycle t + 2,
or t + 3 when a preset is loaded in cycle t + 1. A start marker judged in
cycle t + 1 is handed to the writer at t + 2 at the earliest, so the first
START that carries the new count can be decided in cycle t + 4, after the
trigger.

3.2.1 Count Preset
~~~~~~~~~~~~~~~~~~

CONTROL.TRIGGER_PRESET loads TRIGGER_PRESET into the count without touching
the slot counter. The command shuts the open latency window at the end of
the cycle in which it arrives, without counting a missed window (section
10.1), and the load follows in the next cycle without a trigger. A trigger
in between keeps its own count step but opens no window. The preset takes
effect as follows, counting cycle p as the cycle of the load.

* The count holds the preset value P from cycle p + 1, and the next trigger
  has count P + 1.
* The PRESET request of the slot table is raised at the end of cycle p and
  is served like TRIGGER: with its priority, after a TRIGGER that waits with
  it, only in a cycle that follows a cycle without a step or a preset, and
  with nothing else decided while it waits or in its update cycle, so it is
  decided in cycle p + 2 at the earliest. Its effect on the table is given
  in section 3.6.1.
* Every frame start after the command is untagged until the next trigger.
* A tagged frame start that still waits at the head of the intake in cycle
  p is dropped and counted in UNTAGGED (section 3.3).
* A frame whose START the table has not taken by cycle p would be decided
  after the PRESET with a count that P replaced. Its writer drops it and
  counts it in DROPS (section 3.5). A frame whose START was taken earlier is
  made BAD by the PRESET, which counts it in DROPS.

So every frame tagged before the preset and not complete by its PRESET is
dropped and counted once, and the first pair to complete after the preset
is P + 1.

3.2.2 Latency Window
~~~~~~~~~~~~~~~~~~~~

The latency window of a trigger opens in the cycle after it, two cycles
before TRIG rises at the pins, and ends LATENCY_LIMIT plus A cycles after
TRIG rises (1,500,136 by default), so it lasts LATENCY_LIMIT + A + 2 cycles.
It closes early at the next trigger if TRIGGER_PERIOD is programmed below
that. The allowance A covers the path from the FV pin to the cycle in which
the intake judges the start marker, as derived in the following table for a
pixel clock period of N clk_sys cycles.

==================================  ==========================================  ==============
Step                                Delay                                       At most
==================================  ==========================================  ==============
I/O register of FV                  first PCLK edge after FV rises              N
capture input register              next PCLK edge                              N
start marker into the FIFO          the cycle after FV is seen high             N
FIFO write and pointer step         next PCLK edge                              N
pointer synchronizer                first clk_sys edge, one more for            3 cycles
                                    metastability, second stage
FIFO read and head register         show-ahead read, then the head              2 cycles
==================================  ==========================================  ==============

The judgement cycle therefore begins at most 4 x N + 5 cycles after FV
rises, and the window must end at least LATENCY_LIMIT + 4 x N + 6 cycles
after TRIG rises. The watchdog accepts a pixel clock only with a presence
toggle every CLOCK_TIMEOUT cycles, which is 256 PCLK cycles, so N is below
CLOCK_TIMEOUT / 256 (31.25 at 8,000). A is set to 4 x ceil(CLOCK_TIMEOUT /
256) + 8, which is 136 cycles (1.09 us) at full size and 40 in the short
frame of the testbench, with two cycles to spare. The window counter of
``trigger_gen`` starts at the opening, so it adds the two cycles by which
TRIG follows (``ALLOWANCE`` = A + 2). The cycle in which an
untagged marker then leaves the head (section 3.3) follows the judgement
and is not part of A. The bound that follows is given in the following
table.

========================================================  ==============
FV at the pin, after TRIG rises                           Frame start
========================================================  ==============
at most LATENCY_LIMIT cycles                              always tagged
between LATENCY_LIMIT and LATENCY_LIMIT + A cycles        may be tagged
more than LATENCY_LIMIT + A cycles                        never tagged
========================================================  ==============

The bound assumes that the capture FIFO holds no word of the frame before
when FV rises. Those words leave it within the longest SDRAM wait after FV
falls (section 3.11), well inside the frame blanking. The testbench of the
capture steps FV across the limit one PCLK cycle at a time at 80 MHz, and
measures at most 11 cycles from the FV pin to the judgement.

3.3 Frame Intake
----------------

The frame intake (``frame_intake``, one per eye, clk_sys) reads the capture
FIFO into a head register and hands whole frames to the frame writer. It
reads a word only while the head register is empty, which takes one word
every second cycle. A start marker is judged in its first cycle at the head
while the intake is idle, whatever the writer is doing. It is tagged when
the latency window is open and no other frame of that eye has been tagged
since the trigger, and it then carries the count and slot of the latest
trigger. Every other frame start is untagged. It counts in UNTAGGED in its
judgement cycle, leaves the head in the next cycle, and the frame is
dropped up to its end marker. A tagged start marker waits at the head until
the writer has finished the frame before, and a preset in that time drops
it as untagged (section 3.2.1). The verdict is registered, and no start
marker leaves the head in its judgement cycle, so the latency window never
reaches the head register within one cycle. The exception is a marker that
meets ``discard``, which is dropped at once like every other word in that
state.

The intake checks the word sequence against WIDTH and HEIGHT as well: every
line must have WIDTH/4 words with line_end on the last one, and the end
marker must follow line HEIGHT - 1. A tagged frame that fails is ended as
bad at once. A start marker that arrives inside a tagged frame ends that
frame as bad, and is judged as a new frame start in the next cycle.

While the watchdog's ``discard`` is high (section 10.4) every word is dropped
and a frame in progress is ended as bad. Frame starts dropped in that state
count as untagged.

3.4 Ring
--------

The SDRAM holds three pair slots at its bottom, and the trace ring of section
9 lies above them. Frame n of either eye is written to the slot that the slot
counter gave trigger n. Each eye of a slot has one MiB, and its lines are
packed at WIDTH bytes, so a line is WIDTH/128 bursts (10 at full size). The
addresses are given in the following table, as byte addresses and as the
burst address ``req_addr`` of the SDRAM client port.

===================  ======================================  ==========================================
Item                 Byte address                            req_addr
===================  ======================================  ==========================================
eye e of slot s      (2 x s + e) x 2^20                      (2 x s + e) x 2^13
line k               eye base + k x WIDTH                    eye base + k x WIDTH/128
burst b of a line    line base + 128 x b                     line base + b
===================  ======================================  ==========================================

A full-size frame takes 1,024,000 bytes of its 1,048,576, and the ring takes
6 MiB in all.

3.5 Frame Writer
----------------

The frame writer (``frame_writer``, one per eye, clk_sys) turns each tagged
frame into slot table requests and SDRAM bursts. It sends START with the
frame's count and slot and writes line 0 once START is granted. At the first
word of every later line k it holds the intake, sends GUARD for line k, and
takes the line's words once GUARD is granted. A denied frame is dropped, and
the writer discards its words up to the frame end without a further request.

The words go to the burst staging (``write_stage``), a 64 x 32 macro that
holds two bursts. Each complete burst is requested at once from the capture
port of its eye (client 0 or 1 of the SDRAM controller). Words 0 and 1 of a
burst are read from the macro before the request, and every wr_pop loads the
next word into the register that drives wr_data. One half fills while the
other is written, so the intake is held only when both wait for the SDRAM.

A good frame end is passed on as END_GOOD only once the staging is empty,
because the replay may read the pair as soon as its entries are COMPLETE. A
bad frame end, a loss or a FIFO flush ends a frame that has not been denied
with END_BAD, after any request in flight has been answered, and the partly
staged burst is discarded. A frame that is still open at the second trigger
after its own is ended with END_BAD as well, so the timing assumption of
section 3.6.1 holds whatever the sensor does.

A count preset in cycle p (section 3.2.1) drops the writer's frame when its
START has not been taken by then. A frame start that reaches the writer in
cycle p is dropped without a request. A START still waiting is sent on, and
once it is granted the writer ends the frame with END_BAD before writing a
word, so no entry is left WRITING with a replaced count. Either drop counts
in DROPS of the eye. A frame whose START was taken before cycle p is made
BAD by the PRESET, which counts it. Its next GUARD is denied without a
further count, and the writer then discards the rest of it.

.. include:: 03b-slot-table.rst

3.7 Replay Reader
-----------------

The replay reader (``replay_reader``, clk_sys) sends SELECT when it holds no
pair, the table has changed since its last select (a trigger or a good frame
end), and the line handshake is idle. It becomes idle once the clk_core side
has taken the last line of the pair before, which lets the next pair be
selected and its line 0 be read during the blank lines of the frame before.
The clk_core side starts the new frame as soon as its current one ends.

For each line it requests WIDTH/128 bursts of the left eye and then of the
right eye from its SDRAM port (client 2) and writes the words into the half
of the line buffer that the line goes to. The left words lie at word offset
0 and the right words at 320 of the half, and the halves start at words 0 and
640. When the last word of both eyes has returned it sends LINE_DONE and
offers the line to clk_core (section 3.8). It reads line k + 1 only once
that handshake is complete, because line k + 1 goes to the half of line
k - 1, which clk_core has left once it has taken line k.

The pair ends in one of the following ways, and RELEASE follows in each:

* clk_core takes the last line. PAIRS_REPLAYED counts the pair.
* clk_core refuses a line, after an underrun or a clk_core reset.
* No acknowledge comes within ``10 x LINE_CYCLES`` clk_sys cycles, or
  ``(BLANK_LINES + 4) x LINE_CYCLES x 5`` for line 0, which has to wait for
  the frame before to end. The request is withdrawn.

In the last two cases the pair is aborted, and PAIRS_PASSED counts it
together with the pairs skipped at a select. No SDRAM read is in flight
while a line is offered, so RELEASE always follows the end of the last line
read, as section 3.6.1 requires.

The clk_sys side does not see a clk_core reset. While clk_core is held in
reset, every pair that qualifies is taken as usual, its line 0 is never
acknowledged, and it is aborted by the line 0 timeout (37,000 clk_sys
cycles, 296 us, in the short frame). Each such pair becomes last, so the
first pair replayed after the release is at least two counts past the last
pair taken during the reset, and the release itself causes no select.

3.8 Line Handshake
------------------

Each replayed line crosses from clk_sys to clk_core as one four-phase level
handshake. The signals are listed in the following table. The bundled
signals are set at least one cycle before the level that they travel with
and held until the handshake has completed.

============  ==============  ==========================================================
Signal        Direction       Meaning
============  ==============  ==========================================================
line_req      to clk_core     level, a line is in the line buffer
line_first    to clk_core     bundled with line_req, the line is line 0 of a pair
line_half     to clk_core     bundled with line_req, buffer half that holds the line
line_count    to clk_core     bundled with line_req, trigger count of the pair
line_ack      to clk_sys      level, the line was taken or refused
line_refused  to clk_sys      bundled with line_ack, the line was refused
============  ==============  ==========================================================

The replay stream takes a line only at a line period boundary and acks it at
once. The reader writes a half only after the handshake of the line before
has completed, which means the core has started that line and has finished
reading the half now being filled. A refused line ends the pair on the
clk_sys side.

The request synchronizer in clk_core resets high and a request is taken only
after it has been seen low, so a request raised before a clk_core reset is
never taken after it. A withdrawn request is not raised again until the
acknowledge has been seen low.

3.9 Replay Stream
-----------------

The replay stream (``replay_stream``, clk_core) produces the stream of
section 5.1. A frame starts when line 0 of a pair is offered while no frame
is running. Its first in_line_start follows five cycles later, and more than
LINE_CYCLES cycles after the last in_line_start of the frame before. The
frame then runs for exactly HEIGHT + BLANK_LINES line periods of LINE_CYCLES
cycles, with in_line_start in cycle 0 of each, and then stops. No
in_line_start is sent between frames.

Active line k reads the half named with its request. Left word g and right
word g of the line buffer are read in cycles 5g - 4 and 5g - 3 of the line
period, counted from in_line_start, and pixel pair 4g + j leaves in cycle
5g + j. The read of line k + 1 starts four cycles before its period, and the
decision for it is taken five cycles before the end of period k. At that
point one of the following applies:

* Line k + 1 is blank. The period runs without a request.
* The request for line k + 1 is offered. It is acked, and the period reads
  its half.
* It is not offered, or line 0 of a new pair is offered. The frame is
  aborted. in_frame_abort pulses in the next cycle and no further line
  period starts. An underrun counts in UNDERRUNS, and every abort in ABORTS
  of the core registers.

A request offered while no frame is running and not for line 0 is refused.
That is how the clk_sys side learns of an abort.

3.10 Resets
-----------

A reset of one domain alone has the effects listed in the following table.
The slot table's own part is given in section 3.6.2.

==============  =========================================  ========================================================
Domain          Cleared by its reset                       Seen by the neighbours
==============  =========================================  ========================================================
clk_pix_l, _r   capture, presence divider, line watch,     clk_sys sees ``alive`` fall and flags a loss at once.
                FIFO write pointer                         The FIFO read side flushes. The writer ends the frame
                                                           in progress with END_BAD. Capture resumes at the first
                                                           frame start after a trigger that follows the reset.
clk_sys         trigger generator, watchdogs, intakes,     The FIFO write sides refuse words until the flush is
                writers, staging, slot table, reader       done, so the frame in progress is malformed. The
                                                           captures are resynchronized without a trigger. The
                                                           replay request falls, so clk_core aborts at its next
                                                           line. The first pair can be replayed a frame time
                                                           after the first trigger, long after clk_core has left
                                                           any half that it was reading.
clk_core        replay stream                              A line offered across the reset is never acked and is
                                                           withdrawn, and a later line other than line 0 is
                                                           refused. Either way the reader releases the pair. The
                                                           next line 0 is taken once its request has been seen
                                                           low.
==============  =========================================  ========================================================

3.11 Rates and Sizes
--------------------

The sizes and margins of the unit are derived in the following table at the
full-size figures.

==============================  ===============================================  ==================
Quantity                        Derivation                                       Value
==============================  ===============================================  ==================
capture words                   79.97 MHz / 4 pixels a word                      20.0 Mwords/s
intake reads                    125 MHz / 2                                      62.5 Mwords/s
capture FIFO filled during      worst SDRAM wait 1.4 us x 20.0 Mwords/s          28 of 512 words
the longest SDRAM wait
replay line read                20 bursts x 5 grants x 41 cycles x 8 ns          at most 32.8 us
replay line period              2,000 / 50 MHz                                   40 us
replay frame                    833 x 2,000                                      1,666,000 cycles
two trigger periods             2 / 60 Hz x 50 MHz                               1,666,667 cycles
line timeout of the reader      10 x 2,000 clk_sys cycles                        160 us, 4 lines
line 0 timeout of the reader    37 x 2,000 x 5 clk_sys cycles                    2.96 ms, 74 lines
line buffer                     2 halves x 2 eyes x 320 words of 32 bits         1,280 x 32, 3 EBR
block RAM of the unit           2 FIFOs + 2 staging macros + 1 line buffer       7 EBR
==============================  ===============================================  ==================

The replay reads a line in at most 32.8 us of the 40 us that the core takes
for the line before, so a line is late only when the SDRAM is slower than
its worst grant sequence. The replay frame is 667 cycles (13.3 us) shorter
than two trigger periods, and the next frame starts when its pair is
complete. The replay therefore follows the pairs without drift, and the
line guard gives the reader at least 6 ms over the writer at the default
latency limit (section 3.6.1).

A replay that falls behind catches up by 13.3 us a pair. While it is more
than about 6 ms late, the writer of the frame three counts ahead of the pair
being read meets the guard, so that frame is dropped and counted, and the
replay takes the pair one count older, which keeps it at every second pair.

3.12 Ports
----------

The ports in the pixel domains are listed in the following table, for the
left eye. The right eye has the same ports with ``_r``. The status and event
outputs leave the capture from registers, one PCLK cycle after the cycle
that sets them.

==================  =====  ======  ==========================================================
Port                Dir    Width   Meaning
==================  =====  ======  ==========================================================
clk_pix_l           in     1       left PCLK
pix_l_rst_n         in     1       reset of the left pixel domain
pix_l_d             in     8       D, registered in the I/O cells
pix_l_lv, pix_l_fv  in     1       LV and FV, registered in the I/O cells
cfg_width_l         in     11      not used, GEOMETRY is read-only
cfg_height_l        in     10      not used, GEOMETRY is read-only
pix_in_frame_l      out    1       STATUS.IN_FRAME
pix_resync_l        out    1       STATUS.RESYNC
pix_evt_frame_l     out    1       one cycle per frame start seen, FRAMES
pix_evt_bad_l       out    1       one cycle per malformed frame, BAD_FRAMES, STICKY.BAD_FRAME
pix_evt_overrun_l   out    1       one cycle per lost word, OVERRUNS, STICKY.OVERRUN
==================  =====  ======  ==========================================================

The ports in clk_sys are listed in the following table. Each ``evt_`` port is
a one-cycle pulse that feeds the counter and sticky flag of the system
registers named.

====================  =====  ========  ==============================================================
Port                  Dir    Width     Meaning
====================  =====  ========  ==============================================================
clk_sys, sys_rst_n    in     1         system clock and its reset
trig_l, trig_r        out    1         TRIG pins, to the output registers of the I/O ring
cfg_trigger_*         in               TRIGGER_PERIOD, LATENCY_LIMIT, TRIGGER_ENABLE, TRIGGER_PRESET
cmd_trigger_preset    in     1         CONTROL.TRIGGER_PRESET
trigger               out    1         one cycle per trigger, for the status packets
trigger_count         out    32        TRIGGER_COUNT, stepped at the end of the cycle of trigger
sensor_lost_l, _r     out    1         STATUS.SENSOR_LOST_L, _R
evt_frame_l, _r       out    1         END_GOOD written, FRAMES_L, _R
evt_drop_l, _r        out    1         frame dropped by the guard or a preset, DROPS_L, _R, STICKY.DROP
evt_untagged_l, _r    out    1         untagged or preset frame start, UNTAGGED_L, _R, STICKY.UNTAGGED
evt_loss_l, _r        out    1         loss, LOSSES_L, _R, STICKY.LOSS
evt_unpaired_l, _r    out    1         COMPLETE entry retired by a trigger without its pair, UNPAIRED_L, _R
evt_pair_replayed     out    1         pair replayed to its last line, PAIRS_REPLAYED
evt_pair_passed       out    1         pair skipped at a select or aborted, PAIRS_PASSED
req_valid             out    3         SDRAM requests of clients 0, 1 and 2
req_ready             in     3         request taken
req_write             out    3         1, 1 and 0
req_addr              out    3 x 19    burst addresses
wr_pop                in     2         write word taken, clients 0 and 1
wr_data               out    2 x 32    write words of clients 0 and 1
rd_valid              in     1         read word of client 2
rd_data               in     32        read word
====================  =====  ========  ==============================================================

The ports in clk_core are listed in the following table.

==================  =====  ======  ==========================================================
Port                Dir    Width   Meaning
==================  =====  ======  ==========================================================
clk_core            in     1       core clock
core_rst_n          in     1       reset of clk_core
in_*                out            replay stream of section 5.1
core_busy           out    1       a frame is running, STATUS.BUSY of the core registers
last_frame_count    out    32      count of the last frame started, LAST_FRAME
evt_underrun        out    1       one cycle per underrun, UNDERRUNS, STICKY.UNDERRUN
evt_abort           out    1       one cycle per aborted frame, ABORTS, STICKY.ABORT
==================  =====  ======  ==========================================================
