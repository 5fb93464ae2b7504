# ===========================================================================
# top.mk : subsystem and FPGA top level, constraints, place and route
# ===========================================================================

TOP_DIR      := $(BUILD)/top
TOP_MODELS   ?= rtl/cells
TOP_WRAPPERS ?= fpga/cells
TOP_PKGS     := rtl/host/host_pkg.sv rtl/net/net_pkg.sv rtl/bridge/bridge_pkg.sv
TOP_UNITS    := rtl/common rtl/core rtl/host rtl/net rtl/sdram rtl/bridge rtl/trace
TOP_LIBS     := $(foreach dir,$(wildcard $(TOP_UNITS)),-y $(dir))
TOP_RTL      := $(TOP_PKGS) rtl/top/hussar_subsystem.sv
TOP_FPGA     := fpga/hussar_fpga_top.sv
TOP_LPF      := fpga/hussar.lpf
TOP_SEED     ?= 1
TOP_THREADS  ?= 3
TOP_PNR      := $(TOP_DIR)/pnr/seed$(TOP_SEED)
TOP_FLOORPLAN ?= fpga/floorplan.py
TOP_RESET_PLACE ?= fpga/place_resets.py
NEXTPNR_TOP  := nextpnr-ecp5 --85k --package CABGA381 --speed 8
CONSTRAINTS  := $(PYTHON) scripts/check_constraints.py --pins doc/iface/pins.rst \
                --clocks doc/spec/02-clocks-resets.rst

LINT_RUNS  += lint-top lint-top-64
CI_TESTS   += check-constraints test-constraints-bad check-trace-ring test-timing-paths test-full-pnr-check-bad \
              test-floorplan-edges test-place-resets
SYNTH_RUNS += synth-top
FULL_RUNS  += full-pnr

.PHONY: lint-top lint-top-64 check-constraints test-constraints-bad check-trace-ring synth-top full-pnr pnr-top \
        test-timing-paths full-pnr-seeds full-pnr-check test-full-pnr-check-bad test-floorplan-edges \
        test-place-resets

# ---------------------------------------------------------------------------
# Lint and parse
# ---------------------------------------------------------------------------

# Modules are found by file name in the unit folders, so a unit's harnesses
# and unused files are never read.
lint-top:
	@mkdir -p $(TOP_DIR)
	verilator --lint-only -Wall --top-module hussar_subsystem -y $(TOP_MODELS) $(TOP_LIBS) \
	  $(TOP_MODELS)/cells_pkg.sv $(TOP_RTL)
	verilator --lint-only -Wall --timing --timescale 1ps/1ps --top-module hussar_fpga_top \
	  -y sim/primitives -y $(TOP_MODELS) $(TOP_LIBS) $(TOP_MODELS)/cells_pkg.sv $(TOP_RTL) $(TOP_FPGA)
	printf '(* blackbox *)\nmodule BB (input I, input T, output O, inout B);\nendmodule\n' \
	  > $(TOP_DIR)/lint_io_cells.v
	TMPDIR=/tmp yosys -q -l $(TOP_DIR)/slang.log \
	  -p "read_slang --top hussar_fpga_top -v $$(yosys-config --datdir)/lattice/cells_bb_ecp5.v \
	      -v $(TOP_DIR)/lint_io_cells.v -y $(TOP_WRAPPERS) $(TOP_LIBS) $(TOP_RTL) $(TOP_FPGA); \
	      hierarchy -check -top hussar_fpga_top"

# The FPGA top at the range of the first release, N = 64, through both
# parsers. TOP_LINT_RANGE=129 fails here at the size checks of the matchers.
TOP_LINT_RANGE ?= 64

