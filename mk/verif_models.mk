# ===========================================================================
# verif_models.mk : external device models of the top-level testbench
# ===========================================================================

MODELS_DIR    := $(BUILD)/models
MODELS_TOP    := tests/top
MODELS_SRC    := tests/unit/models
MODELS_VFLAGS := --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY
MODELS_QUICK  := -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"
MODELS_CFLAGS := -CFLAGS "-std=c++17 -I$(CURDIR)/$(MODELS_TOP)"

MODELS_I2C_SOURCES   := $(MODELS_TOP)/tb_i2c_bus.sv $(MODELS_TOP)/tb_i2c_sensor.sv $(MODELS_SRC)/i2c_tb.sv
MODELS_MDIO_SOURCES  := $(MODELS_TOP)/tb_mdio_phy.sv $(MODELS_SRC)/mdio_tb.sv
MODELS_RGMII_SOURCES := $(MODELS_TOP)/tb_clock.sv $(MODELS_TOP)/tb_rgmii_source.sv $(MODELS_SRC)/rgmii_tb.sv \
                        $(CURDIR)/$(MODELS_SRC)/rgmii_tb.cpp

CI_TESTS += test-models-i2c test-models-mdio test-models-rgmii test-models-mutants

.PHONY: test-models test-models-i2c test-models-mdio test-models-rgmii test-models-mutants

test-models: test-models-i2c test-models-mdio test-models-rgmii test-models-mutants

# ---------------------------------------------------------------------------
# Build and run macros
# ---------------------------------------------------------------------------

# Build $(2) with top $(3) into $(MODELS_DIR)/$(1), extra flags in $(4)
define models_build
	@mkdir -p $(MODELS_DIR)/$(1)
	rm -f $(MODELS_DIR)/$(1)/tb
	verilator $(MODELS_VFLAGS) $(4) --top-module $(3) --Mdir $(MODELS_DIR)/$(1)/obj -o ../tb $(2) \
	  > $(MODELS_DIR)/$(1)/build.log 2>&1 || { tail -20 $(MODELS_DIR)/$(1)/build.log; exit 1; }
endef

# The models report each violation with $error, and the bad cases raise
# them on purpose, so the run must not stop at the first one.
models_run = timeout 600 $(MODELS_DIR)/$(1)/tb +verilator+error+limit+1000000

# A run passes with exit code 0 and PASS as its last verdict. Every case is
# listed, the bad ones with the checks they fired.
define models_check
	@log=$(MODELS_DIR)/$(1)/run.log; \
	$(call models_run,$(1)) > $$log 2>&1; code=$$?; \
	grep -E '^(ERROR|good |bad |clk_rx|builders|i2c_tb|mdio_tb|rgmii_tb)' $$log | cut -c1-200; \
	verdict=$$(grep -E '^(PASS|FAIL)' $$log | tail -1); \
	echo "$(1): exit $$code, $${verdict:-no verdict}"; \
	test $$code -eq 0 && test "$$verdict" = PASS
endef

# ---------------------------------------------------------------------------
# Self-tests of the models
# ---------------------------------------------------------------------------

test-models-i2c:
	$(call models_build,i2c,$(MODELS_I2C_SOURCES),i2c_tb,)
	$(call models_check,i2c)

test-models-mdio:
	$(call models_build,mdio,$(MODELS_MDIO_SOURCES),mdio_tb,)
	$(call models_check,mdio)

test-models-rgmii:
	$(call models_build,rgmii,$(MODELS_RGMII_SOURCES),rgmii_tb,$(MODELS_CFLAGS))
	$(call models_check,rgmii)

# ---------------------------------------------------------------------------
# Planted faults that each self-test must reject
# ---------------------------------------------------------------------------

# Each fault copies one model, applies a sed expression that must change
# it, builds unoptimized with the copy first on the include path, and
# expects the run to end with FAIL and to report the pattern that the
# fault should cause.
define models_fault
	@mkdir -p $(MODELS_DIR)/fault-$(1)/src
	rm -rf $(MODELS_DIR)/fault-$(1)/src/* $(MODELS_DIR)/fault-$(1)/tb
	cp $(4) $(MODELS_DIR)/fault-$(1)/src/
	sed -i -e $(5) $(MODELS_DIR)/fault-$(1)/src/$(notdir $(4))
	! cmp -s $(4) $(MODELS_DIR)/fault-$(1)/src/$(notdir $(4))
	$(call models_build,fault-$(1),$(subst $(4),$(MODELS_DIR)/fault-$(1)/src/$(notdir $(4)),$(3)),$(2),$(MODELS_QUICK) \
	  -CFLAGS "-std=c++17 -I$(abspath $(MODELS_DIR))/fault-$(1)/src -I$(CURDIR)/$(MODELS_TOP)")
	$(call models_run,fault-$(1)) > $(MODELS_DIR)/fault-$(1)/run.log 2>&1; \
	  grep -m 3 -E $(6) $(MODELS_DIR)/fault-$(1)/run.log && \
	  test "$$(grep -E '^(PASS|FAIL)' $(MODELS_DIR)/fault-$(1)/run.log | tail -1 | cut -c1-4)" = FAIL
	@echo "fault $(1) rejected"
endef

# The sensor takes any low time, the PHY any setup time, and the ARP check
# reads the operation of a reply as always right.
MODELS_FAULT_TLOW  := 's/CHECK_TLOW:    return fast ? 1300000 : 4700000;/CHECK_TLOW:    return 0;/'
MODELS_FAULT_SETUP := 's/localparam longint SETUP      = 10000;/localparam longint SETUP      = 0;/'
MODELS_FAULT_OPER  := 's/report("operation", arp_field(wire, start + 20, 2), 2, 4);/report("operation", 2, 2, 4);/'

test-models-mutants:
	$(call models_fault,tlow,i2c_tb,$(MODELS_I2C_SOURCES),$(MODELS_TOP)/tb_i2c_sensor.sv,$(MODELS_FAULT_TLOW),'tLOW of 4.0 us')
	$(call models_fault,setup,mdio_tb,$(MODELS_MDIO_SOURCES),$(MODELS_TOP)/tb_mdio_phy.sv,$(MODELS_FAULT_SETUP),'MDIO setup of 5 ns')
	$(call models_fault,oper,rgmii_tb,$(MODELS_RGMII_SOURCES),$(MODELS_TOP)/arp.hpp,$(MODELS_FAULT_OPER),'operation 1 passes')
