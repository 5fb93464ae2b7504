# verif-core: disparity core against the model

The testbenches in `tests/unit/core` drive `depth_front`, `depth_match` and
`depth_core` in Verilator 5.046 and compare every word they produce with
`hussar::run` on the same image pair and configuration. The replay stream
follows specification section 5.1 (pixel i in cycle 5(i >> 2) + (i & 3), a
frame start with its trigger count, 33 blank lines unless stated, random
values on every input that is not valid). Output row f is expected in line
period f + 26 as W consecutive words (section 5.2), and the transform streams
of `depth_front` in the periods and cycle windows of section 5.6. The trace
taps carry no row number, so their words are taken in raster order from the
start of each frame. Undriven state starts random (`--x-initial unique`,
seed 7). The four-state run uses Icarus Verilog 13.

The configurations are listed in the following table. The specification
gives no line length for reduced frames, so one was chosen per width with
room for the matchers.

| Configuration | Width x height | COARSE_DISP | Line cycles | Used by |
|---|---|---|---|---|
| small | 128 x 64 | 8 | 400 | front, match, core scenarios, planted faults |
| scene | 160 x 96 | 16 | 480 | seven rendered scenes, back to back |
| xprop | 64 x 16 | 8 | 200 | Icarus four-state run |
| full | 1280 x 800 | 64 | 2,000 | seven rendered scenes, one run each |

Commands: `make test-core-front test-core-match test-core-frames
test-core-edges test-core-abort test-core-reset test-core-scenes
test-core-checks test-core-xprop` and `make full-core-scenes`.

## Reduced frames

Every Verilator scenario passes with no mismatching word, output or tap. The
scenarios and their figures are listed in the following table (cycles of
clk_core and wall time of the simulation).

| Run | Frames | Content | Cycles | Wall | Result |
|---|---|---|---|---|---|
| front random | 6 | textures, flat areas, noise, ramp 0 to 4N-1, saturated | 234,413 | 0.6 s | pass |
| front edges | 3 | 4N-1 and 4N-3 against the edges | 118,013 | 0.3 s | pass |
| front abort | 6 | aborts at periods 10, 58 and 30, then good frames | 159,231 | 0.4 s | pass |
| front reset | 4 | clk_core resets at periods 47 and 84 | 131,866 | 0.4 s | pass |
| match random, edges, abort, reset | 19 | as above, streams from the model | 643,523 | 7.0 s | pass |
| match jitter | 6 | stream starts drawn from cycles 0 to 63 | 234,413 | 2.9 s | pass |
| core frames | 6 | thresholds (0,0), (15,15), (3,1), others, changed mid-frame in two | 234,413 | 4.7 s | pass |
| core frames, 28 blank lines | 6 | the same with the shortest frame | 222,413 | 2.2 s | pass |
| core edges | 3 | design review R9 case | 118,013 | 2.0 s | pass |
| core abort | 6 | no rows out, 33 rows out with the row cut, at a line start | 159,231 | 2.7 s | pass |
| core reset | 4 | reset with rows out and in blanking, frame start in the first cycle after release | 131,866 | 2.1 s | pass |
| core scenes | 7 | rendered scenes at 160 x 96 | 435,373 | 6.2 s | pass |

The aborted frames behave as section 5.2 states. The frame aborted in period
58 had 33 rows out, the row in progress was cut and one out_frame_abort
followed. The frame aborted in period 10 had no rows out and no pulse. The
stream timing seen in the small configuration is shown below.

    period_start follows in_line_start by 1 cycles
    full stream rows start in cycles 14 to 14 and end in cycles 141 to 141 of their periods
    half stream rows start in cycles 14 to 14 and end in cycles 77 to 77 of their periods
    quarter stream rows start in cycles 26 to 26 and end in cycles 88 to 88 of their periods
    output rows start in cycles 13 to 13 and end in cycles 140 to 140 of their periods

The core also passes the random scenario with 200-cycle lines at 128 x 64,
the same ratio of line to width as the full frame. The core scenarios pass
again with the image seeds 2 to 6, 8 and 9, and with the seeds 2 to 6, 8, 9
and 11 for the random initial state.

## Full-size scenes

Each scene of `tests/cases/scenes` was rendered at 1280 x 800 and run as one
frame with COARSE_DISP 64, three runs at a time. Every output word and every
tap word matches the model. The results are listed in the following table.

