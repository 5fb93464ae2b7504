<!-- ======================================================================
     ooc-peripherals.md : trace, I2C, MDIO, receive path and block read alone
     ====================================================================== -->

# Peripheral Units Out of Context

Each new unit was synthesized with `syn/synth.tcl` and placed and routed
alone with nextpnr-ecp5 on the LFE5U-85F-8 (`make ooc`, static placer), with
every 125 MHz clock at 167 MHz and clk_core at 67 MHz, seeds side by side.
The RTL is that of commit 3bf9482. The targets are `ooc-trace`,
`ooc-periph`, `ooc-net`, `ooc-net-rx` and `ooc-host`.

## Result

Every unit meets its out-of-context target on every seed, except the output
bridge with the receive path on seed 1, where clk_tx reaches 165.6 MHz
against 167 MHz. The routed Fmax is listed in the following table, in MHz.

| Unit | LUT | FF | EBR | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|---|
| trace_unit, clk_sys | 2,070 | 1,127 | 2 | 181.8 | 184.5 | 181.0 | |
| trace_unit, clk_core | | | | 99.7 | 93.4 | 98.5 | |
| i2c_master | 500 | 184 | 0 | 186.5 | 189.9 | 198.8 | |
| mdio_master | 144 | 87 | 0 | 216.7 | 231.7 | 234.0 | |
| net_top with receive, clk_tx | 2,094 LUT4 | 2,521 | 5 | 165.6 FAIL | 169.1 | 170.3 | 171.4 |
| net_top with receive, clk_rx | | | | 197.9 | 173.6 | 176.0 | 195.1 |
| host_read, clk_sys | 745 | 405 | 1 | 185.6 | 190.5 | 186.1 | |
| regs_rx | 305 | 323 | 0 | 223.8 | 209.0 | | |

The clk_usb side of host_read reaches 106.1 to 114.0 MHz against the 80 MHz
that a third of margin on 60 MHz asks for (`make ooc` applies 167 MHz to
every clock, so its report says FAILED for clk_usb).

## Trace Writer

The first trace_unit reached 156.9 and 154.7 MHz on clk_sys on seeds 1 and
3. The slow path ran from the writer's word-take decision into the fill
logic of the burst stage (`write_stage`), 2 ns of logic and 4.5 ns of
routing. The word and its burst address now reach the stage from a register
with a skid entry, and the decision reads two registered flags (an event is
waiting, the burst is open). Only the latency to the burst stage changed, by
up to two cycles. The unit testbench and its seven mutants pass on the new
writer.

| Seed | clk_sys before | clk_sys after |
|---|---|---|
| 1 | 156.9 | 181.8 |
| 2 | 171.8 | 184.5 |
| 3 | 154.7 | 181.0 |

## Output Bridge With the Receive Path

The seed 1 miss is on the existing path from the packet buffer SRAM to its
first register (4.26 ns clock to output of the block RAM and 1.78 ns of
routing). The same flow without the receive path gives 172.9 MHz on seed 1,
so the added logic moved the placement of that register rather than adding
to the path. It is not fixed. In the whole design clk_tx has had 10 to 25
MHz of margin on every seed so far (runs/full-pnr.md).

## Not Checked

The clk_sys side of host_read and regs_rx was timed without the rest of the
host port. ooc-host with all register files was run once before the last
change of regs_sys and met every clock (clk_usb 85.8 against 80, clk_sys
170.0, clk_rx 224.3 MHz on seed 1); it was not repeated.

## Changes After the Whole-Design Runs

Runs 9 and 10 of the run record Whole Design on the LFE5U-85F named the
paths below. Each was changed at its cause and timed alone again at 167 MHz
(107 MHz for the pixel clocks), seeds side by side. The figures are listed
in the following table, in MHz, before and after.

| Unit, clock | Path in the whole design | Change | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|
| net_top, clk_tx (ooc-net) | MAC header word select, a priority chain of 18 words | AND-OR select, registered checksum addend | 161.7 to 172.0 | 160.5 to 167.7 | 164.4 to 159.9 | 168.0 to 169.1 |
| net_top, clk_tx (ooc-net) | framer entry decode into every entry enable | registered queue-fill, segment-end and row compares | 172.0 to 170.2 | 167.7 to 174.6 | 159.9 to 171.0 | 169.1 to 170.4 |
| host_read, clk_sys | FIFO credit to the SDRAM request | registered request decision and count compares | 149.1 to 178.6 | 130.8 to 167.9 | 145.1 to 183.9 | |
| regs_sys, clk_sys | read select, a 24-way case mux | select decoded a stage earlier | 156.5 to 204.0 | 177.9 to 195.8 | 171.0 to 207.1 | |
| sdram_ctrl, clk_sys | round robin from the request to the grant registers | mask-based arbiter | 208.0 to 222.3 | 195.0 to 206.3 | 188.1 to 218.4 | |
| input_bridge, clk_pix_l | pad registers at the left edge to the capture logic | capture input register stage | 146.7 to 163.4 | 160.8 to 164.0 | 173.1 to 167.9 | 157.5 to 156.8 |
| input_bridge, clk_pix_r | the same | the same | 155.4 to 161.1 | 166.7 to 154.3 | 154.2 to 143.3 | 159.5 to 165.4 |

