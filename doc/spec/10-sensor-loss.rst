.. ===========================================================================
.. 10-sensor-loss.rst : sensor loss detection and recovery
.. ===========================================================================

10 Sensor Loss and Errors
=========================

Each eye has a watchdog (``sensor_watchdog``) in clk_sys. It watches the
pixel clock through a presence toggle, and the cable through the tagged
frame starts of the frame intake and a line watch in the capture. A loss is
flagged once per outage. The capture is then resynchronized through a level
handshake and the frame writer discards the frame in progress, while the
other eye, the replay, the core and the link run on. The watchdog never
resets a pixel domain.

10.1 Detection
--------------

The capture toggles ``presence`` every 256 PCLK cycles. The presence divider
and the capture FIFO's write pointer are cleared only by the pixel domain's
own reset, which comes from power-on and from its bit of SYS_RESET. The pixel
domain also drives ``alive``, a flop that its reset clears, and ``stalled``,
which the capture raises when the lines of a frame stop. A loss is declared
on any of the conditions in the following table.

==========  ======================================================================  =============
Loss        Condition                                                               Checked
==========  ======================================================================  =============
clock       no presence toggle for ``CLOCK_TIMEOUT`` clk_sys cycles (8,000,         always
            64 us), or the pixel domain has gone into reset
frame       no tagged frame start before the latency window of a trigger closes,    clock present
            unless the trigger released the resynchronization of a loss
            (section 10.4) or a count preset shut the window first
line        ``stalled``: no LV rising edge for ``LINE_TIMEOUT`` PCLK cycles         clock present
            (6,400, four line times) between a frame start and line HEIGHT - 1
==========  ======================================================================  =============

The frame and line checks are the cable checks. The capture expects lines
from a frame start until it has counted HEIGHT lines, whatever FV
does, so a cable pulled mid-frame is found by the line check although FV
falls with it. The line check counts PCLK cycles, so its bound is four line
times at any pixel clock. A frame start that misses the window (section 3.2.2)
does not satisfy the frame check, so a sensor that does not follow its
trigger is reported lost, and its late frame starts are counted as untagged.

A pixel domain that has not left reset since clk_sys did is only timed, so
the order in which the domains leave power-on reset raises no loss. A sensor
without a clock at power-on is flagged 64 us after clk_sys leaves reset.

10.2 Detection Bounds
---------------------

The bounds at the full-size figures (79.97 MHz PCLK, 1,600 PCLK cycles a
line, 800 active lines, 16.667 ms trigger period, latency limit L_lim,
trigger-to-FV latency L, window allowance A of section 3.2.2) are derived in
the following table.

=============================  =================================================  ===============
Bound                          Derivation                                         Value
=============================  =================================================  ===============
presence toggle period         256 / 79.97 MHz                                    3.20 us
slowest clock seen present     256 cycles in 64 us                                4.0 MHz
clock loss flagged             last toggle 3.20 us + 64.0 us + 4 clk_sys cycles   at most 67.3 us
line loss flagged              6,400 / 79.97 MHz + 5 clk_sys cycles after the     at most 80.1 us
                               last line start
loss in blanking flagged       16.667 - 16.0 ms + L_lim + A - L after the last    at most 12.7 ms
                               line
same, at the largest limit     0.667 ms + 15.6 ms + 1.09 us                       at most 16.3 ms
=============================  =================================================  ===============

A good frame starts a line every 1,600 PCLK cycles, so it never trips the
line check. The sensor must raise LV for its first line within four line
times of FV.

A cable pulled in blanking after frame n is flagged when the window of
trigger n+1 closes. The last line of frame n is seen at t_n + L + 16.0 ms and
that window closes at t_n + 16.667 ms + L_lim + A. The 15.6 ms ceiling of
LATENCY_LIMIT keeps this within one frame time (16.667 ms) for any latency.
A cable pulled before the frame start is flagged when that window closes, at
most L_lim + A after TRIG rises. This holds after a clk_sys reset as well,
because the window of the first trigger after the reset is checked (section
10.4). A cable pulled between the reset and that trigger is flagged when its
window closes, 12.0 ms after the trigger at the reset value of LATENCY_LIMIT.

10.3 Reaction
-------------

A loss of an eye that is not already lost does the following in the same
clk_sys cycle:

* ``sensor_lost`` (STATUS.SENSOR_LOST_L or _R) rises and stays high until the
  eye delivers a tagged frame start again.
