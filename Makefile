# ===========================================================================
# Makefile : hussar-proto build, test and sign-off targets
# ===========================================================================

SHELL      := /bin/bash
BUILD      ?= build
PYTHON     ?= python3
JOBS       ?= $(shell nproc)

# Coarse disparity count N of the product build (COARSE_DISP), 70 since the
# range change. Synthesis of the FPGA top, the full-size top-level and core
# runs and the model runs at full size take it. N = 64, the first release,
# stays a supported build, which lint-top-64 elaborates in CI, because the
# short frames of CI are too narrow for either range.
COARSE_RANGE ?= 70

CI_TESTS   :=
FULL_RUNS  :=
MODEL_RUNS :=
LINT_RUNS  :=
SYNTH_RUNS :=

.PHONY: all ci test lint model synth full clean help

all: ci

# Rewritten only when the range changes, so that the builds that depend on
# it are redone for another range
COARSE_STAMP := $(BUILD)/coarse_range.txt

$(COARSE_STAMP): FORCE
	@mkdir -p $(@D)
	@echo $(COARSE_RANGE) | cmp -s - $@ || echo $(COARSE_RANGE) > $@

FORCE:

include $(sort $(wildcard mk/*.mk))

# ---------------------------------------------------------------------------
# Suites
# ---------------------------------------------------------------------------

ci:
	$(PYTHON) scripts/run_suite.py --jobs $(JOBS) $(LINT_RUNS) $(CI_TESTS) $(SYNTH_RUNS)

test:
	$(PYTHON) scripts/run_suite.py --jobs $(JOBS) $(CI_TESTS)

lint:
	$(PYTHON) scripts/run_suite.py --jobs $(JOBS) $(LINT_RUNS)

synth:
	$(PYTHON) scripts/run_suite.py --jobs 2 $(SYNTH_RUNS)

model:
	$(PYTHON) scripts/run_suite.py --jobs 2 $(MODEL_RUNS)

# The longest runs start first, and each has a time limit of its own: place
# and route of four seeds from synthesis, the full-size netlist run (which
# limits itself to four hours), the full-length run with the trace (three
# hours) and the coverage build.
FULL_FIRST  := full-pnr netlist-full full-top-trace tbtop-coverage full-top full-loss-pclk-mid full-loss-cable-mid \
               full-loss-cable-blank full-loss-trigger-skip full-loss-reset
FULL_LIMITS := full-pnr=14400 netlist-full=14700 test-reader-full=7200 full-top-trace=11400 tbtop-coverage=7200 full-top=7200 full-accuracy=7200 \
               full-loss-pclk-mid=5400 full-loss-cable-mid=5400 full-loss-cable-blank=5400 full-loss-trigger-skip=5400 \
               full-loss-reset=5400 \
               full-receiver=7200 full-host-bringup=5400 full-host-trace=5400 full-register-map=5400
FULL_JOBS   ?= 8

full:
	SOURCE_MARK=$$(git rev-parse --short HEAD)$$(git status --porcelain | grep -q . && echo -dirty) \
	$(PYTHON) scripts/run_suite.py --jobs $(FULL_JOBS) $(FULL_LIMITS:%=--limit %) \
	  $(foreach t,$(FULL_FIRST),$(filter $(t),$(FULL_RUNS))) $(filter-out $(FULL_FIRST),$(FULL_RUNS))

clean:
	rm -rf $(BUILD)/*

help:
	@echo "ci lint test synth model full: $(words $(CI_TESTS)) tests, $(words $(FULL_RUNS)) full-size runs"
