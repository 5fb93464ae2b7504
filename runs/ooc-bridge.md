# ooc-bridge: capture, input bridge and replay, out of context

The whole unit `input_bridge` (both captures and capture FIFOs, the trigger
generator, both watchdogs, intakes, writers and burst stagings, the slot
table, the replay reader, the line buffer and the replay stream) at full
size was synthesized with `syn/synth.tcl` and placed and routed alone with
nextpnr-ecp5 0.11 (`--out-of-context`, `--placer static`, clocks from
`rtl/bridge/bridge_ooc.sdc`). Each clock is constrained a third above its
design frequency, as listed below.

| Clock | Design | Constraint |
|---|---|---|
| clk_pix_l, clk_pix_r | 80 MHz | 107 MHz |
| clk_sys | 125 MHz | 167 MHz |
| clk_core | 50 MHz | 67 MHz |

Command: `make ooc-bridge BRIDGE_SEEDS=<n>` for n = 1 to 4.

## Result

All clocks meet their constraint on the four seeds with the second revision
of the unit (count preset, frame start marker, latency window allowance,
update cycle of a trigger held).
The figures are the achieved Fmax in MHz from the nextpnr reports.

| Seed | clk_sys | clk_pix_l | clk_pix_r | clk_core | LUTs | FFs | EBR |
|---|---|---|---|---|---|---|---|
| 1 | 177.1 | 162.9 | 174.8 | 147.9 | 4,371 | 2,282 | 7 |
| 2 | 172.9 | 154.3 | 167.8 | 137.6 | 4,371 | 2,282 | 7 |
| 3 | 178.1 | 173.9 | 179.4 | 150.7 | 4,371 | 2,282 | 7 |
| 4 | 172.8 | 178.8 | 159.5 | 149.5 | 4,371 | 2,282 | 7 |

    unit=input_bridge freq=sdc seed=4 luts=4371 ffs=2282 ebr=7 dsp=0 fmax_mhz
    clk_core=149.5/66.6667 clk_pix_l=178.8/106.667 clk_pix_r=159.5/106.667
    clk_sys=172.8/166.667 met

Synthesis gives 2,807 LUT4, 607 CCU2C, 2,282 flops, 10 TRELLIS_DPR16X4 and 7
DP16KD. The requirement's estimate is 3,200 LUTs and 8 EBR for each of the
two capture and input bridge units, 6,400 LUTs and 16 EBR together, so the
unit uses 68% of its LUTs and 44% of its block RAM. The EBR are the two
capture FIFOs, the two staging macros and the three blocks of the line
buffer.

clk_sys has the least margin, 6.1 MHz on seed 4. Its critical path is the
table's registered comparison of the count with the last pair selected, a
subtraction and a compare in one carry chain. The first revision, kept in
the first row of the table below, closed at 167.1 to 179.1 MHz.

## clk_sys closure

The first netlist closed clk_sys at 85.9 MHz. Its critical path ran from the
output of the capture FIFO block RAM (4.26 ns clock to output) through the
intake's decode and the writer into the write enable of the staging macro.

    ERROR: Max frequency for clock   'clk_sys': 85.88 MHz (FAIL at 166.67 MHz)
    Info: 5.88 ns logic, 5.76 ns routing

Each fix moved the limit to the next path, and the fixes were kept to ones
that leave every interface, the slot table protocol and the cycle of every
decision unchanged, with one exception noted below. The steps and the
clk_sys Fmax of seed 1 after each are listed in the following table.

| Step | clk_sys | Next critical path |
|---|---|---|
| first netlist | 85.9 | FIFO block RAM through intake and writer into the staging |
| head register in the intake, wr_data from a register | 98.6 | count minus last into the pair select |
| count relations of the slot table kept in registers | 119.7 | latency window compare into the watchdog |
| latency window counts down, frame cut counts triggers | 143.0 | guard compare into the entry write |
| payload per source, decoded entry writes, next-state relations | 154.3 | frame start comparisons of the table |
| frame start, frame end and guard request registered, reader addresses in registers | 153.5 | same comparisons, as a chain of 7 LUTs |
| bit differences kept as nets | 171.2 | intake head through the loss terms into the writer (seeds 3 and 4 fail) |
| forward without loss terms, watchdog inputs a cycle late | 178.7 | all four seeds meet |
| capture FIFO written from a register, intake clears its position when idle | 170.9 | all four seeds meet |

