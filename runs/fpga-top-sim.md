<!-- ======================================================================
     fpga-top-sim.md : FPGA top level in simulation, RTL, netlist, four-state
     ====================================================================== -->

# FPGA Top Level in Simulation

`hussar_fpga_top` runs in three testbenches, all on its pins: the RTL smoke
test (`test-fpga-top`, CI), the four-state run (`xcheck-top`, CI) and the
netlist smoke test (`netlist-smoke`, make full), which also runs on the
full-size netlist of synth-top (`netlist-full`, make full). The PLL, DDR, delay and
block RAM cells are the project's own models: EHXPLLL, ODDRX1F, IDDRX1F,
DELAYG and BB in `sim/primitives` (checked by test-primitives) and DP16KD in
`tests/fpga/models`. The sensor, USB host and
RGMII receiver models and the C++ checker of the subsystem testbench are
reused unchanged.

## Result

Every run passes on commit 3677278 or later. The figures are listed in the
following table.

| Run | Content | Figures |
|---|---|---|
| test-fpga-top | power-on count of 2^7 oscillator cycles (a parameter only the testbench sets), PLL lock and clock phases, register write and read over the USB pins, one pair of short frames in at the sensor pins | frame 1 forwarded, 8,192 words equal to the model, 966 us simulated in 11 s |
| netlist-smoke | the same testbench on the netlist of syn/synth.tcl (clock conversion and pad registers included) synthesized at the short frame | 74,515 cells (34,058 LUT4, 33,150 TRELLIS_FF, 6,796 CCU2C, 117 DP16KD, 323 TRELLIS_DPR16X4); one frame, all 8,192 words equal to the model; 150 s of simulation after 8.5 min of synthesis and 8.8 min of Verilator build |
| netlist-full | the same testbench on the netlist that place and route reads (synth-top, 1280 x 800, power-on count of 2^18 oscillator cycles) | 89,628 cells; one frame, all 1,024,000 words equal to the model; 100.2 ms simulated in 6,795 s after 6.9 min of synthesis and 11.6 min of Verilator build |
| xcheck-top | Icarus Verilog, every register starting at X, from power-on through PLL lock and every domain release, then one pair of 128 x 16 frames at the sensor pins, register and I2C accesses at the USB pins and an ARP request at the RGMII receive pins, up to the end of the disparity frame on the transmit pins | PLL lock at 1,340 ns, power-on count ends at 5,100 ns, domains released 5,112 to 5,140 ns; 84 pin bits in 27 groups sampled 125,598 times over 227 us, none X or Z after its domain left reset; 157 to 198 s of simulation on the shared machine |

synth-top checks that the full-size netlist keeps the power-on count of the
pin document (2^18 oscillator cycles), and fails on a copy of the document
that gives 2^30.

## Netlist Smoke Test

The netlist is synthesized at the short frame (128 x 64, eight coarse
disparities), because a full-size frame takes far too long at gate level.
The flow and the RTL are those of synth-top. The first runs forwarded no
frame although register access worked. The cause was in the test: the
installed ECP5 cell library declares DP16KD as an empty box, so every block
RAM read zero, and the capture FIFO never delivered a frame start. With the
project's DP16KD model, which covers the five configurations that the flow
produces and stops on any other, the netlist passes with the same event
times as a simulation of the netlist before mapping (`converted.v`). The
latency window and the intake's tag logic were present in the netlist
throughout; yosys had renamed their nets.

## Full-Size Netlist

`netlist-full` runs the smoke testbench on the netlist of synth-top, which
sets no parameter, so the frame is 1280 x 800 with 64 coarse disparities,
the SDRAM power-up wait is 25,000 cycles and the power-on count is 2^18
oscillator cycles (10.49 ms), all simulated. The target runs synth-top into
a folder of its own, because full-pnr runs synth-top at the same time in
make full, and yosys writes the Verilog from the JSON. On commit 093348c
that JSON was identical byte for byte to the one that place and route read
in `build/top/synth` (SHA-256 da9861c4...e195). The testbench takes every
parameter default of the FPGA top level and the trigger period of the
full-length subsystem run (2,083,333 cycles). The build stops on a
parameter of the top level that the testbench lacks.

Two additions to the testbench leave the short run as it was. The wait for
the board status is twice the power-on count, and never less than the
50 us of before, and `+progress_us=N` prints the triggers, sensor frames,
packets, the row of the open frame and the frames forwarded every N us.
test-fpga-top, test-fpga-top-planted and netlist-smoke give the same
figures as before: frame 1 forwarded at 762.505 us, 8,192 words equal,
966.386 us simulated, and both planted faults caught.

