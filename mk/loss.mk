# ===========================================================================
# loss.mk : sensor loss scenarios of the top-level testbench
# ===========================================================================

# Left PCLK stopped mid-frame for two frame times, right cable pulled
# mid-frame, left cable pulled in blanking, right sensor skipping a trigger,
# left cable pulled right after a clk_sys reset by SYS_RESET
LOSS_SCENARIOS := loss_pclk_mid loss_cable_mid loss_cable_blank loss_trigger_skip loss_reset
LOSS_FULL      := $(subst _,-,$(LOSS_SCENARIOS:%=full-%))

# Short frame: the five above, the left PCLK stopped with the link idle and
# the cable pulled after a board reset
LOSS_SHORT := $(LOSS_SCENARIOS) loss_idle_link loss_reset_board

# Seconds of one run. The full-size runs took 11 to 14 minutes, four side
# by side.
LOSS_SMALL_LIMIT := 600
LOSS_FULL_LIMIT  := 5000

CI_TESTS  += $(LOSS_SHORT:%=tb_top_%)
FULL_RUNS += $(LOSS_FULL)

.PHONY: $(LOSS_SHORT:%=tb_top_%) $(LOSS_FULL)

# $(1) configuration, $(2) scenario, $(3) plusargs, $(4) time limit. A run
# passes only with exit code 0 and PASS as its last verdict.
loss_run = log=$(TBTOP_DIR)/$(1)/$(2).log; \
	timeout $(4) $(TBTOP_DIR)/$(1)/Vtb_top +scenario=$(2) $(3) > $$log 2>&1; code=$$?; \
	grep -E "^(ERROR|configuration|scenario|compared|input|output|simulated|PASS|FAIL)| loss: |forwarded, " \
	  $$log | head -80; verdict=$$(grep -E "^(PASS|FAIL)" $$log | tail -1); \
	echo "$(2): exit $$code, $${verdict:-no verdict}"; test $$code -eq 0 && test "$$verdict" = PASS

# ---------------------------------------------------------------------------
# Short frame
# ---------------------------------------------------------------------------

$(LOSS_SHORT:%=tb_top_%): tb_top_%:
	$(call tbtop_lock,small)
	@$(call loss_run,small,$*,,$(LOSS_SMALL_LIMIT))

# ---------------------------------------------------------------------------
# Full size at the FPGA top's values
# ---------------------------------------------------------------------------

# +product fails the run unless the build has the time limits of the FPGA
# top. The scenarios leave every trigger register at its reset value, but
# loss_reset programs TRIGGER_PERIOD again after its clk_sys reset.
$(LOSS_FULL): full-loss-%:
	@echo "coarse range $(COARSE_RANGE)"
	$(call tbtop_lock,full)
	@$(call loss_run,full,loss_$(subst -,_,$*),+product $(TBTOP_FULL_PCLK),$(LOSS_FULL_LIMIT))
