# ===========================================================================
# verif_trace.mk : trace unit testbench against its reference
# ===========================================================================

TRT_DIR     := $(BUILD)/verif_trace
TRT_SRC     := tests/unit/trace
TRT_SIZE    := 128 64
TRT_RTL     := rtl/bridge/write_stage.sv rtl/trace/trace_capture.sv rtl/trace/trace_writer.sv \
               rtl/trace/trace_unit.sv
TRT_LIBRARY := rtl/cells/cells_pkg.sv -y rtl/common -y rtl/cells
TRT_VFLAGS  := --cc --exe --build -j 2 --top-module trace_unit -Wno-fatal -Wno-lint -Wno-style \
               -GWIDTH=$(word 1,$(TRT_SIZE)) -GHEIGHT=$(word 2,$(TRT_SIZE)) \
               -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O1" \
               -CFLAGS "-std=c++17 -O2 -I$(CURDIR)/$(TRT_SRC) -DTB_WIDTH=$(word 1,$(TRT_SIZE)) \
                 -DTB_HEIGHT=$(word 2,$(TRT_SIZE))"
TRT_TESTS   := sources triggers rearm events overflow core_reset sys_reset abort

CI_TESTS += test-trace test-trace-wrap test-trace-mutants

.PHONY: test-trace test-trace-wrap test-trace-mutants

# ---------------------------------------------------------------------------
# Build and run macros
# ---------------------------------------------------------------------------

# Build from the unit's files $(2) into $(1), under a lock so that a
# second make of the same target waits
define trt_build
	@mkdir -p $(1)
	flock $(1).lock bash -c 'rm -rf $(1)/obj $(1)/tb_trace && \
	  verilator $(TRT_VFLAGS) --Mdir $(1)/obj -o ../tb_trace $(TRT_LIBRARY) $(2) \
	    $(CURDIR)/$(TRT_SRC)/tb_trace.cpp > $(1)/build.log 2>&1' \
	  || { tail -30 $(1)/build.log; exit 1; }
endef

# Every run of $(2) must end with PASS and exit 0; all runs go ahead so that
# each failure shows
define trt_runs
	@status=0; \
	for test in $(2); do \
	  log=$(1)/$$test-$(4).log; \
	  timeout $(3) $(1)/tb_trace +test=$$test +seed=$(4) > $$log 2>&1; code=$$?; \
	  verdict=$$(grep -E '^(PASS|FAIL)' $$log | tail -1); \
	  echo "---- trace $$test seed $(4): exit $$code, $${verdict:-no verdict}"; \
	  grep -E '^ERROR' $$log | head -8 | cut -c1-240; \
	  test $$code -eq 0 && test "$${verdict:0:4}" = PASS || status=1; \
	done; \
	exit $$status
endef

# ---------------------------------------------------------------------------
# Testbench
# ---------------------------------------------------------------------------

test-trace:
	$(call trt_build,$(TRT_DIR)/bench,$(TRT_RTL))
	$(call trt_runs,$(TRT_DIR)/bench,$(TRT_TESTS),600,1)
	$(call trt_runs,$(TRT_DIR)/bench,$(TRT_TESTS),600,2)

# A first capture that writes the whole ring, then a second that triggers
# early, at the unit's full ring size
test-trace-wrap:
	$(call trt_build,$(TRT_DIR)/wrap,$(TRT_RTL))
	$(call trt_runs,$(TRT_DIR)/wrap,wrap,1800,2)

# ---------------------------------------------------------------------------
# Mutants of the unit that the testbench must reject
# ---------------------------------------------------------------------------

