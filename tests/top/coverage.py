#!/usr/bin/env python3
# ===========================================================================
# coverage.py : line and toggle coverage of the RTL over the scenarios
# ===========================================================================
import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys
import time
from collections import defaultdict


# ---------------------------------------------------------------------------
# Scenario runs
# ---------------------------------------------------------------------------

def simulate(binary, name, extra, data, log_path):
    if os.path.exists(data):
        os.remove(data)
    command = [binary, "+scenario=" + name, "+verilator+coverage+file+" + data] + extra
    with open(log_path, "w") as log:
        try:
            code = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=3600).returncode
        except subprocess.TimeoutExpired:
            code = 124
    verdict = "no verdict"
    with open(log_path, errors="replace") as log:
        for line in log:
            if line.startswith("PASS") or line.startswith("FAIL"):
                verdict = line.split(":")[0].strip()
    return code, verdict


# The same scenario stopped at time zero gives the toggles of the initial
# values, which the report subtracts. A constant 1 would otherwise count as
# one rise in every scenario.
def run_scenario(binary, out_dir, spec):
    name, _, extra = spec.partition(":")
    extra = [arg for arg in extra.split(" ") if arg]
    data = os.path.join(out_dir, name + ".dat")
    start = time.monotonic()
    code, verdict = simulate(binary, name, extra, data, os.path.join(out_dir, name + ".log"))
    seconds = time.monotonic() - start
    zero = os.path.join(out_dir, name + ".zero.dat")
    simulate(binary, name, extra + ["+limit_us=0"], zero, os.path.join(out_dir, name + ".zero.log"))
    return name, code, verdict, data, zero, seconds


# ---------------------------------------------------------------------------
# Coverage data
# ---------------------------------------------------------------------------

# Each point is one line of the form C '<key>\x02<value>\x01...' <count>
POINT = re.compile(r"^C '(.*)' (\d+)$")
TOGGLE = re.compile(r"^(.+):(0->1|1->0)$")


# --coverage-line gives statement blocks (v_line) and the arms of if and case
# (v_branch), each with its source lines in S. An arm without S is an
# implicit else and holds no line.
def line_numbers(fields):
    spec = fields.get("S", "")
    if not spec:
        return [int(fields["l"])] if fields["page"].startswith("v_line") else []
    numbers = []
    for part in spec.split(","):
        first, _, last = part.partition("-")
        numbers.extend(range(int(first), int(last or first) + 1))
    return numbers


class Coverage:
    def __init__(self):
        self.lines = defaultdict(dict)
        self.toggles = defaultdict(lambda: [0, 0])
        self.unparsed = []

    def subtract(self, other):
        negative = []
        for bit, (rise, fall) in other.toggles.items():
            counts = self.toggles[bit]
            counts[0] -= rise
            counts[1] -= fall
            if min(counts) < 0:
                negative.append(bit)
        return negative

    def read(self, path, root):
        with open(path, errors="replace") as data:
            for number, text in enumerate(data, 1):
                text = text.rstrip("\n")
                if not text or text.startswith("#"):
                    continue
                if not self.add(text, root):
                    self.unparsed.append(f"{path}:{number}")

    def add(self, text, root):
        match = POINT.match(text)
        if not match:
            return False
        fields = {}
        for item in match.group(1).split("\x01"):
            key, sep, value = item.partition("\x02")
            if sep:
                fields[key] = value
        if not all(key in fields for key in ("page", "f", "l")):
            return False
        count = int(match.group(2))
        source = os.path.relpath(os.path.abspath(fields["f"]), root)
        page = fields["page"]

        if page.startswith(("v_line", "v_branch")):
            for number in line_numbers(fields):
                self.lines[source][number] = self.lines[source].get(number, False) or count > 0
            return True

        if page.startswith("v_toggle"):
            toggle = TOGGLE.match(fields.get("o", ""))
            if not toggle or "h" not in fields or "n" not in fields:
                return False
            place = (source, int(fields["l"]), int(fields["n"]))
            bit = (place, fields["h"], toggle.group(1))
            self.toggles[bit][toggle.group(2) == "1->0"] += count
            return True

        return True


def unit_of(source):
    parts = source.split(os.sep)
    return parts[1] if len(parts) > 2 and parts[0] == "rtl" else None


# ---------------------------------------------------------------------------
# Ports and registers from the elaborated design
# ---------------------------------------------------------------------------

