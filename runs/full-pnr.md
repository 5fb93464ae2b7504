<!-- ======================================================================
     full-pnr.md : whole design, placement and routing on the device
     ====================================================================== -->

# Whole Design on the LFE5U-85F

`hussar_fpga_top` was synthesized with `syn/synth.tcl`, packed with the
constraints of `fpga/hussar.lpf`, and placed and routed with nextpnr-ecp5
0.11 on the LFE5U-85F-8 in CABGA381 (`make full-pnr`, static placer, seed 1).
Every clock has its FREQUENCY line and every port its ball and I/O type, so
no allow-fail or allow-unconstrained option was used. The bitstream packs
with ecppack (533 KB compressed).

## Design State

The input bridge (`input_bridge`: capture, frame writer, slot table, replay
and trigger generator) was not in the tree, so the subsystem holds its
outputs idle. The core then receives no replay stream, and synthesis removes
most of it, because its memories are never written and much of its state
never leaves reset. The trace unit, the I2C and MDIO masters and the RGMII
receive path are not built either. The figures below therefore describe the
SDRAM controller, host port, register files, output bridge and the part of
the core that survives, not the full design, and the run must be repeated
when the bridge lands.

## Result

Every clock meets its constraint after routing, and nextpnr reports no hold
violation. The routed Fmax of each clock is listed below.

| Clock            | Constraint | Routed Fmax | Slowest path                                        |
|------------------|------------|-------------|-----------------------------------------------------|
| clk_sys          | 125 MHz    | 167.0 MHz   | sys reset release to the SDRAM address registers    |
| clk_sdram_phase  | 125 MHz    | 1270.7 MHz  | reset synchronizer only                             |
| clk_core         | 50 MHz     | 139.4 MHz   | median merge of the full right-reference matcher    |
| clk_tx           | 125 MHz    | 157.0 MHz   | MAC header word select                              |
| clk_rx           | 125 MHz    | 1416.4 MHz  | reset synchronizer only                             |
| clk_usb          | 60 MHz     | 168.8 MHz   | host port body counter to the bridge transmit byte  |
| clk_pix_l        | 80 MHz     | 182.5 MHz   | pixel register file, sticky write to read data      |
| clk_pix_r        | 80 MHz     | 182.8 MHz   | pixel register file, sticky write to read data      |
| oscillator       | 25 MHz     | 349.4 MHz   | power-on counter                                    |

```
Info: Max frequency for clock                     '$glbnet$clk_sys': 167.00 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock                    '$glbnet$clk_core': 139.43 MHz (PASS at 50.00 MHz)
Info: Max frequency for clock                      '$glbnet$clk_tx': 156.96 MHz (PASS at 125.00 MHz)
Info: 0.86 ns logic, 5.13 ns routing        (clk_sys)
Info: 2.82 ns logic, 4.36 ns routing        (clk_core)
```

The placement estimate put clk_sys at 110.6 MHz before routing, and routing
recovered it. The slowest clk_sys path is the fanout of the released sys
reset, which is routing and not logic.

The utilisation is listed below.

| Resource      | Used   | Device | Share |
|---------------|--------|--------|-------|
| TRELLIS_COMB  | 15,362 | 83,640 | 18%   |
| TRELLIS_FF    | 10,703 | 83,640 | 12%   |
| DP16KD        | 11     | 208    | 5%    |
| TRELLIS_IO    | 115    | 365    | 31%   |
| DCCA          | 9      | 56     | 16%   |
| EHXPLLL       | 1      | 4      | 25%   |
| IOLOGIC       | 12     | 365    |       |

The 12 IOLOGIC cells are the seven ODDRX1F (SDRAM clock, TXC, TX_CTL,
TXD) and the five IDDRX1F of the receive pins. The placement is shown in
`full-pnr-placement.png`, one dot per occupied logic cell.

## Not Checked

Only seed 1 was run. Pin timing is not analysed by nextpnr, so the SDRAM,
RGMII and USB interfaces rest on the derivations of section 1 of the
interface document, and the receive DELAYG value is not derived. The
crossings appear in the log as max delays between clocks (the largest
between two subsystem clocks is 3.9 ns, clk_sys to clk_usb) and have not yet
been compared with the bounds of the crossing list.
