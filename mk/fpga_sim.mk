# ===========================================================================
# fpga_sim.mk : FPGA top level on its pins against the model
# ===========================================================================

FPGA_SIM_DIR   := $(BUILD)/fpga_sim
FPGA_SIM_TBS   := tests/top/tb_clock.sv tests/top/tb_sensor.sv tests/top/tb_usb_host.sv tests/top/tb_rgmii_rx.sv \
                  tests/fpga/tb_rgmii_pins.sv tests/fpga/tb_fpga.sv
FPGA_SIM_CPP   := tests/top/tb_top.cpp tests/top/images.cpp tests/top/link.cpp
FPGA_SIM_UNITS := rtl/common rtl/core rtl/host rtl/net rtl/sdram rtl/bridge rtl/trace
FPGA_SIM_RTL    = $(wildcard $(FPGA_SIM_UNITS:%=%/*.sv) rtl/top/*.sv rtl/cells/*.sv fpga/*.sv sim/primitives/*.sv tests/fpga/models/*.sv)

# The short frame of the subsystem testbench, and a power-on count of 2^7
# oscillator cycles in place of 2^18. The count must outlast the 32 input
# cycles that the PLL model takes to lock, as the full count does on the
# board, so that the SDRAM clock runs before the controller leaves reset.
FPGA_SIM_POWER_ON_BITS := 7

CI_TESTS += test-fpga-top test-fpga-top-planted

.PHONY: test-fpga-top test-fpga-top-planted

# ---------------------------------------------------------------------------
# Build
# ---------------------------------------------------------------------------

# The simulation loop and DPI side of the subsystem testbench are compiled
# as they are, so the model takes their class name (Vtb_top). The cell
# models and the model library come from the subsystem testbench and the
# model build.
$(FPGA_SIM_DIR)/Vtb_top: $(FPGA_SIM_TBS) $(FPGA_SIM_CPP) $(FPGA_SIM_RTL) tests/top/harness.hpp \
    tests/models/sdram_model.sv mk/fpga_sim.mk
	@$(MAKE) --no-print-directory $(TBTOP_CELLS)/.done $(MODEL_LIB)
	@mkdir -p $(@D)
	@echo "verilator tb_fpga in $(@D)"
	@verilator --cc --exe --build --timing --build-jobs 3 --top-module tb_fpga --prefix Vtb_top \
	  -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps --x-assign unique --x-initial unique \
	  --Mdir $(@D)/obj -o ../Vtb_top \
	  $(foreach setting,$(TBTOP_SMALL),-G$(setting)) \
	  -GPOWER_ON_BITS=$(FPGA_SIM_POWER_ON_BITS) \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1" \
	  -CFLAGS "-std=c++17 -I$(abspath $(MODEL_INC)) -I$(CURDIR)/tests/top" -LDFLAGS "$(abspath $(MODEL_LIB))" \
	  -y sim/primitives -y tests/fpga/models -y rtl/cells -y $(TBTOP_CELLS) $(FPGA_SIM_UNITS:%=-y %) \
	  rtl/cells/cells_pkg.sv $(filter-out rtl/cells/%,$(wildcard rtl/*/*_pkg.sv)) rtl/top/hussar_subsystem.sv \
	  fpga/hussar_fpga_top.sv tests/models/sdram_model.sv $(FPGA_SIM_TBS) $(FPGA_SIM_CPP:%=$(CURDIR)/%) \
	  > $(@D)/build.log 2>&1 || { grep -E "%Error|error" $(@D)/build.log | head -20; exit 1; }

# ---------------------------------------------------------------------------
# Smoke test
# ---------------------------------------------------------------------------

# The smoke test and the planted faults share one model, which is built
# under a lock, because two builds of it at once corrupt each other's
# precompiled headers.
fpga_sim_model = @mkdir -p $(FPGA_SIM_DIR) && flock $(FPGA_SIM_DIR).lock \
                 $(MAKE) --no-print-directory $(FPGA_SIM_DIR)/Vtb_top

