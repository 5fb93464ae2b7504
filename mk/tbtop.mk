# ===========================================================================
# tbtop.mk : top-level testbench of the subsystem against the model
# ===========================================================================

TBTOP_DIR     := $(BUILD)/tbtop
TBTOP_SRC     := tests/top
TBTOP_SOURCES  = $(wildcard $(TBTOP_SRC)/*.sv $(TBTOP_SRC)/*.svh $(TBTOP_SRC)/*.cpp $(TBTOP_SRC)/*.hpp)
TBTOP_TBS     := tb_clock tb_sensor tb_usb_host tb_rgmii_rx tb_i2c_bus tb_i2c_sensor tb_mdio_phy tb_rgmii_source tb_top
TBTOP_CPP     := tb_top images link socket_link
TBTOP_CPP     += trace
TBTOP_SOURCES += tests/unit/trace/trace_reference.hpp
TBTOP_UNITS   := rtl/common rtl/core rtl/host rtl/net rtl/sdram rtl/bridge rtl/trace
TBTOP_PKGS     = $(filter-out rtl/cells/%,$(wildcard rtl/*/*_pkg.sv))
TBTOP_RTL      = $(wildcard $(TBTOP_UNITS:%=%/*.sv) rtl/top/*.sv rtl/cells/*.sv)
TBTOP_CELLS   := $(TBTOP_DIR)/cells

# The top level under test, which a run against another integration of the
# subsystem may replace
TBTOP_SUBSYSTEM ?= rtl/top/hussar_subsystem.sv
TBTOP_SCENES  := $(patsubst tests/cases/scenes/%.json,%,$(wildcard tests/cases/scenes/*.json))

# Settings of the subsystem that short frames change. Each must be a
# parameter of hussar_subsystem. The trace ring size is no parameter of
# tb_top or of the FPGA top, so it reaches the instance as the macro
# TB_TRACE_RING_WORDS.
TBTOP_DUT_PARAMETERS := WIDTH HEIGHT COARSE_DISP LINE_CYCLES BLANK_LINES POWERUP_CYCLES CLOCK_TIMEOUT \
                        LINE_TIMEOUT PULSE_CYCLES STATUS_TIMEOUT REQUEST_GAP_CYCLES TRACE_RING_WORDS
TBTOP_DUT_MACROS     := TRACE_RING_WORDS

# Configurations, as tb_top parameters. The short frame keeps the line and
# frame cadence of the sensors, and its frame time (one trigger period)
# scales every time limit of the full frame.
TBTOP_SMALL := WIDTH=128 HEIGHT=64 COARSE_DISP=8 LINE_CYCLES=200 BLANK_LINES=33 POWERUP_CYCLES=100 \
               CLOCK_TIMEOUT=2000 LINE_TIMEOUT=640 PULSE_CYCLES=125 STATUS_TIMEOUT=50331 REQUEST_GAP_CYCLES=12583 \
               TRIGGER_PERIOD=25000
TBTOP_FULL  := WIDTH=1280 HEIGHT=800 COARSE_DISP=$(COARSE_RANGE) LINE_CYCLES=2000 BLANK_LINES=33 POWERUP_CYCLES=100 \
               CLOCK_TIMEOUT=8000 LINE_TIMEOUT=6400 PULSE_CYCLES=125 STATUS_TIMEOUT=4194304 REQUEST_GAP_CYCLES=1048576 \
               TRIGGER_PERIOD=2083333

# Trace ring in words. Stream 0 over the whole short frame writes 8,256
# words a replayed frame, so the short ring wraps in about eight of them,
# where the full ring would take about 1,840.
TBTOP_RING_SMALL := 65536
TBTOP_RING_FULL  := 15204352

TBTOP_SCENARIOS := main stalls drift drops edges pclk_stop domain_resets count_wrap long_latency loss_status \
                   abort latency_skew trigger_retire trigger_after_select guard_drop abort_mid_read last_aging \
                   i2c mdio mdio_reset arp rx_errors rx_clock rx_reset

# Trace capture, readback and block read
TBTOP_SCENARIOS += trace_sources trace_triggers trace_rearm trace_overflow block_read

# Stalls with the trace capturing, readback over the top of the ring, early
# ends of a block read, the register map, I2C bus errors and the ARP crossing
# busy
TBTOP_SCENARIOS += stalls_trace trace_ring_top block_read_end register_map i2c_errors arp_busy

# Register fields through both values: other network addresses, a full ARP
# reply queue, trace captures at other ring addresses, changing status
# counters and every read-write field
TBTOP_SCENARIOS += net_addresses arp_queue trace_addresses status_drops status_untagged register_fields

# Lock glitches, lock loss and board reset at the pins, and a host reset of
# each domain with the trace capturing
TBTOP_SCENARIOS += reset_lock_glitch reset_lock_loss reset_board_pulse reset_host_traffic

CI_TESTS  += $(TBTOP_SCENARIOS:%=tb_top_%) tb_top_checks
FULL_RUNS += full-top tbtop-coverage

.PHONY: $(TBTOP_SCENARIOS:%=tb_top_%) tb_top_checks full-top tbtop-coverage

# ---------------------------------------------------------------------------
# Builds
# ---------------------------------------------------------------------------

# Macros that rtl/cells lacks are generated into the build folder, and the
# committed models come first.
$(TBTOP_CELLS)/.done: rtl/cells/macros.txt scripts/gen_cells.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/gen_cells.py --list rtl/cells/macros.txt --rtl-dir $(@D) --no-doc > /dev/null
	touch $@

# The parameter list of the instance follows the names that
# hussar_subsystem declares, and a missing one stops the build.
$(TBTOP_DIR)/%/dut_parameters.svh: $(TBTOP_SUBSYSTEM) mk/tbtop.mk
	@mkdir -p $(@D)
	@missing=""; list=""; \
	for name in $(TBTOP_DUT_PARAMETERS); do \
	  value=$$name; \
	  case " $(TBTOP_DUT_MACROS) " in *" $$name "*) value="\`TB_$$name";; esac; \
	  if grep -qE "parameter +(int +)?$$name\b" $<; then list="$$list$${list:+, }.$$name($$value)"; \
	  else missing="$$missing $$name"; fi; \
	done; \
	if [ -n "$$missing" ]; then echo "hussar_subsystem has no parameter$$missing, which the testbench sets"; exit 1; fi; \
	printf '`define TB_DUT_PARAMETERS %s\n' "$$list" > $@

# Verilation takes about ten seconds and g++ the rest. -O1 halves the g++
# time of -O2 and costs about 6% of simulation speed, and -O0 on the slow
# path gains nothing.
TBTOP_OPT_FAST  ?= -O1
TBTOP_OPT_SLOW  ?= -O1
TBTOP_VERILATOR := verilator --cc --exe --build --timing --assert --build-jobs 3 --top-module tb_top -Wno-fatal -Wno-lint \
                   -Wno-style --timescale 1ps/1ps --x-assign unique --x-initial unique

# $(1) configuration name, $(2) settings, $(3) further options, $(4) trace
# ring in words
define tbtop_build
$(TBTOP_DIR)/$(1)/Vtb_top: $(TBTOP_DIR)/$(1)/dut_parameters.svh $(TBTOP_CELLS)/.done $$(TBTOP_SOURCES) \
    $$(TBTOP_RTL) tests/models/sdram_model.sv $(MODEL_LIB)
	@echo "verilator tb_top $(1) in $$(@D)"
	@$(TBTOP_VERILATOR) $(3) --Mdir $$(@D)/obj -o ../Vtb_top \
	  $(foreach setting,$(2),-G$(setting)) +define+TB_TRACE_RING_WORDS=$(4) \
	  -MAKEFLAGS "OPT_FAST=$(TBTOP_OPT_FAST) OPT_SLOW=$(TBTOP_OPT_SLOW)" \
	  -CFLAGS "-std=c++17 -I$(abspath $(MODEL_INC)) -I$(abspath $(TBTOP_SRC))" -LDFLAGS "$(abspath $(MODEL_LIB))" \
	  +incdir+$$(@D) +incdir+$(TBTOP_SRC) -y rtl/cells -y $(TBTOP_CELLS) $(TBTOP_UNITS:%=-y %) \
	  rtl/cells/cells_pkg.sv $$(TBTOP_PKGS) $(TBTOP_SUBSYSTEM) tests/models/sdram_model.sv \
	  $(TBTOP_TBS:%=$(TBTOP_SRC)/%.sv) $(abspath $(TBTOP_CPP:%=$(TBTOP_SRC)/%.cpp)) \
	  > $$(@D)/build.log 2>&1 || { grep -E "%Error|error" $$(@D)/build.log | head -20; exit 1; }
endef

$(eval $(call tbtop_build,small,$(TBTOP_SMALL),,$(TBTOP_RING_SMALL)))
$(eval $(call tbtop_build,full,$(TBTOP_FULL),,$(TBTOP_RING_FULL)))
$(TBTOP_DIR)/full/Vtb_top: $(COARSE_STAMP)
$(eval $(call tbtop_build,coverage,$(TBTOP_SMALL),--coverage-line --coverage-toggle --coverage-max-width 1024 $(TBTOP_DIR)/coverage.vlt,$(TBTOP_RING_SMALL)))

# Several checks share a build and run_suite starts them in parallel
tbtop_lock = @mkdir -p $(TBTOP_DIR) && flock $(TBTOP_DIR)/$(1).lock $(MAKE) --no-print-directory \
	$(MODEL_LIB) $(TBTOP_DIR)/$(1)/Vtb_top

$(TBTOP_DIR)/scenes_small/%/layers.pgm: tests/cases/scenes/%.json scripts/scenes/render.py
	OMP_NUM_THREADS=1 $(PYTHON) scripts/scenes/render.py $< --out $(@D) --size 128x64

$(TBTOP_DIR)/scenes_full/%/layers.pgm: tests/cases/scenes/%.json scripts/scenes/render.py
	OMP_NUM_THREADS=1 $(PYTHON) scripts/scenes/render.py $< --out $(@D)

# ---------------------------------------------------------------------------
# Scenarios on short frames
# ---------------------------------------------------------------------------

# $(1) configuration, $(2) scenario, $(3) log name, $(4) plusargs. A run
# passes only with exit code 0 and PASS as its last verdict, within
# TBTOP_LIMIT seconds.
TBTOP_LIMIT ?= 1800
tbtop_run = log=$(TBTOP_DIR)/$(1)/$(3).log; \
	timeout $(TBTOP_LIMIT) $(TBTOP_DIR)/$(1)/Vtb_top +scenario=$(2) $(4) > $$log 2>&1; code=$$?; \
	grep -E "^(ERROR|configuration|scenario|compared|input|output|link|sdram|simulated|PASS|FAIL)|status packet .* after|dropped by|released" \
	  $$log | head -60; verdict=$$(grep -E "^(PASS|FAIL)" $$log | tail -1); \
	echo "$(3): exit $$code, $${verdict:-no verdict}"; test $$code -eq 0 && test "$$verdict" = PASS

tbtop_comma := ,
tbtop_space := $(subst x, ,x)
tbtop_list   = $(subst $(tbtop_space),$(tbtop_comma),$(strip $(1)))

tb_top_main: $(TBTOP_SCENES:%=$(TBTOP_DIR)/scenes_small/%/layers.pgm)
	@test -n "$(TBTOP_SCENES)" || { echo "tb_top_main: no scene files"; exit 1; }
	$(call tbtop_lock,small)
	@$(call tbtop_run,small,main,main,+scenes=$(call tbtop_list,$(TBTOP_SCENES:%=$(TBTOP_DIR)/scenes_small/%)))

$(filter-out tb_top_main,$(TBTOP_SCENARIOS:%=tb_top_%)): tb_top_%:
	$(call tbtop_lock,small)
	@$(call tbtop_run,small,$*,$*,)

# ---------------------------------------------------------------------------
# The checks themselves
# ---------------------------------------------------------------------------

# Each run plants one fault in the testbench's own view of the design and
# must fail with the message that the fault should cause.
TBTOP_PLANTED := word:main:frame.3.row.32.column.65.word \
                 count:main:frame.3.forwarded,.but.no.sensor.sent \
                 row:main:frame.1.sent.row.5.segment.0,.expected.row.4.segment.1 \
                 period:main:trigger:.25000.cycles.after.the.one.before,.expected.25001 \
                 fcs:smoke:FCS.0x \
                 checksum:smoke:IPv4.header.checksum \
                 id:smoke:identification.2,.expected.1 \
                 usb:smoke:response.command \
                 preset:last_aging:forwarded.after.pair.[0-9]+.and.the.preset \
                 cut:trigger_after_select:replayed.after.the.cut.of.pair \
                 arp:arp:ARP.reply:.sender.IP \
                 i2c:i2c:i2c:.sensor.0x10.register.0x3012.reads \
                 mdio:mdio:mdio:.identifier,.PHY.1.register.2.reads

# Trace readback: one expected word, the trigger word's place, one word of a
# block read lost
TBTOP_PLANTED += trace:trace_sources:trace.sources:.reference.0:.frame.1.row.3.word.5 \
                 trig:trace_rearm:trace.second.capture:.TRACE_TRIG_ADDR \
                 block:trace_sources:block.read.of.[0-9]+.words.at.0x[0-9a-f]+.returned

# The stall load on the trace writer's client, a readback that runs on past
# the top of the ring, one word more kept before an early end, the second
# request of a busy ARP crossing expected to be answered, and LOST expected
# as TIMEOUT
TBTOP_PLANTED += load:stalls:stalls:.GRANTS_HOST.rose.by.0 \
                 top:trace_ring_top:trace.ring.top:.*at.0x0600000 \
                 early:block_read_end:block.read.ended.by.ARM:.word.[0-9]+.is.0x[0-9a-f]+.after.the.end \
                 busy:arp_busy:arp:.no.reply.to.requester.2 \
                 lost:i2c_errors:i2c:.SDA.held.low.in.a.bit.sent.as.1,.I2C_STATUS

tb_top_checks:
	$(call tbtop_lock,small)
	@status=0; for planted in $(TBTOP_PLANTED); do \
	  IFS=: read fault scenario pattern <<< "$$planted"; \
	  log=$(TBTOP_DIR)/small/planted_$$fault.log; \
	  timeout 900 $(TBTOP_DIR)/small/Vtb_top +scenario=$$scenario +perturb=$$fault +triggers=6 > $$log 2>&1; \
	  code=$$?; \
	  if [ $$code -ne 0 ] && grep -qE "^ERROR.*($$pattern)" $$log && grep -q "^FAIL" $$log; then \
	    echo "planted $$fault: caught, $$(grep -m1 -E "^ERROR.*($$pattern)" $$log)"; \
	  else \
	    echo "planted $$fault: not caught (exit $$code), see $$log"; status=1; \
	  fi; \
	done; exit $$status

# ---------------------------------------------------------------------------
# Full-length run
# ---------------------------------------------------------------------------

# Pixel clock periods of both sensors, near 80 MHz
TBTOP_FULL_PCLK := +pclk_l_ps=12505 +pclk_r_ps=12495

# Replayed pairs at 1280 x 800 with both sensors near 80 MHz, and the
# measured input, output and link rates
# It took 1,660 s on an idle machine and over 1,800 s beside the other runs
# of make full.
full-top: TBTOP_LIMIT = 5400
full-top: $(TBTOP_SCENES:%=$(TBTOP_DIR)/scenes_full/%/layers.pgm)
	@echo "coarse range $(COARSE_RANGE)"
	$(call tbtop_lock,full)
	@$(call tbtop_run,full,main,main,+triggers=10 $(TBTOP_FULL_PCLK) \
	  +scenes=$(call tbtop_list,$(TBTOP_SCENES:%=$(TBTOP_DIR)/scenes_full/%)))

# The same run with the trace writing stream 0 at 50 MB/s from the first
# replayed pair on, the SDRAM share of every client, and the whole
# post-trigger capture of the third replayed pair read back over USB. It
# runs for about 14 trigger periods plus the readback, longer than the time
# limit of the other runs.
FULL_RUNS += full-top-trace
.PHONY: full-top-trace

full-top-trace: $(TBTOP_SCENES:%=$(TBTOP_DIR)/scenes_full/%/layers.pgm)
	@echo "coarse range $(COARSE_RANGE)"
	$(call tbtop_lock,full)
	@log=$(TBTOP_DIR)/full/trace_full.log; \
	timeout 10800 $(TBTOP_DIR)/full/Vtb_top +scenario=trace_full +triggers=14 $(TBTOP_FULL_PCLK) \
	  +scenes=$(call tbtop_list,$(TBTOP_SCENES:%=$(TBTOP_DIR)/scenes_full/%)) > $$log 2>&1; code=$$?; \
	grep -E "^(ERROR|configuration|scenario|compared|input|output|link|sdram|simulated|PASS|FAIL)|trace" \
	  $$log | head -80; verdict=$$(grep -E "^(PASS|FAIL)" $$log | tail -1); \
	echo "trace_full: exit $$code, $${verdict:-no verdict}"; test $$code -eq 0 && test "$$verdict" = PASS

# ---------------------------------------------------------------------------
# Mutants of the trace unit and the block read
# ---------------------------------------------------------------------------

# Each mutant changes one line of a copy of one file with a sed expression
# that must change it, builds the short-frame testbench with the copy ahead
# of the unit's folder, and expects the scenario to end with FAIL.
TBTOP_MUTANT_WINDOW := 's/column_now\[r\] >= x0 \&\& column_now\[r\] <= x1;/column_now[r] >= x0 \&\& column_now[r] < x1;/'
TBTOP_MUTANT_TRIG   := 's/trigger_address <= write_address;/trigger_address <= next_address;/'
TBTOP_MUTANT_POST   := 's/: cfg_trace_post_count - 1.b1;/: cfg_trace_post_count;/'
TBTOP_MUTANT_GAP    := 's/lost_sum     = (gap_taken ? 29.d0 : {1.b0, lost\[r\]})/lost_sum     = {1'"'"'b0, lost[r]}/'
TBTOP_MUTANT_BUSY   := 's/(trace_running || trace_arm) ? ST_BUSY/(trace_arm) ? ST_BUSY/'
TBTOP_MUTANT_REARM  := '/if (rearm || cmd_trace_arm) begin/,/wrapped/s/wrapped       <= 1.b0;/wrapped       <= wrapped;/'
TBTOP_MUTANT_TOP    := 's/write_address == RING_LAST ? RING_BASE/\&write_address ? RING_BASE/'

# name:file:expression variable:scenario, for the window's last column, the
# trigger address, the post-trigger count, the lost count after a gap
# marker, "busy" during a capture, WRAPPED kept by an ARM while a capture
# runs and a writer that wraps at 64 MiB whatever the ring size
TBTOP_MUTANTS := window:rtl/trace/trace_capture.sv:TBTOP_MUTANT_WINDOW:trace_sources \
                 trig:rtl/trace/trace_writer.sv:TBTOP_MUTANT_TRIG:trace_rearm \
                 post:rtl/trace/trace_writer.sv:TBTOP_MUTANT_POST:trace_rearm \
                 gap:rtl/trace/trace_capture.sv:TBTOP_MUTANT_GAP:trace_overflow \
                 busy:rtl/host/host_read.sv:TBTOP_MUTANT_BUSY:block_read \
                 rearm-wrapped:rtl/trace/trace_writer.sv:TBTOP_MUTANT_REARM:trace_rearm \
                 ring-top:rtl/trace/trace_writer.sv:TBTOP_MUTANT_TOP:trace_rearm

tbtop_field = $(word $(2),$(subst :, ,$(1)))

# $(1) name, $(2) file, $(3) expression variable, $(4) scenario
define tbtop_mutant
$(TBTOP_DIR)/mutant-$(1)/src/$(notdir $(2)): $(2) mk/tbtop.mk
	@mkdir -p $$(@D)
	sed -e $$($(3)) $$< > $$@
	@if cmp -s $$< $$@; then echo "mutant $(1): the expression does not change $(2)"; rm -f $$@; exit 1; fi

$(TBTOP_DIR)/mutant-$(1)/Vtb_top: $(TBTOP_DIR)/mutant-$(1)/src/$(notdir $(2))
$(eval $(call tbtop_build,mutant-$(1),$(TBTOP_SMALL),-y $(TBTOP_DIR)/mutant-$(1)/src,$(TBTOP_RING_SMALL)))

tbtop-mutant-$(1):
	$$(call tbtop_lock,mutant-$(1))
	@log=$(TBTOP_DIR)/mutant-$(1)/run.log; \
	timeout 1800 $(TBTOP_DIR)/mutant-$(1)/Vtb_top +scenario=$(4) > $$$$log 2>&1; \
	grep -m 3 -E "^ERROR" $$$$log | cut -c1-200; \
	verdict=$$$$(grep -E "^(PASS|FAIL)" $$$$log | tail -1 | cut -c1-4); \
	if [ "$$$$verdict" = FAIL ]; then echo "mutant $(1) rejected by $(4)"; \
	else echo "mutant $(1) not rejected by $(4) ($$$${verdict:-no verdict}), see $$$$log"; exit 1; fi
endef

tbtop_mutant_of = $(call tbtop_mutant,$(call tbtop_field,$(1),1),$(call tbtop_field,$(1),2),$(call tbtop_field,$(1),3),$(call tbtop_field,$(1),4))
$(foreach mutant,$(TBTOP_MUTANTS),$(eval $(call tbtop_mutant_of,$(mutant))))

# One build at a time, each with three jobs
FULL_RUNS += tbtop-trace-mutants
.PHONY: tbtop-trace-mutants

tbtop-trace-mutants:
	@status=0; for mutant in $(foreach mutant,$(TBTOP_MUTANTS),$(call tbtop_field,$(mutant),1)); do \
	  $(MAKE) --no-print-directory tbtop-mutant-$$mutant || status=1; \
	done; exit $$status

# The I2C master flags REJECTED only for a command with NACK (section 9.3)
TBTOP_MUTANT_I2C    := 's/if (cmd_valid \&\& busy) rejected/if (cmd_valid \&\& busy \&\& cmd_nack) rejected/'
# A clk_sys reset clears the MDIO frame sequencer (section 9.4)
TBTOP_MUTANT_MDIO   := '0,/if (!por_rst_n) begin/s/if (!por_rst_n) begin/if (!por_rst_n || !rst_n) begin/'
# The receive filter takes frames for every MAC (section 8.9)
TBTOP_MUTANT_FILTER := 's/wire addressed = to_own || to_all;/wire addressed = 1 == 1;/'
# Frames of 60 bytes and more are long enough (section 8.9)
TBTOP_MUTANT_RUNT   := 's/MIN_BYTES   = 64;/MIN_BYTES   = 60;/'
# The ARP reply carries the low MAC bits as its operation (section 8.9)
TBTOP_MUTANT_ARP    := 's/16.h0002, src_mac\[47:32\]/src_mac[15:0], src_mac[47:32]/'

# The same for the I2C and MDIO masters and the receive path
TBTOP_PERIPH_MUTANTS := i2c-rejected:rtl/host/i2c_master.sv:TBTOP_MUTANT_I2C:i2c \
                        mdio-por:rtl/host/mdio_master.sv:TBTOP_MUTANT_MDIO:mdio_reset \
                        rx-filter:rtl/net/net_rx.sv:TBTOP_MUTANT_FILTER:rx_errors \
                        rx-runt:rtl/net/net_rx.sv:TBTOP_MUTANT_RUNT:rx_errors \
                        arp-operation:rtl/net/net_mac_tx.sv:TBTOP_MUTANT_ARP:arp

$(foreach mutant,$(TBTOP_PERIPH_MUTANTS),$(eval $(call tbtop_mutant_of,$(mutant))))

FULL_RUNS += tbtop-periph-mutants
.PHONY: tbtop-periph-mutants

tbtop-periph-mutants:
	@status=0; for mutant in $(foreach mutant,$(TBTOP_PERIPH_MUTANTS),$(call tbtop_field,$(mutant),1)); do \
	  $(MAKE) --no-print-directory tbtop-mutant-$$mutant || status=1; \
	done; exit $$status

# RANGE with 4N as the top of the full-resolution range, against the
# register map scenario
TBTOP_MUTANT_RANGE := 's/(4 \* COARSE_DISP - 1)/(4 * COARSE_DISP)/'
$(eval $(call tbtop_mutant_of,range-top:rtl/host/regs_usb.sv:TBTOP_MUTANT_RANGE:register_map))
FULL_RUNS += tbtop-mutant-range-top

# ---------------------------------------------------------------------------
# Line coverage
# ---------------------------------------------------------------------------

# Every CI scenario on a build with line and toggle coverage, merged, and
# reported per unit of rtl/ against the 90% of the release. rtl/top holds
# mostly assignments and instances, which carry no line points, so it must
# show toggle data as well.
TBTOP_COVERAGE_UNITS := bridge common core host net sdram trace top
TBTOP_COVERAGE_TREE  := $(TBTOP_DIR)/coverage/tree/Vhussar_subsystem.tree.json
tbtop_coverage        = $(PYTHON) $(TBTOP_SRC)/coverage.py --units $(call tbtop_list,$(TBTOP_COVERAGE_UNITS)) \
                        --no-statements top

CI_TESTS += tbtop-coverage-bad
.PHONY: tbtop-coverage-bad

# Only the RTL is instrumented. Toggle points on the testbench and the cell
# models would slow every run and count towards no unit. The build raises
# the width limit of a toggled signal from 256 to 1024 bits, because the
# widest register arrays of the units hold up to 784.
$(TBTOP_DIR)/coverage.vlt: mk/tbtop.mk
	@mkdir -p $(@D)
	@{ echo '`verilator_config'; for pattern in "tests/*" "rtl/cells/*" "$(TBTOP_CELLS)/*"; do \
	  echo "coverage_off -file \"$$pattern\""; done; } > $@

# Ports and registers of the elaborated subsystem, made with the build so
# that both see the same sources. The DFG pass would drop wires that the
# coverage build keeps, and the report fails on a toggle point that the
# tree does not declare, so the pass is off here.
$(TBTOP_DIR)/coverage/Vtb_top: $(TBTOP_DIR)/coverage.vlt $(TBTOP_COVERAGE_TREE)

$(TBTOP_COVERAGE_TREE): $(TBTOP_CELLS)/.done $(TBTOP_RTL) $(TBTOP_SUBSYSTEM)
	@mkdir -p $(@D)
	@verilator --json-only -fno-dfg --top-module hussar_subsystem -Wno-fatal -Wno-lint -Wno-style --Mdir $(@D) \
	  $(foreach setting,$(TBTOP_SMALL),$(if $(filter $(firstword $(subst =, ,$(setting))),$(TBTOP_DUT_PARAMETERS)),-G$(setting))) \
	  -GTRACE_RING_WORDS=$(TBTOP_RING_SMALL) -y rtl/cells -y $(TBTOP_CELLS) $(TBTOP_UNITS:%=-y %) \
	  rtl/cells/cells_pkg.sv $(TBTOP_PKGS) $(TBTOP_SUBSYSTEM) > $(@D)/tree.log 2>&1 || { tail -20 $(@D)/tree.log; exit 1; }

tbtop-coverage: $(TBTOP_SCENES:%=$(TBTOP_DIR)/scenes_small/%/layers.pgm)
	$(call tbtop_lock,coverage)
	@$(tbtop_coverage) --binary $(TBTOP_DIR)/coverage/Vtb_top --out $(TBTOP_DIR)/coverage --jobs 3 \
	  --tree $(TBTOP_COVERAGE_TREE) --listing host $(filter-out main,$(TBTOP_SCENARIOS)) \
	  "main:+scenes=$(call tbtop_list,$(TBTOP_SCENES:%=$(TBTOP_DIR)/scenes_small/%))"

# Self-test of the check on made-up data. Every unit gets ten line points
# with nine reached, and rtl/top one toggle bit. The good set must pass,
# and a unit at 80%, a missing unit, rtl/top without toggle data and a
# garbled line must each fail with their own message.
TBTOP_COVERAGE_BAD := $(TBTOP_DIR)/coverage-bad
tbtop_point = printf "C '\001f\002rtl/%s/part.sv\001l\002%d\001n\0023\001t\002%s\001page\002v_%s/part\001o\002%s\001h\002TOP.part' %d\n"

tbtop-coverage-bad:
	@rm -rf $(TBTOP_COVERAGE_BAD) && mkdir -p $(TBTOP_COVERAGE_BAD)
	@cd $(TBTOP_COVERAGE_BAD) && for unit in $(TBTOP_COVERAGE_UNITS); do \
	  if [ $$unit = top ]; then \
	    for edge in "0->1" "1->0"; do $(tbtop_point) top 7 toggle toggle "state:$$edge" 4; done; continue; fi; \
	  for line in $$(seq 10); do $(tbtop_point) $$unit $$line line line block $$((line < 10)); done; \
	done > good.dat; \
	awk '/rtl.host/ && / 1$$/ && ++reached > 8 {sub(/ 1$$/, " 0")} 1' good.dat > low.dat; \
	grep -av "rtl/trace/" good.dat > missing.dat; \
	grep -av "rtl/top/" good.dat > no-top.dat; \
	{ cat good.dat; echo "C 'garbled' x"; } > garbled.dat
	@status=0; for case in good:PASS low:rtl/host.*below missing:rtl/trace:.no.coverage.data \
	    no-top:rtl/top:.no.coverage.data garbled:not.parsed; do \
	  name=$${case%%:*}; expect=$${case#*:}; log=$(TBTOP_COVERAGE_BAD)/$$name.log; \
	  $(tbtop_coverage) --out $(TBTOP_COVERAGE_BAD)/$$name --no-annotate \
	    --data $(TBTOP_COVERAGE_BAD)/$$name.dat > $$log 2>&1; code=$$?; \
	  if [ $$name = good ]; then ok=$$([ $$code -eq 0 ] && tail -1 $$log | grep -qx PASS && echo yes); \
	  else ok=$$([ $$code -ne 0 ] && grep -qE "^FAIL: .*$$expect" $$log && echo yes); fi; \
	  if [ "$$ok" = yes ]; then echo "$$name: exit $$code as expected, $$(grep -m1 -E '^FAIL: |^PASS' $$log)"; \
	  else echo "$$name: exit $$code, not as expected, see $$log"; status=1; fi; \
	done; exit $$status
