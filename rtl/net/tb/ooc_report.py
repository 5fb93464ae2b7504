#!/usr/bin/env python3
# ===========================================================================
# ooc_report.py : out-of-context timing summary of the output bridge
# ===========================================================================
"""Reads the nextpnr JSON report and log of each seed and prints Fmax per
clock, the cell counts and the routed delays between clocks. The first seed
is the committed one. The check fails unless it and at least one other seed
meet every clock, or if a report, a clock or a log line is missing."""

import json
import re
import sys

CLOCKS = ("clk_tx", "clk_rx", "clk_core", "clk_sys")
CELLS = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD")


def main(paths):
    if len(paths) < 2:
        print("ooc_report: need the committed seed and at least one other")
        return 1

    met = []
    for path in paths:
        try:
            with open(path) as handle:
                report = json.load(handle)
            with open(path.replace(".json", ".log")) as handle:
                log = handle.read()
        except (OSError, ValueError) as error:
            print(f"ooc_report: {error}")
            return 1

        fmax = report.get("fmax", {})
        missing = [clock for clock in CLOCKS if clock not in fmax]
        if missing:
            print(f"ooc_report: {path} has no Fmax for {', '.join(missing)}")
            return 1
        cells = report.get("utilization", {})
        # The log lists the crossings after placement and again after routing
        crossings = dict(((source, sink), delay) for source, sink, delay in
                         re.findall(r"Max delay posedge (\S+)\s+-> posedge (\S+)\s*: ([0-9.]+) ns", log))
        if not crossings:
            print(f"ooc_report: {path} log lists no clock crossing")
            return 1

        passed = all(fmax[c]["achieved"] >= fmax[c]["constraint"] for c in CLOCKS)
        met.append(passed)
        clocks = "  ".join(f"{c} {fmax[c]['achieved']:6.1f}/{fmax[c]['constraint']:5.1f}" for c in CLOCKS)
        used = "  ".join(f"{c} {cells.get(c, {}).get('used', 0)}" for c in CELLS)
        print(f"{path}: {'met ' if passed else 'FAIL'}  {clocks} MHz")
        print(f"    {used}")
        for (source, sink), delay in sorted(crossings.items()):
            print(f"    {source} -> {sink} {delay} ns routed")

    if not met[0] or sum(met[1:]) < 1:
        print("ooc_report: the committed seed and one other must meet every clock")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