The generic `make ooc UNIT=net_top FREQ=167`, which times every clock of the
unit at 167 MHz, reaches 166.6 MHz on clk_tx on seed 3 after both changes
(the push decision of the framer, 7 LUTs); ooc-net, which times clk_core at
its own 67 MHz, meets on all four seeds. The last change, the registered
request vector of the SDRAM controller, was not timed alone; it removes the
client logic from the arbitration cycle and is measured in run 11.

## net_top With Every Clock at 167 MHz, Commit 360f88b

The generic run was repeated on commit 360f88b, which holds the fixes of
commit 1764508, with `make ooc UNIT=net_top FREQ=167 SEED=n` for seeds 1 to
4 side by side. Every clock meets on every seed, clk_core included at 167
MHz. The unit takes 2,214 LUTs, 2,653 flip-flops and 5 EBR. The routed Fmax
is listed in the following table, in MHz.

| Clock | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| clk_tx | 178.3 | 192.0 | 194.3 | 192.3 |
| clk_rx | 226.8 | 223.4 | 225.1 | 215.2 |
| clk_sys | 279.0 | 261.9 | 280.8 | 245.3 |
| clk_core | 242.8 | 255.2 | 248.0 | 233.3 |

The clk_tx figure of seed 3 rose from 166.6 MHz to 194.3 MHz.

## I2C Master Phase Decision

Runs 19 and 20 of the run record Whole Design on the LFE5U-85F name the I2C
master's phase decision as the worst clk_sys path on most seeds, 10 or 11
LUTs into its state and SCL drive registers (7.0 to 8.1 ns against 8.0 ns).
The path ends at a flip-flop named after i2c_cmd_start of the register
file, but the source attribute of that flip-flop is the sequencer of
`i2c_master`. yosys named it after a net next to it, because the master's
launch_start register takes i2c_cmd_start as its data. The command
registers of `regs_sys` are 4 LUTs deep, and the register file was not
changed.

At the last cycle of a high phase the decision read the kind of phase, the
bit and pulse counts, the command flags, the LOST check and the sampled SDA
level, and its result then passed through the priority of the state, SCL
and status updates. The next state and SCL drive depended on 25 and 26
register bits. The step at the end of a high phase is now registered in
the cycle before the last, once for either level of SDA, and the last
cycle picks it by the sampled level. The LOST check of the other cycles
reads a registered copy of `checked`, which takes its next value a cycle
early at the two points where it changes inside a high phase (the master
pulling SDA in the middle of a START, and a bus clear turning into a
START). The next state and SCL drive now depend on 17 and 18 register
bits. SCL, SDA and every status output are unchanged cycle for cycle.

The depth was counted on the mapped netlists as the longest chain of LUT4
cells between flip-flops, carry cells not counted. The whole design was
synthesized with `syn/synth.tcl` as in `make synth-top`, and the unit alone
with `make ooc-periph`. The figures are listed in the following table.

| Measure | Before | After |
|---|---|---|
| LUT levels into flip-flops of `i2c_master`, whole design | 10 | 7 |
| Flip-flop inputs of `i2c_master` at 8 levels or more, whole design | 10 | 0 |
| LUT levels into flip-flops of `i2c_master`, out of context | 6 | 6 |
| LUT levels into the I2C command registers of `regs_sys`, whole design | 4 | 4 |
| LUTs and flip-flops of `i2c_master`, out of context | 492, 186 | 498, 197 |

`make ooc-periph` times the unit at 167 MHz on seeds 1 to 3. The routed
Fmax of `i2c_master` and the LUTs on its critical path are listed in the
following table. `mdio_master` is unchanged at 216.7, 231.7 and 234.0 MHz.

| Seed | Fmax before | Fmax after | LUTs before | LUTs after |
|---|---|---|---|---|
| 1 | 198.6 | 197.9 | 6 | 6 |
| 2 | 174.8 | 221.4 | 6 | 5 |
| 3 | 193.9 | 205.6 | 6 | 5 |

```
Info: Max frequency for clock 'clk': 174.79 MHz (PASS at 167.00 MHz)   seed 2, before
Info: Max frequency for clock 'clk': 221.43 MHz (PASS at 167.00 MHz)   seed 2, after
```

`make lint-periph`, `make test-periph-i2c` (23 cases, output identical to
that of the previous RTL), the five I2C mutants of `make test-periph-mutants`
and the top-level scenarios i2c, i2c_errors and register_map pass without
change. A lockstep comparison with the previous RTL, outside the
repository, ran random commands, I2C_TIMING values from 0 to 40, SDA
faults, clock stretching and resets for 8 seeds of 25 million cycles each
and found no difference at any output. It flagged each of three faults
planted in the new registers.

The whole design was synthesized only, not placed and routed, so the
routed depth and slack on clk_sys remain for the next whole-design run. The
read error flag of `regs_sys` (read_bad, decoded from the read offset) is 8
to 9 LUTs deep in the whole design. It carries no I2C signal and was left
alone.
