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
replay takes every second complete pair and feeds it line by line through a
ping-pong line buffer to clk_core, where it is played to the core with the
line and frame blanking of the sensors.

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
                             stopped
PULSE_CYCLES     125         clk_sys cycles of a TRIG pulse (1 us)
===============  ==========  ===============================================================

3.1 Capture
-----------

The FPGA top level registers D, LV and FV in the I/O cells on PCLK, so the
capture (``capture``, one per eye) sees them one cycle late and glitch-free.
A frame is the time FV is high, and a pixel is valid in every cycle with both
LV and FV high. The capture checks every frame against the GEOMETRY register
of its eye (section 3.6 of the interface document). The checks are listed in
the following table.

==============================  ======================================================
Check                           Malformed when
==============================  ======================================================
line length                     LV falls, or FV falls inside a line, after a number of
                                pixels other than WIDTH
line too long                   LV is still high after WIDTH pixels
line count                      a line starts after HEIGHT lines, or FV falls after a
                                number of lines other than HEIGHT
FIFO full                       a word cannot be written
==============================  ======================================================

A frame starts at the first FV rising edge after the capture has seen FV low
outside resynchronization (section 10.4). Pixels 4i to 4i+3 of a line form
word i, pixel 4i in bits 7:0. The words enter the FIFO in the format of the
following table.

=======  ===========  ==================================================
Bits     Field        Meaning
=======  ===========  ==================================================
31:0     data         four pixels, or zero in an end marker
32       frame_start  first word of the frame
33       line_end     last word of a line
34       frame_end    end marker, carries no pixels
35       bad          with frame_end, the frame is malformed
=======  ===========  ==================================================

Every frame start is followed by exactly one end marker, unless the FIFO is
flushed in between. A good frame gets its marker when FV falls. A malformed
frame gets a bad marker as soon as it is found, and the capture ignores the
rest of it until FV falls. A marker that meets a full FIFO waits for room,
and a pixel word that falls due while it waits is lost, which makes that
frame malformed too. Lost pixel words count in OVERRUNS and malformed frames
in BAD_FRAMES. The status bit IN_FRAME is high from the frame start to the
end of a good frame or the discovery of a malformed one.

3.2 Trigger Generator
---------------------

One trigger generator (``trigger_gen``) in clk_sys serves both eyes. While
TRIGGER_ENABLE is set it raises ``trigger`` for one cycle every
TRIGGER_PERIOD cycles, counted from the enable or from the previous trigger.
Both TRIG outputs are registers that rise together in the cycle after
``trigger`` and stay high for PULSE_CYCLES cycles.

In the cycle after a trigger, the 32-bit trigger count and the slot counter
step by one, the slot counter from 2 back to 0. The count of a trigger is the
count after its step, so the first trigger after a clk_sys reset has count 1
and slot 1. CONTROL.TRIGGER_PRESET loads TRIGGER_PRESET into the count
without touching the slot counter, and wins over a trigger in the same cycle.
Counts are compared only by equality and by serial-number arithmetic on 32
bits, so a preset shortly before 2^32 tests the wrap.

The latency window of a trigger opens in the cycle after it and lasts
LATENCY_LIMIT cycles (1,500,000, 12 ms by default). It closes early at the
next trigger if TRIGGER_PERIOD is programmed below the limit.

3.3 Frame Intake
----------------

The frame intake (``frame_intake``, one per eye, clk_sys) reads the capture
FIFO and hands whole frames to the frame writer. A frame start is tagged
when its first word is read while the latency window is open and no other
frame of that eye has been tagged since the trigger. It then carries the
count and slot of the latest trigger. Every other frame start is untagged.
It counts in UNTAGGED, and the frame is dropped up to its end marker.

The intake checks the word sequence against WIDTH and HEIGHT as well: every
line must have WIDTH/4 words with line_end on the last one, and the end
marker must follow line HEIGHT - 1. A tagged frame that fails is ended as
bad at once. A frame start that arrives inside a tagged frame ends that frame
as bad, and is taken as a new frame start in the next cycle.

While the watchdog's ``discard`` is high (section 10.4) every word is dropped,
and a frame in progress is ended as bad. Frame starts dropped in that state
count as untagged.

The window is judged when the first word of the frame is read from the FIFO.
That word follows the FV rising edge by the FIFO latency and any wait of the
frame writer, a few microseconds at most, which the limit is not corrected
for.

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

The frame writer (``frame_writer``, one per eye, clk_sys) takes the words of
tagged frames from the intake, stages them in a 64 x 32 macro that holds two
bursts, and writes each burst as soon as it is complete. The capture port of
its eye is client 0 (left) or 1 (right) of the SDRAM controller. Word 0 of a
staged burst is read from the macro before the request, and every wr_pop
reads the next one, so wr_data always shows the word that the next pop takes.
One half of the macro fills while the other is written, so the intake is
held only when both halves wait for the SDRAM.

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

The replay output side takes a line only at a line period boundary and acks
it at once. The side that fills the buffer writes a half only after the
handshake of the line before has completed, which means the core has
started that line and has finished reading the half now being filled. A
refused line ends the pair on the clk_sys side.

The request synchronizer in clk_core resets high and a request is taken only
after it has been seen low, so a request raised before a clk_core reset is
never taken after it. The clk_sys side withdraws a request that has not been
acked after ``8 x LINE_CYCLES`` clk_sys cycles (about 3.2 line periods), and
waits for the acknowledge to be low before it raises the next one.

3.9 Replay Stream
-----------------

The replay output side (``replay_stream``, clk_core) produces the stream of
section 5.1. A frame starts when line 0 of a pair is offered while no frame
is running and at least LINE_CYCLES cycles have passed since the last
in_line_start. The frame then runs for exactly HEIGHT + BLANK_LINES line
periods of LINE_CYCLES cycles, with in_line_start in cycle 0 of each, and
then stops. No in_line_start is sent between frames.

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

The outputs of the unit that feed the core registers are listed in the
following table.

================  =====  ======  =============================================================
Port              Dir    Width   Meaning
================  =====  ======  =============================================================
busy              out    1       a frame is running, core_busy
last_frame_count  out    32      trigger count of the last frame started
evt_underrun      out    1       one cycle, a line was not ready at its period
evt_abort         out    1       one cycle, with every in_frame_abort
================  =====  ======  =============================================================
