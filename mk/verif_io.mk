# ===========================================================================
# verif_io.mk : SDRAM, crossing and register bus testbenches
# ===========================================================================

VIO_DIR     := $(BUILD)/verif_io
VIO_VFLAGS  := --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style
VIO_QUICK   := -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

VIO_MODEL   := tests/models/sdram_model.sv
VIO_SDRAM   := rtl/sdram/sdram_arbiter.sv rtl/sdram/sdram_ctrl.sv
VIO_FIFO    := rtl/cells/cells_pkg.sv rtl/cells/sram2p_512x32.sv rtl/common/cdc_bit_sync.sv \
               rtl/common/cdc_reset_sync.sv rtl/common/cdc_fifo_ram.sv rtl/common/cdc_fifo.sv
VIO_SYNC    := rtl/common/cdc_bit_sync.sv rtl/common/cdc_reset_sync.sv rtl/common/cdc_pulse.sv \
               rtl/common/rst_ctrl.sv
VIO_HOST    := rtl/host/host_pkg.sv rtl/common/cdc_bit_sync.sv rtl/common/cdc_reset_sync.sv \
               rtl/common/cdc_pulse.sv rtl/common/rst_ctrl.sv rtl/host/reg_target.sv \
               rtl/host/reg_channel.sv rtl/host/reg_counters.sv rtl/host/regs_usb.sv \
               rtl/host/regs_sys.sv rtl/host/regs_core.sv rtl/host/regs_tx.sv rtl/host/regs_pix.sv \
               rtl/host/regs_rx.sv rtl/host/host_bridge.sv rtl/host/host_read.sv rtl/host/host_port.sv \
               rtl/cells/cells_pkg.sv rtl/cells/sram2p_512x36.sv rtl/common/cdc_fifo_ram.sv \
               rtl/common/cdc_fifo.sv

VIO_CTRL_SOURCES   := tests/unit/sdram/sdram_ctrl_tb.sv $(VIO_MODEL) $(VIO_SDRAM)
VIO_FIFO_SOURCES   := tests/unit/common/cdc_fifo_tb.sv $(VIO_FIFO)
VIO_SYNC_SOURCES   := tests/unit/common/cdc_sync_tb.sv $(VIO_SYNC)
VIO_REGBUS_SOURCES := $(VIO_HOST) tests/unit/regbus/regbus_tb.sv

CI_TESTS += test-sdram-model test-sdram-ctrl test-cdc-fifo test-cdc-sync test-regbus \
            test-verif-io-mutants

.PHONY: test-sdram-model test-sdram-ctrl test-cdc-fifo test-cdc-sync test-regbus \
        test-verif-io-mutants

# ---------------------------------------------------------------------------
# Build and run macros
# ---------------------------------------------------------------------------

# Build $(2) with top $(3) into $(VIO_DIR)/$(1), extra flags in $(4)
define vio_build
	@mkdir -p $(VIO_DIR)/$(1)
	rm -f $(VIO_DIR)/$(1)/tb
	verilator $(VIO_VFLAGS) $(4) --top-module $(3) --Mdir $(VIO_DIR)/$(1)/obj -o ../tb $(2) \
	  > $(VIO_DIR)/$(1)/build.log 2>&1 || { tail -20 $(VIO_DIR)/$(1)/build.log; exit 1; }
endef

# Every run must end with PASS. All runs go ahead so that each failure shows.
define vio_runs
	@status=0; \
	for run in $(2); do \
	  log=$(VIO_DIR)/$(1)/$$(echo $$run | tr -c 'a-z0-9\n' '_').log; \
	  timeout 900 $(VIO_DIR)/$(1)/tb $$(echo $$run | tr ',' ' ') > $$log 2>&1; \
	  last=$$(grep -E '^(PASS|FAIL)' $$log | tail -1); \
	  echo "---- $(1) $$run: $${last:-no result}"; \
	  grep -E '^(ERROR|sdram_model: ERROR)' $$log | head -5; \
	  grep -vE '^(ERROR|PASS|FAIL|-|sdram_model)' $$log | tail -18; \
	  test "$$last" = PASS || status=1; \
	done; \
	exit $$status
endef

# ---------------------------------------------------------------------------
# SDRAM model: data paths and every timing check, in both simulators
# ---------------------------------------------------------------------------

test-sdram-model:
	@mkdir -p $(VIO_DIR)/sdram_model
	rm -f $(VIO_DIR)/sdram_model/tb.vvp
	iverilog -g2012 -o $(VIO_DIR)/sdram_model/tb.vvp -s sdram_model_tb $(VIO_MODEL) \
	  tests/unit/sdram/sdram_model_tb.sv
	vvp -n $(VIO_DIR)/sdram_model/tb.vvp > $(VIO_DIR)/sdram_model/icarus.log
	cat $(VIO_DIR)/sdram_model/icarus.log
	test "$$(grep -E '^(PASS|FAIL)' $(VIO_DIR)/sdram_model/icarus.log | tail -1)" = PASS
	$(call vio_build,sdram_model,$(VIO_MODEL) tests/unit/sdram/sdram_model_tb.sv,sdram_model_tb,)
	$(call vio_runs,sdram_model,+seed=1)

