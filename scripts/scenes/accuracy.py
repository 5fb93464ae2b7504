#!/usr/bin/env python3
# ===========================================================================
# accuracy.py : score the core model on rendered scenes
# ===========================================================================

import argparse
import concurrent.futures
import glob
import json
import os
import subprocess
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from render import read_pgm  # noqa: E402

TARGET_PERCENT = 90.0

# Reach of the widest window, the 7x7 quarter-level transform, whose 3
# quarter pixels are 12 full pixels
NEAR_PIXELS = 12

REASONS = {1: "no candidate", 2: "out of view", 3: "left-right", 4: "median"}
ERROR_BINS = [(16, 32, "1 to 2"), (32, 64, "2 to 4"), (64, 256, "4 to 16"), (256, None, "over 16")]
PLACES = ["layer border", "image edge", "elsewhere"]

# Each run replaces the block between "<!-- accuracy.py NAME: begin -->" and
# "<!-- accuracy.py NAME: end -->" in the record, NAME given by --block.
MARK = "<!-- accuracy.py {name}: {side} -->"


class ScoreError(Exception):
    pass


# ---------------------------------------------------------------------------
# Scoring
# ---------------------------------------------------------------------------

def load(path, dtype):
    if not os.path.exists(path):
        raise ScoreError(f"missing file {path}")
    try:
        image = read_pgm(path)
    except ValueError as error:
        raise ScoreError(str(error)) from None
    if image.dtype != dtype:
        raise ScoreError(f"{path}: expected {np.dtype(dtype).itemsize * 8}-bit samples")
    return image


def dilate(mask, radius):
    """Square dilation by radius pixels, separable."""
    out = mask.copy()
    for axis in (0, 1):
        grown = out.copy()
        for step in range(1, radius + 1):
            forward = np.zeros_like(out)
            backward = np.zeros_like(out)
            if axis == 0:
                forward[step:] = out[:-step]
                backward[:-step] = out[step:]
            else:
                forward[:, step:] = out[:, :-step]
                backward[:, :-step] = out[:, step:]
            grown |= forward | backward
        out = grown
    return out


def places(layers, truth):
    height, width = layers.shape
    change = np.zeros(layers.shape, dtype=bool)
    change[:, 1:] |= layers[:, 1:] != layers[:, :-1]
    change[:, :-1] |= layers[:, 1:] != layers[:, :-1]
    change[1:] |= layers[1:] != layers[:-1]
    change[:-1] |= layers[1:] != layers[:-1]
    border = dilate(change, NEAR_PIXELS)

    columns = np.arange(width)[None, :]
    rows = np.arange(height)[:, None]
    edge = (columns < NEAR_PIXELS) | (columns >= width - NEAR_PIXELS) | (rows < NEAR_PIXELS) | (
        rows >= height - NEAR_PIXELS)
    edge = edge | (16 * columns - truth.astype(np.int64) < 16 * NEAR_PIXELS)

    place = np.full(layers.shape, 2, dtype=np.int8)
    place[edge] = 1
    place[border] = 0
    return place


def level_seeds(truth, occluded, layers, disp, level):
    """Share of level pixels within one level disparity of truth, over blocks
    that lie on one layer and are not occluded, for all layers and each."""
    size = 1 << level
    height, width = disp.shape

    def blocks(image):
        return image[:height * size, :width * size].reshape(height, size, width, size)

    clean = (blocks(occluded).max(axis=(1, 3)) == 0) & (
        blocks(layers).min(axis=(1, 3)) == blocks(layers).max(axis=(1, 3)))
    expected = blocks(truth.astype(np.float64)).mean(axis=(1, 3)) / (16.0 * size)
    close = np.abs(disp.astype(np.float64) - expected) <= 1.0
    owner = blocks(layers).min(axis=(1, 3))

    def share(mask):
        count = int(mask.sum())
        return (100.0 * int((close & mask).sum()) / count) if count else None

    return share(clean), {int(index): share(clean & (owner == index)) for index in np.unique(owner)}


