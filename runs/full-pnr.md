<!-- ======================================================================
     full-pnr.md : whole design, placement and routing on the device
     ====================================================================== -->

# Whole Design on the LFE5U-85F

`hussar_fpga_top` was synthesized with `syn/synth.tcl`, including the clock
conversion and the step that places the pad registers named in the pin
tables in their I/O cells, packed with the constraints of
`fpga/hussar.lpf`, and placed and routed with nextpnr-ecp5 0.11 on the
LFE5U-85F-8 in CABGA381 (static placer). Since run 12 the pre-placement
script `fpga/floorplan.py` binds the clk_sys and pixel clock logic to the
regions of section 12 of the specification, and since run 19 the bound block
RAMs to boxes of their own. `make full-pnr` runs the
committed seed 1 and seeds 2, 3 and 4 side by side from one netlist, one
thread each, then the crossing check on each routed seed and the release
rule (`make full-pnr-check`). No allow-fail or allow-unconstrained option
was used. Each run names the commit of its sources.

## Result

The release rule (every clock with no hold violation on seed 1 and on one
other seed, and the crossing check passing) is met by run 23, `make full`
on commit 5daa49c (release 2.0, N = 70). All four seeds meet every clock
with no hold violation, the crossing check passes on each, and their
bitstreams pack. Its figures are in section Run 23: Release 2.0.

### Release 1.0

The release rule was met by run 14, `make full` on commit 7bd8078
(release 1.0). Seeds 1, 3 and 4 meet every clock with no
hold violation, and their bitstreams pack. The RTL of 7bd8078 differs from
that of commit 1764508, which holds the last timing fixes, only in the
VERSION value; the commits after it up to release 1.0 change the test
harness and this record, not the design.

Seed 2 did not finish. Its static placement converged and was legalised at
10:06, and the annealing refinement that follows printed its fifth
iteration and then nothing more; after 1 h 56 min of processor time, 1 h
50 min of it with no output, it was stopped by hand. Run 15 repeated it
exactly and showed the cause (section Runs After Release 1.0). Since commit
df6b19b each seed of `make full-pnr` runs within a time limit of 10,800 s,
so that such a seed is a missed seed and the others are still checked.

| Clock | Constraint | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_sys | 125 MHz | 156.3 | stopped | 138.7 | 132.6 |
| clk_core | 50 MHz | 92.2 | stopped | 97.0 | 95.1 |
| clk_tx | 125 MHz | 154.4 | stopped | 138.0 | 152.2 |
| clk_usb | 60 MHz | 81.0 | stopped | 78.7 | 84.7 |
| clk_pix_l | 80 MHz | 151.2 | stopped | 176.1 | 156.8 |
| clk_pix_r | 80 MHz | 170.6 | stopped | 157.0 | 145.1 |
| clk_sdram_phase | 125 MHz | 1416.4 | stopped | 1412.4 | 1412.4 |
| clk_rx | 125 MHz | 163.2 | stopped | 146.6 | 170.0 |
| oscillator | 25 MHz | 320.9 | stopped | 270.3 | 310.4 |
| hold violations | | 0 | stopped | 0 | 0 |
| placer estimate, clk_sys | | 127.1 | | 108.3 | 117.1 |
| finished | | 10:39 | stopped 11:55 | 11:06 | 10:32 |

Synthesis of run 14 ended at 09:50, beside the other runs of `make full`.
The routed clk_sys figure is 23% to 28% above the placer's estimate on the
three seeds, more than the seventh seen without the floorplan.

The crossing check (`scripts/check_crossings.py` on the routed netlist and
timing report of each seed) finds 125 crossings between 35 pairs of clocks
on seeds 1, 3 and 4 of run 14 and no failure. Among them the ARP request
bundle, captured in flops on its event since commit baa3876, is checked as
an 80-bit bundle from rgmii_rxc to clk_tx behind its request synchronizer,
with a worst arrival of 1.79 ns against the 8.00 ns bound on seed 1. Seed 2
has no routed result and no crossing check. `runs/crossings.md` describes
the check.

The worst path of each clock on the three routed seeds of run 14
(`paths.txt` of each seed, `scripts/timing_paths.py`) is listed below with
its margin on the constraint.

| Clock | Seed | Period | Margin | Steps | Path |
|---|---|---|---|---|---|
| clk_sys | 1 | 6.40 ns | 20% | 6 LUT | slot table guarded_q to staged_up |
| clk_sys | 3, 4 | 7.21, 7.54 ns | 10%, 6% | 10 LUT | the I2C master's SCL drive register (u_scl_T, behind the T input of the SCL pad) into i2c_cmd_start of the clk_sys register file |
| clk_tx | 1 | 6.48 ns | 19% | 5 LUT | register commit synchronizer of clk_tx to the clock enables of the ARP queue entries and cfg_mac |
| clk_tx | 3 | 7.25 ns | 9% | 0 LUT | output buffer block RAM into the MAC's fetched register |
| clk_usb | 1 | 12.35 ns | 26% | 5 LUT, 25 carry | host port frame body counter into the bridge's tx_push enable |
| clk_usb | 3, 4 | 12.70, 11.81 ns | 24%, 29% | 9 LUT | block read FIFO block RAM into tx_push |
| clk_core | 1, 3, 4 | 10.31 to 10.85 ns | 46% to 48% | 5 to 6 LUT | row delay block RAM of the half and full levels into the transform's line word |
| clk_pix_l, clk_pix_r | 1, 3, 4 | 5.68 to 6.89 ns | 45% to 55% | 7 to 9 LUT | register request synchronizer or frame-valid input into the capture marker and register target |
| clk_rx | 1, 3, 4 | 5.88 to 6.82 ns | 15% to 26% | 5 to 7 LUT | register target tag synchronizer into its request register |

The path with the least margin is the 10-step I2C path in clk_sys on
seeds 3 and 4, from the SCL drive register of the I2C master into the
command start register of the clk_sys register file; where that register
was placed was not read. It was not changed for release 1.0; registering
the I2C master's state towards the register file would shorten it.

The device is 77% full in LUTs. The utilisation of seed 1 of run 14 is
listed below.

| Resource | Used | Device | Share |
|---|---|---|---|
| TRELLIS_COMB | 64,968 | 83,640 | 77% |
| TRELLIS_FF | 40,588 | 83,640 | 48% |
| TRELLIS_RAMW | 323 | 10,455 | 3% |
| DP16KD | 126 | 208 | 60% |
| TRELLIS_IO | 115 | 365 | 31% |
| IOLOGIC and SIOLOGIC | 76 and 24 | 224 and 141 | |
| DCCA | 9 | 56 | 16% |
| EHXPLLL | 1 | 4 | 25% |

## Runs After Release 1.0

Run 15 is `make full` on a clean worktree of commit 360f88b, whose RTL and
floorplan equal those of release 1.0. Seeds 1, 3 and 4 gave the figures of
run 14 to the last digit, and seed 2 stopped again after the fifth
iteration of the annealing refinement, until its time limit of 10,800 s
ended it. The other 21 runs of `make full` passed, with the figures of run
14 and of commit df6b19b, in 11,225 s.

The stopped process was sampled with perf and read with gdb. It spun in
the annealer's search for a random site for one cell (`random_bel_for_cell`
of nextpnr's simulated annealing placer), with a window of one tile and a
cell type with 208 sites, which is the block RAM. For a cell bound to a
region the search clamps the cell's location to the region and draws sites
around it, and it retries until it finds a site of the cell's type inside
the region. The window started at x 93 and y 45. A clk_sys block RAM had
been legalised outside the sys region at x 93, y 46, where the nearest
block RAM sites are x 93 (outside, as the region starts at x 94) and x 96,
so no draw could succeed. Block RAM sites lie only in rows 22, 46, 70 and 82
and in pairs of columns, so a region edge between them can trap a block
RAM that the legaliser leaves outside.

Three floorplans were then placed and routed, each at N = 64 and at N = 70
(the later range change of section 4.9 of the specification, 66,000 LUTs).

| Run | Sources | Floorplan | N | clk_sys, seeds 1 to 4 | Outcome |
|---|---|---|---|---|---|
| 15 | 360f88b, `make full` | regions of run 12 | 64 | 156.3, stopped, 138.7, 132.6 | release rule met; crossing check passing on seeds 1, 3 and 4; seed 2 stopped at its time limit |
| 16 | 360f88b | regions of run 12 | 70 | 126.7, 145.2, 134.6, 120.2 | release rule met: every clock on seeds 1, 2 and 3, no hold violation, crossing check passing on all four seeds |
| 17 | fec5f5f | both regions widened to block RAM rows and columns (sys x 93-124, y 2-70; pixel x 2-29, y 22-70) | 64 | 137.0, 141.4, 146.3, 122.4 | every seed finished. Every clock met on seeds 1, 2 and 3; the crossing check failed on seed 3, the clk_sys reset synchronizer at 8.09 ns against 8.00 ns |
| 18 | fec5f5f | as run 17 | 70 | 104.8, 141.1, 136.1, 131.3 | seed 1 missed clk_sys on the I2C path, 11 LUTs, and failed the crossing check at 8.46 ns; seeds 2, 3 and 4 passed both |
| 19 | 1f3ceb3 | logic in the regions of run 12, bound block RAMs in boxes of their own (section 12) | 64 | 134.8, 127.3, 128.6, 142.6 | every clock met on all four seeds with no hold violation, the first run to do so. The crossing check failed on seed 1 at the reset synchronizers of clk_sdram_phase, clk_tx and clk_rx, 8.24 to 8.43 ns against 8.00 ns, and passed on seeds 2, 3 and 4 |
| 20 | 1f3ceb3 | as run 19 | 70 | 129.6, 140.9, 142.2, 123.9 | every clock met and the crossing check passing on seeds 1 and 3; seed 2 failed the crossing check at the clk_sys reset synchronizer (8.23 ns), seed 4 missed clk_sys on the I2C path |

Every seed of runs 16 to 20 finished; none stopped in the annealer. The
committed floorplan is that of run 19 (commit 1f3ceb3). It keeps the logic
regions that runs 12 to 16 measured and only gives the eight bound block
RAMs a box that no legalised position can trap, and the script refuses
region edges from which a site cannot be reached (`make
test-floorplan-edges`, which rejects the boxes of run 14). The widened
regions of run 17 were not kept, because they changed the logic placement
that the region comparison measured and did no better.

