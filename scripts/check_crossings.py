#!/usr/bin/env python3
# ===========================================================================
# check_crossings.py : routed clock crossings against the crossing rules
# ===========================================================================
"""Lists every register-to-register path between two clock domains of the
synthesized netlist, classifies it by the crossing block that it enters, and
checks its routed arrival from the nextpnr report against the bound of its
kind. Fails on an unknown crossing, a bound exceeded or an input it cannot
read."""

import argparse
import json
import os
import re
import sys
from collections import defaultdict

from check_constraints import Report, read_lpf

# ---------------------------------------------------------------------------
# Waived crossings
# ---------------------------------------------------------------------------

# A crossing that no block of rtl/common carries is listed here with the
# rule of the specification that makes it safe, or the check fails. Each
# entry gives a regular expression for the crossing name, the two clocks, the
# reason and the rule. An entry that matches nothing fails the check too.
WAIVERS = []

# ---------------------------------------------------------------------------
# Cell library
# ---------------------------------------------------------------------------

COMBINATIONAL = {
    "LUT4": {"Z": ("A", "B", "C", "D")},
    "CCU2C": {"S0": ("A0", "B0", "C0", "D0", "CIN"),
              "S1": ("A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1", "CIN"),
              "COUT": ("A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1", "CIN")},
    "DELAYG": {"Z": ("A",)},
}
SEQUENTIAL = ("TRELLIS_FF", "DP16KD", "TRELLIS_DPR16X4", "ODDRX1F", "IDDRX1F")
SOURCES = ("TRELLIS_IO", "EHXPLLL")

DP16KD_INPUTS = ("DI", "AD", "CE", "OCE", "WE", "CS", "RST")

KIND_ORDER = ("reset sync", "level sync", "pulse", "gray pointer", "bundled",
              "fifo memory", "memory read", "waived", "unknown")
TIMED_KINDS = ("reset sync", "level sync", "pulse", "gray pointer", "bundled")
SYNC_KINDS = ("reset sync", "level sync", "pulse", "gray pointer")
SYNC_MODULES = ("cdc_bit_sync", "cdc_reset_sync")

# Register stages followed back from a capture register to the level that
# enables it, and a limit on the bits visited on the way
ENABLE_DEPTH = 4
CONE_LIMIT = 50000

# Flop names that synthesis builds from a net name and the cells on the way
AUTO_SUFFIX = re.compile(r"_(?:TRELLIS_FF|LUT4|CCU2C|TRELLIS_DPR16X4|DP16KD)_")

EVENT = re.compile(r"^(?:posedge|negedge) (?:\$glbnet\$)?(.+?)(?:\$TRELLIS_IO_IN)?$")


# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

def read_clocks(path, problems):
    _, _, frequency, _ = read_lpf(path, problems)
    clocks = {name: value for (_, name), value in frequency.items()}
    if not clocks:
        problems.fail(f"{path}: no FREQUENCY line")
    return clocks


# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

