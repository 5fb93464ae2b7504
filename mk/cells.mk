# ===========================================================================
# cells.mk : cell models, FPGA wrappers and primitive models
# ===========================================================================

CELLS_DIR      := $(BUILD)/cells
CELLS_CASE     := tests/cases/cells
CELLS_MODELS   := rtl/cells/cells_pkg.sv rtl/cells/icg_x1.sv rtl/cells/ckdiv2_x1.sv
CELLS_MACROS   := $(shell sed -n 's/^\([0-9]*\) \([0-9]*\)$$/\1x\2/p' rtl/cells/macros.txt 2>/dev/null)
CELLS_SIMLIB   := $(shell yosys-config --datdir 2>/dev/null)

# Test macros, generated from their own list into the build folder
CELLS_GEN      := $(CELLS_DIR)/case
CELLS_GEN_RTL  := $(CELLS_GEN)/rtl/sram2p_16x8.sv $(CELLS_GEN)/rtl/sram2p_40x12.sv \
                  $(CELLS_GEN)/rtl/sram2p_256x16.sv
CELLS_GEN_FPGA := $(CELLS_GEN)/fpga/sram2p_16x8.sv $(CELLS_GEN)/fpga/sram2p_256x16.sv

LINT_RUNS  += lint-cells check-cells-list
CI_TESTS   += test-sram2p test-cells-convert test-cells-bad-clock test-primitives test-cells-map

.PHONY: lint-cells check-cells-list cells-gen test-sram2p test-cells-convert \
        test-cells-bad-clock test-primitives test-cells-map

# ---------------------------------------------------------------------------
# Generation and lint
# ---------------------------------------------------------------------------

cells-gen:
	$(PYTHON) scripts/gen_cells.py

check-cells-list:
	$(PYTHON) scripts/gen_cells.py --check

lint-cells: $(CELLS_GEN_RTL)
	@mkdir -p $(CELLS_DIR)
	verilator --lint-only -Wall rtl/cells/icg_x1.sv
	verilator --lint-only -Wall rtl/cells/ckdiv2_x1.sv
	verilator --lint-only -Wall fpga/cells/icg_x1.sv
	verilator --lint-only -Wall fpga/cells/ckdiv2_x1.sv
	for macro in $(CELLS_MACROS); do \
	  verilator --lint-only -Wall rtl/cells/cells_pkg.sv rtl/cells/sram2p_$$macro.sv || exit 1; \
	  verilator --lint-only -Wall fpga/cells/sram2p_$$macro.sv || exit 1; \
	done
	verilator --lint-only -Wall --top-module cells_case $(CELLS_MODELS) $(CELLS_GEN_RTL) \
	  $(CELLS_CASE)/cells_case.sv
	for primitive in EHXPLLL ODDRX1F IDDRX1F DELAYG BB; do \
	  verilator --lint-only -Wall --timing sim/primitives/$$primitive.sv || exit 1; \
	done
	@# The SRAM models count errors in a package variable, which yosys cannot
	@# build, so they are compiled without elaboration.
	TMPDIR=/tmp yosys -q -l $(CELLS_DIR)/slang.log \
	  -p "read_slang rtl/cells/icg_x1.sv rtl/cells/ckdiv2_x1.sv" \
	  -p "read_slang --ast-compilation-only $(CELLS_MODELS) $(wildcard rtl/cells/sram2p_*.sv)" \
	  -p "design -reset; read_slang $(wildcard fpga/cells/*.sv)"

$(CELLS_GEN)/macro-list.rst: $(CELLS_CASE)/macros.txt scripts/gen_cells.py
	$(PYTHON) scripts/gen_cells.py --list $< --rtl-dir $(CELLS_GEN)/rtl \
	  --fpga-dir $(CELLS_GEN)/fpga --doc $@

$(CELLS_GEN_RTL) $(CELLS_GEN_FPGA): $(CELLS_GEN)/macro-list.rst

# ---------------------------------------------------------------------------
# SRAM model in both simulators
# ---------------------------------------------------------------------------

test-sram2p: $(CELLS_GEN_RTL)
	@mkdir -p $(CELLS_DIR)/sram2p
	iverilog -g2012 -o $(CELLS_DIR)/sram2p/tb.vvp $(CELLS_MODELS) $(CELLS_GEN_RTL) \
	  $(CELLS_CASE)/sram2p_tb.sv
	vvp -n $(CELLS_DIR)/sram2p/tb.vvp | tee $(CELLS_DIR)/sram2p/icarus.log
	grep -q "sram2p_tb: PASS" $(CELLS_DIR)/sram2p/icarus.log
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --Mdir $(CELLS_DIR)/sram2p/obj \
	  --top-module sram2p_tb -o sram2p_tb $(CELLS_MODELS) $(CELLS_GEN_RTL) \
	  $(CELLS_CASE)/sram2p_tb.sv > $(CELLS_DIR)/sram2p/build.log
	$(CELLS_DIR)/sram2p/obj/sram2p_tb | tee $(CELLS_DIR)/sram2p/verilator.log
	grep -q "sram2p_tb: PASS" $(CELLS_DIR)/sram2p/verilator.log

# ---------------------------------------------------------------------------
# Clock conversion: RTL and converted netlist, cycle by cycle
# ---------------------------------------------------------------------------

