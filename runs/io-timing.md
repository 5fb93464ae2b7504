<!-- ======================================================================
     io-timing.md : pad registers in the I/O cells, interface slack
     ====================================================================== -->

# Pad Registers in the I/O Cells

The interface budgets of the previous whole-design run failed setup on the
SDRAM commands, write and read data, the USB write data and WR#, and the
sensor inputs. Every one of those pins had its pad register in the fabric,
1.4 to 5.5 ns of routing away from its I/O cell, although the specification
places these registers in the I/O cells. nextpnr-ecp5 packs a register into
the IOLOGIC of its pin only when the register carries `syn_useioff`, and
nothing in the flow set it.

The synthesis script now runs the pass `io_registers` (`syn/io_registers.py`)
on the mapped netlist. It reads the new column Register of the pin tables
(interface section 1.9), marks the register of each named pin, and fails the
synthesis when a named register is missing or cannot share its I/O cell. The
run was synthesized with `make BUILD=build/fpgaio synth-top` from commit
0c930c2 with the working tree of the time, and placed and routed with
`make BUILD=build/fpgaio pnr-top TOP_SEED=1 TOP_THREADS=1`, in
`/var/cache/hussar-build/fpgaio/top`. The run before it is seed 1 of
`/var/cache/pnr-a/build/top`, built from an earlier working tree.

## Packing

The pass marked 153 registers on 89 pins, 62 input, 59 output and 32 enable
registers. It copied the DQ enable register once per pin with the inverter
of the tristate control folded in, copied the registers that drive several
pins (the two triggers, the four DQM bits) or also other logic (`usb_rd_n`),
and rebuilt the 32 DQ output registers without their clock enable, because
the output and enable registers of a pin share one clock enable mux. The
synthesis log lists every register, as in the following lines.

```
sdram_dq[0]       input   \u_subsystem.u_sdram.dq_capture_TRELLIS_FF_Q_1
sdram_dq[0]       output  $io_registers$pad$5 enable as a mux
sdram_dq[0]       enable  $io_registers$enable$1 inverted copy of \u_subsystem.u_sdram.slot_data_LUT4_C_Z_TRELLIS_FF_DI
usb_rd_n          output  $io_registers$pad$213 copy of \usb_rd_n_TRELLIS_FF_Q
Marked 153 registers on 89 pins.
```

nextpnr names the first register it packs into each IOLOGIC. The pack log
has 101 such lines, one for each of the 89 pins and the 12 DDR cells, and
the utilisation shows the I/O cells in use.

```
Info: IOLOGIC component u_subsystem.u_sdram.dq_capture_TRELLIS_FF_Q_1 connected to PIO Bel X126/Y11/PIOC
Info: IOLOGIC component sdram_a_TRELLIS_FF_Q_12 connected to PIO Bel X126/Y41/PIOD
Info: IOLOGIC component pix_l_fv_TRELLIS_FF_Q connected to PIO Bel X0/Y44/PIOB
Info: IOLOGIC component $io_registers$pad$213 connected to PIO Bel X20/Y0/PIOB
Info: 	             IOLOGIC:      78/    224    34%
Info: 	            SIOLOGIC:      23/    141    16%
```

The pack log names only the first register of a cell, so the packed netlist
(`nextpnr-ecp5 --pack-only --write`) was compared with the synthesized one.
Every one of the 153 registers sits in the IOLOGIC of its own pin in its own
role, none is left in the fabric, and the clock enable, reset, reset value
and clock edge of each match the register's own.

## Result

The SDRAM and sensor budgets now close, and the phase of clk_sdram_phase
stays at 180 degrees, the centre of the 1.8 to 6.2 ns window that the SDRAM
paths leave. Inside the device, however, seed 1 misses clk_sys and both
pixel clocks, as the Fmax table below shows. The slack of every budget of
interface section 7 is listed below, before and after.

