#!/usr/bin/env python3
# ===========================================================================
# timing_paths.py : worst register paths per clock of a routed design
# ===========================================================================
"""Lists the worst setup endpoints of each clock of a routed nextpnr-ecp5
run, with the path that most likely limits each one.

nextpnr reports the whole path only for the worst endpoint of each clock
pair, but its detailed timing report gives the latest arrival at every
register input. Those arrivals are exact and rank the endpoints. The path
to each endpoint is then traced back through the routed netlist with
estimated delays: the cell delays that the critical paths show, and a
routing delay fitted to the critical paths' hops against their placement
distance. The start point and logic depth it names are therefore the
likeliest ones, not certain ones. The depth is given as LUTs and carry
cells, each half of a CCU2C counting once. Names are reduced to the RTL
signal that yosys derived them from, which for a cell named after a net
far from it is not the register's own name. The worst arrival of each clock is
compared with nextpnr's critical path, and a difference of more than
0.05 ns fails the run."""

import argparse
import collections
import json
import re
import sys

# ---------------------------------------------------------------------------
# Cell arcs
# ---------------------------------------------------------------------------

DEFAULT_LOGIC = {"F": 0.180, "FCO": 0.250, "OFX": 0.250}
DEFAULT_FCI_F = 0.328
DEFAULT_CLK_TO_Q = {"TRELLIS_FF": 0.395, "DP16KD": 4.263, "IOLOGIC": 0.395,
                    "SIOLOGIC": 0.395, "TRELLIS_COMB": 0.395}
MEMORY_INPUTS = re.compile(r"^(WD|WAD\d|WRE)$")


def sequential_ports(cell):
    """Returns {port: clock port} of the timed inputs and outputs of a
    sequential cell, or None for a combinational one."""
    kind = cell["type"]
    ports = cell["port_directions"]
    mode = cell["parameters"].get("MODE", "")
    if kind == "TRELLIS_FF":
        return {port: "CLK" for port in ports if port != "CLK"}
    if kind == "TRELLIS_COMB" and mode == "DPRAM":
        return {port: "WCK" for port in ports if MEMORY_INPUTS.match(port)}
    if kind == "DP16KD":
        timed = {}
        for port in ports:
            side = "A" if re.match(r"^(DIA|ADA|CEA|OCEA|WEA|CSA|RSTA|DOA)", port) else "B"
            if not port.startswith("CLK"):
                timed[port] = "CLK" + side
        return timed
    if kind in ("IOLOGIC", "SIOLOGIC"):
        return {port: "CLK" for port in ports
                if re.match(r"^(TXDATA|TSDATA|CE$|LSR$|RXDATA|INFF$)", port)}
    return None


# ---------------------------------------------------------------------------
# Netlist and report
# ---------------------------------------------------------------------------

def load(routed_path, report_path):
    with open(routed_path) as handle:
        netlist = json.load(handle)
    top = max(netlist["modules"].values(), key=lambda module: len(module["cells"]))
    clock_of_bit = {}
    for name, net in top["netnames"].items():
        if name.startswith("$glbnet$"):
            for bit in net["bits"]:
                clock_of_bit[bit] = name
    with open(report_path) as handle:
        report = json.load(handle)
    return top["cells"], clock_of_bit, report


def location(cell):
    match = re.match(r"X(\d+)/Y(\d+)/", cell["attributes"].get("NEXTPNR_BEL", ""))
    return (int(match.group(1)), int(match.group(2))) if match else None


def measured_arcs(report, cells):
    """Cell delays of the critical paths by cell type and ports, and the
    routing hops as (distance, delay)."""
    logic, launch, setup, hops = {}, {}, {}, []
    for path in report["critical_paths"]:
        for step in path["path"]:
            cell = cells.get(step["from"]["cell"])
            if cell is None:
                continue
            kind = cell["type"]
            if step["type"] == "logic":
                key = (kind, step["from"]["port"], step["to"]["port"])
                logic[key] = max(logic.get(key, 0.0), step["delay"])
            elif step["type"] == "clk-to-q":
                key = (kind, step["from"]["port"][:2])
                launch[key] = max(launch.get(key, 0.0), step["delay"])
            elif step["type"] == "setup":
                key = (kind, step["to"]["port"])
                setup[key] = max(setup.get(key, 0.0), step["delay"])
            elif step["type"] == "routing":
                source, target = step["from"]["loc"], step["to"]["loc"]
                distance = abs(source[0] - target[0]) + abs(source[1] - target[1])
                hops.append((distance, step["delay"]))
    return logic, launch, setup, hops