class Netlist:
    def __init__(self, module, problems):
        self.cells = module["cells"]
        self.drivers = {}
        self.loads = defaultdict(list)
        self.names = defaultdict(list)
        self.paths = {}
        self.port_of_bit = {}
        self.modules = None

        for name, net in module.get("netnames", {}).items():
            hdlname = net.get("attributes", {}).get("hdlname")
            if hdlname:
                self.paths[name] = hdlname.split()
            for bit in net["bits"]:
                if isinstance(bit, int):
                    self.names[bit].append(name)
        for name, port in module.get("ports", {}).items():
            for bit in port["bits"]:
                if isinstance(bit, int):
                    self.port_of_bit[bit] = name
                    if port["direction"] in ("input", "inout"):
                        self.drivers[bit] = ("$port", name)
        for name, cell in self.cells.items():
            directions = cell.get("port_directions")
            if directions is None:
                problems.fail(f"cell {name} ({cell['type']}) has no port directions")
                continue
            for pin, bits in cell["connections"].items():
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if directions.get(pin) == "output":
                        self.drivers[bit] = (name, pin)
                    else:
                        self.loads[bit].append((name, pin))

    def bits(self, cell, pin):
        return self.cells[cell]["connections"].get(pin, [])

    def type_of(self, cell):
        return self.cells[cell]["type"]

    def source_line(self, cell):
        """RTL file and line of a cell, skipping the synthesis cell maps."""
        source = self.cells[cell].get("attributes", {}).get("src", "")
        for entry in source.split("|"):
            match = re.match(r"([^:]+):(\d+)", entry)
            if match and "/share/yosys/" not in match.group(1):
                return os.path.basename(match.group(1)), match.group(2)
        return "", ""

    def module_of(self, cell):
        return os.path.splitext(self.source_line(cell)[0])[0]

    def public_paths(self, bit):
        return [self.paths[name] for name in self.names.get(bit, []) if name in self.paths]

    def instance_modules(self):
        """Module of each instance, voted by the flops named inside it. A flop
        whose output also carries the port names of other instances votes
        only where no flop with a single name does."""
        if self.modules is None:
            single = defaultdict(lambda: defaultdict(int))
            aliased = defaultdict(lambda: defaultdict(int))
            for name, cell in self.cells.items():
                if cell["type"] != "TRELLIS_FF":
                    continue
                paths = self.public_paths(cell["connections"]["Q"][0])
                votes = single if len(paths) == 1 else aliased
                for path in paths:
                    votes[".".join(path[:-1])][self.module_of(name)] += 1
            self.modules = {i: max(v, key=v.get) for i, v in aliased.items()}
            self.modules.update({i: max(v, key=v.get) for i, v in single.items()})
        return self.modules

    def declared_name(self, cell):
        """Name of a flop's output, when it has one name only and that name
        lies in an instance of the flop's own module."""
        bits = [b for b in self.bits(cell, "Q") if isinstance(b, int)]
        paths = self.public_paths(bits[0]) if bits else []
        if len(paths) == 1 and self.instance_modules().get(".".join(paths[0][:-1])) == self.module_of(cell):
            return ".".join(paths[0])
        return None

    def instance_of(self, cell):
        declared = self.declared_name(cell)
        return declared.rsplit(".", 1)[0] if declared else None

    def register_name(self, cell):
        """Declared name of a flop, or its source line when synthesis renamed it."""
        declared = self.declared_name(cell)
        if declared:
            return declared
        file, line = self.source_line(cell)
        return f"{file}:{line}" if file else f"{AUTO_SUFFIX.split(cell, 1)[0]} (added by synthesis)"


# ---------------------------------------------------------------------------
# Clock domains and launch points
# ---------------------------------------------------------------------------

def parameter_value(cell, name):
    text = str(cell.get("parameters", {}).get(name, ""))
    if text and set(text) <= {"0", "1"}:
        return int(text, 2)
    return int(text) if text.isdigit() else None


def sequential_ports(cell):
    """(clock pin, input pins, output pins) of each clocked port of a cell."""
    kind = cell["type"]
    pins = list(cell["connections"])
    if kind == "TRELLIS_FF":
        return [("CLK", ["DI", "CE", "LSR"], ["Q"])]
    if kind == "DP16KD":
        # In the 36-bit mode port A writes all 36 bits and port B reads them
        wide = any(parameter_value(cell, f"DATA_WIDTH_{side}") == 36 for side in "AB")
        ports = []
        for side in "AB":
            inputs = [p for p in pins if re.fullmatch(f"({'|'.join(DP16KD_INPUTS)}){side}\\d*", p)]
            outputs = [p for p in pins if re.fullmatch(f"DO{side}\\d+", p)]
            if wide:
                inputs = [p for p in inputs if not p.startswith("DI")]
                inputs += [p for p in pins if re.fullmatch(r"DI[AB]\d+", p)] if side == "A" else []
                outputs = [p for p in pins if re.fullmatch(r"DO[AB]\d+", p)] if side == "B" else []
            ports.append((f"CLK{side}", inputs, outputs))
        return ports
    if kind == "TRELLIS_DPR16X4":
        return [("WCK", ["DI", "WAD", "WRE"], [])]
    if kind == "ODDRX1F":
        return [("SCLK", ["D0", "D1", "RST"], ["Q"])]
    if kind == "IDDRX1F":
        return [("SCLK", ["D", "RST"], ["Q0", "Q1"])]
    return None