By the release rule of `make full-pnr-check`, which asks the crossing check
to pass on every routed seed, runs 17 to 20 fail. Every failure is the
asynchronous assertion of a `cdc_reset_sync`, which the check holds to one
destination period. The reset request of a domain is one net from the
power-on counter and the PLL lock at the top right (x 113 and 125, y 4),
the board reset pin at the top left (x 15, y 0) and the reset register of
the host port, combined and routed to eight synchronizers on both sides of
the device. nextpnr does not time that net, so its length follows the
placement of the synchronizers. On the 23 routed seeds of runs 15 to 20
the reset synchronizer with the least margin had an arrival of 5.1 to 8.5
ns; four seeds missed the bound and eight more had less than 0.6 ns to
spare, among them seeds 1 and 3 of run 15 and so of release 1.0 (clk_sdram_phase at
7.96 ns, clk_sys at 7.88 ns). Run 6 had 4.4 to 6.1 ns (`runs/crossings.md`).
The reset controller of commit 1f89a48 removes the cause (sections Reset
Requests in the Oscillator Domain and Run 22).

The worst clk_sys path of every seed of runs 19 and 20 but one is the I2C
master's phase decision into its state and SCL drive registers, 10 or 11
LUTs within a few tiles of each other (7.0 to 8.1 ns). Commit 1114c97
registers it (section Run 22).

Run 16, N = 70, regions of run 12:

| Clock | Constraint | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_sys | 125 MHz | 126.7 | 145.2 | 134.6 | 120.2 FAIL |
| clk_core | 50 MHz | 97.3 | 89.0 | 92.4 | 87.9 |
| clk_tx | 125 MHz | 142.1 | 147.8 | 148.4 | 130.9 |
| clk_usb | 60 MHz | 74.0 | 77.2 | 78.7 | 73.2 |
| clk_pix_l | 80 MHz | 157.1 | 149.4 | 146.7 | 156.8 |
| clk_pix_r | 80 MHz | 167.6 | 156.9 | 171.6 | 155.8 |
| clk_sdram_phase | 125 MHz | 836.1 | 1282.0 | 1282.0 | 1416.4 |
| clk_rx | 125 MHz | 161.2 | 160.5 | 177.4 | 172.2 |
| oscillator | 25 MHz | 251.8 | 309.2 | 290.1 | 302.0 |
| hold violations | | 0 | 0 | 0 | 0 |
| crossing check | | 0 failures | 0 failures | 0 failures | 0 failures |

Run 19, commit 1f3ceb3, N = 64:

| Clock | Constraint | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_sys | 125 MHz | 134.8 | 127.3 | 128.6 | 142.6 |
| clk_core | 50 MHz | 93.1 | 95.2 | 95.1 | 91.3 |
| clk_tx | 125 MHz | 157.2 | 155.1 | 144.9 | 145.6 |
| clk_usb | 60 MHz | 75.2 | 80.0 | 85.1 | 89.2 |
| clk_pix_l | 80 MHz | 160.3 | 152.4 | 168.6 | 165.8 |
| clk_pix_r | 80 MHz | 193.7 | 167.9 | 168.8 | 157.7 |
| clk_sdram_phase | 125 MHz | 1406.5 | 1418.4 | 1416.4 | 1416.4 |
| clk_rx | 125 MHz | 170.8 | 155.8 | 171.1 | 159.5 |
| oscillator | 25 MHz | 302.8 | 337.9 | 321.2 | 328.5 |
| hold violations | | 0 | 0 | 0 | 0 |
| crossing check | | 6 FAIL | 0 failures | 0 failures | 0 failures |

Run 20, commit 1f3ceb3, N = 70:

| Clock | Constraint | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_sys | 125 MHz | 129.6 | 140.9 | 142.2 | 123.9 FAIL |
| clk_core | 50 MHz | 90.7 | 82.4 | 91.4 | 87.8 |
| clk_tx | 125 MHz | 136.5 | 149.8 | 151.1 | 145.3 |
| clk_usb | 60 MHz | 78.2 | 80.1 | 77.7 | 71.7 |
| clk_pix_l | 80 MHz | 152.7 | 132.5 | 149.8 | 144.2 |
| clk_pix_r | 80 MHz | 162.9 | 165.1 | 168.5 | 167.8 |
| clk_sdram_phase | 125 MHz | 1412.4 | 836.1 | 1029.9 | 1282.0 |
| clk_rx | 125 MHz | 163.2 | 142.3 | 167.1 | 165.9 |
| oscillator | 25 MHz | 251.4 | 285.0 | 304.5 | 321.3 |
| hold violations | | 0 | 0 | 0 | 0 |
| crossing check | | 0 failures | 2 FAIL | 0 failures | 0 failures |

## Reset Requests in the Oscillator Domain

Run 21 placed and routed commit 093348c with the reset controller of
section 2.2 of the specification as it was later committed in 1f89a48
(N = 64, 65,019 LUTs, 40,652 flip-flops, 126 block RAMs), and without the
I2C change of 1114c97. Each domain's reset request leaves a register of its
own in the oscillator domain, and `fpga/place_resets.py` moves that
register to a free flip-flop site beside its synchronizer after placement.

Seed 3 first stopped in the script: the power-on request of clk_sys had no
free site that the slice rules allowed within six tiles of its synchronizer
at x 94, y 15, deep in the sys region, whose slices are mostly taken by
clk_sys flip-flops. The reach was raised to 20 tiles and seed 3 was run
again, which put the register eight tiles away. Every other register
landed within one to three tiles.

| Clock | Constraint | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_sys | 125 MHz | 130.6 | 135.7 | 117.4 FAIL | 124.4 FAIL |
| clk_core | 50 MHz | 87.9 | 97.5 | 88.2 | 89.4 |
| clk_tx | 125 MHz | 149.7 | 158.8 | 141.0 | 167.4 |
| clk_usb | 60 MHz | 80.5 | 80.7 | 75.4 | 82.6 |
| clk_pix_l | 80 MHz | 150.9 | 162.2 | 170.1 | 159.7 |
| clk_pix_r | 80 MHz | 170.0 | 182.8 | 168.6 | 180.4 |
| clk_rx | 125 MHz | 162.5 | 156.0 | 178.6 | 191.9 |
| hold violations | | 0 | 0 | 0 | 0 |
| reset synchronizer arrivals, ns | one destination period, 8.00 to 20.00 | 0.84 to 1.06 | 0.69 to 1.34 | 0.67 to 1.37 | 0.68 to 1.14 |
| crossing check | | 0 failures | 0 failures | 0 failures | 0 failures |

The crossing check found 118 crossings between 35 pairs of clocks on every
seed, against 125 before, because each synchronizer now has one source
register instead of a gate of several. The worst reset synchronizer arrival
fell from 5.1 to 8.5 ns on the 23 seeds of runs 15 to 20 to at most 1.37
ns. Seeds 3 and 4 missed clk_sys on the I2C master's phase decision,
`u_i2c.set_timeout` into itself, 11 LUTs (8.52 and 8.04 ns), the path that
commit 1114c97 registers.

## Run 22: make full at N = 70

Run 22 is `make full` on a clean clone of commit 384c520: N = 70 by
default, the reset controller of run 21 with the reach of 20 tiles, and the
registered I2C step of 1114c97. The netlist holds 66,047 LUTs, 41,351
flip-flops and 126 block RAMs. Every seed met every clock with no hold
violation, and the crossing check passed on all four, so `full-pnr`
reported "release rule met: every clock on seed 1 and 3 other seeds,
crossing check passing" in 2,847 s. All 24 runs of `make full` passed, in
8,770 s.

| Clock | Constraint | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_sys | 125 MHz | 146.7 | 150.5 | 145.7 | 151.8 |
| clk_core | 50 MHz | 90.9 | 96.5 | 89.5 | 86.8 |
| clk_tx | 125 MHz | 139.5 | 163.9 | 152.3 | 145.5 |
| clk_usb | 60 MHz | 81.1 | 79.7 | 81.9 | 71.2 |
| clk_pix_l | 80 MHz | 174.5 | 159.0 | 149.8 | 162.6 |
| clk_pix_r | 80 MHz | 179.3 | 145.1 | 161.7 | 157.7 |
| clk_sdram_phase | 125 MHz | 1406.5 | 1406.5 | 1282.1 | 1270.6 |
| clk_rx | 125 MHz | 146.7 | 155.9 | 158.5 | 145.0 |
| oscillator | 25 MHz | 206.4 | 193.8 | 163.8 | 164.1 |
| hold violations | | 0 | 0 | 0 | 0 |
| reset synchronizer arrivals, ns | one destination period | 0.83 to 1.14 | 0.66 to 1.16 | 0.69 to 1.16 | 0.84 to 1.14 |
| request register moves, tiles from its synchronizer | | 1 to 3 | 1 to 4 | 1 to 4 | 1 to 5 |
| crossing check | | 0 failures | 0 failures | 0 failures | 0 failures |

The worst ten clk_sys and clk_tx paths of every seed were read. No clk_sys
path of the ten has more than 7 LUTs, and the I2C master is no longer among
them. The worst clk_sys paths are the capture FIFOs' block RAM outputs into
the intake registers (0 LUTs, 6.6 to 6.9 ns), the trace writer's collect
decision (7 LUTs, 6.0 to 6.8 ns) and the SDRAM reset synchronizer into a
carry chain. The worst clk_tx paths are the fan-out of the clk_tx reset
synchronizer to the MAC, framer and status registers (1 LUT, 5.8 to 7.0
ns), a register target's request into its write enable (1 LUT, 7.17 ns on
seed 1) and the MAC's status hand-off into the framer (7 LUTs, 6.6 and
6.9 ns on seeds 3 and 4). None has more than eight logic levels.

```
== $glbnet$clk_sys: 12164 endpoints   (seed 1)
    6.82 ns   146.7 MHz   7 LUT  0 carry  u_trace.u_writer.collect_next -> u_trace.u_writer.fill_due_next.DI
== $glbnet$clk_tx: 6007 endpoints     (seed 1)
    7.17 ns   139.5 MHz   1 LUT  0 carry  u_regs_tx.u_target.req_sync -> u_regs_tx.u_target.acc_write.CE
    7.00 ns   143.0 MHz   1 LUT  0 carry  u_rst_ctrl.g_domain[4].u_sync.chain -> u_net.u_status.u_event.u_req_sync.chain.LSR
```

## Run 23: Release 2.0

