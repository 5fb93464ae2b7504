# ===========================================================================
# sdram.mk : SDRAM controller lint and out-of-context timing
# ===========================================================================

SDRAM_RTL   := rtl/sdram/sdram_arbiter.sv rtl/sdram/sdram_ctrl.sv
SDRAM_TOP   := sdram_ctrl
SDRAM_BUILD := $(BUILD)/sdram
SDRAM_FREQ  := 167
SDRAM_SEED  := 1

LINT_RUNS += lint-sdram
FULL_RUNS += ooc-sdram

.PHONY: lint-sdram ooc-sdram

# ---------------------------------------------------------------------------
# Lint
# ---------------------------------------------------------------------------

lint-sdram:
	mkdir -p $(SDRAM_BUILD)
	verilator --lint-only -Wall --top-module $(SDRAM_TOP) $(SDRAM_RTL)
	TMPDIR=/tmp yosys -q -l $(SDRAM_BUILD)/slang.log -p "read_slang --top $(SDRAM_TOP) $(SDRAM_RTL)"

# ---------------------------------------------------------------------------
# Out-of-context synthesis, placement and timing
# ---------------------------------------------------------------------------

ooc-sdram:
	mkdir -p $(SDRAM_BUILD)
	rm -f $(SDRAM_BUILD)/ooc.json $(SDRAM_BUILD)/ooc-report.json
	TMPDIR=/tmp yosys -q -l $(SDRAM_BUILD)/ooc-synth.log \
	  -p "read_slang --top $(SDRAM_TOP) $(SDRAM_RTL)" \
	  -p "synth_ecp5 -nowidelut -top $(SDRAM_TOP) -json $(SDRAM_BUILD)/ooc.json"
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context \
	  --placer static --seed $(SDRAM_SEED) --freq $(SDRAM_FREQ) \
	  --json $(SDRAM_BUILD)/ooc.json --report $(SDRAM_BUILD)/ooc-report.json \
	  --log $(SDRAM_BUILD)/ooc-pnr.log --quiet
	$(PYTHON) -c 'import json, sys; \
	  report = json.load(open(sys.argv[1])); \
	  fmax = report["fmax"]["clk_sys"]["achieved"]; \
	  used = {k: v["used"] for k, v in report["utilization"].items() if v["used"]}; \
	  print(f"clk_sys {fmax:.1f} MHz against {sys.argv[2]} MHz, {used}"); \
	  sys.exit(0 if fmax >= float(sys.argv[2]) else 1)' \
	  $(SDRAM_BUILD)/ooc-report.json $(SDRAM_FREQ)
