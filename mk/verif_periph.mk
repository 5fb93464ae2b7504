# ===========================================================================
# verif_periph.mk : I2C and MDIO master testbenches
# ===========================================================================

PERIPH_TB_DIR    := $(BUILD)/periph
PERIPH_TB_VFLAGS := --binary --timing -j 3 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY
PERIPH_TB_QUICK  := -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

PERIPH_TB_I2C_RTL  := rtl/common/cdc_bit_sync.sv rtl/host/i2c_master.sv
PERIPH_TB_MDIO_RTL := rtl/common/cdc_bit_sync.sv rtl/common/cdc_reset_sync.sv rtl/host/mdio_master.sv

PERIPH_TB_I2C_SOURCES  := $(PERIPH_TB_I2C_RTL) tests/top/tb_i2c_bus.sv tests/top/tb_i2c_sensor.sv \
                          tests/unit/periph/i2c_master_tb.sv
PERIPH_TB_MDIO_SOURCES := $(PERIPH_TB_MDIO_RTL) tests/top/tb_mdio_phy.sv tests/unit/periph/mdio_master_tb.sv

CI_TESTS += test-periph-i2c test-periph-mdio test-periph-mutants

.PHONY: test-periph test-periph-i2c test-periph-mdio test-periph-mutants

test-periph: test-periph-i2c test-periph-mdio test-periph-mutants

# ---------------------------------------------------------------------------
# Build and run macros
# ---------------------------------------------------------------------------

# Build $(2) with top $(3) into $(PERIPH_TB_DIR)/$(1)
define periph_build
	@mkdir -p $(PERIPH_TB_DIR)/$(1)/obj
	rm -f $(PERIPH_TB_DIR)/$(1)/tb
	verilator $(PERIPH_TB_VFLAGS) $(PERIPH_TB_QUICK) --top-module $(3) --Mdir $(PERIPH_TB_DIR)/$(1)/obj -o ../tb $(2) \
	  > $(PERIPH_TB_DIR)/$(1)/build.log 2>&1 || { tail -20 $(PERIPH_TB_DIR)/$(1)/build.log; exit 1; }
endef

# The models report their violations with $error, and the fault cases
# raise them on purpose, so the run must not stop at the first one. A run
# passes with exit code 0 and PASS as its last verdict.
define periph_check
	@log=$(PERIPH_TB_DIR)/$(1)/run.log; \
	timeout 900 $(PERIPH_TB_DIR)/$(1)/tb +verilator+error+limit+1000000 > $$log 2>&1; code=$$?; \
	grep -E '^(ERROR|case |shortest|bus clear|i2c_master_tb|mdio_master_tb)' $$log | head -80 | cut -c1-200; \
	verdict=$$(grep -E '^(PASS|FAIL)' $$log | tail -1); \
	echo "$(1): exit $$code, $${verdict:-no verdict}"; \
	test $$code -eq 0 && test "$$verdict" = PASS
endef

# ---------------------------------------------------------------------------
# Testbenches
# ---------------------------------------------------------------------------

test-periph-i2c:
	$(call periph_build,i2c,$(PERIPH_TB_I2C_SOURCES),i2c_master_tb)
	$(call periph_check,i2c)

test-periph-mdio:
	$(call periph_build,mdio,$(PERIPH_TB_MDIO_SOURCES),mdio_master_tb)
	$(call periph_check,mdio)

# ---------------------------------------------------------------------------
# Mutants that the testbenches must reject
# ---------------------------------------------------------------------------

