.. ===========================================================================
.. 03b-slot-table.rst : slot table protocol, state machine and models
.. ===========================================================================

3.6 Slot Table Protocol
-----------------------

The slot table in clk_sys records what each of the three pair slots holds,
pairs the two eyes by trigger count, and orders the frame writers and the
replay over the slots. It has four clients, all in clk_sys: the trigger
generator, the frame writer of each eye, and the clk_sys side of the replay.
Every client talks to the table through requests, and the table answers the
ones that need an answer.

3.6.1 Fields and Operations
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fields of the table are listed in the following table.

===============  =====  ========  =========================================================
Field            Width  Reset     Meaning
===============  =====  ========  =========================================================
state[s][e]      2      FREE      entry of slot s and eye e, FREE (0), WRITING (1),
                                  COMPLETE (2) or BAD (3)
count[s][e]      32               trigger count of the frame in the entry, unused when FREE
replay_active    1      0         the replay holds a pair
replay_slot      2                slot of that pair
replay_lines     10               lines of the pair that the replay has read, both eyes
last             32               count of the last pair that the replay took
last_valid       1      0         last is in use
===============  =====  ========  =========================================================

The trigger count and the slot counter stay in the trigger generator
(section 3.2). The operations of the table are listed in the following
table, with the fields that each request carries. A request whose condition
does not hold is never issued by a correct client, and the RTL asserts every
condition in simulation.

===========  ===================  ==========================  =======================================  ============
Request      Client, carries      Condition                   Effect                                   Answer
===========  ===================  ==========================  =======================================  ============
TRIGGER      trigger generator,   none                        the entries of slot s that are COMPLETE  none
             new count n and                                  or BAD become FREE, and last_valid is
             slot s                                           cleared if (n - last) mod 2^32 >= 4
START        frame writer e,      entry (s, e) not WRITING    entry (s, e) becomes WRITING with count  line 0
             tag n and s                                      n, then line 0 is guarded as in GUARD    granted or
                                                                                                       denied
GUARD        frame writer e,      entry (s, e) WRITING with   line k of slot s is denied when          line k
             line k >= 1          count n                     replay_active, replay_slot = s and       granted or
                                                              replay_lines <= k, and the entry then    denied
                                                              becomes BAD
END_GOOD     frame writer e       entry (s, e) WRITING with   the entry becomes COMPLETE               none
                                  count n
END_BAD      frame writer e       entry (s, e) WRITING with   the entry becomes BAD                    none
                                  count n
SELECT       replay               replay_active = 0           the pair of the selection rule is taken  slot and
                                                              with replay_active = 1, replay_slot,     count, or
                                                              replay_lines = 0, last = its count and   none
                                                              last_valid = 1
LINE_DONE    replay, line k       replay_active,              replay_lines becomes k + 1               none
                                  replay_lines = k
RELEASE      replay               replay_active               replay_active becomes 0                  none
===========  ===================  ==========================  =======================================  ============

A frame writer sends START when the frame intake hands it a tagged frame,
and waits for the answer before it writes line 0. Before every later line k
it sends GUARD, which also reports line k - 1 as written, and waits again.
After the last line it sends END_GOOD if the end marker is good. A bad end
marker, a loss or a capture FIFO flush during a frame that has not been
denied sends END_BAD. A denied frame is dropped. Its entry is already BAD,
so the writer discards the rest of it up to the end marker without a
further request.

The replay sends SELECT when it is idle and the clk_core side can take a new
frame. After a pair is taken it reads line k of both eyes into the line
buffer and sends LINE_DONE when the last word of both has returned from the
SDRAM. It sends RELEASE when the frame is done, at the earliest once its
last line has been read, or when the frame is aborted on the clk_core side
and its line read in flight has ended.

Per-line guard. Line k of slot s is written only if the replay does not hold
slot s, or has already read line k. The replay reads only lines at or above
replay_lines, which grows while it holds the slot, so a writer in the same
slot stays at least one line behind the reader, and no line is read while it
is written. The reader needs no guard of its own. It takes only a pair
whose entries are COMPLETE, and a writer starts in a slot only after the
trigger that retires it, so no frame is being written in a slot when the
reader takes it.

Selection rule. A slot qualifies when both of its entries are COMPLETE with
the same count n and last_valid is 0 or (n - last) mod 2^32 is in
[2, 2^31). Of the qualifying slots the one with the newest count is taken,
count a being newer than b when (a - b) mod 2^32 is in [1, 2^31). So every
second pair is replayed, and a dropped pair is replaced by the next complete
one. The select sets last at once, so a pair that is aborted later is not
taken again.

