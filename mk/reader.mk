# ===========================================================================
# reader.mk : host reader of output packets and trace readback
# ===========================================================================

READER_DIR    := $(BUILD)/reader
READER_PYTHON := OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1 $(PYTHON)
READER_SCENES := $(patsubst tests/cases/scenes/%.json,$(READER_DIR)/scenes/%,$(wildcard tests/cases/scenes/*.json))

CI_TESTS += test-reader test-reader-top test-reader-trace-top

.PHONY: test-reader test-reader-top test-reader-trace-top

# ---------------------------------------------------------------------------
# Crafted packets and known trace words
# ---------------------------------------------------------------------------

test-reader:
	$(READER_PYTHON) tests/host/test_reader.py $(READER_DIR)/unit
	$(READER_PYTHON) tests/host/test_trace.py $(READER_DIR)/trace

# ---------------------------------------------------------------------------
# Testbench captures
# ---------------------------------------------------------------------------

# The scenes are rendered at the short frame of the testbench into a folder
# of their own, so that these runs never race tb_top_main on its renders,
# and under a lock, since run_suite starts both checks at once.
reader_value  = $(patsubst $(1)=%,%,$(filter $(1)=%,$(TBTOP_SMALL)))
reader_size   = $(call reader_value,WIDTH)x$(call reader_value,HEIGHT)
reader_list   = $(call tbtop_list,$(READER_SCENES))

$(READER_DIR)/scenes/%/layers.pgm: tests/cases/scenes/%.json scripts/scenes/render.py
	$(READER_PYTHON) scripts/scenes/render.py $< --out $(@D) --size $(reader_size)

reader_scenes = @mkdir -p $(READER_DIR) && flock $(READER_DIR)/scenes.lock $(MAKE) --no-print-directory \
	$(READER_SCENES:%=%/layers.pgm)

# The model tool is built under the lock of the short-frame testbench, which
# builds the model library too
reader_model  = @mkdir -p $(TBTOP_DIR) && flock $(TBTOP_DIR)/small.lock $(MAKE) --no-print-directory $(MODEL_TOOL)

# Scenario main with +pcap, read back and compared with the model tool on
# the same pairs
test-reader-top:
	$(reader_scenes)
	$(reader_model)
	$(call tbtop_lock,small)
	$(READER_PYTHON) tests/host/end_to_end.py --binary $(TBTOP_DIR)/small/Vtb_top --model $(MODEL_TOOL) \
	  --scenes $(reader_list) --work $(READER_DIR)/top

# Scenario trace_sources with +readback_file, decoded and compared with the
# model's streams at the traced places
test-reader-trace-top:
	$(reader_scenes)
	$(reader_model)
	$(call tbtop_lock,small)
	$(READER_PYTHON) tests/host/trace_end_to_end.py --binary $(TBTOP_DIR)/small/Vtb_top --model $(MODEL_TOOL) \
	  --scenes $(reader_list) --work $(READER_DIR)/trace_top

# ---------------------------------------------------------------------------
# Full-size capture
# ---------------------------------------------------------------------------

# Scenario main of the full-size build at the product's range, sensors at
# 80 MHz as in full-top, read back and compared with the model. The
# forwarded pairs step through every scene, high_range included, so the
# reader must decode disparities of 256 and more.
FULL_RUNS += test-reader-full

.PHONY: test-reader-full

# The run holds a lock on its work folder, because full-receiver takes its
# capture from there
reader_full_scenes = $(call tbtop_list,$(TBTOP_SCENES:%=$(TBTOP_DIR)/scenes_full/%))
reader_full_run    = $(READER_PYTHON) tests/host/end_to_end.py --binary $(TBTOP_DIR)/full/Vtb_top --model $(MODEL_TOOL) \
	--scenes $(reader_full_scenes) --work $(READER_DIR)/full --triggers 10 --timeout 5400 --min-high 1 \
	--plusargs "$(TBTOP_FULL_PCLK)"

test-reader-full:
	@echo "coarse range $(COARSE_RANGE)"
	@$(MAKE) --no-print-directory $(TBTOP_SCENES:%=$(TBTOP_DIR)/scenes_full/%/layers.pgm)
	$(reader_model)
	$(call tbtop_lock,full)
	@mkdir -p $(READER_DIR)
	flock $(READER_DIR)/full.lock env $(reader_full_run)
