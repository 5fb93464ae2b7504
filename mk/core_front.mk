# ===========================================================================
# core_front.mk : core front end lint, synthesis and timing
# ===========================================================================

FRONT_DIR      := $(BUILD)/core_front
FRONT_RTL      := rtl/core/depth_front.sv rtl/core/front_pyramid.sv \
                  rtl/core/front_transform.sv rtl/core/front_census.sv
FRONT_HARNESS  := rtl/core/front_ooc.sv
FRONT_MACROS   := 320x18 320x96 640x16 640x18 640x96 1280x96 5120x16 28160x16
FRONT_MODELS   ?= rtl/cells
FRONT_WRAPPERS ?= fpga/cells
FRONT_CELLS    := $(FRONT_MODELS)/cells_pkg.sv $(FRONT_MACROS:%=$(FRONT_MODELS)/sram2p_%.sv)
FRONT_SRAMS    := $(FRONT_MACROS:%=$(FRONT_WRAPPERS)/sram2p_%.sv)
FRONT_EBR      := 54
FRONT_FREQ     := 67
FRONT_SEEDS    ?= 1

LINT_RUNS  += lint-core-front
SYNTH_RUNS += synth-core-front
FULL_RUNS  += ooc-core-front

.PHONY: lint-core-front synth-core-front ooc-core-front

# ---------------------------------------------------------------------------
# Lint, full and reduced size
# ---------------------------------------------------------------------------

lint-core-front:
	@mkdir -p $(FRONT_DIR)
	verilator --lint-only -Wall --top-module depth_front $(FRONT_CELLS) $(FRONT_RTL)
	verilator --lint-only -Wall --top-module depth_front -GWIDTH=128 -GHEIGHT=64 $(FRONT_CELLS) $(FRONT_RTL)
	verilator --lint-only -Wall --top-module front_ooc $(FRONT_MODELS)/ckdiv2_x1.sv \
	  $(FRONT_CELLS) $(FRONT_RTL) $(FRONT_HARNESS)
	TMPDIR=/tmp yosys -q -l $(FRONT_DIR)/slang.log \
	  -p "read_slang --top depth_front $(FRONT_SRAMS) $(FRONT_RTL); hierarchy -check -top depth_front"

# ---------------------------------------------------------------------------
# Synthesis with the FPGA cells and the clock conversion
# ---------------------------------------------------------------------------

# The block RAM count is that of the macro table. A different count means a
# macro was mapped some other way.
synth-core-front:
	@mkdir -p $(FRONT_DIR)/synth
	rm -f $(FRONT_DIR)/synth/stat.txt $(FRONT_DIR)/synth/netlist.json
	TMPDIR=/tmp TOP=front_ooc OUT=$(FRONT_DIR)/synth \
	  SOURCES="$(FRONT_SRAMS) $(FRONT_WRAPPERS)/ckdiv2_x1.sv $(FRONT_RTL) $(FRONT_HARNESS)" \
	  yosys -q -l $(FRONT_DIR)/synth/yosys.log -c syn/synth.tcl
	grep -E "^ +[0-9]+ +(LUT4|CCU2C|TRELLIS_FF|DP16KD)$$" $(FRONT_DIR)/synth/stat.txt
	@ebr=$$(awk '$$2 == "DP16KD" { count = $$1 } END { print count + 0 }' $(FRONT_DIR)/synth/stat.txt); \
	  test "$$ebr" -eq $(FRONT_EBR) || { echo "synth-core-front: $$ebr EBR, expected $(FRONT_EBR)"; exit 1; }

# ---------------------------------------------------------------------------
# Out-of-context placement and timing
# ---------------------------------------------------------------------------

# clk_div is converted to clk_core with an enable, so one clock is timed.
ooc-core-front: synth-core-front
	for seed in $(FRONT_SEEDS); do \
	  rm -f $(FRONT_DIR)/ooc-$$seed.json; \
	  nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static \
	    --seed $$seed --freq $(FRONT_FREQ) --threads 3 \
	    --json $(FRONT_DIR)/synth/netlist.json --report $(FRONT_DIR)/ooc-$$seed.json \
	    -l $(FRONT_DIR)/ooc-$$seed.log --quiet || exit 1; \
	  $(PYTHON) syn/ooc_summary.py $(FRONT_DIR)/ooc-$$seed.json --unit core_front \
	    --freq $(FRONT_FREQ) --seed $$seed --output $(FRONT_DIR)/ooc-$$seed.txt || exit 1; \
	  grep -q " met$$" $(FRONT_DIR)/ooc-$$seed.txt || exit 1; \
	done