Trigger. The request of trigger n retires slot s of n, which held n - 3, and
drops last when the new count is four or more past it. A frame ends before
the second trigger after its own, because it starts at most 15.6 ms after
its trigger, lasts 16.0 ms, and is cut within 80 us by a loss, while two
trigger periods last 33.3 ms. Every configuration, the reduced ones of the
testbench included, must keep the latency limit plus the frame time below
two trigger periods. Entry (s, e) is then never WRITING when trigger n
reaches it, and every COMPLETE entry holds n, n - 1 or n - 2.
Once n - last >= 4, every held count is at least last + 2, so last no longer
changes a selection, and dropping it keeps every serial comparison of last
below 2^31 however long the replay stalls. The TRIGGER request must be
decided before any START that carries count n (section 3.6.3).

3.6.2 Resets, Drops and Counters
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The effect of each domain reset on the table is given in the following
table.

==============  ============================  ==============================================
Reset           Table                         Clients and neighbours
==============  ============================  ==============================================
clk_sys         every entry FREE, replay      every client restarts and the pairs in the
                idle, last_valid 0            SDRAM are forgotten. The clk_core side aborts
                                              the frame in progress (section 3.8), the
                                              capture FIFOs are flushed, and the first
                                              trigger after the reset has count 1.
pixel of eye e  unchanged                     the frame writer of that eye ends a tagged
                                              frame in progress with END_BAD, as for a loss.
                                              The other eye and the replay run on.
clk_core        unchanged                     the replay sees the refused line, lets its
                                              line read end and sends RELEASE. last keeps
                                              the aborted count, so the next pair taken is
                                              at least two counts later.
==============  ============================  ==============================================

A frame is lost before it reaches the table when it is untagged, counted in
UNTAGGED (section 3.3), and its pair then never completes. The table counts
the drops that it causes or sees in the counters of the following table,
which are read through the register file.

===================  ===============================================================
Counter              Counts
===================  ===============================================================
GUARD_DROPS_LEFT     left frames denied by the guard
GUARD_DROPS_RIGHT    right frames denied by the guard
UNPAIRED_LEFT        COMPLETE left entries retired by a trigger while the right entry
                     of the slot was not COMPLETE with the same count
UNPAIRED_RIGHT       the same for right entries
SKIPPED_PAIRS        qualifying pairs passed over at a select for a newer one
===================  ===============================================================

Bad frames, underruns and aborts are counted where they are found (sections
3.1, 3.9 and 10). A pair of an odd count that is retired without being
replayed is the normal case and is not counted.

3.6.3 State Machine
~~~~~~~~~~~~~~~~~~~

The table is a clk_sys state machine with two stages. In the decide cycle
the arbiter takes one request, the fields are read, and the outcome is
computed and registered. In the update cycle the fields are written at the
end of the cycle and the answer is registered for the client, which sees it
in the next cycle. The next request is decided in the update cycle of the
one before, so the table takes one request per cycle, and a request decided
in that cycle reads the fields before the write.

The arbiter serves the trigger generator first, then the replay, then the
left and the right frame writer. A TRIGGER request is decided only in a
cycle in which the update stage is empty, and no other request is decided
while it waits, so it waits one cycle at most. There is no other stall and
no bypass. Each client holds one request until it is decided, and a client
that expects an answer waits for it before its next request. The trigger
generator raises TRIGGER in the cycle in which the count steps, so the
priority decides it before any START that carries the new count.

The wait is needed because TRIGGER reads last, which a SELECT in the update
stage may be about to write. Every other request that reads the fields
early is safe. A SELECT or GUARD that reads the replay fields before a
LINE_DONE or RELEASE is written sees fewer lines read, or the replay still
active, and can only deny more. A SELECT never meets a START on a COMPLETE
entry, because the slot of a START was retired by its trigger. The writes of
START, GUARD, END_GOOD and END_BAD touch only the entry of their own writer.

3.6.4 Protocol Models
~~~~~~~~~~~~~~~~~~~~~

The protocol was model-checked in Murphi before the RTL was written. Two
models in ``formal/`` are run by ``formal/run_model.py`` under ``make
model``. ``slot_messages.m`` takes every request as one atomic step of the
table and lets the clients interleave freely. A request that waits for the
table is the same as one sent later, because no client acts on the table
while its request waits. ``slot_pipeline.m`` runs the
state machine of section 3.6.3 cycle by cycle, with all its fields, the
update stage register, the arbiter and the trigger wait, with client inputs
taken at every clock edge. Both use three slots, two eyes, trigger counts
modulo 8 with a serial limit of 4, and three lines a frame in the message
model and two in the pipeline model, the smallest size at which a writer
and the replay meet inside a frame. They include guard drops, bad frame
ends, replay aborts and clk_sys resets at any point. The properties are
checked as given in the following table.

=============  =========================================================================
Property       Check
=============  =========================================================================
ownership      no line is written while the replay has still to read it or reads it,
               and no line is read while it is written
data           every line read holds the count of the pair, in both eyes
pairing        a pair is taken only from two good frames of its count, every line
               present, so a dropped frame drops its pair
order          every pair taken is at least two triggers after the one before, counted
               in trigger periods without wrap, and the selection equals the rule of
               section 3.6.1 restated in those terms