* ``evt_loss`` pulses once. It sets STICKY.LOSS and counts in LOSSES, and the
  sticky flag makes the output bridge send a status packet at once
  (section 8).
* ``abandon`` pulses. The frame intake ends the frame in progress and the
  writer sends END_BAD, so its slot entry becomes BAD and its pair is never
  formed (section 3.5).
* ``discard`` rises, and the resynchronization request of section 10.4
  starts.

Further loss conditions during the same outage are not events. A clock that
stops again during the outage starts the resynchronization again, because
words of a frame cut by the stop may follow when it returns.

10.4 Resynchronization and Recovery
-----------------------------------

The request ``resync_req`` and the acknowledge ``resync_ack`` form a
four-phase level handshake between clk_sys and the pixel domain. The steps
are listed below.

1. The watchdog raises the request once it sees the acknowledge low.
2. The capture sees the request through a synchronizer. It ends a frame in
   progress with a bad end marker, ignores its input and raises the
   acknowledge, which is the synchronized request itself.
3. After a loss, the watchdog drops the request at the first trigger at
   which the clock is present and the acknowledge is seen high. After a
   clk_sys reset it drops the request as soon as the clock is present and
   the acknowledge is seen high, without a trigger. The frame intake stops
   discarding in the same cycle.
4. The capture sees the request low, waits for FV low, and takes the next FV
   rising edge as a frame start.

While ``discard`` is high the frame intake drops every FIFO word, so words
written before the loss, and words written while the request was still on
its way, never reach the SDRAM. After a loss, the first frame that the
intake takes is the first frame start that follows the releasing trigger, and
it is tagged with that trigger's count like any other. The request falls one
clk_sys cycle before TRIG rises, and the capture sees it low at the second,
or after metastability the third, PCLK edge after that, where it samples FV
for step 4. A frame whose FV rises less than one PCLK cycle minus 8 ns after
TRIG is therefore always lost, and one whose FV rises more than three PCLK
cycles minus 8 ns after TRIG (29.5 ns at 80 MHz) is always taken. Between
the two the outcome depends on the phase of PCLK. The frame check skips the
window of a trigger that releases the resynchronization of a loss, or a
sensor that lost that frame would be flagged lost again and lose the next
frame as well. Pairing resumes on its own when both eyes carry the same
count again.

The request synchronizer in the pixel domain resets high, so a capture
leaving its own reset waits for a release. The watchdog's ``discard`` is high
after a clk_sys reset. The handshake that follows the reset takes at most
four PCLK edges for the acknowledge to fall, four for it to rise and ten
clk_sys cycles in the synchronizers and registers, which is 2.1 us at the
slowest clock seen present (4.0 MHz). At power-on the pixel domains leave
reset 0.48 us after clk_sys (section 2.2.2). The trigger generator raises no
trigger in the first CLOCK_TIMEOUT cycles (64 us) after a clk_sys reset
(section 3.2), so at the first trigger each eye has been released, or has
been flagged lost through the clock check. The window of that trigger is
checked in either case, and the sensor's frame is taken whatever its
latency. Frame starts before the first trigger are untagged.

10.5 Resets
-----------

A reset of one pixel domain clears its capture, presence divider and
registers, and the write side of its capture FIFO, which the read side then
flushes (section 2.6). clk_sys sees ``alive`` fall within three cycles and
treats it as a clock loss: the loss is flagged, the frame in progress is
abandoned, and capture resumes after the first trigger that follows the
reset's end. Words read from the FIFO between the reset and the flush are
discarded. The other eye, the core and the link are not affected.

A clk_sys reset clears the watchdogs. ``sensor_lost`` is low after it, and
each eye is resynchronized without a trigger, as after power-on, which drops
at most the frame in progress. Every source of a clk_sys reset (power-on,
PLL lock, board_rst_n and SYS_RESET bit 1) has the same effect.

10.6 Errors
-----------

Errors that do not lose the sensor are counted where they are found, as the
following table shows. Every such frame is kept out of the ring.

=================================  ==============  =====================================
Error                              Domain          Counted in
=================================  ==============  =====================================
malformed frame (line length,      pixel           BAD_FRAMES, STICKY.BAD_FRAME
line count, lost word)
capture FIFO full                  pixel           OVERRUNS (words), STICKY.OVERRUN
frame start outside the window     clk_sys         UNTAGGED_L or _R, STICKY.UNTAGGED
frame dropped by the line guard    clk_sys         DROPS_L or _R, STICKY.DROP
=================================  ==============  =====================================
