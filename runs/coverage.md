<!-- ======================================================================
     coverage.md : line and toggle coverage of the top-level testbench
     ====================================================================== -->

# coverage: line and toggle coverage of the top-level testbench

`make tbtop-coverage` builds `tb_top` at the short frame size with Verilator
5.046 and `--coverage-line --coverage-toggle --coverage-max-width 1024`, runs
every scenario of `TBTOP_SCENARIOS` in `mk/tbtop.mk` on it with three jobs,
merges the data with `verilator_coverage` and reports per unit folder of
`rtl/` with `tests/top/coverage.py`. A control file written into the build
folder turns coverage off for `tests/`, `rtl/cells` and the generated macro
models, so only the RTL of the units is instrumented.

The run recorded here was made on commit 13b05ad with uncommitted changes to
31 files under `rtl/` and `tests/top` in the working tree. It ran 35
scenarios, and every one passed.

## 1 Measurement

A source line is covered when a statement block or a branch arm that holds
it was reached in any instance and any scenario. Every unit (bridge, common,
core, host, net, sdram, trace and top) must reach 90% on its own. The target
fails on a unit below that, on a unit without data, on a scenario that does
not pass, on a scenario that leaves no data and on a data line that it cannot
parse. `rtl/top` holds only continuous assignments and instances, where
Verilator places no line points, so for this unit the check requires toggle
data instead of a line figure.

A bit counts as toggled when it made a 0->1 and a 1->0 transition after time
zero. A signal that takes the value 1 at time zero, such as a constant or an
initialized input of the testbench, counts a 0->1 in the first evaluation.
Each scenario is therefore run a second time with `+limit_us=0`, which stops
it at time zero, and those counts are subtracted. The top-level ports are
those of `hussar_subsystem`. The registers are the variables that an
`always_ff` writes, as found in the elaborated design, which
`verilator --json-only -fno-dfg` writes for `hussar_subsystem` with the
same parameters. Output ports driven by a flop are included, and variables
local to a block are left out. The tree is made together with the build, and
the report fails on a toggle point whose signal the tree does not declare at
that place, which catches sources edited between the two. Instances of one
generate loop share a toggle point per bit (Verilator names them
`g_eye[*]`), so such a bit counts as toggled when any of the instances
toggled it.

The report writes the following files into `$(BUILD)/tbtop/coverage`.

| File | Contents |
|---|---|
| `summary.txt` | the tables of sections 2 and 4 |
| `missed.txt` | every line not reached, one `file:line` a line |
| `missed_host.txt` | the lines of `rtl/host` not reached, with their source text |
| `ports.txt` | every port bit of `hussar_subsystem` with its 0->1 and 1->0 counts |
| `registers_quiet.txt` | every register bit not toggled both ways, by instance |
| `annotated/` | the sources annotated by `verilator_coverage` |

## 2 Line Coverage

The line figures of the run are listed in the following table.

| Unit | Lines | Covered | Percent | Result |
|---|---|---|---|---|
| rtl/bridge | 854 | 838 | 98.1% | pass |
| rtl/common | 125 | 122 | 97.6% | pass |
| rtl/core | 872 | 866 | 99.3% | pass |
| rtl/host | 1,114 | 1,098 | 98.6% | pass |
| rtl/net | 628 | 617 | 98.2% | pass |
| rtl/sdram | 217 | 212 | 97.7% | pass |
| rtl/trace | 367 | 364 | 99.2% | pass |
| rtl/top | 0 | 0 | | no statement blocks, toggle data present |
| total | 4,177 | 4,117 | 98.6% | |

The figures of section 7 of the run record tbtop: subsystem testbench
against the model, on commit 0192c47 with 29 scenarios, compare with this
run as follows.

| Run | Lines | Covered | Percent | rtl/host |
|---|---|---|---|---|
| 0192c47, 29 scenarios | 3,993 | 3,845 | 96.3% | 90.3% |
| 13b05ad and changes, 35 scenarios | 4,177 | 4,117 | 98.6% | 98.6% |

The host unit gains 66 lines that only the block-read end, register map and
I2C error scenarios reach. Toggle coverage and the control file leave the
line figures unchanged. A line-only build and a line and toggle build made
minutes apart gave the same count in every unit (3,863 of 4,011 lines, with
the 29 scenarios that both binaries held).

## 3 Lines Not Reached in rtl/host

The 16 lines of `rtl/host` that no scenario reaches are the following.

