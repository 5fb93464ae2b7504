# ===========================================================================
# synth.tcl : ECP5 synthesis with clock conversion and check
# ===========================================================================

set flow    [file dirname [file normalize [info script]]]
set top     $::env(TOP)
set out     $::env(OUT)
set datdir  [exec yosys-config --datdir]

set overrides {}
foreach parameter [split [string trim [expr {[info exists ::env(PARAMS)] ? $::env(PARAMS) : ""}]]] {
    if {$parameter ne ""} { lappend overrides -G $parameter }
}
set includes {}
foreach folder [expr {[info exists ::env(INCLUDES)] ? $::env(INCLUDES) : ""}] {
    lappend includes -I $folder
}

# ---------------------------------------------------------------------------
# Read and elaborate
# ---------------------------------------------------------------------------

# The clock cells stay instances, for clock_convert to find and replace
yosys read_slang --top $top {*}$overrides {*}$includes \
    --blackboxed-module icg_x1 --blackboxed-module ckdiv2_x1 \
    -v $datdir/lattice/cells_bb_ecp5.v {*}$::env(SOURCES)
yosys hierarchy -top $top

# ---------------------------------------------------------------------------
# Coarse synthesis and clock conversion
# ---------------------------------------------------------------------------

yosys synth_ecp5 -top $top -nowidelut -run begin:map_ram
yosys plugin -i $flow/clock_convert.py
yosys clock_convert
yosys hierarchy -top $top
yosys opt_clean
yosys write_verilog -noexpr -noattr $out/converted.v

# ---------------------------------------------------------------------------
# Mapping
# ---------------------------------------------------------------------------

yosys synth_ecp5 -top $top -nowidelut -run map_ram:

# Pad registers named by the pin tables go into the I/O cells, for the
# device top level only (PINS names the pin document).
if {[info exists ::env(PINS)]} {
    yosys plugin -i $flow/io_registers.py
    yosys io_registers -pins $::env(PINS)
    yosys opt_clean
}
yosys tee -q -o $out/stat.txt stat
yosys write_json $out/netlist.json
yosys write_verilog -noattr $out/netlist.v

# ---------------------------------------------------------------------------
# Clock check
# ---------------------------------------------------------------------------

exec python3 $flow/check_clocks.py $out/netlist.json >@ stdout