class Domains:
    def __init__(self, netlist, clocks, problems):
        self.netlist = netlist
        self.clocks = clocks
        self.problems = problems
        self.of_port = {}
        self.reach_memo = {}
        self.fanin_memo = {}
        self.first_stages = None
        unknown = defaultdict(list)
        for name, cell in netlist.cells.items():
            if cell["type"] not in COMBINATIONAL and cell["type"] not in SEQUENTIAL + SOURCES:
                unknown[cell["type"]].append(name)
            for clock_pin, _, _ in sequential_ports(cell) or []:
                self.of_port[(name, clock_pin)] = self.clock_domain(name, clock_pin)
        for kind, names in sorted(unknown.items()):
            problems.fail(f"cell type {kind} ({names[0]} and {len(names) - 1} more) is not in the "
                          f"cell library of the check")

    def clock_domain(self, cell, pin):
        """Clock of a clock pin, named as in the LPF, or None if tied off."""
        bits = self.netlist.bits(cell, pin)
        if not bits or not isinstance(bits[0], int):
            return None
        driver = self.netlist.drivers.get(bits[0])
        if driver is None:
            self.problems.fail(f"clock pin {cell}.{pin} has no driver")
            return None
        if driver[0] == "$port":
            candidates = [driver[1]]
        elif self.netlist.type_of(driver[0]) == "TRELLIS_IO" and driver[1] == "O":
            pad = [b for b in self.netlist.bits(driver[0], "B") if isinstance(b, int)]
            candidates = [self.netlist.port_of_bit[b] for b in pad if b in self.netlist.port_of_bit]
        elif self.netlist.type_of(driver[0]) == "EHXPLLL":
            candidates = self.netlist.names.get(bits[0], [])
        else:
            self.problems.fail(f"clock pin {cell}.{pin} is driven by {self.netlist.type_of(driver[0])} "
                               f"{driver[0]}")
            return None
        for candidate in candidates:
            if candidate in self.clocks:
                return candidate
        self.problems.fail(f"clock pin {cell}.{pin}: no FREQUENCY line for "
                           f"{', '.join(candidates) or 'its source'}")
        return None

    def fanin(self, bit):
        """Combinational input bits of the driver of a bit, and the domains
        that it launches itself."""
        if bit in self.fanin_memo:
            return self.fanin_memo[bit]
        inputs, own = [], ()
        driver = self.netlist.drivers.get(bit)
        if driver is not None and driver[0] == "$port":
            own = ("pad",)
        elif driver is not None:
            name, pin = driver
            cell = self.netlist.cells[name]
            kind = cell["type"]
            if kind in COMBINATIONAL:
                inputs = [b for p in COMBINATIONAL[kind].get(pin, ()) for b in cell["connections"].get(p, [])
                          if isinstance(b, int)]
            elif kind == "TRELLIS_DPR16X4":
                # The read is asynchronous, so the data belongs to the writer
                inputs = [b for b in cell["connections"].get("RAD", []) if isinstance(b, int)]
                own = (self.of_port.get((name, "WCK")),)
            elif kind == "TRELLIS_IO":
                own = ("pad",)
            elif kind == "EHXPLLL":
                own = ("async",) if pin == "LOCK" else ("clock",)
            else:
                for clock_pin, _, outputs in sequential_ports(cell) or []:
                    if pin in outputs:
                        own = (self.of_port.get((name, clock_pin)),)
        own = tuple(d for d in own if d)
        self.fanin_memo[bit] = (inputs, own)
        return inputs, own

    def reach(self, start):
        """Domains whose launch points reach a bit through logic."""
        if not isinstance(start, int):
            return frozenset()
        memo = self.reach_memo
        stack = [start]
        visiting = set()
        while stack:
            bit = stack[-1]
            if bit in memo:
                stack.pop()
                continue
            inputs, own = self.fanin(bit)
            if bit not in visiting:
                visiting.add(bit)
                for b in inputs:
                    if b in visiting:
                        self.problems.fail(f"combinational loop through {self.netlist.names.get(b, [b])[0]}")
                    elif b not in memo:
                        stack.append(b)
                if any(b not in memo for b in inputs):
                    continue
            memo[bit] = frozenset(own).union(*(memo.get(b, frozenset()) for b in inputs))
            visiting.discard(bit)
            stack.pop()
        return memo[start]

    def launches(self, start, foreign):
        """Launch cells of the given domains behind a bit, and whether a gate
        of several signals lies between."""
        found = set()
        logic = False
        seen = set()
        stack = [start]
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            driver = self.netlist.drivers.get(bit)
            if driver is None or driver[0] == "$port":
                continue
            inputs, own = self.fanin(bit)
            if foreign & set(own):
                found.add(driver[0])
            behind = [b for b in inputs if foreign & self.reach(b)]
            # A buffer or an inverter cannot glitch, so it may stand ahead of
            # a synchronizer
            if behind and len(set(inputs)) > 1:
                logic = True
            stack.extend(behind)
        return found, logic