def fit(hops):
    """Least-squares line through the routing hops, delay against distance."""
    if len(hops) < 2:
        return 0.3, 0.04
    count = len(hops)
    mean_x = sum(x for x, _ in hops) / count
    mean_y = sum(y for _, y in hops) / count
    spread = sum((x - mean_x) ** 2 for x, _ in hops)
    slope = sum((x - mean_x) * (y - mean_y) for x, y in hops) / spread if spread else 0.04
    return mean_y - slope * mean_x, slope


# ---------------------------------------------------------------------------
# Estimated path to an endpoint
# ---------------------------------------------------------------------------

class Tracer:
    def __init__(self, cells, clock_of_bit, report):
        self.cells = cells
        self.clock_of_bit = clock_of_bit
        self.logic, self.launch, self.setup, hops = measured_arcs(report, cells)
        self.route_base, self.route_slope = fit(hops)
        self.timed = {name: sequential_ports(cell) for name, cell in cells.items()}
        self.place = {name: location(cell) for name, cell in cells.items()}
        self.driver = {}
        for name, cell in cells.items():
            for port, direction in cell["port_directions"].items():
                if direction == "output":
                    for bit in cell["connections"].get(port, []):
                        if isinstance(bit, int):
                            self.driver[bit] = (name, port)
        self.memo = {}

    def clock(self, name, port):
        clock_port = self.timed[name][port]
        bits = self.cells[name]["connections"].get(clock_port, [])
        return self.clock_of_bit.get(bits[0]) if bits else None

    def arc(self, kind, source, target):
        key = (kind, source, target)
        if key in self.logic:
            return self.logic[key]
        if source == "FCI" and target == "F":
            return DEFAULT_FCI_F
        if source == "FCI" and target == "FCO":
            return 0.056
        return DEFAULT_LOGIC.get(target, 0.2)

    def route(self, source, target):
        first, second = self.place.get(source), self.place.get(target)
        if first is None or second is None:
            return self.route_base
        distance = abs(first[0] - second[0]) + abs(first[1] - second[1])
        return max(0.0, self.route_base + self.route_slope * distance)

    def output_arrival(self, name, port, clock):
        """(estimated arrival, predecessor input) at an output pin, for
        paths launched by one clock."""
        key = (name, port)
        if key in self.memo:
            return self.memo[key]
        self.memo[key] = (None, None)
        cell = self.cells[name]
        kind = cell["type"]
        timed = self.timed[name]
        result = (None, None)
        if timed is not None and port in timed:
            if self.clock(name, port) == clock:
                result = (self.launch.get((kind, port[:2]), DEFAULT_CLK_TO_Q.get(kind, 0.4)), None)
        elif timed is None or kind == "TRELLIS_COMB":
            for source, direction in cell["port_directions"].items():
                if direction != "input" or (timed and source in timed) or source == "WCK":
                    continue
                arrival, _ = self.input_arrival(name, source, clock)
                if arrival is None:
                    continue
                total = arrival + self.arc(kind, source, port)
                if result[0] is None or total > result[0]:
                    result = (total, source)
        self.memo[key] = result
        return result

    def input_arrival(self, name, port, clock):
        bits = self.cells[name]["connections"].get(port, [])
        if not bits or not isinstance(bits[0], int) or bits[0] not in self.driver:
            return None, None
        source_cell, source_port = self.driver[bits[0]]
        if self.cells[source_cell]["type"] in ("DCCA", "TRELLIS_IO", "EHXPLLL"):
            return None, None
        arrival, _ = self.output_arrival(source_cell, source_port, clock)
        if arrival is None:
            return None, None
        return arrival + self.route(source_cell, name), (source_cell, source_port)

    def trace(self, name, port, clock):
        """Start cell, logic levels and steps of the likeliest path."""
        self.memo = {}
        steps = [(name, port)]
        _, previous = self.input_arrival(name, port, clock)
        while previous is not None:
            cell, pin = previous
            steps.append((cell, pin))
            _, source = self.memo.get((cell, pin), (None, None))
            if source is None:
                break
            steps.append((cell, source))
            _, previous = self.input_arrival(cell, source, clock)
        steps.reverse()
        logic = [self.cells[cell]["parameters"].get("MODE", "") for cell, pin in steps
                 if self.cells[cell]["type"] == "TRELLIS_COMB" and pin in ("F", "FCO", "OFX")]
        carries = sum(1 for mode in logic if mode == "CCU2")
        return steps[0][0], (len(logic) - carries, carries), steps


# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

def short(name):
    return name.replace("u_subsystem.", "")


def signal(name):
    """RTL signal behind a packed cell name, as yosys derives the names."""
    return re.split(r"_(?:TRELLIS_|LUT4_|CCU2C_|\$)", short(name))[0]


def endpoints(report, tracer):
    """Latest same-clock arrival at every register input, from nextpnr."""
    worst = collections.defaultdict(dict)
    for net in report["detailed_net_timings"]:
        launch = net["event"]
        for sink in net["endpoints"]:
            if sink["event"] != launch or not launch.startswith("posedge "):
                continue
            delay = sink["delay"]
            arrival = max(delay) if isinstance(delay, list) else delay
            cell = tracer.cells.get(sink["cell"])
            if cell is not None:
                arrival += tracer.setup.get((cell["type"], sink["port"]), 0.0)
            key = (sink["cell"], sink["port"])
            clock = launch.split(" ", 1)[1]
            if arrival > worst[clock].get(key, -1.0):
                worst[clock][key] = arrival
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("routed")
    parser.add_argument("report")
    parser.add_argument("--clock", action="append", default=[],
                        help="clock net (substring), repeatable; default every clock")
    parser.add_argument("--count", type=int, default=10)
    parser.add_argument("--steps", action="store_true", help="print every step of each path")
    parser.add_argument("--every-bit", action="store_true",
                        help="one row per endpoint, not per pair of start and end signals")
    arguments = parser.parse_args()

    sys.setrecursionlimit(1000000)
    cells, clock_of_bit, report = load(arguments.routed, arguments.report)
    tracer = Tracer(cells, clock_of_bit, report)
    worst = endpoints(report, tracer)
    if not worst:
        print("FAIL: the report holds no detailed net timings")
        sys.exit(1)

    failed = False
    for path in report["critical_paths"]:
        source, target = path["from"], path["to"]
        if source != target or not source.startswith("posedge "):
            continue
        clock = source.split(" ", 1)[1]
        nextpnr = sum(step["delay"] for step in path["path"])
        ours = max(worst[clock].values()) if worst[clock] else 0.0
        if abs(nextpnr - ours) > 0.05:
            print(f"FAIL: {clock} worst arrival {ours:.2f} ns here, {nextpnr:.2f} ns in the report")
            failed = True

    for clock in sorted(worst):
        if arguments.clock and not any(text in clock for text in arguments.clock):
            continue
        rows = sorted(((arrival, key) for key, arrival in worst[clock].items()), reverse=True)
        print(f"== {clock}: {len(rows)} endpoints")
        listed, seen = 0, set()
        for arrival, (name, port) in rows:
            if listed == arguments.count:
                break
            start, levels, steps = tracer.trace(name, port, clock)
            pair = (signal(start), signal(name), port)
            if not arguments.every_bit and pair in seen:
                continue
            seen.add(pair)
            listed += 1
            if arguments.every_bit:
                text = f"{short(start)} -> {short(name)}.{port}"
            else:
                text = f"{signal(start)} -> {signal(name)}.{port}"
            luts, carries = levels
            print(f"  {arrival:6.2f} ns {1000.0 / arrival:7.1f} MHz  {luts:2d} LUT {carries:2d} carry  {text}")
            if arguments.steps:
                for cell, pin in steps:
                    print(f"          {str(tracer.place.get(cell)):10s} {short(cell)}.{pin}")
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
