# hussar-proto

Pre-silicon prototype of the depth subsystem of an industrial stereo camera
ASIC, on a Lattice ECP5 LFE5U-85F, speed grade 8, CABGA381. Two 1280x800
sensors at 60 fps are written to SDR SDRAM, every second pair is replayed to
the disparity core at 50 MHz, and the disparity map leaves on gigabit
Ethernet as UDP at 30 fps. A synchronous USB FIFO bridge carries the register
bus, sensor I2C and trace readback.

The RTL is SystemVerilog in ASIC style. SRAM macros, clock gates and the clock
divider are instantiated by cell name and mapped to the FPGA by wrappers and a
synthesis pass that turns gated and divided clocks into clock enables.

## Documents

| Document | Content |
|---|---|
| doc/specification.rst | algorithm, row schedule, clocks and resets, units, verification |
| doc/interface.rst | pins and banks, SDRAM port, registers, host protocol, packets, interface timing budgets |
| doc/design_review.rst | review findings on the plan, on the algorithm change and on the peripheral units, with their tests |
| doc/handoff.rst | for the board and lab: build, files, programming, pins, clocks and resets, bring-up; for the chip team: RTL file list, cells, clocks, resets, crossings |
| runs/ | one record per run that decided something |

## Layout

| Folder | Content |
|---|---|
| rtl/core | disparity core: front end (pyramid, delays, transforms), matchers, validation |
| rtl/bridge | sensor capture, trigger generator, watchdog, input bridge and replay |
| rtl/sdram | SDRAM controller and arbiter |
| rtl/net | output bridge, framer, MAC transmit, status packets, RGMII receive and ARP |
| rtl/host, rtl/common | host port, SDRAM block read, register bus and files, I2C and MDIO masters, CDC library, reset controller |
| rtl/trace | trace capture, crossing FIFO and ring writer |
| rtl/cells, fpga/cells | ASIC cell models and their FPGA wrappers (generated from rtl/cells/macros.txt) |
| rtl/top, fpga | subsystem top, FPGA top, constraints |
| model | bit-exact C++ model and command-line tool |
| syn, scripts | synthesis flow, clock conversion and checks, constraint check, fault planting |
| tests | testbenches, device models (SDRAM, sensor I2C, PHY, RGMII source, FPGA cells), scene parameters, fault table, known misses |
| formal | Murphi models of the slot table |
| host | command-line reader of the UDP stream (pcap) and of the trace readback (Python, NumPy) |

## Build and test

The tools are those of the `chip` machine image: Yosys 0.69 with read_slang,
nextpnr-ecp5 0.11 and ecppack, Verilator 5.046, Icarus Verilog 13, g++ 12 and
Python 3 with NumPy. `.ci/run` installs the Debian and Python packages that
are missing on a fresh machine and checks that the tools are present.

Test command (CI):

    make ci

| Target | What it runs |
|---|---|
| `make lint` | Verilator and read_slang on every unit, document parse |
| `make test` | unit tests, testbenches against the model, planted faults |
| `make synth` | unit and whole-design synthesis, packing, clock check |
| `make model` | Murphi models of the slot table (rumur, outside CI) |
| `make full` | full-size runs: accuracy, core on every scene, full-length top level with and without the trace, line coverage, netlist smoke test, out-of-context timing, place and route of four seeds with the crossing check |
| `make ooc UNIT=<module> FREQ=<MHz>` | one unit out of context |

The coarse range of the build is the make variable `COARSE_RANGE`, N = 70 by
default (280 disparities at full resolution). `COARSE_RANGE=64` builds the
range of release 1.0, which `make lint` elaborates on the FPGA top level.

A failing check stays in and is listed in `tests/known_misses.txt`. The
suite counts it as failed, and fails on any failure not listed there.

## Status

The product is built at full size: 1280x800, 280 disparities (256 in release
1.0), both eyes and both references, the trace unit, the sensor I2C master,
the MDIO master and the RGMII receive path with ARP. Each figure names the
run record in `runs/` and the commit of the sources it was made from.

### Met