# ---------------------------------------------------------------------------
# Structure around a capture cell
# ---------------------------------------------------------------------------

def is_first_stage(netlist, domains, cell):
    """A synchronizer flop whose output only feeds the next flop of its chain."""
    module = netlist.module_of(cell)
    if netlist.type_of(cell) != "TRELLIS_FF" or module not in SYNC_MODULES:
        return False
    domain = domains.of_port.get((cell, "CLK"))
    loads = [load for b in netlist.bits(cell, "Q") if isinstance(b, int) for load in netlist.loads[b]]
    return bool(loads) and all(
        netlist.type_of(load) == "TRELLIS_FF" and pin == "DI" and netlist.module_of(load) == module
        and domains.of_port.get((load, "CLK")) == domain for load, pin in loads)


def first_stage_of(netlist, domains, flop):
    """First flop of the synchronizer chain that ends in a flop."""
    domain = domains.of_port.get((flop, "CLK"))
    module = netlist.module_of(flop)
    for _ in range(8):
        bit = netlist.bits(flop, "DI")[0]
        driver = netlist.drivers.get(bit) if isinstance(bit, int) else None
        if driver is None or driver[0] == "$port":
            break
        previous = driver[0]
        if netlist.type_of(previous) != "TRELLIS_FF" or netlist.module_of(previous) != module \
                or domains.of_port.get((previous, "CLK")) != domain:
            break
        flop = previous
    return flop


def synchronized_from(netlist, domains, flop):
    """Domains whose levels enter the synchronizer chain of a flop."""
    bit = netlist.bits(first_stage_of(netlist, domains, flop), "DI")[0]
    return domains.reach(bit) if isinstance(bit, int) else frozenset()


def synchronized_enable(netlist, domains, cell, pins, domain, source):
    """The nearest level synchronizer of the capture cell's domain, fed from
    the source domain, that its inputs depend on within a few register
    stages, as (stages, first flop of the synchronizer), or None."""
    frontier = [(b, 0) for p in pins for b in netlist.bits(cell, p) if isinstance(b, int)]
    seen = set()
    best = None
    while frontier:
        bit, stage = frontier.pop()
        if bit in seen or len(seen) > CONE_LIMIT:
            continue
        seen.add(bit)
        driver = netlist.drivers.get(bit)
        if driver is None or driver[0] == "$port":
            continue
        name, pin = driver
        kind = netlist.type_of(name)
        if kind in COMBINATIONAL:
            for p in COMBINATIONAL[kind].get(pin, ()):
                frontier.extend((b, stage) for b in netlist.bits(name, p) if isinstance(b, int))
        elif kind == "TRELLIS_FF" and domains.of_port.get((name, "CLK")) == domain:
            synchronizer = netlist.module_of(name) == "cdc_bit_sync"
            if synchronizer and source in synchronized_from(netlist, domains, name):
                if best is None or stage < best[0]:
                    best = (stage, first_stage_of(netlist, domains, name))
            elif stage < ENABLE_DEPTH:
                for p in ("DI", "CE"):
                    frontier.extend((b, stage + 1) for b in netlist.bits(name, p) if isinstance(b, int))
    return best


def synchronizer_width(netlist, domains, first):
    """Number of first-stage flops that share the synchronizer's register."""
    if domains.first_stages is None:
        domains.first_stages = defaultdict(int)
        for name, cell in netlist.cells.items():
            if cell["type"] == "TRELLIS_FF" and is_first_stage(netlist, domains, name):
                domains.first_stages[netlist.register_name(name)] += 1
    return domains.first_stages[netlist.register_name(first)]