| File | Lines | Code |
|---|---|---|
| host_bridge.sv | 165 | default arm of the mode decode |
| host_port.sv | 373 | default arm of the port state machine |
| host_read.sv | 277, 458 | default arms of the USB-side and clk_sys-side state machines |
| reg_channel.sv | 118-121 | IN_RESET answer when the target enters reset while an access waits |
| reg_channel.sv | 163 | default arm of the channel state machine |
| reg_target.sv | 150-152 | request held stable in T_BLOCK, taken as the held tag |
| reg_target.sv | 183-185 | acknowledged access left for a new tag without a withdrawn request |
| reg_target.sv | 189 | default arm of the target state machine |

No default arm can be reached, because the state registers only ever hold
listed states. The other three groups need a target reset or a requester
that changes its tag at a moment that no scenario produces.

## 4 Toggle Coverage

Toggle coverage has no threshold. Of the 174 port bits of
`hussar_subsystem`, 172 toggled both ways. The interfaces are summarized in
the following table.

| Interface | Bits | Both ways |
|---|---|---|
| clocks, por_n, pll_lock, board_rst_n | 11 | 10 |
| pixel inputs and triggers | 22 | 22 |
| I2C | 4 | 4 |
| SDRAM | 89 | 88 |
| RGMII transmit and receive | 20 | 20 |
| MDIO and PHY reset | 5 | 5 |
| USB FIFO | 22 | 22 |
| status | 1 | 1 |
| total | 174 | 172 |

The two port bits that never toggle are listed below with their reason.

| Port | Direction | Reason |
|---|---|---|
| board_rst_n | input | `tb_top` holds it at 1, and no scenario asserts the board reset |
| sdram_cke | output | `sdram_ctrl` ties CKE to 1, because the controller has no power-down or self-refresh |

The least active bits that did toggle both ways are `sdram_a[11]` and
`sdram_a[12]`, once each way in the whole run.

The share of register bits that toggled both ways is given per unit in the
following table. Every register of the units had toggle points at the width
limit of 1024 bits.

| Unit | Register bits | Both ways | Percent |
|---|---|---|---|
| rtl/bridge | 1,809 | 1,627 | 89.9% |
| rtl/common | 425 | 306 | 72.0% |
| rtl/core | 15,097 | 13,662 | 90.5% |
| rtl/host | 3,329 | 1,689 | 50.7% |
| rtl/net | 2,899 | 1,351 | 46.6% |
| rtl/sdram | 409 | 337 | 82.4% |
| rtl/trace | 1,084 | 607 | 56.0% |
| rtl/top | 0 | 0 | no registers |
| total | 25,052 | 19,579 | 78.2% |

Most quiet bits are the upper bits of counters and time stamps, which the
short runs never reach, and fields that keep one value for the whole run.
Examples are the 32-bit event counters of `reg_counters`, the time stamps
and the start and end addresses of the trace writer, the own MAC and IP
addresses in the transmit path, the ARP queue entries and the status packet
payload.

## 5 Run Time

The toggle points cost time in every scenario, so four scenarios were run
with the line-only build and the line and toggle build side by side, on the
same load. Their simulation times are listed in the following table.

| Scenario | Line only | Line and toggle | Ratio |
|---|---|---|---|
| stalls | 23.6 s | 43.6 s | 1.85 |
| mdio | 20.3 s | 34.6 s | 1.70 |
| trace_rearm | 56.7 s | 103.8 s | 1.83 |
| main | 42.7 s | 60.5 s | 1.42 |

The builds and whole runs took the times of the following table, each with
three jobs on the shared machine. The load differed between the two runs,
so the ratio of the side-by-side runs is the better measure.

| Build | Build time | 35 scenarios | Load average |
|---|---|---|---|
| `--coverage-line`, as before | 6 min 10 s | 9 min 28 s | 4 to 6 |
| line and toggle, control file, time-zero runs | 7 min 53 s | 20 min 0 s | 8 to 10 |

The toggle points stay in the one build and in every scenario, because the
whole target takes 29 min, within the one-hour limit of the suite runner.
The time-zero runs take about 2.5 s each. Each data file holds about 20 MB,
and the build folder of one run about 1.7 GB.

## 6 Self-Test of the Check

`make tbtop-coverage-bad`, which is part of CI, writes made-up data files
into `$(BUILD)/tbtop/coverage-bad` and runs the report on each. Every unit
gets ten line points with nine reached, and `rtl/top` one toggled bit. The
good set must pass and each bad set must fail with its own message. It takes
about 3 s and gave the following output.

    good: exit 0 as expected, PASS
    low: exit 1 as expected, FAIL: rtl/host: line coverage 80.0% is below 90%
    missing: exit 1 as expected, FAIL: rtl/trace: no coverage data
    no-top: exit 1 as expected, FAIL: rtl/top: no coverage data
    garbled: exit 1 as expected, FAIL: coverage data not parsed at .../garbled/merged.dat:74