def score(scene_dir, model_dir, layer_names=None):
    truth = load(os.path.join(scene_dir, "truth.pgm"), np.uint16)
    occluded = load(os.path.join(scene_dir, "occluded.pgm"), np.uint8)
    layers = load(os.path.join(scene_dir, "layers.pgm"), np.uint8)
    words = load(os.path.join(model_dir, "out.pgm"), np.uint16).astype(np.int64)
    if not (truth.shape == occluded.shape == layers.shape == words.shape):
        raise ScoreError(f"sizes differ: truth {truth.shape}, model {words.shape}")
    if not np.isin(occluded, (0, 255)).all():
        raise ScoreError("occluded.pgm holds values other than 0 and 255")

    disparity = words & 0x1FF
    reason = (words >> 12) & 7
    valid = words >> 15
    if np.any(words & 0x0E00):
        raise ScoreError("output words with reserved bits 11:9 set")
    if np.any((valid == 1) != (reason == 0)):
        raise ScoreError("output words whose valid bit disagrees with the reason code")
    if np.any(reason > 4):
        raise ScoreError(f"output words with reserved reason codes {sorted(set(reason[reason > 4].tolist()))}")

    counted = occluded == 0
    error = np.abs(16 * disparity - truth.astype(np.int64))
    hit = counted & (valid == 1) & (error <= 16)
    place = places(layers, truth)

    causes = {}
    for code, name in REASONS.items():
        causes[name] = counted & (reason == code)
    for low, high, name in ERROR_BINS:
        wrong = counted & (valid == 1) & (error > low)
        causes[f"wrong {name}"] = wrong & (error <= high) if high else wrong

    result = {
        "pixels": int(truth.size),
        "occluded": int((~counted).sum()),
        "counted": int(counted.sum()),
        "hits": int(hit.sum()),
        "score": 100.0 * int(hit.sum()) / max(int(counted.sum()), 1),
        "causes": {name: int(mask.sum()) for name, mask in causes.items()},
        "places": {name: int((counted & ~hit & (place == index)).sum()) for index, name in enumerate(PLACES)},
        "place_pixels": {name: int((counted & (place == index)).sum()) for index, name in enumerate(PLACES)},
        "layers": [],
    }
    if sum(result["causes"].values()) != result["counted"] - result["hits"]:
        raise ScoreError("miss causes do not add up to the misses")

    for index in range(int(layers.max()) + 1):
        own = counted & (layers == index)
        if not own.any():
            continue
        seen = truth[layers == index]
        result["layers"].append({
            "index": index,
            "name": layer_names[index] if layer_names and index < len(layer_names) else f"layer{index}",
            "low": float(seen.min()) / 16.0,
            "high": float(seen.max()) / 16.0,
            "counted": int(own.sum()),
            "hits": int((hit & own).sum()),
        })

    for level, key in ((2, "quarter"), (1, "half")):
        path = os.path.join(model_dir, f"disp_left_{level}.pgm")
        if os.path.exists(path):
            overall, per_layer = level_seeds(truth, occluded, layers, load(path, np.uint16), level)
            result[f"{key}_seeds"] = overall
            for layer in result["layers"]:
                layer[f"{key}_seeds"] = per_layer.get(layer["index"])
    return result


# ---------------------------------------------------------------------------
# One scene
# ---------------------------------------------------------------------------

def run_scene(scene_file, work, tool, coarse_disp, size, dump):
    name = os.path.splitext(os.path.basename(scene_file))[0]
    scene_dir = os.path.join(work, name)
    model_dir = os.path.join(scene_dir, "model")
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "render.py")
    try:
        with open(scene_file) as handle:
            spec = json.load(handle)
        layer_names = [layer.get("name", f"layer{i}") for i, layer in enumerate(spec.get("layers", []))]

        command = [sys.executable, script, scene_file, "--out", scene_dir]
        if size:
            command += ["--size", size]
        render = subprocess.run(command, capture_output=True, text=True, timeout=1800)
        if render.returncode != 0:
            raise ScoreError(f"render failed: {render.stderr.strip()}")

        if os.path.exists(os.path.join(model_dir, "out.pgm")):
            os.remove(os.path.join(model_dir, "out.pgm"))
        command = [tool, "--left", os.path.join(scene_dir, "left.pgm"), "--right",
                   os.path.join(scene_dir, "right.pgm"), "--out", model_dir, "--coarse-disp", str(coarse_disp)]
        if dump:
            command.append("--dump")
        model = subprocess.run(command, capture_output=True, text=True, timeout=1800)
        if model.returncode != 0:
            raise ScoreError(f"model exit {model.returncode}: {model.stderr.strip()}")

        result = score(scene_dir, model_dir, layer_names)
    except (OSError, ValueError, subprocess.TimeoutExpired, ScoreError) as error:
        return {"scene": name, "error": str(error)}
    result["scene"] = name
    result["description"] = spec.get("description", "")
    return result


def git_commit():
    try:
        head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True,
                              check=True).stdout.strip()
        status = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True,
                                check=True).stdout
    except (OSError, subprocess.CalledProcessError):
        return "unknown"
    return head + ("-dirty" if status.strip() else "")


# ---------------------------------------------------------------------------
# Record
# ---------------------------------------------------------------------------

def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]

    def line(cells):
        return "| " + " | ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)) + " |"

    rule = "|" + "|".join("-" * (width + 2) for width in widths) + "|"
    return "\n".join([line(header), rule] + [line(row) for row in rows])


