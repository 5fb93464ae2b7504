# ===========================================================================
# handoff.mk : hand-off document file lists against the build
# ===========================================================================

# This file is read before top.mk, so the lists are expanded when a recipe
# runs and always hold the build's current sources.
HANDOFF_DIR     = $(BUILD)/handoff
HANDOFF_DOC     = doc/handoff.rst
HANDOFF_SOURCES = $(TOP_MODELS)/cells_pkg.sv $(TOP_RTL)
HANDOFF_FOLDERS = $(TOP_MODELS) $(wildcard $(TOP_UNITS))

# $(1) document, $(2) extra sources, $(3) work folder
handoff_files = $(PYTHON) scripts/handoff_files.py --top hussar_subsystem --models $(TOP_MODELS) \
	$(foreach file,$(HANDOFF_SOURCES) $(2),--source $(file)) \
	$(foreach dir,$(HANDOFF_FOLDERS),--library $(dir)) \
	--document $(1) --work $(3)

CI_TESTS += check-handoff test-handoff-bad

.PHONY: check-handoff test-handoff-bad handoff-files

# ---------------------------------------------------------------------------
# Document against the build
# ---------------------------------------------------------------------------

check-handoff:
	@mkdir -p $(HANDOFF_DIR)
	$(call handoff_files,$(HANDOFF_DOC),,$(HANDOFF_DIR))

handoff-files:
	@mkdir -p $(HANDOFF_DIR)
	$(call handoff_files,$(HANDOFF_DOC),,$(HANDOFF_DIR)) --write

# ---------------------------------------------------------------------------
# The same check on doctored inputs
# ---------------------------------------------------------------------------

# Each case edits a copy of the document with one sed expression, which must
# change it, and expects the check to fail with the given message. The last
# case keeps the document and adds a source to the build instead.
HANDOFF_BAD_CASES := \
  row-dropped  '/^rtl\/common\/cdc_pulse\.sv /d' \
    'RTL file rtl/common/cdc_pulse.sv is read by the build and not listed' \
  unused-file  's/^rtl\/host\/host_read\.sv  /rtl\/host\/host_ooc.sv   /' \
    'RTL file rtl/host/host_ooc.sv is listed and not read by the build' \
  model-gone   '/^rtl\/cells\/icg_x1\.sv /d' \
    'model rtl/cells/icg_x1.sv is read by the build and not listed' \
  bad-table    's/^\(rtl\/sdram\/sdram_ctrl\.sv\) */\1/' \
    'the rtl-files block does not parse as one table' \
  no-block     '/^\.\. end model-files/d' \
    'no model-files block'

test-handoff-bad:
	@mkdir -p $(HANDOFF_DIR)/bad
	@set -- $(HANDOFF_BAD_CASES); \
	while [ $$# -ge 3 ]; do \
	  copy=$(HANDOFF_DIR)/bad/$$1.rst; \
	  sed "$$2" $(HANDOFF_DOC) > $$copy; \
	  cmp -s $$copy $(HANDOFF_DOC) && { echo "$$1: the expression changed nothing"; exit 1; }; \
	  if $(call handoff_files,$$copy,,$(HANDOFF_DIR)/bad) > $(HANDOFF_DIR)/bad/$$1.log 2>&1; then \
	    echo "$$1: the check passed"; exit 1; fi; \
	  grep -qF "$$3" $(HANDOFF_DIR)/bad/$$1.log || { echo "$$1: no '$$3'"; cat $(HANDOFF_DIR)/bad/$$1.log; exit 1; }; \
	  echo "$$1: caught, $$(grep -c FAIL $(HANDOFF_DIR)/bad/$$1.log) errors"; \
	  shift 3; \
	done
	@if $(call handoff_files,$(HANDOFF_DOC),rtl/core/front_ooc.sv,$(HANDOFF_DIR)/bad) \
	  > $(HANDOFF_DIR)/bad/extra-source.log 2>&1; then echo "extra-source: the check passed"; exit 1; fi
	@grep -qF "RTL file rtl/core/front_ooc.sv is read by the build and not listed" \
	  $(HANDOFF_DIR)/bad/extra-source.log || { cat $(HANDOFF_DIR)/bad/extra-source.log; exit 1; }
	@echo "extra-source: caught, $$(grep -c FAIL $(HANDOFF_DIR)/bad/extra-source.log) errors"
