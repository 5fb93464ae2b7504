# ===========================================================================
# host.mk : crossing library, register bus and host port checks
# ===========================================================================

HOST_DIR      := $(BUILD)/host
HOST_MACROS   := 512x36 512x32 4096x16
HOST_MODELS   := rtl/cells/cells_pkg.sv $(HOST_MACROS:%=rtl/cells/sram2p_%.sv)
HOST_WRAPPERS := $(HOST_MACROS:%=fpga/cells/sram2p_%.sv)
HOST_COMMON   := rtl/common/cdc_bit_sync.sv rtl/common/cdc_reset_sync.sv \
                 rtl/common/cdc_pulse.sv rtl/common/cdc_fifo_ram.sv \
                 rtl/common/cdc_fifo.sv rtl/common/rst_ctrl.sv
HOST_RTL      := rtl/host/host_pkg.sv rtl/host/reg_target.sv rtl/host/reg_channel.sv \
                 rtl/host/reg_counters.sv rtl/host/regs_usb.sv rtl/host/regs_sys.sv \
                 rtl/host/regs_core.sv rtl/host/regs_tx.sv rtl/host/regs_rx.sv \
                 rtl/host/regs_pix.sv rtl/host/host_bridge.sv rtl/host/host_read.sv \
                 rtl/host/host_port.sv
HOST_HARNESS  := rtl/host/host_ooc.sv
HOST_TOPS     := regs_sys regs_core regs_tx regs_rx regs_pix cdc_pulse rst_ctrl
HOST_MEM_TOPS := host_read host_port host_ooc
HOST_SEEDS    ?= 1
HOST_VFLAGS   := --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -Wno-STMTDLY

LINT_RUNS  += lint-host
CI_TESTS   += test-host-cdc test-host-regbus test-host-port test-host-xcheck test-host-mutants
SYNTH_RUNS += synth-host
FULL_RUNS  += ooc-host
MODEL_RUNS += model-host

.PHONY: lint-host test-host-cdc test-host-regbus test-host-port test-host-xcheck test-host-mutants \
        synth-host ooc-host model-host

# ---------------------------------------------------------------------------
# Lint and parse
# ---------------------------------------------------------------------------

lint-host:
	@mkdir -p $(HOST_DIR)
	for top in $(HOST_TOPS); do \
	  verilator --lint-only -Wall --top-module $$top $(HOST_COMMON) $(HOST_RTL) $(HOST_HARNESS) || exit 1; \
	done
	for top in $(HOST_MEM_TOPS); do \
	  verilator --lint-only -Wall --top-module $$top $(HOST_MODELS) $(HOST_COMMON) $(HOST_RTL) \
	    $(HOST_HARNESS) || exit 1; \
	done
	for size in "512 36" "512 32" "4096 16"; do set -- $$size; \
	  verilator --lint-only -Wall --top-module cdc_fifo -GDEPTH=$$1 -GWIDTH=$$2 \
	    $(HOST_MODELS) $(HOST_COMMON) || exit 1; \
	done
	for top in $(HOST_TOPS) $(HOST_MEM_TOPS) cdc_fifo; do \
	  TMPDIR=/tmp yosys -q -l $(HOST_DIR)/slang-$$top.log -p "read_slang --top $$top \
	    $(HOST_WRAPPERS) $(HOST_COMMON) $(HOST_RTL) $(HOST_HARNESS); \
	    hierarchy -check -top $$top; proc; check -assert" || exit 1; \
	done

# ---------------------------------------------------------------------------
# Testbenches
# ---------------------------------------------------------------------------

# A testbench passes only when its last report line is PASS
define host_bench
	@mkdir -p $(HOST_DIR)/$(1)
	rm -f $(HOST_DIR)/$(1)/tb $(HOST_DIR)/$(1)/run.log
	verilator $(HOST_VFLAGS) --top-module $(1) --Mdir $(HOST_DIR)/$(1) -o tb $(2) \
	  > $(HOST_DIR)/$(1)/build.log 2>&1 || { tail -20 $(HOST_DIR)/$(1)/build.log; exit 1; }
	timeout 600 $(HOST_DIR)/$(1)/tb > $(HOST_DIR)/$(1)/run.log 2>&1; \
	  tail -25 $(HOST_DIR)/$(1)/run.log; \
	  test "$$(grep -E '^(PASS|FAIL)' $(HOST_DIR)/$(1)/run.log | tail -1)" = PASS
endef

HOST_CDC_SOURCES    := $(HOST_MODELS) $(HOST_COMMON) rtl/common/tb/tb_cdc.sv
HOST_REGBUS_SOURCES := rtl/host/host_pkg.sv rtl/common/cdc_bit_sync.sv rtl/host/reg_channel.sv \
                       rtl/host/reg_target.sv rtl/host/reg_counters.sv rtl/host/regs_pix.sv \
                       rtl/host/tb/tb_reg_bus.sv