# Power-on, PLL lock and clock phases, register write and read over the
# USB pins, one pair of frames in at the sensor pins and its disparity
# frame out at the RGMII pins, equal to the model
test-fpga-top:
	$(fpga_sim_model)
	timeout 900 $(FPGA_SIM_DIR)/Vtb_top > $(FPGA_SIM_DIR)/smoke.log 2>&1; \
	  tail -12 $(FPGA_SIM_DIR)/smoke.log; \
	  test "$$(grep -E '^(PASS|FAIL)' $(FPGA_SIM_DIR)/smoke.log | tail -1)" = PASS

# Faults planted in the testbench's own checks, each of which must fail the
# run with its message: a row out of order on the link and a response tag
# changed on the USB pins
FPGA_SIM_PLANTED := row:frame.1.sent.row.5.segment.0,.expected.row.4.segment.1 usb:response.command

test-fpga-top-planted:
	$(fpga_sim_model)
	@status=0; for planted in $(FPGA_SIM_PLANTED); do \
	  IFS=: read fault pattern <<< "$$planted"; \
	  log=$(FPGA_SIM_DIR)/planted_$$fault.log; \
	  timeout 900 $(FPGA_SIM_DIR)/Vtb_top +perturb=$$fault > $$log 2>&1; \
	  code=$$?; \
	  if [ $$code -ne 0 ] && grep -qE "^ERROR.*($$pattern)" $$log && grep -q "^FAIL" $$log; then \
	    echo "planted $$fault: caught, $$(grep -m1 -E "^ERROR.*($$pattern)" $$log)"; \
	  else \
	    echo "planted $$fault: not caught (exit $$code), see $$log"; status=1; \
	  fi; \
	done; exit $$status

# ---------------------------------------------------------------------------
# Interface timing budgets
# ---------------------------------------------------------------------------

CI_TESTS += check-io-budgets test-io-budgets-bad

.PHONY: check-io-budgets test-io-budgets-bad

check-io-budgets:
	$(PYTHON) scripts/check_io_budgets.py --timing doc/iface/timing.rst

# Each case changes the chapter with one sed expression that must change it,
# and expects the check to fail with the given message.
IO_BUDGET_BAD_CASES := \
  no-delay    's/^\(input delay, DELAYG of 80 taps  *\)1.6       2.4 /\10         0   /'  '7.4 RXF\#: slack' \
  stale-row   's/^\(TXE\#  *\)7.22 /\17.20 /'                                           '7.4 TXE\#: document gives' \
  lost-term   's/^register to output cell, every output /register to output cell, all outputs   /' "7.4: no term" \
  slow-sdram  's/^\(SDRAM access time tAC at CAS latency 3 *\)5.4/\17.9/'                '7.2 read data at capture register: slack' \
  rx-no-delay 's/^\(input delay, DELAYG of 30 taps  *\)0.6       0.9 /\10         0   /'  '7.6 RXD and RX_CTL at the IDDRX1F: slack'