| Path                              | Setup before | Hold before | Setup after | Hold after |
|-----------------------------------|--------------|-------------|-------------|------------|
| SDRAM commands and addresses      | -0.22        | 4.59        | 2.20        | 2.90       |
| SDRAM DQ, DQM and DQ enable       | -3.27        | 4.33        | 2.20        | 2.90       |
| SDRAM read data                   | -2.54        | 2.85        | 2.20        | 2.20       |
| USB D, write to bridge            | -2.00        | 6.26        | -4.62       | 7.19       |
| USB D enable                      | -2.00        | 6.26        | 0.97        | 5.11       |
| USB WR#                           | -2.16        | 7.10        | -5.65       | 8.34       |
| USB RD#                           | 0.89         | 5.81        | 2.97        | 3.80       |
| USB OE#                           | 1.01         | 5.69        | 2.97        | 3.80       |
| USB D, read from bridge           | 8.55         | -0.02       | 9.62        | -0.80      |
| USB RXF#                          | 8.53         | 0.29        | 9.62        | -0.80      |
| USB TXE#                          | 7.98         | 0.84        | 9.62        | -0.80      |
| left sensor, rising edge          | -1.56        | 6.55        | 2.95        | 3.35       |
| right sensor, rising edge         | -1.97        | 6.05        | 2.95        | 3.35       |

Three groups still fail. USB write data and WR# are decoded after the host
port's registers and cannot enter the I/O cells, and their fabric paths grew
by 2.6 and 3.5 ns in this placement. The USB inputs lose the 0.8 to 1.6 ns
of fabric routing that had covered their hold, and now fail hold by 0.80 ns
in the I/O cells. An input delay in the input cells would close them.

The routed Fmax of every clock is listed below.

| Clock            | Constraint | Before      | Marks removed | After       |
|------------------|------------|-------------|---------------|-------------|
| clk_sys          | 125 MHz    | 128.7 PASS  | 134.1 PASS    | 111.1 FAIL  |
| clk_sdram_phase  | 125 MHz    | 872.6 PASS  | 1412.4 PASS   | 897.7 PASS  |
| clk_core         | 50 MHz     | 88.7 PASS   | 84.2 PASS     | 94.3 PASS   |
| clk_tx           | 125 MHz    | 156.2 PASS  | 146.7 PASS    | 138.0 PASS  |
| clk_rx           | 125 MHz    | 1412.4 PASS | 832.6 PASS    | 926.8 PASS  |
| clk_usb          | 60 MHz     | 127.8 PASS  | 120.0 PASS    | 124.5 PASS  |
| clk_pix_l        | 80 MHz     | 107.3 PASS  | 104.5 PASS    | 75.2 FAIL   |
| clk_pix_r        | 80 MHz     | 87.3 PASS   | 79.8 FAIL     | 69.3 FAIL   |
| oscillator       | 25 MHz     | 293.6 PASS  | 286.4 PASS    | 320.9 PASS  |

The column Marks removed is the same netlist placed and routed with the same
options after `syn_useioff` and `ioff_dir` were deleted from its registers,
so that it differs from the run only in where the pad registers sit. No run
has a hold violation.

```
ERROR: Max frequency for clock '$glbnet$sensor_l_pclk$TRELLIS_IO_IN': 75.22 MHz (FAIL at 80.00 MHz)
ERROR: Max frequency for clock '$glbnet$sensor_r_pclk$TRELLIS_IO_IN': 69.27 MHz (FAIL at 80.00 MHz)
ERROR: Max frequency for clock                     '$glbnet$clk_sys': 111.14 MHz (FAIL at 125.00 MHz)
hold violations: 0
```

Seeds 2 and 3 of the same netlist, placed and routed with nextpnr alone,
meet clk_sys at 125.8 and 134.2 MHz but miss the pixel clocks at 69.3 and
72.4 MHz (seed 2) and 68.4 and 69.8 MHz (seed 3), with no hold violation.
The pixel loss is therefore systematic, while the clk_sys loss of seed 1
depends on the placement.

The registers in the I/O cells cost internal timing on seed 1. The
slowest pixel path now starts at the LV register in the left edge cell and
spends 3.14 ns reaching the capture logic near the middle of the device
before any logic. With the register in the fabric the same path started
0.94 ns from the logic, and the distance to the pin lay in the untimed input
path, where it broke the interface budget instead. The slowest clk_sys path
runs inside the SDRAM controller, whose logic is now drawn along the right
edge towards its 57 pins (1.84 ns logic, 7.16 ns routing).

```
Info:    routing  3.14  3.64 Net pix_l_lv (0,44) -> (70,43)
Info:    routing  1.94  3.02 Net sdram_dqm_TRELLIS_FF_Q_CE_LUT4_Z_D[0] (124,45) -> (108,59)
```

