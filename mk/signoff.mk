# ===========================================================================
# signoff.mk : routed clock-crossing check of the whole design
# ===========================================================================

SIGNOFF_DIR    := $(BUILD)/signoff
SEED           ?= 1
CROSSINGS_RUN  ?= $(BUILD)/top
CROSSINGS      := $(PYTHON) scripts/check_crossings.py
CROSSING_CASES := tests/cases/crossings

CI_TESTS  += test-crossings-bad

.PHONY: check-crossings test-crossings-bad

# ---------------------------------------------------------------------------
# Routed design
# ---------------------------------------------------------------------------

# Reads the netlist and the report of the last place and route of the seed,
# and writes its table beside them.
# make full-pnr runs it on every seed after routing.
check-crossings:
	@mkdir -p $(SIGNOFF_DIR)
	$(CROSSINGS) --netlist $(CROSSINGS_RUN)/synth/netlist.json \
	  --report $(CROSSINGS_RUN)/pnr/seed$(SEED)/report.json --lpf fpga/hussar.lpf \
	  --output $(CROSSINGS_RUN)/pnr/seed$(SEED)/crossings.txt > $(CROSSINGS_RUN)/pnr/seed$(SEED)/crossings.log; \
	  status=$$?; tail -n 12 $(CROSSINGS_RUN)/pnr/seed$(SEED)/crossings.log; exit $$status

# ---------------------------------------------------------------------------
# Hand-made cases, one good and the others each with one fault
# ---------------------------------------------------------------------------

# Each case gives the netlist, the report, the LPF and the message expected,
# or "pass". The malformed LPF is made from the good one by sed.
CROSSING_RUNS := \
  bundled    bundled.json  bundled_report.json       clocks.lpf  pass \
  unsynced   unsynced.json unsynced_report.json      clocks.lpf  'unknown crossing u_sink.word (clk_a to clk_b)' \
  long       bundled.json  bundled_long_report.json  clocks.lpf  'routed delay 24.60 ns exceeds the bound 20.00 ns' \
  skew       gray.json     gray_skew_report.json     clocks.lpf  'pointer skew 11.70 ns exceeds 10.00 ns' \
  no-section bundled.json  no_timing_report.json     clocks.lpf  'has no detailed_net_timings section' \
  bad-lpf    bundled.json  bundled_report.json       broken.lpf  'unparsed line'

test-crossings-bad:
	@mkdir -p $(SIGNOFF_DIR)/cases
	sed 's/"clk_b" 50 MHz;/"clk_b" 50MHz/' $(CROSSING_CASES)/clocks.lpf > $(SIGNOFF_DIR)/cases/broken.lpf
	cmp -s $(SIGNOFF_DIR)/cases/broken.lpf $(CROSSING_CASES)/clocks.lpf && \
	  { echo "bad-lpf: the expression changed nothing"; exit 1; }; \
	set -- $(CROSSING_RUNS); \
	while [ $$# -ge 5 ]; do \
	  lpf=$(CROSSING_CASES)/$$4; [ -f $$lpf ] || lpf=$(SIGNOFF_DIR)/cases/$$4; \
	  log=$(SIGNOFF_DIR)/cases/$$1.log; \
	  cp $(CROSSING_CASES)/$$2 $(CROSSING_CASES)/$$3 $(SIGNOFF_DIR)/cases/; \
	  touch $(SIGNOFF_DIR)/cases/$$3; \
	  $(CROSSINGS) --netlist $(SIGNOFF_DIR)/cases/$$2 --report $(SIGNOFF_DIR)/cases/$$3 \
	    --lpf $$lpf --output $(SIGNOFF_DIR)/cases/$$1.txt > $$log; status=$$?; \
	  if [ "$$5" = pass ]; then \
	    [ $$status -eq 0 ] || { echo "$$1: the check failed"; cat $$log; exit 1; }; \
	    echo "$$1: passed, $$(tail -n 1 $$log)"; \
	  else \
	    [ $$status -ne 0 ] || { echo "$$1: the check passed"; cat $$log; exit 1; }; \
	    grep -qF "$$5" $$log || { echo "$$1: no '$$5'"; cat $$log; exit 1; }; \
	    echo "$$1: caught, $$(grep -c FAIL $$log) failures"; \
	  fi; \
	  shift 5; \
	done
