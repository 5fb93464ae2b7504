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
| doc/interface.rst | pins and banks, SDRAM port, registers, host protocol, packets |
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
| `make full` | full-size runs: accuracy, core on every scene, full-length top level, out-of-context timing, place and route |
| `make ooc UNIT=<module> FREQ=<MHz>` | one unit out of context |

A failing check stays in and is listed in `tests/known_misses.txt`. The
suite counts it as failed, and fails on any failure not listed there.

## Status

The product is built at full size: 1280x800, 256 disparities, both eyes and
both references. Figures name the commit of the run that made them. The full records are in
`runs/`.

### Met

| Target | Figure | Run |
|---|---|---|
| model accuracy, 90% of non-occluded pixels within one disparity | 96.2% to 98.1% on all seven scenes at N = 64, 96.2% to 98.1% at N = 70 (lowest scene 96.15% and 96.16%) | runs/accuracy.md, 6e6cf11 |
| core output equals the model | every word and trace tap on reduced frames and on all seven scenes at 1280x800 | runs/verif-core.md, 9eb3cae |
| core units at 67 MHz out of context | front end 93 to 104 MHz (4 seeds); coarse 166, half 107, full 116, validation 149 MHz; whole core 94 MHz | runs/ooc-core-front.md e724333, runs/ooc-core-match.md 877d112 |
| 125 MHz units at 167 MHz out of context | SDRAM 185 to 204 MHz, output bridge clk_tx 168 to 177 MHz, host and register files all clocks met | runs/ooc-sdram.md 49572d1, runs/ooc-net.md 3be97a1, runs/ooc-host.md 25e0db8 |
| SDRAM efficiency of at least 70% on the traffic mix | 81.3%, worst client wait 202 cycles | runs/verif-io.md, f8800c7 |
| slot table model-checked before its RTL | two models, no error, seven planted bugs caught | runs/murphi.md, c0e1cde |
| register access after a timeout never completes the wrong access | late-restart case swept in 1 ns steps | test-host-regbus, test-regbus, 25e0db8 |
| constraint check catches a planted fault | eight bad cases, planted fault F05 | test-constraints-bad, runs/faults.md |
| planted faults caught by CI | 5 of 5 | runs/faults.md, 29b9cce |
| block RAM within the device | 123 of 208 EBR in the routed design (estimate 132) | runs/full-pnr.md, cb5c67d |
| Ethernet rate | 523.2 Mb/s on the wire, 491.7 Mb/s payload (output bridge alone, full-size frames) | test-net-full, 3be97a1 |

### Open

| Target | State | Reason, run |
|---|---|---|
| whole design meets every clock, setup and hold, committed seed and one of three others | not met: clk_sys reaches 112.0, 102.4, 112.5 and 123.9 MHz on seeds 1 to 4 against 125 MHz; clk_pix_l and clk_pix_r miss 80 MHz on seed 2; every other clock meets on every seed, no hold violation reported | slowest clk_sys path runs from the replay request synchronizer into the slot table write register, 6.2 ns of routing (runs/full-pnr.md, run on f7250b6 with the bridge and wiring committed in cb5c67d) |
| LUT estimate of 51,600 | 58,427 LUTs in the routed design (69% of the device), matchers 42,700 against 29,500 | a cost unit takes 80 to 94 LUTs, the three-pixel sums need 193 of them (runs/ooc-core-match.md) |
| top-level testbench on short frames, design review scenarios R1 to R9 | environment and scenarios written in tests/top, results not yet recorded | written while the input bridge landed; see runs/tbtop.md when present |
| full-length run of three pairs at 1280x800, 60 fps in, 30 fps out | not yet run | needs the top-level testbench |
| testbench line coverage of 90%, netlist smoke test, four-state run of the whole design | not yet run | the four-state runs cover the core, host port and output bridge only |
| routed delay bounds of every clock crossing | not yet checked | the crossing list is in section 2; the routed figures are not compared with it |
| interface timing budgets (SDRAM, RGMII, sync FIFO) | SDRAM clock phase derived with assumed pin delays in doc/iface/pins.rst; the others not yet written | |
| range change to N = 70, closed again | model and matchers run at N = 70 out of context; whole design not rebuilt at 70 | |

### Not yet built

The trace unit, the I2C master, the MDIO master and the RGMII receive path
with ARP. Their pins are tied safe and their registers reserved. The host
port's SDRAM block read answers "not supported".

### Known issues

- test-cdc-sync fails and is listed in tests/known_misses.txt: cdc_pulse
  loses an event without counting it when the destination is reset in the
  cycle after it acknowledged. Section 2.5 does not yet settle whether that
  reset may discard the event.
- The status packets carry zeros for the sticky flags and the loss, drop and
  untagged counters, because the system register file does not export them
  yet. The live sensor-loss bits are carried.
- The bridge, output bridge and host port have unit testbenches written by
  their authors (rtl/*/tb). Independent tests of these units come from the
  top-level testbench, and of the SDRAM controller, CDC library and register
  bus from tests/unit.
- No pixel without a candidate (reason code 1) can reach the core's ports,
  so the seeded matchers' no-candidate path is exercised only by its
  author's private test with forced seeds, not by a committed test.
- Section 3's subsection numbers run 3.1 to 3.5, 3.8, 3.9 and then the slot
  table protocol as 3.6, which is out of order.
- Sensor pixel buses are registered in fabric flip-flops next to the pins,
  not in I/O cells, because the flow has no I/O register primitive.
- The static placer was slower than the default placer on small units
  (runs/ooc-cells.md); the committed runs use it.