# Each mutant copies the unit's files, applies one sed expression that must
# change file $(2), and expects a run of $(4) to end with FAIL.
define trt_mutant
	@mkdir -p $(TRT_DIR)/mutant-$(1)/src
	rm -rf $(TRT_DIR)/mutant-$(1)/src/*
	cp $(TRT_RTL) $(TRT_DIR)/mutant-$(1)/src/
	sed -i -e $(3) $(TRT_DIR)/mutant-$(1)/src/$(2)
	! cmp -s $(filter %/$(2),$(TRT_RTL)) $(TRT_DIR)/mutant-$(1)/src/$(2)
	$(call trt_build,$(TRT_DIR)/mutant-$(1),$(addprefix $(TRT_DIR)/mutant-$(1)/src/,$(notdir $(TRT_RTL))))
	timeout 600 $(TRT_DIR)/mutant-$(1)/tb_trace +test=$(4) +seed=1 > $(TRT_DIR)/mutant-$(1)/run.log 2>&1; \
	  grep -m 3 ERROR $(TRT_DIR)/mutant-$(1)/run.log | cut -c1-200; \
	  test "$$(grep -E '^(PASS|FAIL)' $(TRT_DIR)/mutant-$(1)/run.log | tail -1 | cut -c1-4)" = FAIL
	@echo "mutant $(1) rejected"
endef

# The frame match compares only the low 16 bits of the trigger count
TRT_MATCH_LOW  := 's/frame_match  <= in_frame_count == cfg_trace_frame;/frame_match  <= in_frame_count[15:0] == cfg_trace_frame[15:0];/'
# The window leaves out its last column
TRT_WINDOW_X1  := 's/column_now\[r\] >= x0 \&\& column_now\[r\] <= x1;/column_now[r] >= x0 \&\& column_now[r] < x1;/'
# A gap marker does not clear its reference's lost count
TRT_GAP_KEEP   := 's/lost_sum     = (gap_taken ? 29.d0 : {1.b0, lost\[r\]})/lost_sum     = {1'"'"'b0, lost[r]}/'
# A gap marker names the other reference
TRT_GAP_SWAP   := 's/offer\[0\]    = {KIND_GAP, 1.b0, 1.(r), lost\[r\]};/offer[0]    = {KIND_GAP, 1'"'"'b0, !1'"'"'(r), lost[r]};/'
# A gap marker carries no reference
TRT_GAP_DROP   := 's/offer\[0\]    = {KIND_GAP, 1.b0, 1.(r), lost\[r\]};/offer[0]    = {KIND_GAP, 2'"'"'b00, lost[r]};/'
# Waiting events go highest code first
TRT_EVENT_HIGH := 's/(k == 1 || (pending \& 5.((1 << (k - 1)) - 1)) == .0)/((pending >> k) == 5'"'"'d0)/'
# TRACE_TRIG_ADDR takes the word after the first one at the trigger
TRT_TRIG_NEXT  := 's/trigger_address <= write_address;/trigger_address <= next_address;/'
# WRAPPED rises with the first word after ARM
TRT_WRAP_EARLY := 's/if (pushed \&\& write_address == start_address) wrapped/if (push \&\& write_address == start_address) wrapped/'
# The post-trigger count writes one word more
TRT_POST_MORE  := 's/: cfg_trace_post_count - 1.b1;/: cfg_trace_post_count;/'

test-trace-mutants:
	$(call trt_mutant,match-low,trace_capture.sv,$(TRT_MATCH_LOW),sources)
	$(call trt_mutant,window-x1,trace_capture.sv,$(TRT_WINDOW_X1),sources)
	$(call trt_mutant,gap-keep,trace_capture.sv,$(TRT_GAP_KEEP),overflow)
	$(call trt_mutant,gap-swap,trace_capture.sv,$(TRT_GAP_SWAP),overflow)
	$(call trt_mutant,gap-drop,trace_capture.sv,$(TRT_GAP_DROP),overflow)
	$(call trt_mutant,event-high,trace_writer.sv,$(TRT_EVENT_HIGH),events)
	$(call trt_mutant,trig-next,trace_writer.sv,$(TRT_TRIG_NEXT),triggers)
	$(call trt_mutant,wrap-early,trace_writer.sv,$(TRT_WRAP_EARLY),triggers)
	$(call trt_mutant,post-more,trace_writer.sv,$(TRT_POST_MORE),triggers)
