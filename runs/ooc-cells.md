# Cell Library Test Design, Conversion and Out-of-Context Timing

## 1 Set-up

The test design `cells_case` (`tests/cases/cells/cells_case.sv`) holds a clock
gate on the source clock, the divider, a gate on the divided clock, a 16x8
macro on the gated clock and a 256x16 macro written on the gated divided clock
and read on the divided clock. It was run through `syn/synth.tcl` and placed
and routed alone with `make ooc-cells`, which calls
`make ooc UNIT=cells_case FREQ=67`.

The tools were Yosys 0.69 (`synth_ecp5 -nowidelut`) and nextpnr-ecp5 0.11
(`--85k --package CABGA381 --speed 8 --out-of-context --placer static`, seed 1).

## 2 Results

The conversion pass and the clock check report:

```
Converted 8 registers, 2 memories and 0 print or check cells, removed 2 clock gates and 1 dividers in \cells_case.
check_clocks:    111 clock pins on port clk
check_clocks: 111 clock pins checked in 201 cells, 0 violations
```

Synthesis gives 59 LUT4, 32 CCU2C, 107 TRELLIS_FF, 2 TRELLIS_DPR16X4 and
1 DP16KD, which is the block RAM count of the macro table for the two macros.
The summary line of the routed run reads:

```
unit=cells_case freq=67 seed=1 luts=157 ffs=107 ebr=1 dsp=0 fmax_mhz clk=347.1/67 met
```

LUTs are the TRELLIS_COMB count of nextpnr, in which a CCU2C counts as two.
The worst path runs from the write address register of the 256x16 macro
through the carry chain that forms its read address into the block RAM:

```
Info:   clk-to-q  0.40  0.40 Source large_address_TRELLIS_FF_Q.Q
Info:      setup  0.17  2.88 Source u_large.memory.0.0.ADB11
Info: 1.36 ns logic, 1.52 ns routing
```

The converted netlist (`converted.v`, generic cells after the pass) was
simulated with the Yosys simulation library for 6,000 cycles with a reset in
the middle. Its trace is identical, cycle by cycle, to those of the RTL with
the behavioural cells in Icarus and in Verilator.

## 3 Write Enables Split by the Conversion

The first run mapped the two macros to 4 DP16KD and 8 TRELLIS_DPR16X4. The
pass had gated the write enable of each memory with one AND cell as wide as
the word. The enable bits then came from different cell outputs, so
`memory_libmap` took each bit for a separate byte enable and split the
memories. The behaviour was right, only the mapping wasted blocks. The pass
now gates each distinct enable bit once and reuses the result, so a
word-wide enable stays one signal. The effect is shown in the following
table.

| Run                       | DP16KD | TRELLIS_DPR16X4 | Trace equal |
|---------------------------|--------|-----------------|-------------|
| Enable gated as a word    | 4      | 8               | yes         |
| Enable gated bit by bit   | 1      | 2               | yes         |

## 4 Placer

The static placer was compared with the default analytic placer (heap) on
two netlists, with three threads and seed 1. The second is the coarse matcher
(`match_coarse`, 6,236 LUT4, 969 CCU2C, 6,459 flip-flops) as it stood in the
working copy before its first commit, so its figures will change. The
results are listed in the following table.

| Netlist       | Placer | Wall time | LUTs  | Fmax      |
|---------------|--------|-----------|-------|-----------|
| cells_case    | static | 18.3 s    | 157   | 347.1 MHz |
| cells_case    | heap   | 1.7 s     | 157   | 272.0 MHz |
| match_coarse  | static | 149.6 s   | 9,462 | 177.0 MHz |
| match_coarse  | heap   | 118.5 s   | 9,462 | 175.1 MHz |

The static placer spends about 15 s inserting spacers over the whole device
before it starts, and it was slower on both netlists. The flow keeps it as
the default, and `PLACER=heap` selects the other one for a unit.

## 5 Not Checked

- The mapped netlist (`netlist.v`) was not simulated. The Yosys simulation
  library has DP16KD only as a black box, so the equivalence is shown on the
  converted netlist before technology mapping.
- `make synth-check` fails, because the FPGA top level `hussar_fpga_top` does
  not exist yet.
- A unit is timed against one frequency for every clock. A unit with clocks
  of different frequencies must be run at the highest of them.
