# ===========================================================================
# bridge.mk : capture, input bridge and replay checks
# ===========================================================================

BRIDGE_DIR      := $(BUILD)/bridge
BRIDGE_CELLS    ?= rtl/cells
BRIDGE_WRAPPERS ?= fpga/cells
BRIDGE_MACROS   := 64x32 512x36 1280x32
BRIDGE_MODELS   := rtl/cells/cells_pkg.sv $(BRIDGE_MACROS:%=$(BRIDGE_CELLS)/sram2p_%.sv)
BRIDGE_FPGA     := $(BRIDGE_MACROS:%=$(BRIDGE_WRAPPERS)/sram2p_%.sv)
BRIDGE_COMMON   := rtl/common/cdc_bit_sync.sv rtl/common/cdc_fifo_ram.sv rtl/common/cdc_fifo.sv
BRIDGE_RTL      := rtl/bridge/bridge_pkg.sv rtl/bridge/capture.sv rtl/bridge/trigger_gen.sv \
                   rtl/bridge/sensor_watchdog.sv rtl/bridge/frame_intake.sv \
                   rtl/bridge/write_stage.sv rtl/bridge/frame_writer.sv rtl/bridge/slot_table.sv \
                   rtl/bridge/replay_reader.sv rtl/bridge/replay_stream.sv rtl/bridge/input_bridge.sv
BRIDGE_TOPS     := capture trigger_gen sensor_watchdog frame_intake frame_writer slot_table \
                   replay_reader replay_stream
BRIDGE_VFLAGS   := --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style

LINT_RUNS  += lint-bridge
CI_TESTS   += test-bridge-capture test-bridge-replay test-bridge

.PHONY: lint-bridge test-bridge-capture test-bridge-replay test-bridge

# ---------------------------------------------------------------------------
# Lint and parse
# ---------------------------------------------------------------------------

lint-bridge:
	@mkdir -p $(BRIDGE_DIR)
	for top in $(BRIDGE_TOPS); do \
	  verilator --lint-only -Wall --top-module $$top $(BRIDGE_COMMON) \
	    $(BRIDGE_RTL) || exit 1; \
	done
	verilator --lint-only -Wall --top-module input_bridge $(BRIDGE_MODELS) $(BRIDGE_COMMON) $(BRIDGE_RTL)
	for top in $(BRIDGE_TOPS) input_bridge; do \
	  TMPDIR=/tmp yosys -q -l $(BRIDGE_DIR)/slang-$$top.log -p "read_slang --top $$top \
	    $(BRIDGE_FPGA) $(BRIDGE_COMMON) $(BRIDGE_RTL); \
	    hierarchy -check -top $$top; proc; check -assert" || exit 1; \
	done

# ---------------------------------------------------------------------------
# Testbenches
# ---------------------------------------------------------------------------

# A testbench passes only when its last report line is PASS
define bridge_bench
	@mkdir -p $(BRIDGE_DIR)/$(1)
	rm -f $(BRIDGE_DIR)/$(1)/tb $(BRIDGE_DIR)/$(1)/run.log
	verilator $(BRIDGE_VFLAGS) --top-module $(1) --Mdir $(BRIDGE_DIR)/$(1) -o tb $(2) \
	  > $(BRIDGE_DIR)/$(1)/build.log 2>&1 || { tail -20 $(BRIDGE_DIR)/$(1)/build.log; exit 1; }
	timeout 600 $(BRIDGE_DIR)/$(1)/tb > $(BRIDGE_DIR)/$(1)/run.log 2>&1; \
	  tail -12 $(BRIDGE_DIR)/$(1)/run.log; \
	  test "$$(grep -E '^(PASS|FAIL)' $(BRIDGE_DIR)/$(1)/run.log | tail -1)" = PASS
endef

test-bridge-capture:
	$(call bridge_bench,tb_capture,$(BRIDGE_MODELS) $(BRIDGE_COMMON) $(BRIDGE_RTL) \
	  rtl/bridge/tb/sensor_model.sv rtl/bridge/tb/tb_capture.sv)

test-bridge-replay:
	$(call bridge_bench,tb_replay_stream,$(BRIDGE_MODELS) $(BRIDGE_COMMON) $(BRIDGE_RTL) \
	  rtl/bridge/tb/tb_replay_stream.sv)