Run 23 is `make full` on a clean clone of commit 5daa49c, the release 2.0
commit (N = 70). Against run 22 it adds the scene order of 3af3d85 and the
full-size reader check in the test harness, and in the design only the
register file change of 5daa49c, which decodes the counter and statistics
ranges of the clk_sys registers once. The netlist holds 66,015 LUTs, 41,346
flip-flops and 126 block RAMs. Every seed met every clock with no hold
violation, and the crossing check passed on all four, so `full-pnr`
reported "release rule met: every clock on seed 1 and 3 other seeds,
crossing check passing". Synthesis ended 414 s after the start of `make
full`, the four seeds ran side by side for 22 to 29 minutes each, and
`full-pnr` ended with the crossing checks at 2,339 s. All 25 runs of
`make full` passed in 8,061 s, the longest being the full-size netlist
simulation (`runs/fpga-top-sim.md`).

| Clock | Constraint | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_sys | 125 MHz | 143.6 | 147.0 | 141.8 | 149.8 |
| clk_core | 50 MHz | 91.1 | 91.9 | 90.3 | 91.4 |
| clk_tx | 125 MHz | 136.8 | 155.9 | 145.8 | 158.6 |
| clk_usb | 60 MHz | 73.8 | 85.6 | 75.8 | 69.6 |
| clk_pix_l | 80 MHz | 163.9 | 155.0 | 161.5 | 152.9 |
| clk_pix_r | 80 MHz | 171.3 | 138.4 | 164.5 | 186.7 |
| clk_sdram_phase | 125 MHz | 1412.4 | 1418.4 | 1406.5 | 1412.4 |
| clk_rx | 125 MHz | 147.8 | 165.6 | 176.2 | 151.4 |
| oscillator | 25 MHz | 150.2 | 200.8 | 171.8 | 154.4 |
| hold violations | | 0 | 0 | 0 | 0 |
| reset synchronizer arrivals, ns | one destination period | 0.84 to 1.10 | 0.85 to 1.37 | 0.84 to 1.85 | 0.84 to 1.56 |
| request registers, tiles from the synchronizer after the move | | 1 to 5 | 1 to 4 | 1 to 11 | 1 to 6 |
| crossing check | | 0 failures | 0 failures | 0 failures | 0 failures |

The worst ten paths of clk_sys, clk_tx and clk_core of every seed were
read (`paths.txt`). The worst clk_sys paths are the capture FIFOs' block
RAM outputs into the intake registers (0 LUTs, 6.7 to 7.0 ns) and, on
seeds 2 and 3, the I2C_TIMING fields of the clk_sys register file through
the I2C master's clamp to its shortest phase and the subtraction of one
into the phase load registers (1 LUT and 33 carry cells, 6.78 and 7.05
ns). The listing names these cells after neighbouring registers
(`cfg_trace_events`, `u_sda_T`), and the `src` attributes of the netlist
give regs_sys.sv and the load registers of i2c_master.sv. The
worst clk_tx paths are the MAC's status hand-off into the framer (7 LUTs,
7.31 ns on seed 1, 0.69 ns of slack) and the fan-out of the clk_tx reset
synchronizer (1 LUT, 6.0 to 6.9 ns). clk_core is limited on every seed by
the full-level row delay block RAM into the transform's line word (5 LUTs,
10.9 to 11.1 ns). No path of the three clocks has more than 9 LUTs.

```
== $glbnet$clk_sys: 12154 endpoints   (seed 3)
    7.05 ns   141.8 MHz   1 LUT 33 carry  u_regs_sys.cfg_trace_events -> u_sda_T.DI
== $glbnet$clk_tx: 6007 endpoints     (seed 1)
    7.31 ns   136.8 MHz   7 LUT  0 carry  u_net.u_mac.status_taken -> u_net.u_framer.go.DI
    6.80 ns   147.1 MHz   1 LUT  0 carry  u_rst_ctrl.g_domain[4].u_sync.chain -> u_net.u_status.u_event.ack.LSR
```

In the power-on request of seed 3 the script left the register 11 tiles
from its synchronizer at x 95, y 4, deep in the sys region, and moved it
from x 93, y 16 to x 84, y 15 at nearly the same distance. The request still
arrived in 1.85 ns against 8.00 ns. Run 24 leaves a register in place
unless a free site is nearer.

The utilisation of seed 1 is listed below.

| Resource | Used | Device | Share |
|---|---|---|---|
| TRELLIS_COMB | 66,015 | 83,640 | 79% |
| TRELLIS_FF | 41,346 | 83,640 | 49% |
| TRELLIS_RAMW | 323 | 10,455 | 3% |
| DP16KD | 126 | 208 | 60% |
| TRELLIS_IO | 115 | 365 | 31% |
| IOLOGIC and SIOLOGIC | 76 and 24 | 224 and 141 | |
| DCCA | 9 | 56 | 16% |
| EHXPLLL | 1 | 4 | 25% |

The placement picture of seed 1 of this run, coloured by unit with the
floorplan regions outlined, was committed with it and replaced by that of
run 30.

## Run 24: Request Registers Left in Place

In run 23 the script moved 16 of the 36 request registers to another
tile, several of them sideways at the same distance from their
synchronizer, and others to another site of their own tile, because the
search never counted the register's own site. Since commit 53d8ef9 the search
stops at the ring of the register's own distance, so a register moves only
to a site that is nearer. Run 24 is `make full-pnr` on a clean clone of
aa82249 (53d8ef9 and a wording change of the specification). Its netlist
is that of run 23, byte for byte, so the placement up to the script is the
same and only the moved registers and the routing after them differ. The
table counts registers moved to another tile. On seed 1 both runs chose the
same tiles, but run 23 also changed sites within a tile, so the routing
differs there as well.

| Seed | Moved, run 23 | Moved, run 24 | Reset synchronizer arrivals, run 23 | Run 24 | clk_sys, run 23 | Run 24 | clk_tx, run 23 | Run 24 |
|---|---|---|---|---|---|---|---|---|
| 1 | 3 | 3 | 0.84 to 1.10 ns | 0.84 to 1.10 ns | 143.6 | 138.9 | 136.8 | 140.1 |
| 2 | 4 | 3 | 0.85 to 1.37 | 0.66 to 1.39 | 147.0 | 147.2 | 155.9 | 158.2 |
| 3 | 5 | 3 | 0.84 to 1.85 | 0.66 to 1.85 | 141.8 | 141.8 | 145.8 | 142.9 |
| 4 | 4 | 1 | 0.84 to 1.56 | 0.67 to 1.56 | 149.8 | 149.8 | 158.6 | 157.1 |

Every seed met every clock with no hold violation (clk_core 88.6 to 94.5
MHz, clk_usb 68.3 to 85.5, pixel clocks 128.3 to 182.1, clk_rx 148.0 to
176.5), the crossing check passed on all four with 118 crossings, and
`full-pnr` reported the release rule met in 2,243 s. The arrivals did not
change by more than 0.2 ns, and the clock figures moved by up to 4.7 MHz
either way with the routing, so the change removes needless moves and
gains no timing. Distance is counted in tiles as the larger of the x and y
offsets. The power-on request of seed 3 is still moved from x 93, y 16 to
x 84, y 15, nine tiles sideways for one tile nearer its synchronizer at
x 95, y 4, which a count of x plus y would not do.

## Run 25: clk_tx Reset Leaves and Registered Queue Pop

Run 25 is `make full-pnr` on the working tree of the clk_tx change, which
landed as commit c88aaeb, N = 70. The netlist holds 66,018 LUTs, 41,355 flip-flops
and 126 block RAMs, 3 LUTs and 9 flip-flops more than run 23 (eight reset
leaves and the pop register). Apart from this change the design is that of
run 23 and the reset placement script that of run 24.

The worst clk_tx path of seeds 1, 2 and 4 of run 23 started at the MAC's
registered packet requests, passed the packet choice into the queue pop,
crossed into the framer and ran through its occupancy sum and compares into
the fill flags `room_three` and `room_four`, 7 LUTs in all. The listing names
it `status_taken -> go` after neighbouring nets, and nextpnr's critical path
and the `src` attributes give the request registers of net_mac_tx.sv and the
pointer registers of net_framer.sv. The MAC now pops the queue head through a
register, a cycle after it takes the packet, and the framer forms the fill
compares for both outcomes of the pop from its own pointers, so that the pop
only selects one (section 8.4 of the specification). The latest arrival at
the fill flags fell from 7.31, 6.41, 5.40 and 6.31 ns to 5.09, 3.80, 3.85
and 5.25 ns, and no path into them is among the ten worst of any seed.

The second cause was the clk_tx reset synchronizer, which drove 1,061 reset
pins through one inverter, from the register target of the tx registers at
x 12 to the status copy at x 124. The synchronizer sat at the left edge (x 12
to 21 on seeds 1, 3 and 4), beside the host port that reads the domain
resets, and on seed 3 the route from the inverter at x 27, y 12 to a register
of the status copy at x 124, y 3 took 4.43 ns of the 6.86 ns path. Now the
synchronizer drives eight leaf registers and nothing else, one for each block
of the output bridge and one for the tx registers (section 2.2.3 of the
specification). The host port and the board status pin see the leaf of the tx
registers. The MAC's packet kind, frame length, output byte and CRC (58
flip-flops) no longer take the reset, since they are loaded before they are
read, which leaves 1,011 reset pins behind the leaves.

Every seed met every clock with no hold violation, the crossing check passed
on all four, and `full-pnr` reported "release rule met: every clock on seed 1
and 3 other seeds, crossing check passing" in 2,225 s. The clocks of run 23
and run 25 are compared in the following table, each cell giving run 23, then
run 25.

| Clock | Constraint | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_sys | 125 MHz | 143.6, 140.0 | 147.0, 147.0 | 141.8, 141.9 | 149.8, 143.9 |
| clk_core | 50 MHz | 91.1, 97.0 | 91.9, 86.5 | 90.3, 99.4 | 91.4, 90.8 |
| clk_tx | 125 MHz | 136.8, 154.0 | 155.9, 143.4 | 145.8, 160.0 | 158.6, 154.9 |
| clk_usb | 60 MHz | 73.8, 77.0 | 85.6, 71.1 | 75.8, 76.5 | 69.6, 73.2 |
| clk_pix_l | 80 MHz | 163.9, 141.6 | 155.0, 178.2 | 161.5, 165.3 | 152.9, 169.3 |
| clk_pix_r | 80 MHz | 171.3, 165.8 | 138.4, 170.5 | 164.5, 176.1 | 186.7, 156.2 |
| clk_sdram_phase | 125 MHz | 1412.4, 1416.4 | 1418.4, 1283.7 | 1406.5, 1406.5 | 1412.4, 1416.4 |
| clk_rx | 125 MHz | 147.8, 152.7 | 165.6, 158.3 | 176.2, 175.7 | 151.4, 161.9 |
| oscillator | 25 MHz | 150.2, 160.0 | 200.8, 167.4 | 171.8, 214.7 | 154.4, 205.2 |
| hold violations | | 0, 0 | 0, 0 | 0, 0 | 0, 0 |
| reset synchronizer arrivals, ns | one destination period | 0.84 to 1.10, 0.84 to 1.36 | 0.85 to 1.37, 0.66 to 1.08 | 0.84 to 1.85, 0.67 to 1.14 | 0.84 to 1.56, 0.67 to 1.15 |
| clk_tx synchronizer arrival, ns | 8.00 | 0.87, 0.84 | 0.86, 0.86 | 0.87, 0.67 | 1.09, 0.87 |
| worst clk_tx reset path, ns | 8.00 | 6.80, 5.91 | 6.00, 6.09 | 6.86, 4.67 | 6.29, 5.28 |
| crossing check | | 118, 117, 0 failures | 118, 117, 0 failures | 118, 117, 0 failures | 118, 117, 0 failures |

The worst clk_tx seed rose from 136.8 to 143.4 MHz, a margin of 14.7%
against 9.4%, and the mean of the four seeds from 149.3 to 153.1 MHz. The
third of margin that the project aims at (167 MHz) is not reached, because
other clk_tx paths now limit each seed at 6.25 to 6.97 ns. The other clocks
moved with the placement, the pixel clocks by up to 32 MHz either way.
clk_core's 86.5 MHz on seed 2 is 0.3 MHz below its lowest seed of runs 22 to
24, and the worst clk_sys seed (140.0 MHz) lies between those of runs 23 and
24. The crossing check counts one crossing fewer because synthesis named
one flip-flop of the replay reader's line request after another net, so that
its bit now joins the group `u_bridge.u_reader.line_req` (2 bits, against 1
and 1 before). No crossing was added or removed.

The reset tree was read from the routed netlists and the detailed timing
report, with the 0.29 ns setup of a reset pin included as in `paths.txt`. The
route from the synchronizer to the leaves takes 2.14 to 5.17 ns, since the
synchronizer still sits on the left half (x 10 to 35), and the leaves of the
output bridge reach their pins within 5.23 ns. The slowest reset path is now
that of the tx registers' leaf (4.52 to 6.09 ns), whose 368 reset pins run
from the register target's synchronizers beside the host port (x 6 to 27) to
the registers beside the MAC (x 95 to 116). Its 6.09 ns on seed 2 is the one
value above run 23, where that seed's reset fan-out was 6.00 ns.

The worst ten clk_tx paths of every seed were read (`paths.txt`, with the
`src` attributes for the named cells). They fall into four groups, each the
worst of one seed.

| Path | Logic | Seeds and delay |
|---|---|---|
| register target of the tx registers: request synchronizer into the access enable, commit synchronizer into the register enables | 1 to 2 LUTs | 6.97 ns on seed 2, 6.1 to 6.6 ns on seeds 1, 2 and 4 |
| MAC packet start, from the registered requests into the clear of the header word selects and the offset counter | 5 LUTs | 6.29 to 6.49 ns on seed 1 |
| read side of the output FIFO, read pointer and synchronized write pointer into the pop, the block RAM read enable and r_valid | 6 to 7 LUTs | 5.72 to 6.25 ns on seeds 2, 3 and 4 |
| block RAM outputs of the packet buffer and the FIFO into their first registers | 0 LUTs | 5.99 to 6.46 ns on seed 4 |

On seed 2 the request synchronizer of the register target sits at x 8, y 3,
its LUT at x 77, y 13 and the access register at x 13, y 13, so the path
crosses the device twice. The register target and the tx registers belong to
the host unit, and the FIFO read side to the crossing blocks. The MAC's start
decode was 5.88 ns on seed 2 of run 23. The listing names the leaf of the tx
registers `u_host.u_reset_sync.d`, after the host port's synchronizer input
that it also drives.

```
== $glbnet$clk_tx: 6010 endpoints   (seed 2)
    6.97 ns   143.4 MHz   1 LUT  0 carry  u_regs_tx.u_target.req_sync -> u_regs_tx.u_target.acc_write.CE
    6.08 ns   164.4 MHz   1 LUT  0 carry  u_host.u_reset_sync.d -> u_regs_tx.cfg_mac.LSR
