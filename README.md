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
| doc/specification.rst | algorithm, row schedule, clocks and resets, units, verification, lab host software |
| doc/interface.rst | pins and banks, SDRAM port, registers, host protocol, packets, interface timing budgets |
| doc/design_review.rst | review findings on the plan, on the algorithm change, on the peripheral units, on the lab host software plan and on release 2.0, with their tests |
| doc/handoff.rst | for the board and lab: build, files, programming, pins, clocks and resets, bring-up; for the chip team: RTL file list, cells, clocks, resets, crossings |
| doc/user_guide.rst | for the lab: installing the host software, the bridge's EEPROM and driver, every command with an example, sensor setting files, the bring-up with the commands |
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
| host | lab host package `hussar` (Python, NumPy, pyftdi): transports for the FT232H bridge and the testbench link, protocol client, register map generated from the interface document, device operations, bring-up, command line, pcap and trace reader, live UDP receiver |

## Build and test

The tools are those of the `chip` machine image: Yosys 0.69 with read_slang,
nextpnr-ecp5 0.11 and ecppack, Verilator 5.046, Icarus Verilog 13, g++ 12 and
Python 3 with NumPy and pyftdi. `.ci/run` installs the Debian and Python
packages that are missing on a fresh machine and checks that the tools are
present. The host package installs with `pip install ./host` and runs as
`hussar` or `python3 -m hussar` (doc/user_guide.rst).

Test command (CI):

    make ci

| Target | What it runs |
|---|---|
| `make lint` | Verilator and read_slang on every unit, document parse |
| `make test` | unit tests, testbenches against the model, planted faults |
| `make synth` | unit and whole-design synthesis, packing, clock check |
| `make model` | Murphi models of the slot table (rumur, outside CI) |
| `make full` | full-size runs at the coarse range `COARSE_RANGE` (70 by default): accuracy at 64 and 70, core on every scene at 70 and at 64, full-length top level with and without the trace, sensor loss, a cable pulled as a clk_sys reset ends and a dropped frame at the product's limits, the host package's bring-up and a trace capture through the testbench link, the register map of the product build, the host reader on a full-size capture and the live receiver at 491.5 Mb/s, line coverage, netlist smoke test, the full-size netlist of place and route through one frame pair, out-of-context timing, place and route of four seeds with the crossing check |
| `make ooc UNIT=<module> FREQ=<MHz>` | one unit out of context |

The coarse range of the build is the make variable `COARSE_RANGE`, N = 70 by
default (280 disparities at full resolution). `COARSE_RANGE=64` builds the
range of release 1.0, which `make lint` elaborates on the FPGA top level.

A failing check stays in and is listed in `tests/known_misses.txt`. The
suite counts it as failed, and fails on any failure not listed there.

## Status

The product is built at full size: 1280x800, 70 coarse disparities (0 to
279 at full resolution, `COARSE_RANGE`, 64 remains a supported build),
both eyes and both references, the trace unit, the sensor I2C master, the
MDIO master and the RGMII receive path with ARP. Each figure names the run
record in `runs/` and the commit of the sources it was made from.

### Met

Release 3.0 is commit 759707a (VERSION 0x00040300, design 3.0, map
revision 4). It adds to release 2.0 the lab host software and its link to
the top-level testbench, the host port's request gap limit and the
registers of the trace ring's bounds, the watchdog's release after a
clk_sys reset with the first trigger held off (specification section
10.4), full-size runs of sensor loss at the product's limits, the N = 64
core in simulation, and timing work on clk_tx, clk_rx, clk_usb, the I2C
master and the slot table. `make full` ran on a clean clone of it (run 30
of the run record Whole Design on the LFE5U-85F), and all 35 runs passed
in 8,478 s, the time of the full-size netlist run with its synthesis and
build (8,482 s by its own count). Every figure of the following table comes
from that run unless the row names another commit. The commits after
759707a change the README, the run records, the hand-off document, the
review table and a comment of mk/tbtop.mk, not the RTL, the tests or the
flow.

