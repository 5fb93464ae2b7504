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
