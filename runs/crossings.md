<!-- ======================================================================
     crossings.md : clock crossings of the routed whole design
     ====================================================================== -->

# Clock Crossings of the Routed Design

`make check-crossings` runs `scripts/check_crossings.py` on the synthesized
netlist of `hussar_fpga_top` and on the nextpnr report of one seed. It finds
every path from a register, a block RAM port or a distributed RAM write port
in one clock domain to one in another, follows each clock pin back to the
PLL output or the input pin that drives it, and classifies the path by the
crossing block of `rtl/common` that it enters. Periods come from the
FREQUENCY lines of `fpga/hussar.lpf`. The routed arrival at each capture pin
is the worst arrival that the report's detailed net timing gives for it,
clock-to-output, logic and routing included.

The latest run checked is run 30 of the run record Whole Design on the
LFE5U-85F (`make full` on commit 759707a, release 3.0, N = 70), with 117
crossings between 35 pairs of clocks and no failure on any of its four
seeds. Its reset synchronizer arrivals were 0.66 to 1.65 ns against one
destination period (8.00 ns and more), and run 29, on the same netlist,
gave the same figures. The count is one lower than the 118 of runs 23 and
27. Run 25 of the same record shows one such change, which came from the
name that synthesis gave one flip-flop of the replay reader's line request
and moved its bit into another group. The lists of runs 27 and 30 were not
compared, because that of run 27 was not kept.

Run 23 (`make full` on commit 5daa49c, release 2.0) had 118 crossings and
no failure on its four seeds. Its reset synchronizer arrivals were 0.84 to 1.85 ns, the host reset
bits into clk_osc 0.94 to 1.02 ns and the ARP request bundle 1.53 to 1.66
ns. Run 22 (commit 384c520) gave the same count, also with no failure. The
count fell from 125 because each domain's reset synchronizer now has one
source, a request register of the reset controller in the oscillator
domain, where it had a gate of the power-on counter, the PLL lock, the
board pin and the host's reset register before. The floorplan script moves
each request register beside its synchronizer before routing, and the
reset synchronizer arrivals were 0.66 to 1.16 ns on run 22 and 0.67 to
1.37 ns on run 21, against one destination period (8.00 ns and more). The
new crossings are the host reset bits from clk_usb into clk_osc (a level
synchronizer with a bound of 40 ns, 0.97 to 1.14 ns routed on run 22) and
the nine reset synchronizers. The ARP request bundle (80 bits) arrived in
1.38 to 1.57 ns on run 22.

Before that change, runs 17 to 20 (commits fec5f5f and 1f3ceb3) each
failed on one seed, and every failure was the asynchronous reset input of
a `cdc_reset_sync`: the clk_sys synchronizer at 8.09, 8.46 and 8.23 ns and
those of clk_sdram_phase, clk_tx and clk_rx at 8.24 to 8.43 ns, against the
8.00 ns bound. Run 16 (360f88b, N = 70) passed on all four seeds. Run 14
(release 1.0, commit 7bd8078) had no failure on seeds 1, 3 and 4, and run
15 repeated it, with 0.04 ns to spare at the clk_sdram_phase reset
synchronizer of seed 1. The ARP request
bundle, captured in flops on its event since commit baa3876, is checked as
an 80-bit bundle from rgmii_rxc to clk_tx behind the request synchronizer
of its pulse crossing, with a worst arrival of 1.79 ns against the 8.00 ns
bound on seed 1 of run 14. Runs 11 (baa3876) and 12 (the netlist of run 11 with the
floorplan) gave 125 crossings between 35 pairs and no failure on all four
seeds each. Run 10 (5839274) had 124 crossings and failed one, the ARP
bundle written straight into distributed RAM, whose input leg nextpnr does
not report. `make full-pnr-check` runs the check on every routed seed after
place and route. The sections below describe run 6 (commit 2378563), on
which the rules were first applied to every crossing, and the first
version of this record, on run 2, under Earlier Runs.

## Rules Applied

| Kind         | Capture point                                                      | Bound                    |
|--------------|--------------------------------------------------------------------|--------------------------|
| reset sync   | asynchronous reset of a `cdc_reset_sync` flop                       | destination period       |
| level sync   | first flop of a `cdc_bit_sync`, fed by a flop, a buffer or an inverter | destination period    |
| pulse        | a `cdc_bit_sync` inside `cdc_pulse`, fed by its request or acknowledge | destination period    |
| gray pointer | a multi-bit `cdc_bit_sync` fed by the pointer of a `cdc_fifo`       | destination period, and the spread between the bits below the faster of the two periods |
| bundled      | a register enabled, within four register stages, by a `cdc_bit_sync` that carries a level from the same source clock | destination period |
| fifo memory  | a RAM whose write and read addresses come from `cdc_fifo` pointers  | none, the pointers carry it |
| memory read  | a RAM read under a level synchronized from its writing clock        | none, the level carries it |
| unknown      | anything else                                                      | fails the check          |

