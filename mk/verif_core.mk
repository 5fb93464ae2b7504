# ===========================================================================
# verif_core.mk : core testbenches against the model
# ===========================================================================

VC_DIR      := $(BUILD)/verif_core
VC_SRC      := tests/unit/core
VC_HARNESS  := $(VC_SRC)/harness.hpp
VC_RTL       = $(filter-out rtl/core/front_ooc.sv,$(wildcard rtl/core/*.sv))
VC_CELL_DIR ?= rtl/cells
VC_CELLS     = $(VC_CELL_DIR)/cells_pkg.sv $(filter-out %/cells_pkg.sv,$(wildcard $(VC_CELL_DIR)/*.sv))
VC_SCENES   := $(wildcard tests/cases/scenes/*.json)
VC_NAMES    := $(patsubst tests/cases/scenes/%.json,%,$(VC_SCENES))

VC_BUILD_JOBS ?= 3

# Undriven state starts random, with a fixed seed per run
VC_XSEED    ?= 7
VC_PLUSARGS  = +verilator+rand+reset+2 +verilator+seed+$(VC_XSEED)

# Reduced configurations: WIDTH HEIGHT COARSE_DISP LINE_CYCLES. In the wide
# one the last full right disparity of a row leaves in cycle 720 of its
# period, and lines of 800 cycles leave 80 to spare.
VC_SMALL    := 128 64 8 400
VC_SCENE    := 160 96 16 480
VC_FULL     := 1280 800 $(COARSE_RANGE) 2000
VC_WIDE     := 384 48 70 800
VC_XPROP    := 64 16 8 200

# The first release's range, N = 64, in the wide configuration and at full
# size
VC_WIDE64   := 384 48 64 800
VC_FULL64   := 1280 800 64 2000

CI_TESTS  += test-core-front test-core-match test-core-frames test-core-edges test-core-abort \
             test-core-reset test-core-scenes test-core-xprop test-core-checks \
             test-core-wide-random test-core-wide-edges test-core-wide-abort test-core-wide-reset
CI_TESTS  += test-core-wide64-random test-core-wide64-edges
FULL_RUNS += full-core-scenes full-core-scenes-64

.PHONY: test-core-front test-core-match test-core-frames test-core-edges test-core-abort \
        test-core-reset test-core-scenes test-core-xprop test-core-checks full-core-scenes \
        test-core-wide-random test-core-wide-edges test-core-wide-abort test-core-wide-reset \
        test-core-wide64-random test-core-wide64-edges full-core-scenes-64

# ---------------------------------------------------------------------------
# Verilator builds
# ---------------------------------------------------------------------------

# $(1) build folder, $(2) wrapper, $(3) configuration. Each build runs under
# its own lock because several checks share it and run_suite starts them in
# parallel.
define vc_build
$(VC_DIR)/$(1)/V$(2): $(VC_SRC)/$(2).sv $(VC_SRC)/$(2).cpp $(VC_HARNESS) $$(VC_RTL) $$(VC_CELLS) $(MODEL_LIB)
	@mkdir -p $$(@D)
	@echo "verilator $(2) $(3) in $$(@D)"
	@verilator --cc --exe --build -j $(VC_BUILD_JOBS) --top-module $(2) -Wno-fatal -Wno-lint -Wno-style \
	  --x-assign unique --x-initial unique --Mdir $$(@D) -o V$(2) \
	  -GWIDTH=$(word 1,$(3)) -GHEIGHT=$(word 2,$(3)) $(if $(filter tb_front,$(2)),,-GCOARSE_DISP=$(word 3,$(3))) \
	  -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O1" \
	  -CFLAGS "-std=c++17 -I$(CURDIR)/$(MODEL_INC) -I$(CURDIR)/$(VC_SRC) \
	    -DTB_WIDTH=$(word 1,$(3)) -DTB_HEIGHT=$(word 2,$(3)) -DTB_COARSE_DISP=$(word 3,$(3))" \
	  -LDFLAGS "$(CURDIR)/$(MODEL_LIB)" \
	  $$(VC_CELLS) $$(VC_RTL) $(VC_SRC)/$(2).sv $(CURDIR)/$(VC_SRC)/$(2).cpp > $(VC_DIR)/$(1)/build.log 2>&1 \
	  || { tail -30 $(VC_DIR)/$(1)/build.log; exit 1; }
endef

$(eval $(call vc_build,front,tb_front,$(VC_SMALL)))
$(eval $(call vc_build,match,tb_match,$(VC_SMALL)))
$(eval $(call vc_build,core,tb_core,$(VC_SMALL)))
$(eval $(call vc_build,core_scene,tb_core,$(VC_SCENE)))
$(eval $(call vc_build,core_full,tb_core,$(VC_FULL)))
$(VC_DIR)/core_full/Vtb_core: $(COARSE_STAMP)
$(eval $(call vc_build,core_wide,tb_core,$(VC_WIDE)))
$(eval $(call vc_build,core_wide64,tb_core,$(VC_WIDE64)))
$(eval $(call vc_build,core_full64,tb_core,$(VC_FULL64)))

# $(1) build folder, $(2) wrapper
vc_lock = @mkdir -p $(VC_DIR) && flock $(VC_DIR)/model.lock $(MAKE) --no-print-directory $(MODEL_LIB) && \
	  flock $(VC_DIR)/$(1).lock $(MAKE) --no-print-directory $(VC_DIR)/$(1)/V$(2)

# $(1) build folder, $(2) wrapper, $(3) line cycles, $(4) run name, $(5) options
vc_run = $(VC_DIR)/$(1)/V$(2) --line-cycles $(3) $(5) $(VC_PLUSARGS) > $(VC_DIR)/$(1)/$(4).log 2>&1; \
	  code=$$?; grep -E "^(configuration|frame|period|ERROR|first mismatch|simulated|PASS|FAIL)" \
	  $(VC_DIR)/$(1)/$(4).log | head -40; echo "$(4): exit $$code"; test $$code -eq 0

# ---------------------------------------------------------------------------
# Reduced frames
# ---------------------------------------------------------------------------

VC_SMALL_LINE := $(word 4,$(VC_SMALL))

test-core-front:
	$(call vc_lock,front,tb_front)
	@status=0; for scenario in random edges abort reset; do \
	  $(call vc_run,front,tb_front,$(VC_SMALL_LINE),$$scenario,--scenario $$scenario) || status=1; \
	done; exit $$status

test-core-match:
	$(call vc_lock,match,tb_match)
	@status=0; for scenario in random edges abort reset; do \
	  $(call vc_run,match,tb_match,$(VC_SMALL_LINE),$$scenario,--scenario $$scenario) || status=1; \
	done; \
	$(call vc_run,match,tb_match,$(VC_SMALL_LINE),jitter,--scenario random --jitter --seed 3) || status=1; \
	exit $$status

# The second run leaves the 28 blank lines that the core needs at least
test-core-frames:
	$(call vc_lock,core,tb_core)
	@status=0; \
	$(call vc_run,core,tb_core,$(VC_SMALL_LINE),frames,--scenario random) || status=1; \
	$(call vc_run,core,tb_core,$(VC_SMALL_LINE),frames_short,--scenario random --blank-lines 28 --seed 5) \
	  || status=1; exit $$status

test-core-edges:
	$(call vc_lock,core,tb_core)
	@$(call vc_run,core,tb_core,$(VC_SMALL_LINE),edges,--scenario edges)

test-core-abort:
	$(call vc_lock,core,tb_core)
	@$(call vc_run,core,tb_core,$(VC_SMALL_LINE),abort,--scenario abort)

test-core-reset:
	$(call vc_lock,core,tb_core)
	@$(call vc_run,core,tb_core,$(VC_SMALL_LINE),reset,--scenario reset)

# ---------------------------------------------------------------------------
# Disparities of 256 and above
# ---------------------------------------------------------------------------

# At 384 columns and 70 coarse disparities every scenario puts surfaces
# beyond disparity 255 in view, so each run must output valid words there.
VC_WIDE_SCENARIOS := random edges abort reset

$(VC_WIDE_SCENARIOS:%=test-core-wide-%): test-core-wide-%:
	$(call vc_lock,core_wide,tb_core)
	@$(call vc_run,core_wide,tb_core,$(word 4,$(VC_WIDE)),$*,--scenario $* --min-high 1); \
	  status=$$?; grep "^output words of disparity" $(VC_DIR)/core_wide/$*.log; exit $$status

# ---------------------------------------------------------------------------
# The range of the first release
# ---------------------------------------------------------------------------

# A run at N = 64 must name that range in its configuration line and put no
# output word above disparity 4N - 1 = 255. A build at 70 sees surfaces up
# to 279 in these scenarios and fails, whether the model was built at 70 as
# well or at 64. $(1) log
vc_range64 = grep -q "^configuration .*, COARSE_DISP 64," $(1) && \
	  high=$$(sed -n 's/^output words of disparity 256 or more \([0-9]*\), valid [0-9]*, largest disparity \([0-9]*\)$$/\1:\2/p' $(1)) && \
	  test -n "$$high" && test $${high%%:*} -eq 0 && test $${high\#*:} -le 255 \
	  || { echo "$(1): not a run of the range N = 64 (configuration and largest disparity above)"; false; }

VC_WIDE64_SCENARIOS := random edges

$(VC_WIDE64_SCENARIOS:%=test-core-wide64-%): test-core-wide64-%:
	$(call vc_lock,core_wide64,tb_core)
	@$(call vc_run,core_wide64,tb_core,$(word 4,$(VC_WIDE64)),$*,--scenario $*); \
	  status=$$?; grep "^output words of disparity" $(VC_DIR)/core_wide64/$*.log; \
	  $(call vc_range64,$(VC_DIR)/core_wide64/$*.log) || status=1; exit $$status

# ---------------------------------------------------------------------------
# The checks themselves
# ---------------------------------------------------------------------------

# Each run plants one wrong expectation in the last frame of the random
# scenario and must fail with an error that names it. The places follow
# from the 128x64 size: column 65, row 32 at full resolution.
VC_PLANTED := output:core:mismatch.output.frame.5.row.32.column.65. \
              tap:core:mismatch.half.right.frame.5.row.16.column.32. \
              flag:core:mismatch.full.left.frame.5.row.32.column.65. \
              count:core:frame.5.row.0.carries.count \
              schedule:core:frame.0.row.0.starts.in.cycle \
              transform:front:mismatch.quarter.transform.right.frame.5.row.8.column.16.

test-core-checks:
	$(call vc_lock,core,tb_core)
	$(call vc_lock,front,tb_front)
	@status=0; for planted in $(VC_PLANTED); do \
	  IFS=: read fault unit pattern <<< "$$planted"; \
	  log=$(VC_DIR)/$$unit/planted_$$fault.log; \
	  $(VC_DIR)/$$unit/Vtb_$$unit --line-cycles $(VC_SMALL_LINE) --scenario random --perturb $$fault \
	    $(VC_PLUSARGS) > $$log 2>&1; code=$$?; \
	  if [ $$code -eq 1 ] && grep -qE "^ERROR.*$$pattern" $$log; then \
	    echo "planted $$fault: caught"; \
	  else \
	    echo "planted $$fault: not caught (exit $$code), see $$log"; status=1; \
	  fi; \
	done; exit $$status

# ---------------------------------------------------------------------------
# Rendered scenes
# ---------------------------------------------------------------------------

# render.py writes layers.pgm last, so the rules name it
$(VC_DIR)/scenes_small/%/layers.pgm: tests/cases/scenes/%.json scripts/scenes/render.py
	OMP_NUM_THREADS=1 $(PYTHON) scripts/scenes/render.py $< --out $(@D) \
	  --size $(word 1,$(VC_SCENE))x$(word 2,$(VC_SCENE))

$(VC_DIR)/scenes_full/%/layers.pgm: tests/cases/scenes/%.json scripts/scenes/render.py
	OMP_NUM_THREADS=1 $(PYTHON) scripts/scenes/render.py $< --out $(@D)

# Every scene back to back in one run
test-core-scenes:
	@test -n "$(VC_NAMES)" || { echo "test-core-scenes: no scene files"; exit 1; }
	$(MAKE) --no-print-directory -j3 $(VC_NAMES:%=$(VC_DIR)/scenes_small/%/layers.pgm)
	$(call vc_lock,core_scene,tb_core)
	@$(call vc_run,core_scene,tb_core,$(word 4,$(VC_SCENE)),scenes,--scenario pairs \
	  $(foreach name,$(VC_NAMES),--pair $(VC_DIR)/scenes_small/$(name)/left.pgm $(VC_DIR)/scenes_small/$(name)/right.pgm))

# One run per scene at full size, three at a time, then a summary table.
# $(1) build folder, $(2) render folder, $(3) line cycles, $(4) name of a
# further check of each log, or empty
define vc_full_scenes
	@test -n "$(VC_NAMES)" || { echo "$@: no scene files"; exit 1; }
	$(MAKE) --no-print-directory -j3 $(VC_NAMES:%=$(VC_DIR)/$(2)/%/layers.pgm)
	$(call vc_lock,$(1),tb_core)
	@rm -f $(VC_DIR)/$(1)/*.log $(VC_DIR)/$(1)/summary.txt
	@printf "%s\n" $(VC_NAMES) | xargs -P 3 -I {} sh -c \
	  '$(VC_DIR)/$(1)/Vtb_core --line-cycles $(3) --scenario pairs \
	     --pair $(VC_DIR)/$(2)/{}/left.pgm $(VC_DIR)/$(2)/{}/right.pgm $(VC_PLUSARGS) \
	     > $(VC_DIR)/$(1)/{}.log 2>&1; echo "{} exit $$?"'
	@status=0; for name in $(VC_NAMES); do \
	  log=$(VC_DIR)/$(1)/$$name.log; \
	  cycles=$$(sed -n 's/^simulated \([0-9]*\) cycles in \([0-9.]*\) s.*/\1/p' $$log); \
	  seconds=$$(sed -n 's/^simulated \([0-9]*\) cycles in \([0-9.]*\) s.*/\2/p' $$log); \
	  result=$$(grep -E "^(PASS|FAIL)" $$log | tail -1); \
	  test -n "$$cycles" && grep -q "^PASS" $$log || status=1;$(if $(4), $(call $(4),$$log) || status=1;) \
	  printf "%-16s %10s %8s  %s\n" $$name "$${cycles:-none}" "$${seconds:-none}" "$${result:-no result}" \
	    >> $(VC_DIR)/$(1)/summary.txt; \
	  grep "^first mismatch" $$log >> $(VC_DIR)/$(1)/summary.txt || true; \
	done; cat $(VC_DIR)/$(1)/summary.txt; exit $$status
endef

full-core-scenes:
	@echo "coarse range $(COARSE_RANGE)"
	$(call vc_full_scenes,core_full,scenes_full,$(word 4,$(VC_FULL)),)

# The same at N = 64, with scenes rendered into a folder of its own so that
# the two runs never race on the renders
$(VC_DIR)/scenes_full64/%/layers.pgm: tests/cases/scenes/%.json scripts/scenes/render.py
	OMP_NUM_THREADS=1 $(PYTHON) scripts/scenes/render.py $< --out $(@D)

full-core-scenes-64:
	@echo "coarse range 64"
	$(call vc_full_scenes,core_full64,scenes_full64,$(word 4,$(VC_FULL64)),vc_range64)

# ---------------------------------------------------------------------------
# Four-state run after reset
# ---------------------------------------------------------------------------

VC_XDIR  = $(VC_DIR)/xprop/$(word 1,$(VC_XPROP))x$(word 2,$(VC_XPROP))_$(word 3,$(VC_XPROP))
VC_XPLUS ?=

$(VC_XDIR)/make_vectors: $(VC_SRC)/make_vectors.cpp $(VC_HARNESS) $(MODEL_LIB) $(MODEL_HEADERS)
	@mkdir -p $(@D)
	$(MODEL_CXX) -std=c++17 -O2 -Wall -Wextra -I$(MODEL_INC) \
	  -DTB_WIDTH=$(word 1,$(VC_XPROP)) -DTB_HEIGHT=$(word 2,$(VC_XPROP)) -DTB_COARSE_DISP=$(word 3,$(VC_XPROP)) \
	  $< $(MODEL_LIB) -o $@

test-core-xprop:
	@mkdir -p $(VC_XDIR)
	flock $(VC_DIR)/model.lock $(MAKE) --no-print-directory $(VC_XDIR)/make_vectors VC_XPROP="$(VC_XPROP)"
	rm -f $(VC_XDIR)/pixels.hex $(VC_XDIR)/words.hex $(VC_XDIR)/sim $(VC_XDIR)/run.log
	$(VC_XDIR)/make_vectors edges $(VC_XDIR)
	iverilog -g2012 -o $(VC_XDIR)/sim -s tb_core_x \
	  -Ptb_core_x.WIDTH=$(word 1,$(VC_XPROP)) -Ptb_core_x.HEIGHT=$(word 2,$(VC_XPROP)) \
	  -Ptb_core_x.COARSE_DISP=$(word 3,$(VC_XPROP)) -Ptb_core_x.LINE_CYCLES=$(word 4,$(VC_XPROP)) \
	  $(VC_CELLS) $(VC_RTL) $(VC_SRC)/tb_core_x.sv
	vvp -n $(VC_XDIR)/sim +vectors=$(VC_XDIR) $(VC_XPLUS) > $(VC_XDIR)/run.log 2>&1; \
	  status=$$?; grep -E "^(ERROR|PASS|FAIL|[0-9]+ output)" $(VC_XDIR)/run.log | head -20; \
	  test $$status -eq 0 && grep -q "^PASS" $(VC_XDIR)/run.log
