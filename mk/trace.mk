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
# own, then the whole unit with both clocks from trace_ooc.sdc. Every seed
# is run and listed before the verdict.
ooc-trace:
	@mkdir -p $(TRACE_DIR)/ooc
	rm -f $(TRACE_DIR)/ooc/summary.txt
	status=0; \
	for case in trace_capture:67 trace_writer:167; do \
	  top=$${case%%:*}; freq=$${case##*:}; \
	  for seed in $(TRACE_SEEDS); do \
	    rm -f $(TRACE_DIR)/ooc/$$top-$$seed/summary.txt; \
	    $(MAKE) --no-print-directory ooc UNIT=$$top FREQ=$$freq SEED=$$seed \
	      OOC_DIR=$(TRACE_DIR)/ooc/$$top-$$seed \
	      OOC_SOURCES="$(TRACE_WRAPPERS) $(TRACE_COMMON) $(TRACE_RTL)" \
	      > $(TRACE_DIR)/ooc/$$top-$$seed.log 2>&1 || status=1; \
	    if [ -s $(TRACE_DIR)/ooc/$$top-$$seed/summary.txt ]; then \
	      cat $(TRACE_DIR)/ooc/$$top-$$seed/summary.txt >> $(TRACE_DIR)/ooc/summary.txt; \
	    else \
	      echo "$$top seed $$seed no summary, see $(TRACE_DIR)/ooc/$$top-$$seed.log" \
	        >> $(TRACE_DIR)/ooc/summary.txt; status=1; \
	    fi; \
	  done; \
	done; \
	mkdir -p $(TRACE_DIR)/ooc/trace_unit; \
	TMPDIR=/tmp TOP=trace_unit OUT=$(TRACE_DIR)/ooc/trace_unit \
	  SOURCES="$(TRACE_WRAPPERS) $(TRACE_COMMON) $(TRACE_RTL)" \
	  yosys -q -l $(TRACE_DIR)/ooc/trace_unit/yosys.log -c syn/synth.tcl || status=1; \
	for seed in $(TRACE_SEEDS); do \
	  rm -f $(TRACE_DIR)/ooc/trace_unit/report-$$seed.json; \
	  nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static \
	    --seed $$seed --sdc rtl/trace/trace_ooc.sdc --threads 3 \
	    --json $(TRACE_DIR)/ooc/trace_unit/netlist.json --report $(TRACE_DIR)/ooc/trace_unit/report-$$seed.json \
	    -l $(TRACE_DIR)/ooc/trace_unit/nextpnr-$$seed.log --quiet || status=1; \
	  $(PYTHON) syn/ooc_summary.py $(TRACE_DIR)/ooc/trace_unit/report-$$seed.json --unit trace_unit \
	    --freq sdc --seed $$seed >> $(TRACE_DIR)/ooc/summary.txt || status=1; \
	done; \
	cat $(TRACE_DIR)/ooc/summary.txt; \
	! grep -q "FAILED\|no summary" $(TRACE_DIR)/ooc/summary.txt && exit $$status
