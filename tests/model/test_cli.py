#!/usr/bin/env python3
# ===========================================================================
# test_cli.py : command-line checks of the core model tool
# ===========================================================================

import os
import shutil
import subprocess
import sys


def pgm(width, height, maxval=255, data=None):
    size = width * height * (2 if maxval > 255 else 1)
    if data is None:
        data = bytes((7 * i) & 0xFF for i in range(size))
    return b"P5\n%d %d\n%d\n" % (width, height, maxval) + data


def main():
    if len(sys.argv) != 3:
        print("usage: test_cli.py TOOL SCRATCH_DIR")
        return 2
    tool, scratch = sys.argv[1], sys.argv[2]
    if not os.access(tool, os.X_OK):
        print(f"FAIL  tool not found: {tool}")
        return 1

    shutil.rmtree(scratch, ignore_errors=True)
    os.makedirs(scratch)

    # Input files
    files = {
        "good": pgm(160, 96),
        "magic": b"P2\n160 96\n255\n" + b"1 " * (160 * 96),
        "truncated": pgm(160, 96)[:-100],
        "header": b"P5\n160\n",
        "empty": b"",
        "sixteen": pgm(160, 96, 65535),
        "other_size": pgm(164, 96),
        "odd_width": pgm(162, 96),
    }
    for name, data in files.items():
        with open(os.path.join(scratch, name + ".pgm"), "wb") as out:
            out.write(data)
    with open(os.path.join(scratch, "plain_file"), "w") as out:
        out.write("not a folder\n")

    def path(name):
        return os.path.join(scratch, name + ".pgm")

    def args(left="good", right="good", out="out", extra=()):
        return ["--left", path(left), "--right", path(right), "--out", os.path.join(scratch, out), *extra]

    # Cases
    bad = [
        ("no arguments", []),
        ("no output folder", ["--left", path("good"), "--right", path("good")]),
        ("missing left file", args(left="absent")),
        ("missing right file", args(right="absent")),
        ("ASCII PGM", args(left="magic")),
        ("truncated pixels", args(right="truncated")),
        ("truncated header", args(left="header")),
        ("empty file", args(right="empty")),
        ("16-bit input", args(left="sixteen")),
        ("sizes differ", args(right="other_size")),
        ("width not a multiple of 4", args(left="odd_width", right="odd_width")),
        ("coarse count 7", args(extra=["--coarse-disp", "7"])),
        ("coarse count 129", args(extra=["--coarse-disp", "129"])),
        ("coarse count not a number", args(extra=["--coarse-disp", "64x"])),
        ("coarse count empty", args(extra=["--coarse-disp", ""])),
        ("left-right threshold 16", args(extra=["--lr-threshold", "16"])),
        ("median threshold -1", args(extra=["--median-threshold", "-1"])),
        ("option without value", args(extra=["--coarse-disp"])),
        ("unknown option", args(extra=["--bogus", "1"])),
        ("output under a plain file", args(out="plain_file/out")),
    ]
    good = [
        ("defaults", args(out="good_default")),
        ("coarse count 8", args(out="good_8", extra=["--coarse-disp", "8"])),
    ]

    failures = 0
    for name, command in bad:
        result = subprocess.run([tool, *command], capture_output=True, text=True, timeout=120)
        message = result.stderr.strip().splitlines()
        ok = 1 <= result.returncode <= 125 and bool(message)
        failures += not ok
        detail = message[0] if message else "no message"
        print(f"{'PASS' if ok else 'FAIL'}  {name}: exit {result.returncode}, {detail}")

    expected_size = len(pgm(160, 96, 65535))
    for name, command in good:
        result = subprocess.run([tool, *command], capture_output=True, text=True, timeout=120)
        out_file = os.path.join(command[command.index("--out") + 1], "out.pgm")
        size = os.path.getsize(out_file) if os.path.exists(out_file) else 0
        ok = result.returncode == 0 and size == expected_size
        failures += not ok
        print(f"{'PASS' if ok else 'FAIL'}  {name}: exit {result.returncode}, out.pgm {size} bytes")

    total = len(bad) + len(good)
    print(f"{total - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
