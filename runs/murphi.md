# Slot Table Models in Murphi

## 1 Set-up

The slot table protocol of specification section 3.6 was checked with rumur
v2025.02.02 before the input bridge RTL was written. `formal/run_model.py`
generates each verifier, compiles it with `gcc -std=c11 -O2 -mcx16 -pthread`,
runs it with a 300 s limit and fails on an error, a deadlock, a violated
liveness property, a missing state count or the limit. The runs use three
slots, two eyes and counts modulo 8, with three lines a frame in the message
model (`formal/slot_messages.m`) and two in the cycle model
(`formal/slot_pipeline.m`). The final figures below are from `make model` with
one verifier thread per run and two runs at a time, and the others from runs
with three threads.

## 2 Message Model

The first version kept absolute counts modulo 16, took the trigger as a
request of its own that the table served some time after the count stepped,
and ignored last at a select once the count was four past it. After
123,863,010 states (593 s) it reported:

    Assertion failed: slot_messages.m:470.3-68: pair select differs from the selection rule

The trace took pair 1, stepped the count to 5 and then aborted the replay
while the request of trigger 5, which frees slot 2, was still waiting. The
select ignored last and took pair 2 from slot 2, one count after pair 1. The
fix makes the trigger one table operation that retires the slot of the new
count and drops an old last at once, so that every held count lies within two
of the count. This is counterexample 1 of the specification.

The model then grew past 230 million states without finishing. Three changes
cut it down without losing a check. Counts and slots are kept relative to the
latest trigger, which removes the 24 combinations of count and slot counter
that the design cannot tell apart. BAD entries are kept as FREE, because no
decision reads the difference. The checker forgets the content of a line that
no correct step can read any more, and a forgotten line fails every data
check. An early run also stopped on an overflow of the verifier's narrow
integer type in `a - b + 8`, which was a fault of the model.

| Message model                                  | States      | Time    | Result            |
|------------------------------------------------|-------------|---------|-------------------|
| first version, trigger as a separate request   | 123,863,010 | 593 s   | counterexample 1  |
| trigger in one operation, counts modulo 8      | > 234 M     | > 900 s | stopped           |
| relative counts, BAD as FREE                   | 1,685,593   | 71 s    | no error          |
| line written reported with the next guard      | 949,385     | 43 s    | no error          |
| forgetting per line, two lines                 | 62,743      | 3 s     | no error          |
| final, three lines                             | 178,274     | 35 s    | no error          |

## 3 Cycle Model

The cycle model runs the two-stage state machine of section 3.6.3. With the
client inputs as separate rules between clock edges it reached 39.3 million
states in 546 s, and the liveness proof did not finish in 15 minutes. Inputs
taken at the clock edge and the refined forgetting brought it to 1,471,074
states in 383 s, still over the limit. The run that checks progress now
leaves out bad frame ends and frames that run past the next trigger, and a
second run keeps both and checks everything but progress.

With no stall at all the model failed in 3 s (52,043 states) with the same
assertion as above. The select wrote last in its update cycle while a
trigger decided in that cycle still read the old last, found it four counts
back and cleared last_valid after the new last was written. After an abort
the next select took the same pair again. This is counterexample 2. With the
trigger waiting for an empty update stage, and the select not waiting, the
model finds no error, so that is the only stall of the design. A select can
never meet a frame start on a complete entry, because the trigger has
retired that slot first.

| Cycle model                                    | States      | Time    | Result            |
|------------------------------------------------|-------------|---------|-------------------|
| inputs between clock edges                     | 39,330,000  | > 900 s | stopped in liveness|
| inputs at the clock edge                       | 14,330,000  | > 900 s | stopped in liveness|
| refined forgetting                             | 1,471,074   | 383 s   | no error, too long|
| no stall                                       | 52,043      | 3 s     | counterexample 2  |
| final progress run, cut down                   | 470,484     | 211 s   | no error          |
| final full run, no progress check              | 734,384     | 184 s   | no error          |

## 4 Planted Bugs and Failures of the Driver

`make model-slot-planted` plants seven bugs and passes only if each is
caught:

    PASS  slot_messages-no-line-guard: 862 states in 0 s, planted bug caught: ... line overwritten before the replay read it
    PASS  slot_messages-no-last-aging: 25089 states in 2 s, planted bug caught: ... pair select differs from the selection rule
    PASS  slot_messages-no-frame-done: 178274 states in 51 s, planted bug caught: liveness property "replay takes a new pair once faults stop" violated
    PASS  slot_messages-stuck-writer: 20 states in 0 s, planted bug caught: deadlock
    PASS  slot_pipeline-pipeline-no-line-guard: 14309 states in 2 s, planted bug caught: ... line overwritten before the replay read it
    PASS  slot_pipeline-pipeline-trigger-no-wait: 109844 states in 19 s, planted bug caught: ... pair select differs from the selection rule
    PASS  slot_pipeline-pipeline-abort-no-drain: 8176 states in 1 s, planted bug caught: ... replayed line not written for its count

The abort plant first showed up as an unexpected select, because the cycle
model let the replay take two steps in one cycle. An input now meets only
the phase at the start of the cycle, and the plant is found as a line read
after the replay let go of its slot.

The driver was seen to fail on a planted model run as a normal one (an
assertion and a deadlock), on a 5 s limit, with rumur and gcc missing from
the path, on a stub verifier that prints no state count, on a bad `--set`
and on a missing model file.