# The tree comes from verilator --json-only. A register is a variable of the
# module that an always_ff (or an always on an edge) writes. Variables
# declared inside the block, such as loop indices, are left out.
class Design:
    def __init__(self, tree_path, subsystem, root):
        with open(tree_path) as tree_file:
            tree = json.load(tree_file)
        meta_path = tree_path.replace(".tree.json", ".tree.meta.json")
        with open(meta_path) as meta_file:
            self.files = json.load(meta_file)["files"]
        self.root = root
        self.declared = {}
        self.variables = {}
        self.registers = set()
        self.ports = []
        self.written = []
        for module in tree["modulesp"]:
            if module.get("type") != "MODULE":
                continue
            self.walk(module, None, module.get("origName") == subsystem)

    def place(self, node):
        file_id, _, span = node["loc"].partition(",")
        line, _, column = span.partition(",")[0].partition(":")
        name = self.files[file_id]["filename"]
        return os.path.relpath(os.path.abspath(name), self.root), int(line), int(column)

    def walk(self, node, block, is_subsystem):
        if isinstance(node, list):
            for item in node:
                self.walk(item, block, is_subsystem)
            return
        if not isinstance(node, dict):
            return
        kind = node.get("type")
        if kind == "VAR":
            self.declared[self.place(node)] = node["name"]
        if kind == "VAR" and block is None:
            self.variables[node["addr"]] = (self.place(node), node["name"])
            if is_subsystem and node.get("direction") in ("INPUT", "OUTPUT", "INOUT"):
                self.ports.append((self.place(node), node["name"], node["direction"].lower()))
        if kind == "ALWAYS":
            block = "clocked" if self.clocked(node) else "other"
        if kind in ("FUNC", "TASK") and block is None:
            block = "other"
        if kind == "VARREF" and block == "clocked" and node.get("access") == "WR":
            self.written.append(node["varp"])
        for value in node.values():
            if isinstance(value, (list, dict)):
                self.walk(value, block, is_subsystem)

    @staticmethod
    def clocked(node):
        if node.get("keyword") == "always_ff":
            return True
        text = json.dumps(node.get("sentreep", []))
        return '"edgeType": "POS"' in text or '"edgeType": "NEG"' in text

    def resolve(self):
        for address in self.written:
            if address in self.variables:
                self.registers.add(self.variables[address][0])

    # A toggle point names its signal with the generate scopes ahead and the
    # struct members and bits behind, so the variable declared at its place
    # must be one of the parts. Sources edited between the build and the tree
    # break this.
    def mismatches(self, coverage):
        wrong = []
        for place, hierarchy, signal in coverage.toggles:
            if unit_of(place[0]) is None:
                continue
            parts = {re.sub(r"\[.*", "", part) for part in signal.split(".")}
            if self.declared.get(place) not in parts:
                wrong.append(f"{place[0]}:{place[1]} {signal}")
        return sorted(set(wrong))


# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

def percent(part, whole):
    return 100.0 * part / whole if whole else 0.0


def line_report(coverage, units, threshold, no_statements, out_dir, listings):
    counts = defaultdict(lambda: [0, 0])
    missed = defaultdict(list)
    for source in sorted(coverage.lines):
        unit = unit_of(source)
        if unit is None:
            continue
        for number, hit in sorted(coverage.lines[source].items()):
            counts[unit][0] += hit
            counts[unit][1] += 1
            if not hit:
                missed[source].append(number)

    toggled_units = {unit_of(bit[0][0]) for bit in coverage.toggles}
    failures = []
    table = ["Unit           Lines  Covered  Percent  Result"]
    for unit in units:
        hit, count = counts[unit]
        if count:
            result = "pass" if percent(hit, count) >= threshold else f"below {threshold:.0f}%"
            if result != "pass":
                failures.append(f"rtl/{unit}: line coverage {percent(hit, count):.1f}% is below {threshold:.0f}%")
        elif unit in no_statements and unit in toggled_units:
            result = "no statement blocks"
        else:
            result = "no data"
            failures.append(f"rtl/{unit}: no coverage data")
        table.append(f"rtl/{unit:10s} {count:6d}  {hit:7d}  {percent(hit, count):6.1f}%  {result}")
    covered = sum(counts[unit][0] for unit in units)
    total = sum(counts[unit][1] for unit in units)
    table.append(f"{'total':14s} {total:6d}  {covered:7d}  {percent(covered, total):6.1f}%")
    for unit in sorted(set(counts) - set(units)):
        hit, count = counts[unit]
        table.append(f"rtl/{unit:10s} {count:6d}  {hit:7d}  {percent(hit, count):6.1f}%  not checked")

    with open(os.path.join(out_dir, "missed.txt"), "w") as listing:
        for source in sorted(missed):
            listing.write("".join(f"{source}:{number}\n" for number in missed[source]))

    # Readable list, with the source text of every line not reached
    for unit in listings:
        path = os.path.join(out_dir, f"missed_{unit}.txt")
        with open(path, "w") as listing:
            for source in sorted(name for name in missed if unit_of(name) == unit):
                with open(source, errors="replace") as text:
                    body = text.read().split("\n")
                count = len(missed[source])
                listing.write(f"{source}, {count} line{'s' if count > 1 else ''}\n")
                previous = None
                for number in missed[source]:
                    if previous is not None and number != previous + 1:
                        listing.write("\n")
                    listing.write(f"  {number:5d}  {body[number - 1].rstrip()}\n")
                    previous = number
                listing.write("\n")
    return table, failures


