# ===========================================================================
# verif_slot.mk : slot table against its reference model
# ===========================================================================

SLOT_DIR    := $(BUILD)/slot
SLOT_SRC    := tests/unit/slot
SLOT_RTL    := rtl/bridge/bridge_pkg.sv rtl/bridge/slot_table.sv
SLOT_SEEDS  ?= 1-10
SLOT_VFLAGS := --cc --exe --build -j 3 --assert --top-module slot_table -Wno-fatal -Wno-lint -Wno-style \
               -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
               -CFLAGS "-std=c++17 -I$(CURDIR)/$(SLOT_SRC)"

CI_TESTS += test-slot-table test-slot-table-mutants

.PHONY: test-slot-table test-slot-table-mutants

# ---------------------------------------------------------------------------
# Build and run macros
# ---------------------------------------------------------------------------

# Build the testbench in $(1) from the table sources $(2)
define slot_build
	@mkdir -p $(1)
	rm -rf $(1)/obj $(1)/tb_slot $(1)/run.log
	verilator $(SLOT_VFLAGS) --Mdir $(1)/obj -o ../tb_slot $(2) $(CURDIR)/$(SLOT_SRC)/tb_slot.cpp \
	  > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }
endef

# A run passes only when its last line is the summary with every test passed
define slot_run
	timeout 300 $(1)/tb_slot $(2) > $(1)/run.log 2>&1; \
	  grep -E '^(PASS|FAIL|  [0-9]+ cycles|  events)' $(1)/run.log | cut -c1-240; \
	  ! grep -q '^FAIL' $(1)/run.log && tail -1 $(1)/run.log | grep -qx 'PASS \([0-9][0-9]*\) of \1'
endef

# ---------------------------------------------------------------------------
# Directed tests and random traffic
# ---------------------------------------------------------------------------

test-slot-table:
	$(call slot_build,$(SLOT_DIR),$(SLOT_RTL))
	$(call slot_run,$(SLOT_DIR),+seeds=$(SLOT_SEEDS) +operations=5000)

# ---------------------------------------------------------------------------
# Mutants that the testbench must reject
# ---------------------------------------------------------------------------

# Each mutant copies the table, applies one sed expression that must change
# it, and expects the summary line to report a failure.
define slot_mutant
	@mkdir -p $(SLOT_DIR)/mutant-$(1)/src
	cp $(SLOT_RTL) $(SLOT_DIR)/mutant-$(1)/src/
	sed -i -e $(2) $(SLOT_DIR)/mutant-$(1)/src/slot_table.sv
	! cmp -s rtl/bridge/slot_table.sv $(SLOT_DIR)/mutant-$(1)/src/slot_table.sv
	$(call slot_build,$(SLOT_DIR)/mutant-$(1),$(addprefix $(SLOT_DIR)/mutant-$(1)/src/,$(notdir $(SLOT_RTL))))
	timeout 300 $(SLOT_DIR)/mutant-$(1)/tb_slot +seeds=1-4 > $(SLOT_DIR)/mutant-$(1)/run.log 2>&1; \
	  grep -m 3 '^FAIL' $(SLOT_DIR)/mutant-$(1)/run.log | cut -c1-200; \
	  tail -1 $(SLOT_DIR)/mutant-$(1)/run.log | grep -qx 'FAIL [0-9][0-9]* of [0-9][0-9]*'
	@echo "mutant $(1) rejected"
endef

# A single quote inside the quoted sed expressions
SLOT_QUOTE := '"'"'

# Nothing is held in the update cycle of TRIGGER
SLOT_NO_TRIGGER_HOLD := 's/blocked         <= trigger_next || preset_next || take_control;/blocked <= trigger_next || preset_next || take_preset;/'
# Nothing is held in the update cycle of PRESET
SLOT_NO_PRESET_HOLD  := 's/blocked         <= trigger_next || preset_next || take_control;/blocked <= trigger_next || preset_next || take_trigger;/'
# TRIGGER and PRESET are decided in the cycle after the count moves
SLOT_NO_WAIT         := 's/&& !stage_busy && !count_moved;/\&\& !stage_busy;/'
# PRESET leaves COMPLETE and BAD entries in place
SLOT_PRESET_KEEPS    := 's/ || take_preset) \&\&/) \&\&/'
# PRESET leaves WRITING entries to complete
SLOT_PRESET_WRITING  := 's/dropped <= writing_q;/dropped <= $(SLOT_QUOTE)0;/'
# PRESET keeps last
SLOT_PRESET_LAST     := 's/age_q <= (take_trigger \&\& age) || take_preset;/age_q <= take_trigger \&\& age;/'
# The guard compare is off by one
SLOT_GUARD_ONE       := 's/replay_lines <= writer_line\[e\]/replay_lines < writer_line[e]/'
# TRIGGER ignores the count of a select in the update stage
SLOT_STAGED_LAST     := 's/age = last_valid \&\& !(selected ? staged_near : current_near);/age = last_valid \&\& !current_near;/'
# last is dropped three counts on
SLOT_AGE_THREE       := 's/current_near       <= trigger_count - last < 32.d4;/current_near <= trigger_count - last < 32$(SLOT_QUOTE)d3;/'
# The oldest qualifying pair is taken
SLOT_OLDEST          := 's/if (t != s \&\& qualify\[t\] \&\& newer\[t\]\[s\]) best\[s\] = 1.b0;/if (t != s \&\& qualify[t] \&\& newer[s][t]) best[s] = 1$(SLOT_QUOTE)b0;/'
# A frame end does not mark the table changed
SLOT_CHANGED         := 's/if (update_op == OP_TRIGGER || update_op == OP_END_GOOD) changed/if (update_op == OP_TRIGGER) changed/'
# The pair taken at a select is counted as passed over
SLOT_PASSED          := 's/ - 2.(|qualify);/;/'

test-slot-table-mutants:
	$(call slot_mutant,no-trigger-hold,$(SLOT_NO_TRIGGER_HOLD))
	$(call slot_mutant,no-preset-hold,$(SLOT_NO_PRESET_HOLD))
	$(call slot_mutant,no-wait,$(SLOT_NO_WAIT))
	$(call slot_mutant,preset-keeps-complete,$(SLOT_PRESET_KEEPS))
	$(call slot_mutant,preset-keeps-writing,$(SLOT_PRESET_WRITING))
	$(call slot_mutant,preset-keeps-last,$(SLOT_PRESET_LAST))
	$(call slot_mutant,guard-off-by-one,$(SLOT_GUARD_ONE))
	$(call slot_mutant,staged-last,$(SLOT_STAGED_LAST))
	$(call slot_mutant,age-three,$(SLOT_AGE_THREE))
	$(call slot_mutant,oldest-pair,$(SLOT_OLDEST))
	$(call slot_mutant,changed,$(SLOT_CHANGED))
	$(call slot_mutant,passed-count,$(SLOT_PASSED))
