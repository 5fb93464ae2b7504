#!/usr/bin/env python3
# ===========================================================================
# run.py : plant each fault of the table in a copy and expect its checks to fail
# ===========================================================================
import argparse
import concurrent.futures
import csv
import os
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(__file__))
import operators  # noqa: E402

TABLE = "tests/faults/table.csv"


def plant(root, row):
    path = os.path.join(root, row["file"])
    if not os.path.exists(path):
        return f"file {row['file']} is missing"
    with open(path) as source:
        lines = source.read().split("\n")
    seen = 0
    for index, text in enumerate(lines):
        if text.strip() == row["line"]:
            seen += 1
            if seen == int(row["occurrence"]):
                op = operators.for_file(row["file"]).get(row["operator"])
                if op is None:
                    return f"operator {row['operator']} is not in the fixed list for this file"
                faulty = op(text)
                if faulty is None or faulty == text:
                    return "operator does not apply to the line any more"
                lines[index] = faulty
                with open(path, "w") as sink:
                    sink.write("\n".join(lines))
                return None
    return "line not found: the row must follow its line"


def copy_tree(root):
    files = subprocess.run(["git", "ls-files", "--cached", "--others", "--exclude-standard"],
                           capture_output=True, text=True, check=True).stdout.split()
    for name in files:
        if name == "build" or name.startswith("build/") or not os.path.isfile(name):
            continue
        target = os.path.join(root, name)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copy2(name, target)


def run_checks(root, checks, log_path):
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(["make", "-C", root, "--no-print-directory", "-k"] + checks,
                                    stdout=log, stderr=subprocess.STDOUT, timeout=1800)
            return result.returncode
        except subprocess.TimeoutExpired:
            return None


def run_row(row, work):
    root = os.path.join(work, row["id"])
    shutil.rmtree(root, ignore_errors=True)
    copy_tree(root)
    os.makedirs(os.path.join(root, "build"), exist_ok=True)
    if row["id"] != "baseline":
        error = plant(root, row)
        if error:
            return row, "ERROR", error
    log_path = os.path.join(work, row["id"] + ".log")
    code = run_checks(root, row["checks"].split(), log_path)
    if code is None:
        return row, "ERROR", "time-out"
    return row, ("CAUGHT" if code != 0 else "MISSED"), log_path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--work", default="build/faults")
    parser.add_argument("--table", default=TABLE)
    args = parser.parse_args()

    if not os.path.exists(args.table):
        print(f"fault table {args.table} is missing")
        return 1
    with open(args.table) as table:
        rows = list(csv.DictReader(table))
    if len(rows) < 3:
        print(f"fault table has {len(rows)} rows, at least 3 are required")
        return 1

    # The unplanted copy must pass every check, or a fault would count as
    # caught by a check that fails for another reason
    checks = sorted({check for row in rows for check in row["checks"].split()})
    baseline = {"id": "baseline", "file": "-", "operator": "-", "checks": " ".join(checks)}

    os.makedirs(args.work, exist_ok=True)
    failures = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda r: run_row(r, os.path.abspath(args.work)), [baseline] + rows))
    _, base_status, base_detail = results[0]
    if base_status != "MISSED":
        print(f"baseline: the checks {' '.join(checks)} do not pass on the unplanted tree ({base_detail})")
        return 1
    for row, status, detail in results[1:]:
        print(f"{row['id']}  {status:7s} {row['file']}  {row['operator']}  {detail}", flush=True)
        failures += status != "CAUGHT"
    print(f"{len(rows) - failures} caught, {failures} not caught")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
