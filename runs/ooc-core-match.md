# Matchers and Validation, Out-of-Context Timing

## 1 Set-up

The coarse matcher, the two seeded matchers and the validation of the
disparity core were synthesized, placed and routed one unit at a time in the
LFE5U-85F-8, CABGA381, with `make ooc-core-match`, which calls `make ooc` for
each unit with the committed seed 1. Each unit has a single clock. The coarse
matcher runs on clk_div in the core, which the FPGA build turns into an enable
on clk_core, so it is timed as a single-cycle clk_core path. That is stricter
than the divided clock needs. The sram2p macros map through the wrappers
generated from `rtl/cells/macros.txt`. The units are listed in the following
table.

| Unit      | Module         | Parameters                                       |
|-----------|----------------|--------------------------------------------------|
| coarse-64 | match_coarse   | WIDTH=320, COARSE_DISP=64                        |
| coarse-70 | match_coarse   | WIDTH=320, COARSE_DISP=70                        |
| half-64   | match_seeded   | WIDTH=640, HEIGHT=400, DMAX=128, BANK_WORDS=16   |
| half-70   | match_seeded   | WIDTH=640, HEIGHT=400, DMAX=140, BANK_WORDS=16   |
| full-64   | match_seeded   | WIDTH=1280, HEIGHT=800, DMAX=256, BANK_WORDS=32  |
| full-70   | match_seeded   | WIDTH=1280, HEIGHT=800, DMAX=280, BANK_WORDS=32  |
| validate  | match_validate | WIDTH=1280, HEIGHT=800                           |

A seeded matcher holds both references with their seed medians, circular
buffers and own-word delays. The coarse and half disparity rows
(`match_rows`, 16 macros) and the frame control of `depth_match` lie outside
the units. They add 16 EBR and little logic.

The tools were Yosys 0.69 (`synth_ecp5 -nowidelut`) and nextpnr-ecp5 0.11
(`--out-of-context --placer static --freq 67`). The target is 67 MHz, which
leaves margin for routing inside the full device at the 50 MHz core clock.

## 2 Results

The results of the committed flow are listed in the following table. LUTs
are the TRELLIS_COMB count of nextpnr, in which a CCU2C counts as two, and
they include the LUT sites of the distributed RAM. The LUT RAM column counts
TRELLIS_DPR16X4 blocks.

| Unit      | LUTs   | FFs   | EBR | LUT RAM | Fmax      | Target |
|-----------|--------|-------|-----|---------|-----------|--------|
| coarse-64 | 10,870 | 7,504 | 0   | 0       | 166.2 MHz | met    |
| coarse-70 | 11,875 | 8,188 | 0   | 0       | 166.6 MHz | met    |
| half-64   | 16,623 | 9,221 | 1   | 264     | 107.0 MHz | met    |
| half-70   | 16,629 | 9,221 | 1   | 264     | 116.5 MHz | met    |
| full-64   | 14,414 | 8,262 | 33  | 8       | 116.4 MHz | met    |
| full-70   | 14,400 | 8,262 | 33  | 8       | 116.6 MHz | met    |
| validate  | 780    | 488   | 7   | 0       | 149.3 MHz | met    |

The summary lines read:

```
coarse-64 unit=match_coarse freq=67 seed=1 luts=10870 ffs=7504 ebr=0 dsp=0 fmax_mhz clk=166.2/67 met
half-64 unit=match_seeded freq=67 seed=1 luts=16623 ffs=9221 ebr=1 dsp=0 fmax_mhz clk=107.0/67 met
full-70 unit=match_seeded freq=67 seed=1 luts=14400 ffs=8262 ebr=33 dsp=0 fmax_mhz clk=116.6/67 met
validate unit=match_validate freq=67 seed=1 luts=780 ffs=488 ebr=7 dsp=0 fmax_mhz clk=149.3/67 met
```

Every unit meets the target with at least 59% margin, and the range change
to N = 70 moves no unit by more than 10%.

## 3 Seeds and Placer

The same netlists were also placed with the heap placer on seeds 1 to 3. The
achieved Fmax is given in the following table.

| Unit      | heap, seed 1 | heap, seed 2 | heap, seed 3 | static, seed 1 |
|-----------|--------------|--------------|--------------|----------------|
| coarse-64 | 154.2 MHz    | 160.0 MHz    | 161.4 MHz    | 166.2 MHz      |
| coarse-70 | 158.6 MHz    | 167.7 MHz    | 155.5 MHz    | 166.6 MHz      |
| half-64   | 126.9 MHz    | 120.3 MHz    | 121.5 MHz    | 107.0 MHz      |
| half-70   | 125.2 MHz    | 125.9 MHz    | 123.1 MHz    | 116.5 MHz      |
| full-64   | 119.4 MHz    | 121.2 MHz    | 120.3 MHz    | 116.4 MHz      |
| full-70   | 119.1 MHz    | 116.9 MHz    | 118.7 MHz    | 116.6 MHz      |
| validate  | 144.4 MHz    | 142.0 MHz    | 141.4 MHz    | 149.3 MHz      |