The capture reads D, LV and FV in logic in the cycle after the I/O cell
register, so the pixel clocks close only with one more register stage in the
fabric between the two. Specification section 3.1 says that the capture sees
the pins one cycle late, so that stage needs a change of the specification
and of the capture or the top level, and is not made here.

## Checks Seen to Fail

The pass was run on the previous netlist with a copy of the pin document
that names an output register for `usb_wr_n`, which logic drives. It stopped
the synthesis as follows.

```
ERROR: io_registers: usb_wr_n must be driven by a register, it is driven by LUT4.Z
```

A copy that leaves out one port of a small test design stopped it with
`ports not in the pin tables: q[3]`. A register marked by hand whose output
reaches the tristate control through an inverter stopped nextpnr with
`Failed to pack flipflop 'treg_TRELLIS_FF_Q' with 'syn_useioff' set into
IOLOGIC`, which is how `synth-top` fails when the pass lets a wrong mark
through.

The same small design, with a bidirectional bus whose output register has a
clock enable and whose enable drives four pins, a register on two pins and
one with an internal load, was simulated for 20,000 cycles with random
inputs and resets, before and after the pass, in Icarus with the ECP5 cell
models. The outputs and pins agreed in every cycle. With the inverter of the
enable copies turned into a buffer, or the reset value of one copy left
unswapped, the comparison failed in cycle 4 and cycle 3. The comparison of
the packed netlist with the synthesized one failed on a packed netlist in
which one output cell had lost its clock enable.

## Found on the Way

nextpnr tries a marked register as an input register first. In a test, a
marked output register loaded straight from an input pin was packed into
that input pin's cell, and a marked register fed through a LUT was packed as
the output register of the pin its output drove. The pass therefore sets
`ioff_dir` on every register. nextpnr also takes the clock enable mux, reset
mode and global reset setting of an I/O cell from the register it packs
last, without comparing them, so an output register with a clock enable
packed beside an enable register without one would silently lose or gain
it. The pass compares these settings itself.

## Runs After the Fix of the Counter Paths

The pixel clocks failed on a path from the I/O register through the capture
decode into the carry chain of a pixel-domain event counter. Registering
the counter events (commit f2ada4d) removed it without the extra pixel
stage, and the pixel clocks met on every seed of the next runs (95.4 to
114.1 MHz in run 5, 86.6 to 116.7 MHz in run 6 of runs/full-pnr.md). Run 5
then missed clk_sys on three seeds on paths from the trigger generator, and
from the clk_sys reset, to the I/O registers of the two trigger pins on the
left edge. The trigger pins are slow pulses with no budget, so their Register
entries were removed from the pin tables, and their registers stay in the
fabric. In run 6 the remaining clk_sys misses are on a loop inside the input
bridge that also fails without the I/O registers (run 4).

The synthesis step runs only when PINS names the pin document, which only
`make synth-top` sets. The unit synthesis runs, whose ports are not pins,
failed the step in a CI run before this was added.

## USB Write Path and Input Delay

Write data, its enable and WR# were decoded after the host port's registers
and missed setup at the bridge by 4.62 and 5.65 ns. Registering them alone
does not work, because a byte moves only on an edge at which WR# and TXE#
are both low, and TXE# of one edge reaches the input cell up to 8.65 ns
after that edge, while the next write must leave the output cell 5.67 ns
after it (interface section 7.4). The bridge interface now launches D, its
enable and WR# from registers with no logic behind them and drives WR# low
on every second edge at most, presenting the next byte once the outcome of
the last one is known. Writes to the host therefore run at up to 30 MB/s,
and no byte can be lost or repeated whatever TXE# does. A faster scheme
would have to guess the outcome, and a byte refused while the next one is
taken would reach the host out of order.

The pin tables now name output and enable registers for D and an output
register for WR#. RXF#, TXE# and read data pass a DELAYG of 80 taps in the
top level, 2.0 ns with the assumed tap of 25 ps, and the synthesis step
`io_registers` follows an input through a DELAYG to its register. nextpnr
places the DELAYG and the register in one I/O cell, as a test design
showed:

```
Info: IOLOGIC component u_d connected to PIO Bel X54/Y0/PIOA
a$tr_io$IOL SIOLOGIC  FF.INREGMODE FF  DELAY.DEL_VALUE 40  MODE IREG_OREG
```

