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
| doc/design_review.rst | review findings on the plan and on the algorithm change, with their tests |
| runs/ | one record per run that decided something |

## Layout

| Folder | Content |
|---|---|
| rtl/core | disparity core: front end (pyramid, delays, transforms), matchers, validation |
| rtl/bridge | sensor capture, trigger generator, watchdog, input bridge and replay |
| rtl/sdram | SDRAM controller and arbiter |
| rtl/net | output bridge, framer, MAC transmit, status packets |
| rtl/host, rtl/common | host port, register bus and files, CDC library, reset controller |
| rtl/cells, fpga/cells | ASIC cell models and their FPGA wrappers (generated from rtl/cells/macros.txt) |
| rtl/top, fpga | subsystem top, FPGA top, constraints |
| model | bit-exact C++ model and command-line tool |
| syn, scripts | synthesis flow, clock conversion and checks, constraint check, fault planting |
| tests | testbenches, SDRAM model, scene parameters, fault table, known misses |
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
| `make full` | full-size runs: accuracy, core on every scene, full-length top level, line coverage, out-of-context timing, place and route of four seeds with the crossing check |
| `make ooc UNIT=<module> FREQ=<MHz>` | one unit out of context |

A failing check stays in and is listed in `tests/known_misses.txt`. The
suite counts it as failed, and fails on any failure not listed there.

## Status

The product is built at full size: 1280x800, 256 disparities, both eyes and
both references. Each figure names the run record in `runs/` and the commit
of the sources it was made from.

### Met

| Target | Figure | Run, commit |
|---|---|---|
| model accuracy, 90% of non-occluded pixels within one disparity | 96.2% to 98.1% on all seven scenes at N = 64, 96.2% to 98.1% at N = 70 (lowest scene 96.15% and 96.16%) | runs/accuracy.md, 6e6cf11 |
| core output equals the model | every word and trace tap on reduced frames and on all seven scenes at 1280x800 | runs/verif-core.md, 9eb3cae |
| main path end to end against the model on short frames | 17 scenarios (main path, stalls, drifting clocks, drops, R1 to R9, slot table counterexamples) and ten planted testbench faults, every forwarded frame equal to the model | runs/tbtop.md, 825867e |
| full-length run at 1280x800, sensors at 80 MHz | 10 triggers at 60.00 pairs a second, 5 frames forwarded at 30.00 frames a second, each equal to the model in all 1,024,000 words; 523.1 Mb/s on the wire, 491.5 Mb/s of payload | runs/tbtop.md, 2378563 |
| testbench line coverage of 90% | 96.1% of 2,880 RTL lines (host 84.2%, the other units 95.0% to 100%) | runs/tbtop.md, 825867e |
| core units at 67 MHz out of context | front end 93 to 104 MHz (4 seeds); coarse 166, half 107, full 116, validation 149 MHz; whole core 94 MHz | runs/ooc-core-front.md e724333, runs/ooc-core-match.md 877d112 |
| 125 MHz units at 167 MHz out of context | input bridge clk_sys 172.8 to 178.1 MHz (4 seeds); SDRAM 185 to 204 MHz; output bridge clk_tx 168 to 177 MHz; host and register files all clocks met | runs/ooc-bridge.md f6d2ad3, runs/ooc-sdram.md 49572d1, runs/ooc-net.md 3be97a1, runs/ooc-host.md 25e0db8 |
| clock crossings listed, synchronized and bounded in the routed delays | 92 crossings between 33 pairs of clocks, none through an unlisted block, the tightest 2.05 ns inside its bound, on all four seeds | runs/crossings.md, run 6 of runs/full-pnr.md (RTL of 2378563, flow of 666bc4b) |
| block RAM within the device | 123 of 208 EBR in the routed design (estimate 132) | runs/full-pnr.md, run 6 |
| whole design placed, routed and packed | all four seeds routed and packed, every clock met on seed 2, no hold violation on any seed | runs/full-pnr.md, run 6 |
| SDRAM efficiency of at least 70% on the traffic mix | 81.3% in the controller test, 79.7% to 81.4% in the top-level scenarios, 80.8% in the full-length run | runs/verif-io.md f8800c7, runs/tbtop.md |
| slot table model-checked before its RTL, counterexamples as tests | four runs, no error (216,631 to 980,231 states, each under five minutes), 14 planted bugs caught; five counterexamples, each a test at its exact cycle | runs/murphi.md f6d2ad3, test-slot-table 41ff07a |
| register access after a timeout never completes the wrong access | late-restart case swept in 1 ns steps | test-host-regbus, test-regbus, 25e0db8 |
| constraint check catches a planted fault | eight bad cases, planted fault F05 | test-constraints-bad, runs/faults.md |
| planted faults caught by CI | 5 of 5 | runs/faults.md, 2378563 |
| CI on a clean checkout within about twenty minutes | 76 checks passed, none failed, in 13 min 15 s | .ci/run, 352754a |

### Open

| Target | State | Reason, run |
|---|---|---|
| every clock met on the committed seed and on one of three others | not met: clk_sys reaches 124.1, 130.8, 112.5 and 102.7 MHz on seeds 1 to 4 against 125 MHz; every other clock meets on every seed | one loop of the input bridge (intake head register through the latency judgement back to it, 2.0 ns logic and 6.0 to 7.7 ns routing); it also fails without the I/O registers; fix is a register stage in the judgement (runs/full-pnr.md, run 6) |
| LUT estimate of 51,600 | 59,485 LUTs in the routed design, matchers 42,700 against 29,500 | a cost unit takes 80 to 94 LUTs, the three-pixel sums need 193 of them (runs/ooc-core-match.md) |
| interface timing budgets closed | SDRAM, sensor and RGMII paths close with the assumed figures (SDRAM setup +2.2 ns, sensor +2.95 ns); USB write data and WR# miss setup by 4.6 and 5.7 ns and the USB inputs miss hold by 0.8 ns; no tool checks the budgets | doc/iface/timing.rst, runs/io-timing.md |
| netlist smoke test, four-state run of the whole design | not yet run | the four-state runs cover the core, host port and output bridge only (test-core-xprop and the unit x-checks) |
| range change to N = 70, closed again | model and matchers run at N = 70 out of context; whole design not rebuilt at 70 | |

### Not yet built

The trace unit, the I2C master, the MDIO master and the RGMII receive path
with ARP. Their pins are tied safe and their registers reserved. The host
port's SDRAM block read answers "not supported".

### Known issues

- The host unit reaches 84.2% line coverage alone: no scenario touches the
  MAC, IP and I2C registers or the host port's error answers. The total of
  96.1% meets the target.
- test-slot-table cannot see at the ports whether last is dropped four
  counts on, because with legal traffic every held pair is then at least
  last + 2. The Murphi models check it; a table that never drops last would
  pass the testbench.
- The top-level testbench brackets the cycle of counterexamples 1 and 2 over
  several offsets rather than hitting it; test-slot-table hits every cycle
  around the trigger.
- The FPGA top level is not simulated (its power-on counter alone takes
  10.5 ms). Its pins and PLL are checked by check-constraints, its pad
  register packing by the synthesis step and the pack log.
- Status packets carry the low 16 bits of each counter.
- The register map revision (VERSION) was not stepped when UNPAIRED_L/_R and
  ROWS_BROKEN were added.
- Verilator 5.046 does not update a wire after a zero-length delay in some
  cases. The synchronizer testbench keeps every pause above zero
  (tests/unit/common/cdc_sync_tb.sv).
- The static placer was slower than the default placer on small units
  (runs/ooc-cells.md); the committed runs use it.