The self-test was seen to fail on a report with the threshold compare
removed (`low: exit 1` became `low: exit 0, not as expected`) and with
`PYTHON=true`, where every case was reported as not as expected. The check
against the design tree was seen to fail on a tree made with the DFG pass on
(129 points on wires that the pass had removed) and on a tree made after two
files had been edited (1,078 points, all in those two files).

## 7 Quiet Register Bits of host, net and trace

The listing of the `make full` run on 360f88b (run 15) gives the register
figures of the following table for the three units with the lowest share.

| Unit | Register bits | Both ways | Percent | Quiet |
|---|---|---|---|---|
| rtl/host | 3,330 | 1,690 | 50.8% | 1,640 |
| rtl/net | 2,900 | 1,352 | 46.6% | 1,548 |
| rtl/trace | 1,084 | 607 | 56.0% | 477 |

Each quiet bit of `registers_quiet.txt` was assigned to one cause by its
register and bit number, with the RTL as the reference. Six scenarios were
added for the causes that carry function and that a short run can reach.
The other causes stay, for the reason given in the last column. A counter
bit k toggles both ways only after 2^(k+1) events, or 2^k events and a
clear, so the upper bits of every 32-bit counter stay quiet in runs of at
most 60 trigger periods.

The quiet bits of `rtl/host` are grouped in the following table.

| Group | Bits | Cause | Driven by, or why it stays quiet |
|---|---|---|---|
| network addresses of clk_tx | 192 | MAC, IP, UDP ports and destination kept their reset values | net_addresses |
| configuration of clk_sys and clk_core | 172 | TRIGGER_PERIOD, LATENCY_LIMIT, TRIGGER_PRESET, I2C_TIMING, I2C_TIMEOUT, MDIO_DATA, the MDIO command fields, TRACE_TRIGGER, TRACE_POST_COUNT, THRESHOLDS, the trace window, TRACE_DECIMATION and TRACE_FRAME kept one or two values | register_fields, and trace_addresses for the window |
| scratch registers and the rx read data | 47 | the bus tests wrote a few values only | register_fields |
| I2C timing loads | 31 | the loads follow I2C_TIMING, which kept its two standard settings | register_fields |
| DROPS_L, _R bits 1 to 5, UNTAGGED_L, _R bits 0 to 5, untagged event register | 23 | UNTAGGED never counted and DROPS reached 1 | status_drops, status_untagged |
| STICKY.DROP and STICKY.UNTAGGED of clk_sys | 4 | never both set and cleared | status_drops, status_untagged |
| ARP_REPLIES bit 3, ARP_DROPS bits 0 and 1 | 3 | at most 8 replies and 1 drop in a scenario | arp_queue |
| TRACE_CONTROL.FORCE | 1 | no capture was forced | trace_addresses |
| other counter bits | 1,020 | event counters of every register file, the SDRAM statistics, TRACE_WORDS, SDRAM_WAIT_MAX and the counter read registers | stays quiet, each bit k needs 2^k events |
| bits above a clamp | 19 | LATENCY_LIMIT bits 21 to 31 (clamp 1,950,000), TRACE_POST_COUNT bits 16 to 23 (clamp 65,504 in the short ring) | constant |
| I2C bus phase counters | 43 | the SCL hold count above 8,191 cycles and phase counts above the standard timings | stays quiet, needs a slave that holds SCL for over 65 us or a non-standard bus timing |
| host port and block read fields | 63 | status codes above 7, command bytes above 127, timeout and refusal events of domains that never timed out or have no registers, and the low four and top two bits of block read addresses and word counts | stays quiet, the codes are constant and every block read of the scenarios covers whole 16-word blocks from a 16-word boundary |
| sticky flags of error paths | 15 | HOST_STICKY per domain, pix OVERRUN and BAD_FRAME, core TRACE_OVERFLOW and tx OVERRUN never both set and cleared | stays quiet, each needs its fault and a clear afterwards |
| register target and read select | 7 | a requester that changes its tag while a request is held (section 3), and the read select of SDRAM_WAIT_MAX | stays quiet, no scenario produces it |
| total | 1,640 | | |

The quiet bits of `rtl/net` are grouped in the following table.

