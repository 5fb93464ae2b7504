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

## 7 Not Checked

The line figure of `rtl/top` is not measured, because Verilator has no line
points on continuous assignments, and the check for that unit is only that
its toggle data is present. Toggle figures per instance of a generate loop,
expression coverage and the cell models of `rtl/cells` were not measured.
Signals wider than 1024 bits would have no toggle points, and no register of
the units is that wide. Of the suites, only `make tbtop-coverage` and
`make tbtop-coverage-bad` were run, and `make ci` as a whole was not.