HOST_PORT_SOURCES   := $(HOST_MODELS) $(HOST_COMMON) $(HOST_RTL) rtl/host/tb/tb_host_port.sv
HOST_SYNC_SOURCES   := rtl/common/cdc_bit_sync.sv rtl/common/cdc_reset_sync.sv rtl/common/cdc_pulse.sv \
                       rtl/common/rst_ctrl.sv tests/unit/common/cdc_sync_tb.sv

test-host-cdc:
	$(call host_bench,tb_cdc,$(HOST_CDC_SOURCES))

test-host-regbus:
	$(call host_bench,tb_reg_bus,$(HOST_REGBUS_SOURCES))

test-host-port:
	$(call host_bench,tb_host_port,$(HOST_PORT_SOURCES))

# Four-state run in Icarus: every output is known once the resets are over
test-host-xcheck:
	@mkdir -p $(HOST_DIR)/icarus
	rm -f $(HOST_DIR)/icarus/tb_host_x.vvp
	iverilog -g2012 -o $(HOST_DIR)/icarus/tb_host_x.vvp -s tb_host_x \
	  $(HOST_MODELS) $(HOST_COMMON) $(HOST_RTL) $(HOST_HARNESS) rtl/host/tb/tb_host_x.sv \
	  2>&1 | grep -v "constant selects in always" || true
	vvp -n $(HOST_DIR)/icarus/tb_host_x.vvp | tee $(HOST_DIR)/icarus/tb_host_x.log
	test "$$(grep -E '^(PASS|FAIL)' $(HOST_DIR)/icarus/tb_host_x.log | tail -1)" = PASS

# ---------------------------------------------------------------------------
# Mutants that each testbench must reject
# ---------------------------------------------------------------------------

