#!/usr/bin/env python3
# ===========================================================================
# coverage.py : line coverage of the RTL over the scenarios
# ===========================================================================
import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
from collections import defaultdict

RELEASE_TARGET = 90.0


# ---------------------------------------------------------------------------
# Scenario runs
# ---------------------------------------------------------------------------

def run_scenario(binary, out_dir, spec):
    name, _, extra = spec.partition(":")
    data = os.path.join(out_dir, name + ".dat")
    log_path = os.path.join(out_dir, name + ".log")
    if os.path.exists(data):
        os.remove(data)
    command = [binary, "+scenario=" + name, "+verilator+coverage+file+" + data]
    command += [arg for arg in extra.split(" ") if arg]
    with open(log_path, "w") as log:
        try:
            code = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=1800).returncode
        except subprocess.TimeoutExpired:
            code = 124
    verdict = "no verdict"
    with open(log_path, errors="replace") as log:
        for line in log:
            if line.startswith("PASS") or line.startswith("FAIL"):
                verdict = line.split(":")[0].strip()
    return name, code, verdict, data


# ---------------------------------------------------------------------------
# Coverage data
# ---------------------------------------------------------------------------

# Each point is one line of the form C '<key>\x02<value>\x01...' <count>
POINT = re.compile(r"^C '(.*)' (\d+)$")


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


def read_points(path, root):
    lines = defaultdict(dict)
    unparsed = 0
    with open(path, errors="replace") as data:
        for text in data:
            text = text.rstrip("\n")
            if not text or text.startswith("#"):
                continue
            match = POINT.match(text)
            if not match:
                unparsed += 1
                continue
            fields = {}
            for item in match.group(1).split("\x01"):
                key, sep, value = item.partition("\x02")
                if sep:
                    fields[key] = value
            if not all(key in fields for key in ("page", "f", "l")):
                unparsed += 1
                continue
            if not fields["page"].startswith(("v_line", "v_branch")):
                continue
            source = os.path.relpath(os.path.abspath(fields["f"]), root)
            for number in line_numbers(fields):
                hit = int(match.group(2)) > 0
                lines[source][number] = lines[source].get(number, False) or hit
    return lines, unparsed


def unit_of(source):
    parts = source.split(os.sep)
    return parts[1] if len(parts) > 2 and parts[0] == "rtl" else None


# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--binary", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--exclude", action="append", default=[], help="unit of rtl/ left out of the total")
    parser.add_argument("scenarios", nargs="+", help="name, or name:plusargs")
    args = parser.parse_args()
    root = os.getcwd()
    os.makedirs(args.out, exist_ok=True)

    failures = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        runs = list(pool.map(lambda spec: run_scenario(args.binary, args.out, spec), args.scenarios))
    data_files = []
    for name, code, verdict, data in runs:
        print(f"{name:22s} exit {code:3d}  {verdict}")
        if not os.path.exists(data):
            failures.append(f"{name}: no coverage data (exit {code})")
        else:
            data_files.append(data)
    if not data_files:
        print("FAIL: no coverage data")
        return 1

    merged = os.path.join(args.out, "merged.dat")
    annotated = os.path.join(args.out, "annotated")
    for command in (["verilator_coverage", "--write", merged] + data_files,
                    ["verilator_coverage", "--annotate", annotated, merged]):
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        if result.returncode != 0:
            print(result.stdout)
            print(f"FAIL: {command[0]} {command[1]} exit {result.returncode}")
            return 1

    lines, unparsed = read_points(merged, root)
    if unparsed:
        failures.append(f"{unparsed} lines of {merged} not parsed")
    units = defaultdict(lambda: [0, 0])
    missed = []
    for source in sorted(lines):
        unit = unit_of(source)
        if unit is None:
            continue
        for number, hit in sorted(lines[source].items()):
            units[unit][0] += hit
            units[unit][1] += 1
            if not hit:
                missed.append(f"{source}:{number}")
    if not units:
        print("FAIL: no line coverage points in rtl/")
        return 1

    covered = sum(units[unit][0] for unit in units if unit not in args.exclude)
    total = sum(units[unit][1] for unit in units if unit not in args.exclude)
    report = ["Unit           Lines  Covered  Percent"]
    for unit in sorted(units):
        hit, count = units[unit]
        note = "  (not in the total)" if unit in args.exclude else ""
        report.append(f"rtl/{unit:10s} {count:6d}  {hit:7d}  {100.0 * hit / count:6.1f}%{note}")
    percent = 100.0 * covered / total if total else 0.0
    report.append(f"{'total':14s} {total:6d}  {covered:7d}  {percent:6.1f}%")
    with open(os.path.join(args.out, "summary.txt"), "w") as summary:
        summary.write("\n".join(report) + "\n")
    with open(os.path.join(args.out, "missed.txt"), "w") as listing:
        listing.write("\n".join(missed) + "\n")
    print("\n".join(report))
    print(f"lines not reached: {os.path.join(args.out, 'missed.txt')}, annotated sources: {annotated}")

    if percent < RELEASE_TARGET:
        failures.append(f"line coverage {percent:.1f}% is below the {RELEASE_TARGET:.0f}% of the release")
    for failure in failures:
        print("FAIL: " + failure)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