test-bridge:
	$(call bridge_bench,tb_bridge,$(BRIDGE_MODELS) $(BRIDGE_COMMON) $(BRIDGE_RTL) \
	  rtl/sdram/sdram_arbiter.sv rtl/sdram/sdram_ctrl.sv tests/models/sdram_model.sv \
	  rtl/bridge/tb/sensor_model.sv rtl/bridge/tb/tb_bridge.sv)

# ---------------------------------------------------------------------------
# Synthesis and out-of-context timing
# ---------------------------------------------------------------------------

BRIDGE_SEEDS ?= 1

FULL_RUNS += ooc-bridge

.PHONY: synth-bridge ooc-bridge

synth-bridge:
	@mkdir -p $(BRIDGE_DIR)/synth
	rm -f $(BRIDGE_DIR)/synth/stat.txt $(BRIDGE_DIR)/synth/netlist.json
	TMPDIR=/tmp TOP=input_bridge OUT=$(BRIDGE_DIR)/synth \
	  SOURCES="$(BRIDGE_FPGA) $(BRIDGE_COMMON) $(BRIDGE_RTL)" \
	  yosys -q -l $(BRIDGE_DIR)/synth/yosys.log -c syn/synth.tcl
	grep -E "^ +[0-9]+ +(LUT4|CCU2C|TRELLIS_FF|TRELLIS_DPR16X4|DP16KD)$$" $(BRIDGE_DIR)/synth/stat.txt

# Pixel clocks at 107 MHz, clk_sys at 167 MHz and clk_core at 67 MHz
ooc-bridge: synth-bridge
	for seed in $(BRIDGE_SEEDS); do \
	  rm -f $(BRIDGE_DIR)/ooc-$$seed.json $(BRIDGE_DIR)/ooc-$$seed.txt; \
	  nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static \
	    --seed $$seed --sdc rtl/bridge/bridge_ooc.sdc --threads 3 \
	    --json $(BRIDGE_DIR)/synth/netlist.json --report $(BRIDGE_DIR)/ooc-$$seed.json \
	    -l $(BRIDGE_DIR)/ooc-$$seed.log --quiet || exit 1; \
	  $(PYTHON) syn/ooc_summary.py $(BRIDGE_DIR)/ooc-$$seed.json --unit input_bridge \
	    --freq sdc --seed $$seed --output $(BRIDGE_DIR)/ooc-$$seed.txt || exit 1; \
	  grep -q " met$$" $(BRIDGE_DIR)/ooc-$$seed.txt || exit 1; \
	done

# ---------------------------------------------------------------------------
# Mutants that the testbenches must reject
# ---------------------------------------------------------------------------

