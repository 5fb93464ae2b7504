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
PRESET       trigger generator    none                        every COMPLETE or BAD entry becomes      none
                                                              FREE, every WRITING entry is marked
                                                              dropped and becomes BAD at its writer's
                                                              next request, and last_valid is cleared
START        frame writer e,      entry (s, e) not WRITING    entry (s, e) becomes WRITING with count  line 0
             tag n and s                                      n, then line 0 is guarded as in GUARD    granted or
                                                                                                       denied
GUARD        frame writer e,      entry (s, e) WRITING with   line k of slot s is denied when the      line k
             line k >= 1          count n, or BAD after a     entry is BAD, or when replay_active,     granted or
                                  PRESET                      replay_slot = s and replay_lines <= k,   denied
                                                              and the entry then becomes BAD
END_GOOD     frame writer e       as GUARD                    a WRITING entry becomes COMPLETE, and a  none
                                                              BAD one stays BAD
END_BAD      frame writer e       as GUARD                    the entry becomes BAD                    none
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

Preset. CONTROL.TRIGGER_PRESET loads the count (section 3.2), and the
trigger generator then sends PRESET. The preset closes the latency window
of the latest trigger, so every frame start after it is untagged until the
next trigger. Every frame tagged before the preset is dropped. A frame whose
START the table has taken by the end of the load cycle p (the cycle after
the command, or the one after that when a trigger falls in it, section 3.2)
is WRITING when PRESET is decided. PRESET marks it dropped for its eye, and
the writer's next request makes it BAD. A GUARD is denied, and END_GOOD or
END_BAD is accepted and leaves it BAD. The writer discards the rest of the
frame up to the end marker. A frame
start that reaches the writer in that cycle is dropped without a request. A
frame whose START is raised but not yet taken keeps it, because the table
decides it only after PRESET, and the writer ends the frame with END_BAD as
soon as START is granted, without writing a line. Every such drop counts
once in DROPS_L or DROPS_R of its eye.

After PRESET no field of the table holds a count, so the value loaded is
never compared with a count from before it. The pair that the replay holds
keeps its guard and ends or is aborted as usual, but its entries are FREE
and it is never taken again. The first pair completed after the preset,
which has count P + 1 for a preset value P, is the first pair that can
qualify, and it is taken as soon as the replay is idle. No pair is
replayed twice.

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
                                              at least two counts later. A pair taken
                                              while clk_core is held in reset is aborted
                                              by the line 0 timeout and becomes last.
==============  ============================  ==============================================

A frame is lost before it reaches the table when it is untagged, counted in
UNTAGGED (section 3.3), and its pair then never completes. The table counts
the drops that it causes or sees in the counters of the following table,
which are read through the register file.

===================  ===============================================================
Counter              Counts
===================  ===============================================================
DROPS_L              left frames denied by the guard or dropped by a preset
DROPS_R              right frames denied by the guard or dropped by a preset
UNPAIRED_L           COMPLETE left entries retired by a trigger while the right entry
                     of the slot was not COMPLETE with the same count
UNPAIRED_R           the same for right entries
PAIRS_PASSED         qualifying pairs passed over at a select for a newer one, and
                     pairs aborted after they were taken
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
left and the right frame writer. The trigger generator raises TRIGGER in the
cycle after the step of the count, and PRESET in the cycle after the count
is loaded. Each of them is decided only in a cycle with an empty update
stage that follows a cycle in which the count neither stepped nor was
loaded. No other request is decided while one of them waits, nor in its
update cycle. A TRIGGER is therefore decided two cycles after the step at
the earliest, and later only if a preset moves the count again. When
TRIGGER and PRESET wait together, TRIGGER is decided first, as section 3.2.1
states. The order is visible, because only a TRIGGER decided before the
PRESET counts a lone COMPLETE entry in UNPAIRED. There is no other stall and
no bypass. Each client holds one request until it is decided, and a client
that expects an answer waits for it before its next request.