The slot table decides every request in one cycle from its fields. The
serial comparisons of 32-bit counts (newer, at least two past last, less
than four past last) each need a subtractor and a 32-bit zero test, which no
decision could afford. The table now keeps them as relation flags, written
on the same edge as the fields they depend on and from their new values, so
each flag is an exact function of the fields at all times. A frame start is
compared with the counts in its decide cycle, both as they are and with the
value that the update in the stage is writing, and the registered enables
pick the result at the write.

The mapper derived the 32-bit equalities of those comparisons from the sum
outputs of the subtractors beside them and reduced them in a chain of seven
LUTs. The XOR vectors are now kept as nets of their own (`keep` attribute),
and the equalities map to trees of three levels.

The exception is the trigger. The comparison of the new count with last is
registered, so the table decides TRIGGER only in a cycle that follows a
cycle without a count step or a preset, one cycle later than specification
section 3.6.3 states. Nothing else is decided while it waits, and the
earliest frame start carrying the new count reaches the table a cycle after
that, so the order that the models checked is kept. Section 3.2 of the
specification states the timing.

## Count preset, frame start marker and latency window

The second revision adds the PRESET request of the slot table, a frame start
marker written into the capture FIFO at FV rise, the allowance of the
latency window, and the writer's drop of a frame whose START follows a
preset (specification sections 3.1 to 3.5). Its first netlist missed
clk_sys on seeds 2 and 3.

    unit=input_bridge freq=sdc seed=3 luts=4317 ffs=2255 ebr=7 dsp=0 fmax_mhz
    clk_core=145.7/66.6667 clk_pix_l=164.2/106.667 clk_pix_r=168.0/106.667
    clk_sys=134.2/166.667 FAILED

The applied preset was decoded from the trigger register and fanned out to
the count, both intakes, both writers and the table, and the dropped state
of an entry was read through the writer's slot mux in front of the entry
write. The preset is now a register of its own, and the table marks the eye
whose frame a preset drops instead of reading the entry state, so the entry
write has the same depth as before. That closed seeds 1 and 3 but left
seeds 2 and 4 at 158 MHz on the trigger period compare, an increment and a
compare in series whose result now also drives the preset registers. The
last count of a period is kept in a register, so the compare is one carry
chain. Seed 2 then failed on the count of passed pairs, which now adds
aborted pairs, and that sum was given a register of its own. Seed 1 then
failed on the new judgement of the start marker, whose tag enabled the 34
flops of the frame's count and slot. Those now follow the trigger generator
in every idle cycle until a start is tagged, so their enable no longer waits
for the judgement. Last, the table was made to decide nothing in the update
cycle of a trigger, as it does after a preset, because a select decided
there could still take the pair that the trigger retires (specification
section 3.6.3). Runs left blank in the table were not made, or were
overwritten by the next step.

| Netlist | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Critical path of the worst seed |
|---|---|---|---|---|---|
| first revision | 170.9 | 179.0 | 167.1 | 179.1 | intake head into the writer enables |
| preset decoded from the trigger | 167.5 | 158.2 | 134.2 | | trigger through the preset into the guard answer |
| preset registered, dropped eye marked | 171.5 | 157.8 | 170.1 | 158.8 | period increment and compare into the preset |
| period compare against a register | | 158.2 | | 173.8 | passed pair count into its own sum |
| passed pairs summed in a register | 151.4 | 169.2 | 167.8 | | intake head through the start judgement into the count latch |
| count latch follows the trigger until a start is tagged | 174.1 | 182.8 | 181.0 | 175.5 | intake through the watchdog's discard into the take |
| update cycle of a trigger held | 177.1 | 172.9 | 178.1 | 172.8 | count minus last pair into its compare |

## Not met or not checked

- The whole-design run of `runs/full-pnr.md` was made with the first version
  of the unit and missed clk_sys on every seed on a path of this unit. It has
  not been repeated with this version.
- The paths between clock domains (FIFO pointers, the line handshake, the
  presence toggle and the resynchronization handshake, and the line buffer
  read) are not timed by this run, because nextpnr reports paths within one
  clock only.
- The netlist has not been simulated.
- The seeds of the second revision were run with nextpnr's command line of
  `make ooc-bridge` and one thread each, three at a time. On the netlist
  before the last step, `make ooc-bridge BRIDGE_SEEDS=1`, with three
  threads, repeated the figures of seed 1 exactly (174.1 MHz). The final
  seeds were not repeated through the target.

## Untagged start marker leaves the head a cycle later

