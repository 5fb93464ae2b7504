<!-- ======================================================================
     full-pnr.md : whole design, placement and routing on the device
     ====================================================================== -->

# Whole Design on the LFE5U-85F

`hussar_fpga_top` was synthesized with `syn/synth.tcl`, including the clock
conversion and the step that places the pad registers named in the pin
tables in their I/O cells, packed with the constraints of
`fpga/hussar.lpf`, and placed and routed with nextpnr-ecp5 0.11 on the
LFE5U-85F-8 in CABGA381 (static placer). `make full-pnr` runs the committed
seed 1 and seeds 2, 3 and 4 side by side from one netlist, one thread each,
then the crossing check on each. No allow-fail or allow-unconstrained option
was used. Each run names the commit of its sources.

## Result

The release rule (every clock with no hold violation on seed 1 and on one
other seed) is not met. The most recent complete run is run 10 (commit
5839274). Seed 3 meets every clock. Seeds 1, 2 and 4 meet every clock but
clk_sys, which reaches 123.1, 119.2 and 119.4 MHz against 125 MHz. No seed
has a hold violation, and the bitstream of every seed packs. The routed
Fmax of every clock is listed under Runs of the Peripheral Units.

On the three failing seeds the slowest clk_sys path runs from a client's
request register (the replay reader's line request, or its
acknowledge) through the round robin of the SDRAM arbiter into the grant
and command registers of the controller, 11 steps with 2.2 ns of logic and
about 6 ns of routing across the right-hand side of the device. Commit
baa3876 registers the request vector ahead of the arbiter, which removes
the client logic and its route from that cycle (section 7.9 of the
specification: one cycle more of wait). Run 11 on that commit removed that
path, and on seeds 2 and 3, the two that had finished routing when this
record was written, clk_sys reached 114.7 MHz on the next path: the block
read's word FIFO write into the registered full compare of cdc_fifo (see
the table under Runs of the Peripheral Units).

The device is 77% full in LUTs (65,010 of 83,640 TRELLIS_COMB), 126 of 208
EBR. The utilisation of run 10 is listed below.

| Resource | Used | Device | Share |
|---|---|---|---|
| TRELLIS_COMB | 65,010 | 83,640 | 77% |
| TRELLIS_FF | 40,185 | 83,640 | 48% |
| TRELLIS_RAMW | 323 | 10,455 | 3% |
| DP16KD | 126 | 208 | 61% |
| TRELLIS_IO | 115 | 365 | 31% |
| IOLOGIC and SIOLOGIC | 76 and 24 | 224 and 141 | |
| DCCA | 9 | 56 | 16% |
| EHXPLLL | 1 | 4 | 25% |

The crossing check (with the checker of commit baa3876) finds 124
crossings between 35 pairs of clocks on seeds 1 and 3 of run 10 and fails
one: the ARP request bundle from clk_rx was written straight into
distributed RAM in clk_tx, and nextpnr reports no routed arrival for the
input leg of that RAM, so the bound cannot be checked. Commit baa3876
captures the bundle in flops on its event, which the check bounds like the
other bundles. Every other crossing is listed, synchronized and within its
bound.

## Units and Placement

The logic of seed 1 of run 10 by unit of the estimate table of the
requirements is listed in the following table (`scripts/unit_usage.py` on
the routed netlist). Cells that the packer made, such as carry feeds, take
the unit of their neighbours.

| Unit | Count | LUTs, estimate | LUTs, design | Block RAMs, estimate | Block RAMs, design | Flip-flops |
|---|---|---|---|---|---|---|
| Sensor capture and input bridge | 2 | 3,200 | 4,249 | 8 | 7 | 2,239 |
| SDRAM controller and arbiter | 1 | 2,800 | 553 | 10 | 0 | 327 |
| Pyramid downscaler, per eye | 2 | 3,000 | 648 | 12 | 48 | 310 |
| Rank and census transform, per eye and level | 6 | 6,600 | 5,687 | 30 | 6 | 3,749 |
| Coarse full-range matcher, both directions | 1 | 9,000 | 11,031 | 16 | 8 | 7,478 |
| Seeded matcher, half and full resolution | 2 | 16,000 | 30,809 | 24 | 42 | 17,496 |
| Left-right check and median filter | 1 | 4,500 | 754 | 16 | 7 | 486 |
| Output bridge, MAC and framer | 1 | 3,000 | 2,702 | 8 | 5 | 2,664 |
| Host port, registers, I2C, trace | 1 | 3,500 | 8,047 | 8 | 3 | 5,163 |
| Top level, resets and I/O | 1 | 0 | 530 | 0 | 0 | 273 |
| Total | | 51,600 | 65,010 | 132 | 126 | 40,185 |

The placement of seed 1 of run 10 is shown in `full-pnr-placement.png`, one square
per logic site, coloured by the unit that holds most of its cells. The
colour bars below the device follow the order of the table: sensor capture
and input bridge, SDRAM controller, pyramid and row delays, transforms,
coarse matcher, seeded matchers, validation, output bridge, host port with
registers, I2C, MDIO and trace, and the top level.

## Runs of the Peripheral Units

Run 7 took the register stage of the intake judgement alone. Runs 8 to 11
carried the trace, I2C, MDIO, receive and block-read units, 65,000 LUTs or
77% of the device. Each run below decided something.