def synchronizer_name(netlist, flop):
    return netlist.instance_of(flop) or netlist.register_name(flop)


def memory_write_pins(cell):
    """Clock pin and address pins of the port of a RAM that writes."""
    if cell["type"] == "TRELLIS_DPR16X4":
        return "WCK", ["WAD"]
    for side in "AB":
        if any(isinstance(b, int) or b == "1" for b in cell["connections"].get(f"WE{side}", [])):
            return f"CLK{side}", [p for p in cell["connections"] if re.fullmatch(f"AD{side}\\d+", p)]
    return None, []


def driven_by_module(netlist, cell, pins, module):
    """Whether the address pins are driven straight from registers of the
    named module. Byte enables, which pass through logic, are not counted."""
    registers = set()
    for pin in pins:
        for bit in netlist.bits(cell, pin):
            driver = netlist.drivers.get(bit) if isinstance(bit, int) else None
            if driver and driver[0] != "$port" and netlist.type_of(driver[0]) == "TRELLIS_FF":
                registers.add(driver[0])
    return bool(registers) and all(netlist.module_of(r) == module for r in registers)


# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

def event_domain(text, clocks):
    if text == "<async>":
        return text
    match = EVENT.match(text)
    return match.group(1) if match and match.group(1) in clocks else None


def read_arrivals(report, clocks, problems):
    """Routed arrival times at every timed endpoint pin, by cell and pin."""
    arrivals = defaultdict(list)
    unparsed = set()
    for net in report["detailed_net_timings"]:
        launch = event_domain(net.get("event", ""), clocks)
        if launch is None:
            unparsed.add(str(net.get("event")))
        for index, endpoint in enumerate(net.get("endpoints", [])):
            capture = event_domain(endpoint.get("event", ""), clocks)
            delay = endpoint.get("delay")
            if capture is None or not isinstance(delay, list) or len(delay) != 2:
                unparsed.add(str(endpoint.get("event")))
                continue
            # nextpnr names the launching clock of the first sink of a net only
            arrivals[(endpoint["cell"], endpoint["port"])].append(
                {"capture": capture, "min": float(delay[0]), "max": float(delay[1]),
                 "launch": launch if index == 0 else None})
    for event in sorted(unparsed):
        problems.fail(f"report: unparsed clock event '{event}'")
    return arrivals


def arrival_at(arrivals, netlist, cell, pin, source, capture, launch_count):
    """Routed arrival from the source domain at one capture pin. Where the
    report does not say which launch an arrival belongs to, the worst over
    all launches is taken and marked as an upper bound."""
    names = ("DI", "M") if netlist.type_of(cell) == "TRELLIS_FF" and pin == "DI" else (pin,)
    entries = [e for n in names for e in arrivals.get((cell, n), [])]
    if not entries:
        return None
    matching = [e for e in entries if e["capture"] == capture]
    if not matching:
        return {"mismatch": sorted({e["capture"] for e in entries})}
    known = [e for e in matching if e["launch"] == source]
    chosen = known or matching
    exact = bool(known) or (launch_count == 1 and len(matching) == 1)
    return {"max": max(e["max"] for e in chosen), "min": min(e["min"] for e in chosen), "exact": exact}


# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------

