# verif-io: SDRAM controller, crossing library and register bus

The SDRAM controller and arbiter, the crossing blocks of `rtl/common` and the
host port with its register files were checked by testbenches written from
sections 2, 7 and 9 of the specification and sections 2 to 4 of the interface
document. The controller runs against `tests/models/sdram_model.sv`, a
behavioural SDR SDRAM with the assumed figures of section 7.1 and a check for
each of them. All benches run in Verilator 5.046 with `--timing`, and the model
bench also runs in Icarus 13.

Command: `python3 scripts/run_suite.py --jobs 3 test-sdram-model test-sdram-ctrl
test-cdc-fifo test-cdc-sync test-regbus test-verif-io-mutants`.

## Results

The targets and their outcome are listed below.

| Target | Result | Content |
|---|---|---|
| test-sdram-model | pass | model data paths, 18 directed violations, Icarus and Verilator |
| test-sdram-ctrl | pass | random, saturating, traffic mix and reset runs |
| test-cdc-fifo | fail | capacity is 513 words, all other checks pass |
| test-cdc-sync | fail | cdc_pulse loses 3 events across destination resets |
| test-regbus | pass | host port, resets of every domain, stopped clocks, late restart through the host port and on a bare channel |
| test-verif-io-mutants | pass | three planted faults, each rejected |

The controller figures are given in the following table. Efficiency is
`stat_data` over `stat_busy`, and the wait is counted from the first cycle of
`req_valid` to `req_ready`.

| Run | Efficiency | Load | Worst wait, own grant | Worst wait, other | Refresh gap |
|---|---|---|---|---|---|
| random, seed 1 | 81.8% | 56.3% | 201 (bound 202) | 154 (bound 165) | 863 to 938 |
| saturate, 300,000 cycles | 82.4% | 99.8% | 202 (bound 202) | 160 (bound 165) | 887 to 937 |
| traffic mix, 1,000,000 cycles | 81.3% | 57.6% | | 86 (bound 165) | 862 to 938 |
| reset, 15 resets | 82.1% | 65.0% | 199 | 162 | 863 to 937 |

    client 0                     61.4 MB/s
    client 1                     61.4 MB/s
    client 2                     61.4 MB/s
    client 3                     50.0 MB/s
    efficiency                81.3% data/busy, 81.3% 32 x grants/busy
    capture FIFO peak         183 and 180 bytes (bound 280)

The traffic mix is the memory budget: two capture writers at 80 MB/s during
2,000 of every 2,604 cycles (61.4 MB/s each), replay reads at 61.4 MB/s and
trace writes at 50 MB/s. The controller keeps every rate, and its efficiency of
81.3% is above the 70% that the budget assumes. The saturating run reaches the
worst wait of 202 cycles exactly. The mean refresh interval is 900.0 cycles in
every run without resets. After each of the 11 releases with a request
pending, the request was taken exactly `POWERUP_CYCLES` + 70 cycles after
release, and none was taken earlier.

The register bus figures are as follows. A timed-out access is answered 1,031
usb cycles after its last request byte. In the late-restart sweep A completes
when the pixel clock returns 96 ns or more before the withdrawal and times out
from 95 ns, for reads and writes alike, and the bare channel gives the same
boundary. In 78 steps of each kind an acknowledge carrying A's tag arrived
after the withdrawal and was discarded, and B always returned B's value. The resets of each target domain gave 149 ok
(63 of them lost to a reset that came after the acknowledge), 91 "in reset"
and no timeout. Of 60 usb resets across a write, 12 left a complete response
and 48 cut it, with no phantom write in any domain.

## Failures

**The asynchronous FIFO holds 513 words at `DEPTH` 512** (`cdc_fifo`,
rtl/common). With the reader stopped, the write port takes 513 words before
`w_ready` falls. The extra word sits in the show-ahead output register. The
specification says the FIFO holds `DEPTH` words, so either the text or the full
flag has to change. Every other FIFO check passes on four clock pairs,
including 220 single-side resets, and the latency through an empty FIFO is
three read edges.

    ERROR at 19577.813 ns: 513 words held when full, expected 512

**cdc_pulse loses an event that a destination reset cuts** (`cdc_pulse`,
rtl/common). The destination raises its acknowledge and `dst_pulse` on the same
edge. A destination reset in the next cycle clears the pulse before any
destination flop samples it, while the source has already seen the
acknowledge, so the event is neither delivered nor reported with `src_lost`.
It happened 3 times in 30 destination resets on both seeds. Section 2.3 allows
no lost transfer that is not counted. Either the rule should exempt an event
cut by the destination's own reset, or the pulse must be counted.

    ERROR at 477637.719 ns: cdc_pulse: 3 events neither delivered nor reported lost across destination resets

No failure was found in the SDRAM controller, the arbiter, the reset
controller or the register bus.

## Checks seen to fail

Each check was run once against a fault or a bad input. The first three faults
are part of `test-verif-io-mutants`, and the model cases are part of
`test-sdram-model`.

| Check | Fault or bad input | Reported |
|---|---|---|
| model tRCD, tRP, tRAS, tRC, tWR, tRFC, tMRD, power-up, initialization, refresh interval, bank, burst, mode, write data, contention, pins | directed bad sequence each | the named check only |
| grant sequence and model | `T_RCD` 2 in sdram_ctrl | `ERROR tRCD`, unexpected READ |
| FIFO reset refusal | `w_ready` without the handshake state | `w_ready high while the write side is in reset` |
| register commit | target writes without commit | `write reported 1 landed 1 times` |
| round robin | arbiter starts at `first + 1` | `round robin after client 1 granted 3` |
| initialization, read data | mode word 0x032 | mode register check, read mismatch |
| `stat_wait` | one cycle added | `stat_wait 51, measured 50` |
| `stat_busy` | held high after initialization | `stat_busy high in idle cycle 1472` |
| pads in reset | `stat_busy` reset to 1 | `outputs in reset off their reset values` |
| refresh bounds | interval 961 cycles | `first periodic refresh 973 cycles`, `gap 961` |
| FIFO full and order | full flag without the wrap bit | capacity error, then the watchdog |
| FIFO flush | read pointer not cleared | `word 1957 of before a read reset read` |
| reset synchronizer | one-stage chain | `released after 1 edges` |
| event accounting | merges not reported | `398 sent, 395 delivered, 0 reported lost` |
| host framing | bridge sends a byte twice | `response 5a 5a 01` |

## Not covered

The requester's tag comparison is not exercised. With it removed, every sweep
still passes, because the target reads the bundle present when it accepts and
the level terms of the clean rule hold B back until the stale acknowledge has
fallen. Through `host_port` B's request rises at least 250 ns after A's
withdrawal, not 17 ns, so the case of section 2.7 is also driven on a bare
`reg_channel` that starts B in the cycle after A ends. "In reset within 4
clk_usb cycles" is not measured, because its starting point is not visible at
the pins. The hold-off of SDRAM commands while clk_sdram_phase is in reset
(section 2.3) is not tested, because `sdram_ctrl` has no input for that reset.
`READ_LATENCY` was run at its default of 4 only.

## Notes on the tools

Verilator 5.046 empties a queue held in an array when it is pushed or popped
with a variable index, fails to compile `wait fork` in these benches, and
crashes on `@(posedge x[i])` with an automatic index. The benches use rings,
done flags and polling instead. A nonblocking assignment made by a suspended
initial block is seen by the clocked blocks of the same edge, so resets are
released 0.5 ns after an edge, as by a synchronizer flop. Icarus 13 returns 1
from `$isunknown` on a concatenation of known bits and has no associative
arrays, so the model stores words in an open-addressed table there.