def percent(value):
    return "n/a" if value is None else f"{value:.1f}%"


def results_markdown(summary):
    scored = [r for r in summary["scenes"] if "error" not in r]
    failed = [r for r in summary["scenes"] if "error" in r]
    parts = [
        f"Run at commit {summary['commit']} with `{summary['command']}`, "
        f"coarse disparity count {summary['coarse_disp']}, image size {summary['size'] or 'as in the scene file'}.",
    ]

    parts.append("The scores of the scenes are given in the following table.")
    rows = []
    for r in summary["scenes"]:
        if "error" in r:
            rows.append([r["scene"], "-", "-", "-", "not scored", "no"])
            continue
        rows.append([r["scene"], f"{r['counted']:,}", f"{100.0 * r['occluded'] / r['pixels']:.1f}%",
                     f"{r['hits']:,}", f"{r['score']:.2f}%", "yes" if r["score"] >= TARGET_PERCENT else "no"])
    parts.append(table(["Scene", "Counted", "Occluded", "Hits", "Score", "Target met"], rows))

    if failed:
        parts.append("The following scenes could not be scored.")
        parts.append(table(["Scene", "Error"], [[r["scene"], r["error"]] for r in failed]))
    if not scored:
        return "\n\n".join(parts) + "\n"

    parts.append("The misses are counted by cause in the following table. Invalid pixels are listed by "
                 "reason code and wrong valid pixels by the size of the error in disparities.")
    names = list(scored[0]["causes"])
    rows = [[r["scene"], f"{r['counted'] - r['hits']:,}"] + [f"{r['causes'][n]:,}" for n in names] for r in scored]
    parts.append(table(["Scene", "Misses"] + names, rows))

    parts.append(f"The misses are placed in the following table, with a reach of {NEAR_PIXELS} pixels from a "
                 "layer border or an image edge. Each figure is the share of the pixels of that kind that are "
                 "missed.")
    rows = []
    for r in scored:
        cells = [r["scene"]]
        for place in PLACES:
            misses, total = r["places"][place], r["place_pixels"][place]
            cells.append(f"{misses:,} of {total:,} ({100.0 * misses / total:.1f}%)" if total else "0 of 0")
        rows.append(cells)
    parts.append(table(["Scene"] + PLACES, rows))

    parts.append("The scores of the layers and the share of level pixels whose disparity lies within one "
                 "disparity of that level's truth are given in the following table. Layers that each cover "
                 "less than 1% of the image are merged into one row.")
    rows = []
    for r in scored:
        small = [layer for layer in r["layers"] if layer["counted"] < 0.01 * r["pixels"]]
        for layer in r["layers"]:
            if layer in small:
                continue
            rows.append([r["scene"], layer["name"], f"{layer['low']:.1f} to {layer['high']:.1f}",
                         f"{layer['counted']:,}", f"{100.0 * layer['hits'] / layer['counted']:.1f}%",
                         percent(layer.get("quarter_seeds")), percent(layer.get("half_seeds"))])
        if small:
            counted = sum(layer["counted"] for layer in small)
            hits = sum(layer["hits"] for layer in small)
            low = min(layer["low"] for layer in small)
            high = max(layer["high"] for layer in small)
            rows.append([r["scene"], f"{len(small)} smaller layers", f"{low:.1f} to {high:.1f}", f"{counted:,}",
                         f"{100.0 * hits / counted:.1f}%", "", ""])
        rows.append([r["scene"], "all", "", f"{r['counted']:,}", f"{r['score']:.1f}%",
                     percent(r.get("quarter_seeds")), percent(r.get("half_seeds"))])
    parts.append(table(["Scene", "Layer", "Disparity", "Counted", "Score", "Quarter level", "Half level"], rows))
    return "\n\n".join(parts) + "\n"


def update_record(path, name, block):
    begin = MARK.format(name=name, side="begin")
    end = MARK.format(name=name, side="end")
    generated = f"{begin}\n\n{block}\n{end}"
    if not os.path.exists(path):
        with open(path, "w") as handle:
            handle.write("# Scene Accuracy of the Core Model\n\n" + generated + "\n")
        return True

    # Leave a hand-written record alone unless it holds the block.
    with open(path) as handle:
        text = handle.read()
    if text.count(begin) != 1 or text.count(end) != 1 or text.index(begin) > text.index(end):
        print(f"accuracy.py: {path} holds no single block {name!r}, record not changed")
        return False
    head, rest = text.split(begin, 1)
    tail = rest.split(end, 1)[1]
    with open(path, "w") as handle:
        handle.write(head + generated + tail)
    return True


# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

def scene_files(folder):
    return sorted(glob.glob(os.path.join(folder, "*.json")))