Release 1.0 is commit 7bd8078 (VERSION 0x00020100). `make full` ran on it
(run 14 of the whole design); 19 of its 22 runs passed. full-pnr failed only
because seed 2 never finished and the target then counted its missing
crossing check as a failure; full-top hit the 1,800 s limit of the
scenario runner beside the other runs, and tbtop-trace-mutants failed on a
mutant expression left stale by the 29-bit gap count. Commits 7066c62 and
df6b19b change only the test harness (mk/tbtop.mk, mk/top.mk): the release
rule became its own target with a time limit per seed, full-top got 5,400 s
and the gap mutant its new expression. On df6b19b, full-pnr-check on the
routed seeds of run 14, full-top and tbtop-trace-mutants passed. The RTL of
7bd8078 differs from that of 1764508 only in the VERSION value. `make full`
on a clean worktree of 360f88b (run 15, 11,225 s), whose RTL and floorplan
equal those of 7bd8078, passed all 22 runs and reproduced every figure below that names
7bd8078 or df6b19b; seed 2 again stopped in the placer, until its time
limit.

Since release 1.0 the floorplan binds the eight clk_sys block RAMs to a box
of their own (1f3ceb3), which ended the placer stop, and the whole design
was placed and routed at N = 70. The design at HEAD has not been through
`make full`; its place and route figures are those of runs 19 and 20.

