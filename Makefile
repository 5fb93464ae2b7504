# ===========================================================================
# Makefile : hussar-proto build, test and sign-off targets
# ===========================================================================

SHELL      := /bin/bash
BUILD      ?= build
PYTHON     ?= python3
JOBS       ?= $(shell nproc)

CI_TESTS   :=
FULL_RUNS  :=
MODEL_RUNS :=
LINT_RUNS  :=
SYNTH_RUNS :=

.PHONY: all ci test lint model synth full clean help

all: ci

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
# and route of four seeds from synthesis, the full-length run with the trace
# (which limits itself to three hours) and the coverage build.
FULL_FIRST  := full-pnr full-top-trace tbtop-coverage full-top
FULL_LIMITS := full-pnr=14400 full-top-trace=11400 tbtop-coverage=7200 full-top=7200 full-accuracy=7200
FULL_JOBS   ?= 8

full:
	$(PYTHON) scripts/run_suite.py --jobs $(FULL_JOBS) $(FULL_LIMITS:%=--limit %) \
	  $(foreach t,$(FULL_FIRST),$(filter $(t),$(FULL_RUNS))) $(filter-out $(FULL_FIRST),$(FULL_RUNS))

clean:
	rm -rf $(BUILD)/*

help:
	@echo "ci lint test synth model full: $(words $(CI_TESTS)) tests, $(words $(FULL_RUNS)) full-size runs"