| Group | Bits | Cause | Driven by, or why it stays quiet |
|---|---|---|---|
| ARP reply queue, held and captured request | 447 | the requesters of the ARP scenarios differ only in their low address bits | arp_queue |
| addresses in the packet header, IPv4 checksum and receive filter | 165 | they follow the network addresses | net_addresses |
| IPv4 checksum carries (sum bit 18, fold bit 16) | 2 | no header sum of the scenarios carries that far | stays quiet |
| DROPS and UNTAGGED fields and flags in the snapshot, held word and payload | 64 | never nonzero in a status packet | status_drops, status_untagged |
| status flag bits 10 to 15 | 24 | STATUS has two bits, so 7:2 of its byte are always zero | constant |
| other status counter bits | 625 | losses, pairs passed and the upper counter bits | stays quiet, each bit k needs 2^k events |
| link counters since clk_tx left reset | 69 | frames forwarded, aborted, rows broken and the identification, which only a clk_tx reset clears | stays quiet, bit 11 of the identification needs 4,096 packets |
| short-frame geometry | 132 | rows below 64, half rows of 64 pixels, the lengths of 128-byte payloads and the short frame's disparity range | full frame only |
| framer queue states | 15 | abort and end-of-frame flags in some queue places, room flags, commit pointer | stays quiet, needs a full queue with an abort in that place |
| receive error paths | 5 | in-band speeds other than 1000 Mb/s, a start without delimiter, drops owed | stays quiet, no scenario sends them |
| total | 1,548 | | |

The quiet bits of `rtl/trace` are grouped in the following table.

| Group | Bits | Cause | Driven by, or why it stays quiet |
|---|---|---|---|
| TRACE_START_ADDR and TRACE_END_ADDR, word bits 5 to 15 | 11 | every capture started and stopped in the same few places of the ring | trace_addresses |
| window, decimation, trigger mask and post count | 26 | windows inside the short frame, D up to 8, TRACE_TRIGGER bit 5 held, post counts other than 1 and 2 | trace_addresses, register_fields |
| decimation phase of reference 1, pending overflow event | 3 | no disparity stream at D above 8, no overflow event with TRACE_EVENTS set | stays quiet |
| start and end address bits 0 to 4 | 10 | every capture starts and ends on a 128-byte burst boundary | constant |
| address bits above the short ring | 64 | the short ring of 65,536 words from word 0x180000 never sets word bits 16 to 23 | full ring only |
| short-frame geometry and stream values | 172 | rows below 64, columns below 128 and the short frame's disparities in the data, marker and staged words | full frame only |
| lost-word counts | 64 | counts of lost words between gap markers | stays quiet, each bit k needs 2^k lost words |
| time stamps | 127 | the microsecond count above bit 12 needs 8.2 ms, and each event code is taken a few times at most | stays quiet |
| total | 477 | | |

The new scenarios are listed in the following table, with the documents
that their checks come from and the one-line change of a copy of the RTL
(built with that copy ahead of its unit's folder, as for the trace
mutants) on which each was seen to fail.

| Scenario | What it checks | Seen failing on |
|---|---|---|
| net_addresses | the address registers at the complement of their reset values and back, read back, and then in every data, status and ARP packet at the RGMII pins (interface document, sections 3.5, 5.1 and 5.6). A request for the previous IP and a frame to the previous MAC are not answered or counted (specification, section 8.9). | first byte of the sampled source MAC held at 0x02 in `net_mac_tx`: 527 errors, "ARP reply: source MAC 0x02fffffffffe, expected 0xfdfffffffffe" |
| arp_queue | 16 requests one at a time with patterned addresses that put every bit of every queue entry through both values, then 12 back to back during a frame. At least four are answered in order, the rest count in ARP_DROPS and get no reply, and no more are answered than the four entries and the replies sent during the burst allow (interface document, section 5.6). | DEPTH 8 in `net_arp_queue`: "10 of the burst answered, the queue holds 4 and 2 replies left before the burst ended" |
| trace_addresses | three captures that start and end at the ring base, the last burst and over the top, with windows whose word counts follow the window rule, beyond the frame and at D = 16, each read back and compared with the model (specification, section 9.5) | word bit 12 of TRACE_START_ADDR held at zero in `trace_writer`: "TRACE_START_ADDR 0x063bf80, the first capture ended at 0x063ff80" |
| status_drops | 32 count presets in the middle of a frame, DROPS_L and _R one higher after each, and every status packet equal to the registers read before its trigger (interface document, section 5.4, specification, section 3.2.1) | DROPS_R field filled from LOSSES_R in `net_status`: 32 errors, "drops, right field 0, the register read 1" |
| status_untagged | 32 count presets between a trigger and its frame starts, UNTAGGED_L and _R one higher after each, with the same packet check | UNTAGGED_L field filled from LOSSES_L in `net_status`: 31 errors, "untagged, left field 0, the register read 1" |
| register_fields | every read-write register of the usb, sys, core, rx and pixel files at all ones, zero and its kept value, the clamps, and an MDIO read of an absent PHY 24 (interface document, section 3) | I2C_TIMING.HIGH cut to 15 bits in `regs_sys`: "I2C_TIMING after all ones (0x10c0) reads 2147483647" |