test-io-budgets-bad:
	@mkdir -p $(BUILD)/io_budgets
	@set -- $(IO_BUDGET_BAD_CASES); \
	while [ $$# -ge 3 ]; do \
	  copy=$(BUILD)/io_budgets/$$1.rst; \
	  sed "$$2" doc/iface/timing.rst > $$copy; \
	  cmp -s $$copy doc/iface/timing.rst && { echo "$$1: the expression changed nothing"; exit 1; }; \
	  if $(PYTHON) scripts/check_io_budgets.py --timing $$copy > $(BUILD)/io_budgets/$$1.log; then \
	    echo "$$1: the check passed"; exit 1; fi; \
	  grep -qF "$$3" $(BUILD)/io_budgets/$$1.log || { echo "$$1: no '$$3'"; cat $(BUILD)/io_budgets/$$1.log; exit 1; }; \
	  echo "$$1: caught, $$(grep -m1 -F "$$3" $(BUILD)/io_budgets/$$1.log)"; \
	  shift 3; \
	done

# ---------------------------------------------------------------------------
# Smoke test on the netlist
# ---------------------------------------------------------------------------

# The netlist comes from the flow of synth-top (syn/synth.tcl with the clock
# conversion and the pad registers) and the same RTL, but it is synthesized
# at the short frame and power-on count of the smoke test, because a
# full-size frame is far too long to simulate at gate level. The ECP5 cell
# models are read from the installed Yosys at run time, the PLL, DDR and
# delay cells come from sim/primitives, and the block RAM from
# tests/fpga/models. Every unit folder is read, so
# units added to the subsystem are found by module name.
FPGA_NET_DIR   := $(BUILD)/fpga_netlist
FPGA_NET_UNITS  = $(filter-out rtl/cells,$(patsubst %/,%,$(wildcard rtl/*/)))
FPGA_NET_PKGS   = $(filter-out rtl/cells/%,$(wildcard rtl/*/*_pkg.sv))
FPGA_NET_RTL    = $(wildcard $(FPGA_NET_UNITS:%=%/*.sv) fpga/cells/*.sv fpga/*.sv)
FPGA_NET_SIZES  = $(filter-out TRIGGER_PERIOD=%,$(TBTOP_SMALL)) POWER_ON_BITS=$(FPGA_SIM_POWER_ON_BITS)
FPGA_NET_FLOW  := syn/synth.tcl syn/clock_convert.py syn/io_registers.py syn/check_clocks.py doc/iface/pins.rst

FULL_RUNS += netlist-smoke

.PHONY: netlist-smoke

$(FPGA_NET_DIR)/synth/netlist.v: $(FPGA_NET_RTL) $(FPGA_NET_FLOW) mk/fpga_sim.mk
	@mkdir -p $(@D)
	rm -f $@ $(@D)/netlist.json $(@D)/stat.txt
	printf '(* blackbox *)\nmodule BB (input I, input T, output O, inout B);\nendmodule\n' > $(@D)/io_cells.v
	TMPDIR=/tmp TOP=hussar_fpga_top OUT=$(@D) PINS=doc/iface/pins.rst PARAMS="$(FPGA_NET_SIZES)" \
	  SOURCES="-v $(@D)/io_cells.v -y fpga/cells $(FPGA_NET_UNITS:%=-y %) $(FPGA_NET_PKGS) \
	           rtl/top/hussar_subsystem.sv fpga/hussar_fpga_top.sv" \
	  yosys -q -l $(@D)/yosys.log -c syn/synth.tcl > $(@D)/flow.log 2>&1 \
	  || { rm -f $@; tail -20 $(@D)/flow.log; exit 1; }

# The drive enables that the testbench reads inside the DUT are taken from
# the pad cells (tests/fpga/netlist/tb_netlist.svh). Verilator rejects the
# test of T for a floating value in the TRELLIS_IO model of Yosys, so the
# models are copied into the build folder and that test is dropped there.
# T is always driven in the netlist. The Yosys DP16KD is an empty black box
# whose outputs read 0, so it is removed from the copy as well, and the
# block RAMs take the model in tests/fpga/models.
$(FPGA_NET_DIR)/Vtb_top: $(FPGA_NET_DIR)/synth/netlist.v $(FPGA_SIM_TBS) $(FPGA_SIM_CPP) tests/top/harness.hpp \
    tests/models/sdram_model.sv tests/fpga/netlist/tb_netlist.svh $(wildcard sim/primitives/*.sv tests/fpga/models/*.sv)
	@$(MAKE) --no-print-directory $(MODEL_LIB)
	@echo "verilator tb_fpga on the netlist in $(@D)"
	@datdir=$$(yosys-config --datdir); cells=$(@D)/cells/cells_sim.v; \
	rm -rf $(@D)/cells; mkdir -p $(@D)/cells; \
	cp $$datdir/ecp5/cells_sim.v $$datdir/ecp5/*.vh $(@D)/cells/ || { echo "no ECP5 cell models in $$datdir"; exit 1; }; \
	sed -i "s/^\(\s*\)always @(\*) if (T === 1'bz) T_pd = 1'b0; else T_pd = T;/\1always @(*) T_pd = T;/" \
	  $(@D)/cells/common_sim.vh; \
	grep -q "always @(\*) T_pd = T;" $(@D)/cells/common_sim.vh \
	  || { echo "the TRELLIS_IO model in $$datdir has changed"; exit 1; }; \
	grep -A1 -x "(\* blackbox \*)" $$cells | grep -qx "module DP16KD(" \
	  || { echo "the DP16KD black box in $$datdir has changed"; exit 1; }; \
	sed -i '/^(\* blackbox \*)$$/,/^endmodule/d' $$cells; \
	! grep -qE "blackbox|DP16KD" $$cells || { echo "DP16KD is left in $$cells"; exit 1; }; \
	verilator --cc --exe --build --timing --build-jobs 3 --top-module tb_fpga --prefix Vtb_top \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-MODDUP --timescale 1ps/1ps \
	  --Mdir $(@D)/obj -o ../Vtb_top \
	  $(foreach setting,$(TBTOP_SMALL),-G$(setting)) -GPOWER_ON_BITS=$(FPGA_SIM_POWER_ON_BITS) \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1" \
	  -CFLAGS "-std=c++17 -I$(abspath $(MODEL_INC)) -I$(CURDIR)/tests/top" -LDFLAGS "$(abspath $(MODEL_LIB))" \
	  -I$(@D)/cells -y sim/primitives -y tests/fpga/models $$cells $(FPGA_NET_DIR)/synth/netlist.v \
	  tests/models/sdram_model.sv tests/fpga/netlist/tb_netlist.svh $(FPGA_SIM_TBS) $(FPGA_SIM_CPP:%=$(CURDIR)/%) \
	  > $(@D)/build.log 2>&1 || { grep -E "%Error|error" $(@D)/build.log | head -20; exit 1; }

netlist-smoke: $(FPGA_NET_DIR)/Vtb_top
	@grep -E "^ +[0-9]+ +(LUT4|CCU2C|TRELLIS_FF|TRELLIS_DPR16X4|DP16KD|TRELLIS_IO|EHXPLLL|ODDRX1F|IDDRX1F|DELAYG)$$" \
	  $(FPGA_NET_DIR)/synth/stat.txt
	timeout 7200 $(FPGA_NET_DIR)/Vtb_top > $(FPGA_NET_DIR)/smoke.log 2>&1; \
	  tail -12 $(FPGA_NET_DIR)/smoke.log; \
	  test "$$(grep -E '^(PASS|FAIL)' $(FPGA_NET_DIR)/smoke.log | tail -1)" = PASS

# ---------------------------------------------------------------------------
# Full-size netlist
# ---------------------------------------------------------------------------

# The netlist of synth-top, made by that target in a folder of its own,
# because full-pnr runs synth-top at the same time in make full and both
# would write the same files. The Verilog is written from the JSON that
# place and route reads. The testbench takes every parameter default of the
# FPGA top level, the power-on count of 2^18 oscillator cycles included, and
# the trigger period of the full-length run of the subsystem testbench.
# The run takes one frame pair through 100 ms of simulated time and prints
# a progress line every NETLIST_FULL_PROGRESS_US of it, so a run stopped by
# the time limit shows how far it got. It took 6,795 s on the shared
# machine, and the limit in seconds leaves about 85% above that.
# NETLIST_FULL_ARGS passes further plusargs, a planted fault for example.
NETLIST_FULL_DIR         := $(BUILD)/fpga_netlist_full
NETLIST_FULL_SYNTH       := $(NETLIST_FULL_DIR)/top/synth
NETLIST_FULL_LIMIT       ?= 12600
NETLIST_FULL_PROGRESS_US ?= 1000
NETLIST_FULL_ARGS        ?=
NETLIST_FULL_LOG         ?= $(NETLIST_FULL_DIR)/run.log

FULL_RUNS += netlist-full

.PHONY: netlist-full

$(NETLIST_FULL_SYNTH)/netlist.json: $(FPGA_NET_RTL) $(FPGA_NET_FLOW) $(TOP_LPF) mk/top.mk
	$(MAKE) --no-print-directory synth-top TOP_DIR=$(NETLIST_FULL_DIR)/top || { rm -f $@; exit 1; }

$(NETLIST_FULL_DIR)/netlist.v: $(NETLIST_FULL_SYNTH)/netlist.json
	rm -f $@
	yosys -q -l $(NETLIST_FULL_DIR)/write_verilog.log -p "read_json $<; write_verilog -noattr $@"

# Every parameter of the FPGA top level with its default, as a Verilator
# option file. A parameter that the testbench lacks stops the build.
$(NETLIST_FULL_DIR)/parameters.f: fpga/hussar_fpga_top.sv tests/fpga/tb_fpga.sv mk/fpga_sim.mk
	@mkdir -p $(@D)
	@sed -nE 's/^ *parameter +int +([A-Z_]+) *= *([^;]+);.*/\1 \2/p' $< > $@.list
	@test -s $@.list || { echo "no parameters found in $<"; exit 1; }
	@while read name value; do \
	  grep -qE "^ *parameter +int +$$name *=" tests/fpga/tb_fpga.sv || { echo "tb_fpga has no parameter $$name" >&2; exit 1; }; \
	  echo "-G$$name=$$(( value ))"; \
	done < $@.list > $@.new
	@echo "-G$(filter TRIGGER_PERIOD=%,$(TBTOP_FULL))" >> $@.new
	@mv $@.new $@ && rm -f $@.list && tr '\n' ' ' < $@ && echo

# The cell models are prepared as for netlist-smoke.
$(NETLIST_FULL_DIR)/cells/cells_sim.v: mk/fpga_sim.mk
	@datdir=$$(yosys-config --datdir); \
	rm -rf $(@D); mkdir -p $(@D); \
	cp $$datdir/ecp5/cells_sim.v $$datdir/ecp5/*.vh $(@D)/ || { echo "no ECP5 cell models in $$datdir"; exit 1; }; \
	sed -i "s/^\(\s*\)always @(\*) if (T === 1'bz) T_pd = 1'b0; else T_pd = T;/\1always @(*) T_pd = T;/" \
	  $(@D)/common_sim.vh; \
	grep -q "always @(\*) T_pd = T;" $(@D)/common_sim.vh \
	  || { echo "the TRELLIS_IO model in $$datdir has changed"; exit 1; }; \
	grep -A1 -x "(\* blackbox \*)" $@ | grep -qx "module DP16KD(" \
	  || { echo "the DP16KD black box in $$datdir has changed"; exit 1; }; \
	sed -i '/^(\* blackbox \*)$$/,/^endmodule/d' $@; \
	! grep -qE "blackbox|DP16KD" $@ || { echo "DP16KD is left in $@"; exit 1; }

$(NETLIST_FULL_DIR)/Vtb_top: $(NETLIST_FULL_DIR)/netlist.v $(NETLIST_FULL_DIR)/parameters.f \
    $(NETLIST_FULL_DIR)/cells/cells_sim.v $(FPGA_SIM_TBS) $(FPGA_SIM_CPP) tests/top/harness.hpp \
    tests/models/sdram_model.sv tests/fpga/netlist/tb_netlist.svh $(wildcard sim/primitives/*.sv tests/fpga/models/*.sv)
	@$(MAKE) --no-print-directory $(MODEL_LIB)
	@echo "verilator tb_fpga on the full-size netlist in $(@D)"
	@start=$$(date +%s); \
	verilator --cc --exe --build --timing --build-jobs 4 --top-module tb_fpga --prefix Vtb_top \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-MODDUP --timescale 1ps/1ps \
	  --Mdir $(@D)/obj -o ../Vtb_top -f $(NETLIST_FULL_DIR)/parameters.f \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1" \
	  -CFLAGS "-std=c++17 -I$(abspath $(MODEL_INC)) -I$(CURDIR)/tests/top" -LDFLAGS "$(abspath $(MODEL_LIB))" \
	  -I$(@D)/cells -y sim/primitives -y tests/fpga/models $(@D)/cells/cells_sim.v $(@D)/netlist.v \
	  tests/models/sdram_model.sv tests/fpga/netlist/tb_netlist.svh $(FPGA_SIM_TBS) $(FPGA_SIM_CPP:%=$(CURDIR)/%) \
	  > $(@D)/build.log 2>&1 || { grep -E "%Error|error" $(@D)/build.log | head -20; exit 1; }; \
	echo "built in $$(( $$(date +%s) - start )) s"; touch $@

# A run that the time limit stops has no verdict, and its last progress
# line is shown.
netlist-full: $(NETLIST_FULL_DIR)/Vtb_top
	@grep -E "^ +[0-9]+ +(cells|LUT4|CCU2C|TRELLIS_FF|TRELLIS_DPR16X4|DP16KD|TRELLIS_IO|EHXPLLL|ODDRX1F|IDDRX1F|DELAYG)$$" \
	  $(NETLIST_FULL_SYNTH)/stat.txt
	@start=$$(date +%s); \
	timeout $(NETLIST_FULL_LIMIT) $(NETLIST_FULL_DIR)/Vtb_top +progress_us=$(NETLIST_FULL_PROGRESS_US) \
	  $(NETLIST_FULL_ARGS) > $(NETLIST_FULL_LOG) 2>&1; code=$$?; \
	echo "exit $$code after $$(( $$(date +%s) - start )) s, log $(NETLIST_FULL_LOG)"; \
	grep -vE " us: progress: " $(NETLIST_FULL_LOG) | tail -12; \
	verdict=$$(grep -E "^(PASS|FAIL)" $(NETLIST_FULL_LOG) | tail -1); \
	if [ -z "$$verdict" ]; then \
	  echo "FAIL: no verdict within $(NETLIST_FULL_LIMIT) s, last progress:"; \
	  grep " us: progress: " $(NETLIST_FULL_LOG) | tail -1 | grep . \
	    || echo "none, less than $(NETLIST_FULL_PROGRESS_US) us simulated"; \
	  exit 1; \
	fi; \
	test $$code -eq 0 && test "$$verdict" = PASS

# ---------------------------------------------------------------------------
# Four-state run of the FPGA top level
# ---------------------------------------------------------------------------

# Icarus runs the RTL of the whole design, every register starting unknown,
# through power-on, PLL lock and the domain reset releases, and then drives
# one frame pair at the sensor pins, register and I2C accesses at the USB
# pins and an ARP request at the RGMII receive pins. The sizes are those of
# the smoke test with 16 lines in place of 64, so the frame is 128 x 16,
# the least that the replay reader and the core accept, and the run takes
# a few minutes. Every file of the unit
# folders is named, because Icarus does not bind a package imported in a
# module header when it loads the module from a library folder.
# FPGA_X_REPLACE may name a folder whose files take the place of the RTL
# files of the same name. FPGA_X_RUN_US is a limit, the run ends when the
# scenario does. Icarus reports a failed assertion of the RTL and goes on,
# so the log is searched for those messages as well.
FPGA_X_DIR      := $(BUILD)/fpga_xcheck
FPGA_X_RUN_US   := 400
FPGA_X_SIZES     = $(filter-out HEIGHT=%,$(FPGA_NET_SIZES)) HEIGHT=16
FPGA_X_REPLACE  ?=
FPGA_X_RTL       = rtl/cells/cells_pkg.sv $(FPGA_NET_PKGS) \
                   $(filter-out %_pkg.sv,$(wildcard $(FPGA_NET_UNITS:%=%/*.sv))) fpga/hussar_fpga_top.sv
FPGA_X_COPIES    = $(if $(FPGA_X_REPLACE),$(wildcard $(FPGA_X_REPLACE)/*.sv))
FPGA_X_SOURCES   = $(filter-out $(FPGA_X_COPIES:$(FPGA_X_REPLACE)/%=\%/%),$(FPGA_X_RTL)) $(FPGA_X_COPIES)
FPGA_X_ICARUS    = iverilog -g2012 -s tb_fpga_x -Y .sv -y sim/primitives -y tests/fpga/models -y tests/fpga/xcheck -y rtl/cells \
                   -y $(TBTOP_CELLS) -y tests/models $(foreach setting,$(FPGA_X_SIZES),-Ptb_fpga_x.$(setting)) \
                   -Ptb_fpga_x.RUN_US=$(FPGA_X_RUN_US)

# Each case copies one RTL file, changes it by one sed expression that must
# change the file, and expects the run to fail with the given message. The
# first two leave a register without reset, the third loses the write to
# the host port's SCRATCH register. A failing run stops 1 us after its
# first error.
FPGA_X_BAD := \
  dqm      rtl/sdram/sdram_ctrl.sv  "/^ *sdram_dqm *<= '1;\$$/d"                 'sdram_dqm is x' \
  rd       rtl/host/host_bridge.sv  "/^ *rd_n <= 1'b1;\$$/d"                    'usb_rd_n is x' \
  scratch  rtl/host/regs_usb.sv     "/^ *10'h002: scratch <= acc_wdata;\$$/d"   'SCRATCH (0x0008) reads 0x00000000'

CI_TESTS  += xcheck-top xcheck-top-bad
FULL_RUNS += xcheck-top

.PHONY: xcheck-top xcheck-top-bad

xcheck-top:
	@$(MAKE) --no-print-directory $(TBTOP_CELLS)/.done
	@mkdir -p $(FPGA_X_DIR)
	rm -f $(FPGA_X_DIR)/sim $(FPGA_X_DIR)/run.log
	$(FPGA_X_ICARUS) -o $(FPGA_X_DIR)/sim $(FPGA_X_SOURCES) tests/fpga/xcheck/tb_fpga_x.sv \
	  > $(FPGA_X_DIR)/iverilog.log 2>&1 || { grep -E "error|sorry" $(FPGA_X_DIR)/iverilog.log | grep -v "constant selects"; exit 1; }
	start=$$(date +%s); timeout 1800 vvp -n $(FPGA_X_DIR)/sim > $(FPGA_X_DIR)/run.log 2>&1; \
	  echo "vvp $$? in $$(( $$(date +%s) - start )) s"; \
	  grep -vE "^$$|finish called" $(FPGA_X_DIR)/run.log | tail -20; \
	  if grep -qE "^ERROR: (rtl|fpga)/" $(FPGA_X_DIR)/run.log; then \
	    echo "assertions of the RTL failed:"; grep -m5 -E "^ERROR: (rtl|fpga)/" $(FPGA_X_DIR)/run.log; exit 1; fi; \
	  test "$$(grep -E '^(PASS|FAIL)' $(FPGA_X_DIR)/run.log | tail -1)" = PASS

xcheck-top-bad:
	@$(MAKE) --no-print-directory $(TBTOP_CELLS)/.done
	@set -- $(FPGA_X_BAD); \
	while [ $$# -ge 4 ]; do \
	  dir=$(FPGA_X_DIR)/bad/$$1; name=$$(basename $$2); original=$$2; \
	  if [ -f "$(FPGA_X_REPLACE)/$$name" ]; then original=$(FPGA_X_REPLACE)/$$name; fi; \
	  mkdir -p $$dir; rm -f $$dir/*; \
	  sed "$$3" $$original > $$dir/$$name; \
	  cmp -s $$dir/$$name $$original && { echo "$$1: the expression changed nothing"; exit 1; }; \
	  sources=$$(for file in $(FPGA_X_SOURCES); do [ "$$(basename $$file)" = $$name ] || echo $$file; done); \
	  $(FPGA_X_ICARUS) -o $$dir/sim $$sources $$dir/$$name tests/fpga/xcheck/tb_fpga_x.sv \
	    > $$dir/iverilog.log 2>&1 || { echo "$$1: no build"; grep -E "error|sorry" $$dir/iverilog.log | grep -v "constant selects"; exit 1; }; \
	  timeout 1800 vvp -n $$dir/sim > $$dir/run.log 2>&1; \
	  test "$$(grep -E '^(PASS|FAIL)' $$dir/run.log | tail -1 | cut -c1-4)" = FAIL \
	    || { echo "$$1: the run did not fail"; tail -5 $$dir/run.log; exit 1; }; \
	  grep -qF "$$4" $$dir/run.log || { echo "$$1: no '$$4'"; grep ERROR $$dir/run.log | head -5; exit 1; }; \
	  echo "$$1: caught, $$(grep -m1 -F "$$4" $$dir/run.log)"; \
	  shift 4; \
	done
