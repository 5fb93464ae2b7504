#!/usr/bin/env python3
# ===========================================================================
# check_power_on.py : synthesized power-on count against the pin document
# ===========================================================================
"""Fails unless the power-on counter of the synthesized FPGA top level has
the length that the reset table of the pin document gives, so that no
shortened count from a testbench reaches the bitstream."""

import argparse
import json
import re
import sys


def documented_bits(path):
    """N of 'counter of 2^N oscillator cycles' in the row of por_n."""
    with open(path) as handle:
        for line in handle:
            if line.startswith("por_n "):
                match = re.search(r"counter of 2\^(\d+) oscillator cycles", line)
                if match:
                    return int(match.group(1))
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="netlist.json of synth-top")
    parser.add_argument("--pins", required=True, help="pin document")
    args = parser.parse_args()

    bits = documented_bits(args.pins)
    if bits is None:
        print(f"FAIL: {args.pins} gives no por_n counter of 2^N oscillator cycles")
        return 1

    with open(args.netlist) as handle:
        modules = json.load(handle)["modules"]
    tops = [module for module in modules.values() if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        print(f"FAIL: {len(tops)} top modules in {args.netlist}")
        return 1
    top = tops[0]

    # Every bit of the counter must be the output of a register
    counter = top["netnames"].get("power_count")
    if counter is None:
        print("FAIL: no net power_count in the netlist")
        return 1
    registered = set()
    for cell in top["cells"].values():
        if cell["type"] == "TRELLIS_FF":
            registered.update(bit for bit in cell["connections"]["Q"] if isinstance(bit, int))
    width = len(counter["bits"])
    unregistered = [index for index, bit in enumerate(counter["bits"]) if bit not in registered]
    print(f"power-on counter: {width} registers, ends at 2^{width - 1} oscillator cycles; document: 2^{bits}")
    if unregistered:
        print(f"FAIL: power_count bits {unregistered} are not register outputs")
        return 1
    if width != bits + 1:
        print(f"FAIL: the synthesized power-on count is 2^{width - 1} cycles, the document gives 2^{bits}")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