A LATENCY_LIMIT below the sensors' latency was tried first for
status_untagged. A frame start outside the latency window also reports the
sensor lost (specification, section 10.1), and the reaction delayed the
count of the first untagged frame by a trigger period, so the presets
between trigger and frame start were used instead.

net_addresses hands the addresses that it writes to the link checker
through the DPI function `tb_link_addresses` once the registers hold them.
The addresses change only between two status packets with the triggers
stopped, and the scenario fails if a packet leaves while they are written.

The coverage build of `make full` on commit 384c520 (release 2.0, with the
six scenarios above and the reset scenarios) gives the figures of the
following table. Line coverage in that run is 98.7% of 4,283 lines, no unit
below 97.7%, and 174 of the 175 port bits of the subsystem toggled both
ways (board_rst_n now included, sdram_cke still tied).

| Unit | Register bits | Both ways before (360f88b) | Both ways after (384c520) |
|---|---|---|---|
| rtl/host | 3,330 / 3,346 | 50.8% | 65.2% (2,181) |
| rtl/net | 2,900 | 46.6% | 70.0% (2,030) |
| rtl/trace | 1,084 | 56.0% | 59.5% (645) |
| every unit | 25,055 / 25,136 | 78.2% | 83.4% (20,973) |

The register count of rtl/host grew by 16 bits with the registered I2C
step and the offset class of the sys register file, and that of rtl/common
by 65 bits with the reset
controller, whose register bits toggled at 98.4%.

The coverage build of `make full` on commit 5daa49c (release 2.0, run 23)
gives 98.7% of 4,285 lines, no unit below 97.7%, and the same 174 of 175
port bits. The sys register file of 5daa49c decodes its counter range once,
so rtl/host holds 5 register bits fewer.

| Unit | Lines | Lines covered | Register bits | Both ways |
|---|---|---|---|---|
| rtl/bridge | 857 | 98.5% | 1,810 | 90.4% |
| rtl/common | 177 | 98.3% | 490 | 98.4% |
| rtl/core | 872 | 99.3% | 15,097 | 90.5% |
| rtl/host | 1,164 | 98.6% | 3,341 | 65.1% |
| rtl/net | 631 | 98.3% | 2,900 | 70.0% |
| rtl/sdram | 217 | 97.7% | 409 | 82.4% |
| rtl/trace | 367 | 99.2% | 1,084 | 59.5% |
| every unit | 4,285 | 98.7% | 25,131 | 83.4% |

## 8 Release 3.0

tbtop-coverage of run 30 of the run record Whole Design on the LFE5U-85F
(`make full` on commit 759707a, release 3.0) ran every CI scenario of that
commit and passed in 1,515 s. The line figures are listed in the following
table. `rtl/top` now holds 17 line points, the registers of the status
snapshot and the reset leaves in `hussar_subsystem`, which the report
counts like those of the other units, and its toggle data is still present.

| Unit | Lines | Covered | Percent | Result |
|---|---|---|---|---|
| rtl/bridge | 874 | 861 | 98.5% | pass |
| rtl/common | 183 | 180 | 98.4% | pass |
| rtl/core | 872 | 866 | 99.3% | pass |
| rtl/host | 1,236 | 1,216 | 98.4% | pass |
| rtl/net | 635 | 626 | 98.6% | pass |
| rtl/sdram | 220 | 215 | 97.7% | pass |
| rtl/trace | 367 | 364 | 99.2% | pass |
| rtl/top | 17 | 17 | 100.0% | pass |
| total | 4,404 | 4,345 | 98.7% | |

The subsystem ports toggled 174 of 175 bits both ways (sdram_cke never
toggles), and the registers 21,420 of 25,638 bits (83.5%): bridge 88.4%,
common 98.5%, core 90.5%, host 67.5%, net 70.1%, SDRAM 82.4%, trace 59.5%.

## 9 Not Checked

The line figure of `rtl/top` is not measured, because Verilator has no line
points on continuous assignments, and the check for that unit is only that
its toggle data is present. Toggle figures per instance of a generate loop,
expression coverage and the cell models of `rtl/cells` were not measured.
Signals wider than 1024 bits would have no toggle points, and no register of
the units is that wide. Of the suites, only `make tbtop-coverage` and
`make tbtop-coverage-bad` were run, and `make ci` as a whole was not.