def port_report(coverage, design, out_dir):
    bits = defaultdict(list)
    for (place, hierarchy, signal), (rise, fall) in coverage.toggles.items():
        bits[place].append((hierarchy, signal, rise, fall))

    failures = []
    rows = []
    for place, name, direction in design.ports:
        if not bits[place]:
            failures.append(f"port {name}: no toggle points")
            continue
        for hierarchy, signal, rise, fall in sorted(bits[place], key=lambda item: bit_order(item[1])):
            rows.append((hierarchy, signal, direction, rise, fall))
    if not design.ports:
        failures.append("no ports of the subsystem in the design tree")

    both = sum(1 for row in rows if row[3] and row[4])
    never = [row for row in rows if not (row[3] and row[4])]
    with open(os.path.join(out_dir, "ports.txt"), "w") as listing:
        listing.write(f"{'Port bit':28s} {'Dir':6s} {'0->1':>10s} {'1->0':>10s}  Toggled\n")
        for hierarchy, signal, direction, rise, fall in rows:
            state = "both" if rise and fall else "rise only" if rise else "fall only" if fall else "never"
            listing.write(f"{signal:28s} {direction:6s} {rise:10d} {fall:10d}  {state}\n")
    table = [f"Subsystem ports: {both} of {len(rows)} bits toggled both ways ({percent(both, len(rows)):.1f}%)"]
    for hierarchy, signal, direction, rise, fall in never:
        state = "rises only" if rise else "falls only" if fall else "never toggles"
        table.append(f"  {signal:26s} {direction:6s} {state}")
    return table, failures


def bit_order(signal):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", signal)]


