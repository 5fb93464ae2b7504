#!/usr/bin/env python3
# ===========================================================================
# check_clocks.py : netlist check for logic on clock pins
# ===========================================================================
"""Fails unless every clock pin in a flattened Yosys JSON netlist is driven
by a top-level input port, a PLL output or a clock input buffer."""

import argparse
import json
import sys

# Clock pins by cell type, ECP5 primitives and Yosys internal cells
CLOCK_PINS = {
    "TRELLIS_FF": ["CLK"],
    "TRELLIS_DPR16X4": ["WCK"],
    "DP16KD": ["CLKA", "CLKB"],
    "PDPW16KD": ["CLKW", "CLKR"],
    "MULT18X18D": ["CLK0", "CLK1", "CLK2", "CLK3"],
    "ALU54B": ["CLK0", "CLK1", "CLK2", "CLK3"],
    "ODDRX1F": ["SCLK"],
    "IDDRX1F": ["SCLK"],
    "ODDRX2F": ["SCLK", "ECLK"],
    "IDDRX2F": ["SCLK", "ECLK"],
    "EHXPLLL": ["CLKI"],
    "DCCA": ["CLKI"],
    "$dff": ["CLK"], "$dffe": ["CLK"], "$adff": ["CLK"], "$adffe": ["CLK"],
    "$sdff": ["CLK"], "$sdffe": ["CLK"], "$sdffce": ["CLK"], "$dffsr": ["CLK"],
    "$dffsre": ["CLK"], "$aldff": ["CLK"], "$aldffe": ["CLK"],
    "$mem": ["RD_CLK", "WR_CLK"], "$mem_v2": ["RD_CLK", "WR_CLK"],
    "$memrd": ["CLK"], "$memrd_v2": ["CLK"], "$memwr": ["CLK"], "$memwr_v2": ["CLK"],
    "$print": ["TRG"], "$check": ["TRG"],
}
GATE_FLOP_PREFIXES = ("$_DFF_", "$_DFFE_", "$_SDFF_", "$_SDFFE_", "$_SDFFCE_", "$_DFFSR_",
                      "$_DFFSRE_", "$_ALDFF_", "$_ALDFFE_")

# Block RAM ports that may be tied off when unused
TIE_ALLOWED = {"DP16KD", "PDPW16KD", "$mem", "$mem_v2", "$memrd", "$memrd_v2", "$print", "$check"}

# Cell types without a clock pin
CLOCKLESS = {
    "LUT4", "PFUMX", "L6MUX21", "CCU2C", "TRELLIS_IO", "IB", "OB", "OBZ", "BB", "DELAYG",
    "DELAYF", "TRELLIS_COMB", "GSR", "SGSR", "PUR", "$scopeinfo",
}

# Clock sources and the output pins that carry a clock
SOURCE_PINS = {
    "EHXPLLL": {"CLKOP", "CLKOS", "CLKOS2", "CLKOS3"},
    "TRELLIS_IO": {"O"},
    "IB": {"O"},
    "BB": {"O"},
}
BUFFER_PINS = {"DCCA": ("CLKI", "CLKO")}


def is_clockless(kind):
    if kind in CLOCKLESS:
        return True
    # Yosys combinational cells, word and gate level
    if kind.startswith("$") and not kind.startswith(GATE_FLOP_PREFIXES) and kind not in CLOCK_PINS:
        return not any(word in kind for word in ("dff", "DFF", "latch", "LATCH", "_SR_", "$ff",
                                                  "$_FF_"))
    return False


def clock_pins(kind):
    if kind in CLOCK_PINS:
        return CLOCK_PINS[kind]
    if kind.startswith(GATE_FLOP_PREFIXES):
        return ["C"]
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", help="top module, by default the one marked top")
    args = parser.parse_args()

    try:
        with open(args.netlist) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        print(f"check_clocks: cannot read {args.netlist}: {error}")
        return 1

    modules = design.get("modules", {})
    blackboxes = {name for name, m in modules.items()
                  if str(m.get("attributes", {}).get("blackbox", "0")).strip("0") != ""}
    if args.top:
        top = args.top
    else:
        tops = [name for name, m in modules.items()
                if str(m.get("attributes", {}).get("top", "0")).strip("0") != ""]
        if len(tops) != 1:
            print(f"check_clocks: expected one top module, found {len(tops)}")
            return 1
        top = tops[0]
    if top not in modules:
        print(f"check_clocks: module {top} not in the netlist")
        return 1
    module = modules[top]
    problems = []

    # Net names and drivers
    names = {}
    for name, net in module.get("netnames", {}).items():
        for bit in net["bits"]:
            if bit not in names or names[bit].startswith("$"):
                names[bit] = name
    drivers = {}
    for name, port in module.get("ports", {}).items():
        if port["direction"] in ("input", "inout"):
            for bit in port["bits"]:
                drivers[bit] = ("port", name, name)
    cells = module.get("cells", {})
    for name, cell in cells.items():
        directions = cell.get("port_directions")
        if directions is None:
            problems.append(f"cell {name} ({cell['type']}) has no port directions")
            continue
        for pin, bits in cell["connections"].items():
            if directions.get(pin) in ("output", "inout"):
                for bit in bits:
                    if isinstance(bit, int):
                        drivers.setdefault(bit, ("cell", name, pin))

    def allowed(bit, depth=0):
        """Reason the driver is legal, or None."""
        if not isinstance(bit, int):
            return None
        driver = drivers.get(bit)
        if driver is None:
            return None
        if driver[0] == "port":
            return "port"
        cell = cells[driver[1]]
        kind = cell["type"]
        if driver[2] in SOURCE_PINS.get(kind, ()):
            return kind
        if kind in BUFFER_PINS and driver[2] == BUFFER_PINS[kind][1] and depth < 4:
            upstream = cell["connections"].get(BUFFER_PINS[kind][0], [None])[0]
            return allowed(upstream, depth + 1)
        return None

    def describe(bit):
        if not isinstance(bit, int):
            return f"constant {bit}"
        driver = drivers.get(bit)
        net = names.get(bit, f"net {bit}")
        if driver is None:
            return f"nothing ({net})"
        if driver[0] == "port":
            return f"port {driver[1]}"
        return f"{cells[driver[1]]['type']} {driver[1]} pin {driver[2]} ({net})"

    # Clock pins
    checked = 0
    sources = {}
    for name, cell in cells.items():
        kind = cell["type"]
        if kind in blackboxes and kind not in CLOCK_PINS and kind not in CLOCKLESS:
            problems.append(f"cell {name} has the unknown black box type {kind}")
            continue
        pins = clock_pins(kind)
        if pins is None:
            if not is_clockless(kind):
                problems.append(f"cell {name} has the unknown type {kind}")
            continue
        for pin in pins:
            for bit in cell["connections"].get(pin, []):
                checked += 1
                if not isinstance(bit, int) and kind in TIE_ALLOWED:
                    continue
                reason = allowed(bit)
                if reason is None:
                    problems.append(f"{kind} {name} pin {pin} is driven by {describe(bit)}")
                else:
                    sources[describe(bit)] = sources.get(describe(bit), 0) + 1

    for source, count in sorted(sources.items()):
        print(f"check_clocks: {count:6d} clock pins on {source}")
    for problem in problems:
        print(f"check_clocks: FAIL {problem}")
    print(f"check_clocks: {checked} clock pins checked in {len(cells)} cells, "
          f"{len(problems)} violations")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