lint-top-64:
	@mkdir -p $(TOP_DIR)
	@echo "coarse range $(TOP_LINT_RANGE)"
	verilator --lint-only -Wall --timing --timescale 1ps/1ps --top-module hussar_fpga_top \
	  -GCOARSE_DISP=$(TOP_LINT_RANGE) -y sim/primitives -y $(TOP_MODELS) $(TOP_LIBS) $(TOP_MODELS)/cells_pkg.sv \
	  $(TOP_RTL) $(TOP_FPGA)
	printf '(* blackbox *)\nmodule BB (input I, input T, output O, inout B);\nendmodule\n' \
	  > $(TOP_DIR)/lint_range_io_cells.v
	TMPDIR=/tmp yosys -q -l $(TOP_DIR)/slang_range.log \
	  -p "read_slang --top hussar_fpga_top -G COARSE_DISP=$(TOP_LINT_RANGE) \
	      -v $$(yosys-config --datdir)/lattice/cells_bb_ecp5.v -v $(TOP_DIR)/lint_range_io_cells.v \
	      -y $(TOP_WRAPPERS) $(TOP_LIBS) $(TOP_RTL) $(TOP_FPGA); \
	      hierarchy -check -top hussar_fpga_top"

# ---------------------------------------------------------------------------
# Constraint check, and the same check on planted faults
# ---------------------------------------------------------------------------

check-constraints:
	$(CONSTRAINTS) --lpf $(TOP_LPF) --top $(TOP_FPGA)

# Each case copies one input, changes it with one sed expression that must
# change it, and expects the check to fail with the given message. The
# inputs are the LPF, the top level, the pin document and the clock table.
TOP_BAD_CASES := \
  core-5mhz   lpf    's/"clk_core" *50 MHz/"clk_core" 5 MHz/'            'FREQUENCY NET clk_core is 5.0' \
  pclk-ball   lpf    's/SITE "F2"/SITE "F3"/'                            'sensor_l_pclk: LOCATE gives F3' \
  rgmii-type  lpf    's/"rgmii_txc" *IO_TYPE=LVCMOS25/"rgmii_txc" IO_TYPE=LVCMOS33/' 'rgmii_txc: IO_TYPE is LVCMOS33' \
  no-rule     lpf    's/^FREQUENCY NET  "clk_tx"/FREQUENCY NETS "clk_tx"/'  'unparsed line' \
  core-div    top    's/CLKOS2_DIV *(10)/CLKOS2_DIV      (8)/'            'CLKOS2_DIV is 8, expected 10' \
  sdram-phase top    's/CLKOS_CPHASE *(5)/CLKOS_CPHASE    (3)/'            'do not give 180 degrees' \
  wrong-bank  pins   's/^sensor_r_trig  out    G1    6 /sensor_r_trig  out    G1    7 /' 'ball G1 is in bank 6' \
  core-40mhz  clocks 's/PLL CLKOS2, divide 10    50 MHz/PLL CLKOS2, divide 10    40 MHz/' 'FREQUENCY NET clk_core is 50.0'

TOP_CHECK_INPUTS := lpf=$(TOP_LPF) top=$(TOP_FPGA) pins=doc/iface/pins.rst \
                    clocks=doc/spec/02-clocks-resets.rst