| Target | Figure | Run, commit |
|---|---|---|
| every clock met, no hold violation, on the committed seed and one other | all four seeds at N = 70 (66,216 LUTs) meet every clock with no hold violation: clk_sys 142.6, 139.7, 151.3, 152.6 MHz against 125; clk_tx 174.6, 174.3, 174.1, 168.2; clk_rx 179.5, 180.9, 184.9, 178.9; clk_usb 92.7, 104.4, 102.2, 108.9 against 60; clk_core 99.5, 88.3, 90.9, 98.0 against 50; pixel clocks 164.3 to 177.7 against 80 | runs/full-pnr.md run 30, 759707a |
| clock crossings listed, synchronized and bounded in the routed delays | 117 crossings between 35 pairs of clocks, 0 failures, on all four seeds; every reset synchronizer reached in 0.66 to 1.65 ns against its bound of one destination period (8.00 ns and more) | runs/crossings.md, run 30, 759707a |
| a lost sensor clock or cable flagged within one frame time at the product's limits, capture resumed, a dropped frame dropping its pair | PCLK stopped mid-frame flagged after 62.8 us, cable pulled mid-frame 72.0 us, cable pulled in blanking 12,160.8 us (12,001.1 us after its trigger), a skipped trigger 12,001.1 us, a cable pulled as a clk_sys reset ends 12,218.8 us (12,001.1 us after the first trigger after the reset), each against 16,666.7 us; a sensor whose FV follows TRIG within 12.3 ns never flagged, before or after the reset; status packets on every trigger, no domain reset, clk_core running, the lost pairs missing by trigger count, every forwarded frame equal to the model | full-loss-* at 1280x800, runs/tbtop.md sections 14 and 16, 759707a |
| no combinational term of asynchronous inputs at a reset, every domain's request from a register | PLL lock and board_rst_n synchronized and filtered in clk_osc (lock loss 32 cycles, lock stable 256, board pulse 32), one request register per domain, moved beside its synchronizer before routing, release in five stages with usb last | tb_top_reset_lock_glitch, _lock_loss, _board_pulse, _host_traffic, test-cdc-sync, test-place-resets in CI on 759707a; runs/full-pnr.md runs 21 to 23 |
| no clk_sys or clk_tx path over about eight LUT levels | the worst ten clk_sys and clk_tx paths of every seed have at most 7 LUTs, and no I2C path is among the worst ten of any clock | runs/full-pnr.md run 30, 759707a |
| model accuracy, 90% of non-occluded pixels within one disparity | at N = 70: 91.84% (high_range, surfaces 256 to 279) to 98.06% on all eight scenes; at N = 64: 96.15% to 98.10% on the seven scenes within its range, high_range listed beyond it (33.95%) | full-accuracy, runs/accuracy.md, 759707a |
| core output equals the model | every word on all eight scenes at 1280x800, at N = 70 (full-core-scenes) and at N = 64 (full-core-scenes-64); the model at N = 64 and 70 equals the committed outputs on every scene (full-model-scenes, 16 comparisons); a core configuration of 384x48 at N = 70 produces disparities of 256 or more in CI, and one at N = 64 runs random and edge textures in CI | full-core-scenes, full-core-scenes-64, full-model-scenes, 759707a |
| whole subsystem end to end against the model on short frames | 53 scenarios, among them lock glitches, lock loss, board reset pulses, a host reset of every domain with frames, packets and the trace running, five sensor losses and the loss after a clk_sys reset by the host and by the board pin; 21 planted testbench faults caught | CI, runs/tbtop.md, 759707a |
| full-length run at 1280x800 and N = 70, sensors at 80 MHz | 10 triggers at 60.00 pairs a second, 5 frames at 30.00 frames a second, all 5,120,000 words equal to the model; 523.1 Mb/s on the wire, 491.5 Mb/s of payload; SDRAM efficiency 78.9% of busy cycles | full-top, runs/tbtop.md, 759707a |
| full-length run with the trace at 50 MB/s | 7 frames at 30.00 frames a second, 7,168,000 words equal to the model; trace writer 48.6 MB/s; all SDRAM clients 233.9 MB/s, 66.8% of the 350 MB/s of the budget (67% required); SDRAM efficiency 79.9% of busy cycles; the 399,200-word post-trigger capture read back in 53.2 ms, equal to the model | full-top-trace, 759707a |
| the host package against the RTL subsystem | the bring-up through the testbench link at 1280x800 in seven steps (identification with VERSION 0x00040300 and RANGE 0x01170046, domain check, sensor setup, PHY and link, network addresses, clear, six trigger periods of streaming), 4,096,000 words equal to the model; the trace capture through the link and the product's register map at 1280x800 passed; in CI 12 host targets, among them a wrong range refused at identification, a trace capture across the ring's top, host writes of addresses, thresholds and a clk_sys reset, a write cut after six bytes below and above the gap limit, the live receiver with planted drops, a NACK, a domain in reset and one without clock named | runs/tbtop.md section 15; full-host-bringup, full-host-trace, full-register-map and the host targets of CI, 759707a |
| live receiver at the full rate | 300 frames of 1280x800 at 491.5 Mb/s on loopback in 10.0 s, every frame equal to the model bit for bit, no loss, no datagram dropped by the kernel; with drops planted (3 data packets, 1 status packet) each reported, the frames around them incomplete and the rest complete | full-receiver, runs/receiver.md, 759707a |
| the reader's end-to-end test on a capture with disparities of 256 or more | test-reader-full reads the 1280x800 capture of scenario main at N = 70 back with the host reader, 5 frames bit for bit equal to the model in disparity, validity and reason, 445,829 valid disparities of 256 or more, a planted flipped bit found; the count check was seen to fail once at the short frame, where none can occur (runs/tbtop.md section 13) | test-reader-full, 759707a |
| testbench line coverage of 90% in each unit | 98.7% of 4,404 RTL lines; bridge 98.5%, common 98.4%, core 99.3%, host 98.4%, net 98.6%, SDRAM 97.7%, trace 99.2%, top level 100.0% of 17; subsystem ports 174 of 175 bits toggled both ways; registers 83.5% of 25,638 bits (host 67.5%, net 70.1%, trace 59.5%) | tbtop-coverage, runs/coverage.md, 759707a |
| smoke test on the synthesized netlist | the netlist at the short frame forwards its frame, all 8,192 words equal to the model | netlist-smoke, 759707a |
| the netlist that place and route reads, simulated | the full-size netlist of synth-top at N = 70 (91,879 cells, 41,348 LUT4, 126 DP16KD, power-on count of 2^18 oscillator cycles) forwards one 1280x800 frame pair from the sensor pins to the RGMII pins, all 1,024,000 words equal to the model; frame 1 forwarded at 83.56 ms, 100.2 ms simulated in 6,955 s after 724 s of Verilator build | netlist-full, runs/fpga-top-sim.md, 759707a |
| four-state run of the FPGA top with its data pins driven | Icarus, from power-on through the staged reset release: frame pair at the sensor pins, register accesses and I2C over USB, ARP at the RGMII pins; 84 pin bits in 27 groups never X or Z after their domain leaves reset; three bad cases caught in CI | xcheck-top, runs/fpga-top-sim.md, 759707a |
| the range that a bitstream carries is readable | RANGE (0x0024) reads 0x01170046 (70 and 279), checked against the built parameter in tb_top_register_map and seen failing on a wrong value (tbtop-mutant-range-top); the reader decodes 9 bits and checks the range | CI and make full, 759707a |
| core units at 67 MHz out of context | front end 93.4 MHz; coarse 166.2 (N = 64) and 166.6 (N = 70); half 106.2 and 97.7; full 118.8 and 116.6; validation 149.3 MHz | ooc-core-front, ooc-core-match, 759707a |
| 125 MHz units at 167 MHz out of context | input bridge clk_sys 184.8 MHz; SDRAM 210.7; host port clk_sys 200.1, clk_tx 217.8, clk_rx 223.5 (clk_usb 144.8 against 80); receive 249.5 to 275.0; output bridge and MAC clk_tx 172.1 to 181.9; trace writer 195.2 to 197.1, trace unit clk_sys 177.0 to 180.9; I2C 205.3 to 220.5; MDIO 216.7 to 234.0 (1, 3 or 4 seeds each) | ooc-* of make full, 759707a; runs/ooc-peripherals.md, runs/ooc-host.md |
| interface timing budgets closed in both directions | all 15 rows of the SDRAM, RGMII, USB and sensor budgets close on their terms (check-io-budgets in CI, 5 bad cases caught) | doc/iface/timing.rst, runs/io-timing.md; check-io-budgets in CI on 759707a |
| block RAM within the device | 126 of 208 EBR in the routed design at N = 70 (estimate 132) | runs/full-pnr.md run 30, 759707a |
| slot table model-checked before its RTL, counterexamples as tests | `make model` on 759707a: all six runs passed, the planted bugs caught; five counterexamples, each a test at its exact cycle | runs/murphi.md; test-slot-table in CI on 759707a |
| host-side reader of the UDP stream and the trace readback | pcap to disparity and validity images, status counters, lost and reordered packets, the coarse range; trace records with gap markers; tested on top-level captures against the model | test-reader*, CI, 759707a |
| hand-off document with a checked RTL file list | doc/handoff.rst; check-handoff and its bad case in CI | 759707a |
| planted faults caught by CI | 5 of 5 | runs/faults.md, test-faults in CI, 759707a |
| CI on a clean checkout with an empty HOME, within about twenty minutes | 167 checks passed, none failed, in 19 min 54 s on 759707a beside run 30, from the start of `.ci/run` with its package installation; the longest checks are the planted faults (884 s), whole-design synthesis (592 s) and tb_top_checks (570 s) | .ci/run, 759707a |