The whole design was synthesized with `make BUILD=/var/cache/hb-h2
synth-top` on the working tree of this change (12 min 3 s of Yosys). The
pass marked 168 registers on 88 pins, among them every USB register:

```
usb_d[0]          input   \u_subsystem.u_host.u_bridge.d_in_q_TRELLIS_FF_Q_7
usb_d[0]          output  \u_subsystem.u_host.u_bridge.d_out_TRELLIS_FF_Q_1
usb_d[0]          enable  $io_registers$enable$207 inverted copy of \usb_wr_n_TRELLIS_FF_Q_DI_LUT4_Z_D_TRELLIS_FF_DI
usb_rxf_n         input   \u_subsystem.u_host.u_bridge.rxf_n_TRELLIS_FF_DI
usb_wr_n          output  $io_registers$pad$228 copy of \usb_wr_n_TRELLIS_FF_Q
Marked 168 registers on 88 pins.
```

The enable register is named after a net of WR#'s input logic, which it
feeds. In the packed netlist (`nextpnr-ecp5 --pack-only --write`) each of
the eight D cells holds an input, an output and an enable register and a
delay of 80 taps, RXF# and TXE# hold their input register and the delay,
and WR# its output register:

```
g_usb_d[4].u_d$IOL X58/Y0/SIOLOGICA  MODE IREG_OREG  FF.INREGMODE FF  OUTREG.OUTREGMODE FF  TSREG.OUTREGMODE FF  DELAY.DEL_VALUE 80
usb_txe_n$tr_io$IOL X20/Y0/SIOLOGICA FF.INREGMODE FF  DELAY.DEL_VALUE 80
usb_wr_n$tr_io$IOL X18/Y0/SIOLOGICA  OUTREG.OUTREGMODE FF
```

The interface budgets are now computed by `scripts/check_io_budgets.py`
(`make check-io-budgets`) from the term tables of interface section 7. The
USB rows change as follows, and every other row is unchanged.

| Path                     | Setup before | Hold before | Setup after | Hold after |
|--------------------------|--------------|-------------|-------------|------------|
| USB D, write to bridge   | -4.62        | 7.19        | 2.97        | 3.80       |
| USB D enable             | 0.97         | 5.11        | 2.97        | 3.80       |
| USB WR#                  | -5.65        | 8.34        | 2.97        | 3.80       |
| USB D, read from bridge  | 9.62         | -0.80       | 7.22        | 0.80       |
| USB RXF#                 | 9.62         | -0.80       | 7.22        | 0.80       |
| USB TXE#                 | 9.62         | -0.80       | 7.22        | 0.80       |

The figures after the change are not routed. The output rows assume that
nextpnr packs each register into its I/O cell, which makes the routed term
0, and the input rows assume a tap delay of 20 to 30 ps. Both need the
pack log and the data sheet before they are relied on.

The host port tests pass with the bridge models' own timing: `test-host-port`
(154 checks, remote read 15 clk_usb cycles from the last request byte to
the first response byte), `test-host-xcheck`, the mutant that presents the
byte just taken again (rejected), and `tb_top_main` and `tb_top_stalls` of
the top-level testbench, whose bridge model raises TXE# on 35% of the
cycles at random.

```
scenario main: 14 triggers, 14 pairs sent whole, 7 frames forwarded (counts 1 3 5 7 9 11 13), ...
compared 57344 words in 7 forwarded frames, 0 frames with mismatches
scenario stalls: 10 triggers, 10 pairs sent whole, 5 frames forwarded (counts 1 3 5 7 9), ...
compared 40960 words in 5 forwarded frames, 0 frames with mismatches
```

### Checks seen to fail

The budget check stopped on each of four changed copies of the chapter:

```
no-delay: caught, FAIL: 7.4 RXF#: slack 9.62 ns setup, -0.80 ns hold
stale-row: caught, FAIL: 7.4 TXE#: document gives 7.20 and 0.80, computed 7.22 and 0.80
lost-term: caught, FAIL: section 7.4: no term 'register to output cell, every output'
slow-sdram: caught, FAIL: 7.2 read data at capture register: slack -0.30 ns setup, 2.20 ns hold
```

## Not Done

No place and route was run for this change, so the pack log does not yet
show the new USB registers in their I/O cells, and the USB rows rest on the
assumed figures. The tap delay of DELAYG is assumed. The interface slack
rests on the assumed figures of interface section 7.1 and on the routed pin
delays of one seed.