# Each mutant copies the sources, applies one sed expression that must change
# the named file, and expects the testbench to report FAIL.
define bridge_mutant
	@mkdir -p $(BRIDGE_DIR)/mutant-$(1)/src
	rm -rf $(BRIDGE_DIR)/mutant-$(1)/src/* $(BRIDGE_DIR)/mutant-$(1)/tb
	cp $(3) $(BRIDGE_DIR)/mutant-$(1)/src/
	sed -i -e $(5) $(BRIDGE_DIR)/mutant-$(1)/src/$(4)
	! cmp -s $(filter %/$(4),$(3)) $(BRIDGE_DIR)/mutant-$(1)/src/$(4)
	verilator $(BRIDGE_VFLAGS) --top-module $(2) --Mdir $(BRIDGE_DIR)/mutant-$(1) -o tb \
	  $(addprefix $(BRIDGE_DIR)/mutant-$(1)/src/,$(notdir $(3))) \
	  > $(BRIDGE_DIR)/mutant-$(1)/build.log 2>&1 || { tail -20 $(BRIDGE_DIR)/mutant-$(1)/build.log; exit 1; }
	timeout 600 $(BRIDGE_DIR)/mutant-$(1)/tb > $(BRIDGE_DIR)/mutant-$(1)/run.log 2>&1; \
	  grep -m 3 ERROR $(BRIDGE_DIR)/mutant-$(1)/run.log; \
	  test "$$(grep -E '^(PASS|FAIL)' $(BRIDGE_DIR)/mutant-$(1)/run.log | tail -1)" = FAIL
	@echo "mutant $(1) rejected"
endef

BRIDGE_CAPTURE_SOURCES := $(BRIDGE_MODELS) $(BRIDGE_COMMON) $(BRIDGE_RTL) \
                          rtl/bridge/tb/sensor_model.sv rtl/bridge/tb/tb_capture.sv
BRIDGE_REPLAY_SOURCES  := $(BRIDGE_MODELS) $(BRIDGE_COMMON) $(BRIDGE_RTL) \
                          rtl/bridge/tb/tb_replay_stream.sv
BRIDGE_TOP_SOURCES     := $(BRIDGE_MODELS) $(BRIDGE_COMMON) $(BRIDGE_RTL) \
                          rtl/sdram/sdram_arbiter.sv rtl/sdram/sdram_ctrl.sv tests/models/sdram_model.sv \
                          rtl/bridge/tb/sensor_model.sv rtl/bridge/tb/tb_bridge.sv

# The line guard never denies
MUTANT_NO_GUARD   := 's/wire line_reached = reached_q\[writer_eye_q\];/wire line_reached = 1'"'"'b0;/'
# The replay presents byte 1 of a word in place of byte 0
MUTANT_CADENCE    := 's/3.d3: begin byte_index = 2.d0;/3'"'"'d3: begin byte_index = 2'"'"'d1;/'
# A stopped pixel clock is never seen
MUTANT_NO_CLOCK   := 's/absent <= quiet == CW.(CLOCK_TIMEOUT - 1);/absent <= 1'"'"'b0;/'
# The capture no longer checks the line length
MUTANT_LINE_CHECK := 's/wire line_short  = line_ends \&\& !pixel_full;/wire line_short  = 1'"'"'b0;/'
# The latency window gets no allowance for the path from the FV pin
MUTANT_ALLOWANCE  := 's/localparam int ALLOWANCE = .*;/localparam int ALLOWANCE = 0;/'
# A count preset leaves COMPLETE entries in the table
MUTANT_PRESET     := 's/ || take_preset) \&\&/) \&\&/'

CI_TESTS += test-bridge-mutants

.PHONY: test-bridge-mutants

test-bridge-mutants:
	$(call bridge_mutant,no-guard,tb_bridge,$(BRIDGE_TOP_SOURCES),slot_table.sv,$(MUTANT_NO_GUARD))
	$(call bridge_mutant,cadence,tb_replay_stream,$(BRIDGE_REPLAY_SOURCES),replay_stream.sv,$(MUTANT_CADENCE))
	$(call bridge_mutant,no-clock,tb_capture,$(BRIDGE_CAPTURE_SOURCES),sensor_watchdog.sv,$(MUTANT_NO_CLOCK))
	$(call bridge_mutant,line-check,tb_capture,$(BRIDGE_CAPTURE_SOURCES),capture.sv,$(MUTANT_LINE_CHECK))
	$(call bridge_mutant,allowance,tb_capture,$(BRIDGE_CAPTURE_SOURCES),trigger_gen.sv,$(MUTANT_ALLOWANCE))
	$(call bridge_mutant,preset,tb_bridge,$(BRIDGE_TOP_SOURCES),slot_table.sv,$(MUTANT_PRESET))

# ---------------------------------------------------------------------------
# Full-size frames, outside CI
# ---------------------------------------------------------------------------

FULL_RUNS += test-bridge-full

.PHONY: test-bridge-full

# Fourteen triggers of 1280 x 800 frames: capture, pairing and replay at the
# full cadence, about three minutes
test-bridge-full:
	@mkdir -p $(BRIDGE_DIR)/full
	rm -f $(BRIDGE_DIR)/full/tb $(BRIDGE_DIR)/full/run.log
	verilator $(BRIDGE_VFLAGS) --top-module tb_bridge --Mdir $(BRIDGE_DIR)/full -o tb \
	  -GWIDTH=1280 -GHEIGHT=800 -GBLANK_LINES=33 -GLINE_CYCLES=2000 -GLINE_TOTAL=1600 \
	  -GSENSOR_ROWS=833 $(BRIDGE_TOP_SOURCES) > $(BRIDGE_DIR)/full/build.log 2>&1 \
	  || { tail -20 $(BRIDGE_DIR)/full/build.log; exit 1; }
	timeout 1800 $(BRIDGE_DIR)/full/tb +steady > $(BRIDGE_DIR)/full/run.log 2>&1; \
	  tail -5 $(BRIDGE_DIR)/full/run.log; \
	  test "$$(grep -E '^(PASS|FAIL)' $(BRIDGE_DIR)/full/run.log | tail -1)" = PASS