class Crossings:
    def __init__(self, netlist, domains, arrivals):
        self.netlist = netlist
        self.domains = domains
        self.arrivals = arrivals
        self.groups = {}

    def group(self, name, kind, source, destination, via=""):
        key = (name, source, destination, via)
        if key not in self.groups:
            self.groups[key] = {"name": name, "kind": kind, "source": source, "destination": destination,
                                "via": via, "cells": set(), "bits": 0, "max": None, "min": None,
                                "exact": True, "note": "", "missing": []}
        entry = self.groups[key]
        if KIND_ORDER.index(kind) > KIND_ORDER.index(entry["kind"]):
            entry["kind"] = kind
        return entry

    def find(self):
        for name, cell in self.netlist.cells.items():
            for clock_pin, inputs, _ in sequential_ports(cell) or []:
                destination = self.domains.of_port.get((name, clock_pin))
                if destination is None:
                    continue
                for pin in inputs:
                    bits = cell["connections"].get(pin, [])
                    for position, bit in enumerate(bits):
                        reach = self.domains.reach(bit)
                        foreign = sorted(d for d in reach if d not in (destination, "pad", "async", "clock"))
                        pin_name = pin if len(bits) == 1 else f"{pin}{position}"
                        launches = len({"<async>" if d in ("pad", "async") else d for d in reach})
                        for source in foreign:
                            self.classify(name, pin, pin_name, bit, source, destination, launches)
        self.memories()
        return list(self.groups.values())

    def classify(self, name, pin, pin_name, bit, source, destination, launches):
        netlist, domains = self.netlist, self.domains
        cell = netlist.cells[name]
        found, logic = domains.launches(bit, {source})
        launch_modules = {netlist.module_of(c) for c in found}
        memories = sorted(c for c in found if netlist.type_of(c) == "TRELLIS_DPR16X4")
        asynchronous = cell["type"] == "TRELLIS_FF" and pin == "LSR" and \
            cell.get("parameters", {}).get("SRMODE") == "ASYNC"
        via, note = "", ""

        if asynchronous and netlist.module_of(name) == "cdc_reset_sync":
            kind = "reset sync"
        elif asynchronous:
            kind, note = "unknown", "asynchronous reset from another domain"
        elif pin == "DI" and is_first_stage(netlist, domains, name):
            if logic:
                kind, note = "unknown", "a gate of several signals ahead of the synchronizer"
            elif launch_modules == {"cdc_fifo"} and synchronizer_width(netlist, domains, name) > 1:
                kind = "gray pointer"
            elif launch_modules == {"cdc_pulse"}:
                kind = "pulse"
            else:
                kind = "level sync"
        elif memories:
            kind, note, via = self.memory_read(memories, destination, source)
        elif cell["type"] in ("TRELLIS_FF", "DP16KD", "TRELLIS_DPR16X4"):
            # A distributed RAM captures a bundle with its write enable
            if cell["type"] == "TRELLIS_FF":
                pins = ["DI", "CE", "LSR"]
            elif cell["type"] == "TRELLIS_DPR16X4":
                pins = [pin, "WRE"]
            else:
                pins = [pin]
            enable = synchronized_enable(netlist, domains, name, pins, destination, source)
            if enable:
                kind, via = "bundled", synchronizer_name(netlist, enable[1])
            else:
                kind, note = "unknown", f"no level synchronized from {source} enables the capture register"
        else:
            kind, note = "unknown", f"{cell['type']} input from another domain"

        if kind in SYNC_KINDS:
            first = first_stage_of(netlist, domains, name)
            register = netlist.instance_of(first) or netlist.register_name(first)
        elif cell["type"] == "TRELLIS_FF":
            register = netlist.register_name(name)
        else:
            register = re.sub(r"\.\d+\.\d+$", "", name)
        entry = self.group(register, kind, source, destination, via)
        entry["note"] = entry["note"] or note
        if name not in entry["cells"]:
            entry["cells"].add(name)
            entry["bits"] += 1

        if kind in ("fifo memory", "memory read"):
            return
        timing = arrival_at(self.arrivals, netlist, name, pin_name, source, destination, launches)
        if timing is None:
            entry["missing"].append(f"{name}.{pin_name}")
        elif "mismatch" in timing:
            entry["missing"].append(f"{name}.{pin_name} (reported on {', '.join(timing['mismatch'])})")
        else:
            entry["max"] = timing["max"] if entry["max"] is None else max(entry["max"], timing["max"])
            entry["min"] = timing["min"] if entry["min"] is None else min(entry["min"], timing["min"])
            entry["exact"] = entry["exact"] and timing["exact"]

    def memory_read(self, memories, destination, source):
        """Kind of a read of distributed RAM written in the source domain."""
        kind, via = "fifo memory", ""
        for memory in memories:
            _, write_address = memory_write_pins(self.netlist.cells[memory])
            if driven_by_module(self.netlist, memory, write_address, "cdc_fifo") and \
                    driven_by_module(self.netlist, memory, ["RAD"], "cdc_fifo"):
                continue
            enable = synchronized_enable(self.netlist, self.domains, memory, ["RAD"], destination, source)
            if not enable:
                return "unknown", f"read of {memory} without a level synchronized from {source}", ""
            kind, via = "memory read", synchronizer_name(self.netlist, enable[1])
        return kind, "", via

    def memories(self):
        """Block RAMs written on one clock and read on another."""
        netlist, domains = self.netlist, self.domains
        for name, cell in netlist.cells.items():
            if cell["type"] != "DP16KD":
                continue
            write_clock, write_address = memory_write_pins(cell)
            if write_clock is None:
                continue
            read_clock = "CLKB" if write_clock == "CLKA" else "CLKA"
            source = domains.of_port.get((name, write_clock))
            destination = domains.of_port.get((name, read_clock))
            if source is None or destination is None or source == destination:
                continue
            side = read_clock[-1]
            read_address = [p for p in cell["connections"] if re.fullmatch(f"AD{side}\\d+", p)]
            via, note = "", ""
            if driven_by_module(netlist, name, write_address, "cdc_fifo") and \
                    driven_by_module(netlist, name, read_address, "cdc_fifo"):
                kind = "fifo memory"
            else:
                enable = synchronized_enable(netlist, domains, name, read_address + [f"CE{side}"],
                                             destination, source)
                if enable:
                    kind, via = "memory read", synchronizer_name(netlist, enable[1])
                else:
                    kind, note = "unknown", f"read port without a level synchronized from {source}"
            entry = self.group(re.sub(r"\.\d+\.\d+$", "", name), kind, source, destination, via)
            entry["note"] = entry["note"] or note
            entry["cells"].add(name)
            entry["bits"] += sum(1 for clock, _, outputs in sequential_ports(cell) if clock == read_clock
                                 for o in outputs if any(isinstance(b, int) for b in cell["connections"][o]))


