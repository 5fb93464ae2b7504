# SDRAM controller, out-of-context timing

The controller and arbiter (`sdram_ctrl` with `sdram_arbiter`) were
synthesized alone with `synth_ecp5 -nowidelut` and placed and routed with
nextpnr-ecp5 0.11 for the LFE5U-85F-8 in CABGA381, out of context, with the
static placer and a 167 MHz target on clk_sys. The target is the 125 MHz of
clk_sys plus a third. The run is `make ooc-sdram` (seed 1), and seeds 2 and 3
were run with `SDRAM_SEED`.

## Results

The final figures are given below. The top-level ports are not I/O cells out
of context, so the pad registers sit in the fabric here and the I/O timing is
not part of this run.

| Item | Value |
|---|---|
| LUT4 | 471 |
| CCU2C (carry pairs) | 63 |
| Logic cells (TRELLIS_COMB) | 643 |
| Flip-flops | 323 |
| EBR | 0 |
| Fmax, seed 1 | 185.2 MHz |
| Fmax, seed 2 | 202.2 MHz |
| Fmax, seed 3 | 203.8 MHz |

```
Info: Max frequency for clock 'clk_sys': 185.15 MHz (PASS at 167.00 MHz)
Info: 2.36 ns logic, 3.04 ns routing
```

The critical path runs from the beat counter through the `beat + 2` adder
and the slot compares into the registered slot flags.

The requirement estimates 2,800 LUTs and 10 EBR for this unit. The
controller holds no buffer of its own, because each client keeps its FIFO and
promises its 32 write words before it requests, so it uses about a fifth of
the LUT estimate and no EBR.

## First run: slot decode on the pad register enables

The first routed run missed the target.

```
ERROR: Max frequency for clock 'clk_sys': 158.73 MHz (FAIL at 167.00 MHz)
```

The burst slots were decoded combinationally from `beat + 1`, and the result
fed the clock enables of the `sdram_a` and `sdram_ba` registers, so one path
held the adder, two compares and the enable logic. The slot flags
(`slot_data`, `slot_pop`, `slot_column`, `slot_group`) are now registered a
cycle early from `beat + 2`, which leaves only a flag and the enable logic in
front of the pad registers. The controller passed a Verilator run against a
timing-checking SDRAM model before and after the change.

## Second run: wait statistic from the arbiter

Adding the `stat_wait` output broke timing again.

```
ERROR: Max frequency for clock 'clk_sys': 115.47 MHz (FAIL at 167.00 MHz)
```

The wait was muxed by the arbiter's combinational winner and incremented on
its way into `stat_wait`, which put the round-robin pick, a 16-bit mux and a
carry chain in one cycle. The wait is now taken one cycle later from the
registered grant, when the granted client's counter already holds the full
wait, so neither the pick nor the increment is on the path.

| Run | Change | LUT4 | FF | Fmax (seed 1) |
|---|---|---|---|---|
| 1 | first version, no wait statistic | 312 | 278 | 158.7 MHz, fail |
| 2 | slot flags registered a cycle early | 308 | 283 | 186.1 MHz |
| 3 | statistics strobes, wait muxed by the arbiter pick | 529 | 318 | 115.5 MHz, fail |
| 4 | wait taken from the registered grant | 471 | 323 | 185.2 MHz |

## Checks on the flow

`make ooc-sdram SDRAM_FREQ=250` fails on nextpnr's timing error, and the
report check fails on a report whose clk_sys entry is missing or below the
target, which was tried on edited copies of the report. `make lint-sdram`
fails on a copy of the controller with an unused signal and on a copy of the
arbiter with a syntax error.

## Not covered

The run covers the clk_sys register paths only. The pad timing against the
SDRAM (clock phase, tAC and tOH window, board delays) belongs to the SDRAM
timing budget and the full placed design, and the fit in context is shown by
the whole-design run.