== $glbnet$clk_tx: 6010 endpoints   (seed 1)
    6.49 ns   154.0 MHz   5 LUT  0 carry  u_net.u_mac.take_queue -> u_net.u_mac.word_hot.LSR
== $glbnet$clk_tx: 6010 endpoints   (seed 3)
    6.25 ns   160.0 MHz   6 LUT  0 carry  u_net.u_fifo.r_gray -> u_net.u_fifo.u_ram.g_512x36.u_macro.memory.0.0.CEB
```

After the move the request registers lay 1 to 7, 1 to 6, 1 to 7 and 1 to 4
tiles from their synchronizers. On the same tree `test-net`,
`test-net-full`, `xcheck-net`, `ooc-net`, the receive path tests and the
twelve top-level scenarios that run clk_tx through resets, ARP traffic,
address changes and stalls passed. Not checked are the rest of `make full`
(the full-size netlist simulation and the other full-length runs), a clk_tx
reset asserted while clk_tx is stopped, which no top-level scenario does since
the clock comes from the PLL, and the board. The clk_rx reset has the same
kind of fan-out (6.77 and 6.61 ns on seeds 1 and 4 of run 23, 6.32 ns on seed
2 here) and was left as it is.

## Run 26: Register Target Fields, MAC Start, clk_rx Reset Leaves and Block Read Stage

Run 26 is `make full-pnr` on the working tree of this change, which landed
as commit c6956d4 on top of the host port, status snapshot and I2C changes
that run 26 did not yet hold, N = 70. The
netlist holds 66,133 LUTs, 41,558 flip-flops and 126 block RAMs, 115 LUTs and
203 flip-flops more than run 25, most of them the registered empty flag and
its pointer one ahead in each of the five asynchronous FIFOs and the output
stage of the block read. Apart from this change the design is that of run 25.

The worst clk_tx path of seed 2 of run 25 is named `req_sync -> acc_write.CE`
in the listing, but the `src` attributes and the routed netlist give a one-hot
state register of the tx register target as its start (x 8, beside the host
port) and the enable of the target's access fields as its LUT (x 77). The
enable drives 43 registers, and these lay at both ends of the device: the
write flag beside the target, whose write decision reads it, and the offset
and write data beside the register file and the MAC, whose registers they
feed. Each placement of the LUT left a route across the device on one side of
it. The paths named `u_commit_sync.chain -> cfg_* CE` are the target's write
enable, at the left, decoded with the offset into the enables of the
configuration registers at the right.

A first run of this change (run 26a below) copied the access fields into
registers of the register file. The placer then moved the offset and write
data beside the copies (x 85 to 109) and put the enable at x 87, between the
state at x 5 and the write flag at x 15, so that seed 3 missed clk_tx at 123.6
MHz (8.09 ns, 4.45 and 3.07 ns of it routing). In run 26 the copies are gone.
The target takes its fields through an enable delayed by two registers, so
every long route of the enable ends at a register, and the register file
registers an offset decode in every cycle and the write enable of each
register group behind it (section 9.2 of the specification). A write lands one
clk_tx cycle later than before. The fields are taken again in the two cycles
after an accept, from a request that the requester holds until the channel is
clean.

The MAC's packet start ran from the registered requests through the packet
choice into the clear of the header word selects and the byte offset, 5 LUTs.
The requests are now also registered as one flag for any request, so the start
is a single gate after the phase, and the word selects, the byte offset and
the checksum step are held clear while the MAC is idle (section 8.4). The
clk_rx synchronizer now drives five leaves and nothing else, as the clk_tx one
does (section 2.2.3). Every leaf of both clocks holds its reset high, so that
synthesis folds the inversion into the reset pins. In run 25 each leaf fed its
pins through an inverter LUT that the placer set apart from both, as on seed 4
of run 26a (`u_host.u_reset_sync.d -> cfg_mac.LSR`, 6.22 ns, the leaf of the
tx registers). In run 26 the leaf of the tx registers drives its 380 reset
pins directly on seed 1, and no reset path is among the ten worst of clk_tx or
clk_rx on any seed.

The worst clk_usb path of every seed of run 25 started at the block RAM of the
block read FIFO (4.26 ns clock to output), placed beside clk_sys at x 100 to
107, and ran through the response logic, the host port and the bridge's push
decision at x 16, 10 LUTs in 13.0 to 14.1 ns. The block read now reads the
FIFO into a data register and a spare register and takes a word only while the
spare one is free, and it registers the host port's start, which came out of
the 25-carry range check (section 9.6). No path from the block RAM is among
the ten worst of any seed, and the range check now ends at the start register
and the host port's own registers (8.4 to 9.4 ns) instead of the block read's
state and bundle (11.2 to 12.5 ns on seed 1 of run 25). The read side of
`cdc_fifo` registers its empty flag like the full flag, so the read enable of
the macro is decoded from registers and the consumer's ready (section 2.6). A
word reaches the read port one read edge later than before. The read side of
the output FIFO, 5.72 to 6.25 ns on seeds 2, 3 and 4 of run 25 (`r_gray ->
CEB`, `r_pop`), now appears among the ten worst of clk_tx only with its empty
flag, 5.53 ns on seed 1 and 5.07 ns on seed 3, 5 LUTs.

Every seed met every clock with no hold violation, the crossing check passed
on all four, and `full-pnr` reported "release rule met: every clock on seed 1
and 3 other seeds, crossing check passing" in 2,107 s. The bundled access
fields of the tx target arrive within 3.67 to 5.20 ns of the 8.00 ns bound.
The clocks of run 25 and run 26 are compared in the following table, each cell
giving run 25, then run 26.

| Clock | Constraint | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_sys | 125 MHz | 140.0, 142.2 | 147.0, 148.3 | 141.9, 148.8 | 143.9, 147.2 |
| clk_core | 50 MHz | 97.0, 87.9 | 86.5, 98.0 | 99.4, 85.6 | 90.8, 93.8 |
| clk_tx | 125 MHz | 154.0, 177.6 | 143.4, 180.1 | 160.0, 190.0 | 154.9, 176.0 |
| clk_usb | 60 MHz | 77.0, 106.7 | 71.1, 113.5 | 76.5, 116.4 | 73.2, 96.2 |
| clk_pix_l | 80 MHz | 141.6, 155.5 | 178.2, 157.0 | 165.3, 155.5 | 169.3, 163.5 |
| clk_pix_r | 80 MHz | 165.8, 153.0 | 170.5, 165.3 | 176.1, 166.3 | 156.2, 164.9 |
| clk_sdram_phase | 125 MHz | 1416.4, 1406.5 | 1283.7, 1406.5 | 1406.5, 1418.4 | 1416.4, 1406.5 |
| clk_rx | 125 MHz | 152.7, 141.9 | 158.3, 174.0 | 175.7, 150.5 | 161.9, 172.1 |
| oscillator | 25 MHz | 160.0, 180.5 | 167.4, 220.7 | 214.7, 210.6 | 205.2, 168.4 |
| hold violations | | 0, 0 | 0, 0 | 0, 0 | 0, 0 |
| crossing check | | 117, 118, 0 failures | 117, 118, 0 failures | 117, 118, 0 failures | 117, 118, 0 failures |

clk_tx rose from 143.4 to 176.0 MHz at the worst seed, a margin of 40.8%, and
clk_usb from 71.1 to 96.2 MHz, 60.3%. Both now have the third of margin that
the project aims at (167 and 80 MHz) on every seed. The worst clk_sys seed
rose from 140.0 to 142.2 MHz and the worst clk_rx seed fell from 152.7 to
141.9 MHz, both still short of 167 MHz. clk_core moved with the placement,
from 86.5 to 85.6 MHz at the worst seed. The crossing check counts one
crossing more than in run 25 because synthesis named a flip-flop of the replay
reader after another net (`u_bridge.u_reader.req_ready`, bundled). No crossing
was added or removed.

Run 26a, the first run of this change, with the access fields copied in the
register file, the write enables decoded from the copied offset and the leaves
holding their reset low, missed clk_tx on seed 3.

| Clock | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| clk_sys | 149.6 | 140.5 | 149.0 | 149.7 |
| clk_core | 88.9 | 79.7 | 86.5 | 95.4 |
| clk_tx | 153.6 | 157.3 | 123.6 FAIL | 159.3 |
| clk_usb | 112.1 | 99.2 | 90.1 | 110.9 |
| clk_pix_l | 179.9 | 177.6 | 174.6 | 175.3 |
| clk_pix_r | 168.1 | 164.2 | 159.5 | 175.1 |
| clk_sdram_phase | 1406.5 | 1418.4 | 1406.5 | 901.7 |
| clk_rx | 181.3 | 166.1 | 146.4 | 168.0 |
| oscillator | 160.7 | 158.4 | 169.6 | 207.8 |

The worst ten paths of clk_tx, clk_usb and clk_sys after the change are listed
below for the seed on which each clock is lowest.

```
== $glbnet$clk_tx: 6105 endpoints   (seed 4)
    5.68 ns   176.0 MHz   4 LUT  0 carry  u_net.u_mac.word_hot -> u_net.u_mac.fixed_word.DI
    5.57 ns   179.7 MHz   5 LUT  0 carry  u_regs_tx.offset_is -> u_regs_tx.rdata.DI
    5.42 ns   184.6 MHz   6 LUT  0 carry  u_net.u_framer.landing -> u_net.u_framer.entry_abort.DI
    5.36 ns   186.6 MHz   0 LUT  0 carry  u_net.u_fifo.u_ram.g_512x36.u_macro.memory.0.0 -> u_net.u_framer.caught.M
    5.31 ns   188.4 MHz   0 LUT  0 carry  u_net.u_buffer.memory.0.2 -> u_net.u_mac.fetched.M
    5.27 ns   189.8 MHz   5 LUT  0 carry  u_net.u_framer.entry_pixels -> u_net.u_framer.row_number.CE
    5.23 ns   191.1 MHz   0 LUT  0 carry  u_net.u_buffer.memory.0.0 -> u_net.u_mac.fetched.M
    5.23 ns   191.1 MHz   5 LUT  0 carry  u_net.u_framer.entry_pixels -> u_net.u_framer.open_count.CE
    5.17 ns   193.4 MHz   3 LUT  0 carry  u_net.u_framer.queue_read -> u_net.u_mac.row.LSR
    5.16 ns   193.9 MHz   5 LUT  0 carry  u_net.u_framer.entry_pixels -> u_net.u_framer.head_count.CE
