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

full:
	$(PYTHON) scripts/run_suite.py --jobs $(JOBS) $(FULL_RUNS)

clean:
	rm -rf $(BUILD)/*

help:
	@echo "ci lint test synth model full: $(words $(CI_TESTS)) tests, $(words $(FULL_RUNS)) full-size runs"