test-constraints-bad:
	@mkdir -p $(TOP_DIR)/bad
	set -- $(TOP_BAD_CASES); \
	while [ $$# -ge 4 ]; do \
	  $(foreach input,$(TOP_CHECK_INPUTS),$(input);) \
	  eval original=\$$$$2; copy=$(TOP_DIR)/bad/$$1.$${original##*.}; \
	  sed "$$3" $$original > $$copy; \
	  cmp -s $$copy $$original && { echo "$$1: the expression changed nothing"; exit 1; }; \
	  eval $$2=$$copy; \
	  if $(PYTHON) scripts/check_constraints.py --lpf $$lpf --top $$top --pins $$pins \
	    --clocks $$clocks > $(TOP_DIR)/bad/$$1.log; then echo "$$1: the check passed"; exit 1; fi; \
	  grep -qF "$$4" $(TOP_DIR)/bad/$$1.log || { echo "$$1: no '$$4'"; cat $(TOP_DIR)/bad/$$1.log; exit 1; }; \
	  echo "$$1: caught, $$(grep -c FAIL $(TOP_DIR)/bad/$$1.log) errors"; \
	  shift 4; \
	done

# ---------------------------------------------------------------------------
# Trace ring size
# ---------------------------------------------------------------------------

# The top-level testbench shortens the trace ring through the subsystem's
# TRACE_RING_WORDS, so the FPGA top must not set it, every default on the
# way to the writer and the register clamp must equal the ring size in
# words of section 9.5, and each instance must pass the parameter on. The
# check also runs on a top level that sets the parameter and on a
# specification with another size, and must reject both.
TOP_RING_SPEC    := doc/spec/09-host-trace.rst
TOP_RING_SOURCES := rtl/top/hussar_subsystem.sv:TRACE_RING_WORDS rtl/host/regs_sys.sv:TRACE_RING_WORDS \
                    rtl/trace/trace_unit.sv:RING_WORDS rtl/trace/trace_writer.sv:RING_WORDS
TOP_RING_PASSES  := rtl/top/hussar_subsystem.sv:RING_WORDS:TRACE_RING_WORDS \
                    rtl/top/hussar_subsystem.sv:TRACE_RING_WORDS:TRACE_RING_WORDS \
                    rtl/trace/trace_unit.sv:RING_WORDS:RING_WORDS

# $(1) FPGA top, $(2) specification section
top_ring_check = status=0; \
	size=$$(tr '\n' ' ' < $(2) | grep -oE 'MiB or [0-9,]+ words' | head -1 | tr -dc 0-9); \
	if [ -z "$$size" ]; then echo "FAIL: no ring size in words in $(2)"; exit 1; fi; \
	for entry in $(TOP_RING_SOURCES); do \
	  file=$${entry%%:*}; name=$${entry\#*:}; \
	  value=$$(grep -oE "parameter +int +$$name *= *[0-9_]+" $$file | sed 's/.*= *//' | tr -d _); \
	  if [ "$$value" != "$$size" ]; then \
	    echo "FAIL: $$file: default of $$name is '$$value', the ring holds $$size words"; status=1; fi; \
	done; \
	for entry in $(TOP_RING_PASSES); do \
	  IFS=: read file name value <<< "$$entry"; \
	  grep -qE "\.$$name *\( *$$value *\)" $$file || { echo "FAIL: $$file does not pass $$value as $$name"; status=1; }; \
	done; \
	if grep -nE "RING_WORDS" $(1); then echo "FAIL: $(1) sets the trace ring size"; status=1; fi; \
	test $$status -eq 0 && echo "trace ring: $$size words in $(2), every default equal, $(1) leaves it"

check-trace-ring:
	@mkdir -p $(TOP_DIR)/ring
	@$(call top_ring_check,$(TOP_FPGA),$(TOP_RING_SPEC))
	@sed 's/\.STATUS_TIMEOUT (STATUS_TIMEOUT)/.STATUS_TIMEOUT (STATUS_TIMEOUT),\n        .TRACE_RING_WORDS (65536)/' \
	  $(TOP_FPGA) > $(TOP_DIR)/ring/short_ring_top.sv
	@! cmp -s $(TOP_DIR)/ring/short_ring_top.sv $(TOP_FPGA)
	@! ( $(call top_ring_check,$(TOP_DIR)/ring/short_ring_top.sv,$(TOP_RING_SPEC)) ) > $(TOP_DIR)/ring/short_ring_top.log
	@grep -q "FAIL: .* sets the trace ring size" $(TOP_DIR)/ring/short_ring_top.log
	@echo "top level with a short ring: rejected, $$(grep -c FAIL $(TOP_DIR)/ring/short_ring_top.log) errors"
	@sed 's/15,204,352 words/15,204,320 words/' $(TOP_RING_SPEC) > $(TOP_DIR)/ring/other_size.rst
	@! cmp -s $(TOP_DIR)/ring/other_size.rst $(TOP_RING_SPEC)
	@! ( $(call top_ring_check,$(TOP_FPGA),$(TOP_DIR)/ring/other_size.rst) ) > $(TOP_DIR)/ring/other_size.log
	@grep -q "FAIL: .* the ring holds 15204320 words" $(TOP_DIR)/ring/other_size.log
	@echo "specification with another size: rejected, $$(grep -c FAIL $(TOP_DIR)/ring/other_size.log) errors"

# ---------------------------------------------------------------------------
# Synthesis and packing
# ---------------------------------------------------------------------------

# The flow reads the ECP5 cell library as black boxes, which lacks the
# tristate buffer, so BB is declared here and mapped by synth_ecp5. The
# testbench of the FPGA top level shortens the power-on count, so the
# netlist's count is checked against the pin document, and once against a
# copy with another count that the check must reject.
POWER_ON_CHECK := $(PYTHON) tests/fpga/check_power_on.py --netlist $(TOP_DIR)/synth/netlist.json

synth-top:
	@echo "coarse range $(COARSE_RANGE)"
	@mkdir -p $(TOP_DIR)/synth
	rm -f $(TOP_DIR)/synth/netlist.json $(TOP_DIR)/synth/pack.log $(TOP_DIR)/synth/packed.json
	printf '(* blackbox *)\nmodule BB (input I, input T, output O, inout B);\nendmodule\n' \
	  > $(TOP_DIR)/synth/io_cells.v
	TMPDIR=/tmp TOP=hussar_fpga_top OUT=$(TOP_DIR)/synth PINS=doc/iface/pins.rst PARAMS="COARSE_DISP=$(COARSE_RANGE)" \
	  SOURCES="-v $(TOP_DIR)/synth/io_cells.v -y $(TOP_WRAPPERS) $(TOP_LIBS) $(TOP_RTL) $(TOP_FPGA)" \
	  yosys -q -l $(TOP_DIR)/synth/yosys.log -c syn/synth.tcl
	grep -E "^ +[0-9]+ +(LUT4|CCU2C|TRELLIS_FF|TRELLIS_DPR16X4|DP16KD|EHXPLLL|TRELLIS_IO)$$" \
	  $(TOP_DIR)/synth/stat.txt
	$(NEXTPNR_TOP) --json $(TOP_DIR)/synth/netlist.json --lpf $(TOP_LPF) --pack-only \
	  --write $(TOP_DIR)/synth/packed.json -l $(TOP_DIR)/synth/pack.log --quiet
	grep -E "^Info:[[:space:]]+(TRELLIS_COMB|TRELLIS_FF|DP16KD|TRELLIS_IO|EHXPLLL):" $(TOP_DIR)/synth/pack.log
	$(PYTHON) scripts/unit_usage.py $(TOP_DIR)/synth/packed.json --table $(TOP_DIR)/synth/units.md
	! $(PYTHON) scripts/unit_usage.py $(TOP_DIR)/synth/packed.json --png $(TOP_DIR)/synth/units.png \
	  > $(TOP_DIR)/synth/units_unplaced.log 2>&1
	grep -q "not routed" $(TOP_DIR)/synth/units_unplaced.log
	$(POWER_ON_CHECK) --pins doc/iface/pins.rst
	sed -E 's/counter of 2\^[0-9]+ oscillator/counter of 2^30 oscillator/' doc/iface/pins.rst \
	  > $(TOP_DIR)/synth/pins_long_count.rst
	! cmp -s $(TOP_DIR)/synth/pins_long_count.rst doc/iface/pins.rst
	! $(POWER_ON_CHECK) --pins $(TOP_DIR)/synth/pins_long_count.rst > $(TOP_DIR)/synth/power_on_bad.log
	grep "FAIL: the synthesized power-on count" $(TOP_DIR)/synth/power_on_bad.log

# ---------------------------------------------------------------------------
# Place and route of the whole design
# ---------------------------------------------------------------------------

# nextpnr fails a clock that misses its FREQUENCY or a hold check, and the
# figures, the placement picture and the bitstream are still written before
# the target fails. nextpnr names every hold violation and is silent when
# there is none. The committed seed and three others run side by side, one
# thread each, each within TOP_SEED_LIMIT seconds, so that a seed whose
# placer stops making progress is a missed seed (status 124) and does not
# hold the run. The release rule needs every clock met on the committed seed
# and on one other, and the crossing check passing on every seed that was
# routed. A seed with no routed result has no crossing check and is listed
# as such; it is already a missed seed.
TOP_SEEDS      ?= 1 2 3 4
TOP_SEED_LIMIT ?= 10800

full-pnr: synth-top
	@$(MAKE) --no-print-directory full-pnr-seeds
	@$(MAKE) --no-print-directory full-pnr-check

full-pnr-seeds:
	@rm -f $(TOP_DIR)/pnr/status.txt $(TOP_DIR)/pnr/crossings*.out; mkdir -p $(TOP_DIR)/pnr
	@for seed in $(TOP_SEEDS); do \
	  ( timeout $(TOP_SEED_LIMIT) $(MAKE) --no-print-directory pnr-top TOP_SEED=$$seed TOP_THREADS=1 \
	      > $(TOP_DIR)/pnr/seed$$seed.out 2>&1; \
	    echo "$$seed pnr $$?" >> $(TOP_DIR)/pnr/status.txt ) & \
	done; wait

# The crossing check and the release rule on the results of full-pnr-seeds,
# which can be run again on them alone
full-pnr-check:
	@test -f $(TOP_DIR)/pnr/status.txt || { echo "full-pnr-check: no status, run make full-pnr"; exit 1; }
	@sed -i '/ crossings /d' $(TOP_DIR)/pnr/status.txt
	@for seed in $(TOP_SEEDS); do \
	  grep -qE "^$$seed pnr [0-9]+$$" $(TOP_DIR)/pnr/status.txt \
	    || { echo "full-pnr-check: seed $$seed has no place and route status"; exit 1; }; \
	  if [ -s $(TOP_DIR)/pnr/seed$$seed/routed.json ] && [ -s $(TOP_DIR)/pnr/seed$$seed/report.json ]; then \
	    $(MAKE) --no-print-directory check-crossings SEED=$$seed CROSSINGS_RUN=$(TOP_DIR) \
	      > $(TOP_DIR)/pnr/crossings$$seed.out 2>&1; \
	    echo "$$seed crossings $$?" >> $(TOP_DIR)/pnr/status.txt; \
	  else \
	    echo "no routed result, crossing check not run" > $(TOP_DIR)/pnr/crossings$$seed.out; \
	    echo "$$seed crossings none" >> $(TOP_DIR)/pnr/status.txt; \
	  fi; \
	done
	@for seed in $(TOP_SEEDS); do \
	  echo "seed $$seed:"; grep -E "^(unit=|hold violations)" $(TOP_DIR)/pnr/seed$$seed/summary.txt \
	    || echo "  no summary, see $(TOP_DIR)/pnr/seed$$seed.out"; \
	  tail -n 1 $(TOP_DIR)/pnr/crossings$$seed.out; \
	done
	@sort $(TOP_DIR)/pnr/status.txt; \
	first=$(firstword $(TOP_SEEDS)); \
	grep -qx "$$first pnr 0" $(TOP_DIR)/pnr/status.txt || { echo "full-pnr: committed seed $$first misses"; exit 1; }; \
	others=$$(grep -cE "^[0-9]+ pnr 0$$" $(TOP_DIR)/pnr/status.txt); \
	[ $$others -ge 2 ] || { echo "full-pnr: no other seed meets every clock"; exit 1; }; \
	! grep -qE "crossings [1-9]" $(TOP_DIR)/pnr/status.txt || { echo "full-pnr: crossing check failed"; exit 1; }; \
	for seed in $$(sed -nE 's/^([0-9]+) pnr 0$$/\1/p' $(TOP_DIR)/pnr/status.txt); do \
	  grep -qx "$$seed crossings 0" $(TOP_DIR)/pnr/status.txt \
	    || { echo "full-pnr: seed $$seed meets every clock but its crossing check did not pass"; exit 1; }; \
	done; \
	echo "full-pnr: release rule met: every clock on seed $$first and $$((others - 1)) other seeds, crossing check passing"

# The release rule of full-pnr-check on made-up status files: the committed
# seed missing, no other seed meeting, and a seed that meets every clock
# with no routed result for its crossing check must each fail, and a status
# with every seed missing its crossing check for lack of a result must too
FULL_PNR_BAD := $(BUILD)/top-pnr-bad
test-full-pnr-check-bad:
	@status=0; \
	for case in "1 pnr 124|2 pnr 0|3 pnr 0|4 pnr 0:committed seed 1 misses" \
	            "1 pnr 0|2 pnr 1|3 pnr 124|4 pnr 1:no other seed meets" \
	            "1 pnr 0|2 pnr 0|3 pnr 1|4 pnr 1:crossing check did not pass" \
	            "1 pnr 0|2 pnr 0|3 pnr 0:seed 4 has no place and route status"; do \
	  rows=$${case%%:*}; expect=$${case#*:}; \
	  rm -rf $(FULL_PNR_BAD); mkdir -p $(FULL_PNR_BAD)/pnr; \
	  echo "$$rows" | tr '|' '\n' > $(FULL_PNR_BAD)/pnr/status.txt; \
	  if $(MAKE) --no-print-directory full-pnr-check TOP_DIR=$(FULL_PNR_BAD) > $(FULL_PNR_BAD).log 2>&1; then \
	    echo "full-pnr-check passed on: $$rows"; status=1; \
	  elif grep -q "$$expect" $(FULL_PNR_BAD).log; then \
	    echo "full-pnr-check fails as expected: $$expect"; \
	  else \
	    echo "full-pnr-check failed without \"$$expect\" on: $$rows"; tail -n 3 $(FULL_PNR_BAD).log; status=1; \
	  fi; \
	done; exit $$status

# The region edge check of the floorplan script runs on an empty design, so
# only the device's sites are read. Block RAM boxes equal to the logic boxes,
# as in run 14, whose seed 2 hung in the annealer, must be rejected.
FLOORPLAN_EDGES := $(TOP_DIR)/floorplan-edges

test-floorplan-edges:
	@mkdir -p $(FLOORPLAN_EDGES)
	@printf '{"modules": {"empty": {"ports": {}, "cells": {}, "netnames": {}}}}\n' > $(FLOORPLAN_EDGES)/empty.json
	@sed 's/(93, 2, 124, 70)/(94, 2, 124, 66)/; s/(2, 22, 29, 70)/(2, 26, 30, 64)/' $(TOP_FLOORPLAN) \
	  > $(FLOORPLAN_EDGES)/run14.py
	@! cmp -s $(FLOORPLAN_EDGES)/run14.py $(TOP_FLOORPLAN)
	$(NEXTPNR_TOP) --json $(FLOORPLAN_EDGES)/empty.json --pre-pack $(TOP_FLOORPLAN) --pack-only \
	  > $(FLOORPLAN_EDGES)/committed.log 2>&1 || { tail -n 5 $(FLOORPLAN_EDGES)/committed.log; exit 1; }
	@grep "floorplan: every region edge" $(FLOORPLAN_EDGES)/committed.log
	@! $(NEXTPNR_TOP) --json $(FLOORPLAN_EDGES)/empty.json --pre-pack $(FLOORPLAN_EDGES)/run14.py --pack-only \
	  > $(FLOORPLAN_EDGES)/run14.log 2>&1
	@grep -q "floorplan: FAIL: region sys: DP16KD at x 93, y 46" $(FLOORPLAN_EDGES)/run14.log
	@echo "regions of run 14: rejected, $$(grep -oE '[0-9]+ tile positions outside' $(FLOORPLAN_EDGES)/run14.log | tail -n 1)"

# The reset request move runs on the reset controller with a counter per
# domain, placed and routed out of context. Every request register must
# land within two tiles of its synchronizer and never farther from it than
# the placer left it. The bad cases are a move away from the synchronizer
# (tests/cases/place_resets/farther.txt) and a gate
# between one request register and its synchronizer, which the script must
# refuse.
PLACE_RESETS := $(BUILD)/place-resets
PLACE_RESETS_RTL := rtl/common/cdc_bit_sync.sv rtl/common/cdc_reset_sync.sv

place_resets_run = TMPDIR=/tmp yosys -q -l $(PLACE_RESETS)/$(1)-yosys.log -p "read_slang --top reset_top $(2) \
	  $(PLACE_RESETS_RTL) tests/cases/place_resets/reset_top.sv; synth_ecp5 -nowidelut -top reset_top \
	  -json $(PLACE_RESETS)/$(1).json" && \
	RESET_PLACE_LIST=$(PLACE_RESETS)/$(1).txt timeout 600 $(NEXTPNR_TOP) --json $(PLACE_RESETS)/$(1).json \
	  --out-of-context --placer static --pre-route fpga/place_resets.py --quiet \
	  -l $(PLACE_RESETS)/$(1)-nextpnr.log > $(PLACE_RESETS)/$(1).out 2>&1

# Distance in tiles from the synchronizer, before and after the move
place_resets_check = awk 'function abs(v) { return v < 0 ? -v : v } \
	  function reach(x, y) { return abs(x - $$14) > abs(y - $$16) ? abs(x - $$14) : abs(y - $$16) } \
	  { gsub(",", ""); if (reach($$8, $$10) > 2) { print "too far: " $$0; bad = 1 } \
	    if (reach($$8, $$10) > reach($$3, $$5)) { print "farther than its own site: " $$0; bad = 1 } } \
	  END { exit bad }' $(1)

test-place-resets:
	@rm -rf $(PLACE_RESETS); mkdir -p $(PLACE_RESETS)
	$(call place_resets_run,committed,rtl/common/rst_ctrl.sv) || { tail -5 $(PLACE_RESETS)/committed.out; exit 1; }
	@test $$(wc -l < $(PLACE_RESETS)/committed.txt) -eq 9 || { echo "place_resets: not 9 moves"; exit 1; }
	@$(call place_resets_check,$(PLACE_RESETS)/committed.txt)
	@cat $(PLACE_RESETS)/committed.txt
	@if $(call place_resets_check,tests/cases/place_resets/farther.txt) > $(PLACE_RESETS)/farther.out; then \
	  echo "the distance check passed a move away from the synchronizer"; exit 1; fi
	@grep -F "farther than its own site" $(PLACE_RESETS)/farther.out
	sed 's/\.arst_n (!request)/.arst_n (!(request \&\& por_n))/' rtl/common/rst_ctrl.sv > $(PLACE_RESETS)/rst_ctrl_gate.sv
	@! cmp -s $(PLACE_RESETS)/rst_ctrl_gate.sv rtl/common/rst_ctrl.sv || { echo "the gate expression changed nothing"; exit 1; }
	@if $(call place_resets_run,gate,$(PLACE_RESETS)/rst_ctrl_gate.sv); then \
	  echo "place_resets passed with a gate ahead of a synchronizer"; exit 1; fi
	@grep -F "is not a register driving reset pins only" $(PLACE_RESETS)/gate.out

# The path listing of each seed, on a small design and on a report that
# disagrees with itself
test-timing-paths:
	$(PYTHON) tests/timing/test_timing_paths.py

# Runs on the last netlist, so that other seeds (TOP_SEED, TOP_THREADS) can
# run side by side, each in its own folder. The floorplan script binds the
# clk_sys and pixel clock logic to its regions before placement, and
# TOP_FLOORPLAN= places without it.
pnr-top:
	@test -f $(TOP_DIR)/synth/netlist.json || { echo "pnr-top: no netlist, run make synth-top"; exit 1; }
	@mkdir -p $(TOP_PNR)
	rm -f $(TOP_PNR)/report.json $(TOP_PNR)/hussar.config $(TOP_PNR)/hussar.bit \
	  $(TOP_PNR)/placed.svg $(TOP_PNR)/placement.png $(TOP_PNR)/summary.txt $(TOP_PNR)/routed.json \
	  $(TOP_PNR)/units.md $(TOP_PNR)/units.png $(TOP_PNR)/units.txt $(TOP_PNR)/floorplan.txt \
	  $(TOP_PNR)/reset_places.txt
	status=0; \
	FLOORPLAN_LIST=$(TOP_PNR)/floorplan.txt RESET_PLACE_LIST=$(TOP_PNR)/reset_places.txt \
	$(NEXTPNR_TOP) --json $(TOP_DIR)/synth/netlist.json --lpf $(TOP_LPF) --placer static \
	  $(if $(TOP_FLOORPLAN),--pre-place $(TOP_FLOORPLAN)) $(if $(TOP_RESET_PLACE),--pre-route $(TOP_RESET_PLACE)) \
	  --seed $(TOP_SEED) --threads $(TOP_THREADS) --report $(TOP_PNR)/report.json --detailed-timing-report \
	  --placed-svg $(TOP_PNR)/placed.svg --textcfg $(TOP_PNR)/hussar.config --write $(TOP_PNR)/routed.json \
	  -l $(TOP_PNR)/nextpnr.log --quiet || status=$$?; \
	$(PYTHON) syn/ooc_summary.py $(TOP_PNR)/report.json --unit hussar_fpga_top --freq lpf \
	  --seed $(TOP_SEED) --output $(TOP_PNR)/summary.txt || exit 1; \
	awk '/^Info: Routing complete/ { routed = 1 } \
	     routed && /Max frequency for clock|Hold\/min time violation/' $(TOP_PNR)/nextpnr.log \
	  > $(TOP_PNR)/routed.txt; \
	grep -q "Max frequency for clock" $(TOP_PNR)/routed.txt || exit 1; \
	cat $(TOP_PNR)/routed.txt >> $(TOP_PNR)/summary.txt; \
	echo "hold violations: $$(grep -c 'Hold/min time violation for' $(TOP_PNR)/routed.txt)" \
	  >> $(TOP_PNR)/summary.txt; \
	cat $(TOP_PNR)/summary.txt; \
	grep -v 'fill="none"' $(TOP_PNR)/placed.svg \
	  | sed -E 's/width="0\.[0-9]+" height="0\.[0-9]+"/width="12" height="12"/; s/#FF(3030|8080)/#B00000/g' \
	  > $(TOP_PNR)/cells.svg; \
	magick $(TOP_PNR)/cells.svg -resize 900x -colors 16 $(TOP_PNR)/placement.png || exit 1; \
	test $$(stat -c %s $(TOP_PNR)/placement.png) -lt 204800 || exit 1; \
	$(PYTHON) scripts/unit_usage.py $(TOP_PNR)/routed.json --table $(TOP_PNR)/units.md \
	  --png $(TOP_PNR)/units.png $(if $(TOP_FLOORPLAN),--floorplan $(TOP_PNR)/floorplan.txt) \
	  > $(TOP_PNR)/units.txt || exit 1; \
	$(PYTHON) scripts/timing_paths.py $(TOP_PNR)/routed.json $(TOP_PNR)/report.json --count 10 \
	  > $(TOP_PNR)/paths.txt || exit 1; \
	ecppack --compress $(TOP_PNR)/hussar.config $(TOP_PNR)/hussar.bit || exit 1; \
	exit $$status