== $glbnet$usb_clkout$TRELLIS_IO_IN: 2305 endpoints   (seed 4)
   10.39 ns    96.2 MHz   7 LUT  0 carry  u_host.u_read.active -> u_rst_ctrl.sw_reset.DI
    9.87 ns   101.3 MHz   9 LUT  0 carry  u_host.g_channel[1].g_remote.u_channel.clean_now -> u_host.u_bridge.tx_data.DI
    9.78 ns   102.3 MHz   6 LUT  0 carry  u_host.u_read.active -> u_host.is_write.DI
    9.55 ns   104.7 MHz  10 LUT  0 carry  u_host.u_read.read_id -> u_host.u_bridge.tx_push.DI
    9.09 ns   110.0 MHz   5 LUT  0 carry  u_host.g_channel[1].g_remote.u_channel.clean_now -> u_host.g_channel[1].g_remote.u_channel.tag.CE
    8.92 ns   112.1 MHz   4 LUT  0 carry  u_host.state -> u_host.u_bridge.tx_data.DI
    8.85 ns   113.0 MHz   8 LUT  0 carry  u_host.g_channel[1].g_remote.u_channel.tag -> u_host.g_channel[1].g_remote.u_channel.req.DI
    8.83 ns   113.3 MHz   4 LUT  0 carry  u_host.state -> u_host.is_write.DI
    8.70 ns   115.0 MHz   9 LUT  0 carry  u_host.g_channel[1].g_remote.u_channel.tag -> u_host.g_channel[1].g_remote.u_channel.clean_now.DI
    8.68 ns   115.2 MHz   7 LUT  0 carry  u_host.u_read.read_id -> u_host.u_bridge.tx_wptr.CE
== $glbnet$clk_sys: 12331 endpoints   (seed 1)
    7.03 ns   142.2 MHz   0 LUT  0 carry  u_bridge.g_eye[0].u_fifo.u_ram.g_512x36.u_macro.memory.0.0 -> u_bridge.g_eye[0].u_intake.take.M
    7.00 ns   142.9 MHz   1 LUT 33 carry  u_trace.u_writer.evt_trace_word -> u_sda_T.DI
    6.92 ns   144.4 MHz   0 LUT  0 carry  u_bridge.g_eye[0].u_fifo.u_ram.g_512x36.u_macro.memory.0.0 -> u_bridge.g_eye[0].u_intake.word.M
    6.90 ns   144.9 MHz   1 LUT  0 carry  sdram_ctrl_rst_n -> g_sdram_dq[3].u_dq$IOL.LSR
    6.81 ns   146.9 MHz   1 LUT  0 carry  sdram_ctrl_rst_n -> g_sdram_dq[1].u_dq$IOL.LSR
    6.81 ns   146.9 MHz   1 LUT  0 carry  sdram_ctrl_rst_n -> g_sdram_dq[0].u_dq$IOL.LSR
    6.80 ns   147.1 MHz   1 LUT  0 carry  sdram_ctrl_rst_n -> g_sdram_dq[2].u_dq$IOL.LSR
    6.74 ns   148.3 MHz   6 LUT  0 carry  u_bridge.g_eye[1].u_intake.take -> u_bridge.g_eye[1].u_writer.stage_addr.CE
    6.72 ns   148.7 MHz   0 LUT  0 carry  u_bridge.g_eye[0].u_intake.word -> u_bridge.g_eye[0].u_intake.word.M
    6.68 ns   149.7 MHz   0 LUT  0 carry  u_bridge.g_eye[1].u_fifo.u_ram.g_512x36.u_macro.memory.0.0 -> u_bridge.g_eye[1].u_intake.word.M