# ---------------------------------------------------------------------------
# Controller and arbiter against the model
# ---------------------------------------------------------------------------

# The traffic mix is two capture writers, replay reads and the trace writer
# at the rates of the memory budget.
VIO_CTRL_RUNS := +test=random,+seed=1 +test=random,+seed=2 +test=saturate,+cycles=300000 \
                 +test=mix,+cycles=1000000 +test=reset,+seed=3

test-sdram-ctrl:
	$(call vio_build,sdram_ctrl,$(VIO_CTRL_SOURCES),sdram_ctrl_tb,)
	$(call vio_runs,sdram_ctrl,$(VIO_CTRL_RUNS))

# ---------------------------------------------------------------------------
# Crossing library
# ---------------------------------------------------------------------------

# Unrelated clocks both ways, a drifting pair near one frequency, and equal
# nominal clocks
VIO_FIFO_RUNS := +write_period=12.5,+read_period=8,+seed=1 \
                 +write_period=8,+read_period=16.667,+seed=2 \
                 +write_period=10,+read_period=10.05,+drift=0.01,+seed=3 \
                 +write_period=16.667,+read_period=8,+resets=100,+seed=4

test-cdc-fifo:
	$(call vio_build,cdc_fifo,$(VIO_FIFO_SOURCES),cdc_fifo_tb,)
	$(call vio_runs,cdc_fifo,$(VIO_FIFO_RUNS))

VIO_SYNC_RUNS := $(foreach seed,1 2 3 4 5 6 7 8 9 10,+seed=$(seed))

test-cdc-sync:
	$(call vio_build,cdc_sync,$(VIO_SYNC_SOURCES),cdc_sync_tb,)
	$(call vio_runs,cdc_sync,$(VIO_SYNC_RUNS))

# ---------------------------------------------------------------------------
# Register bus and host port
# ---------------------------------------------------------------------------

VIO_REGBUS_RUNS := +test=basic +test=pipeline +test=stopped +test=resets +test=usbreset +test=late \
                   +test=direct

test-regbus:
	$(call vio_build,regbus,$(VIO_REGBUS_SOURCES),regbus_tb,)
	$(call vio_runs,regbus,$(VIO_REGBUS_RUNS))

# ---------------------------------------------------------------------------
# Planted faults that each testbench must reject
# ---------------------------------------------------------------------------

# Each fault copies one source, applies a sed expression that must change
# it, builds unoptimized, and expects the run to end with FAIL and to report
# the pattern that the fault should cause.
define vio_fault
	@mkdir -p $(VIO_DIR)/fault-$(1)/src
	rm -rf $(VIO_DIR)/fault-$(1)/src/* $(VIO_DIR)/fault-$(1)/tb
	cp $(4) $(VIO_DIR)/fault-$(1)/src/
	sed -i -e $(5) $(VIO_DIR)/fault-$(1)/src/$(notdir $(4))
	! cmp -s $(4) $(VIO_DIR)/fault-$(1)/src/$(notdir $(4))
	$(call vio_build,fault-$(1),$(filter-out $(4),$(3)) $(VIO_DIR)/fault-$(1)/src/$(notdir $(4)),$(2),$(VIO_QUICK))
	timeout 600 $(VIO_DIR)/fault-$(1)/tb $(6) > $(VIO_DIR)/fault-$(1)/run.log 2>&1; \
	  grep -m 3 -E $(7) $(VIO_DIR)/fault-$(1)/run.log && \
	  test "$$(grep -E '^(PASS|FAIL)' $(VIO_DIR)/fault-$(1)/run.log | tail -1 | cut -c1-4)" = FAIL
	@echo "fault $(1) rejected"
endef

# ACTIVE to READ one cycle short, caught by the model and the grant sequence
VIO_FAULT_TRCD   := 's/T_RCD          = 3;/T_RCD          = 2;/'
# The write port ignores the pointer reset handshake after its own reset
VIO_FAULT_STATE  := 's/assign w_ready = (w_state == W_RUN) \&\& /assign w_ready = /'
# The register target writes without the requester's commit
VIO_FAULT_COMMIT := 's/acc_write \&\& commit_sync \&\& !error/acc_write \&\& !error/'

test-verif-io-mutants:
	$(call vio_fault,trcd,sdram_ctrl_tb,$(VIO_CTRL_SOURCES),rtl/sdram/sdram_ctrl.sv,$(VIO_FAULT_TRCD),+test=random +cycles=20000,'ERROR tRCD')
	$(call vio_fault,fifo-state,cdc_fifo_tb,$(VIO_FIFO_SOURCES),rtl/common/cdc_fifo.sv,$(VIO_FAULT_STATE),+resets=20 +words=20000,'w_ready high while the write side is in reset')
	$(call vio_fault,commit,regbus_tb,$(VIO_REGBUS_SOURCES),rtl/host/reg_target.sv,$(VIO_FAULT_COMMIT),+test=late +late_from=-110 +late_to=-80,'write reported 1 landed 1 times')
