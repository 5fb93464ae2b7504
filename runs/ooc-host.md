# ooc-host: host port and register files, out of context

The host port, the five remote register files, the usb-local registers and the
reset controller (harness `rtl/host/host_ooc.sv`) were synthesized with
`syn/synth.tcl` and placed and routed alone with nextpnr-ecp5 0.11
(`--out-of-context`, `--placer static`, clocks from `rtl/host/host_ooc.sdc`).
Each clock is constrained a third above its design frequency, as listed below.

| Clock | Design | Constraint |
|---|---|---|
| clk_usb | 60 MHz | 80 MHz |
| clk_sys, clk_tx, clk_rx, clk_sdram_phase | 125 MHz | 167 MHz |
| clk_core | 50 MHz | 67 MHz |
| clk_pix_l, clk_pix_r | 80 MHz | 107 MHz |

Command: `make ooc-host HOST_SEEDS="1 2 3 4"`.

## Result

All clocks meet their constraint on the four seeds. The figures are the
achieved Fmax in MHz from the nextpnr reports.

| Seed | clk_usb | clk_sys | clk_tx | clk_core | clk_pix_l | clk_pix_r | LUTs | FFs | EBR |
|---|---|---|---|---|---|---|---|---|---|
| 1 | 160.2 | 184.9 | 193.8 | 180.4 | 176.1 | 185.2 | 4,035 | 2,938 | 0 |
| 2 | 160.0 | 176.1 | 193.6 | 188.5 | 168.3 | 202.4 | 4,035 | 2,938 | 0 |
| 3 | 160.5 | 186.4 | 183.5 | 194.7 | 206.1 | 190.9 | 4,035 | 2,938 | 0 |
| 4 | 158.1 | 195.3 | 189.5 | 181.4 | 170.5 | 195.4 | 4,035 | 2,938 | 0 |

    unit=host freq=sdc seed=1 luts=4035 ffs=2938 ebr=0 dsp=0 fmax_mhz
    clk_core=180.4/66.6667 clk_pix_l=176.1/106.667 clk_pix_r=185.2/106.667 clk_rx=1418.4/166.667 clk_sdram_phase=1416.4/166.667 clk_sys=184.9/166.667 clk_tx=193.8/166.667 clk_usb=160.2/80 met

The least margin is on clk_sys (176.1 MHz on seed 2) and clk_tx
(183.5 MHz on seed 3).

## Register files pruned away

The first synthesis kept only 15 flops in each target domain. In `host_port`
the channel start used `address_dom` inside the generate block before the wire
was declared. read_slang created an undriven implicit net in the generate
scope, so no request could ever rise, and Verilator with `-Wall` reported
nothing. The declarations were moved above the generate block, and `lint-host`
now runs `check -assert` after read_slang, which fails on that file:

    Warning: Wire host_port.\g_channel[1].g_remote.address_dom is used but has no driver.
    ERROR: Found 1 problems in 'check -assert'.

## Read muxes at 167 MHz

The regs_sys read mux ran from the latched offset through five LUT levels to
the target's response register, and routing took most of the period.

    ERROR: Max frequency for clock 'clk_sys': 154.97 MHz (FAIL at 166.67 MHz)
    Info: 1.29 ns logic, 5.16 ns routing

The fix took four steps, each found by the next set of seeds.

1. Registering the counter banks' mux moved the failure to the other
   registers of regs_sys (162.4 MHz on seed 2).
2. Registering the first level of every mux and the error decode, selecting
   the value by the low offset bits only, fixed regs_sys on that seed, and the
   same change fixed regs_tx, whose full 10-bit offset decode had failed on
   seed 3 (160.5 MHz estimated before routing). An error response carries no
   value, so the low bits are enough. A first version used six bits in
   regs_sys, which made the reserved trace register at 0x1100 read as
   SCRATCH. test-host-port caught it, and the select now uses seven bits.
3. regs_sys still failed on seed 2 (156.1 MHz), with 2.2 ns of the path in
   the first route out of the target's offset flop, which also drives every
   write decode.
4. regs_sys now keeps a local copy of the offset for its read path.

`reg_target` waits for these stages (`READ_CYCLES` is 3 in regs_sys and 2 in
regs_tx). The register map and the handshake are unchanged. A remote read
through the host port takes 15 clk_usb cycles instead of 14.

## Area

The first complete netlist had 3,883 LUT4 and 628 CCU2C. Two changes reduced
it. Each channel kept its own copy of the offset and write data, which the
parser already holds for the whole access, so the channels now share them.
The counters had an asynchronous reset and a synchronous clear, which takes a
LUT per bit on ECP5. They now clear only synchronously, with the clear flop
held high during the domain reset, so the clear maps onto the flop's reset
input.

| Step | LUT4 | CCU2C | FFs | nextpnr LUTs | clk_sys |
|---|---|---|---|---|---|
| first netlist | 3,883 | 628 | 3,374 | 5,175 | 155.0 (fail) |
| shared bundled data | 3,693 | 628 | 2,784 | | |
| synchronous counter clear | 2,743 | 628 | 2,859 | | 145.8 (fail) |
| registered read mux, regs_sys counters | 2,660 | 613 | 2,891 | 4,100 | 188.7 |
| final read paths (four seeds) | 2,595 | 613 | 2,938 | 4,035 | 176.1 to 195.3 |

Most of the carry cells belong to the 34 counters of 32 bits that the
register map asks for. regs_sys alone accounts for about 40% of the total.

## Release 2.0

In `make full` on commit 5daa49c (release 2.0), which also carries the
reset controller in clk_osc and the I2C master's registered step, seed 1 of
`make ooc-host` met every clock, as listed below beside the same run on
commit 384c520. The sys register file of 5daa49c decodes its counter and
statistics ranges a cycle ahead.

| Commit | clk_usb | clk_sys | clk_tx | clk_rx | clk_core | clk_osc | LUTs | FFs | EBR |
|---|---|---|---|---|---|---|---|---|---|
| 384c520 | 88.6 | 189.9 | 211.0 | 222.8 | 162.6 | 283.1 | 6,048 | 4,367 | 1 |
| 5daa49c | 101.4 | 183.2 | 183.5 | 216.3 | 163.9 | 265.4 | 6,033 | 4,362 | 1 |

## Not met or not checked

- 4,035 LUTs for the host port and the register files exceed the estimate of
  3,500 LUTs for the host port, registers, I2C and trace, before the I2C master
  and the trace unit are built. The counters (34 of 32 bits, about 1,100 LUTs
  with their carry chains) are the largest part. A shared incrementer per
  domain would save about 300 LUTs and has not been tried.
- The paths between clock domains (synchronizer inputs and the bundled offset,
  data and read value) are not timed by this run. nextpnr reports only paths
  within one clock.
- The early netlists hit an assertion in the `&mfs` step of yosys-abc during
  the final LUT mapping (`Abc_LitIsCompl: Assertion 'Lit >= 0' failed`), and
  yosys used the mapping written just before that step. The final netlist maps
  without it. No netlist of this unit has been simulated.
