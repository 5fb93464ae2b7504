# ===========================================================================
# core_back.mk : matcher, validation and core top lint and timing
# ===========================================================================

MATCH_DIR     := $(BUILD)/core_back
MATCH_RTL     := rtl/core/match_cost.sv rtl/core/match_argmin.sv rtl/core/match_bank.sv \
                 rtl/core/match_median.sv rtl/core/match_rows.sv rtl/core/match_search.sv \
                 rtl/core/match_seeded.sv rtl/core/match_coarse.sv rtl/core/match_validate.sv \
                 rtl/core/depth_match.sv
CORE_TOP_RTL  := rtl/core/depth_core.sv
MATCH_MACROS  := 16x30 32x30 512x30 320x9 640x9 1280x9
MATCH_MODELS  := rtl/cells/cells_pkg.sv $(MATCH_MACROS:%=rtl/cells/sram2p_%.sv)
MATCH_SRAMS   := $(MATCH_MACROS:%=fpga/cells/sram2p_%.sv)
CLOCK_MODELS  := rtl/cells/icg_x1.sv rtl/cells/ckdiv2_x1.sv
CLOCK_CELLS   := fpga/cells/icg_x1.sv fpga/cells/ckdiv2_x1.sv
MATCH_FREQ    ?= 67
MATCH_SEED    ?= 1

LINT_RUNS += lint-core-match
FULL_RUNS += ooc-core-match

.PHONY: lint-core-match ooc-core-match

# ---------------------------------------------------------------------------
# Lint at both coarse ranges and reduced size, and the core top level
# ---------------------------------------------------------------------------

# depth_core pulls in the front end, whose sources and macros come from
# core_front.mk.
lint-core-match:
	@mkdir -p $(MATCH_DIR)
	@test -n "$(FRONT_RTL)" || { echo "lint-core-match: FRONT_RTL is empty"; exit 1; }
	verilator --lint-only -Wall --top-module depth_match $(MATCH_MODELS) $(MATCH_RTL)
	verilator --lint-only -Wall --top-module depth_match -GCOARSE_DISP=70 $(MATCH_MODELS) $(MATCH_RTL)
	verilator --lint-only -Wall --top-module depth_match -GWIDTH=320 -GHEIGHT=48 -GCOARSE_DISP=16 \
	  $(MATCH_MODELS) $(MATCH_RTL)
	verilator --lint-only -Wall --top-module depth_core $(CLOCK_MODELS) $(MATCH_MODELS) \
	  $(filter-out $(MATCH_MODELS),$(FRONT_CELLS)) $(MATCH_RTL) $(FRONT_RTL) $(CORE_TOP_RTL)
	TMPDIR=/tmp yosys -q -l $(MATCH_DIR)/slang.log \
	  -p "read_slang --top depth_core $(CLOCK_CELLS) $(MATCH_SRAMS) $(FRONT_SRAMS) \
	      $(MATCH_RTL) $(FRONT_RTL) $(CORE_TOP_RTL); hierarchy -check -top depth_core" \
	  -p "design -reset; read_slang --top depth_match -G COARSE_DISP=70 $(MATCH_SRAMS) $(MATCH_RTL); \
	      hierarchy -check -top depth_match"

# ---------------------------------------------------------------------------
# Units out of context, one after another
# ---------------------------------------------------------------------------

# Each unit is timed alone with its own macros. The coarse matcher runs on
# clk_div, which the FPGA build turns into an enable on clk_core, so it is
# timed as one clock at the core target like the others.
MATCH_UNITS := coarse-64  match_coarse   WIDTH=320,COARSE_DISP=64 \
               coarse-70  match_coarse   WIDTH=320,COARSE_DISP=70 \
               half-64    match_seeded   WIDTH=640,HEIGHT=400,DMAX=128,BANK_WORDS=16 \
               half-70    match_seeded   WIDTH=640,HEIGHT=400,DMAX=140,BANK_WORDS=16 \
               full-64    match_seeded   WIDTH=1280,HEIGHT=800,DMAX=256,BANK_WORDS=32 \
               full-70    match_seeded   WIDTH=1280,HEIGHT=800,DMAX=280,BANK_WORDS=32 \
               validate   match_validate WIDTH=1280,HEIGHT=800

ooc-core-match:
	@mkdir -p $(MATCH_DIR)/ooc
	rm -f $(MATCH_DIR)/ooc/summary.txt
	set -- $(MATCH_UNITS); status=0; \
	while [ $$# -ge 3 ]; do \
	  rm -f $(MATCH_DIR)/ooc/$$1/summary.txt; \
	  $(MAKE) --no-print-directory ooc UNIT=$$2 FREQ=$(MATCH_FREQ) SEED=$(MATCH_SEED) \
	    PARAMS="$$(echo $$3 | tr , ' ')" OOC_DIR=$(MATCH_DIR)/ooc/$$1 \
	    OOC_SOURCES="$(MATCH_SRAMS) $(MATCH_RTL)" > $(MATCH_DIR)/ooc/$$1.log 2>&1 || status=1; \
	  if [ -s $(MATCH_DIR)/ooc/$$1/summary.txt ]; then \
	    echo "$$1 $$(cat $(MATCH_DIR)/ooc/$$1/summary.txt)" >> $(MATCH_DIR)/ooc/summary.txt; \
	  else \
	    echo "$$1 no summary, see $(MATCH_DIR)/ooc/$$1.log" >> $(MATCH_DIR)/ooc/summary.txt; status=1; \
	  fi; \
	  shift 3; \
	done; \
	cat $(MATCH_DIR)/ooc/summary.txt; \
	exit $$status