Run 6 of the whole-design place and route missed clk_sys on seeds 1, 3 and
4 on one loop of the intake, from the head register `held` through the
judgement of a start marker against the latency window and back into
`held`. An untagged marker was dropped in its judgement cycle, so whether
the head was read depended on the window and the tag state in that cycle.
The verdict is now a register (`refused`), and an untagged marker leaves
the head in the next cycle. The read term is decoded from the word alone,
because it only matters while the head is full. Source: uncommitted, on
top of 1e504ca.

The judgement, the tag and the hand-over of a tagged start keep their
cycles, so the allowance of section 3.2.2 of the specification is
unchanged, and the slot table sees every request in the cycle it did
before. tb_bridge and tb_capture were run with a print of every tag,
untagged event, frame start and table request, on the old and the new
intake. The 15,092 and 104 lines are identical, and tb_capture still
measures at most 9 cycles from the FV pin to the judgement. A copy of the
intake whose `refused` is never set fails tb_capture (742,482 untagged
events, pixel mismatches).

The LUT levels into `held` were counted in the mapped netlist of eye 0, as
listed in the following table.

| Netlist | held to held | window_open to held | Deepest input of held |
|---|---|---|---|
| 1e504ca | 4 | 4 | 5 |
| this change | 1 | none | 5 (intake state, writer state, word fields) |

The four seeds were run from one netlist with the nextpnr command line of
`make ooc-bridge`, one thread each, side by side. The clk_sys figures
before are those of the last row of the table above, from the same RTL as
1e504ca, and were not run again. Every clock meets on every seed.

| Seed | clk_sys before | clk_sys after | clk_pix_l | clk_pix_r | clk_core | Critical clk_sys path after |
|---|---|---|---|---|---|---|
| 1 | 177.1 | 172.4 | 146.7 | 155.4 | 148.8 | trigger count into the table's count comparison |
| 2 | 172.9 | 180.9 | 160.8 | 166.7 | 142.1 | writer request through the table arbitration |
| 3 | 178.1 | 175.6 | 173.1 | 154.2 | 153.8 | staging fill count through the writer |
| 4 | 172.8 | 169.4 | 157.5 | 159.5 | 156.6 | staging fill count through the writer |

    unit=input_bridge freq=sdc seed=4 luts=4386 ffs=2284 ebr=7 dsp=0 fmax_mhz
    clk_core=156.6/66.6667 clk_pix_l=157.5/106.667 clk_pix_r=159.5/106.667
    clk_sys=169.4/166.667 met

No intake path is the critical path on any seed. The whole design has not
been placed and routed with this change, so the loop of run 6 is removed
in the netlist but not yet timed in the full device. The paths into `held`
from the intake and writer states are still five LUTs deep.

## Slot Table Age Comparison

In run 27 (`make full` on a clean clone of d39b06c) ooc-bridge failed on
seed 1 with clk_sys at 165.18 MHz against 166.67 MHz. The critical path ran
from `best_count_q` through the 32-bit subtraction and compare of
`staged_near` (`trigger_count - best_count_q < 4`, slot_table.sv), 6.05 ns.
The unit had kept only 0.9% above the target on that seed in run 23, and
the registered empty flag of the crossing FIFOs (c6956d4) moved its
placement.

    ERROR: Max frequency for clock   'clk_sys': 165.18 MHz (FAIL at 166.67 MHz)

The comparison now needs no subtraction. The difference is below four when
bits 31:2 of the two counts are equal and bits 1:0 do not borrow, or when
bits 31:2 of the trigger count are one more than those of the slot's count
and they do. Each slot keeps `quad[s]`, bits 31:2 of its count plus one,
written with the count from the writer's count as `next[s]` is, and the
select merges it as it merges the count. A first version that added one to
the merged `best_count` put the increment behind the select and fell to
156.4 MHz. The identity was proved over all 2^64 inputs with the SAT solver
of Yosys (`sat -prove`), and the same proof without the borrow term fails.
It is not part of CI.

| Seed | clk_sys, run 27 | clk_sys, after |
|---|---|---|
| 1 | 165.2 (missed) | 172.1 |
| 2 | not run | 179.5 |
| 3 | not run | 174.7 |
| 4 | not run | 183.8 |

test-slot-table (29 of 29), model-slot-planted, lint-bridge and the
tb_top scenarios main, drops, trigger_retire, last_aging, guard_drop and
count_wrap pass. The whole design has not been routed with this change.