The destination period is the bound of section 2.4 of the specification. The
pointer spread is held to the faster clock, because a pointer can move once
per source cycle. The waiver list in the script is empty, because no crossing
needed one.

## Result

With the trace, I2C, MDIO, receive and block-read units (run 10 of the
whole-design record, commit 5839274, checked with the script of commit
baa3876 on seeds 1 and 3) the check finds 124 crossings between 35 pairs of
clocks and fails one. The new crossings are the trace FIFO and the
underrun and abort events between clk_core and clk_sys, the block read's
request bundle, credit count and word FIFO between clk_usb and clk_sys, the
ARP request between clk_rx and clk_tx, the quasi-static own addresses from
clk_tx into clk_rx, the RXC presence and link status, and the register
channel of clk_rx. The failing crossing is the ARP request bundle, which
was written straight into distributed RAM in clk_tx. nextpnr reports no
routed arrival for the input leg of that RAM, so the bound cannot be
checked, and the check says so rather than passing it. Commit baa3876
captures the bundle in flops on its event, and the script now counts a RAM
write enable as the capture enable. The whole-design run on that commit
had not finished when this record was written.

```
check_crossings:   17 reset sync
check_crossings:   56 level sync
check_crossings:    8 pulse
check_crossings:   10 gray pointer
check_crossings:   27 bundled
check_crossings:    5 fifo memory
check_crossings:    1 memory read
check_crossings: FAIL u_subsystem.u_net.u_arp_queue.entry (rgmii_rxc to clk_tx): no routed arrival in the report for u_subsystem.u_net.u_arp_queue.entry.0.0.DI0, ...
check_crossings: 124 crossings between 35 pairs of clocks, 1 failures
```

Every seed of run 6 has 92 crossings between 33 pairs of clocks, no unknown
one and none over its bound. The phase hold of the SDRAM controller adds the
pair clk_sdram_phase to clk_sys (one level synchronizer) to the pairs of run
2. The tightest crossing on each seed is listed below.

| Seed | Crossing | Routed | Bound | Margin |
|---|---|---|---|---|
| 1 | replay line request, clk_core to clk_sys (`replay_reader.sv:97`), bundled | 5.68* ns | 8.00 ns | 2.32 ns |
| 2 | the same | 5.11* ns | 8.00 ns | 2.89 ns |
| 3 | reset synchronizer of clk_rx | 5.38* ns | 8.00 ns | 2.62 ns |
| 4 | replay line request | 5.95* ns | 8.00 ns | 2.05 ns |

```
check_crossings:   16 reset sync
check_crossings:   43 level sync
check_crossings:    2 pulse
check_crossings:    6 gray pointer
check_crossings:   21 bundled
check_crossings:    3 fifo memory
check_crossings:    1 memory read
check_crossings: 92 crossings between 33 pairs of clocks, 0 failures
```

## Earlier Runs

Run 2, with the revised bridge before the final changes, had 92 crossings
between 32 pairs of clocks and no unknown one on each of its four seeds.

```
check_crossings:   16 reset sync
check_crossings:   42 level sync
check_crossings:    2 pulse
check_crossings:    6 gray pointer
check_crossings:   22 bundled
check_crossings:    3 fifo memory
check_crossings:    1 memory read
check_crossings: 92 crossings between 32 pairs of clocks, 0 failures
```

The worst routed arrival of each timed kind against its bound is listed
below for the four seeds. A figure with an asterisk is the worst arrival at
the capture pin over every clock that reaches it, because nextpnr names the
launching clock of the first sink of a net only. It bounds the crossing from
above.

| Kind         | Seed 1        | Seed 2        | Seed 3        | Seed 4        | Bound   |
|--------------|---------------|---------------|---------------|---------------|---------|
| reset sync   | 4.82* ns      | 4.40* ns      | 5.11* ns      | 6.09* ns      | 8.00 ns |
| level sync   | 1.33 ns       | 1.40 ns       | 1.47 ns       | 1.19 ns       | 8.00 ns |
| pulse        | 0.91 ns       | 0.94 ns       | 1.11 ns       | 1.23 ns       | 8.00 ns |
| gray pointer | 1.20 ns       | 1.15 ns       | 1.20 ns       | 1.32 ns       | 8.00 ns |
| pointer skew | 0.50 ns       | 0.68 ns       | 0.65 ns       | 0.46 ns       | 8.00 ns |
| bundled      | 6.57* ns      | 6.44* ns      | 6.23* ns      | 6.87* ns      | 8.00 ns |