The figures of the run are listed in the following table.

| Figure | Value |
|---|---|
| netlist | 89,628 cells: 40,468 LUT4, 40,756 TRELLIS_FF, 7,884 CCU2C, 323 TRELLIS_DPR16X4, 126 DP16KD, 43 TRELLIS_IO, 15 DELAYG, 7 ODDRX1F, 5 IDDRX1F, 1 EHXPLLL |
| synthesis, packing and checks of synth-top | 6.9 min |
| Verilog from the JSON | 6 s, 71 MB |
| Verilator build, -O1, 4 jobs | 695 s (330 s of Verilator, 312 s of C++), 4.0 GB allocated by Verilator |
| simulated time | 100,229 us |
| run time | 6,795 s, 14.7 us of simulated time a second, 40 MB resident |
| words compared | 1,024,000 in one frame, no mismatch |
| packets on the link | 1,604, of which 4 are status packets |

The event times are those of the same testbench on the RTL at the same
settings, which a Verilator build by hand ran in 754 s. The progress lines
of both runs, one a millisecond, are identical.

| Event | Time |
|---|---|
| every domain out of reset (board_status) | 10,485.800 us |
| trigger | between 27 and 28 ms |
| first data packet | between 51 and 52 ms |
| frame 1 forwarded, 1,024,000 words equal | 83,549.961 us |
| end of the scenario, one frame time later | 100,229.338 us |

```
 83549.961 us: link: frame 1 forwarded, 1024000 words equal to the model
scenario fpga_smoke: 1 triggers, 1 pairs sent whole, 1 frames forwarded (counts 1), 0 closed without end of frame, 0 abort packets, 4 status packets, 1604 packets in all
compared 1024000 words in 1 forwarded frames, 0 frames with mismatches
PASS
simulated 100229.338 us in 6795.3 s
```

The time limit of the simulation is 10,800 s, and the whole target takes
about 2.2 h on a clean build folder. The failing cases of the following
table were run on the same build.

| Case | Result |
|---|---|
| time limit of 60 s | exit 124, "FAIL: no verdict within 60 s" and "none, less than 1000 us simulated" |
| time limit of 120 s | exit 124, "FAIL: no verdict within 120 s" and the progress line of 1,000 us |
| `+limit_us=300` | "FAIL: time limit" from the testbench after 22 s |
| `+perturb=row`, the tenth data packet dropped | "frame 1 sent row 5 segment 0, expected row 4 segment 1" at 51,777.145 us, no frame forwarded, "FAIL: 1592 errors" at 110,495 us after 7,342 s |

In `make full` on commit 384c520 (run 22 of the run record Whole Design on
the LFE5U-85F), with N = 70 and the reset controller of specification
section 2.2, the netlist had 91,217 cells (41,167 LUT4, 41,519 TRELLIS_FF,
126 DP16KD). Frame 1 was forwarded at 83,561.201 us with all 1,024,000
words equal to the model, and the run ended at 100,240.521 us after 7,044
s of simulation and 869 s of Verilator build, beside the other runs of
`make full`. The target took 8,770 s in all, within its limit of 14,700 s.

In `make full` on commit 5daa49c (release 2.0, run 23) the netlist had
91,180 cells (41,135 LUT4, 41,514 TRELLIS_FF, 126 DP16KD) and was built by
Verilator in 718 s. Frame 1 was forwarded at 83,561.201 us with all
1,024,000 words equal to the model, as in run 22, and the run ended at
100,240.521 us after 6,893 s of simulation. The target took 8,061 s, the
longest run of `make full`.

In `make full` on commit 759707a (release 3.0, run 30) the netlist had
91,879 cells (41,348 LUT4, 42,006 TRELLIS_FF, 126 DP16KD) and was built by
Verilator in 724 s. Frame 1 was forwarded at 83,561.233 us with all
1,024,000 words equal to the model, and the run ended at 100,240.521 us
after 6,955 s of simulation. The target took 8,482 s, again the longest run
of `make full`.

## Four-State Run

The four-state run uses its own pin drivers in `tests/fpga/xcheck`, because
the device models of the subsystem testbench call the C++ checker through
DPI, which Icarus does not provide. The SDRAM model of the smoke test is
reused by reference, with the same clock and read delays. The frame is 128 x 16, the
least that the replay reader (a multiple of 128 pixels) and the core (16
lines) accept. Icarus takes 89 s for 40 us of the idle run at 64 lines and
24 s at 16 lines, so the line count also sets the run time.