messages       every request finds the table in a state that expects it
progress       from every state, once faults stop and both eyes deliver good frames,
               the replay can take a new pair, and no state is a deadlock
=============  =========================================================================

The models leave out the following, each for the reason given.

* Counts are stored relative to the latest trigger. The design uses only
  differences and equality of counts, so this covers every absolute count,
  the wrap included.
* A BAD entry is kept as FREE, since no decision tells them apart, and the
  counters are not modelled.
* A sensor loss, a malformed frame and a pixel domain reset are one bad
  frame end. An underrun and a clk_core reset are one abort. The line buffer
  and the clk_core handshake are reduced to frame done and abort.
* Untagged frames never reach the table, and the count preset is not
  modelled. A preset moves the count away from last, so the trigger after a
  preset drops last unless the new count lies within four of it.
* In the message model the good frame end is taken with the last line, which
  the table cannot tell apart.
* Both models assume the timing of section 3.6.1, that a frame ends before the
  second trigger after its own.
* The pipeline run that checks progress leaves out bad frame ends and
  frames that run past the next trigger, to finish within five minutes. A
  second pipeline run keeps both and checks everything but progress.

The results are listed in the following table.

==========================  ==========================  ========  =======  =========
Run                         Configuration               States    Time     Result
==========================  ==========================  ========  =======  =========
model-slot-table            message model, 3 lines      178,274   35 s     no error
model-slot-pipeline         no overlap, no bad ends     470,484   211 s    no error
model-slot-pipeline-full    everything but progress     734,384   184 s    no error
==========================  ==========================  ========  =======  =========

The times are for one verifier thread, with two runs at a time. Each model
was shown to fail on planted bugs, which ``make model`` plants again on every
run. They are listed in the following table.

==========================  ========  ==============================================
Planted bug                 Model     Found as
==========================  ========  ==============================================
no line guard               both      line overwritten before the replay read it
last never dropped          message   select differs from the selection rule
frame done never taken      message   progress violated
writer stuck in a line      message   deadlock
no trigger wait             pipeline  select differs from the selection rule
abort without drain         pipeline  line read after the replay let go of the slot
==========================  ========  ==============================================

The following had to be decided, and each point is part of the protocol.

* The trigger is one table operation that retires the slot of the new count
  and drops an old last together, found as counterexample 1 below.
* Entries are retired at the trigger rather than at the next frame start.
  An entry left by an eye that is lost for long would otherwise stay, and
  after a wrap of the count it could pair with a new frame of the other eye.
* last is dropped four counts on, which is derived in section 3.6.1.
* The select sets last, so an aborted pair is not retried and the cadence of
  every second pair is kept.
* The frame start asks for line 0, and a guard request reports the line
  before it as written, so "line written" needs no request of its own.
* An aborted replay lets its line read in flight end before it releases the
  slot, or a writer could be granted that line while it is read.
* Only the trigger waits in the state machine, for the reasons of section
  3.6.3.

Counterexample 1, message model. The trigger was a separate request taken
later than the count step, and last was ignored at a select once four counts
old. Pair 1 was taken, triggers 4 and 5 followed, and the request of trigger
5, which frees slot 2, was still waiting when the replay went idle. The
select ignored last and took pair 2 from slot 2, one count after pair 1. The
trigger operation of section 3.6.1 removed it.

Counterexample 2, pipeline model without the trigger wait. The replay took
pair n, with last at n - 2, in the cycle before trigger n + 2 was decided.
The trigger read last as n - 2, found it four counts back, and cleared
last_valid one cycle after the select had written n. A clk_core reset then
aborted pair n, and the next select, with no last, took pair n a second
time. The trigger wait of section 3.6.3 removed it.

3.6.5 Tests From the Models
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each counterexample and each planted bug becomes a test of the top-level
testbench, listed below with what it must show.

* ``tb_top_trigger_retire``: the replay is kept idle until the count is
  four past last while the pair one count after last is complete, and is
  released in the cycle of the trigger that retires that pair's slot. The
  pair one count after last is never replayed.
* ``tb_top_trigger_after_select``: a select is decided in the cycle before a
  trigger four counts past the previous last, and clk_core is reset during
  line 0 of the pair taken. That pair is not started again, and the next
  pair is two counts after it.
* ``tb_top_guard_drop``: the replay is held back so that frame n + 3 reaches
  a line of its slot that pair n has not read. The writer drops the frame,
  GUARD_DROPS of its eye counts it, pair n is replayed intact, and pair
  n + 3 is never replayed.
* ``tb_top_abort_mid_read``: clk_core is reset while a line read is in the
  SDRAM, with the next frame of that slot waiting for the same line. The
  line is written only after the read has ended and the slot is released.
* ``tb_top_last_aging``: after a pair is replayed, the count is preset to
  2^31 past it. The first complete pair after the preset is replayed.