### Open

| Target | State | Reason, run |
|---|---|---|
| margin of a third on each clock in the whole design | in run 30 clk_tx, clk_rx, clk_usb and clk_core keep a third on every seed, and clk_sys on none (11.8% to 22.1%). Its worst paths are the left capture FIFO's block RAM outputs into the intake's registers (7.16 ns without a LUT), the trace writer's collect decision (6.95 ns, 7 LUTs) and the trigger count into the slot table's staged_near (6.61 ns, 6 LUTs). The registered FIFO empty flag (run 26) and a landing register behind the block RAM (run 28, which moved the cost to the next stage and was not landed) did not lift it, and clk_sys kept a third only on seed 2 of run 27 | runs/full-pnr.md runs 26 to 30 |

### Logic by unit

The requirements give the LUT and block RAM counts of each unit as
estimates, and no unit is padded or cut to match them. The following table
sets each estimate beside the count of the routed whole design at N = 70
(seed 1 of run 30, commit 759707a, `scripts/unit_usage.py`); section 5.7 of
the specification derives the matchers' cost. The routed design holds
66,216 LUTs, 79% of the device, against 66,015 in release 2.0 and 64,968 at
N = 64 in release 1.0. The script assigns a cell by the instance path in
its name, and synthesis sometimes names a cell after a net of a
neighbouring unit (the I2C master's phase subtraction is named after a
register of regs_sys), so the split holds to about 200 LUTs.