# Each mutant copies the unit, applies one sed expression that must change
# it, and expects the testbench to end with FAIL. The run stops at the first
# failure.
define periph_mutant
	@mkdir -p $(PERIPH_TB_DIR)/mutant-$(1)/src
	rm -rf $(PERIPH_TB_DIR)/mutant-$(1)/src/* $(PERIPH_TB_DIR)/mutant-$(1)/tb
	cp $(4) $(PERIPH_TB_DIR)/mutant-$(1)/src/
	sed -i -e $(5) $(PERIPH_TB_DIR)/mutant-$(1)/src/$(notdir $(4))
	! cmp -s $(4) $(PERIPH_TB_DIR)/mutant-$(1)/src/$(notdir $(4))
	$(call periph_build,mutant-$(1),$(subst $(4),$(PERIPH_TB_DIR)/mutant-$(1)/src/$(notdir $(4)),$(3)),$(2))
	timeout 900 $(PERIPH_TB_DIR)/mutant-$(1)/tb +verilator+error+limit+1000000 +first_failure \
	  > $(PERIPH_TB_DIR)/mutant-$(1)/run.log 2>&1; \
	  grep -m 3 ERROR $(PERIPH_TB_DIR)/mutant-$(1)/run.log | cut -c1-200; \
	  test "$$(grep -E '^(PASS|FAIL)' $(PERIPH_TB_DIR)/mutant-$(1)/run.log | tail -1 | cut -c1-4)" = FAIL
	@echo "mutant $(1) rejected"
endef

# START and STOP move SDA HIGH/2 into their high phase instead of HIGH
PERIPH_TB_MUTANT_CONDITION := 's/\(condition_middle <= 17.(high_length)\) + 1.b1;/\1 + (high_length >> 1) + 1;/'
# LOST also checks the acknowledge bit
PERIPH_TB_MUTANT_ACK_LOST  := 's/checked = !reading \&\& bit_index != 4.d8 \&\& shift\[7\];/checked = !reading \&\& shift[7];/'
# The bus clear gives up after eight pulses
PERIPH_TB_MUTANT_PULSES    := 's/CLEAR_PULSES = 9;/CLEAR_PULSES = 8;/'
# The master does not wait for SCL to rise, so a stretch cuts the high phase
PERIPH_TB_MUTANT_STRETCH   := 's/if (scl_seen) state <= HIGH;/state <= HIGH;/'
# A command written while BUSY is dropped without REJECTED
PERIPH_TB_MUTANT_REJECT    := 's/if (cmd_valid \&\& busy) rejected <= 1.b1;/if (cmd_valid \&\& busy) rejected <= 0;/'
# The MDIO frame sequencer is also reset by the clk_sys reset
PERIPH_TB_MUTANT_SEQUENCER := 's/if (!por_rst_n) begin/if (!por_rst_n || !rst_n) begin/'
# A read never reports an absent PHY
PERIPH_TB_MUTANT_ABSENT    := 's/absent <= answer_high;/absent <= 0;/'
# The master drives the first turnaround bit of a read
PERIPH_TB_MUTANT_TURN      := 's/if (reading \&\& next_bit >= TURNAROUND_BIT)/if (reading \&\& next_bit >= ANSWER_BIT)/'
# MDC high for 48 and low for 16 of its 64 cycles
PERIPH_TB_MUTANT_MDC       := 's/\(wire rise     = running \&\& phase == 6.d\)31;/\115;/'

test-periph-mutants:
	$(call periph_mutant,condition,i2c_master_tb,$(PERIPH_TB_I2C_SOURCES),rtl/host/i2c_master.sv,$(PERIPH_TB_MUTANT_CONDITION))
	$(call periph_mutant,ack-lost,i2c_master_tb,$(PERIPH_TB_I2C_SOURCES),rtl/host/i2c_master.sv,$(PERIPH_TB_MUTANT_ACK_LOST))
	$(call periph_mutant,pulses,i2c_master_tb,$(PERIPH_TB_I2C_SOURCES),rtl/host/i2c_master.sv,$(PERIPH_TB_MUTANT_PULSES))
	$(call periph_mutant,stretch,i2c_master_tb,$(PERIPH_TB_I2C_SOURCES),rtl/host/i2c_master.sv,$(PERIPH_TB_MUTANT_STRETCH))
	$(call periph_mutant,reject,i2c_master_tb,$(PERIPH_TB_I2C_SOURCES),rtl/host/i2c_master.sv,$(PERIPH_TB_MUTANT_REJECT))
	$(call periph_mutant,sequencer,mdio_master_tb,$(PERIPH_TB_MDIO_SOURCES),rtl/host/mdio_master.sv,$(PERIPH_TB_MUTANT_SEQUENCER))
	$(call periph_mutant,absent,mdio_master_tb,$(PERIPH_TB_MDIO_SOURCES),rtl/host/mdio_master.sv,$(PERIPH_TB_MUTANT_ABSENT))
	$(call periph_mutant,turnaround,mdio_master_tb,$(PERIPH_TB_MDIO_SOURCES),rtl/host/mdio_master.sv,$(PERIPH_TB_MUTANT_TURN))
	$(call periph_mutant,mdc,mdio_master_tb,$(PERIPH_TB_MDIO_SOURCES),rtl/host/mdio_master.sv,$(PERIPH_TB_MUTANT_MDC))
