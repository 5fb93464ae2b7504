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

A failing check stays in and is listed in `tests/known_misses.txt`. The
suite counts it as failed, and fails on any failure not listed there.

## Status

The product is built at full size: 1280x800, 256 disparities, both eyes and
both references, the trace unit, the sensor I2C master, the MDIO master and
the RGMII receive path with ARP. Each figure names the run record in `runs/`
and the commit of the sources it was made from.

### Met

| Target | Figure | Run, commit |
|---|---|---|
| model accuracy, 90% of non-occluded pixels within one disparity | 96.2% to 98.1% on all seven scenes at N = 64, 96.2% to 98.1% at N = 70 (lowest scene 96.15% and 96.16%) | runs/accuracy.md, 6e6cf11 |
| core output equals the model | every word and trace tap on reduced frames and on all seven scenes at 1280x800 | runs/verif-core.md, 9eb3cae |
| whole subsystem end to end against the model on short frames | 29 scenarios: main path, stalls, drifting clocks, drops, R1 to R9, slot table counterexamples, I2C, MDIO, ARP and receive errors, RXC stops and resets, trace of all five sources and six triggers, S2 with a wrapped ring, overflow, block read; every forwarded frame equal to the model; 16 planted testbench faults caught | runs/tbtop.md, 8c1d251 and 0192c47 |
| full-length run at 1280x800, sensors at 80 MHz, trace at 50 MB/s | 14 triggers at 60.00 pairs a second, 7 frames at 30.00 frames a second, each equal to the model in all 1,024,000 words; 523.1 Mb/s on the wire, 491.5 Mb/s of payload; trace writer 48.6 MB/s; all SDRAM clients 233.9 MB/s, 66.8% of the 350 MB/s of the budget (67% required); SDRAM efficiency 81.3% of busy cycles; no drop, underrun or lost trace word; the 399,200-word post-trigger capture read back over USB equal to the model | runs/tbtop.md section 10.2, 8c1d251 |
| testbench line coverage of 90% | 96.3% of 3,993 RTL lines (host 90.3%, the other units 97.3% to 99.3%) | runs/tbtop.md section 7, 0192c47 |
| smoke test on the synthesized netlist | the netlist of the synthesis flow at the short frame forwards its frame, all 8,192 words equal to the model | runs/fpga-top-sim.md, 3677278 |
| four-state run shows no unknown control output after reset | Icarus, FPGA top level from power-on, 84 pin bits never X or Z after their domain leaves reset | runs/fpga-top-sim.md, 27d0aac |
| FPGA top level in simulation | PLL, DDR, delay and block RAM models of the project; one pair of frames in at the sensor pins and out at the RGMII pins equal to the model, register access over the USB pins | runs/fpga-top-sim.md, 27d0aac |
| unit testbenches written from the specification, with mutants | trace (16 runs, full-ring wrap, 7 mutants), I2C and MDIO (33 cases, 9 mutants), receive path (12 mutants), block read in the host port tests (10 mutants), device models (3 planted faults) | tests/unit, mk/verif_*.mk, baa3876 |
| peripheral plan reviewed before its RTL | five findings P1 to P5, each fixed and covered by a test | doc/design_review.rst section 4 |
| core units at 67 MHz out of context | front end 93 to 104 MHz (4 seeds); coarse 166, half 107, full 116, validation 149 MHz; whole core 94 MHz | runs/ooc-core-front.md e724333, runs/ooc-core-match.md 877d112 |
| 125 MHz units at 167 MHz out of context | input bridge clk_sys 169.4 to 181.4 MHz; SDRAM 206 to 222 MHz; output bridge with receive clk_tx 170.2 to 174.6 MHz (ooc-net); trace 181 to 185; I2C 187 to 199; MDIO 217 to 234; block read 168 to 184; register file of clk_sys 196 to 207 MHz | runs/ooc-bridge.md, runs/ooc-peripherals.md, 3bf9482 to ffecfdb |
| interface timing budgets closed in both directions | all 15 rows of the SDRAM, RGMII transmit and receive, USB and sensor budgets close on their terms (check-io-budgets in CI, 5 bad cases caught); USB writes leave from output-cell registers, USB inputs pass 80-tap delays, RGMII receive data 30-tap delays; run 10 places every USB register in its I/O cell | doc/iface/timing.rst, runs/io-timing.md, 0fd5f43 |
| block RAM within the device | 126 of 208 EBR in the routed design (estimate 132) | runs/full-pnr.md, run 10, 5839274 |
| SDRAM efficiency of at least 70% on the traffic mix | 81.3% in the controller test and in the full-length runs | runs/verif-io.md, runs/tbtop.md |
| slot table model-checked before its RTL, counterexamples as tests | four runs, no error, 14 planted bugs caught; five counterexamples, each a test at its exact cycle | runs/murphi.md f6d2ad3, test-slot-table 41ff07a |
| constraint check catches a planted fault | eight bad cases, planted fault F05 | test-constraints-bad, runs/faults.md |
| planted faults caught by CI | 5 of 5 | runs/faults.md, 2378563 |
| CI on a clean checkout with an empty HOME | 110 checks passed, none failed | .ci/run, 0fd5f43 |

