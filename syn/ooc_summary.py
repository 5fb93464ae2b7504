#!/usr/bin/env python3
# ===========================================================================
# ooc_summary.py : one-line summary of a nextpnr report
# ===========================================================================
"""Prints LUTs, FFs, EBR, DSP blocks and the Fmax of every clock from the
JSON report of nextpnr-ecp5 on one line."""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--unit", required=True)
    parser.add_argument("--freq", required=True)
    parser.add_argument("--seed", default="1")
    parser.add_argument("--output")
    args = parser.parse_args()

    try:
        with open(args.report) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        print(f"ooc_summary: cannot read {args.report}: {error}")
        return 1

    for section in ("utilization", "fmax"):
        if section not in report:
            print(f"ooc_summary: {args.report} has no '{section}' section")
            return 1
    use = report["utilization"]
    for bel in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D", "ALU54B"):
        if bel not in use or "used" not in use[bel]:
            print(f"ooc_summary: {args.report} gives no {bel} count")
            return 1
    if not report["fmax"]:
        print(f"ooc_summary: {args.report} lists no clock")
        return 1

    clocks = []
    met = True
    for clock, figures in sorted(report["fmax"].items()):
        if "achieved" not in figures or "constraint" not in figures:
            print(f"ooc_summary: clock {clock} has no achieved or constraint figure")
            return 1
        achieved, target = figures["achieved"], figures["constraint"]
        met = met and achieved >= target
        clocks.append(f"{clock}={achieved:.1f}/{target:g}")

    line = (f"unit={args.unit} freq={args.freq} seed={args.seed} "
            f"luts={use['TRELLIS_COMB']['used']} ffs={use['TRELLIS_FF']['used']} "
            f"ebr={use['DP16KD']['used']} "
            f"dsp={use['MULT18X18D']['used'] + use['ALU54B']['used']} "
            f"fmax_mhz {' '.join(clocks)} {'met' if met else 'FAILED'}")
    print(line)
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(line + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