The scenario is driven on the pins as listed in the following table.

| Pins | Traffic | Answer checked |
|---|---|---|
| USB FIFO | read of VERSION, write and read back of SCRATCH (0x0008), framed as section 4.2 of the interface document gives | 0x00020002, and the written value 0xC0DE5A3C |
| USB FIFO, sensor I2C | I2C_TIMING of 8 cycles, then a write of 0x10DC to register 0x301A at address 0x10 as five I2C_COMMAND writes, each polled until BUSY clears | every byte acknowledged by the slave model, I2C_STATUS clear, the five bytes as sent |
| USB FIFO, sensor pins | TRIGGER_PERIOD of 500 cycles, TRIGGER_ENABLE cleared after the first trigger; each sensor sends one frame with D, LV and FV changed on the falling PCLK edge, 24 PCLK cycles of FV lead and tail and a line total of 5/4 of the width | FRAMES_L and FRAMES_R read 1 |
| RGMII receive | broadcast ARP request for 192.168.1.10, nibbles placed a quarter period before each RXC edge, in-band status between frames | reply to the requester with the own addresses, good preamble and FCS |
| RGMII transmit | replay of the pair and its disparity frame | 32 data packets in row and segment order, the last with end of frame, no abort, every frame with a good FCS |

The run ends when the scenario does, 1 us after the end-of-frame packet, or
fails at the 400 us limit. It stops 1 us after the first unknown pin value
or failed check, so a failing case ends within a few microseconds of the
domain releases. The event times of the passing run are listed in the
following table.

| Event | Time |
|---|---|
| every domain out of reset (board_status) | 5,140 ns |
| ARP reply on the transmit pins | 6,722 ns |
| trigger | 9,124 ns |
| both frames sent | 56,859 ns |
| first replay read | 57,104 ns |
| end-of-frame packet | 226,810 ns |

```
SDRAM commands: 1 precharge, 38 refresh, 1 mode, 64 activate, 128 read, 128 write
USB: 210 bytes to the FPGA, 225 bytes back
RGMII: 6628 bytes sent in 35 frames, 1 ARP replies, 1 frames received
watched 84 pins in 27 groups, 125598 samples in 227 us
PASS
```

The idle run and the run with traffic compare as follows.

| Figure | Idle pins | Driven pins |
|---|---|---|
| frame size | 128 x 64 | 128 x 16 |
| simulated time | 40 us | 227 us |
| groups sampled, of 27 | 25 (sdram_dq and usb_d never driven) | 27 |
| samples | 17,601 | 125,598 |
| SDRAM writes and reads | 0 and 0 | 128 and 128 |
| run time | 89 s | 157 to 198 s |

A group that is never sampled now fails the run, and so does any failed
assertion of the RTL in the log, because Icarus reports `$error` and goes
on. Icarus 13 returns 0 from `$onehot0` and 10 from `$countones` for an
all-zero argument, so an assertion built on them fails there although it
holds. The header word check of `net_mac_tx` written as
`$onehot0({word_hot, arp_hot})` reports five times in this run, and the
same check written as `(v & (v - 1'b1)) == '0` passes.

`xcheck-top-bad` changes
one RTL file in a copy and expects the run to fail with the given message.
Without the DQM reset it reports "sdram_dqm is xxxx", without the RD# reset
"usb_rd_n is x", and without the write to the host port's SCRATCH register
"SCRATCH (0x0008) reads 0x00000000". The three cases take 14 s together.
The ARP, I2C, FCS and packet count checks were each seen to fail once on a
changed copy of the testbench (a wrong expected address, a slave at 0x11, a
flipped received byte, an expected count of 33). These copies are not part
of CI.

Five RTL files used constructs that Icarus 13 rejects (an initialised
automatic variable, `inside`, enum assignments from conditionals, whole
unpacked-array assignments, `.name()` on an array element). They were
rewritten with unchanged behaviour, and the slot table, bridge, I2C and
trace tests and their mutants pass on the rewrite.

## Not Checked

The four-state run does not compare the disparity words with the model,
sends no MDIO frame, so the MDIO data is not checked while driven, and runs
the I2C bus at 8 clk_sys cycles a phase rather than the 100 kHz default.
Pins are checked from the cycle their domain leaves reset, with no grace
cycles. Both netlist runs are zero-delay, so they check the mapping and
not the timing, which place and route covers. The smoke tests read two
drive enables inside the DUT by name.
