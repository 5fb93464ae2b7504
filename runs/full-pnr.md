<!-- ======================================================================
     full-pnr.md : whole design, placement and routing on the device
     ====================================================================== -->

# Whole Design on the LFE5U-85F

`hussar_fpga_top` was synthesized with `syn/synth.tcl`, including the step
that places the pad registers named in the pin tables in their I/O cells,
packed with the constraints of `fpga/hussar.lpf`, and placed and routed with
nextpnr-ecp5 0.11 on the LFE5U-85F-8 in CABGA381 (static placer). `make
full-pnr` runs the committed seed 1 and seeds 2, 3 and 4 side by side from
one netlist, one thread each, and then the crossing check on each. No
allow-fail or allow-unconstrained option was used. The sources are those of
commit 2378563 with the pin tables and the synthesis step committed with
this record; the RTL is the committed RTL.

## Result

The whole design does not yet meet timing on the committed seed. clk_sys
misses 125 MHz on seeds 1, 3 and 4, by 0.9 MHz on seed 1, and seed 2 meets
every clock. Every other clock meets on every seed, and no seed has a hold
violation. The release rule (every clock on seed 1 and on one other) is
therefore not met. The routed Fmax of every clock is listed in the
following table, in MHz.

| Clock | Constraint | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_sys | 125 MHz | 124.10 FAIL | 130.80 | 112.54 FAIL | 102.71 FAIL |
| clk_core | 50 MHz | 91.53 | 86.67 | 94.07 | 82.73 |
| clk_tx | 125 MHz | 149.93 | 134.84 | 143.51 | 135.81 |
| clk_usb | 60 MHz | 114.98 | 105.73 | 146.11 | 152.21 |
| clk_pix_l | 80 MHz | 102.81 | 86.56 | 93.63 | 110.78 |
| clk_pix_r | 80 MHz | 97.75 | 88.68 | 102.54 | 116.71 |
| clk_sdram_phase | 125 MHz | 837.52 | 1418.44 | 1416.43 | 1406.47 |
| clk_rx | 125 MHz | 877.19 | 1412.43 | 1406.47 | 1412.43 |
| oscillator | 25 MHz | 320.92 | 348.07 | 341.18 | 341.18 |
| hold violations | | 0 | 0 | 0 | 0 |

```
ERROR: Max frequency for clock                     '$glbnet$clk_sys': 124.10 MHz (FAIL at 125.00 MHz)
Info: Max frequency for clock '$glbnet$sensor_l_pclk$TRELLIS_IO_IN': 102.81 MHz (PASS at 80.00 MHz)
Info: Max frequency for clock                    '$glbnet$clk_core': 91.53 MHz (PASS at 50.00 MHz)
```

On all three failing seeds the slowest clk_sys path is the same loop of the
input bridge: from the head register of a frame intake (`held`) through the
judgement of a frame start against the latency window of the watchdog and
the untagged event back into the intake's head register, five LUTs with
2.0 ns of logic and 6.0 to 7.7 ns of routing. Out of context the unit
closes this loop at 172.8 MHz or better (runs/ooc-bridge.md), so it is
placement in the full device that stretches it. The fix is a register stage
in the judgement, so that a start marker is judged in one cycle and
consumed in the next, which would add one cycle to the allowance of section
3.2.2 of the specification. It is not yet made.

The slowest paths of seed 1 are listed in the following table.

| Clock | Path | Logic | Routing |
|---|---|---|---|
| clk_sys | intake head register, latency window judgement, back to the head register | 2.02 ns | 6.04 ns |
| clk_core | full-resolution delay line memory to the transform line register | 5.16 ns | 5.76 ns |
| clk_tx | MAC word select to the fixed header word | 2.02 ns | 4.65 ns |
| clk_pix_l | FV I/O register through the capture into a registered counter event | 2.32 ns | 7.41 ns |
| clk_pix_r | LV I/O register through the capture to the pixel register file | 2.34 ns | 7.89 ns |
| clk_usb | TXE# I/O register to the WR# decode | 1.40 ns | 7.30 ns |

The utilisation is the same on every seed and is listed below.

| Resource | Used | Device | Share |
|---|---|---|---|
| TRELLIS_COMB | 59,485 | 83,640 | 71% |
| TRELLIS_FF | 36,626 | 83,640 | 44% |
| TRELLIS_RAMW | 298 | 10,455 | 3% |
| DP16KD | 123 | 208 | 59% |
| TRELLIS_IO | 115 | 365 | 32% |
| IOLOGIC | 76 | 224 | 34% |
| DCCA | 9 | 56 | 16% |
| EHXPLLL | 1 | 4 | 25% |

