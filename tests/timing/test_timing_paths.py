#!/usr/bin/env python3
# ===========================================================================
# test_timing_paths.py : path listing on a small routed design
# ===========================================================================
"""Builds a routed netlist and a timing report of three registers and two
LUTs, as nextpnr-ecp5 writes them, and checks the listing of
scripts/timing_paths.py on it. The same report with a critical path that
disagrees with the endpoint arrivals must fail."""

import json
import os
import subprocess
import sys
import tempfile

SCRIPT = os.path.join(os.path.dirname(__file__), "..", "..", "scripts", "timing_paths.py")
CLOCK = "$glbnet$clk_sys"


def cell(kind, bel, connections, directions, mode=None):
    parameters = {"MODE": mode} if mode else {}
    return {"type": kind, "attributes": {"NEXTPNR_BEL": bel}, "parameters": parameters,
            "connections": connections, "port_directions": directions}


def design():
    flop = {"CLK": "input", "DI": "input", "Q": "output"}
    lut = {"A": "input", "B": "input", "C": "input", "D": "input", "F": "output"}
    cells = {
        "u_a.start_TRELLIS_FF_Q": cell("TRELLIS_FF", "X10/Y10/FF0", {"CLK": [2], "DI": [9], "Q": [3]}, flop),
        "u_a.near_TRELLIS_FF_Q": cell("TRELLIS_FF", "X11/Y10/FF0", {"CLK": [2], "DI": [3], "Q": [8]}, flop),
        "u_a.mid_LUT4_Z": cell("TRELLIS_COMB", "X30/Y10/SLICEA", {"A": [3], "B": [], "C": [], "D": [], "F": [4]}, lut),
        "u_a.end_LUT4_Z": cell("TRELLIS_COMB", "X50/Y10/SLICEA", {"A": [4], "B": [], "C": [], "D": [], "F": [5]}, lut),
        "u_b.far_TRELLIS_FF_Q": cell("TRELLIS_FF", "X50/Y11/FF0", {"CLK": [2], "DI": [5], "Q": [9]}, flop),
    }
    netlist = {"modules": {"top": {"cells": cells, "netnames": {CLOCK: {"bits": [2]}}}}}
    steps = [
        ("clk-to-q", 0.395, "u_a.start_TRELLIS_FF_Q", "Q", "u_a.start_TRELLIS_FF_Q", "Q", (10, 10), (10, 10)),
        ("routing", 1.0, "u_a.start_TRELLIS_FF_Q", "Q", "u_a.mid_LUT4_Z", "A", (10, 10), (30, 10)),
        ("logic", 0.18, "u_a.mid_LUT4_Z", "A", "u_a.mid_LUT4_Z", "F", (30, 10), (30, 10)),
        ("routing", 1.0, "u_a.mid_LUT4_Z", "F", "u_a.end_LUT4_Z", "A", (30, 10), (50, 10)),
        ("logic", 0.18, "u_a.end_LUT4_Z", "A", "u_a.end_LUT4_Z", "F", (50, 10), (50, 10)),
        ("routing", 0.2, "u_a.end_LUT4_Z", "F", "u_b.far_TRELLIS_FF_Q", "DI", (50, 10), (50, 11)),
        ("setup", 0.0, "u_b.far_TRELLIS_FF_Q", "DI", "u_b.far_TRELLIS_FF_Q", "DI", (50, 11), (50, 11)),
    ]
    path = [{"type": kind, "delay": delay,
             "from": {"cell": source, "port": source_port, "loc": list(source_loc)},
             "to": {"cell": target, "port": target_port, "loc": list(target_loc)}}
            for kind, delay, source, source_port, target, target_port, source_loc, target_loc in steps]
    event = "posedge " + CLOCK
    report = {
        "critical_paths": [{"from": event, "to": event, "path": path}],
        "detailed_net_timings": [
            {"driver": "u_a.end_LUT4_Z", "port": "F", "event": event, "net": "n5", "sources": [],
             "endpoints": [{"cell": "u_b.far_TRELLIS_FF_Q", "port": "DI", "event": event,
                            "delay": [2.1, 2.955]}]},
            {"driver": "u_a.start_TRELLIS_FF_Q", "port": "Q", "event": event, "net": "n3", "sources": [],
             "endpoints": [{"cell": "u_a.near_TRELLIS_FF_Q", "port": "DI", "event": event,
                            "delay": [0.5, 0.6]}]},
        ],
        "fmax": {}, "utilization": {},
    }
    return netlist, report


def run(netlist, report, folder):
    routed, timing = os.path.join(folder, "routed.json"), os.path.join(folder, "report.json")
    with open(routed, "w") as handle:
        json.dump(netlist, handle)
    with open(timing, "w") as handle:
        json.dump(report, handle)
    return subprocess.run([sys.executable, SCRIPT, routed, timing], capture_output=True, text=True)


def main():
    failures = 0
    with tempfile.TemporaryDirectory() as folder:
        netlist, report = design()
        result = run(netlist, report, folder)
        lines = result.stdout.splitlines()
        expected = "2.96 ns   338.4 MHz   2 LUT  0 carry  u_a.start -> u_b.far.DI"
        if result.returncode != 0 or not any(expected in line for line in lines):
            print(f"FAIL: consistent report\n{result.stdout}{result.stderr}")
            failures += 1
        elif not any("u_a.start -> u_a.near.DI" in line for line in lines):
            print(f"FAIL: second endpoint missing\n{result.stdout}")
            failures += 1
        else:
            print("consistent report: listed as expected")

        report["critical_paths"][0]["path"][1]["delay"] = 2.0
        result = run(netlist, report, folder)
        if result.returncode == 0 or "FAIL: $glbnet$clk_sys worst arrival" not in result.stdout:
            print(f"FAIL: a critical path that disagrees with the arrivals passed\n{result.stdout}")
            failures += 1
        else:
            print("disagreeing report: rejected")

        report["detailed_net_timings"] = []
        result = run(netlist, report, folder)
        if result.returncode == 0:
            print("FAIL: a report without net timings passed")
            failures += 1
        else:
            print("report without net timings: rejected")
    print("PASS" if failures == 0 else "FAIL")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