| Unit | Count | LUTs, estimate | LUTs, design | Block RAMs, estimate | Block RAMs, design | Flip-flops |
|---|---|---|---|---|---|---|
| Sensor capture and input bridge | 2 | 3,200 | 4,479 | 8 | 7 | 2,528 |
| SDRAM controller and arbiter | 1 | 2,800 | 687 | 10 | 0 | 438 |
| Pyramid downscaler, per eye | 2 | 3,000 | 651 | 12 | 48 | 311 |
| Rank and census transform, per eye and level | 6 | 6,600 | 5,691 | 30 | 6 | 3,763 |
| Coarse full-range matcher, both directions | 1 | 9,000 | 12,076 | 16 | 8 | 8,166 |
| Seeded matcher, half and full resolution | 2 | 16,000 | 30,771 | 24 | 42 | 17,474 |
| Left-right check and median filter | 1 | 4,500 | 759 | 16 | 7 | 490 |
| Output bridge, MAC and framer | 1 | 3,000 | 2,475 | 8 | 5 | 2,793 |
| Host port, registers, I2C, trace | 1 | 3,500 | 8,348 | 8 | 3 | 5,656 |
| Top level, resets and I/O | 1 | 0 | 279 | 0 | 0 | 219 |
| Total | | 51,600 | 66,216 | 132 | 126 | 41,838 |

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
- A block read ended by ARM or by a clk_sys reset is forced in its scenario
  at the block read's port, because the host port serializes requests and
  the ARM cannot reach the block read while it answers.
- rtl/top has 17 line points, so its coverage is mostly toggle data.
  Register toggle coverage stays at 59.5% in the trace, 67.5% in the host
  port and 70.1% in the output bridge, where the upper bits of counters,
  addresses above the short ring and timestamps keep their values
  (runs/coverage.md, section 7).