def mode_run(args):
    files = scene_files(args.scenes)
    if not files:
        print(f"accuracy.py: no scene files in {args.scenes}")
        return 1
    if not os.access(args.tool, os.X_OK):
        print(f"accuracy.py: model tool not found: {args.tool}")
        return 1
    os.makedirs(args.work, exist_ok=True)

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_scene, f, args.work, args.tool, args.coarse_disp, args.size, not args.no_dump)
                   for f in files]
        results = [future.result() for future in futures]

    summary = {
        "commit": args.source or git_commit(),
        "command": "accuracy.py " + " ".join(sys.argv[1:]),
        "coarse_disp": args.coarse_disp,
        "size": args.size,
        "scene_files": [os.path.basename(f) for f in files],
        "scenes": results,
    }
    with open(os.path.join(args.work, "results.json"), "w") as handle:
        json.dump(summary, handle, indent=1)

    block = results_markdown(summary)
    with open(os.path.join(args.work, "results.md"), "w") as handle:
        handle.write(block)
    recorded = update_record(args.record, args.block, block) if args.record else True

    for r in results:
        if "error" in r:
            print(f"{r['scene']:16s} not scored: {r['error']}")
        else:
            print(f"{r['scene']:16s} {r['score']:6.2f}%  {r['hits']:,} of {r['counted']:,}")
    return 1 if any("error" in r for r in results) or not recorded else 0


def mode_check(args):
    path = os.path.join(args.work, "results.json")
    try:
        with open(path) as handle:
            summary = json.load(handle)
    except (OSError, ValueError) as error:
        print(f"accuracy.py check: cannot read {path}: {error}")
        return 1

    failures = 0
    present = [os.path.basename(f) for f in scene_files(args.scenes)]
    if sorted(present) != sorted(summary.get("scene_files", [])):
        print(f"FAIL  results cover {summary.get('scene_files')}, scene folder holds {present}")
        failures += 1
    # A scene whose truth lies beyond the build's range is scored and listed,
    # and is not held to the target
    reach = 4 * int(summary.get("coarse_disp", 64)) - 1
    held = 0
    for r in summary.get("scenes", []):
        deepest = max((layer["high"] for layer in r.get("layers", [])), default=0.0)
        if "error" in r:
            print(f"FAIL  {r['scene']}: not scored ({r['error']})")
            failures += 1
        elif deepest > reach + 0.5:
            print(f"BEYOND {r['scene']}: {r['score']:.2f}%, truth up to {deepest:.1f} beyond {reach}, not held to the target")
            continue
        elif r["score"] < args.target:
            print(f"FAIL  {r['scene']}: {r['score']:.2f}% below {args.target:.0f}%")
            failures += 1
        else:
            print(f"PASS  {r['scene']}: {r['score']:.2f}%")
        held += 1
    if not held:
        print("FAIL  no scene within the range in the results")
        failures += 1
    print(f"commit {summary.get('commit')}, {failures} failed")
    return 1 if failures else 0


def mode_score(args):
    try:
        result = score(args.scene_dir, args.model_dir)
    except ScoreError as error:
        print(f"accuracy.py score: {error}")
        return 1
    print(json.dumps(result, indent=1))
    return 0


def main():
    parser = argparse.ArgumentParser(description="Score the core model against rendered scenes.")
    modes = parser.add_subparsers(dest="mode", required=True)

    run = modes.add_parser("run", help="render, run the model and score every scene")
    run.add_argument("--scenes", default="tests/cases/scenes")
    run.add_argument("--work", default="build/scenes/accuracy")
    run.add_argument("--tool", default="build/model/hussar_model")
    run.add_argument("--coarse-disp", type=int, default=70)
    run.add_argument("--size", help="WIDTHxHEIGHT passed to render.py")
    run.add_argument("--jobs", type=int, default=3)
    run.add_argument("--record", help="markdown record whose results block is replaced")
    run.add_argument("--block", default="results", help="name of that block")
    run.add_argument("--no-dump", action="store_true", help="skip the per-level disparity figures")
    run.add_argument("--source", help="commit of the sources, taken before any record of the run is written")

    check = modes.add_parser("check", help="fail unless every scene was scored and meets the target")
    check.add_argument("--scenes", default="tests/cases/scenes")
    check.add_argument("--work", default="build/scenes/accuracy")
    check.add_argument("--target", type=float, default=TARGET_PERCENT)

    one = modes.add_parser("score", help="score one rendered scene against one model output folder")
    one.add_argument("scene_dir")
    one.add_argument("model_dir")

    args = parser.parse_args()
    return {"run": mode_run, "check": mode_check, "score": mode_score}[args.mode](args)


if __name__ == "__main__":
    sys.exit(main())