Not checked: the count preset, the counters, untagged frames and the
clk_core side of the line handshake, which the models reduce to frame done
and abort. The abort drain is checked only in the cycle model, because the
message model has no read in flight apart from the reader.

## 5 Trigger Wait and Preset

The slot table now compares the count with last in a register, so TRIGGER
waits for a cycle after one without a step or a preset of the count, and the
count preset became a table request, PRESET. Both were added to the models.
The cycle model now raises a START two cycles after its frame start is
tagged, with the count of the cycle of the tag, as the intake and the writer
do, and its trigger generator steps the count a cycle before the request.
Counts stay relative to the latest trigger that the table has written. The
preset leaves the count of the model as it is, because PRESET frees every
entry that holds a count and clears last, and the checker marks the lines
of the pair held by the replay as a count of their own.

The START timing alone broke the earlier design. With the trigger wait as
specified, the cycle model stopped after 79,241 states (32 s):

    Assertion failed: slot_pipeline.m:201.3-205.48: line overwritten before the replay read it

A select decided in the update cycle of TRIGGER n took pair n - 3 from the
slot being retired, and the START of count n in that slot, decided a cycle
later, read replay_active before the select had written it. The earlier
model raised a START only after the TRIGGER update and never met this. The
state machine now holds in the update cycle of TRIGGER. This is
counterexample 3 of the specification.

The preset as first stated, with the WRITING entries made BAD, failed in
two ways within a second each. A GUARD decided in the update cycle of
PRESET saw its entry still WRITING and wrote it back (815 states,
counterexample 4), and a START raised for a frame tagged just before the
preset command was decided after PRESET (996 states, counterexample 5). The
state machine now holds in the update cycle of PRESET as well. A frame
start that reaches its writer in the preset cycle is dropped there, and a
frame whose START has not been taken by then is ended with END_BAD as soon
as START is granted, as the writer RTL does.

The first full cycle run with presets reached 841,794 states in 409 s, over
the limit. Keeping the registered comparisons at zero when no trigger waits,
and folding the generator events and the free choice into one rule
parameter, brought it down, and the cycle model is now run in three cut
configurations.

| Run                                   | States    | Time   | Result                 |
|---------------------------------------|-----------|--------|------------------------|
| cycle model, earlier hold rules       | 79,241    | 32 s   | counterexample 3       |
| preset without hold after PRESET      | 815       | 0 s    | counterexample 4       |
| preset without dropping START         | 996       | 0 s    | counterexample 5       |
| presets, no overlap, no bad ends      | 841,794   | 409 s  | no error, too long     |
| no presets, overlap and bad ends      | 980,231   | 437 s  | no error, too long     |
| progress, no overlap, no bad ends, no presets | 680,152 | 361 s | no error, too long |
| final `model-slot-pipeline`, no data checks | 643,619 | 266 s | no error     |
| final `model-slot-pipeline-full`      | 980,231   | 157 s  | no error               |
| final `model-slot-pipeline-preset`    | 945,574   | 173 s  | no error               |
| final `model-slot-table`              | 216,631   | 45 s   | no error               |

The plants now include the preset and the trigger wait:

    PASS  slot_messages-preset-keeps-pairs: 6807 states in 0 s, planted bug caught: ... pair taken twice
    PASS  slot_messages-preset-keeps-last: 138165 states in 4 s, planted bug caught: ... pair select differs from the selection rule
    PASS  slot_pipeline-pipeline-trigger-no-wait: 529206 states in 80 s, planted bug caught: ... pair select differs from the selection rule
    PASS  slot_pipeline-pipeline-trigger-after-step: 591502 states in 80 s, planted bug caught: ... pair select differs from the selection rule
    PASS  slot_pipeline-pipeline-trigger-no-hold: 116189 states in 18 s, planted bug caught: ... line overwritten before the replay read it
    PASS  slot_pipeline-pipeline-preset-no-hold: 1047 states in 0 s, planted bug caught: ... frame dropped by a preset still written
    PASS  slot_pipeline-pipeline-preset-no-fence: 99 states in 0 s, planted bug caught: ... frame tagged before a preset started after it
    PASS  slot_pipeline-pipeline-preset-keeps-writing: 1576 states in 0 s, planted bug caught: ... frame dropped by a preset still written

The progress run leaves out the data checks, which the other two cycle runs
make, and still takes 266 s of its 300 s limit on a loaded machine. The
pipeline runs use two verifier threads, the others one.

Not checked: a trigger stepped between a preset command and the update of
its PRESET, progress in the cycle model with presets, bad ends or
overlapping frames (the message model checks progress with all of them),
and the counters. The hold in the update cycle of TRIGGER is modelled as
specified and was not yet in the slot table RTL at the time of these runs.

## 6 Rerun for Release 2.0

`make model` was run again on commit aa82249, whose `formal/` equals that of
f6d2ad3, with rumur v2025.02.02 installed from the Debian package on a fresh
machine. All six targets passed in 9 min 12 s with two runs at a time, and
the 14 planted bugs were caught. Among them model-host, the register bus
handshake model of the host port, explored 1,498,090 states for safety and
251,055 for liveness with no error. The state counts of the full runs are
listed below. The counts of the planted runs differ from those of section 4,
because a run that stops at the first error depends on the order in which
the two verifier threads reach it.

    PASS  slot_messages: 216631 states in 24 s, no error
    PASS  slot_pipeline: 643619 states in 248 s, no error
    PASS  slot_pipeline_full: 980231 states in 118 s, no error
    PASS  slot_pipeline_preset: 945574 states in 119 s, no error