def register_report(coverage, design, units, out_dir):
    counts = defaultdict(lambda: [0, 0])
    quiet = defaultdict(list)
    seen = set()
    for (place, hierarchy, signal), (rise, fall) in sorted(coverage.toggles.items()):
        if place not in design.registers:
            continue
        unit = unit_of(place[0])
        seen.add(place)
        counts[unit][1] += 1
        if rise and fall:
            counts[unit][0] += 1
        else:
            quiet[unit].append(f"{hierarchy}.{signal}")

    failures = []
    table = ["Unit           Register bits  Both ways  Percent"]
    for unit in units:
        both, count = counts[unit]
        note = "" if count else "  no registers"
        table.append(f"rtl/{unit:10s} {count:13d}  {both:9d}  {percent(both, count):6.1f}%{note}")
    both = sum(counts[unit][0] for unit in units)
    count = sum(counts[unit][1] for unit in units)
    table.append(f"{'total':14s} {count:13d}  {both:9d}  {percent(both, count):6.1f}%")
    if not count:
        failures.append("no toggle points on registers")

    # Registers that Verilator did not instrument, such as vectors wider
    # than --coverage-max-width
    unseen = sorted(place for place in design.registers
                    if unit_of(place[0]) in units and place not in seen)
    names = {place: name for place, name in design.variables.values()}
    with open(os.path.join(out_dir, "registers_quiet.txt"), "w") as listing:
        for unit in units:
            listing.write("".join(f"{name}\n" for name in quiet[unit]))
        for place in unseen:
            listing.write(f"{place[0]}:{place[1]} {names.get(place, '?')} has no toggle points\n")
    if unseen:
        table.append(f"{len(unseen)} registers without toggle points, listed in registers_quiet.txt")
    return table, failures


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--binary")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--units", required=True, help="units of rtl/ to check, comma separated")
    parser.add_argument("--threshold", type=float, default=90.0)
    parser.add_argument("--no-statements", action="append", default=[],
                        help="unit that holds only assignments and instances and needs toggle data instead")
    parser.add_argument("--listing", action="append", default=[], help="unit with a readable list of misses")
    parser.add_argument("--tree", help="verilator --json-only tree, for the toggle report")
    parser.add_argument("--subsystem", default="hussar_subsystem")
    parser.add_argument("--data", nargs="+", help="report on these data files instead of running")
    parser.add_argument("--zero", nargs="+", default=[], help="data at time zero, with --data")
    parser.add_argument("--no-annotate", action="store_true")
    parser.add_argument("scenarios", nargs="*", help="name, or name:plusargs")
    args = parser.parse_args()
    root = os.getcwd()
    units = [unit for unit in args.units.split(",") if unit]
    os.makedirs(args.out, exist_ok=True)
    failures = []

    # Runs
    if args.data:
        data_files = args.data
        zero_files = args.zero
    else:
        if not args.binary or not args.scenarios:
            parser.error("--binary and scenarios, or --data, are needed")
        start = time.monotonic()
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            runs = list(pool.map(lambda spec: run_scenario(args.binary, args.out, spec), args.scenarios))
        data_files = []
        zero_files = []
        for name, code, verdict, data, zero, seconds in runs:
            print(f"{name:22s} exit {code:3d}  {verdict:10s} {seconds:7.1f} s")
            if code != 0 or verdict != "PASS":
                failures.append(f"{name}: exit {code}, {verdict}")
            for path in (data, zero):
                if os.path.exists(path):
                    (data_files if path == data else zero_files).append(path)
                else:
                    failures.append(f"{name}: no coverage data in {path}")
        print(f"{len(runs)} scenarios in {time.monotonic() - start:.0f} s with {args.jobs} jobs")
    if not data_files:
        print("FAIL: no coverage data")
        return 1

    # Merge
    merged = os.path.join(args.out, "merged.dat")
    annotated = os.path.join(args.out, "annotated")
    merged_zero = os.path.join(args.out, "merged.zero.dat")
    commands = [["verilator_coverage", "--write", merged] + data_files]
    if zero_files:
        commands.append(["verilator_coverage", "--write", merged_zero] + zero_files)
    if not args.no_annotate:
        commands.append(["verilator_coverage", "--annotate", annotated, merged])
    for command in commands:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        if result.returncode != 0:
            print(result.stdout)
            print(f"FAIL: {command[0]} {command[1]} exit {result.returncode}")
            return 1
    coverage = Coverage()
    coverage.read(merged, root)
    if zero_files:
        start = Coverage()
        start.read(merged_zero, root)
        coverage.unparsed += start.unparsed
        negative = coverage.subtract(start)
        if negative:
            failures.append(f"{len(negative)} toggle points count more at time zero than in the run")
    if coverage.unparsed:
        count = len(coverage.unparsed)
        more = f", {count} lines in all" if count > 1 else ""
        failures.append(f"coverage data not parsed at {coverage.unparsed[0]}{more}")

    # Line coverage
    report = []
    table, found = line_report(coverage, units, args.threshold, args.no_statements, args.out, args.listing)
    report += ["Line coverage"] + table + [""]
    failures += found

    # Toggle coverage
    if args.tree:
        design = Design(args.tree, args.subsystem, root)
        design.resolve()
        wrong = design.mismatches(coverage)
        if wrong:
            failures.append(f"{len(wrong)} toggle points do not match the design tree, first {wrong[0]}")
        if not coverage.toggles:
            failures.append("no toggle points in the data")
        table, found = port_report(coverage, design, args.out)
        report += ["Toggle coverage"] + table + [""]
        failures += found
        table, found = register_report(coverage, design, units, args.out)
        report += table + [""]
        failures += found

    with open(os.path.join(args.out, "summary.txt"), "w") as summary:
        summary.write("\n".join(report))
    print("\n".join(report))
    print(f"lines not reached: {os.path.join(args.out, 'missed.txt')}")
    if not args.no_annotate:
        print(f"annotated sources: {annotated}")
    for failure in failures:
        print("FAIL: " + failure)
    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