# Each mutant copies the sources, applies one sed expression that must change
# the file, and expects the testbench to report FAIL.
define host_mutant
	@mkdir -p $(HOST_DIR)/mutant-$(1)/src
	rm -rf $(HOST_DIR)/mutant-$(1)/src/* $(HOST_DIR)/mutant-$(1)/tb
	cp $(3) $(HOST_DIR)/mutant-$(1)/src/
	sed -i -e $(5) $(HOST_DIR)/mutant-$(1)/src/$(4)
	! cmp -s $(filter %/$(4),$(3)) $(HOST_DIR)/mutant-$(1)/src/$(4)
	verilator $(HOST_VFLAGS) --top-module $(2) --Mdir $(HOST_DIR)/mutant-$(1) -o tb \
	  $(addprefix $(HOST_DIR)/mutant-$(1)/src/,$(notdir $(3))) \
	  > $(HOST_DIR)/mutant-$(1)/build.log 2>&1 || { tail -20 $(HOST_DIR)/mutant-$(1)/build.log; exit 1; }
	timeout 600 $(HOST_DIR)/mutant-$(1)/tb > $(HOST_DIR)/mutant-$(1)/run.log 2>&1; \
	  grep -m 3 ERROR $(HOST_DIR)/mutant-$(1)/run.log; \
	  test "$$(grep -E '^(PASS|FAIL)' $(HOST_DIR)/mutant-$(1)/run.log | tail -1 | cut -c1-4)" = FAIL
	@echo "mutant $(1) rejected"
endef

# The target writes without the requester's commit
MUTANT_NO_COMMIT := 's/acc_write \&\& commit_sync \&\& !error/acc_write \&\& !error/'
# The requester ignores tags, both in the clean test and on acknowledges
MUTANT_NO_TAGS   := 's/\(seen\|ack\)_tag_sync == tag)/\1_tag_sync == \1_tag_sync)/g'
# The bridge presents the byte just taken again
MUTANT_BRIDGE    := 's/tx_rptr + {2.d0, byte_out}/tx_rptr/'
# The target clears its read value with its reset, as before the model check
MUTANT_RESPONSE  := 's/^        if (state == T_READ \&\& read_wait == .0) begin/        if (!rst_n) rdata <= 0; else if (state == T_READ \&\& read_wait == 0) begin/'
# The FIFO full flag ignores the wrap bit
MUTANT_FULL      := 's/{~r_gray_sync\[AW:AW-1\], r_gray_sync\[AW-2:0\]}/r_gray_sync/'
# The pointer reset handshake leaves the read pointer alone
MUTANT_FLUSH     := 's/if (r_clear) begin/if (1 == 0) begin/'
# The status packet takes the right loss counter for the left one
MUTANT_STATUS    := 's/status_losses_l     = count\[6\]/status_losses_l     = count[7]/'
# The event acknowledge rises with the pulse, so a destination reset in that
# cycle loses the event unreported
MUTANT_PULSE_ACK := 's/ack       <= ack ? req_sync : dst_pulse;/ack       <= ack ? req_sync : (armed \&\& req_sync);/'
# The block read engine requests bursts without the 320-cycle pace
MUTANT_PACE      := 's/pace        <= PW.(PACE - 1);/pace        <= 0;/'
# The block read engine keeps the words before the start address
MUTANT_SKIP      := 's/skip           <= next_address\[4:0\];/skip           <= 0;/;s/skipping       <= next_address\[4:0\] != .0;/skipping       <= 0;/'

test-host-mutants:
	$(call host_mutant,no-commit,tb_reg_bus,$(HOST_REGBUS_SOURCES),reg_target.sv,$(MUTANT_NO_COMMIT))
	$(call host_mutant,no-tags,tb_reg_bus,$(HOST_REGBUS_SOURCES),reg_channel.sv,$(MUTANT_NO_TAGS))
	$(call host_mutant,response,tb_reg_bus,$(HOST_REGBUS_SOURCES),reg_target.sv,$(MUTANT_RESPONSE))
	$(call host_mutant,bridge,tb_host_port,$(HOST_PORT_SOURCES),host_bridge.sv,$(MUTANT_BRIDGE))
	$(call host_mutant,full,tb_cdc,$(HOST_CDC_SOURCES),cdc_fifo.sv,$(MUTANT_FULL))
	$(call host_mutant,flush,tb_cdc,$(HOST_CDC_SOURCES),cdc_fifo.sv,$(MUTANT_FLUSH))
	$(call host_mutant,status,tb_host_port,$(HOST_PORT_SOURCES),regs_sys.sv,$(MUTANT_STATUS))
	$(call host_mutant,pulse-ack,cdc_sync_tb,$(HOST_SYNC_SOURCES),cdc_pulse.sv,$(MUTANT_PULSE_ACK))
	$(call host_mutant,pace,tb_host_port,$(HOST_PORT_SOURCES),host_read.sv,$(MUTANT_PACE))
	$(call host_mutant,skip,tb_host_port,$(HOST_PORT_SOURCES),host_read.sv,$(MUTANT_SKIP))

# ---------------------------------------------------------------------------
# Synthesis and out-of-context timing
# ---------------------------------------------------------------------------

synth-host:
	@mkdir -p $(HOST_DIR)/synth
	rm -f $(HOST_DIR)/synth/stat.txt $(HOST_DIR)/synth/netlist.json
	TMPDIR=/tmp TOP=host_ooc OUT=$(HOST_DIR)/synth \
	  SOURCES="$(HOST_WRAPPERS) $(HOST_COMMON) $(HOST_RTL) $(HOST_HARNESS)" \
	  yosys -q -l $(HOST_DIR)/synth/yosys.log -c syn/synth.tcl
	grep -E "^ +[0-9]+ +(LUT4|CCU2C|TRELLIS_FF|TRELLIS_DPR16X4|DP16KD)$$" $(HOST_DIR)/synth/stat.txt

# The clocks sit a third above their design frequencies: clk_usb at 80 MHz,
# the 125 MHz domains at 167 MHz, clk_core at 67 MHz and the pixel clocks at
# 107 MHz.
ooc-host: synth-host
	for seed in $(HOST_SEEDS); do \
	  rm -f $(HOST_DIR)/ooc-$$seed.json $(HOST_DIR)/ooc-$$seed.txt; \
	  nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static \
	    --seed $$seed --sdc rtl/host/host_ooc.sdc --threads 3 \
	    --json $(HOST_DIR)/synth/netlist.json --report $(HOST_DIR)/ooc-$$seed.json \
	    -l $(HOST_DIR)/ooc-$$seed.log --quiet || exit 1; \
	  $(PYTHON) syn/ooc_summary.py $(HOST_DIR)/ooc-$$seed.json --unit host \
	    --freq sdc --seed $$seed --output $(HOST_DIR)/ooc-$$seed.txt || exit 1; \
	  grep -q " met$$" $(HOST_DIR)/ooc-$$seed.txt || exit 1; \
	done

# ---------------------------------------------------------------------------
# Model check of the register bus handshake
# ---------------------------------------------------------------------------

# Safety runs with three accesses and no liveness property. The liveness
# proof runs with two accesses, because with three it takes four minutes.
model-host:
	@mkdir -p $(HOST_DIR)/model
	rm -f $(HOST_DIR)/model/*.log
	sed '/^-- Every access finishes/,$$d' rtl/host/reg_bus.m > $(HOST_DIR)/model/safety.m
	sed 's/^  ACCESSES       : 3;/  ACCESSES       : 2;/' rtl/host/reg_bus.m > $(HOST_DIR)/model/liveness.m
	grep -q "^startstate" $(HOST_DIR)/model/safety.m
	! grep -q "^liveness" $(HOST_DIR)/model/safety.m
	grep -q "^  ACCESSES       : 2;" $(HOST_DIR)/model/liveness.m
	for model in safety liveness; do \
	  rumur --deadlock-detection stuck $(HOST_DIR)/model/$$model.m --output $(HOST_DIR)/model/$$model.c || exit 1; \
	  cc -std=c11 -O2 -mcx16 -o $(HOST_DIR)/model/$$model $(HOST_DIR)/model/$$model.c -lpthread || exit 1; \
	  timeout 300 $(HOST_DIR)/model/$$model --threads 3 > $(HOST_DIR)/model/$$model.log 2>&1; \
	  tail -4 $(HOST_DIR)/model/$$model.log; \
	  grep -q "No error found" $(HOST_DIR)/model/$$model.log || exit 1; \
	done
