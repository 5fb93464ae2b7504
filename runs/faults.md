# Planted Faults

`scripts/faults/draw.py` drew four rows at commit eca6cce, before any run, each
from one file with a fixed seed and the checks that must catch it. The
operators come from the fixed list in `scripts/faults/operators.py`.
`scripts/faults/run.py` plants each row in its own copy of the tree and runs
its checks, after checking that an unplanted copy passes them all.

## First run

Run at commit eca6cce, four jobs, about 20 minutes on a loaded machine (the
register bus testbench is the longest).

| Row | File | Operator | Checks | Result |
|---|---|---|---|---|
| F01 | rtl/core/front_census.sv | plus_to_minus | test-core-front | caught |
| F02 | rtl/sdram/sdram_ctrl.sv | invert_if | test-sdram-ctrl | caught |
| F03 | rtl/host/reg_channel.sv | invert_if | test-regbus test-host-regbus | caught |
| F04 | rtl/net/net_framer.sv | eq_to_ne | test-net | caught |

## The runner seen to fail

- A row whose line is not in its file, and a row with an operator outside the
  fixed list, each end as ERROR and the run exits 1.
- A demonstration table whose row was first counted as caught by lint-doc,
  which failed for a reason of its own (a malformed table in a document being
  written), showed that a check failing on the unplanted tree made any fault
  look caught. The runner now runs the unplanted copy first and exits 1 when
  it does not pass, which it did on that table.
- Three rows planting the F02 fault but naming test-net as their check end as
  MISSED and the run exits 1.

## Constraint row

Row F05 was drawn at commit 29b9cce from `fpga/hussar.lpf`, once the
constraint check and the pin file were committed. It changes one IO_TYPE,
and check-constraints catches it.

## Run after the refresh timer rewrite

The phase hold of the SDRAM controller rewrote the refresh timer, and the
line of F02 became `if (refresh_tick) begin`, the same condition (the timer
at zero) in its own signal. The row follows the line with the same operator.
In the clean-checkout CI run of commit 2378563 all five rows were caught.

    F01  CAUGHT  rtl/core/front_census.sv  plus_to_minus
    F02  CAUGHT  rtl/sdram/sdram_ctrl.sv  invert_if
    F03  CAUGHT  rtl/host/reg_channel.sv  invert_if
    F04  CAUGHT  rtl/net/net_framer.sv  eq_to_ne
    F05  CAUGHT  fpga/hussar.lpf  iotype_change
    5 caught, 0 not caught