The bitstream of every seed packs. The placement of seed 1 is shown in
`full-pnr-placement.png`, one dot per occupied logic cell.

The crossing check found 92 crossings between 33 pairs of clocks on seed 1,
none through an unlisted block and none over its bound. The tightest is the
bundled replay line request from clk_core into clk_sys, 5.68 ns against 8.0
ns (runs/crossings.md).

## Runs That Led Here

Each run below decided something, and the fix that followed is given with
it. The figures are routed clk_sys Fmax in MHz on seeds 1 to 4 unless noted.

| Run | Sources | clk_sys | Other clocks | Outcome and fix |
|---|---|---|---|---|
| 1 | f7250b6 with the first input bridge | 112.0, 102.4, 112.5, 123.9 | pixel clocks miss on seed 2 | replay request synchronizer into the slot table write; the bridge was revised for clk_sys (runs/ooc-bridge.md) |
| 2 | 0c930c2 with the revised bridge | 128.7, 155.4, 137.7, 126.7 | all met | every clock met on every seed, no hold violation |
| 3 | final bridge and top level, pad registers in the I/O cells | 104.8, 127.2, 130.6, 107.2 | pixel clocks 59 to 70 MHz on every seed | counter events and the phase hold went straight into carry chains and arbitration; both registered (commit f2ada4d) |
| 4 | 2378563, no pad registers in the I/O cells | 116.4, not finished, 135.8, 140.8 | all met | the intake loop above fails seed 1; seed 2 was still routing after an hour and was stopped |
| 5 | 2378563, pad registers in the I/O cells | 105.0, 120.4, 128.8, 121.9 | all met | trigger outputs and the reset of their I/O registers crossed the die from clk_sys; trigger registers left in the fabric |
| 6 | this record | 124.1, 130.8, 112.5, 102.7 | all met | the intake loop above |

The figures of run 4 and run 5 are listed below for comparison.

Run 4, pad registers in the fabric:

| Clock | Constraint | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_sys | 125 MHz | 116.36 FAIL | 112.44 FAIL | 135.81 | 140.83 |
| clk_core | 50 MHz | 92.48 | 88.79 | 92.60 | 92.77 |
| clk_tx | 125 MHz | 149.39 | 145.79 | 153.26 | 144.53 |
| clk_usb | 60 MHz | 150.49 | 114.64 | 137.68 | 147.99 |
| clk_pix_l | 80 MHz | 126.49 | 107.76 | 117.03 | 106.67 |
| clk_pix_r | 80 MHz | 129.62 | 140.31 | 130.11 | 106.08 |
| clk_sdram_phase | 125 MHz | 1412.43 | 890.47 | 1416.43 | 1406.47 |
| clk_rx | 125 MHz | 1406.47 | 736.92 | 859.11 | 1416.43 |
| oscillator | 25 MHz | 341.18 | 312.30 | 349.41 | 328.62 |
| hold violations | | 0 | 0 | 0 | 0 |

Run 5, pad registers in the I/O cells, trigger registers included:

| Clock | Constraint | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_sys | 125 MHz | 105.01 FAIL | 120.42 FAIL | 128.80 | 121.88 FAIL |
| clk_core | 50 MHz | 96.39 | 93.53 | 89.06 | 86.27 |
| clk_tx | 125 MHz | 131.46 | 147.82 | 150.81 | 150.63 |
| clk_usb | 60 MHz | 138.70 | 137.19 | 130.43 | 150.40 |
| clk_pix_l | 80 MHz | 103.07 | 95.37 | 100.74 | 97.28 |
| clk_pix_r | 80 MHz | 114.06 | 101.18 | 101.76 | 97.03 |
| clk_sdram_phase | 125 MHz | 1416.43 | 1416.43 | 1412.43 | 733.68 |
| clk_rx | 125 MHz | 516.00 | 1416.43 | 1416.43 | 1416.43 |
| oscillator | 25 MHz | 341.18 | 328.52 | 326.80 | 322.06 |
| hold violations | | 0 | 0 | 0 | 0 |

Runs 4 and 6 miss on the same intake loop, so the I/O registers are not
its cause. They are kept, because without them the SDRAM, sensor and USB
paths of the interface budgets fail by up to 3.3 ns (runs/io-timing.md).

## Not Checked

Pin timing is not analysed by nextpnr. The interface budgets of section 7 of
the interface document rest on the routed pin delays of this flow and on
assumed figures. The bitstream has not been loaded on a board.