- The floorplan costs clk_usb, clk_tx and clk_core 4 to 10 MHz at their
  worst seed (runs/full-pnr.md, Floorplan).
- The reset request registers are moved after placement to the nearest
  free flip-flop site that the slice rules allow, and since run 24 only
  when that site is nearer than their own. In the full sys region it can
  still be far (11 tiles on seed 3 of runs 23 and 24, arriving in 1.85 ns),
  the run stops when no site lies within 20 tiles, and distance counts the
  larger of the x and y offsets, so that register moves nine tiles sideways
  for one tile nearer.
- The trace ring's base address is a constant of the trace writer and a
  second constant of the host package for TRACE_RING_BASE. Both give
  0x00600000; nothing but the testbench's register check ties them.
- The host package's bridge transport has never run on an FT232H. It is
  tested only against a fake device object with pyftdi's signatures, and
  the EEPROM setting of the user guide was not tried.
- The host port counts the request gap also during the four clk_usb cycles
  in which the bridge fetches a byte, so its exact limit is
  REQUEST_GAP_CYCLES - 3 on an idle port. The gap scenario checks 8 cycles
  on either side, and no test pauses the FPGA itself inside a request.
- The live receiver kept up at 491.5 Mb/s on loopback, with less than 1.5
  times headroom on a loaded machine (runs/receiver.md). The kernel granted
  8 MiB of the 64 MiB receive buffer that it asks for.
- The link harness decodes the client's requests by the time they reach the
  bridge model, so a request cut by a gap is dropped by the harness only
  when no bytes queue before it in the bridge.
- With the controller's shortest host reset (one clk_osc cycle of 40 ns)
  the register bus testbench no longer produced a request raised across a
  target's release, so it adds a short target reset of its own beside the
  controller for that case. Its reset run does not catch a target that
  leaves reset in its idle state, as before the change.
- In the 384x48 core configuration at N = 70, a row that overruns its line
  period shows only at the output, because the tap words are not checked
  for timing (random fails from 684 to 700 cycles a line). The random
  textures of that testbench match poorly at N = 70 (57% of frame 0 valid),
  which affects only how much the test exercises.
- nextpnr 0.11's annealer loops without end on a region-bound cell that the
  legaliser left outside its region when no site of its type lies within
  one tile of the region's nearest point. The floorplan script refuses such
  region edges, and a seed is still ended by its time limit.
- netlist-full simulates the 2^18-cycle power-on count and one frame pair,
  about 100 ms, at about 14 us a second, so it takes about two hours.
- Pin timing is not analysed by nextpnr, and the bitstream has not been
  loaded on a board.
- The subsystem testbench drives the capture without the I/O registers on
  D, LV and FV that the FPGA top adds, so there the capture sees FV one
  PCLK cycle earlier against a released request than on the device. The
  frames lost at a release that follows a loss (specification section
  10.4) are therefore lost one cycle earlier in that testbench. This was
  found by reading the code and has not been run on the FPGA top.
- The scenarios of a cable pulled after a clk_sys reset do not check the
  replay that the reset cuts (one frame closed without its end and one
  abort packet in the SYS_RESET case).
- The kept reset leaf register of clk_tx, clk_rx and the SDRAM pads is
  written out five times (two generate loops in net_top, two in
  hussar_subsystem, one in sdram_ctrl) rather than as one module of
  rtl/common, because such a module renames the leaves that runs 25 to 30
  were routed with.
- Seed 4 of run 28 stopped in the path listing's own cross-check (clk_usb
  worst arrival 8.84 ns in the listing against 9.35 ns in the nextpnr
  report), so that seed wrote no bitstream. The cause was not found. The
  check passed on every seed of runs 29 and 30.

### Release 2.0

The figures of release 2.0 are kept below as its record. Release 2.0 is
commit 5daa49c (VERSION 0x00030200, design 2.0, map
revision 3): the design at N = 70 with the reset controller of
specification section 2.2 and the registered I2C step. `make full` ran on a
clean clone of it (run 23 of the run record Whole Design on the LFE5U-85F),
and all 25 runs passed in 8,061 s, the time of the full-size netlist run
with its synthesis, build and 6,893 s of simulation. Every figure of the
following table comes from that run unless the row names another commit.
The commits after 5daa49c change the placement script of the reset request
registers and its test (run 24) and the records, not the RTL.

