#!/usr/bin/env python3
# ===========================================================================
# trace_end_to_end.py : decoded trace readback against the model streams
# ===========================================================================

import argparse
import csv
import os
import re
import shutil
import subprocess
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
from end_to_end import scene_pair, write_pgm  # noqa: E402
from hostcmd import command  # noqa: E402
from packets import read_pgm  # noqa: E402

TRACE = command("reader", "trace-decode")
TRACE_FRAME = 5

failures = 0


def fail(text):
    global failures
    failures += 1
    print(f"FAIL  {text}")


# Settings of run_trace_sources in the order of the traced frames: source,
# level factor, x0, x1, y0, y1 and decimation, as functions of the frame size
def settings(width, height):
    return [("pixels", 1, 5, 60, 3, 50, 3),
            ("coarse", 4, 1, width // 4 - 2, 0, height // 4 - 1, 2),
            ("half", 2, 10, width // 2 - 14, 4, height // 2 - 3, 4),
            ("full", 1, 0, width - 28, 10, height - 4, 5),
            ("output", 1, 20, width - 1, 0, height - 1, 7)]


def model_streams(model, folder, left, right, coarse):
    """Values of every stream at its level, [reference] where it has two."""
    os.makedirs(folder)
    write_pgm(os.path.join(folder, "left.pgm"), left)
    write_pgm(os.path.join(folder, "right.pgm"), right)
    run = subprocess.run([model, "--left", os.path.join(folder, "left.pgm"), "--right",
                          os.path.join(folder, "right.pgm"), "--out", folder, "--coarse-disp", str(coarse), "--dump"],
                         capture_output=True, text=True, timeout=600)
    if run.returncode:
        raise RuntimeError(run.stderr.strip())

    def plane(name):
        return read_pgm(os.path.join(folder, name + ".pgm"))[0].astype(np.int64)

    eyes = ("left", "right")
    return {
        "pixels": [(left.astype(np.int64), right.astype(np.int64))],
        "coarse": [plane(f"disp_{eye}_2") for eye in eyes],
        "half": [plane(f"disp_{eye}_1") | (plane(f"none_{eye}_1") & 1) << 9 for eye in eyes],
        "full": [plane(f"disp_{eye}_0") | (plane(f"none_{eye}_0") & 1) << 9 for eye in eyes],
        "output": [plane("out")],
    }


def decoded(record, source):
    if source == "pixels":
        return (int(record["left"]), int(record["right"]))
    if source == "coarse":
        return int(record["tap"])
    if source in ("half", "full"):
        return int(record["tap"]) | int(record["no_candidate"]) << 9
    return int(record["disparity"]) | int(record["reason"]) << 12 | int(record["valid"]) << 15


def expected_value(streams, source, reference, x, y):
    values = streams[source][reference]
    if source == "pixels":
        return (int(values[0][y, x]), int(values[1][y, x]))
    return int(values[y, x])


def check_frame(records, count, setting, streams, width, height):
    """Problems of the records of one traced frame against the window and
    the model."""
    source, factor, x0, x1, y0, y1, step = setting
    level_width, level_height = width // factor, height // factor
    references = 2 if source in ("coarse", "half", "full") else 1
    columns = list(range(x0, min(x1, level_width - 1) + 1, step))
    rows = list(range(y0, min(y1, level_height - 1) + 1, step))
    problems = []
    for reference in range(references):
        markers = [record for record in records if record["type"] == "row_marker" and
                   int(record["reference"]) == reference]
        if [int(record["row"]) for record in markers] != rows:
            problems.append(f"frame {count} reference {reference}: row markers for rows "
                            f"{[int(record['row']) for record in markers]}, window rows {rows}")
        for record in markers:
            if int(record["frame_match"]) != (count == TRACE_FRAME):
                problems.append(f"frame {count}: row marker {record['word']} with frame match {record['frame_match']}")
        data = [record for record in records if record["type"] == "data" and int(record["reference"]) == reference]
        if len(data) != len(rows) * len(columns):
            problems.append(f"frame {count} reference {reference}: {len(data)} data words, the window holds "
                            f"{len(rows) * len(columns)}")
        for record in data:
            position = int(record["position"])
            if position >= len(columns):
                problems.append(f"frame {count}: word {record['index']} at position {position} of a row of "
                                f"{len(columns)}")
                continue
            x, y = columns[position], int(record["row"])
            got = decoded(record, source)
            want = expected_value(streams, source, reference, x, y)
            if got != want:
                problems.append(f"frame {count} {source} reference {reference} row {y} column {x}: decoded {got}, "
                                f"model {want}")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--binary", required=True, help="Vtb_top of the short-frame build")
    parser.add_argument("--model", required=True, help="hussar_model tool")
    parser.add_argument("--scenes", required=True, help="scene folders, comma-separated, in +scenes order")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    for tool in (args.binary, args.model):
        if not os.access(tool, os.X_OK):
            fail(f"{tool} not found")
            return 1
    shutil.rmtree(args.work, ignore_errors=True)
    os.makedirs(args.work)
    folders = [folder for folder in args.scenes.split(",") if folder]
    scenes = [(read_pgm(os.path.join(folder, "left.pgm"))[0], read_pgm(os.path.join(folder, "right.pgm"))[0])
              for folder in folders]
    if not scenes:
        fail("no scene folders")
        return 1

    # Testbench run with the readback file
    readback = os.path.join(args.work, "sources.bin")
    log_path = os.path.join(args.work, "trace_sources.log")
    with open(log_path, "w") as log:
        run = subprocess.run([args.binary, "+scenario=trace_sources", "+scenes=" + ",".join(folders),
                              f"+readback_file={readback}"], stdout=log, stderr=subprocess.STDOUT, timeout=1800)
    with open(log_path) as log:
        lines = log.read().splitlines()
    verdicts = [line for line in lines if re.match(r"^(PASS|FAIL)", line)]
    print(f"testbench: exit {run.returncode}, {verdicts[-1] if verdicts else 'no verdict'}")
    if run.returncode or not verdicts or verdicts[-1] != "PASS":
        fail(f"testbench run did not pass, see {log_path}")
        return 1
    configuration = next((re.match(r"configuration: (\d+)x(\d+), COARSE_DISP (\d+)", line) for line in lines
                          if line.startswith("configuration:")), None)
    read_back = next((re.search(r"trace sources: (\d+) words read back", line) for line in lines
                      if "words read back" in line), None)
    if not configuration or not read_back or not os.path.exists(readback):
        fail(f"no configuration line, readback line or readback file, see {log_path}")
        return 1
    width, height, coarse = (int(value) for value in configuration.groups())
    if os.path.getsize(readback) != 4 * int(read_back.group(1)):
        fail(f"{readback} holds {os.path.getsize(readback)} bytes, the testbench read {read_back.group(1)} words")

    # Traced frames in ring order, then the decode with one source each
    first = subprocess.run([*TRACE, readback], capture_output=True, text=True, timeout=300)
    counts = []
    for record in csv.DictReader(first.stdout.splitlines()):
        if record["type"] == "row_marker" and int(record["count"]) not in counts:
            counts.append(int(record["count"]))
    plan = settings(width, height)
    if len(counts) != len(plan):
        fail(f"row markers of frames {counts}, the scenario traces {len(plan)} frames")
        return 1
    switches = [f"--switch={count}:{setting[0]}" for count, setting in zip(counts, plan)]
    table = os.path.join(args.work, "sources.csv")
    reader = subprocess.run([*TRACE, readback, "--out", table, *switches],
                            capture_output=True, text=True, timeout=300)
    print(reader.stdout, end="")
    if reader.returncode:
        fail(f"reader exit {reader.returncode}: {reader.stderr.strip()}")
        return 1
    with open(table) as listing:
        records = list(csv.DictReader(listing))
    kinds = {kind: sum(record["type"] == kind for record in records) for kind in ("gap_marker", "event")}
    if any(kinds.values()):
        fail(f"{kinds} in a capture without losses or events")

    # Each frame's records, from its first row marker to the next frame's
    starts = []
    for number, record in enumerate(records):
        if record["type"] == "row_marker" and (not starts or int(record["count"]) != starts[-1][1]):
            starts.append((number, int(record["count"])))
    compared = 0
    for index, (start, count) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(records)
        frame_records = [record for record in records[start:end] if record["type"] != "fill"]
        left, right = scene_pair(scenes, count, height)
        try:
            streams = model_streams(args.model, os.path.join(args.work, f"model_{count}"), left, right, coarse)
        except RuntimeError as problem:
            fail(f"model on pair {count}: {problem}")
            continue
        setting = plan[counts.index(count)]
        problems = check_frame(frame_records, count, setting, streams, width, height)
        for text in problems[:10]:
            fail(text)
        data = sum(record["type"] == "data" for record in frame_records)
        print(f"frame {count}: {setting[0]}, {data} data words, {len(problems)} differences")
        compared += data

        # A changed word must be found, or the comparison proves nothing
        if index == 0:
            planted = [dict(record) for record in frame_records]
            target = next(record for record in planted if record["type"] == "data")
            field = "left" if setting[0] == "pixels" else "tap" if setting[0] != "output" else "disparity"
            target[field] = str(int(target[field]) ^ 1)
            if not check_frame(planted, count, setting, streams, width, height):
                fail("a changed data word was not found by the comparison")
            else:
                print(f"planted: changed {field} of word {target['index']} found")

    print(f"compared: {compared} data words of {len(starts)} frames with the model streams")
    if compared == 0:
        fail("no data word compared")
    print("PASS" if failures == 0 else f"FAIL: {failures} problems")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