| Scene | Cycles | Wall | Valid | Left-right | Median | Result |
|---|---|---|---|---|---|---|
| fronto | 1,674,013 | 30.2 s | 964,453 | 55,835 | 3,712 | pass |
| full_range | 1,674,013 | 34.3 s | 899,735 | 122,747 | 1,518 | pass |
| layers | 1,674,013 | 29.8 s | 897,592 | 124,385 | 2,023 | pass |
| left_edge | 1,674,013 | 30.7 s | 886,996 | 134,947 | 2,057 | pass |
| low_contrast | 1,674,013 | 24.9 s | 958,224 | 63,655 | 2,121 | pass |
| slanted | 1,674,013 | 31.2 s | 959,207 | 63,609 | 1,184 | pass |
| small_objects | 1,674,013 | 20.2 s | 953,769 | 67,664 | 2,567 | pass |

The simulation runs at 49,000 to 83,000 cycles per second, depending on the
load of the shared machine, so one 1,666,000-cycle frame takes 20 s to 35 s.
The runs include 8,013 cycles of reset and drain around the frame. Output rows start in cycle 13 and end in
cycle 1,292 of their periods.

## Four-state run after reset

`test-core-xprop` fails, because Icarus does not elaborate `match_search`.

    rtl/core/match_search.sv:351: error: the type of the variable 'bank_word' doesn't match the context type.
    rtl/core/match_search.sv:360: error: the type of the variable 'bank_word' doesn't match the context type.

Both lines assign the whole array `bank_word`, whose elements are driven by
module ports, to a flop array. Icarus 13 treats it as a net array and refuses
the assignment. Verilator and read_slang accept it. With a copy of the file in
the build folder that assigns the 16 elements in a loop, the run passes, as
shown in the following table.

| match_search | Elaboration | Unknown control outputs after reset | Words checked | Result |
|---|---|---|---|---|
| as committed | 8 errors | not run | none | fail |
| element-wise copy | clean | 0 | 1,024 of 1,024, all equal to the model | pass |

The testbench first used `$isunknown` on the concatenated control outputs.
Icarus then reported unknown values in the cycle after each failed word
compare, while the same signals printed as known. The check now reduces the
bits with XOR and compares the result with x. Forcing out_valid to x for one
cycle (`+inject_x`) is reported as expected.

    ERROR cycle 15: unknown control output: out_valid x out_row_start 0 out_frame_end 0 out_frame_abort 0
    FAIL: 1 errors

## Cell models and reset

`rtl/cells/macros.txt` lists sram2p_320x9, 640x9, 1280x9 and 1280x32, which
`match_rows` uses, but their models were not generated in `rtl/cells`, so every
build of `depth_match` and `depth_core` stops with MODMISSING. The runs above
used models written by `scripts/gen_cells.py --rtl-dir` into the build folder
(`VC_CELL_DIR`).

In the two-state simulation an asynchronous reset that is low from time 0
never reaches the flops on clk_div, because the divider holds clk_div low and
no falling edge of the reset is seen. The first runs showed quarter rows
outside any frame for this reason. The testbenches now start with the reset
high for one evaluation, as a four-state reset from x does.

With the initial state seed 2, the model of sram2p_320x9 reported a write
beyond its last word at time 0, before any clock edge. The address is that of
the model's own randomized write stamp, so reports from time 0 are now left
out of the count and every later one fails the run.

## Checks that were seen to fail

`test-core-checks` plants one wrong expectation in the last frame of the
random scenario and requires an error that names it. The planted faults are
listed in the following table.

| Fault | Testbench | Error |
|---|---|---|
| output bit 2 at row 32, column 65 | core | mismatch output frame 5 row 32 column 65 expected 0x8004 got 0x8000 |
| half right disparity at row 16, column 32 | core | mismatch half right frame 5 row 16 column 32 expected 0x1 got 0x0 |
| no-candidate flag, full left | core | mismatch full left frame 5 row 32 column 65 expected 0x200 got 0x0 |
| trigger count bit 31 | core | frame 5 row 0 carries count 0x95fb9e5c, expected 0x15fb9e5c |
| output one period late | core | frame 0 row 0 starts in cycle -387 of period 27 |
| quarter right transform bit 24 | front | mismatch quarter transform right frame 5 row 8 column 16 |