At the ports, ``*_taken`` is high in the decide cycle of a request, and the
answer is a one-cycle pulse (``*_answer``) two cycles later, with
``writer_grant`` or ``reader_found``, ``reader_slot`` and ``reader_count``
valid with it. The output ``changed``, which tells the idle replay that a
SELECT may now find a pair, is set by a clk_sys reset and in the update
cycle of every TRIGGER and every END_GOOD, a preset dropped one included.
It is cleared when a SELECT is decided, unless such an update falls in the
same cycle. The replay raises
SELECT at the earliest two cycles after the update of its RELEASE, and
LINE_DONE of line k + 1 at the earliest two cycles after the update of
LINE_DONE of line k. The RTL asserts both spacings in simulation.

The timing of the first requests after a trigger at the edge that ends
cycle T is given in the following table.

=====  ===========================================================================
Cycle  Event
=====  ===========================================================================
T      ``trigger`` is high, and the count and slot step at the end of the cycle
T + 1  TRIGGER is raised and waits. The comparison of the new count with last is
       registered, and the intake can tag a frame start with the new count
T + 2  TRIGGER is decided, unless a preset loaded the count in T + 1
T + 3  update of TRIGGER, in which nothing else is decided. The earliest START with
       the new count is raised
T + 4  the earliest START with the new count is decided
=====  ===========================================================================

TRIGGER reads last through the registered comparison, which must not be
older than the count, and a SELECT in the update stage may be about to
write last, so the comparison is registered both for last and for the count
of that SELECT. The cycle after a TRIGGER is held because a SELECT decided
in it would still see the pair that the TRIGGER retires and could take it,
while the START of the new count in that slot, decided one cycle later,
would read replay_active before the SELECT has written it (counterexample 3
of section 3.6.4). The cycle after a PRESET is held because a GUARD or
END_GOOD decided in it would still see its entry WRITING and write it back
over the BAD of the preset, and a SELECT would take a pair that the preset
frees (counterexample 4).

Every other request that reads the fields early is safe. A GUARD that
reads the replay fields before a LINE_DONE or RELEASE is written sees fewer
lines read, or the replay still active, and can only deny more. A
SELECT never meets a START on a COMPLETE entry, because the slot of a START
was retired by its trigger before the SELECT could be decided. The writes
of START, GUARD, END_GOOD and END_BAD touch only the entry of their own
writer.

3.6.4 Protocol Models
~~~~~~~~~~~~~~~~~~~~~

The protocol was model-checked in Murphi before the RTL was written, and
again for the registered trigger wait and the preset request. Two models in
``formal/`` are run by ``formal/run_model.py`` under ``make model``.
``slot_messages.m`` takes every request as one atomic step of the table and
lets the clients interleave freely. A request that waits for the table is
the same as one sent later, because no client acts on the table while its
request waits. ``slot_pipeline.m`` runs the state machine of section 3.6.3
cycle by cycle, with all its fields, the update stage register, the
arbiter, the registered comparison of the count with last and the hold
after TRIGGER and PRESET, with client inputs taken at every clock edge. Its
trigger generator steps or loads the count at the end of a cycle and raises
the request in the next, and a frame start tagged in a cycle raises its
START two cycles later with the count of that cycle, as the intake and the
writer do. Both models use three slots, two eyes, trigger counts modulo 8
with a serial limit of 4, and three lines a frame in the message model and
two in the pipeline model, the smallest size at which a writer and the
replay meet inside a frame. They include guard drops, bad frame ends,
replay aborts, presets and clk_sys resets at any point. The properties are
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
               section 3.6.1 restated in those terms. After a preset the first select
               that finds a complete pair takes the newest one
once           no pair is taken twice
preset         a frame tagged before a preset writes no line and is not completed
               after PRESET is decided, and no pair completed before it is taken
               after it
messages       every request finds the table in a state that expects it
progress       from every state, once faults stop and both eyes deliver good frames,
               the replay can take a new pair, and no state is a deadlock
=============  =========================================================================

The models leave out the following, each for the reason given.

* Counts are stored relative to the latest trigger. The design uses only
  differences and equality of counts, so this covers every absolute count,
  the wrap included.
