#!/usr/bin/env python3
# ===========================================================================
# end_to_end.py : reader images of a testbench capture against the model
# ===========================================================================

import argparse
import csv
import json
import os
import re
import shutil
import subprocess
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
from hostcmd import command  # noqa: E402
from packets import read_pgm  # noqa: E402

FRAMES = command("reader", "frames")

failures = 0


def fail(text):
    global failures
    failures += 1
    print(f"FAIL  {text}")


def write_pgm(path, image):
    with open(path, "wb") as out:
        out.write(b"P5\n%d %d\n255\n" % (image.shape[1], image.shape[0]))
        out.write(image.astype(np.uint8).tobytes())


# The testbench's pair of a count in its first epoch: scene count / 2 modulo
# the number of scenes, rows rolled up by 5 for every pass through the list
# and by 2 more for an odd count
def scene_pair(scenes, count, height):
    step = count // 2
    left, right = scenes[step % len(scenes)]
    roll = ((step // len(scenes)) * 5 + (count & 1) * 2) % height
    return np.roll(left, -roll, axis=0), np.roll(right, -roll, axis=0)


def differences(name, expected_words, images):
    expected = {"disparity": expected_words & 0x1FF, "valid": np.where(expected_words >> 15, 255, 0),
                "reason": (expected_words >> 12) & 7}
    found = []
    for field, values in expected.items():
        wrong = np.argwhere(images[field] != values)
        if len(wrong):
            row, column = wrong[0]
            found.append(f"{name} {field}: {len(wrong)} pixels differ, first at row {row} column {column} "
                         f"({images[field][row, column]}, model {values[row, column]})")
    return found


def run_main(binary, folders, work, triggers, timeout, plusargs):
    """Scenario main with a capture. Returns the capture, the frame size,
    the coarse range, the forwarded counts and the scenario result line's
    match, or None after a failure."""
    capture = os.path.join(work, "main.pcap")
    log_path = os.path.join(work, "main.log")
    with open(log_path, "w") as log:
        run = subprocess.run([binary, "+scenario=main", f"+triggers={triggers}", "+scenes=" + ",".join(folders),
                              f"+pcap={capture}"] + plusargs.split(),
                             stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
    return main_results(work, run.returncode)


def main_results(work, code=0):
    capture = os.path.join(work, "main.pcap")
    log_path = os.path.join(work, "main.log")
    with open(log_path) as log:
        lines = log.read().splitlines()
    verdicts = [line for line in lines if re.match(r"^(PASS|FAIL)", line)]
    print(f"testbench: exit {code}, {verdicts[-1] if verdicts else 'no verdict'}")
    if code or not verdicts or verdicts[-1] != "PASS":
        fail(f"testbench run did not pass, see {log_path}")
        return None
    configuration = next((re.match(r"configuration: (\d+)x(\d+), COARSE_DISP (\d+)", line) for line in lines
                          if line.startswith("configuration:")), None)
    result = next((re.search(r"(\d+) frames forwarded \(counts([\d ]*)\).* (\d+) status packets, (\d+) packets in all",
                             line) for line in lines if line.startswith("scenario main:")), None)
    if not configuration or not result:
        fail(f"no configuration or scenario result line in {log_path}")
        return None
    width, height, coarse = (int(value) for value in configuration.groups())
    forwarded = [int(count) for count in result.group(2).split()]
    if any("trigger count set to" in line for line in lines):
        fail("the run restarted the trigger count, so the pairs are not those of the first epoch")
        return None
    return capture, width, height, coarse, forwarded, result


def model_words(model, folder, scenes, count, height, coarse):
    """Output words of the model on the pair of a count, or None after a
    failure."""
    os.makedirs(folder, exist_ok=True)
    left, right = scene_pair(scenes, count, height)
    write_pgm(os.path.join(folder, "left.pgm"), left)
    write_pgm(os.path.join(folder, "right.pgm"), right)
    run = subprocess.run([model, "--left", os.path.join(folder, "left.pgm"), "--right",
                          os.path.join(folder, "right.pgm"), "--out", folder, "--coarse-disp", str(coarse)],
                         capture_output=True, text=True, timeout=600)
    if run.returncode:
        fail(f"model on pair {count}: {run.stderr.strip()}")
        return None
    return read_pgm(os.path.join(folder, "out.pgm"))[0]


def read_scenes(text):
    folders = [folder for folder in text.split(",") if folder]
    scenes = [(read_pgm(os.path.join(folder, "left.pgm"))[0], read_pgm(os.path.join(folder, "right.pgm"))[0])
              for folder in folders]
    return folders, scenes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--binary", required=True, help="Vtb_top of the short-frame build")
    parser.add_argument("--model", required=True, help="hussar_model tool")
    parser.add_argument("--scenes", required=True, help="scene folders, comma-separated, in +scenes order")
    parser.add_argument("--work", required=True)
    parser.add_argument("--triggers", type=int, default=14)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for the testbench run")
    parser.add_argument("--plusargs", default="", help="further testbench plusargs, space-separated")
    parser.add_argument("--min-high", type=int, default=0,
                        help="valid disparities of 256 or more that the compared frames must hold")
    args = parser.parse_args()

    for tool in (args.binary, args.model):
        if not os.access(tool, os.X_OK):
            fail(f"{tool} not found")
            return 1
    shutil.rmtree(args.work, ignore_errors=True)
    os.makedirs(args.work)
    folders, scenes = read_scenes(args.scenes)
    if not scenes:
        fail("no scene folders")
        return 1

    # Testbench run with the capture
    run = run_main(args.binary, folders, args.work, args.triggers, args.timeout, args.plusargs)
    if run is None:
        return 1
    capture, width, height, coarse, forwarded, result = run

    # Reader
    out = os.path.join(args.work, "reader")
    reader = subprocess.run([*FRAMES, capture, "--out", out, "--strict",
                             "--width", str(width), "--height", str(height), "--coarse-range", str(coarse)],
                            capture_output=True, text=True, timeout=600)
    print(reader.stdout, end="")
    if reader.returncode:
        fail(f"reader exit {reader.returncode}: {reader.stderr.strip()}")
        return 1
    with open(os.path.join(out, "summary.json")) as listing:
        summary = json.load(listing)
    with open(os.path.join(out, "frames.csv")) as listing:
        frames = list(csv.DictReader(listing))
    with open(os.path.join(out, "status.csv")) as listing:
        status = list(csv.DictReader(listing))
    complete = [int(row["trigger_count"]) for row in frames if row["outcome"] == "complete"]
    if complete != forwarded:
        fail(f"reader rebuilt frames {complete}, the testbench forwarded {forwarded}")
    if summary["coarse_range"] != coarse or summary["above_range"]:
        fail(f"reader range {summary['coarse_range']} with {summary['above_range']} words above it, the "
             f"testbench ran coarse range {coarse}")
    if summary["status_packets"] != int(result.group(3)) or summary["udp_packets"] != int(result.group(4)):
        fail(f"reader saw {summary['status_packets']} status and {summary['udp_packets']} UDP packets, the "
             f"testbench {result.group(3)} and {result.group(4)}")
    counts = [int(row["trigger_count"]) for row in status]
    if counts[:1] != [0] or status[0]["restart"] != "1" or counts != sorted(counts) or \
            set(counts) != set(range(max(counts) + 1)):
        fail(f"status packets carry trigger counts {counts}, expected 0 with restart, then every count in order")
    forwarded_field = [int(row["frames_forwarded"]) for row in status]
    if forwarded_field != sorted(forwarded_field) or forwarded_field[-1] > len(forwarded):
        fail(f"frames forwarded in the status packets {forwarded_field}, {len(forwarded)} frames in the capture")

    # Model on the same pairs
    compared = 0
    high = 0
    for row in frames:
        if row["outcome"] != "complete":
            continue
        count = int(row["trigger_count"])
        expected = model_words(args.model, os.path.join(args.work, f"model_{count}"), scenes, count, height, coarse)
        if expected is None:
            continue
        base = os.path.join(out, row["files"])
        images = {field: read_pgm(f"{base}_{field}.pgm")[0] for field in ("disparity", "valid", "reason")}
        for text in differences(f"frame {count}", expected, images):
            fail(text)
        high += int(((images["disparity"] >= 256) & (images["valid"] == 255)).sum())
        compared += 1

        # One flipped bit must be found, or the comparison proves nothing
        if compared == 1:
            images["disparity"] = images["disparity"].copy()
            images["disparity"][height // 2, width // 3] ^= 1
            if not differences("planted", expected, images):
                fail("a flipped disparity bit was not found by the comparison")
            else:
                print(f"planted: flipped disparity bit of frame {count} found")

    print(f"compared: {compared} frames of {width} x {height} with the model, bit for bit in disparity, "
          f"validity and reason")
    print(f"high range: {high} valid disparities of 256 or more read back, at least {args.min_high} required")
    if high < args.min_high:
        fail(f"{high} valid disparities of 256 or more, at least {args.min_high} required")
    if compared == 0:
        fail("no frame compared")
    print("PASS" if failures == 0 else f"FAIL: {failures} problems")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