```

The clk_tx paths are now the MAC's header word select, the register file's
read select, the framer's entry decode and the block RAM outputs into their
first registers, each at 5.2 to 5.7 ns. The clk_usb paths lie in the host port
and its register channels, its request to SYS_RESET and the block read's
response into the bridge's push, 4 to 10 LUTs and 8.7 to 10.4 ns. The clk_sys
paths are untouched by this change: the capture FIFO outputs into the intake,
as in run 25, the SDRAM controller's reset into the DQ pins, and a 33-carry
path that the listing names after the trace writer and the I2C data pin. The
worst clk_rx path of seeds 1 and 3 is the receive path's frame start, from its
data register through 5 LUTs into the header enable (`u_net.u_rx.data ->
u_net.u_rx.head.CE`, 7.05 and 6.64 ns), the cause of the lower clk_rx seed,
which this change leaves as it is.

On the same tree the 54 checks that touch these units passed, among them
`test-host-regbus`, `test-host-port`, `test-host-mutants`, `test-regbus`,
`test-cdc-fifo`, `test-net`, `xcheck-net`, `test-rx`, `test-place-resets`,
`test-fpga-top`, `lint-top`, `lint-top-64`, `check-constraints`,
`tb_top_checks` and the top-level scenarios of the register map, resets, block
reads, receive path, ARP, stalls and trace. `ooc-net` met every clock on four
seeds (clk_tx 169.7 to 182.0 MHz at 167, against 171.5 to 182.3 on the tree of
run 25), `ooc-net-rx` met every clock, and `ooc-host` met every clock on seed
1 (clk_usb 144.8 MHz at 80 and clk_tx 201.4 MHz at 167, against 101.4 and
183.5 MHz on the tree of run 25). Not checked are the rest of `make full` (the
full-size netlist simulation and the other full-length runs), a register bus
testbench or model check with a target whose enable is delayed (the register
bus testbench uses the pixel registers, the model leaves out the bundled data,
and `model-host` was not run again, since the handshake is unchanged), a
clk_tx or clk_rx reset while its clock is stopped, and the board.

## Run 27: Release Candidate d39b06c

Run 27 is `make full` on a clean clone of d39b06c (design 3.0, N = 70),
started beside the clean CI run of the same commit. 33 of its 34 runs
passed, and ooc-bridge failed, so d39b06c is not a release. The fix is
3b22d0a (run record Input Bridge out of Context, section Slot Table Age
Comparison), which changes the RTL of the slot table, so the release run
must be repeated on a commit that holds it.

    FAIL   ooc-bridge                                  63.8 s
    ERROR: Max frequency for clock   'clk_sys': 165.18 MHz (FAIL at 166.67 MHz)

full-pnr met every clock on all four seeds with no hold violation, and the
crossing check found 118 crossings between 35 pairs of clocks with no
failure on each seed, the reset synchronizers reached in 0.66 to 1.13 ns.
The netlist holds 66,089 LUTs, 41,669 flip-flops and 126 block RAMs. The
following table gives the seeds in MHz.

| Clock, target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| clk_sys, 125 | 153.9 | 167.2 | 147.2 | 146.0 |
| clk_tx, 125 | 156.4 | 173.3 | 187.7 | 179.9 |
| clk_rx, 125 | 173.0 | 157.6 | 198.7 | 181.6 |
| clk_usb, 60 | 109.8 | 104.1 | 104.4 | 115.6 |
| clk_core, 50 | 93.9 | 94.2 | 93.8 | 94.1 |
| pixel clocks, 80 | 161.4, 174.2 | 153.3, 156.0 | 166.1, 178.4 | 155.0, 170.1 |

Against run 26, clk_tx lost 21 MHz on seed 1 and clk_rx gained 31 MHz on
the same seed with the same RTL of both domains, so the placement of the
added clk_sys registers (status snapshot, block read stage) moves them by
that much. clk_usb keeps a third on every seed, clk_tx on seeds 2 to 4,
clk_sys only on seed 2.

The other full-size runs passed with these figures. In the four loss runs
at the product's limits the loss was flagged 62.8 us after a PCLK stop and
72.0 us after a cable pull in mid-frame, and 12,001.1 us after the trigger
that found a cable pulled in blanking or a skipped trigger, all within one
frame time of 16,666.7 us. The first status packet carried STICKY.LOSS
with its count 0.1 to 3.2 us after the flag. full-top forwarded 5 frames at 30.00 frames a second, 5,120,000 words
equal to the model, 491.5 Mb/s of payload, and full-top-trace 7 frames with
all SDRAM clients at 233.9 MB/s (66.8%). full-host-bringup passed all eight
steps at 1280x800 with 4,096,000 words compared, full-host-trace and
full-register-map passed, and full-receiver passed. Line coverage was
98.6% of 4,384 lines. netlist-full was still running when this record was
written.
## Run 28: Receive Frame Start, SDRAM Pad Reset Leaf and Capture Landing Register

Run 28 is `make full-pnr` on the working tree of this change, N = 70, on top
of commit 2631faf, which also holds the host port, status snapshot and I2C
changes that run 26 did not hold. The netlist holds 66,136 LUTs, 41,746
flip-flops and 126 block RAMs. Run 28a is the same run on the tree before the
ARP field decode change described below.

The worst twenty clk_sys and clk_rx paths of every seed of run 26 were traced
through the routed netlist with the `src` attributes of each cell. The clk_rx
path named `u_net.u_rx.data -> u_net.u_rx.head.CE` starts at the receive
input register of `data`, which the placer sets beside the RXD pins (x 69),
and runs through the preamble state and the compare of the byte with 0xD5
into the enables of the count and `head`, whose registers lie at x 90 to 120
(5 LUTs, 7.05 and 6.64 ns on seeds 1 and 3). The preamble and delimiter
flags are now registered beside the input registers, decoded from the IDDR
outputs, each including RX_DV high and RX_ER low, so the frame start is one
gate after the state. `head` no longer tests the saturated count, since the
count passes 63 before it can saturate. With the frame start registered
(run 28a) the worst clk_rx path of every seed became the ARP field decode,
from the count through 7 LUTs into the synchronous reset that synthesis had
made of the field flag and the expected byte (6.01 to 6.17 ns). The field flag
is now decoded from the offset bits alone, and the expected byte is the own
IP byte when offset bit 5 is set and a header constant otherwise, since it is
compared only with the flag set.

The SDRAM DQ paths named `sdram_ctrl_rst_n -> g_sdram_dq[*].u_dq$IOL.LSR`
(6.39 to 6.90 ns on seed 1) start at a register with the `src` of
`reg_target.sv` at x 97, y 11, beside the host. Synthesis merged the
controller's own reset synchronizer with the two-stage warm-up chain of the
sys register target, which has the same clock, reset and inputs, so the
synchronizer does not sit near the controller as section 7.10 of the
specification intends. That reset then reached the 55 reset pins of the
SDRAM I/O cells through one inverter at x 114, y 59. The pad registers now
take their reset from a kept leaf in `sdram_ctrl`, held high, which the
placer sets near the pads. It releases one cycle after the controller, when
the pads would load the sequencer's reset values, which equal their own, so
nothing changes at the pins. The merge itself is left as it is.

The capture FIFO paths named `u_fifo.u_ram ... -> u_intake.take.M` and
`u_intake.word.M` are the block RAM outputs (4.26 ns clock to output) into the
intake's head register, 0 LUTs, 6.53 to 7.03 ns, with the RAM at x 55 to 78
and the intake at x 94 to 101. Each word now lands in a register with no
other load before the head register (section 3.3), which adds one cycle to
the allowance of section 3.2.2 and leaves one cycle to spare. The placer set
the landing registers beside the intake (x 94 to 107), not beside the RAM, on
every seed examined in both runs, so this stage does not remove the cause.
The 33-carry path named
`evt_trace_word -> u_sda_T.DI` is the I2C_TIMING load of the I2C master,
registered since commit f4409f5, and no I2C path is among the twenty worst of
any seed of run 28.

Every seed met every clock with no hold violation, the crossing check passed
on all four, and `full-pnr` reported "release rule met: every clock on seed 1
and 2 other seeds, crossing check passing". Seed 4 met every clock but
returned status 2, because the path listing stopped on its own check
("FAIL: $glbnet$usb_clkout$TRELLIS_IO_IN worst arrival 8.84 ns here, 9.35 ns
in the report"), so seed 4 has no bitstream. The clocks of run 26 and run 28
are compared in the following table, each cell giving run 26, then run 28.

| Clock | Constraint | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_sys | 125 MHz | 142.2, 140.2 | 148.3, 143.6 | 148.8, 153.0 | 147.2, 141.0 |
| clk_core | 50 MHz | 87.9, 84.1 | 98.0, 98.4 | 85.6, 90.3 | 93.8, 95.6 |
| clk_tx | 125 MHz | 177.6, 151.8 | 180.1, 182.2 | 190.0, 180.2 | 176.0, 175.9 |
| clk_usb | 60 MHz | 106.7, 105.9 | 113.5, 102.8 | 116.4, 105.2 | 96.2, 106.9 |
| clk_pix_l | 80 MHz | 155.5, 156.9 | 157.0, 184.5 | 155.5, 174.0 | 163.5, 168.4 |
| clk_pix_r | 80 MHz | 153.0, 163.9 | 165.3, 174.6 | 166.3, 151.8 | 164.9, 154.5 |
| clk_sdram_phase | 125 MHz | 1406.5, 1416.4 | 1406.5, 711.2 | 1418.4, 1416.4 | 1406.5, 1416.4 |
| clk_rx | 125 MHz | 141.9, 173.7 | 174.0, 173.9 | 150.5, 170.0 | 172.1, 176.3 |
| oscillator | 25 MHz | 180.5, 192.2 | 220.7, 222.3 | 210.6, 150.5 | 168.4, 143.2 |
| hold violations | | 0, 0 | 0, 0 | 0, 0 | 0, 0 |
| crossing check | | 118, 117, 0 failures | 118, 117, 0 failures | 118, 117, 0 failures | 118, 117, 0 failures |

clk_rx rose from 141.9 to 170.0 MHz at the worst seed, a margin of 36%, so it
now keeps the third that the project aims at (167 MHz) on every seed. clk_sys
fell from 142.2 to 140.2 MHz at the worst seed and stays short of 167 MHz.
Run 28a, whose clk_sys logic is the same, reached 134.0, 155.6, 161.3 and
158.9 MHz, so the clk_sys figures of this change move by up to 18 MHz with the
placement alone. clk_tx on seed 1 fell to 151.8 MHz on a packet buffer block
RAM output into the MAC (0 LUTs, 6.59 ns), which this change does not touch.
The crossing check counts one row fewer because synthesis named the bundled
source bits of the replay reader after other nets (one row `u_reader.line_req`
in run 28, two rows in run 28a). No crossing was added or removed.

The causes are measured directly in the following table, as the latest
arrival at the named pins on seeds 1 to 4. In run 28 synthesis gave `head` no
register of its own name, and no path from the receive input registers or
the frame state is among the 25 worst clk_rx paths of any seed (the 25th is
3.83 to 4.14 ns).

| Arrival, ns | Run 26 | Run 28a | Run 28 |
|---|---|---|---|
| receive `head` enable | 7.05, 5.58, 6.64, 5.81 | 4.79, 4.13, 4.22, 3.83 | not among the 25 worst |
| SDRAM I/O cell resets | 6.90, 4.41, 5.90, 5.81 | 3.33, 3.74, 2.85, 3.06 | 2.82, 3.02, 3.11, 2.79 |
| capture RAM to its first register | 7.03, 6.74, 6.72, 6.53 | 6.27, 5.38, 6.05, 5.72 | 6.54, 6.96, 5.81, 5.91 |

The clocks of run 28a are listed below.

| Clock | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| clk_sys | 134.0 | 155.6 | 161.3 | 158.9 |
| clk_core | 86.9 | 85.4 | 86.6 | 87.3 |
| clk_tx | 177.7 | 173.9 | 179.6 | 171.3 |
| clk_usb | 102.4 | 113.3 | 101.7 | 99.8 |
| clk_pix_l | 151.9 | 152.6 | 154.0 | 146.2 |
| clk_pix_r | 157.5 | 154.4 | 166.8 | 168.4 |
| clk_sdram_phase | 1418.4 | 1416.4 | 1282.1 | 1416.4 |
| clk_rx | 174.2 | 162.0 | 164.4 | 162.6 |
| oscillator | 182.9 | 166.6 | 216.2 | 132.2 |

The worst ten paths of clk_sys and clk_rx of run 28 are listed below for the
seed on which each clock is lowest.

```
== $glbnet$clk_sys: 12662 endpoints   (seed 1)
    7.13 ns   140.2 MHz   7 LUT  0 carry  u_trace.u_writer.collect_next -> u_trace.u_writer.collect_next.DI
    7.10 ns   140.8 MHz   8 LUT  0 carry  u_sdram.phase_hold -> u_sdram.address.CE
    6.59 ns   151.7 MHz   6 LUT  0 carry  u_trace.u_writer.collect_next -> u_trace.u_writer.triggered.DI
    6.58 ns   152.0 MHz   7 LUT  0 carry  u_trace.u_writer.collect_next -> u_trace.u_writer.fill_due_next.DI
    6.54 ns   152.9 MHz   0 LUT  0 carry  u_bridge.g_eye[1].u_fifo.u_ram.g_512x36.u_macro.memory.0.0 -> u_bridge.g_eye[1].u_intake.landing.M
    6.28 ns   159.2 MHz   6 LUT  0 carry  u_sdram.phase_hold -> u_sdram.take_refresh.CE
    6.14 ns   162.9 MHz   0 LUT  0 carry  u_bridge.g_eye[1].u_intake.landing -> u_bridge.g_eye[1].u_intake.landing.M
    6.10 ns   163.9 MHz   5 LUT  0 carry  u_bridge.g_eye[1].u_intake.held -> u_regs_sys.u_counters.event_seen.M
    6.07 ns   164.7 MHz   1 LUT 34 carry  u_bridge.u_trigger.trigger_count -> u_bridge.u_table.staged_near.DI
    6.00 ns   166.7 MHz   5 LUT  0 carry  u_bridge.g_eye[0].u_intake.held -> u_regs_sys.u_counters.event_seen.M
== $glbnet$rgmii_rxc$TRELLIS_IO_IN: 1582 endpoints   (seed 3)
    5.88 ns   170.0 MHz   6 LUT  0 carry  u_net.u_rx.byte_data -> u_net.u_rx.good.CE
    5.13 ns   195.0 MHz   5 LUT  0 carry  u_regs_rx.u_target.u_commit_sync.chain -> u_regs_rx.register_value.CE
    4.97 ns   201.1 MHz   7 LUT  0 carry  u_regs_rx.u_target.u_tag_sync.chain -> u_regs_rx.u_target.req_sync.CE
    4.95 ns   202.1 MHz   5 LUT  0 carry  u_regs_rx.u_target.u_commit_sync.chain -> u_net.u_rx.error.CE
    4.84 ns   206.5 MHz   7 LUT  0 carry  u_regs_rx.u_target.u_tag_sync.chain -> u_regs_rx.u_target.req_sync.DI
    4.78 ns   209.1 MHz   5 LUT  0 carry  u_net.u_rx.in_frame -> u_net.u_rx.byte_mac.DI
    4.75 ns   210.7 MHz   5 LUT  0 carry  u_regs_rx.u_target.u_commit_sync.chain -> u_net.u_rx.link.CE
    4.75 ns   210.7 MHz   5 LUT  0 carry  u_regs_rx.u_target.u_commit_sync.chain -> u_net.u_rx.evt_drop.CE
    4.73 ns   211.4 MHz   6 LUT  0 carry  u_regs_rx.u_target.u_tag_sync.chain -> u_regs_rx.u_target.ack.CE
    4.70 ns   212.6 MHz   6 LUT  0 carry  u_regs_rx.u_target.u_tag_sync.chain -> u_regs_rx.u_target.seen_tag.CE