The static placer gave the lowest figure for the seeded matchers, and the
lowest of all 28 runs is 107.0 MHz.

## 4 Resources Against the Estimates

The figures of the units at N = 64 are compared with the requirement's
estimates in the following table. The EBR of the seeded row includes the
8 half disparity rows, and that of the coarse row the 8 coarse rows.

| Part                              | Built LUTs | Built EBR | Estimate LUTs | Estimate EBR |
|-----------------------------------|------------|-----------|---------------|--------------|
| Coarse matcher and its rows       | 10,870     | 8         | 9,000         | 16           |
| Seeded matchers, half and full    | 31,037     | 42        | 16,000        | 24           |
| Left-right check and median test  | 780        | 7         | 4,500         | 16           |
| Total                             | 42,687     | 57        | 29,500        | 56           |

The matchers are above the estimates, and above the 25,700 LUTs and 47 EBR
derived in section 5.7 of the specification, for four reasons:

- A cost unit takes 66 LUT4 and 7 CCU2C (80 LUTs), not 70. In the seeded
  matchers the two-cycle pair schedule adds the select between the read A and
  read B word of its bank, which brings it to 80 LUT4 and 7 CCU2C (94). The
  193 cost units (128 seeded, 65 coarse at N = 64) then take about 17,200
  LUTs.
- The half matcher keeps 33 macros of 16x30 in distributed RAM (the 32 banks
  and the left reference's own words). One of them alone places as 49 LUT
  sites and 30 flip-flops, so together they take about 1,600 LUTs.
- Each row of the coarse and half disparity buffers is a macro of its own, so
  the 4 rows of both references at two levels are 16 EBR, not 8.
- The right reference reads its own words DMAX + 19 columns behind the
  stream, from a 512x30 delay per level, which adds 2 EBR.

The validation is far below its estimate, because the left-right check and
the median need only one median unit and seven row macros.

## 5 Cost Unit and Coarse Sums

The first build of the revised matchers counted the census in four groups of
six bits and formed the rank term from a compare and two subtractors. The
cost unit now adds the census differences in threes in its first stage and
takes |D| >> 1 of a negative rank difference D as ~D >> 1 plus a carry when D
is even, with a single subtractor. The seeded matchers also share the centre
and right terms between the two sums of a bank. In the coarse matcher the
column decodes that select the clamped terms reached all 520 sum bits from
the last cost stage, and the worst path was that fan-out:

```
Info:   clk-to-q  0.40  0.40 Source cost_column[0]_TRELLIS_FF_Q_7.Q
Info:      setup  0.00  8.37 Source sum[53]_TRELLIS_FF_Q_7.DI
Info: 1.93 ns logic, 6.44 ns routing
```

The decodes are now registered one stage earlier. The effect, with the heap
placer and seed 1, is shown in the following table.

| Unit      | LUTs before | LUTs after | FFs before | FFs after | Fmax before | Fmax after |
|-----------|-------------|------------|------------|-----------|-------------|------------|
| coarse-64 | 12,286      | 10,871     | 8,086      | 7,504     | 121.8 MHz   | 154.2 MHz  |
| half-64   | 17,951      | 16,623     | 9,829      | 9,221     | 111.7 MHz   | 126.9 MHz  |
| full-64   | 15,738      | 14,409     | 8,870      | 8,262     | 103.9 MHz   | 119.4 MHz  |

## 6 Critical Paths

In both seeded matchers the worst path starts at the unregistered output of
a bank or own-word macro and ends in the first stage of a cost unit, at the
rank subtractor or at an adder of three census differences. The macro's
4.26 ns clock-to-output is kept to preserve its one-cycle read. Seed 1 of
full-64 gives:

```
Info:   clk-to-q  4.26  4.26 Source u_right.g_window[12].u_bank.g_32.u_ram.memory.0.0.DOB11
Info:      setup  0.00  8.59 Source u_right.g_cost[12].u_cost_b.rank_difference_TRELLIS_FF_Q_3.DI
Info: 5.31 ns logic, 3.28 ns routing
```

In half-64 the same path starts at the right reference's 512x30 own-word
macro (9.34 ns). The coarse matcher's worst path now runs through two levels
of its argmin tree (6.02 ns), and the validation's through the column sort
of its median (6.70 ns).

## 7 Whole Core

The core top `depth_core` (front end, matchers, row buffers and validation
at N = 64) was run once through the same flow with
`make ooc UNIT=depth_core FREQ=67`, which converts the divider and both
clock gates into enables on clk_core:

```
Converted 1048 registers, 374 memories and 0 print or check cells, removed 2 clock gates and 1 dividers in \depth_core.
unit=depth_core freq=67 seed=1 luts=48970 ffs=29541 ebr=111 dsp=0 fmax_mhz clk_core=94.0/67 met
```

The core fills 58% of the LUTs and 53% of the block RAM of the device, and
its worst path lies in the front end, from the full pixel delay to the window
lines (10.64 ns).

## 8 Not Checked

- The units and the core were timed without the rest of the design, so the
  congestion of the full device is not represented. nextpnr-ecp5 reports no
  hold figure.
- The whole core was run at N = 64 on seed 1 only.
