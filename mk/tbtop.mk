# ===========================================================================
# tbtop.mk : top-level testbench of the subsystem against the model
# ===========================================================================

TBTOP_DIR     := $(BUILD)/tbtop
TBTOP_SRC     := tests/top
TBTOP_SOURCES  = $(wildcard $(TBTOP_SRC)/*.sv $(TBTOP_SRC)/*.svh $(TBTOP_SRC)/*.cpp $(TBTOP_SRC)/*.hpp)
TBTOP_TBS     := tb_clock tb_sensor tb_usb_host tb_rgmii_rx tb_top
TBTOP_CPP     := tb_top images link
TBTOP_UNITS   := rtl/common rtl/core rtl/host rtl/net rtl/sdram rtl/bridge
TBTOP_PKGS     = $(filter-out rtl/cells/%,$(wildcard rtl/*/*_pkg.sv))
TBTOP_RTL      = $(wildcard $(TBTOP_UNITS:%=%/*.sv) rtl/top/*.sv rtl/cells/*.sv)
TBTOP_CELLS   := $(TBTOP_DIR)/cells
TBTOP_SCENES  := $(patsubst tests/cases/scenes/%.json,%,$(wildcard tests/cases/scenes/*.json))

# Settings of the subsystem that short frames change. Each must be a
# parameter of hussar_subsystem.
TBTOP_DUT_PARAMETERS := WIDTH HEIGHT COARSE_DISP LINE_CYCLES BLANK_LINES POWERUP_CYCLES CLOCK_TIMEOUT \
                        LINE_TIMEOUT PULSE_CYCLES STATUS_TIMEOUT

# Configurations, as tb_top parameters. The short frame keeps the line and
# frame cadence of the sensors, and its frame time (one trigger period)
# scales every time limit of the full frame.
TBTOP_SMALL := WIDTH=128 HEIGHT=64 COARSE_DISP=8 LINE_CYCLES=200 BLANK_LINES=33 POWERUP_CYCLES=100 \
               CLOCK_TIMEOUT=2000 LINE_TIMEOUT=640 PULSE_CYCLES=125 STATUS_TIMEOUT=50331 TRIGGER_PERIOD=25000
TBTOP_FULL  := WIDTH=1280 HEIGHT=800 COARSE_DISP=64 LINE_CYCLES=2000 BLANK_LINES=33 POWERUP_CYCLES=100 \
               CLOCK_TIMEOUT=8000 LINE_TIMEOUT=6400 PULSE_CYCLES=125 STATUS_TIMEOUT=4194304 TRIGGER_PERIOD=2083333

TBTOP_SCENARIOS := main stalls drift drops edges pclk_stop domain_resets count_wrap long_latency loss_status \
                   abort latency_skew trigger_retire trigger_after_select guard_drop abort_mid_read last_aging

CI_TESTS  += $(TBTOP_SCENARIOS:%=tb_top_%) tb_top_checks
FULL_RUNS += full-top tbtop-coverage

.PHONY: $(TBTOP_SCENARIOS:%=tb_top_%) tb_top_checks full-top tbtop-coverage

# ---------------------------------------------------------------------------
# Builds
# ---------------------------------------------------------------------------

# Macros that rtl/cells lacks are generated into the build folder, and the
# committed models come first.
$(TBTOP_CELLS)/.done: rtl/cells/macros.txt scripts/gen_cells.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/gen_cells.py --list rtl/cells/macros.txt --rtl-dir $(@D) --no-doc > /dev/null
	touch $@

# The parameter list of the instance follows the names that
# hussar_subsystem declares, and a missing one stops the build.
$(TBTOP_DIR)/%/dut_parameters.svh: rtl/top/hussar_subsystem.sv mk/tbtop.mk
	@mkdir -p $(@D)
	@missing=""; list=""; \
	for name in $(TBTOP_DUT_PARAMETERS); do \
	  if grep -qE "parameter +(int +)?$$name\b" $<; then list="$$list$${list:+, }.$$name($$name)"; \
	  else missing="$$missing $$name"; fi; \
	done; \
	if [ -n "$$missing" ]; then echo "hussar_subsystem has no parameter$$missing, which the testbench sets"; exit 1; fi; \
	printf '`define TB_DUT_PARAMETERS %s\n' "$$list" > $@

# Verilation takes about ten seconds and g++ the rest. -O1 halves the g++
# time of -O2 and costs about 6% of simulation speed, and -O0 on the slow
# path gains nothing.
TBTOP_OPT_FAST  ?= -O1
TBTOP_OPT_SLOW  ?= -O1
TBTOP_VERILATOR := verilator --cc --exe --build --timing --build-jobs 3 --top-module tb_top -Wno-fatal -Wno-lint \
                   -Wno-style --timescale 1ps/1ps --x-assign unique --x-initial unique

# $(1) configuration name, $(2) settings, $(3) further options
define tbtop_build
$(TBTOP_DIR)/$(1)/Vtb_top: $(TBTOP_DIR)/$(1)/dut_parameters.svh $(TBTOP_CELLS)/.done $$(TBTOP_SOURCES) \
    $$(TBTOP_RTL) tests/models/sdram_model.sv $(MODEL_LIB)
	@echo "verilator tb_top $(1) in $$(@D)"
	@$(TBTOP_VERILATOR) $(3) --Mdir $$(@D)/obj -o ../Vtb_top \
	  $(foreach setting,$(2),-G$(setting)) -MAKEFLAGS "OPT_FAST=$(TBTOP_OPT_FAST) OPT_SLOW=$(TBTOP_OPT_SLOW)" \
	  -CFLAGS "-std=c++17 -I$(CURDIR)/$(MODEL_INC) -I$(CURDIR)/$(TBTOP_SRC)" -LDFLAGS "$(CURDIR)/$(MODEL_LIB)" \
	  +incdir+$$(@D) +incdir+$(TBTOP_SRC) -y rtl/cells -y $(TBTOP_CELLS) $(TBTOP_UNITS:%=-y %) \
	  rtl/cells/cells_pkg.sv $$(TBTOP_PKGS) rtl/top/hussar_subsystem.sv tests/models/sdram_model.sv \
	  $(TBTOP_TBS:%=$(TBTOP_SRC)/%.sv) $(TBTOP_CPP:%=$(CURDIR)/$(TBTOP_SRC)/%.cpp) \
	  > $$(@D)/build.log 2>&1 || { grep -E "%Error|error" $$(@D)/build.log | head -20; exit 1; }
endef

$(eval $(call tbtop_build,small,$(TBTOP_SMALL)))
$(eval $(call tbtop_build,full,$(TBTOP_FULL)))
$(eval $(call tbtop_build,coverage,$(TBTOP_SMALL),--coverage-line))

# Several checks share a build and run_suite starts them in parallel
tbtop_lock = @mkdir -p $(TBTOP_DIR) && flock $(TBTOP_DIR)/$(1).lock $(MAKE) --no-print-directory \
	$(MODEL_LIB) $(TBTOP_DIR)/$(1)/Vtb_top

$(TBTOP_DIR)/scenes_small/%/layers.pgm: tests/cases/scenes/%.json scripts/scenes/render.py
	OMP_NUM_THREADS=1 $(PYTHON) scripts/scenes/render.py $< --out $(@D) --size 128x64

$(TBTOP_DIR)/scenes_full/%/layers.pgm: tests/cases/scenes/%.json scripts/scenes/render.py
	OMP_NUM_THREADS=1 $(PYTHON) scripts/scenes/render.py $< --out $(@D)

# ---------------------------------------------------------------------------
# Scenarios on short frames
# ---------------------------------------------------------------------------

# $(1) configuration, $(2) scenario, $(3) log name, $(4) plusargs. A run
# passes only with exit code 0 and PASS as its last verdict.
tbtop_run = log=$(TBTOP_DIR)/$(1)/$(3).log; \
	timeout 1800 $(TBTOP_DIR)/$(1)/Vtb_top +scenario=$(2) $(4) > $$log 2>&1; code=$$?; \
	grep -E "^(ERROR|configuration|scenario|compared|input|output|link|sdram|simulated|PASS|FAIL)|status packet .* after|dropped by|released" \
	  $$log | head -60; verdict=$$(grep -E "^(PASS|FAIL)" $$log | tail -1); \
	echo "$(3): exit $$code, $${verdict:-no verdict}"; test $$code -eq 0 && test "$$verdict" = PASS

tbtop_comma := ,
tbtop_space := $(subst x, ,x)
tbtop_list   = $(subst $(tbtop_space),$(tbtop_comma),$(strip $(1)))

tb_top_main: $(TBTOP_SCENES:%=$(TBTOP_DIR)/scenes_small/%/layers.pgm)
	@test -n "$(TBTOP_SCENES)" || { echo "tb_top_main: no scene files"; exit 1; }
	$(call tbtop_lock,small)
	@$(call tbtop_run,small,main,main,+scenes=$(call tbtop_list,$(TBTOP_SCENES:%=$(TBTOP_DIR)/scenes_small/%)))

$(filter-out tb_top_main,$(TBTOP_SCENARIOS:%=tb_top_%)): tb_top_%:
	$(call tbtop_lock,small)
	@$(call tbtop_run,small,$*,$*,)

# ---------------------------------------------------------------------------
# The checks themselves
# ---------------------------------------------------------------------------

# Each run plants one fault in the testbench's own view of the design and
# must fail with the message that the fault should cause.
TBTOP_PLANTED := word:main:frame.3.row.32.column.65.word \
                 count:main:frame.3.forwarded,.but.no.sensor.sent \
                 row:main:frame.1.sent.row.5.segment.0,.expected.row.4.segment.1 \
                 period:main:trigger:.25000.cycles.after.the.one.before,.expected.25001 \
                 fcs:smoke:FCS.0x \
                 checksum:smoke:IPv4.header.checksum \
                 id:smoke:identification.2,.expected.1 \
                 usb:smoke:response.command \
                 preset:last_aging:forwarded.after.pair.[0-9]+.and.the.preset \
                 cut:trigger_after_select:replayed.after.the.cut.of.pair

tb_top_checks:
	$(call tbtop_lock,small)
	@status=0; for planted in $(TBTOP_PLANTED); do \
	  IFS=: read fault scenario pattern <<< "$$planted"; \
	  log=$(TBTOP_DIR)/small/planted_$$fault.log; \
	  timeout 900 $(TBTOP_DIR)/small/Vtb_top +scenario=$$scenario +perturb=$$fault +triggers=6 > $$log 2>&1; \
	  code=$$?; \
	  if [ $$code -ne 0 ] && grep -qE "^ERROR.*($$pattern)" $$log && grep -q "^FAIL" $$log; then \
	    echo "planted $$fault: caught, $$(grep -m1 -E "^ERROR.*($$pattern)" $$log)"; \
	  else \
	    echo "planted $$fault: not caught (exit $$code), see $$log"; status=1; \
	  fi; \
	done; exit $$status

# ---------------------------------------------------------------------------
# Full-length run
# ---------------------------------------------------------------------------

# Replayed pairs at 1280 x 800 with both sensors near 80 MHz, and the
# measured input, output and link rates
full-top: $(TBTOP_SCENES:%=$(TBTOP_DIR)/scenes_full/%/layers.pgm)
	$(call tbtop_lock,full)
	@$(call tbtop_run,full,main,main,+triggers=10 +pclk_l_ps=12505 +pclk_r_ps=12495 \
	  +scenes=$(call tbtop_list,$(TBTOP_SCENES:%=$(TBTOP_DIR)/scenes_full/%)))

# ---------------------------------------------------------------------------
# Line coverage
# ---------------------------------------------------------------------------

# Every CI scenario on a build with line coverage, merged, and reported per
# unit of rtl/ against the 90% of the release. The cell models are listed
# but left out of the total.
tbtop-coverage: $(TBTOP_SCENES:%=$(TBTOP_DIR)/scenes_small/%/layers.pgm)
	$(call tbtop_lock,coverage)
	@$(PYTHON) $(TBTOP_SRC)/coverage.py --binary $(TBTOP_DIR)/coverage/Vtb_top --out $(TBTOP_DIR)/coverage \
	  --jobs 3 --exclude cells $(filter-out main,$(TBTOP_SCENARIOS)) \
	  "main:+scenes=$(call tbtop_list,$(TBTOP_SCENES:%=$(TBTOP_DIR)/scenes_small/%))"
