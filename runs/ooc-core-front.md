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

## 2 Results

The results of four seeds are listed in the following table. LUTs are the
TRELLIS_COMB count of nextpnr, in which a CCU2C carry cell counts as two.

| Seed | LUTs  | FFs   | EBR | clk_core Fmax | Target |
|------|-------|-------|-----|---------------|--------|
| 1    | 6,146 | 4,044 | 45  | 102.4 MHz     | met    |
| 2    | 6,146 | 4,044 | 45  | 100.3 MHz     | met    |
| 3    | 6,146 | 4,044 | 45  | 98.9 MHz      | met    |
| 4    | 6,146 | 4,044 | 45  | 102.7 MHz     | met    |

The summary line of seed 1 reads:

```
unit=core_front freq=67 seed=1 luts=6146 ffs=4044 ebr=45 dsp=0 fmax_mhz clk_core=102.4/67 met
```

Every seed meets the target with at least 47% margin. Synthesis gives 2,022
LUT4, 1,385 CCU2C, 4,044 flip-flops and 45 DP16KD, and the clock check finds
all 4,132 clock pins on clk_core.

## 3 Resources by Block

The figures of a synthesis kept in hierarchy are compared with the
requirement's estimates in the following table. LUTs count a CCU2C as two.

| Block                                        | LUTs  | FFs   | EBR | Estimate LUTs | Estimate EBR |
|----------------------------------------------|-------|-------|-----|---------------|--------------|
| Pyramid, pixel delays and row schedule       | 517   | 380   | 27  | 3,000         | 12           |
| Transforms, three engines with window lines  | 4,271 | 3,666 | 18  | 6,600         | 30           |

The six rank and census pipelines take 3,372 of the transform LUTs, almost all
in the 288 pixel compares, which map to carry chains. Each 7x7 window of both
eyes holds 784 flip-flops.

The block RAM of each macro is given in the following table.

| Macro            | Use                                  | EBR |
|------------------|--------------------------------------|-----|
| sram2p_20480x16  | full pixel delay, 16 rows            | 20  |
| sram2p_3840x16   | half pixel delay, 6 half rows        | 4   |
| sram2p_640x18    | full row pair sums                   | 1   |
| sram2p_320x18    | half row pair sums                   | 1   |
| sram2p_640x16    | quarter pixel buffer, 2 rows         | 1   |
| sram2p_1280x96   | full window lines                    | 9   |
| sram2p_640x96    | half window lines                    | 6   |
| sram2p_320x96    | quarter window lines                 | 3   |
| Total            |                                      | 45  |

The pyramid row is above the estimate of 12 EBR because the estimate leaves
out the pixel delays of the row schedule, 24 EBR.

## 4 Critical Path

At every seed the worst path starts at the full pixel delay, passes its read
multiplexer over 20 blocks and the select of the newest window row, and ends
at the write data register of the full window lines. The report of seed 1
gives:

```
Info:   clk-to-q  4.26  4.26 Source u_front.u_full_delay.memory.0.9.DOB1
Info:      setup  0.00  9.76 Source u_front.u_full_transform.line_wd_TRELLIS_FF_Q_69.DI
Info: 5.34 ns logic, 4.42 ns routing
```

The block RAM output is unregistered to keep the one-cycle read of the macro,
so its 4.26 ns clock-to-output is part of the path. No change was needed.

## 5 Clock Mapping, Before and After

The first runs were made before the conversion pass was in the flow. They
synthesized `depth_front` directly and timed clk_div as a second plain clock,
also at 67 MHz. The following table compares them with the converted build,
both with seed 1.

| Build                               | Placer | LUTs  | FFs   | EBR | clk_core  | clk_div   |
|-------------------------------------|--------|-------|-------|-----|-----------|-----------|
| clk_div as a plain clock            | static | 6,143 | 4,043 | 45  | 94.4 MHz  | 129.1 MHz |
| clk_div as a plain clock            | heap   | 6,143 | 4,043 | 45  | 98.2 MHz  | 140.8 MHz |
| clk_div converted to a clock enable | static | 6,146 | 4,044 | 45  | 102.4 MHz | (clk_core) |

The conversion adds three LUTs and the phase register. The quarter engine
then meets the core clock as a single-cycle path, which is stricter than the
divided clock needs.

## 6 Not Checked

The unit was timed alone, so routing congestion inside the full device is not
represented. nextpnr-ecp5 reports no hold figure. The paths from the clk_core
command registers into the quarter engine are timed as clk_core paths, which
the conversion makes them. The crossing check of the full design covers them.
