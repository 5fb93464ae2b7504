# ===========================================================================
# synth.mk : whole-design synthesis and out-of-context unit runs
# ===========================================================================

TOP          ?= hussar_fpga_top
UNIT         ?=
FREQ         ?=
SEED         ?= 1
PARAMS       ?=
PLACER       ?= static
SYN_FIND     := -name '*.sv' -not -name '*_tb.sv' -not -path '*/tb/*' -not -path 'rtl/cells/*'
SYN_RTL      := $(sort $(shell find rtl $(SYN_FIND) 2>/dev/null))
SYN_FPGA     := $(sort $(shell find fpga $(SYN_FIND) 2>/dev/null))
SYN_INCLUDES := $(sort $(dir $(shell find rtl fpga -name '*.svh' 2>/dev/null)))
OOC_SOURCES  ?= $(SYN_RTL) $(filter fpga/cells/%,$(SYN_FPGA))
OOC_DIR       = $(BUILD)/ooc/$(UNIT)
NEXTPNR_OOC  := nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer $(PLACER)

SYNTH_RUNS += ooc-cells

.PHONY: synth-check ooc ooc-cells

# ---------------------------------------------------------------------------
# Whole design
# ---------------------------------------------------------------------------

synth-check:
	@grep -lqsE "^\s*module\s+$(TOP)\b" $(SYN_RTL) $(SYN_FPGA) < /dev/null || \
	  { echo "synth-check: top module $(TOP) is not in rtl/ or fpga/"; exit 1; }
	@mkdir -p $(BUILD)/synth/$(TOP)
	rm -f $(BUILD)/synth/$(TOP)/netlist.json
	TMPDIR=/tmp TOP=$(TOP) OUT=$(BUILD)/synth/$(TOP) SOURCES="$(SYN_RTL) $(SYN_FPGA)" \
	  INCLUDES="$(SYN_INCLUDES)" PARAMS="$(PARAMS)" \
	  yosys -q -l $(BUILD)/synth/$(TOP)/yosys.log -c syn/synth.tcl
	grep -E "^ +[0-9]+ +(LUT4|CCU2C|TRELLIS_FF|TRELLIS_DPR16X4|DP16KD|MULT18X18D)$$" \
	  $(BUILD)/synth/$(TOP)/stat.txt

# ---------------------------------------------------------------------------
# One unit out of context: make ooc UNIT=<module> FREQ=<MHz> [SEED=n] [PARAMS=...]
# [PLACER=heap]
# ---------------------------------------------------------------------------

# nextpnr exits non-zero when a clock misses FREQ. The summary is written
# first, so a failed run still leaves its figures.
ooc:
	@test -n "$(UNIT)" -a -n "$(FREQ)" || { echo "ooc: set UNIT=<module> and FREQ=<MHz>"; exit 1; }
	@mkdir -p $(OOC_DIR)
	rm -f $(OOC_DIR)/netlist.json $(OOC_DIR)/report.json $(OOC_DIR)/summary.txt
	TMPDIR=/tmp TOP=$(UNIT) OUT=$(OOC_DIR) SOURCES="$(OOC_SOURCES)" INCLUDES="$(SYN_INCLUDES)" \
	  PARAMS="$(PARAMS)" yosys -q -l $(OOC_DIR)/yosys.log -c syn/synth.tcl
	status=0; \
	$(NEXTPNR_OOC) --freq $(FREQ) --seed $(SEED) --threads 3 --json $(OOC_DIR)/netlist.json \
	  --report $(OOC_DIR)/report.json -l $(OOC_DIR)/nextpnr.log --quiet || status=$$?; \
	$(PYTHON) syn/ooc_summary.py $(OOC_DIR)/report.json --unit $(UNIT) --freq $(FREQ) \
	  --seed $(SEED) --output $(OOC_DIR)/summary.txt || exit 1; \
	exit $$status

# Test design of the cell library, with its own macros
ooc-cells: $(CELLS_GEN_FPGA)
	$(MAKE) --no-print-directory ooc UNIT=cells_case FREQ=67 SEED=$(SEED) \
	  OOC_SOURCES="fpga/cells/icg_x1.sv fpga/cells/ckdiv2_x1.sv $(CELLS_GEN_FPGA) $(CELLS_CASE)/cells_case.sv"