Every bound in the table is 8.00 ns, because the worst case of each kind
enters a 125 MHz domain. The tightest crossing is the bundled replay line
request from clk_core into clk_sys (`replay_reader.sv:96`, qualified by
`u_bridge.u_reader.u_ack_sync`), 1.13 to 1.77 ns inside its bound.

The crossings per pair of clocks of seed 1 of run 2 are listed below. The reset
synchronizers take the power-on counter of the oscillator domain and the
SYS_RESET bits of clk_usb, and the level synchronizers into clk_usb include
the reset status of every domain.

| From            | To              | Crossings                                               |
|-----------------|-----------------|---------------------------------------------------------|
| clk_core        | clk_sys         | 1 level sync, 4 bundled (replay line request)           |
| clk_core        | clk_tx          | 2 level sync, 1 gray pointer, 1 fifo memory (output FIFO) |
| clk_core        | clk_usb         | 2 level sync, 2 bundled (register response)             |
| clk_sdram_phase | clk_usb         | 1 level sync (reset status)                             |
| clk_sys         | clk_core        | 1 level sync, 2 bundled, 1 memory read (replay line buffer) |
| clk_sys         | clk_tx          | 1 pulse, 1 bundled (status event)                       |
| clk_sys         | clk_pix_l/_r    | 2 level sync, 1 gray pointer each                       |
| clk_sys         | clk_usb         | 2 level sync, 2 bundled                                 |
| clk_tx          | clk_core        | 1 level sync, 1 gray pointer                            |
| clk_tx          | clk_sys         | 1 pulse                                                 |
| clk_tx          | clk_usb         | 2 level sync, 2 bundled                                 |
| oscillator      | every domain    | 1 reset sync each, 2 into clk_usb                       |
| clk_rx          | clk_usb         | 1 level sync (reset status)                             |
| clk_pix_l/_r    | clk_sys         | 3 level sync, 1 gray pointer, 1 fifo memory each (capture FIFO, watchdog) |
| clk_pix_l/_r    | clk_usb         | 2 level sync, 2 bundled each                            |
| clk_usb         | clk_core, clk_sys, clk_tx, clk_pix_l/_r | 1 reset sync, 3 level sync, 1 bundled each (register request) |
| clk_usb         | clk_sdram_phase, clk_rx | 1 reset sync each                               |

The LPF names the clocks that arrive on pins by their ports (usb_clkout,
rgmii_rxc, sensor_l_pclk, sensor_r_pclk, osc_clk), and the table in
`build/signoff/crossings.txt` keeps those names.

The check was first run on the place-and-route output of the run recorded in
Whole Design on the LFE5U-85F (seed 1, before the input bridge changes). It
found the same 92 crossings and no unknown one. That run misses clk_sys, and
its tightest crossing was the same replay line request, 6.31* ns against
8.00 ns.

## How the Check Was Seen to Fail

`make test-crossings-bad` runs the check on hand-made netlists and reports in
`tests/cases/crossings`. The good case passes, and each bad case fails with
its own message.

```
bundled: passed, check_crossings: 2 crossings between 1 pairs of clocks, 0 failures
unsynced: caught, 2 failures
long: caught, 2 failures
skew: caught, 2 failures
no-section: caught, 1 failures
bad-lpf: caught, 5 failures
```

On the full netlist of the earlier run, the source of the request
synchronizer of the core register target was renamed in memory so that it no
longer counted as a `cdc_bit_sync`. The check then failed with

```
unknown crossing u_subsystem.u_regs_core.u_target.u_req_sync.chain (usb_clkout to clk_core): no level synchronized from usb_clkout enables the capture register
```

and checking the new netlist against the report of the earlier run failed
with 13 crossings that had no routed arrival, so a report from another
netlist cannot pass. A report older than its netlist is refused outright.

## Not Checked

The classification is structural. It shows that a bundled register is
enabled by a level synchronized from the same source clock, not that the
data is held stable from one cycle before that level changes, which the
protocol testbenches and the model of section 2.8 cover. The clock tree
insertion delay is not in the nextpnr figures. A reset synchronizer is held
to the destination period although only its release matters, and it is the
kind that fails in runs 17 to 20. `make full`
runs check-crossings beside full-pnr, so it reads the previous place and
route unless full-pnr has finished first. It is run after full-pnr, or by
hand with `make check-crossings SEED=n`, and `CROSSINGS_RUN` points it at
another build folder.