| Target | Figure | Run, commit |
|---|---|---|
| every clock met, no hold violation, on the committed seed and one other | seeds 1, 3 and 4 meet every clock with no hold violation: clk_sys 156.3, 138.7, 132.6 MHz against 125; clk_tx 154.4, 138.0, 152.2; clk_core 92.2, 97.0, 95.1 against 50; clk_usb 81.0, 78.7, 84.7 against 60; pixel clocks 145.1 to 176.1 against 80; clk_rx 146.6 to 170.0; seed 2 stopped in the placer (cause found in run 15) | runs/full-pnr.md runs 14 and 15, 7bd8078 and 360f88b |
| every clock met with the committed floorplan (1f3ceb3) | all four seeds at N = 64 meet every clock with no hold violation: clk_sys 134.8, 127.3, 128.6, 142.6 MHz; clk_tx 144.9 to 157.2; clk_core 91.3 to 95.2; clk_usb 75.2 to 89.2; pixel clocks 152.4 to 193.7; the crossing check fails on seed 1 (Open) | runs/full-pnr.md run 19, 1f3ceb3 |
| range change to N = 70, closed again | the core equals the model on every word of all seven scenes at 1280x800 and N = 70; the whole design (66,000 LUTs) meets the release rule: every clock on seeds 1, 2 and 3, clk_sys 126.7, 145.2, 134.6 MHz, no hold violation, crossing check passing on all four seeds; with the committed floorplan, seeds 1 and 3 meet every clock and pass the crossing check (run 20) | full-core-scenes at N = 70, runs/full-pnr.md runs 16 and 20, 360f88b and 1f3ceb3 |
| four seeds of one full-pnr run finish | every seed of runs 16 to 20 finished; the stop of seed 2 in runs 14 and 15 was a block RAM left outside its region, which the annealer could not move back, and the block RAM boxes with their edge check (test-floorplan-edges, seen rejecting the boxes of run 14) remove it | runs/full-pnr.md, 1f3ceb3 |
| floorplan regions kept only where they beat four seeds without them | sys and pixel regions (specification section 12); worst clk_sys seed 97.1 MHz without, 132.5 MHz with, on the same netlist | runs/full-pnr.md runs 11 and 12, baa3876 |
| clock crossings listed, synchronized and bounded in the routed delays | 125 crossings between 35 pairs of clocks, 0 failures, on seeds 1, 3 and 4, the ARP request bundle included (80 bits, 1.79 ns against 8.00 ns) | runs/crossings.md, run 14, 7bd8078 |
| model accuracy, 90% of non-occluded pixels within one disparity | 96.2% to 98.1% on all seven scenes at N = 64, 96.2% to 98.1% at N = 70 | runs/accuracy.md, 7bd8078 |
| core output equals the model | every word on all seven scenes at 1280x800 (full-core-scenes); the model at N = 64 and 70 equals the committed outputs on every scene (full-model-scenes) | make full, 7bd8078 |
| whole subsystem end to end against the model on short frames | 35 scenarios, among them early-ended block reads, a busy ARP crossing, I2C TIMEOUT and LOST, a readback across the top of the ring, and the stalls scenario loading the capture client with the trace writing; 21 planted testbench faults caught | CI, runs/tbtop.md, 7066c62 |
| full-length run at 1280x800, sensors at 80 MHz | 10 triggers at 60.00 pairs a second, 5 frames at 30.00 frames a second, all 5,120,000 words equal to the model; 523.1 Mb/s on the wire, 491.5 Mb/s of payload | full-top, df6b19b |
| full-length run with the trace at 50 MB/s | 14 triggers, 7 frames at 30.00 frames a second, each equal to the model; trace writer 48.6 MB/s; all SDRAM clients 233.9 MB/s, 66.8% of the 350 MB/s of the budget (67% required); SDRAM efficiency 80.2% of busy cycles; the 399,200-word post-trigger capture read back in 53.2 ms, equal to the model | full-top-trace, 7bd8078 |
| testbench line coverage of 90% in each unit | 98.6% of 4,185 RTL lines; bridge 98.1%, common 97.6%, core 99.3%, host 98.6%, net 98.3%, SDRAM 97.7%, trace 99.2%; subsystem ports 172 of 174 bits toggled both ways; registers 78.2% of 25,055 bits | tbtop-coverage, 7bd8078, runs/coverage.md |
| smoke test on the synthesized netlist | the netlist at the short frame forwards its frame, all 8,192 words equal to the model | netlist-smoke, 7bd8078 |
| four-state run of the FPGA top with its data pins driven | Icarus, from power-on: frame pair at the sensor pins, register accesses and I2C over USB, ARP at the RGMII pins; 84 pin bits never X or Z after their domain leaves reset; three bad cases caught in CI | xcheck-top, 7bd8078, runs/fpga-top-sim.md |
| unit testbenches written from the specification, with mutants | trace (7 top-level mutants rejected), I2C, MDIO and receive path (8 top-level mutants rejected), receive-path MAC select assertion seen failing on a planted fault | make full and CI, 7bd8078 |
| core units at 67 MHz out of context | front end 93.4 MHz; coarse 166.2 (N = 64) and 166.6 (N = 70); half 106.2 and 97.7; full 118.8 and 116.6; validation 149.3 MHz | ooc-core-front, ooc-core-match, 7bd8078 |
| 125 MHz units at 167 MHz out of context | input bridge clk_sys 168.2 MHz; SDRAM 224.3; host port clk_sys 186.0, clk_tx 200.8, clk_rx 228.9; output bridge clk_tx 169.9 to 178.7 (4 seeds); receive 219.2 to 237.0; trace writer 195.2 to 197.1; I2C 174.8 to 198.6; MDIO 216.7 to 234.0; net_top with every clock at 167 MHz, clk_tx 178.3 to 194.3 (4 seeds, 360f88b) | ooc-* of make full, 7bd8078; runs/ooc-peripherals.md |
| interface timing budgets closed in both directions | all 15 rows of the SDRAM, RGMII, USB and sensor budgets close on their terms (check-io-budgets in CI, 5 bad cases caught) | doc/iface/timing.rst, runs/io-timing.md, 7066c62 |
| block RAM within the device | 126 of 208 EBR in the routed design (estimate 132) | runs/full-pnr.md run 14, 7bd8078 |
| SDRAM efficiency of at least 70% on the traffic mix | 78.9% (full-top) and 80.2% (full-top-trace) of busy cycles | make full, 7bd8078 and df6b19b |
| slot table model-checked before its RTL, counterexamples as tests | four runs, no error, 14 planted bugs caught; five counterexamples, each a test at its exact cycle | runs/murphi.md f6d2ad3, test-slot-table 41ff07a |
| host-side reader of the UDP stream and the trace readback | pcap to disparity and validity images, status counters, lost and reordered packets; trace records with gap markers; tested on top-level captures against the model | test-reader*, CI, 7066c62 |
| hand-off document with a checked RTL file list | doc/handoff.rst; check-handoff and its bad case in CI | 7066c62 |
| planted faults caught by CI | 5 of 5 | runs/faults.md, test-faults in CI, 7066c62 |
| CI on a clean checkout with an empty HOME, within about twenty minutes | 126 checks passed, none failed, 716 s (11 min 56 s) with 15 jobs beside one placer run (48345c0); 125 checks in 637 s on an idle machine (360f88b); the longest checks are the planted faults (555 s), tb_top_checks and whole-design synthesis (418 s) | .ci/run, 48345c0 and 360f88b |

