# ===========================================================================
# net.mk : output bridge lint, testbench, synthesis and timing
# ===========================================================================

NET_DIR      := $(BUILD)/net
NET_RX_RTL   := rtl/net/net_rx.sv rtl/net/net_arp_queue.sv rtl/net/net_rx_clock.sv
NET_RX_UNITS := net_rx net_arp_queue net_rx_clock
NET_RTL      := rtl/net/net_pkg.sv rtl/net/net_bridge.sv rtl/net/net_framer.sv \
                rtl/net/net_mac_tx.sv rtl/net/net_status.sv rtl/net/net_rgmii_tx.sv \
                $(NET_RX_RTL) rtl/net/net_top.sv
NET_COMMON   := rtl/common/cdc_bit_sync.sv rtl/common/cdc_pulse.sv \
                rtl/common/cdc_fifo.sv rtl/common/cdc_fifo_ram.sv
NET_MODELS   := rtl/cells/cells_pkg.sv rtl/cells/sram2p_512x36.sv rtl/cells/sram2p_4096x16.sv
NET_WRAPPERS := fpga/cells/sram2p_512x36.sv fpga/cells/sram2p_4096x16.sv
NET_TB       := rtl/net/tb/net_tb_top.sv rtl/net/tb/net_tb.cpp
NET_SEEDS    ?= 1 2 3 4

LINT_RUNS  += lint-net lint-net-rx
CI_TESTS   += test-net xcheck-net
SYNTH_RUNS += synth-net
FULL_RUNS  += test-net-full ooc-net ooc-net-rx

.PHONY: lint-net lint-net-rx test-net xcheck-net test-net-full synth-net ooc-net ooc-net-rx

# ---------------------------------------------------------------------------
# Lint
# ---------------------------------------------------------------------------

lint-net:
	verilator --lint-only -Wall --top-module net_top $(NET_MODELS) $(NET_COMMON) $(NET_RTL)
	verilator --lint-only -Wall --top-module net_tb_top $(NET_MODELS) $(NET_COMMON) $(NET_RTL) rtl/net/tb/net_tb_top.sv
	TMPDIR=/tmp yosys -q -p "read_slang --top net_top $(NET_WRAPPERS) $(NET_COMMON) $(NET_RTL); hierarchy -check -top net_top"

# The receive units alone, with the package parameters that they do not use
lint-net-rx:
	for unit in $(NET_RX_UNITS); do \
	  verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module $$unit rtl/net/net_pkg.sv $(NET_COMMON) $(NET_RX_RTL) \
	    || exit 1; \
	  TMPDIR=/tmp yosys -q -p "read_slang --top $$unit rtl/net/net_pkg.sv $(NET_COMMON) $(NET_RX_RTL); \
	    hierarchy -check -top $$unit; proc; check -assert" || exit 1; \
	done

# ---------------------------------------------------------------------------
# Testbench, reduced rows in CI and full rows outside it
# ---------------------------------------------------------------------------

$(NET_DIR)/tb_%/Vnet_tb_top: $(NET_RTL) $(NET_COMMON) $(NET_MODELS) $(NET_TB)
	@mkdir -p $(@D)
	verilator --cc --exe --build --assert -j 3 -Wall -Wno-fatal --top-module net_tb_top -Mdir $(@D) \
	  -GWIDTH=$* -GSTATUS_TIMEOUT=$(if $(filter 1280,$*),4194304,16384) -CFLAGS "-std=c++17 -O2 -DTB_WIDTH=$*" -o Vnet_tb_top \
	  $(NET_MODELS) $(NET_COMMON) $(NET_RTL) $(NET_TB) > $(@D)/build.log 2>&1 \
	  || { tail -30 $(@D)/build.log; exit 1; }

test-net: $(NET_DIR)/tb_64/Vnet_tb_top
	$< | tee $(NET_DIR)/test-net.log
	grep -q '^PASSED$$' $(NET_DIR)/test-net.log

test-net-full: $(NET_DIR)/tb_1280/Vnet_tb_top
	$< --full | tee $(NET_DIR)/test-net-full.log
	grep -q '^PASSED$$' $(NET_DIR)/test-net-full.log

# Icarus runs the RTL four-state, with all inputs tied after reset
xcheck-net:
	@mkdir -p $(NET_DIR)/xcheck
	iverilog -g2012 -o $(NET_DIR)/xcheck/net_x_tb.vvp $(NET_MODELS) $(NET_COMMON) $(NET_RTL) \
	  rtl/net/tb/net_x_tb.sv 2> $(NET_DIR)/xcheck/iverilog.log || { cat $(NET_DIR)/xcheck/iverilog.log; exit 1; }
	vvp -n $(NET_DIR)/xcheck/net_x_tb.vvp | tee $(NET_DIR)/xcheck/run.log
	grep -q '^PASSED$$' $(NET_DIR)/xcheck/run.log

# ---------------------------------------------------------------------------
# Synthesis and out-of-context timing
# ---------------------------------------------------------------------------

synth-net:
	@mkdir -p $(NET_DIR)/synth
	TMPDIR=/tmp TOP=net_top OUT=$(NET_DIR)/synth \
	  SOURCES="rtl/cells/cells_pkg.sv $(NET_WRAPPERS) $(NET_COMMON) $(NET_RTL)" \
	  yosys -q -l $(NET_DIR)/synth/yosys.log -c syn/synth.tcl
	grep -A40 "=== design hierarchy ===" $(NET_DIR)/synth/stat.txt | grep -E "LUT4|TRELLIS_FF|DP16KD|PDPW16KD" \
	  || grep -E "LUT4|TRELLIS_FF|DP16KD|PDPW16KD" $(NET_DIR)/synth/stat.txt

# The 125 MHz logic is timed at 167 MHz and clk_core at 67 MHz. nextpnr
# fails a seed that misses a clock, but every seed is still reported and
# judged by ooc_report.py from its JSON report. The SRAM outputs take 4.3 ns
# of the 6 ns period, and at the default timing weight the placer leaves
# their first registers up to 2.2 ns of routing away, so the weight is
# raised.
ooc-net: synth-net
	printf '%s\n' 'ctx.addClock("clk_tx", 167)' 'ctx.addClock("clk_sys", 167)' 'ctx.addClock("clk_core", 67)' \
	  'ctx.addClock("clk_rx", 167)' > $(NET_DIR)/clocks.py
	rm -f $(NET_DIR)/ooc-*.json
	for seed in $(NET_SEEDS); do \
	  nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --seed $$seed \
	    --tmg-ripup --placer-heap-timingweight 50 \
	    --json $(NET_DIR)/synth/netlist.json --pre-pack $(NET_DIR)/clocks.py \
	    --report $(NET_DIR)/ooc-$$seed.json -l $(NET_DIR)/ooc-$$seed.log --quiet \
	    || echo "nextpnr seed $$seed exited with $$?"; \
	done
	python3 rtl/net/tb/ooc_report.py $(foreach seed,$(NET_SEEDS),$(NET_DIR)/ooc-$(seed).json)

# The receive units on their own, every clock at 167 MHz
ooc-net-rx:
	for unit in $(NET_RX_UNITS); do \
	  for seed in $(NET_SEEDS); do \
	    $(MAKE) --no-print-directory ooc UNIT=$$unit FREQ=167 SEED=$$seed BUILD=$(BUILD)/net-rx-$$seed || exit 1; \
	  done; \
	done