### Open

| Target | State | Reason, run |
|---|---|---|
| every clock met on the committed seed and on one of three others | not met: run 10 meets every clock on seed 3; seeds 1, 2 and 4 miss only clk_sys (123.1, 119.2, 119.4 MHz against 125); no hold violation on any seed; run 7, before the peripheral units, met every clock on seeds 1 and 4 | a client's request through the SDRAM round robin into the grant and command registers; baa3876 registers the request vector, and run 11 on it reaches 114.7 MHz on seeds 2 and 3 (seeds 1 and 4 not finished) on the next path, the block read's word FIFO write into the FIFO's registered full compare, not yet fixed (runs/full-pnr.md) |
| clock crossings listed, synchronized and bounded in the routed delays | 124 crossings between 35 pairs in run 10, one failing: the ARP request bundle written into distributed RAM, whose input leg nextpnr does not report | captured in flops in baa3876, not yet checked in a routed run (runs/crossings.md) |
| CI within about twenty minutes | 29 min 30 s on a clean checkout of 0fd5f43, with a four-seed place and route running on the same machine; the longest checks are the planted faults (24 min) and the whole-design synthesis (18 min) | the planted-fault runner rebuilds the testbenches of each fault's checks; not yet measured on an idle machine |
| range change to N = 70, closed again | model and matchers run at N = 70 out of context; whole design not rebuilt at 70 | |

### Logic by unit

The requirements give the LUT and block RAM counts of each unit as
estimates, and no unit is padded or cut to match them. The following table
sets each estimate beside the count of the routed whole design (seed 1 of
run 10, commit 5839274, `scripts/unit_usage.py`); section 5.7 of the
specification derives the matchers' cost. The routed design holds 65,010
LUTs, 77% of the device.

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

### Known issues

- The FPGA to host direction of the USB bridge carries at most 30 MB/s,
  because WR# leaves from an output register and TXE# arrives too late to
  decide the next edge (interface section 4.1). Trace readback of the whole
  58 MiB ring takes about two seconds.
- The four-state run keeps the sensors, USB and receive pins idle, so the
  data pins while driven are not checked; the netlist smoke test runs at
  the short frame size only.
- The out-of-context run of net_top with every clock at 167 MHz reaches
  166.6 MHz on clk_tx on seed 3 (the framer's push decision); ooc-net,
  which times clk_core at 67 MHz, meets on all four seeds.
- The MAC's AND-OR header select relies on word_hot and arp_hot never being
  set together. This was shown by reasoning and by an assertion in a
  scratch copy during test-rx, not by a committed check.
- In the i2c scenario four timing checks of the sensor models are excused
  from a clk_sys reset to the end of the next address byte, because the
  master releases the bus in the middle of a byte as specified.
- Trace gap markers carry no reference, so with two references only the
  order of the written words and the totals are checked.
- Not reached at the top level, only in unit testbenches: a block read ended
  early by ARM or a clk_sys reset, an ARP request that finds the crossing
  busy, I2C TIMEOUT and LOST, a trace readback across the top of the ring.
- test-slot-table cannot see at the ports whether last is dropped four
  counts on, because with legal traffic every held pair is then at least
  last + 2. The Murphi models check it.
- The top-level testbench brackets the cycle of counterexamples 1 and 2 over
  several offsets rather than hitting it; test-slot-table hits every cycle
  around the trigger.
- The stalls scenario loads the SDRAM by forcing client 3, which is now the
  trace writer's port; the trace is idle in that scenario.
- Verilator 5.046 does not update a wire after a zero-length delay in some
  cases. The synchronizer testbench keeps every pause above zero
  (tests/unit/common/cdc_sync_tb.sv).
- The static placer was slower than the default placer on small units
  (runs/ooc-cells.md); the committed runs use it.