A truncated PGM stops the scene testbench with exit code 2, and a wrong
location in the planted table makes `test-core-checks` fail.

## Not checked

Reason codes 1 (no candidate) and 2 (out of view) never occur at the core
ports. Every frame above reports no window without a candidate, as section
4.7 predicts, so the no-candidate path of the seeded matchers is not exercised
by these testbenches. The taps are checked for order and value, not for
timing, and frame_active only for being high up to period H + 25, because the
specification defines neither further. The COARSE_DISP 70 configuration was
not run.

## Disparities of 256 and above

The configurations above stop at 4N - 1 = 255, so bit 8 of a disparity never
reached the full matcher's rows, validation or the output word. A wide
configuration, 384 x 48 with COARSE_DISP 70 and 800-cycle lines, now runs the
random, edges, abort and reset scenarios of `tb_core` in CI
(`test-core-wide-random`, `-edges`, `-abort` and `-reset`). A left pixel sees
a surface at disparity d only from column d on, so 384 columns leave 105
columns at 279. The last full right disparity of a row leaves in cycle 720
of its period, so 800-cycle lines leave 80 cycles. Shorter lines were tried
on the random scenario. Up to 683 cycles tap words fail. From 684
to 700 cycles every tap word is right, but the left-right check of the last
columns fails in some rows (row 0 of frame 1, columns 369 to 383, at 690
cycles), so validation does not find those right disparities where it reads
them. From 702 cycles on the run passes. The edges scenario passes from 684
cycles on and does not show the second limit. At 800 cycles all four
scenarios also pass with the image seeds 2 and 3.

Two scenarios were changed so that each reaches the range. The ramp of the
random scenario rises by 0.73 per column at this width and is not matched near
the top, so a range that passes 255 adds a seventh frame, a slant from 4N - 1
down to 256 in the left third of the right image. The smaller configurations
keep their six frames. The aborted frame with rows out moves from disparity
2N + 1 to 4N - 5 in every configuration. The testbench counts the output words
of disparity 256 or more and fails with `--min-high 1` when no valid one
was seen. The results are listed in the following table.

| Run | Frames | Cycles | Wall | Words of 256 or more | Valid | Largest | Result |
|---|---|---|---|---|---|---|---|
| wide random | 7 | 456,813 | 3.2 s | 3,833 | 2,435 | 279 | pass |
| wide edges | 3 | 197,613 | 1.5 s | 13,177 | 11,067 | 279 | pass |
| wide abort | 6 | 273,631 | 2.0 s | 2,258 | 1,948 | 275 | pass |
| wide reset | 4 | 221,266 | 2.4 s | 2,223 | 1,326 | 279 | pass |
| full size, high_range, COARSE_DISP 70 | 1 | 1,674,013 | 15.1 s | 468,158 | 447,277 | 279 | pass |
| full size, high_range, COARSE_DISP 64 | 1 | 1,674,013 | 14.2 s | 0 | 0 | 255 | pass |

The four wide runs share one Verilator build of 33 s, and each took 35 s to
37 s of wall time in a suite of the four with 4 jobs. The full-size runs used
the `full-core-scenes` rule on the new scene alone, the first with
`VC_FULL="1280 800 70 2000"`. After the scenario changes, `test-core-front`,
`test-core-match`, `test-core-frames`, `test-core-edges`, `test-core-abort`,
`test-core-reset`, `test-core-scenes` (eight scenes), `test-core-checks` and
`test-core-xprop` pass again.

Two bad cases were run. A copy of `match_validate` that writes the right
disparity rows without bit 8 fails the wide edges run, as shown below.
Every valid word of 256 or more becomes a left-right failure, and 464 words
that the model marks invalid come out valid.

    output words of disparity 256 or more 13177, valid 0, largest disparity 279
    ERROR cycle 197613: 0 valid output words of disparity 256 or more, at least 1 required
    FAIL: 11902 errors, 11901 mismatching words

The small configuration cannot reach 256, and its edges run with
`--min-high 1` fails with the same error and no mismatching word.

The coarse and half taps never carry bit 8, because their ranges end at 70
and 139. `tb_front`, `tb_match` and the four-state run were not built at
COARSE_DISP 70.

## The range of the first release, N = 64

