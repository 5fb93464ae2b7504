# ===========================================================================
# trace.mk : trace unit lint and out-of-context timing
# ===========================================================================

TRACE_DIR      := $(BUILD)/trace
TRACE_MACROS   := 512x32 64x32
TRACE_MODELS   := rtl/cells/cells_pkg.sv $(TRACE_MACROS:%=rtl/cells/sram2p_%.sv)
TRACE_WRAPPERS := $(TRACE_MACROS:%=fpga/cells/sram2p_%.sv)
TRACE_COMMON   := rtl/common/cdc_bit_sync.sv rtl/common/cdc_pulse.sv \
                  rtl/common/cdc_fifo_ram.sv rtl/common/cdc_fifo.sv
TRACE_RTL      := rtl/bridge/write_stage.sv rtl/trace/trace_capture.sv \
                  rtl/trace/trace_writer.sv rtl/trace/trace_unit.sv
TRACE_TOPS     := trace_unit trace_capture trace_writer
TRACE_SEEDS    ?= 1 2 3

LINT_RUNS += lint-trace
FULL_RUNS += ooc-trace

.PHONY: lint-trace ooc-trace

# ---------------------------------------------------------------------------
# Lint and parse
# ---------------------------------------------------------------------------

lint-trace:
	@mkdir -p $(TRACE_DIR)
	verilator --lint-only -Wall --top-module trace_capture rtl/trace/trace_capture.sv
	for top in trace_unit trace_writer; do \
	  verilator --lint-only -Wall --top-module $$top $(TRACE_MODELS) $(TRACE_COMMON) $(TRACE_RTL) || exit 1; \
	done
	for top in $(TRACE_TOPS); do \
	  TMPDIR=/tmp yosys -q -l $(TRACE_DIR)/slang-$$top.log -p "read_slang --top $$top \
	    $(TRACE_WRAPPERS) $(TRACE_COMMON) $(TRACE_RTL); \
	    hierarchy -check -top $$top; proc; check -assert" || exit 1; \
	done

# ---------------------------------------------------------------------------
# Out-of-context timing
# ---------------------------------------------------------------------------

# The capture is timed at 67 MHz and the writer at 167 MHz, each on its
# own, then the whole unit with both clocks from trace_ooc.sdc. Each top is
# synthesized once, every seed is run and listed before the verdict.
TRACE_CASES   := trace_capture:67 trace_writer:167 trace_unit:sdc
TRACE_NEXTPNR := nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static \
                 --threads 1

ooc-trace:
	@mkdir -p $(TRACE_DIR)/ooc
	rm -f $(TRACE_DIR)/ooc/summary.txt
	status=0; \
	for case in $(TRACE_CASES); do \
	  top=$${case%%:*}; freq=$${case##*:}; out=$(TRACE_DIR)/ooc/$$top; \
	  timing="--freq $$freq"; test $$freq = sdc && timing="--sdc rtl/trace/trace_ooc.sdc"; \
	  mkdir -p $$out; rm -f $$out/netlist.json; \
	  TMPDIR=/tmp TOP=$$top OUT=$$out SOURCES="$(TRACE_WRAPPERS) $(TRACE_COMMON) $(TRACE_RTL)" \
	    yosys -q -l $$out/yosys.log -c syn/synth.tcl || status=1; \
	  for seed in $(TRACE_SEEDS); do \
	    rm -f $$out/report-$$seed.json; \
	    $(TRACE_NEXTPNR) --seed $$seed $$timing --json $$out/netlist.json \
	      --report $$out/report-$$seed.json -l $$out/nextpnr-$$seed.log --quiet || status=1; \
	    $(PYTHON) syn/ooc_summary.py $$out/report-$$seed.json --unit $$top --freq $$freq --seed $$seed \
	      >> $(TRACE_DIR)/ooc/summary.txt || { status=1; \
	      echo "$$top seed $$seed no summary, see $$out/nextpnr-$$seed.log" >> $(TRACE_DIR)/ooc/summary.txt; }; \
	  done; \
	done; \
	cat $(TRACE_DIR)/ooc/summary.txt; \
	! grep -q "FAILED\|no summary" $(TRACE_DIR)/ooc/summary.txt && exit $$status