# ---------------------------------------------------------------------------
# Verdicts and table
# ---------------------------------------------------------------------------

def judge(crossings, clocks, problems):
    for waiver in WAIVERS:
        missing = [k for k in ("crossing", "source", "destination", "reason", "rule") if not waiver.get(k)]
        if missing:
            problems.fail(f"waiver {waiver} lacks {', '.join(missing)}")
    waivers = [w for w in WAIVERS if all(w.get(k) for k in ("crossing", "source", "destination", "reason", "rule"))]
    used = set()
    for entry in crossings:
        period = 1000.0 / clocks[entry["destination"]]
        entry["bound"] = entry["skew"] = None
        entry["verdict"] = "ok"
        label = f"{entry['name']} ({entry['source']} to {entry['destination']})"

        if entry["kind"] == "unknown":
            for index, waiver in enumerate(waivers):
                if re.fullmatch(waiver["crossing"], entry["name"]) and \
                        (waiver["source"], waiver["destination"]) == (entry["source"], entry["destination"]):
                    entry["kind"], entry["note"] = "waived", f"{waiver['reason']} ({waiver['rule']})"
                    used.add(index)
                    break
        if entry["kind"] == "unknown":
            entry["verdict"] = "FAIL"
            problems.fail(f"unknown crossing {label}: {entry['note']}")
            continue
        if entry["kind"] not in TIMED_KINDS:
            continue

        entry["bound"] = period
        if entry["missing"]:
            entry["verdict"] = "FAIL"
            problems.fail(f"{label}: no routed arrival in the report for "
                          f"{', '.join(sorted(entry['missing'])[:3])}")
            continue
        if entry["max"] >= period:
            entry["verdict"] = "FAIL"
            problems.fail(f"{label}: routed delay {entry['max']:.2f} ns exceeds the bound {period:.2f} ns")

        # A pointer moves once per source cycle, so the spread between its
        # bits is held below the period of the faster of the two clocks
        if entry["kind"] == "gray pointer":
            faster = min(period, 1000.0 / clocks[entry["source"]])
            entry["skew"] = entry["max"] - entry["min"]
            if entry["skew"] >= faster:
                entry["verdict"] = "FAIL"
                problems.fail(f"{label}: pointer skew {entry['skew']:.2f} ns exceeds {faster:.2f} ns")

    for index, waiver in enumerate(waivers):
        if index not in used:
            problems.fail(f"waiver '{waiver['crossing']}' ({waiver['source']} to "
                          f"{waiver['destination']}) matches no unknown crossing")