The product build runs at N = 70, and N = 64 stays a supported build. Until
now lint-top-64 only elaborated it, and full-core-scenes ran at the product's
range only. The core is now simulated at N = 64 against the model by the
checks of the following table.

| Check | Set | Configuration | Content |
|---|---|---|---|
| test-core-wide64-random | CI | 384 x 48, N = 64, 800-cycle lines | the six frames of the random scenario |
| test-core-wide64-edges | CI | 384 x 48, N = 64, 800-cycle lines | 4N - 1, 4N - 3 and 4N - 16 against both edges (R9) |
| full-core-scenes-64 | full | 1280 x 800, N = 64, 2,000-cycle lines | every scene of `tests/cases/scenes`, one run each |

Every word and tap must equal the model, as in the other runs. Each log must
also name COARSE_DISP 64 in its configuration line and show no output word
of disparity 256 or more. The 384-column frames put surfaces up to disparity
279 in view, so a build at 70 emits words above 255 when the model is built
at 70 as well, and mismatches the model when only the RTL is. The full-size
run renders its scenes into a folder of its own, so that it never races
full-core-scenes on the renders when both run in `make full`.

The results are listed in the following table. The wide build took 54 s
with two jobs on a machine load of about 15.

| Run | Frames | Cycles | Wall | Words of 256 or more | Largest | Result |
|---|---|---|---|---|---|---|
| wide64 random | 6 | 392,013 | 3.2 s | 0 | 252 | pass |
| wide64 edges | 3 | 197,613 | 1.9 s | 0 | 255 | pass |

`make full-core-scenes-64` took 109 s in all, with the renders, the
full-size build and three runs at a time. The results are listed in the
following table.

| Scene | Cycles | Wall | Valid | Left-right | Median | Largest | Result |
|---|---|---|---|---|---|---|---|
| fronto | 1,674,013 | 14.4 s | 964,453 | 55,835 | 3,712 | 242 | pass |
| full_range | 1,674,013 | 14.3 s | 899,735 | 122,747 | 1,518 | 255 | pass |
| high_range | 1,674,013 | 13.6 s | 330,834 | 663,138 | 30,028 | 255 | pass |
| layers | 1,674,013 | 15.1 s | 897,592 | 124,385 | 2,023 | 255 | pass |
| left_edge | 1,674,013 | 15.9 s | 886,996 | 134,947 | 2,057 | 252 | pass |
| low_contrast | 1,674,013 | 14.5 s | 958,224 | 63,655 | 2,121 | 255 | pass |
| slanted | 1,674,013 | 15.2 s | 959,207 | 63,609 | 1,184 | 242 | pass |
| small_objects | 1,674,013 | 14.9 s | 953,769 | 67,664 | 2,567 | 240 | pass |

The counts of the seven scenes that the section on full-size scenes lists
are the same as there, which were taken at N = 64 before the range change.
high_range places a wall at 279, a disc at 268 and a ramp from 256 to 279
in front of a background at 30, so every surface but the background lies
beyond the top of the range at N = 64, and 663,138 of its pixels fail the
left-right check.

The range check was seen to fail once. The edges run was built with
`VC_WIDE64="384 48 70 800"` in a separate build folder, so that both the RTL
and the model were at 70. Every word equalled the model, and the check
failed on the range, as shown below.

    output words of disparity 256 or more 13177, valid 11067, largest disparity 279
    ../loss64-build/bad70/verif_core/core_wide64/edges.log: not a run of the range N = 64 (configuration and largest disparity above)
    make: *** [mk/verif_core.mk:156: test-core-wide64-edges] Error 1

full-core-scenes now shares its recipe with the N = 64 run, which passes it
the range check as a further step. The commands of the run at 70 are the
same apart from the joining of continued lines, and it was run again after
the change. All eight scenes passed in 99 s, high_range with 447,277 valid
words of 256 or more as before.

Two limits of the core builds were met. `vc_build` links the model library
as `$(CURDIR)/$(MODEL_LIB)`, so a BUILD path outside the checkout must be
given relative to it (`BUILD=../loss64-build`). The builds carry no stamp of
their configuration, so a configuration changed on the command line reuses an
existing binary, which is why the bad case had a build folder of its own.
The abort and reset scenarios, `tb_front`, `tb_match` and the four-state run
were not run at N = 64.