test-cells-convert: $(CELLS_GEN_RTL) $(CELLS_GEN_FPGA)
	@mkdir -p $(CELLS_DIR)/convert
	rm -f $(CELLS_DIR)/convert/*.trace $(CELLS_DIR)/convert/converted.v
	iverilog -g2012 -o $(CELLS_DIR)/convert/rtl.vvp $(CELLS_MODELS) $(CELLS_GEN_RTL) \
	  $(CELLS_CASE)/cells_case.sv $(CELLS_CASE)/cells_case_tb.sv
	vvp -n $(CELLS_DIR)/convert/rtl.vvp +trace=$(CELLS_DIR)/convert/rtl_icarus.trace
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --Mdir $(CELLS_DIR)/convert/obj \
	  --top-module cells_case_tb -o cells_case_tb $(CELLS_MODELS) $(CELLS_GEN_RTL) \
	  $(CELLS_CASE)/cells_case.sv $(CELLS_CASE)/cells_case_tb.sv > $(CELLS_DIR)/convert/build.log
	$(CELLS_DIR)/convert/obj/cells_case_tb +trace=$(CELLS_DIR)/convert/rtl_verilator.trace
	TMPDIR=/tmp TOP=cells_case OUT=$(CELLS_DIR)/convert \
	  SOURCES="fpga/cells/icg_x1.sv fpga/cells/ckdiv2_x1.sv $(CELLS_GEN_FPGA) $(CELLS_CASE)/cells_case.sv" \
	  yosys -q -l $(CELLS_DIR)/convert/yosys.log -c syn/synth.tcl
	grep "Converted 8 registers, 2 memories" $(CELLS_DIR)/convert/yosys.log
	iverilog -g2012 -DNETLIST -o $(CELLS_DIR)/convert/converted.vvp $(CELLS_SIMLIB)/simlib.v \
	  $(CELLS_SIMLIB)/simcells.v $(CELLS_DIR)/convert/converted.v $(CELLS_CASE)/cells_case_tb.sv
	vvp -n $(CELLS_DIR)/convert/converted.vvp +trace=$(CELLS_DIR)/convert/converted.trace
	test $$(wc -l < $(CELLS_DIR)/convert/rtl_icarus.trace) -eq 6000
	cmp $(CELLS_DIR)/convert/rtl_icarus.trace $(CELLS_DIR)/convert/rtl_verilator.trace
	cmp $(CELLS_DIR)/convert/rtl_icarus.trace $(CELLS_DIR)/convert/converted.trace

# ---------------------------------------------------------------------------
# Clock check on a netlist with clocks made in logic, expected to fail
# ---------------------------------------------------------------------------

test-cells-bad-clock:
	@mkdir -p $(CELLS_DIR)/bad_clock
	rm -f $(CELLS_DIR)/bad_clock/netlist.json
	! TMPDIR=/tmp TOP=bad_clock OUT=$(CELLS_DIR)/bad_clock SOURCES="$(CELLS_CASE)/bad_clock.sv" \
	  yosys -q -l $(CELLS_DIR)/bad_clock/yosys.log -c syn/synth.tcl > $(CELLS_DIR)/bad_clock/check.log
	cat $(CELLS_DIR)/bad_clock/check.log
	grep -q "pin CLK is driven by TRELLIS_FF half" $(CELLS_DIR)/bad_clock/check.log
	grep -q "pin CLK is driven by LUT4 clk_gated" $(CELLS_DIR)/bad_clock/check.log
	grep -q "check_clocks: 3 clock pins checked in .* 2 violations" $(CELLS_DIR)/bad_clock/check.log

# ---------------------------------------------------------------------------
# ECP5 primitive models against the clock table
# ---------------------------------------------------------------------------

test-primitives:
	@mkdir -p $(CELLS_DIR)/primitives
	iverilog -g2012 -o $(CELLS_DIR)/primitives/tb.vvp sim/primitives/*.sv \
	  $(CELLS_CASE)/primitives_tb.sv
	vvp -n $(CELLS_DIR)/primitives/tb.vvp | tee $(CELLS_DIR)/primitives/icarus.log
	grep -q "primitives_tb: PASS" $(CELLS_DIR)/primitives/icarus.log
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --Mdir $(CELLS_DIR)/primitives/obj \
	  --top-module primitives_tb -o primitives_tb sim/primitives/*.sv \
	  $(CELLS_CASE)/primitives_tb.sv > $(CELLS_DIR)/primitives/build.log
	$(CELLS_DIR)/primitives/obj/primitives_tb | tee $(CELLS_DIR)/primitives/verilator.log
	grep -q "primitives_tb: PASS" $(CELLS_DIR)/primitives/verilator.log

# ---------------------------------------------------------------------------
# Block RAM count of every listed macro against the macro table
# ---------------------------------------------------------------------------

test-cells-map:
	@mkdir -p $(CELLS_DIR)/map
	test -n "$(CELLS_MACROS)"
	for macro in $(CELLS_MACROS); do \
	  rm -f $(CELLS_DIR)/map/$$macro.txt; \
	  TMPDIR=/tmp yosys -q -l $(CELLS_DIR)/map/$$macro.log -p "read_slang --top sram2p_$$macro \
	    fpga/cells/sram2p_$$macro.sv; synth_ecp5 -nowidelut -top sram2p_$$macro; \
	    tee -q -o $(CELLS_DIR)/map/$$macro.txt stat" || exit 1; \
	  test -s $(CELLS_DIR)/map/$$macro.txt || exit 1; \
	  built=$$(awk '$$2 == "DP16KD" { count = $$1 } END { print count + 0 }' $(CELLS_DIR)/map/$$macro.txt); \
	  table=$$($(PYTHON) scripts/gen_cells.py --ebr $${macro%x*} $${macro#*x}); \
	  echo "sram2p_$$macro: $$built EBR built, $$table in the table"; \
	  test "$$built" -eq "$$table" || exit 1; \
	done
