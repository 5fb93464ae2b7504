# ===========================================================================
# verif_rx.mk : receive path and ARP responder testbench
# ===========================================================================

RX_DIR     := $(BUILD)/verif_rx
RX_VFLAGS  := --binary --timing --assert -j 3 -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY --timescale 1ps/1ps
RX_QUICK   := -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O0"
RX_CFLAGS  := -CFLAGS "-std=c++17 -I$(CURDIR)/tests/top"

# The unit's files are taken by wildcard, package first, and the crossing
# blocks and cell models are found by module name.
RX_RTL      = rtl/net/net_pkg.sv $(filter-out rtl/net/net_pkg.sv,$(wildcard rtl/net/*.sv))
RX_LIBRARY := rtl/cells/cells_pkg.sv -y rtl/common -y rtl/cells
RX_TB      := tests/top/tb_clock.sv tests/top/tb_rgmii_source.sv tests/unit/rx/rx_tb.sv \
              $(CURDIR)/tests/unit/rx/rx_tb.cpp

CI_TESTS += test-rx test-rx-mutants test-rx-assert

.PHONY: test-rx test-rx-mutants test-rx-assert

# ---------------------------------------------------------------------------
# Build and run macros
# ---------------------------------------------------------------------------

# Build with the unit's files $(2) into $(RX_DIR)/$(1), extra flags in $(3)
define rx_build
	@mkdir -p $(RX_DIR)/$(1)
	rm -f $(RX_DIR)/$(1)/tb $(RX_DIR)/$(1)/run.log
	verilator $(RX_VFLAGS) $(RX_CFLAGS) $(3) --top-module rx_tb --Mdir $(RX_DIR)/$(1)/obj -o ../tb \
	  $(RX_LIBRARY) $(2) $(RX_TB) > $(RX_DIR)/$(1)/build.log 2>&1 \
	  || { tail -20 $(RX_DIR)/$(1)/build.log; exit 1; }
endef

rx_run = timeout 900 $(RX_DIR)/$(1)/tb > $(RX_DIR)/$(1)/run.log 2>&1

# ---------------------------------------------------------------------------
# Testbench
# ---------------------------------------------------------------------------

# A run passes with exit code 0 and PASS as its last verdict
test-rx:
	$(call rx_build,bench,$(RX_RTL),)
	@$(call rx_run,bench); code=$$?; \
	grep -E '^(ERROR|case|wire|rx_tb)' $(RX_DIR)/bench/run.log | cut -c1-220; \
	verdict=$$(grep -E '^(PASS|FAIL)' $(RX_DIR)/bench/run.log | tail -1); \
	echo "test-rx: exit $$code, $${verdict:-no verdict}"; \
	test $$code -eq 0 && test "$$verdict" = PASS

# ---------------------------------------------------------------------------
# Mutants of the unit that the testbench must reject
# ---------------------------------------------------------------------------

# Each mutant copies the unit's files, applies one sed expression that must
# change file $(2), and expects the run to end with FAIL.
define rx_mutant
	@mkdir -p $(RX_DIR)/mutant-$(1)/src
	rm -rf $(RX_DIR)/mutant-$(1)/src/*
	cp $(RX_RTL) $(RX_DIR)/mutant-$(1)/src/
	sed -i -e $(3) $(RX_DIR)/mutant-$(1)/src/$(2)
	! cmp -s rtl/net/$(2) $(RX_DIR)/mutant-$(1)/src/$(2)
	$(call rx_build,mutant-$(1),$(addprefix $(RX_DIR)/mutant-$(1)/src/,$(notdir $(RX_RTL))),$(RX_QUICK))
	$(call rx_run,mutant-$(1)); \
	  grep -m 3 ERROR $(RX_DIR)/mutant-$(1)/run.log; \
	  test "$$(grep -E '^(PASS|FAIL)' $(RX_DIR)/mutant-$(1)/run.log | tail -1 | cut -c1-4)" = FAIL
	@echo "mutant $(1) rejected"
endef

# Frames of 63 bytes pass as frames of 64 (runt limit)
RX_MUTANT_RUNT     := 's/MIN_BYTES   = 64;/MIN_BYTES   = 63;/'
# Frames of 1,519 bytes pass (oversize limit)
RX_MUTANT_OVERSIZE := 's/MAX_BYTES   = 1518;/MAX_BYTES   = 1519;/'
# Every destination passes the address filter
RX_MUTANT_FILTER   := 's/wire addressed = to_own || to_all;/wire addressed = to_own || to_all || !to_own;/'
# The CRC residue is not compared
RX_MUTANT_RESIDUE  := 's/residue_ok <= crc == CRC_RESIDUE;/residue_ok <= crc == crc;/'
# The ARP parse takes operation 2 for a request
RX_MUTANT_OPERATION := 's/\(6.d21:   expected = 8.h0\)1;/\12;/'
# RX_ER without RX_DV is taken as in-band status
RX_MUTANT_STATUS   := 's/end else if (!valid .. !error) begin/end else if (!valid) begin/'
# After a reset the path starts inside a frame
RX_MUTANT_WAIT     := 's/state     <= STATE_WAIT;/state     <= STATE_IDLE;/'
# A crossing event lost to a clk_tx reset is not counted in RX_DROPS
RX_MUTANT_LOST     := 's/2\(.\)(request_lost)/2\1(request_lost \&\& 1 == 0)/'
# The reply queue holds eight requests
RX_MUTANT_DEPTH    := 's/parameter int DEPTH = 4/parameter int DEPTH = 8/'
# A reply is taken while data packets wait
RX_MUTANT_PRIORITY := 's/pick_arp    = !want_status .. !want_queue .. want_arp;/pick_arp    = want_arp;/'
# The reply names the own IP address as the target
RX_MUTANT_TARGET   := 's/dst_ip\(\[15:0\], 48.h0\)$$/src_ip\1/'
# RX_CLOCK falls 256 clk_tx cycles after the last toggle
RX_MUTANT_WINDOW   := 's/parameter int WINDOW = 1024/parameter int WINDOW = 256/'

test-rx-mutants:
	$(call rx_mutant,runt,net_rx.sv,$(RX_MUTANT_RUNT))
	$(call rx_mutant,oversize,net_rx.sv,$(RX_MUTANT_OVERSIZE))
	$(call rx_mutant,filter,net_rx.sv,$(RX_MUTANT_FILTER))
	$(call rx_mutant,residue,net_rx.sv,$(RX_MUTANT_RESIDUE))
	$(call rx_mutant,operation,net_rx.sv,$(RX_MUTANT_OPERATION))
	$(call rx_mutant,status,net_rx.sv,$(RX_MUTANT_STATUS))
	$(call rx_mutant,wait,net_rx.sv,$(RX_MUTANT_WAIT))
	$(call rx_mutant,lost,net_rx.sv,$(RX_MUTANT_LOST))
	$(call rx_mutant,depth,net_arp_queue.sv,$(RX_MUTANT_DEPTH))
	$(call rx_mutant,priority,net_mac_tx.sv,$(RX_MUTANT_PRIORITY))
	$(call rx_mutant,target,net_mac_tx.sv,$(RX_MUTANT_TARGET))
	$(call rx_mutant,window,net_rx_clock.sv,$(RX_MUTANT_WINDOW))

# ---------------------------------------------------------------------------
# Assertion of the MAC's header word select
# ---------------------------------------------------------------------------

# The header words are merged by AND-OR, which holds only while at most one
# bit of word_hot and arp_hot is set. A copy whose word_hot keeps shifting in
# an ARP reply must stop the run on the assertion of net_mac_tx, whatever
# else fails.
RX_ASSERT_HOT     := 's/word_hot <= is_arp ? .0 : word_hot << 1;/word_hot <= word_hot << 1;/'
RX_ASSERT_MESSAGE := net_mac_tx: word_hot [01]+ and arp_hot [01]+ select more than one header word

test-rx-assert:
	@mkdir -p $(RX_DIR)/assert-hot/src
	rm -rf $(RX_DIR)/assert-hot/src/*
	cp $(RX_RTL) $(RX_DIR)/assert-hot/src/
	sed -i -e $(RX_ASSERT_HOT) $(RX_DIR)/assert-hot/src/net_mac_tx.sv
	! cmp -s rtl/net/net_mac_tx.sv $(RX_DIR)/assert-hot/src/net_mac_tx.sv
	$(call rx_build,assert-hot,$(addprefix $(RX_DIR)/assert-hot/src/,$(notdir $(RX_RTL))),$(RX_QUICK))
	@$(call rx_run,assert-hot); code=$$?; \
	  grep -m 3 -E "Assertion failed|$(RX_ASSERT_MESSAGE)" $(RX_DIR)/assert-hot/run.log | cut -c1-200; \
	  if [ $$code -ne 0 ] && grep -qE "$(RX_ASSERT_MESSAGE)" $(RX_DIR)/assert-hot/run.log; then \
	    echo "test-rx-assert: the assertion fired on the planted fault"; \
	  else \
	    echo "test-rx-assert: no assertion on the planted fault (exit $$code), see $(RX_DIR)/assert-hot/run.log"; exit 1; \
	  fi
