<!-- ======================================================================
     full-pnr.md : whole design, placement and routing on the device
     ====================================================================== -->

# Whole Design on the LFE5U-85F

`hussar_fpga_top` was synthesized with `syn/synth.tcl`, packed with the
constraints of `fpga/hussar.lpf`, and placed and routed with nextpnr-ecp5
0.11 on the LFE5U-85F-8 in CABGA381 (static placer). Seed 1 is the committed
seed of `make full-pnr`, and seeds 2, 3 and 4 were run beside it from the
same netlist with `make pnr-top TOP_SEED=n`, one thread each. The sources
were those of commit f7250b6-dirty, with the input bridge instantiated in
the subsystem. No allow-fail or allow-unconstrained option was used.

## Result

The whole design does not yet meet timing. On every seed clk_sys misses its
125 MHz constraint after routing, by 1 MHz on seed 4 and by 13 to 23 MHz on
the others. Every other clock passes on seeds 1, 3 and 4, and no seed has a
hold violation. The routed Fmax of every clock on every seed is listed below.

| Clock            | Constraint | Seed 1       | Seed 2       | Seed 3       | Seed 4       |
|------------------|------------|--------------|--------------|--------------|--------------|
| clk_sys          | 125 MHz    | 112.0 FAIL   | 102.4 FAIL   | 112.5 FAIL   | 123.9 FAIL   |
| clk_sdram_phase  | 125 MHz    | 1412.4 PASS  | 1412.4 PASS  | 819.0 PASS   | 1406.5 PASS  |
| clk_core         | 50 MHz     | 93.7 PASS    | 91.0 PASS    | 87.4 PASS    | 92.7 PASS    |
| clk_tx           | 125 MHz    | 154.4 PASS   | 150.7 PASS   | 154.8 PASS   | 155.4 PASS   |
| clk_rx           | 125 MHz    | 1416.4 PASS  | 1418.4 PASS  | 1412.4 PASS  | 1416.4 PASS  |
| clk_usb          | 60 MHz     | 130.1 PASS   | 116.0 PASS   | 124.5 PASS   | 135.5 PASS   |
| clk_pix_l        | 80 MHz     | 95.7 PASS    | 73.0 FAIL    | 82.1 PASS    | 95.3 PASS    |
| clk_pix_r        | 80 MHz     | 90.1 PASS    | 78.4 FAIL    | 81.8 PASS    | 90.2 PASS    |
| oscillator       | 25 MHz     | 342.9 PASS   | 328.6 PASS   | 328.5 PASS   | 305.3 PASS   |

```
Info: Max frequency for clock                    '$glbnet$clk_core': 93.72 MHz (PASS at 50.00 MHz)
ERROR: Max frequency for clock                     '$glbnet$clk_sys': 112.04 MHz (FAIL at 125.00 MHz)
Info: Max frequency for clock '$glbnet$sensor_r_pclk$TRELLIS_IO_IN': 90.07 MHz (PASS at 80.00 MHz)
Info: 2.74 ns logic, 6.18 ns routing        (clk_sys)
Info: 5.16 ns logic, 5.51 ns routing        (clk_core)
```

The slowest paths of seed 1 are listed in the following table. Every one of
them is dominated by routing. The same clk_sys path is the slowest on seed 4
(2.74 ns logic, 5.33 ns routing), and on seed 2 the left pixel clock fails on
the write address of its capture FIFO memory, with 11.49 ns of routing.

| Clock     | Path                                                                 | Logic   | Routing |
|-----------|----------------------------------------------------------------------|---------|---------|
| clk_sys   | replay request synchronizer to the slot table entry write register   | 2.74 ns | 6.18 ns |
| clk_core  | full-resolution delay line memory to the transform line register     | 5.16 ns | 5.51 ns |
| clk_pix_l | registered FV pin to the address of the left capture FIFO memory     | 2.80 ns | 7.65 ns |
| clk_pix_r | capture marker flag to the address of the right capture FIFO memory  | 2.40 ns | 8.71 ns |

The utilisation after packing is listed below. It is the same on every seed.

| Resource      | Used   | Device | Share |
|---------------|--------|--------|-------|
| TRELLIS_COMB  | 58,427 | 83,640 | 69%   |
| TRELLIS_FF    | 35,841 | 83,640 | 42%   |
| TRELLIS_RAMW  | 298    | 10,455 | 2%    |
| DP16KD        | 123    | 208    | 59%   |
| TRELLIS_IO    | 115    | 365    | 31%   |
| DCCA          | 9      | 56     | 16%   |
| EHXPLLL       | 1      | 4      | 25%   |

The placement of seed 1 is shown in `full-pnr-placement.png`, one dot per
occupied logic cell.

## Earlier Run

Before the input bridge was in the tree, the subsystem held its outputs
idle and synthesis removed most of the core, which then received no replay
stream. That partial design used 15,362 TRELLIS_COMB, 10,703 TRELLIS_FF and
11 DP16KD, and every clock met its constraint on seed 1 (clk_sys at 167.0
MHz, clk_core at 139.4 MHz). Its figures no longer describe the design.

## Not Checked

The clk_sys failure is not fixed. The slot table entry write and the
replay request logic need a register stage or a placement region before the
run is repeated. Pin timing is not analysed by nextpnr, so the SDRAM, RGMII
and USB interfaces rest on the derivations of section 1 of the interface
document. The crossings appear in the log as max delays between clocks and
have not been compared with the bounds of the crossing list. The
bitstream is written before the target fails, but it has not been loaded on
a board.
