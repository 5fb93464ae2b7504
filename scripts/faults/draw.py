#!/usr/bin/env python3
# ===========================================================================
# draw.py : draw planted-fault rows and append them to the table
# ===========================================================================
import argparse
import csv
import os
import random
import sys

sys.path.insert(0, os.path.dirname(__file__))
import operators  # noqa: E402

TABLE = "tests/faults/table.csv"
FIELDS = ["id", "file", "occurrence", "line", "operator", "checks"]


def candidates(path):
    ops = operators.for_file(path)
    rows = []
    with open(path) as source:
        lines = source.read().split("\n")
    seen = {}
    for text in lines:
        key = text.strip()
        seen[key] = seen.get(key, 0) + 1
        if key.startswith(("//", "#", "*", "/*")):
            continue
        for name, op in sorted(ops.items()):
            if op(text) is not None:
                rows.append((key, seen[key], name))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, required=True)
    parser.add_argument("--checks", required=True, help="make targets that must catch the fault")
    parser.add_argument("--count", type=int, default=1)
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    rows = []
    if os.path.exists(TABLE):
        with open(TABLE) as table:
            rows = list(csv.DictReader(table))
    next_id = 1 + max([int(r["id"][1:]) for r in rows] or [0])

    rng = random.Random(args.seed)
    for _ in range(args.count):
        path = rng.choice(sorted(args.files))
        pool = candidates(path)
        if not pool:
            sys.exit(f"draw: no line of {path} takes an operator")
        line, occurrence, name = rng.choice(pool)
        rows.append({"id": f"F{next_id:02d}", "file": path, "occurrence": occurrence, "line": line,
                     "operator": name, "checks": args.checks})
        print(f"F{next_id:02d} {path}: {name}: {line}")
        next_id += 1

    os.makedirs(os.path.dirname(TABLE), exist_ok=True)
    with open(TABLE, "w", newline="") as table:
        writer = csv.DictWriter(table, fieldnames=FIELDS)
        writer.writeheader()
        writer.writerows(rows)


if __name__ == "__main__":
    main()