Release 1.0 is commit 7bd8078 (N = 64), and its figures are kept in runs/
under that commit. Run 22 (`make full` on 384c520) is the last run before
the release and is kept in the same records.

| Target | Figure | Run, commit |
|---|---|---|
| every clock met, no hold violation, on the committed seed and one other | all four seeds at N = 70 (66,015 LUTs) meet every clock with no hold violation: clk_sys 143.6, 147.0, 141.8, 149.8 MHz against 125; clk_tx 136.8, 155.9, 145.8, 158.6; clk_core 91.1, 91.9, 90.3, 91.4 against 50; clk_usb 73.8, 85.6, 75.8, 69.6 against 60; pixel clocks 138.4 to 186.7 against 80; clk_rx 147.8 to 176.2 | runs/full-pnr.md run 23, 5daa49c |
| clock crossings listed, synchronized and bounded in the routed delays | 118 crossings between 35 pairs of clocks, 0 failures, on all four seeds; every reset synchronizer reached in 0.84 to 1.85 ns against its bound of one destination period (8.00 ns and more), against up to 8.43 ns before the reset redesign | runs/crossings.md, run 23, 5daa49c |
| no combinational term of asynchronous inputs at a reset, every domain's request from a register | PLL lock and board_rst_n synchronized and filtered in clk_osc (lock loss 32 cycles, lock stable 256, board pulse 32), one request register per domain, moved beside its synchronizer before routing, release in five stages with usb last | tb_top_reset_lock_glitch, _lock_loss, _board_pulse, _host_traffic, test-cdc-sync, test-place-resets; runs/full-pnr.md runs 21 to 23 |
| no clk_sys path of the I2C master or register file over about eight LUT levels | the I2C phase decision from 10 LUT levels to 7 in the whole design (1114c97); the worst ten clk_sys paths of every seed of run 23 have at most 7 LUTs, and the worst ten clk_tx paths at most 7 | runs/ooc-peripherals.md, runs/full-pnr.md run 23, 5daa49c |
| model accuracy, 90% of non-occluded pixels within one disparity | at N = 70: 91.84% (high_range, surfaces 256 to 279) to 98.06% on all eight scenes; at N = 64: 96.15% to 98.10% on the seven scenes within its range, high_range listed beyond it (33.95%) | full-accuracy, runs/accuracy.md, 5daa49c |
| core output equals the model | every word on all eight scenes at 1280x800 and N = 70 (full-core-scenes); the model at N = 64 and 70 equals the committed outputs on every scene (full-model-scenes, 16 comparisons); a core configuration of 384x48 at N = 70 produces up to 13,177 words of disparity 256 or more per run in CI | make full and CI, 5daa49c |
| whole subsystem end to end against the model on short frames | 45 scenarios, among them lock glitches, lock loss, board reset pulses and a host reset of every domain with frames, packets and the trace running, other own network addresses, a full ARP queue, trace windows at other addresses and changing status counters; 21 planted testbench faults caught | CI, runs/tbtop.md, 5daa49c |
| full-length run at 1280x800 and N = 70, sensors at 80 MHz | 10 triggers at 60.00 pairs a second, 5 frames at 30.00 frames a second, every scene of the list among the pairs (high_range forwarded), all 5,120,000 words equal to the model; 523.1 Mb/s on the wire, 491.5 Mb/s of payload; SDRAM efficiency 78.9% of busy cycles | full-top, runs/tbtop.md, 5daa49c |
| full-length run with the trace at 50 MB/s | 14 triggers, 7 frames at 30.00 frames a second, 7,168,000 words equal to the model; trace writer 48.6 MB/s; all SDRAM clients 233.9 MB/s, 66.8% of the 350 MB/s of the budget (67% required); SDRAM efficiency 79.9% of busy cycles; the 399,200-word post-trigger capture read back in 53.2 ms, equal to the model | full-top-trace, 5daa49c |
| the reader's end-to-end test on a capture with disparities of 256 or more | test-reader-full reads the 1280x800 capture of scenario main at N = 70 back with the host reader, 5 frames bit for bit equal to the model, 445,829 valid disparities of 256 or more; the same check fails at the short frame, where none can occur | test-reader-full, 5daa49c |
| testbench line coverage of 90% in each unit | 98.7% of 4,285 RTL lines; bridge 98.5%, common 98.3%, core 99.3%, host 98.6%, net 98.3%, SDRAM 97.7%, trace 99.2%; subsystem ports 174 of 175 bits toggled both ways; registers 83.4% of 25,131 bits (host 65.1%, net 70.0%, trace 59.5%, against 50.8%, 46.6% and 56.0% on 360f88b) | tbtop-coverage, 5daa49c, runs/coverage.md |
| smoke test on the synthesized netlist | the netlist at the short frame forwards its frame, all 8,192 words equal to the model | netlist-smoke, 5daa49c |
| the netlist that place and route reads, simulated | the full-size netlist of synth-top at N = 70 (91,180 cells, 41,135 LUT4, 126 DP16KD, power-on count of 2^18 oscillator cycles) forwards one 1280x800 frame pair from the sensor pins to the RGMII pins, all 1,024,000 words equal to the model; frame 1 forwarded at 83.56 ms, 100.2 ms simulated in 6,893 s after 718 s of Verilator build | netlist-full, 5daa49c, runs/fpga-top-sim.md |
| four-state run of the FPGA top with its data pins driven | Icarus, from power-on through the staged reset release: frame pair at the sensor pins, register accesses and I2C over USB, ARP at the RGMII pins; 84 pin bits never X or Z after their domain leaves reset; three bad cases caught in CI | xcheck-top, 5daa49c, runs/fpga-top-sim.md |
| the range that a bitstream carries is readable | RANGE (0x0024) reads 0x01170046 (70 and 279), checked against the built parameter in tb_top_register_map and seen failing on a wrong value (tbtop-mutant-range-top); the reader decodes 9 bits and checks the range | CI and make full, 5daa49c |
| core units at 67 MHz out of context | front end 93.4 MHz; coarse 166.2 (N = 64) and 166.6 (N = 70); half 106.2 and 97.7; full 118.8 and 116.6; validation 149.3 MHz | ooc-core-front, ooc-core-match, 5daa49c |
| 125 MHz units at 167 MHz out of context | input bridge clk_sys 168.2 MHz; SDRAM 224.3; host port clk_sys 183.2, clk_tx 183.5, clk_rx 216.3; receive 219.2 to 237.0; output bridge and MAC clk_tx 169.9 to 178.7; trace writer 195.2 to 197.1; I2C 197.9 to 221.4; MDIO 216.7 to 234.0 (3 or 4 seeds each) | ooc-* of make full, 5daa49c; runs/ooc-peripherals.md, runs/ooc-host.md |
| interface timing budgets closed in both directions | all 15 rows of the SDRAM, RGMII, USB and sensor budgets close on their terms (check-io-budgets in CI, 5 bad cases caught) | doc/iface/timing.rst, runs/io-timing.md, 7066c62; check-io-budgets passing in CI on aa82249 |
| block RAM within the device | 126 of 208 EBR in the routed design at N = 70 (estimate 132) | runs/full-pnr.md run 23, 5daa49c |
| slot table model-checked before its RTL, counterexamples as tests | four runs, no error, 14 planted bugs caught; five counterexamples, each a test at its exact cycle | runs/murphi.md f6d2ad3, `make model` passing again on aa82249 (section 6); test-slot-table passing in CI on aa82249 |
| host-side reader of the UDP stream and the trace readback | pcap to disparity and validity images, status counters, lost and reordered packets, the coarse range; trace records with gap markers; tested on top-level captures against the model | test-reader*, CI, 5daa49c |
| hand-off document with a checked RTL file list | doc/handoff.rst; check-handoff and its bad case in CI | 5daa49c |
| planted faults caught by CI | 5 of 5 | runs/faults.md, test-faults in CI, 5daa49c |
| CI on a clean checkout with an empty HOME, within about twenty minutes | 142 checks passed, none failed, in 803 s (13 min 23 s) on aa82249 beside the full-size netlist run of `make full` and the four seeds of run 24; the longest checks are the planted faults (685 s), tb_top_checks and whole-design synthesis | .ci/run, aa82249 |