| Run | Sources | clk_sys | Other clocks | Outcome and fix |
|---|---|---|---|---|
| 7 | 73e3e90, intake verdict registered | 131.4, 101.9, 124.8, 130.7 | seed 2 clk_pix_r 62.7 | every clock met on seeds 1 and 4. Seed 2 missed clk_pix_r on the capture FIFO's full compare, whose LUTs the placer spread over the device; seeds 2 and 3 missed clk_sys on the reset recovery from the clk_sys synchronizer to the SDRAM pads' I/O registers. Fix: registered full flag in cdc_fifo, own reset synchronizer for the SDRAM controller (33c9596) |
| 8 | 3bf9482, all units | stopped in synthesis | | superseded by the fixes above |
| 9 | 33c9596 | 111.1, 111.2, 116.8, stopped | clk_tx 105.8 to 111.4; clk_pix_r 77.0 and 78.6 | clk_tx on the MAC header select (14 to 15 LUTs); clk_sys on the block read's request and on the round robin; pixel clocks from the pad registers across the device. Fixes: AND-OR header select, registered request decision, mask arbiter, decoded register read, capture input register (28fb530 to 5839274) |
| 10 | 5839274 | 123.1, 119.2, 134.3, 119.4 | all met | every clock met on seed 3. The other seeds missed clk_sys on the client request through the round robin into the grant and command registers. The crossing check failed on the ARP request bundle written straight into distributed RAM. Fixes: registered request vector, ARP bundle captured in flops (baa3876) |
| 11 | baa3876 | seeds 2 and 3: 114.7 and 114.7; seeds 1 and 4 still routing when this record was written | clk_tx, clk_pix_l and clk_pix_r met on seeds 2 and 3 (144.6 to 148.5, 94.2 to 110.9 MHz), no hold violation | the request register removed the arbitration path. The next clk_sys path runs from the block read's registered request check through the write of its word FIFO into the registered full compare of cdc_fifo (10 steps, 2.0 ns of logic), because the FIFO's block RAM sits far from the SDRAM side of the block read. Not fixed: the words would enter the FIFO from a register |

Run 7:

| Clock | Constraint | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_sys | 125 MHz | 131.4 | 101.9 FAIL | 124.8 FAIL | 130.7 |
| clk_core | 50 MHz | 87.8 | 94.5 | 77.7 | 91.0 |
| clk_tx | 125 MHz | 139.7 | 145.9 | 145.2 | 149.6 |
| clk_usb | 60 MHz | 129.0 | 148.8 | 150.6 | 139.3 |
| clk_pix_l | 80 MHz | 99.6 | 83.6 | 94.5 | 106.1 |
| clk_pix_r | 80 MHz | 94.1 | 62.7 FAIL | 93.9 | 99.6 |
| clk_sdram_phase | 125 MHz | 799.4 | 1406.5 | 1283.7 | 1406.5 |
| clk_rx | 125 MHz | 989.1 | 1412.4 | 1416.4 | 1406.5 |
| oscillator | 25 MHz | 304.7 | 341.2 | 328.6 | 309.2 |
| hold violations | | 0 | 0 | 0 | 0 |

Run 9 (seed 4 was stopped in routing to start run 10):

| Clock | Constraint | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_sys | 125 MHz | 111.1 FAIL | 111.2 FAIL | 116.8 FAIL | stopped |
| clk_core | 50 MHz | 90.3 | 95.5 | 93.0 | stopped |
| clk_tx | 125 MHz | 111.4 FAIL | 109.4 FAIL | 105.8 FAIL | stopped |
| clk_usb | 60 MHz | 88.3 | 85.8 | 90.2 | stopped |
| clk_pix_l | 80 MHz | 89.3 | 80.8 | 85.8 | stopped |
| clk_pix_r | 80 MHz | 96.3 | 78.6 FAIL | 77.0 FAIL | stopped |
| clk_sdram_phase | 125 MHz | 554.9 | 1406.5 | 1406.5 | stopped |
| clk_rx | 125 MHz | 171.2 | 166.1 | 171.9 | stopped |
| oscillator | 25 MHz | 313.4 | 326.8 | 289.1 | stopped |
| hold violations | | 0 | 0 | 0 | stopped |

Run 10:

| Clock | Constraint | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_sys | 125 MHz | 123.1 FAIL | 119.2 FAIL | 134.3 | 119.4 FAIL |
| clk_core | 50 MHz | 95.3 | 94.5 | 91.0 | 92.1 |
| clk_tx | 125 MHz | 153.4 | 152.0 | 139.3 | 144.1 |
| clk_usb | 60 MHz | 82.0 | 93.9 | 88.7 | 78.1 |
| clk_pix_l | 80 MHz | 97.6 | 86.5 | 99.9 | 90.0 |
| clk_pix_r | 80 MHz | 98.2 | 103.7 | 108.5 | 95.5 |
| clk_sdram_phase | 125 MHz | 739.1 | 606.1 | 691.1 | 819.0 |
| clk_rx | 125 MHz | 179.2 | 178.3 | 159.5 | 155.3 |
| oscillator | 25 MHz | 303.8 | 310.5 | 293.6 | 284.9 |
| hold violations | | 0 | 0 | 0 | 0 |

## Earlier Runs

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