* The preset leaves the count of the model unchanged. PRESET frees every
  entry that holds a count and clears last, and a frame with an older count
  that starts after it is ended at once, which the preset property checks. So no count
  from before the preset is ever compared with one after it, and the value
  loaded cannot change a decision. The checker marks the lines of the pair
  that the replay holds at the preset as a count of their own and starts
  the order check afresh.
* In the pipeline model a trigger is not stepped between a preset command
  and the update of its PRESET, because the relation of the two counts is
  then unknown. A preset in the cycles after a trigger, and in the same
  cycle, is modelled, and the registered comparison of an unknown count is
  a free choice.
* A BAD entry is kept as FREE, since no decision tells them apart, and the
  counters are not modelled.
* A sensor loss, a malformed frame and a pixel domain reset are one bad
  frame end. An underrun and a clk_core reset are one abort. The line buffer
  and the clk_core handshake are reduced to frame done and abort.
* Untagged frames never reach the table, and the end of the latency window
  is the same as a frame start that does not come.
* In the message model the good frame end is taken with the last line, which
  the table cannot tell apart.
* Both models assume the timing of section 3.6.1, that a frame ends before the
  second trigger after its own.
* Each pipeline run leaves out part of the model to finish within five
  minutes. The run that checks progress leaves out bad frame ends, frames
  that run past the next trigger and presets. A second run keeps bad ends
  and overlapping frames without presets, and a third keeps presets without
  the other two. Neither of these checks progress, which the message model
  checks with all of them.

The results are listed in the following table.

==========================  ================================  =========  =======  =========
Run                         Configuration                     States     Time     Result
==========================  ================================  =========  =======  =========
model-slot-table            message model, 3 lines            216,631    45 s     no error
model-slot-pipeline         progress, no overlap, no bad       643,619    266 s    no error
                            ends, no presets, no data checks
model-slot-pipeline-full    no progress, no presets           980,231    157 s    no error
model-slot-pipeline-preset  no progress, no overlap, no bad   945,574    173 s    no error
                            ends
==========================  ================================  =========  =======  =========

The message model ran with one verifier thread and the pipeline runs with
two, beside one other run. Each model was shown to fail on planted bugs, which ``make
model`` plants again on every run. They are listed in the following table.

=============================  ========  ==============================================
Planted bug                    Model     Found as
=============================  ========  ==============================================
no line guard                  both      line overwritten before the replay read it
last never dropped             message   select differs from the selection rule
frame done never taken         message   progress violated
writer stuck in a line         message   deadlock
preset keeps complete pairs    message   pair taken twice
preset keeps last              message   select differs from the selection rule
no trigger wait                pipeline  select differs from the selection rule
trigger decided right after    pipeline  select differs from the selection rule
the step
no hold after TRIGGER          pipeline  line overwritten before the replay read it
abort without drain            pipeline  replayed line not written for its count
no hold after PRESET           pipeline  frame dropped by a preset still written
no writer drop at a preset     pipeline  frame tagged before a preset started after it
preset keeps WRITING entries   pipeline  frame dropped by a preset still written
=============================  ========  ==============================================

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
* Only TRIGGER and PRESET wait, and the state machine holds in their update
  cycles, for the reasons of section 3.6.3.
* The comparison of the count with last is registered, so TRIGGER waits for
  a cycle after one without a step or a preset of the count.
* A preset drops every frame tagged before it, also one whose START is still
  on its way to the table, so that no count from before the preset meets one
  after it (counterexample 5).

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

Counterexample 3, pipeline model with the frame start timing as built and
no hold after TRIGGER. The replay asked for a pair in the cycle in which
TRIGGER n was decided, and pair n - 3 was the only one that qualified. The select was
decided in the update cycle of the trigger, still saw pair n - 3, and took
it from the slot that the trigger was retiring. A frame of count n had been
tagged in the cycle of the TRIGGER decision, and its START in that slot was
decided in the next cycle, while the select was still in the update stage.
It read replay_active as 0 and granted line 0, which the replay had still
to read. The earlier pipeline model missed it, because it raised a START
only after the TRIGGER had been written. The hold after TRIGGER of section
3.6.3 removed it.

