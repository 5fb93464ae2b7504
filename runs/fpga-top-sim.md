<!-- ======================================================================
     fpga-top-sim.md : FPGA top level in simulation, RTL, netlist, four-state
     ====================================================================== -->

# FPGA Top Level in Simulation

`hussar_fpga_top` runs in three testbenches, all on its pins: the RTL smoke
test (`test-fpga-top`, CI), the four-state run (`xcheck-top`, CI) and the
netlist smoke test (`netlist-smoke`, make full). The PLL, DDR, delay and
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
| xcheck-top | Icarus Verilog, every register starting at X, from power-on through PLL lock and every domain release, sensors and USB idle | PLL lock at 1,340 ns with the PLL model of sim/primitives (2,620 ns with the one it replaced), power-on count ends at 5,100 ns, domains released 5,112 to 5,140 ns; 84 pin bits in 27 groups sampled 17,601 times over 40 us, none X or Z after its domain left reset |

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

## Four-State Run

Five RTL files used constructs that Icarus 13 rejects (an initialised
automatic variable, `inside`, enum assignments from conditionals, whole
unpacked-array assignments, `.name()` on an array element). They were
rewritten with unchanged behaviour, and the slot table, bridge, I2C and
trace tests and their mutants pass on the rewrite. `xcheck-top-bad` removes
the reset of one register in a copy of the RTL and expects the run to fail
with the pin's name: without the DQM reset it reports "sdram_dqm is xxxx",
without the RD# reset "usb_rd_n is x".

## Not Checked

The four-state run keeps the sensors, the USB bridge and the receive pins
idle, so no SDRAM write or USB transfer happens and the data pins while
driven are not checked. Pins are checked from the cycle their domain
leaves reset, with no grace cycles. The netlist was not simulated at full
size. The smoke tests read two drive enables inside the DUT by name.
