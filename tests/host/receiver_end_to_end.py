#!/usr/bin/env python3
# ===========================================================================
# receiver_end_to_end.py : live receiver on a replayed testbench capture
# ===========================================================================

import argparse
import csv
import json
import os
import re
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
import end_to_end as e2e  # noqa: E402
from hostcmd import start_receiver  # noqa: E402
from packets import read_pgm  # noqa: E402
from udp_replay import Datagram, payloads, plan, whole_frames  # noqa: E402

REPLAY = [sys.executable, os.path.join(HERE, "udp_replay.py")]
STALL_S = 0.1


def receive(work, name, capture, coarse, frames, rate, limit, drops=()):
    """One replay into a receiver. Returns the receiver's exit code, its
    summary, its output and the replay's output."""
    out = os.path.join(work, name)
    shutil.rmtree(out, ignore_errors=True)
    log_path = os.path.join(work, name + ".log")
    receiver, port = start_receiver(["--out", out, "--frames", str(frames), "--seconds", str(limit),
                                     "--coarse-range", str(coarse)], log_path)
    if port is None:
        with open(log_path) as log:
            return None, {}, log.read(), ""

    options = ["--drop", ",".join(str(index) for index in drops)] if drops else []
    replay = subprocess.run([*REPLAY, capture, "--port", str(port), "--frames", str(frames), "--rate", str(rate),
                             *options], capture_output=True, text=True, timeout=limit + 60)
    try:
        code = receiver.wait(timeout=limit + 60)
    except subprocess.TimeoutExpired:
        receiver.kill()
        code = receiver.wait()
    with open(log_path) as log:
        output = log.read()
    summary = {}
    if os.path.exists(os.path.join(out, "summary.json")):
        with open(os.path.join(out, "summary.json")) as listing:
            summary = json.load(listing)
    if replay.returncode:
        e2e.fail(f"replay exit {replay.returncode}: {replay.stderr.strip()}")
    return code, summary, output, replay.stdout