Counterexample 4, pipeline model without the hold after PRESET. The left
frame of count n was started in the cycle of the preset command, and line 0
was granted. PRESET was decided two cycles later. The GUARD of line 1 was
decided in the update cycle of PRESET, found the entry still WRITING and
was granted, and its update wrote WRITING back over the BAD of the preset,
so the dropped frame went on. The hold after PRESET removed it.

Counterexample 5, pipeline model in which the preset drops only WRITING
entries. A right frame start was tagged with count n in the cycle after the
step, and the count was preset in the next cycle. The START reached the
table while PRESET waited and was decided after it, so a frame of a count
from before the preset was started after it and could have completed a pair
that the preset was meant to remove. The writer now ends such a frame as
soon as its START is granted (section 3.6.1).

3.6.5 Tests From the Models
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each counterexample and each planted bug becomes a test, listed below with
what it must show. The tests named tb_top_* run in the top-level testbench,
which cannot time a request to a cycle from the pins, so it brackets the
cycle over several offsets. The tests named tb_slot_* drive the ports of
``slot_table`` cycle by cycle against a reference model of this section
(``make test-slot-table``), and also cover counterexamples 1 and 2 at every
cycle from a few before the trigger to a few after it
(tb_slot_trigger_retire, tb_slot_trigger_after_select).

* ``tb_top_trigger_retire``: pairs n + 2 and n + 3 are made malformed, so
  nothing qualifies while the count moves four past last with the pair one
  count after last complete. The pair one count after last is never
  replayed, and pair n + 4 is the next one taken.
* ``tb_top_trigger_after_select``: the left frame of m + 2 is malformed and
  the right frame of m + 3 ends 0.5 to 0.1 us before trigger m + 4, so the
  select of pair m + 3 falls within a few cycles of the trigger decision, on
  either side of it over five rounds. clk_core is reset during line 0 of the
  pair taken. That pair is not started again, and the next pair is two
  counts after it.
* ``tb_top_guard_drop``: the replay is held back so that frame n + 3 reaches
  a line of its slot that pair n has not read. The writer drops the frame,
  DROPS_L or DROPS_R of its eye counts it, pair n is replayed intact, and pair
  n + 3 is never replayed.
* ``tb_top_abort_mid_read``: clk_core is reset while a line read is in the
  SDRAM, with the next frame of that slot waiting for the same line. The
  line is written only after the read has ended and the slot is released.
* ``tb_top_last_aging``: after a pair is replayed with the ring idle, the
  count is preset to 2^31 past it, and the first complete pair after the
  preset is replayed. The count is then preset to j while the replay holds
  pair j and both eyes write frame j + 2. Both frames are dropped, pair j
  ends normally, and j + 1 of the new count is the next pair forwarded.
* ``tb_slot_trigger_wait``: trigger n steps the count to four past last,
  once alone and once with a preset in the next cycle. TRIGGER is decided
  two cycles after the step, or two cycles after the preset, drops last in
  the first case, and is decided before every START of count n.
* ``tb_slot_trigger_hold``: the replay asks for a pair in the cycle in which
  TRIGGER n is decided, with pair n - 3 the only one that qualifies, and a
  frame of count n is tagged in the cycle after the step. Pair n - 3 is not
  taken, and line 0 of its slot is written without a guard conflict.
* ``tb_slot_preset_drop``: the count is preset while a frame of each eye is
  written, a complete pair is held and another pair is replayed. Both frames
  are dropped and counted in DROPS_L or DROPS_R, the held pair is never replayed,
  the replayed pair ends normally, and pair P + 1 is the next one replayed.
* ``tb_slot_preset_hold``: a writer raises GUARD in the cycle in which PRESET
  is decided. The guard is denied, and the frame is never completed.
* ``tb_slot_preset_in_flight``: the count is preset in the cycle after a
  frame start is tagged in each eye. Both frames are dropped without
  reaching the table, and pair P + 1 is the first pair replayed.
