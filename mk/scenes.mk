# ===========================================================================
# scenes.mk : model unit tests, scene renderer and accuracy runs
# ===========================================================================

SCENES_DIR      := $(BUILD)/scenes
SCENE_FILES     := $(wildcard tests/cases/scenes/*.json)
SCENE_SCRIPTS   := $(wildcard scripts/scenes/*.py)
MODEL_TEST_BIN  := $(SCENES_DIR)/test_model_unit
COMPARE_BIN     := $(SCENES_DIR)/compare_reference
MODEL_TEST_SRCS := tests/model/test_model.cpp tests/model/reference.hpp

# Keep NumPy to one thread so a run stays within its job slot
SCENES_PYTHON   := OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1 $(PYTHON)

CI_TESTS  += test-model-unit test-model-cli test-model-scenes test-scenes-render test-scenes-score
FULL_RUNS += full-accuracy full-model-scenes

.PHONY: test-model-unit test-model-cli test-model-scenes test-scenes-render test-scenes-score \
        full-accuracy full-model-scenes check-accuracy

# ---------------------------------------------------------------------------
# Model unit and command-line tests
# ---------------------------------------------------------------------------

$(MODEL_TEST_BIN): $(MODEL_TEST_SRCS) $(MODEL_LIB) $(MODEL_HEADERS)
	@mkdir -p $(@D)
	$(MODEL_CXX) -std=c++17 -O2 -Wall -Wextra -Werror -I$(MODEL_INC) -Itests/model \
	  tests/model/test_model.cpp $(MODEL_LIB) -o $@

test-model-unit: $(MODEL_TEST_BIN)
	@mkdir -p $(SCENES_DIR)/unit
	$(MODEL_TEST_BIN) --scratch $(SCENES_DIR)/unit

test-model-cli: $(MODEL_TOOL)
	$(PYTHON) tests/model/test_cli.py $(MODEL_TOOL) $(SCENES_DIR)/cli

# Model output on rendered scenes against the second reading in reference.hpp
$(COMPARE_BIN): tests/model/compare_reference.cpp tests/model/reference.hpp $(MODEL_LIB) $(MODEL_HEADERS)
	@mkdir -p $(@D)
	$(MODEL_CXX) -std=c++17 -O2 -Wall -Wextra -Werror -I$(MODEL_INC) -Itests/model \
	  tests/model/compare_reference.cpp $(MODEL_LIB) -o $@

# Renders are made by pattern rules, three at a time, then each scene is run
# through the model and the second reading at every coarse count given. The
# rules name layers.pgm because render.py writes it last.
define compare_scenes
	@test -n "$(SCENE_FILES)" || { echo "no scene files"; exit 1; }
	$(MAKE) --no-print-directory -j3 $(patsubst tests/cases/scenes/%.json,$(SCENES_DIR)/$(1)/%/layers.pgm,$(SCENE_FILES))
	@set -e; for scene in $(SCENE_FILES); do \
	  dir=$(SCENES_DIR)/$(1)/$$(basename $$scene .json); \
	  for count in $(2); do \
	    $(MODEL_TOOL) --left $$dir/left.pgm --right $$dir/right.pgm --out $$dir/model_$$count --coarse-disp $$count; \
	    $(COMPARE_BIN) $$dir/left.pgm $$dir/right.pgm $$dir/model_$$count/out.pgm $$count; \
	  done; \
	done
endef

$(SCENES_DIR)/compare_small/%/layers.pgm: tests/cases/scenes/%.json scripts/scenes/render.py
	$(SCENES_PYTHON) scripts/scenes/render.py $< --out $(@D) --size 160x96

$(SCENES_DIR)/compare_full/%/layers.pgm: tests/cases/scenes/%.json scripts/scenes/render.py
	$(SCENES_PYTHON) scripts/scenes/render.py $< --out $(@D)

test-model-scenes: $(COMPARE_BIN) $(MODEL_TOOL)
	$(call compare_scenes,compare_small,8 16)

full-model-scenes: $(COMPARE_BIN) $(MODEL_TOOL)
	@echo "coarse range $(COARSE_RANGE)"
	$(call compare_scenes,compare_full,$(sort 64 $(COARSE_RANGE)))

# ---------------------------------------------------------------------------
# Renderer and scoring
# ---------------------------------------------------------------------------

test-scenes-render:
	$(SCENES_PYTHON) scripts/scenes/test_render.py tests/cases/scenes $(SCENES_DIR)/test_render

test-scenes-score:
	$(SCENES_PYTHON) scripts/scenes/test_accuracy.py $(SCENES_DIR)/test_accuracy

# Reduced scenes for testbenches: $(BUILD)/scenes/small/<scene>/left.pgm
$(SCENES_DIR)/small/%/left.pgm: tests/cases/scenes/%.json scripts/scenes/render.py
	$(SCENES_PYTHON) scripts/scenes/render.py $< --out $(@D) --size 160x96

# ---------------------------------------------------------------------------
# Full-size accuracy
# ---------------------------------------------------------------------------

# The first release's range and the build's. Both runs write the record
# first and fail only when a scene cannot be scored. The checks then fail
# when a scene misses the 90% target. The commit is read once, by make full
# before any run or here, because the first record already changes the
# checkout.
ACCURACY_RUNS := 64:accuracy:results \
                 $(addsuffix :accuracy_$(COARSE_RANGE):results-$(COARSE_RANGE),$(filter-out 64,$(COARSE_RANGE)))

full-accuracy: $(MODEL_TOOL)
	@echo "coarse range $(COARSE_RANGE)"
	@status=0; source=$${SOURCE_MARK:-$$(git rev-parse --short HEAD)$$(git status --porcelain | grep -q . && echo -dirty)}; \
	for run in $(ACCURACY_RUNS); do \
	  IFS=: read count work block <<< "$$run"; \
	  echo "accuracy.py run, coarse count $$count"; \
	  $(SCENES_PYTHON) scripts/scenes/accuracy.py run --tool $(MODEL_TOOL) --work $(SCENES_DIR)/$$work \
	    --coarse-disp $$count --jobs 3 --record runs/accuracy.md --block $$block --source $$source || status=1; \
	done; \
	$(MAKE) --no-print-directory check-accuracy || status=1; \
	exit $$status

check-accuracy:
	@status=0; for run in $(ACCURACY_RUNS); do \
	  IFS=: read count work block <<< "$$run"; \
	  $(SCENES_PYTHON) scripts/scenes/accuracy.py check --work $(SCENES_DIR)/$$work || status=1; \
	done; \
	exit $$status