def drop_plan(datagrams):
    """Datagrams of the first pass to drop: a data packet inside the second
    frame, the end-of-frame packet of the third, the first packet of the
    fourth, a status packet and, if there is one, an abort packet. Returns
    the indexes and the losses that the receiver must count."""
    data = [index for index, datagram in enumerate(datagrams) if datagram.kind == "data"]
    ends = [index for index, datagram in enumerate(datagrams) if datagram.eof]
    status = [index for index, datagram in enumerate(datagrams) if datagram.kind == "status"]
    aborts = [index for index, datagram in enumerate(datagrams) if datagram.kind == "abort"]
    if len(ends) < 4 or len(status) < 4:
        return None, None
    starts = [index for index in data if datagrams[index].place == (0, 0)]
    inside = next(index for index in data if ends[0] < index < ends[1] and datagrams[index].place == (3, 1))
    first = next(index for index in starts if ends[2] < index < ends[3])
    middle = status[len(status) // 2]
    chosen = {inside: "data", ends[2]: "end", first: "data", middle: "status"}
    if aborts:
        chosen[aborts[0]] = "abort"
    expected = {"packets_lost": sum(kind in ("data", "end") for kind in chosen.values()),
                "frames_lost": sum(kind == "end" for kind in chosen.values()),
                "status_lost": sum(kind == "status" for kind in chosen.values()),
                "aborts_lost": sum(kind == "abort" for kind in chosen.values())}
    return sorted(chosen), expected


def compare(out, frames, span, first_count, scenes, height, coarse, model, cache, capture_work):
    """Every complete frame of the receiver against the model on the pair
    of its count in the capture. Returns the number compared."""
    expected_words = {}
    compared = 0
    for row in frames:
        if row["outcome"] != "complete":
            continue
        count = int(row["trigger_count"])
        original = first_count + (count - first_count) % span
        if original not in expected_words:
            stored = os.path.join(capture_work, f"model_{original}", "out.pgm") if capture_work else ""
            if stored and os.path.exists(stored):
                expected_words[original] = read_pgm(stored)[0]
            else:
                expected_words[original] = e2e.model_words(model, os.path.join(cache, f"model_{original}"), scenes,
                                                           original, height, coarse)
        expected = expected_words[original]
        if expected is None:
            continue
        base = os.path.join(out, row["files"])
        images = {field: read_pgm(f"{base}_{field}.pgm")[0] for field in ("disparity", "valid", "reason")}
        for text in e2e.differences(f"frame {count} (capture frame {original})", expected, images)[:3]:
            e2e.fail(text)
        compared += 1

        # One flipped bit must be found, or the comparison proves nothing
        if compared == 1:
            images["disparity"] = images["disparity"].copy()
            images["disparity"][height // 2, 1] ^= 1
            if not e2e.differences("planted", expected, images):
                e2e.fail("a flipped disparity bit was not found by the comparison")
            else:
                print(f"planted: flipped disparity bit of frame {count} found")
    return compared


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", required=True, help="hussar_model tool")
    parser.add_argument("--scenes", required=True, help="scene folders, comma-separated, in +scenes order")
    parser.add_argument("--work", required=True)
    parser.add_argument("--binary", help="Vtb_top to run scenario main with, into the work folder")
    parser.add_argument("--capture-work", help="folder of an earlier end_to_end.py run (main.pcap, main.log, "
                                               "model_N), used instead of a testbench run")
    parser.add_argument("--triggers", type=int, default=14)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for the testbench run")
    parser.add_argument("--frames", type=int, default=300, help="frames of the clean replay")
    parser.add_argument("--rate", type=float, default=491.52, help="pixel payload rate of the replay in Mb/s")
    parser.add_argument("--drop-frames", type=int, default=30, help="frames of the replay with drops")
    parser.add_argument("--limit", type=float, default=120, help="seconds that a receiver may run")
    args = parser.parse_args()

    if not os.access(args.model, os.X_OK):
        e2e.fail(f"{args.model} not found")
        return 1
    shutil.rmtree(args.work, ignore_errors=True)
    os.makedirs(args.work)
    folders, scenes = e2e.read_scenes(args.scenes)
    if not scenes:
        e2e.fail("no scene folders")
        return 1

    # Capture
    if args.capture_work:
        if not os.path.exists(os.path.join(args.capture_work, "main.pcap")):
            e2e.fail(f"no capture in {args.capture_work}")
            return 1
        run = e2e.main_results(args.capture_work)
    elif args.binary and os.access(args.binary, os.X_OK):
        run = e2e.run_main(args.binary, folders, args.work, args.triggers, args.timeout, "")
    else:
        e2e.fail("neither --capture-work nor a testbench binary")
        return 1
    if run is None:
        return 1
    capture, width, height, coarse, forwarded, _ = run
    found, _ = payloads(capture)
    datagrams = whole_frames([Datagram(payload) for payload in found])
    span, ends, aborts, _ = plan(datagrams, args.frames)
    first_count = min(datagram.count for datagram in datagrams)
    if ends != len(forwarded):
        e2e.fail(f"the replay holds {ends} frames, the testbench forwarded {len(forwarded)}")

    # Clean replay at the rate
    code, summary, output, replayed = receive(args.work, "clean", capture, coarse, args.frames, args.rate, args.limit)
    print(replayed, end="")
    print("\n".join(line for line in output.splitlines() if not line.startswith("frame ")))
    sent = re.search(r"([\d.]+) Mb/s of pixels", replayed.splitlines()[-1] if replayed else "")
    if code != 0:
        e2e.fail(f"receiver exit {code} on the clean replay")
    losses = {name: summary.get(name) for name in ("packets_lost", "frames_lost", "aborts_lost", "status_lost",
                                                    "unresolved", "kernel_drops", "malformed", "order")}
    if any(value != 0 for value in losses.values()):
        e2e.fail(f"clean replay: {losses}")
    if summary.get("frames_complete") != args.frames or summary.get("width") != width or \
            summary.get("height") != height:
        e2e.fail(f"clean replay: {summary.get('frames_complete')} complete frames of {summary.get('width')} x "
                 f"{summary.get('height')}, expected {args.frames} of {width} x {height}")

    # The receiver may lag the sender by one stall of 0.1 s, not more
    if not sent:
        e2e.fail("no rate line from the replay")
    elif summary.get("rate_mbps", 0) * (summary.get("seconds", 0) + STALL_S) < \
            float(sent.group(1)) * summary.get("seconds", 0):
        e2e.fail(f"receiver rate {summary.get('rate_mbps')} Mb/s over {summary.get('seconds')} s, the sender's "
                 f"{sent.group(1)} Mb/s")

    # Every frame against the model
    with open(os.path.join(args.work, "clean", "frames.csv")) as listing:
        frames = list(csv.DictReader(listing))
    counts = [int(row["trigger_count"]) for row in frames]
    if len(set(counts)) != len(counts):
        e2e.fail("the clean replay rebuilt a trigger count twice")
    compared = compare(os.path.join(args.work, "clean"), frames, span, first_count, scenes, height, coarse,
                       args.model, args.work, args.capture_work)
    print(f"compared: {compared} frames of {width} x {height} with the model, bit for bit in disparity, validity "
          f"and reason")
    if compared != args.frames:
        e2e.fail(f"{compared} frames compared, {args.frames} replayed")

    # Replay with drops, each loss counted
    drops, expected = drop_plan(datagrams)
    if drops is None:
        e2e.fail("the capture is too short for the drop plan")
    else:
        code, summary, output, replayed = receive(args.work, "drops", capture, coarse, args.drop_frames,
                                                  args.rate, args.limit, drops)
        print(replayed, end="")
        print("\n".join(line for line in output.splitlines() if not line.startswith("frame ")))
        found = {name: summary.get(name) for name in expected}
        if code != 1 or found != expected or summary.get("unresolved") or summary.get("kernel_drops"):
            e2e.fail(f"replay with drops {drops}: exit {code}, losses {found}, expected exit 1 and {expected}, "
                     f"{summary.get('unresolved')} unresolved, {summary.get('kernel_drops')} kernel drops")
        for line in replayed.splitlines():
            dropped = re.match(r"replay: dropped datagram (\d+) \((\w+), trigger count (\d+)", line)
            if dropped and not re.search(rf"^lost: .*trigger count {dropped.group(3)}\b", output, re.MULTILINE):
                e2e.fail(f"no loss reported for trigger count {dropped.group(3)} ({line})")

    print("PASS" if e2e.failures == 0 else f"FAIL: {e2e.failures} problems")
    return 1 if e2e.failures else 0


if __name__ == "__main__":
    sys.exit(main())
