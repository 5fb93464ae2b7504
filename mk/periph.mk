# ===========================================================================
# periph.mk : I2C and MDIO master lint and timing
# ===========================================================================

PERIPH_DIR   := $(BUILD)/periph
PERIPH_RTL   := rtl/common/cdc_bit_sync.sv rtl/host/i2c_master.sv rtl/host/mdio_master.sv
PERIPH_TOPS  := i2c_master mdio_master
PERIPH_FREQ  ?= 167
PERIPH_SEEDS ?= 1 2 3

LINT_RUNS += lint-periph
FULL_RUNS += ooc-periph

.PHONY: lint-periph ooc-periph

# ---------------------------------------------------------------------------
# Lint and parse
# ---------------------------------------------------------------------------

lint-periph:
	@mkdir -p $(PERIPH_DIR)
	for top in $(PERIPH_TOPS); do \
	  verilator --lint-only -Wall --top-module $$top $(PERIPH_RTL) || exit 1; \
	  TMPDIR=/tmp yosys -q -l $(PERIPH_DIR)/slang-$$top.log -p "read_slang --top $$top $(PERIPH_RTL); \
	    hierarchy -check -top $$top; proc; check -assert" || exit 1; \
	done

# ---------------------------------------------------------------------------
# Out-of-context timing, both units on clk_sys at the 125 MHz target
# ---------------------------------------------------------------------------

# Every seed of every unit is run and listed before the verdict
ooc-periph:
	@mkdir -p $(PERIPH_DIR)/ooc
	rm -f $(PERIPH_DIR)/ooc/summary.txt
	status=0; \
	for top in $(PERIPH_TOPS); do \
	  for seed in $(PERIPH_SEEDS); do \
	    rm -f $(PERIPH_DIR)/ooc/$$top-$$seed/summary.txt; \
	    $(MAKE) --no-print-directory ooc UNIT=$$top FREQ=$(PERIPH_FREQ) SEED=$$seed \
	      OOC_DIR=$(PERIPH_DIR)/ooc/$$top-$$seed OOC_SOURCES="$(PERIPH_RTL)" \
	      > $(PERIPH_DIR)/ooc/$$top-$$seed.log 2>&1 || status=1; \
	    if [ -s $(PERIPH_DIR)/ooc/$$top-$$seed/summary.txt ]; then \
	      cat $(PERIPH_DIR)/ooc/$$top-$$seed/summary.txt >> $(PERIPH_DIR)/ooc/summary.txt; \
	    else \
	      echo "$$top seed $$seed no summary, see $(PERIPH_DIR)/ooc/$$top-$$seed.log" \
	        >> $(PERIPH_DIR)/ooc/summary.txt; status=1; \
	    fi; \
	  done; \
	done; \
	cat $(PERIPH_DIR)/ooc/summary.txt; \
	exit $$status