def table(crossings, header):
    rows = [("Crossing", "Qualified by", "From", "To", "Kind", "Bits", "Worst ns", "Bound ns",
             "Skew ns", "Verdict")]
    order = sorted(crossings, key=lambda e: (e["source"], e["destination"],
                                             KIND_ORDER.index(e["kind"]), e["name"]))
    for entry in order:
        worst = "-" if entry["max"] is None else f"{entry['max']:.2f}" + ("" if entry["exact"] else "*")
        bound = "-" if entry["bound"] is None else f"{entry['bound']:.2f}"
        skew = "-" if entry["skew"] is None else f"{entry['skew']:.2f}"
        rows.append((entry["name"], entry["via"] or "-", entry["source"], entry["destination"],
                     entry["kind"], str(entry["bits"]), worst, bound, skew, entry["verdict"]))
    widths = [max(len(row[i]) for row in rows) for i in range(len(rows[0]))]
    lines = list(header)
    for number, row in enumerate(rows):
        lines.append("  ".join(text.ljust(widths[i]) for i, text in enumerate(row)).rstrip())
        if number == 0:
            lines.append("  ".join("-" * width for width in widths))
    if any(not e["exact"] and e["max"] is not None for e in order):
        lines += ["", "* upper bound, the worst arrival at the capture pin over every launching clock"]
    notes = [f"{e['name']}: {e['note']}" for e in order if e["note"]]
    if notes:
        lines += [""] + notes
    return "\n".join(lines) + "\n"


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="Yosys JSON netlist of the whole design")
    parser.add_argument("--report", required=True, help="nextpnr --report with --detailed-timing-report")
    parser.add_argument("--lpf", required=True, help="constraints with the FREQUENCY lines")
    parser.add_argument("--top", help="top module, by default the one marked top")
    parser.add_argument("--output", help="file for the table of crossings")
    args = parser.parse_args()

    problems = Report()
    try:
        clocks = read_clocks(args.lpf, problems)
        with open(args.netlist) as handle:
            design = json.load(handle)
        with open(args.report) as handle:
            report = json.load(handle)
        stale = os.path.getmtime(args.report) < os.path.getmtime(args.netlist)
    except (OSError, ValueError) as error:
        print(f"check_crossings: FAIL cannot read the inputs: {error}")
        return 1

    if stale:
        print(f"check_crossings: FAIL {args.report} is older than {args.netlist}, so it was not "
              f"routed from that netlist")
        return 1
    modules = design.get("modules") if isinstance(design, dict) else None
    if not isinstance(modules, dict):
        print(f"check_crossings: FAIL {args.netlist} has no modules")
        return 1
    tops = [args.top] if args.top else [name for name, module in modules.items()
                                         if str(module.get("attributes", {}).get("top", "0")).strip("0")]
    if len(tops) != 1 or tops[0] not in modules:
        print(f"check_crossings: FAIL expected one top module in {args.netlist}, found {len(tops)}")
        return 1
    if not isinstance(report, dict) or not isinstance(report.get("detailed_net_timings"), list):
        print(f"check_crossings: FAIL {args.report} has no detailed_net_timings section "
              f"(run nextpnr with --detailed-timing-report)")
        return 1

    netlist = Netlist(modules[tops[0]], problems)
    domains = Domains(netlist, clocks, problems)
    arrivals = read_arrivals(report, clocks, problems)
    crossings = Crossings(netlist, domains, arrivals).find()
    judge(crossings, clocks, problems)

    text = table(crossings, [f"netlist {args.netlist}", f"report  {args.report}", ""])
    if args.output:
        os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
        with open(args.output, "w") as handle:
            handle.write(text)
    print(text)

    kinds = defaultdict(int)
    for entry in crossings:
        kinds[entry["kind"]] += 1
    for kind in KIND_ORDER:
        if kinds[kind]:
            print(f"check_crossings: {kinds[kind]:4d} {kind}")
    for problem in problems.errors:
        print(f"check_crossings: FAIL {problem}")
    pairs = {(e["source"], e["destination"]) for e in crossings}
    print(f"check_crossings: {len(crossings)} crossings between {len(pairs)} pairs of clocks, "
          f"{len(problems.errors)} failures")
    return 1 if problems.errors else 0


if __name__ == "__main__":
    sys.exit(main())