```

The worst clk_rx path of every seed is now the check stage, from the
registered byte through its compare with the expected byte into the enables
of the frame flags (`good.CE` is a listing name for registers of that stage),
5.67 to 5.88 ns. The worst clk_sys paths of run 28 lie in the trace writer's
collect decision (trace_writer.sv, 7 LUTs, 7.13 ns on seed 1), the SDRAM
sequencer's enables of the address and bank registers (sdram_ctrl.sv, 7 to 8
LUTs, 6.54 to 7.10 ns on every seed), the capture RAM outputs, the intake's
events into the sys counters (5 LUTs, about 6.1 ns) and the slot table's
34-carry compare of the trigger count (5.9 to 6.2 ns). In run 28a the worst
clk_sys path of seed 1 was the intake's head register through the frame
writer into the write stage's address enable (7 LUTs, 7.46 ns).

On the tree of run 28a `test-rx`, `test-rx-mutants`, `test-rx-assert`,
`lint-net-rx`, `test-net`, `xcheck-net`, `test-bridge`, `test-bridge-capture`
(lag at most 13 cycles from the FV pin to the judgement, against 12 on the
tree before), `test-bridge-mutants`, `test-sdram-ctrl`, `lint-bridge`,
`lint-sdram`, `lint-top`, `lint-top-64`, `check-constraints`, `test-fpga-top`
and 29 top-level scenarios passed, among them `tb_top_main`,
`tb_top_stalls`, `tb_top_drops`, the receive and ARP scenarios,
`tb_top_domain_resets`, `tb_top_reset_host_traffic`, `tb_top_block_read`,
`tb_top_stalls_trace` and the latency, trigger and pixel clock scenarios. On
the tree of run 28 the receive checks were run again: `test-rx`,
`test-rx-mutants` (12 mutants rejected), `test-rx-assert`, `lint-net-rx`,
`test-net`, `xcheck-net`, `lint-top`, `lint-top-64`, `test-fpga-top`,
`tb_top_main` and the seven receive, ARP and address scenarios passed.
`ooc-net-rx` for `net_rx` met 167 MHz on four seeds on the tree of run 28a
(228.2 to 254.0 MHz, against 219.2 to 237.0 on the tree before) and on seed 1
on the tree of run 28 (249.5 MHz). `ooc-bridge` met every clock on seeds 1
and 2 (clk_sys 184.3 and 184.4 MHz at 167, against 165.2, a failure, and
182.9 on the tree before), in both cases limited by the slot table.

Not checked are the rest of `make full` (the full-size netlist simulation and
the other full-length runs), `tb_top_checks`, the top-level scenarios not
named above, the bridge, SDRAM and other top-level scenarios again on the tree
of run 28 (the ARP field decode touches only `net_rx`), `ooc-sdram`, a formal
check that the new decodes equal the old ones, seed 4's path listing and
bitstream, and the board. The merged SDRAM reset synchronizer, the intake's
hand-off into the frame writer and write stage, the SDRAM sequencer's enables
and the trace writer's collect decision were left as they are.

### What landed of run 28

The receive frame start, the ARP field decode and the SDRAM pad reset leaf
landed after run 27 was started. The capture landing register did not,
because the placer set it beside the intake rather than beside the block
RAM on every seed examined, so it moved the cost instead of removing it,
and it used one cycle of the allowance of section 3.2.2 of the
specification. The landed tree is therefore not the tree of run 28, and has
not been placed and routed as a whole. Seed 4 of run 28 met every clock but
stopped in the path listing, whose cross-check found a clk_usb arrival of
8.84 ns against 9.35 ns in the nextpnr report, so that seed wrote no
bitstream. The cause of that difference was not found.

## Run 29: Slot Table, Receive Decode and Watchdog Release

Run 29 is `make full-pnr ooc-bridge` on a clean clone of fc6379f, the first
place and route of a tree that holds the slot table's age comparison
(3b22d0a), the receive frame start and SDRAM pad reset (f8a6508) and the
watchdog release after a clk_sys reset with the trigger hold-off (649cd25).
It was run to see that the watchdog change costs no clock before the
release run was started. Every clock met on all four seeds with no hold
violation, the crossing check passed on each seed (117 crossings between
35 pairs of clocks, reset synchronizers reached in 0.66 to 1.65 ns), and
`full-pnr` reported "release rule met: every clock on seed 1 and 3 other
seeds, crossing check passing". The path listing's cross-check that
stopped seed 4 of run 28 passed on every seed. The netlist holds 66,216
LUTs, 41,838 flip-flops and 126 block RAMs. ooc-bridge met clk_sys at
184.8 MHz against 166.7. The seeds are given in MHz in the following table.

| Clock, target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| clk_sys, 125 | 142.6 | 139.7 | 151.3 | 152.6 |
| clk_tx, 125 | 174.6 | 174.3 | 174.1 | 168.2 |
| clk_rx, 125 | 179.5 | 180.9 | 184.9 | 178.9 |
| clk_usb, 60 | 92.7 | 104.4 | 102.2 | 108.9 |
| clk_core, 50 | 99.5 | 88.3 | 90.9 | 98.0 |
| pixel clocks, 80 | 167.1, 166.8 | 171.9, 164.3 | 175.9, 166.7 | 177.7, 166.8 |

clk_tx, clk_rx, clk_usb and clk_core keep a third on every seed, clk_sys on
none. Its worst paths on seed 2 are the left capture FIFO's block RAM
outputs to the intake's word, take and held registers (7.16 ns, no LUT),
the trace writer's collect decision (6.95 ns, 7 LUTs) and the trigger count
to the slot table's staged_near (6.61 ns, 6 LUTs).

    7.16 ns   139.7 MHz   0 LUT  0 carry  u_bridge.g_eye[0].u_fifo.u_ram.g_512x36.u_macro.memory.0.0 -> u_bridge.g_eye[0].u_intake.word.M
    6.95 ns   143.8 MHz   7 LUT  0 carry  u_trace.u_writer.collect_next -> u_trace.u_writer.triggered.DI
    6.61 ns   151.3 MHz   6 LUT  0 carry  u_bridge.u_trigger.trigger_count -> u_bridge.u_table.staged_near.DI

## Run 30: Release 3.0

Run 30 is `make full` on a clean clone of 759707a, the commit that adds
the loss scenarios after a clk_sys reset to the RTL of run 29, started
beside the clean CI run of the same commit. All 35 runs passed in 8,478 s,
so 759707a is release 3.0. Its netlist equals that of run 29, and every
seed gave the same figures as there (section Run 29): every clock met on
all four seeds with no hold violation, 117 crossings between 35 pairs of
clocks with no failure on each seed, reset synchronizers reached in 0.66
to 1.65 ns, and "release rule met: every clock on seed 1 and 3 other seeds,
crossing check passing". The worst ten clk_sys and clk_tx paths of every
seed have at most 7 LUTs, and no I2C path is among the worst ten of any
clock. The placement picture `runs/full-pnr-placement.png` is seed 1 of
this run, coloured by unit with the floorplan regions outlined, and the
logic by unit of the README comes from the same seed.

| Clock, target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| clk_sys, 125 | 142.6 | 139.7 | 151.3 | 152.6 |
| clk_tx, 125 | 174.6 | 174.3 | 174.1 | 168.2 |
| clk_rx, 125 | 179.5 | 180.9 | 184.9 | 178.9 |
| clk_usb, 60 | 92.7 | 104.4 | 102.2 | 108.9 |
| clk_core, 50 | 99.5 | 88.3 | 90.9 | 98.0 |

The other runs passed with the figures of the README's table Met. The five
loss runs flagged a PCLK stop after 62.8 us, a cable pulled mid-frame after
72.0 us, a cable pulled in blanking and a skipped trigger 12,001.1 us after
the trigger that found them, and a cable pulled as a clk_sys reset ended
12,218.8 us after the pull, 12,001.1 us after the first trigger after the
reset, all within one frame time of 16,666.7 us.

## Floorplan

Run 11 (commit baa3876, no regions) missed clk_sys on every seed. Run 12
placed and routed the netlist of run 11 again with the regions of section
12 of the specification, four seeds against the same four, and met every
clock on every seed. The worst and mean routed Fmax of each clock are
compared below.

| Clock | Constraint | Run 11, worst / mean | Run 12 with regions, worst / mean |
|---|---|---|---|
| clk_sys | 125 MHz | 97.1 / 111.2 | 132.5 / 136.2 |
| clk_pix_l | 80 MHz | 102.3 / 110.4 | 111.9 / 121.5 |
| clk_pix_r | 80 MHz | 94.2 / 104.4 | 116.1 / 123.3 |
| clk_core | 50 MHz | 92.7 / 94.8 | 88.4 / 91.6 |
| clk_tx | 125 MHz | 144.6 / 150.8 | 138.6 / 145.8 |
| clk_usb | 60 MHz | 81.0 / 86.0 | 70.6 / 75.2 |
| clk_rx | 125 MHz | 145.8 / 154.4 | 144.4 / 156.3 |

The sys region raised the worst clk_sys seed by 35 MHz and the placer's
clk_sys estimate from 75 to 93.5 MHz to 112 to 121.5 MHz; the pixel region
raised both pixel clocks by 10 to 20 MHz. Both regions are kept. clk_usb,
clk_tx and clk_core lose 4 to 10 MHz at the worst seed, as their logic now
sits around the regions; each keeps a margin of 10% or more.
In run 12, 12,354 cells were bound to the sys region (14,880 logic and as
many flip-flop sites) and 1,883 to the pixel region (8,352 sites).

Run 11:

| Clock | Constraint | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_sys | 125 MHz | 97.1 FAIL | 114.7 FAIL | 114.7 FAIL | 118.3 FAIL |
| clk_core | 50 MHz | 92.7 | 100.0 | 93.0 | 93.5 |
| clk_tx | 125 MHz | 146.6 | 144.6 | 148.5 | 163.6 |
| clk_usb | 60 MHz | 83.9 | 92.4 | 86.8 | 81.0 |
| clk_pix_l | 80 MHz | 114.1 | 102.3 | 108.3 | 117.0 |
| clk_pix_r | 80 MHz | 102.6 | 94.2 | 110.9 | 109.8 |
| clk_rx | 125 MHz | 145.8 | 149.0 | 168.0 | 154.9 |
| hold violations | | 0 | 0 | 0 | 0 |
| crossings | | 125, 0 failures | 125, 0 failures | 125, 0 failures | 125, 0 failures |

Run 12, the netlist of run 11 with the regions:

| Clock | Constraint | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_sys | 125 MHz | 136.2 | 132.5 | 140.1 | 136.0 |
| clk_core | 50 MHz | 94.3 | 88.4 | 91.8 | 92.0 |
| clk_tx | 125 MHz | 138.6 | 143.4 | 155.7 | 145.6 |
| clk_usb | 60 MHz | 77.9 | 70.6 | 77.0 | 75.3 |
| clk_pix_l | 80 MHz | 111.9 | 118.4 | 129.7 | 125.9 |
| clk_pix_r | 80 MHz | 125.1 | 125.3 | 116.1 | 126.8 |
| clk_rx | 125 MHz | 144.4 | 160.2 | 154.6 | 165.9 |
| hold violations | | 0 | 0 | 0 | 0 |
| crossings | | 125, 0 failures | 125, 0 failures | 125, 0 failures | 125, 0 failures |

## Paths of Run 11 and the Fixes of Commit 1764508

The worst clk_sys paths of the four seeds of run 11, and those of the
other clocks with less than 15% margin, were grouped by cause. Every cause
below was fixed in one RTL change, commit 1764508, before run 13; each
clk_sys unit changed meets 167 MHz out of context afterwards (runs of
`make ooc`: bridge clk_sys 168 to 184 MHz and pixel clocks 211 to 235 MHz,
SDRAM controller 198 to 226 MHz, host port clk_sys 172.9 to 203.0 MHz, trace
writer 181 to 189 MHz, output bridge clk_tx 170 to 179 MHz).

| Cause | Fix in 1764508 |
|---|---|
| block read words written into the word FIFO in the cycle of the request check | FIFO entry stage; begin and request decisions registered; burst count taken at the request |
| cdc_fifo writers pushing from a client decision in the cycle of the full compare | next write pointers (binary and Gray) registered ahead, full compares precomputed |
| slot table and replay reader decisions feeding the request vector | reached and expired flags registered |
| arbiter pick in the cycle of the request | pick registered, two-cycle arbitration (section 7.9 of the specification) |
| SDRAM pad outputs from logic | pads driven from plain registers, read data valid 10 cycles after the command |
| trigger generator output logic | two more register stages, three cycles from the count to the pin |
| capture events into the statistics and trace | events registered |
| register reads of clk_tx and clk_rx decoded in one cycle | one-hot read select, one cycle more |
| clk_sys register file range decodes | bit-pattern decodes |
| I2C command fields read through the register decode | command copied into its own register |
| status age counters in clk_tx | counted in halves |
| framer entry and MAC field selects | entry decode registered, MAC fields prepared while idle |
| receive header flag and register target | head flag registered, target request registered |
| trace writer take decision over many inputs | inputs registered, one LUT decision |

The MAC's one-hot header select rests on word_hot and arp_hot never being
set together, and an assertion in the MAC checks it (test-rx-assert).

## Units and Placement

The logic of seed 1 of run 14 by unit of the estimate table of the
requirements is listed in the following table (`scripts/unit_usage.py` on
the routed netlist). Cells that the packer made, such as carry feeds, take
the unit of their neighbours.

| Unit | Count | LUTs, estimate | LUTs, design | Block RAMs, estimate | Block RAMs, design | Flip-flops |
|---|---|---|---|---|---|---|
| Sensor capture and input bridge | 2 | 3,200 | 4,164 | 8 | 7 | 2,252 |
| SDRAM controller and arbiter | 1 | 2,800 | 706 | 10 | 0 | 458 |
| Pyramid downscaler, per eye | 2 | 3,000 | 648 | 12 | 48 | 310 |
| Rank and census transform, per eye and level | 6 | 6,600 | 5,585 | 30 | 6 | 3,743 |
| Coarse full-range matcher, both directions | 1 | 9,000 | 11,031 | 16 | 8 | 7,477 |
| Seeded matcher, half and full resolution | 2 | 16,000 | 30,905 | 24 | 42 | 17,503 |
| Left-right check and median filter | 1 | 4,500 | 768 | 16 | 7 | 493 |
| Output bridge, MAC and framer | 1 | 3,000 | 2,481 | 8 | 5 | 2,748 |
| Host port, registers, I2C, trace | 1 | 3,500 | 8,419 | 8 | 3 | 5,482 |
| Top level, resets and I/O | 1 | 0 | 261 | 0 | 0 | 122 |
| Total | | 51,600 | 64,968 | 132 | 126 | 40,588 |

The placement picture (`full-pnr-placement.png`, since replaced by that of
run 30) showed seed 1 of run 14 with one square per logic site, coloured by
the unit that holds most of its cells, with the two floorplan regions
outlined and named and a legend in text. 12,681 cells were bound to the sys region and 1,915 to the pixel
region. The seeded matchers fill the middle and lower part of the device,
the coarse matcher the upper left, and the clk_sys units of the input
bridge, the host port and the SDRAM controller the sys region at the
SDRAM side, with the output bridge above them.

## Runs of the Peripheral Units

Run 7 took the register stage of the intake judgement alone. Runs 8 to 14
carried the trace, I2C, MDIO, receive and block-read units, 65,000 LUTs or
77% of the device. Each run below decided something.

| Run | Sources | clk_sys | Other clocks | Outcome and fix |
|---|---|---|---|---|
| 7 | 73e3e90, intake verdict registered | 131.4, 101.9, 124.8, 130.7 | seed 2 clk_pix_r 62.7 | every clock met on seeds 1 and 4. Seed 2 missed clk_pix_r on the capture FIFO's full compare, whose LUTs the placer spread over the device; seeds 2 and 3 missed clk_sys on the reset recovery from the clk_sys synchronizer to the SDRAM pads' I/O registers. Fix: registered full flag in cdc_fifo, own reset synchronizer for the SDRAM controller (33c9596) |
| 8 | 3bf9482, all units | stopped in synthesis | | superseded by the fixes above |
| 9 | 33c9596 | 111.1, 111.2, 116.8, stopped | clk_tx 105.8 to 111.4; clk_pix_r 77.0 and 78.6 | clk_tx on the MAC header select (14 to 15 LUTs); clk_sys on the block read's request and on the round robin; pixel clocks from the pad registers across the device. Fixes: AND-OR header select, registered request decision, mask arbiter, decoded register read, capture input register (28fb530 to 5839274) |
| 10 | 5839274 | 123.1, 119.2, 134.3, 119.4 | all met | every clock met on seed 3. The other seeds missed clk_sys on the client request through the round robin into the grant and command registers. The crossing check failed on the ARP request bundle written straight into distributed RAM. Fixes: registered request vector, ARP bundle captured in flops (baa3876) |
| 11 | baa3876 | 97.1, 114.7, 114.7, 118.3 | all met, no hold violation | the request register removed the arbitration path. The next clk_sys paths run from the block read's request check through the write of its word FIFO into the registered full compare of cdc_fifo, and through other client decisions; the crossing check passed on every seed. Fixes: commit 1764508 (table above) |
| 12 | netlist of run 11, with the regions of fpga/floorplan.py | 136.2, 132.5, 140.1, 136.0 | all met, no hold violation | every clock met on every seed; both regions kept (section Floorplan) |
| 13 | 1764508, with the regions | placer estimates 116.2, 128.3, 120.6, 126.0 | not read | the machine was shut down while seed 2 was routing; seeds 1, 3 and 4 had written their summaries, which were lost with the build folder before they were read. No figure of this run is used |
| 14 | 7bd8078 (release 1.0), with the regions, in `make full` | 156.3, stopped, 138.7, 132.6 | all met on seeds 1, 3 and 4, no hold violation | release rule met, crossing check passing on the three routed seeds. Seed 2 stopped in the annealer's refinement; per-seed time limit added (df6b19b) |
| 15 to 20 | 360f88b, fec5f5f, 1f3ceb3, N = 64 and 70 | see section Runs After Release 1.0 | | seed 2 hang traced to a block RAM outside its region; block RAM boxes (1f3ceb3); reset synchronizer crossings over their bound on one seed of runs 17 to 20 |
| 21 | 093348c with the reset controller, N = 64 | 130.6, 135.7, 117.4, 124.4 | all met, no hold violation | reset synchronizer arrivals at most 1.37 ns, crossing check passing on all four seeds; seeds 3 and 4 missed clk_sys on the I2C path (registered in 1114c97); seed 3 first stopped in place_resets, whose reach went from 6 to 20 tiles |
| 22 | 384c520, N = 70, in `make full` | 146.7, 150.5, 145.7, 151.8 | all met, no hold violation | release rule met on all four seeds, crossing check passing on all four (section Run 22) |
| 23 | 5daa49c (release 2.0), N = 70, in `make full` | 143.6, 147.0, 141.8, 149.8 | all met, no hold violation | release rule met on all four seeds, crossing check passing on all four (section Run 23) |
| 24 | aa82249, the netlist of run 23, a request register moves only to a nearer site | 138.9, 147.2, 141.8, 149.8 | all met, no hold violation | 10 of 36 registers moved to another tile against 16, the same arrivals, crossing check passing on all four (section Run 24) |
| 25 | c88aaeb, clk_tx queue pop and reset leaves | 140.0, 147.0, 141.9, 143.9 | all met, no hold violation | clk_tx worst 143.4 MHz (section Run 25) |
| 26 | c6956d4, register target, MAC start, clk_rx leaves, block read stage | 142.2, 148.3, 148.8, 147.2 | all met, no hold violation | clk_tx 176.0 to 190.0, clk_usb 96.2 to 116.4 (section Run 26) |
| 27 | d39b06c, in `make full` | 153.9, 167.2, 147.2, 146.0 | all met, no hold violation | crossing check passing on all four; ooc-bridge failed, fixed in 3b22d0a (section Run 27) |
| 28 | f8a6508 with a capture landing register that was not landed | 140.2, 143.6, 153.0, 141.0 | all met, no hold violation | clk_rx 170.0 to 176.3; seed 4 stopped in the path listing's cross-check (section Run 28) |
| 29 | fc6379f, slot table, receive decode, watchdog release | 142.6, 139.7, 151.3, 152.6 | all met, no hold violation | release rule met on all four seeds, crossing check passing on all four (section Run 29) |
| 30 | 759707a (release 3.0), in `make full` | 142.6, 139.7, 151.3, 152.6 | all met, no hold violation | release rule met on all four seeds, crossing check passing on all four (section Run 30) |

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
