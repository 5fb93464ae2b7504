# Core Front End, Out-of-Context Timing

## 1 Set-up

The core front end (`depth_front`, 1280x800) was synthesized, placed and routed
alone in the LFE5U-85F-8, CABGA381, with `make ooc-core-front`. The harness
`front_ooc` adds the `ckdiv2_x1` divider that the core top instantiates, so
`syn/synth.tcl` converts every register and memory port on clk_div to clk_core
with the phase as clock enable, and a single clock is timed. The sram2p macros
map to DP16KD through the wrappers generated from `rtl/cells/macros.txt`.

The tools were Yosys 0.69 (`synth_ecp5 -nowidelut`) and nextpnr-ecp5 0.11
(`--out-of-context --placer static --freq 67`). The target is 67 MHz, which
leaves margin for routing inside the full device at the 50 MHz core clock.
Seeds 2 to 4 were run with `FRONT_SEEDS="2 3 4"`.

## 2 Results

The front end follows the revised row schedule of the specification (full row
f in period f + 24, half row h in period 2h + 21). The results of four seeds
are listed in the following table. LUTs are the TRELLIS_COMB count of nextpnr,
in which a CCU2C carry cell counts as two.

| Seed | LUTs  | FFs   | EBR | clk_core Fmax | Target |
|------|-------|-------|-----|---------------|--------|
| 1    | 6,217 | 4,050 | 54  | 93.4 MHz      | met    |
| 2    | 6,217 | 4,050 | 54  | 95.9 MHz      | met    |
| 3    | 6,217 | 4,050 | 54  | 103.9 MHz     | met    |
| 4    | 6,217 | 4,050 | 54  | 101.8 MHz     | met    |

The summary line of seed 1 reads:

```
unit=core_front freq=67 seed=1 luts=6217 ffs=4050 ebr=54 dsp=0 fmax_mhz clk_core=93.4/67 met
```

Every seed meets the target with at least 39% margin. Synthesis gives 2,117
LUT4, 1,376 CCU2C, 4,050 flip-flops and 54 DP16KD, and the clock check finds
all 4,156 clock pins on clk_core.

## 3 Row Schedule Revision

The seed medians need one more row of the coarser level, which moved the full
stream from period f + 18 to f + 24 and the half stream from 2h + 17 to
2h + 21. The pixel delays grew to match. The full delay now holds 22 rows
instead of 16 and the half delay 8 half rows instead of 6, each as one new
macro. The slot counters, the engine periods and the span of frame_active are
derived from the stream offsets in `depth_front`, and the transform engines
and the pyramid are unchanged.

The macros of the two delays are compared in the following table.

| Delay           | Before                  | After                   |
|-----------------|-------------------------|-------------------------|
| full, 1280 wide | sram2p_20480x16, 20 EBR | sram2p_28160x16, 28 EBR |
| half, 640 wide  | sram2p_3840x16, 4 EBR   | sram2p_5120x16, 5 EBR   |

The figures of the committed front end and of the revised one are compared in
the following table. The committed front end was run again on seed 1 with the
same tools and gave its recorded figures exactly.

| Build               | LUTs  | FFs   | EBR | Seed 1    | Seed 2    | Seed 3    | Seed 4    |
|---------------------|-------|-------|-----|-----------|-----------|-----------|-----------|
| first schedule      | 6,146 | 4,044 | 45  | 102.4 MHz | 100.3 MHz | 98.9 MHz  | 102.7 MHz |
| revised schedule    | 6,217 | 4,050 | 54  | 93.4 MHz  | 95.9 MHz  | 103.9 MHz | 101.8 MHz |

The 71 extra LUTs are mostly the read multiplexer over eight more blocks of the full
delay and one more of the half delay. The worst seed lost 5.5 MHz. The path is
the same as before, from the full delay into the full window lines, and it
has one logic level fewer, but its routing grew from 4.42 to 5.55 ns because
28 blocks are spread further across the device. No change was needed.

## 4 Resources by Block

The figures of a synthesis kept in hierarchy are compared with the
requirement's estimates in the following table. LUTs count a CCU2C as two.

| Block                                        | LUTs  | FFs   | EBR | Estimate LUTs | Estimate EBR |
|----------------------------------------------|-------|-------|-----|---------------|--------------|
| Pyramid, pixel delays and row schedule       | 586   | 385   | 36  | 3,000         | 12           |
| Transforms, three engines with window lines  | 4,274 | 3,667 | 18  | 6,600         | 30           |

The six rank and census pipelines take 3,372 of the transform LUTs, almost all
in the 288 pixel compares, which map to carry chains. Each 7x7 window of both
eyes holds 784 flip-flops.

The block RAM of each macro is given in the following table.

| Macro            | Use                                  | EBR |
|------------------|--------------------------------------|-----|
| sram2p_28160x16  | full pixel delay, 22 rows            | 28  |
| sram2p_5120x16   | half pixel delay, 8 half rows        | 5   |
| sram2p_640x18    | full row pair sums                   | 1   |
| sram2p_320x18    | half row pair sums                   | 1   |
| sram2p_640x16    | quarter pixel buffer, 2 rows         | 1   |
| sram2p_1280x96   | full window lines                    | 9   |
| sram2p_640x96    | half window lines                    | 6   |
| sram2p_320x96    | quarter window lines                 | 3   |
| Total            |                                      | 54  |

The pyramid row is above the estimate of 12 EBR because the estimate leaves
out the pixel delays of the row schedule, now 33 EBR.

## 5 Critical Path

At seeds 1, 2 and 4 the worst path starts at the full pixel delay, passes its
read multiplexer over 28 blocks and the select of the newest window row, and
ends at the write data register of the full window lines. At seed 3 it is the
same path of the half engine. The report of seed 1 gives:

```
Info:   clk-to-q  4.26  4.26 Source u_front.u_full_delay.memory.0.20.DOB0
Info:      setup  0.00  10.71 Source u_front.u_full_transform.line_wd_TRELLIS_FF_Q_57.DI
Info: 5.16 ns logic, 5.55 ns routing
```

The block RAM output is unregistered to keep the one-cycle read of the macro,
so its 4.26 ns clock-to-output is part of the path.

## 6 Clock Mapping, Before and After

The first runs were made with the first schedule, before the conversion pass
was in the flow. They synthesized `depth_front` directly and timed clk_div as
a second plain clock, also at 67 MHz. The following table compares them with
the converted build of the same schedule, both with seed 1.

| Build                               | Placer | LUTs  | FFs   | EBR | clk_core  | clk_div   |
|-------------------------------------|--------|-------|-------|-----|-----------|-----------|
| clk_div as a plain clock            | static | 6,143 | 4,043 | 45  | 94.4 MHz  | 129.1 MHz |
| clk_div as a plain clock            | heap   | 6,143 | 4,043 | 45  | 98.2 MHz  | 140.8 MHz |
| clk_div converted to a clock enable | static | 6,146 | 4,044 | 45  | 102.4 MHz | (clk_core) |

The conversion adds three LUTs and the phase register. The quarter engine
then meets the core clock as a single-cycle path, which is stricter than the
divided clock needs.

## 7 Not Checked

The unit was timed alone, so routing congestion inside the full device is not
represented. nextpnr-ecp5 reports no hold figure. The paths from the clk_core
command registers into the quarter engine are timed as clk_core paths, which
the conversion makes them. The crossing check of the full design covers them.

The streams of the revised schedule were compared word by word with a
reference of section 4 in simulation, at 128x64 and at 1280x800, before these
runs. That testbench is not yet part of CI.