### Open

| Target | State | Reason, run |
|---|---|---|
| crossing check passing on every routed seed with the committed floorplan | runs 19 and 20 (1f3ceb3) fail it on one seed each, runs 17 and 18 (fec5f5f) too: the asynchronous reset input of a reset synchronizer at 8.09 to 8.46 ns against its bound of 8.00 ns; the release rule of `make full-pnr-check` is therefore not met at HEAD | one reset request net runs from the power-on counter and PLL at the top right and the board reset pin at the top left to eight synchronizers on both sides, and nextpnr does not time it; not fixed, runs/full-pnr.md |
| margin of a third on each clock in the whole design | clk_sys 1.8% to 12% on the four seeds of run 19 and 6% on seed 4 of run 14, where the worst path is the I2C master's phase decision into its state and SCL drive registers (10 or 11 LUTs, 7.0 to 8.1 ns); clk_tx 9% on seed 3 of run 14 | runs/full-pnr.md runs 14 and 19; the I2C master was not changed |

### Logic by unit

The requirements give the LUT and block RAM counts of each unit as
estimates, and no unit is padded or cut to match them. The following table
sets each estimate beside the count of the routed whole design (seed 1 of
run 14, commit 7bd8078, `scripts/unit_usage.py`); section 5.7 of the
specification derives the matchers' cost. The routed design holds 64,968
LUTs, 77% of the device.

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

### Known issues

- The FPGA to host direction of the USB bridge carries at most 30 MB/s,
  because WR# leaves from an output register and TXE# arrives too late to
  decide the next edge (interface section 4.1). Trace readback of the whole
  58 MiB ring takes about two seconds.
- In the i2c scenario four timing checks of the sensor models are excused
  from a clk_sys reset to the end of the next address byte, because the
  master releases the bus in the middle of a byte as specified.
- test-slot-table cannot see at the ports whether last is dropped four
  counts on, because with legal traffic every held pair is then at least
  last + 2. The Murphi models check it.
- The top-level testbench brackets the cycle of counterexamples 1 and 2 over
  several offsets rather than hitting it; test-slot-table hits every cycle
  around the trigger.
- Verilator 5.046 does not update a wire after a zero-length delay in some
  cases. The synchronizer testbench keeps every pause above zero
  (tests/unit/common/cdc_sync_tb.sv).
- The static placer was slower than the default placer on small units
  (runs/ooc-cells.md); the committed runs use it.
- The netlist smoke test runs at the short frame size only.
- A block read ended by ARM or by a clk_sys reset is forced in its scenario
  at the block read's port, because the host port serializes requests and
  the ARM cannot reach the block read while it answers.
- rtl/top has no line points, so its coverage is toggle data only, and the
  register toggle figure is low in the host port (50.8%), the output bridge
  (46.6%) and the trace (56.0%), where wide configuration and counter
  registers keep their upper bits.
- The floorplan costs clk_usb, clk_tx and clk_core 4 to 10 MHz at their
  worst seed (runs/full-pnr.md, Floorplan).
- The asynchronous reset input of a reset synchronizer misses the crossing
  check's bound of one destination period on one seed of each of runs 17 to
  20 (8.09 to 8.46 ns against 8.00 ns), so the release rule is not met with
  the committed floorplan; the release 1.0 floorplan met it in runs 14 to
  16 with as little as 0.04 ns to spare (seed 1 of runs 14 and 15).
- nextpnr 0.11's annealer loops without end on a region-bound cell that the
  legaliser left outside its region when no site of its type lies within
  one tile of the region's nearest point. The floorplan script refuses such
  region edges, and a seed is still ended by its time limit.
- The worst clk_sys path of most seeds is the I2C master's phase decision,
  10 or 11 LUTs; seed 4 of run 17 (122.4 MHz), seed 4 of run 16 (120.2
  MHz), seed 1 of run 18 (104.8 MHz) and seed 4 of run 20 (123.9 MHz)
  missed clk_sys on it.
- The second accuracy block of runs/accuracy.md names 7bd8078-dirty: the
  first block of the same make full run had already written its record.
- Pin timing is not analysed by nextpnr, and the bitstream has not been
  loaded on a board.
