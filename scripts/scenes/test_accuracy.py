#!/usr/bin/env python3
# ===========================================================================
# test_accuracy.py : checks of the accuracy scoring
# ===========================================================================

import json
import os
import shutil
import subprocess
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
from accuracy import ScoreError, score, update_record  # noqa: E402
from render import write_pgm  # noqa: E402

ACCURACY = os.path.join(HERE, "accuracy.py")
WIDTH, HEIGHT = 64, 48

failures = 0
checks = 0


def expect(condition, text):
    global failures, checks
    checks += 1
    if not condition:
        failures += 1
        print(f"FAIL  {text}")


def word(disparity, reason):
    return (disparity & 0x1FF) | (reason << 12) | (0x8000 if reason == 0 else 0)


# Layer 0 at disparity 10.5 behind layer 1 at 20 on columns 40 to 63, with the
# eight columns left of layer 1 and the first ten columns occluded.
def scene(folder):
    os.makedirs(folder, exist_ok=True)
    truth = np.full((HEIGHT, WIDTH), 168, dtype=np.uint16)
    truth[:, 40:] = 320
    layers = np.zeros((HEIGHT, WIDTH), dtype=np.uint8)
    layers[:, 40:] = 1
    occluded = np.zeros((HEIGHT, WIDTH), dtype=np.uint8)
    occluded[:, :10] = 255
    occluded[:, 32:40] = 255
    write_pgm(os.path.join(folder, "truth.pgm"), truth)
    write_pgm(os.path.join(folder, "layers.pgm"), layers)
    write_pgm(os.path.join(folder, "occluded.pgm"), occluded)
    return truth


def perfect(truth):
    out = np.zeros(truth.shape, dtype=np.uint16)
    out[:, :40] = word(11, 0)
    out[:, 40:] = word(20, 0)
    return out


def scored(scene_dir, model_dir, out):
    os.makedirs(model_dir, exist_ok=True)
    write_pgm(os.path.join(model_dir, "out.pgm"), out)
    return score(scene_dir, model_dir)


def refused(scene_dir, model_dir, out, text):
    try:
        scored(scene_dir, model_dir, out)
    except ScoreError:
        expect(True, text)
        return
    expect(False, text)


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

def check_scores(scratch):
    scene_dir = os.path.join(scratch, "scene")
    model_dir = os.path.join(scene_dir, "model")
    truth = scene(scene_dir)
    counted = WIDTH * HEIGHT - 18 * HEIGHT

    result = scored(scene_dir, model_dir, perfect(truth))
    expect(result["counted"] == counted and result["hits"] == counted, "perfect output scores every pixel")
    expect(abs(result["score"] - 100.0) < 1e-9, "perfect output scores 100%")

    # Truth 10.5: disparity 10 and 11 are hits, 9 and 12 miss by 1.5
    out = perfect(truth)
    out[20, 26] = word(10, 0)
    out[21, 26] = word(9, 0)
    out[22, 26] = word(12, 0)
    # Truth 20: 19 and 21 are hits at exactly one disparity, 22 misses
    out[23, 50] = word(19, 0)
    out[24, 50] = word(21, 0)
    out[25, 50] = word(22, 0)
    out[26, 50] = word(23, 0)
    out[27, 50] = word(30, 0)
    out[28, 50] = word(60, 0)
    for row, code in enumerate((1, 2, 3, 3, 4)):
        out[30 + row, 24] = word(11, code)
    out[:, 0:10] = word(0, 3)       # occluded, not counted
    out[:, 32:40] = word(99, 0)     # occluded, not counted
    result = scored(scene_dir, model_dir, out)
    causes = result["causes"]
    expect(result["hits"] == counted - 11, f"eleven misses, {counted - result['hits']} found")
    expect(causes["no candidate"] == 1 and causes["out of view"] == 1 and causes["left-right"] == 2
           and causes["median"] == 1, f"invalid misses by reason {causes}")
    expect(causes["wrong 1 to 2"] == 3 and causes["wrong 2 to 4"] == 1 and causes["wrong 4 to 16"] == 1
           and causes["wrong over 16"] == 1, f"wrong misses by size {causes}")

    # Columns 27 to 52 lie within 12 pixels of the layer change at 39/40.
    places = result["places"]
    expect(places["layer border"] == 4 and places["elsewhere"] == 7 and places["image edge"] == 0,
           f"misses by place {places}")

    out = perfect(truth)
    out[:, 0:10] = word(5, 3)
    out[0, 60] = word(1, 3)
    out[0, 12] = word(1, 3)
    result = scored(scene_dir, model_dir, out)
    expect(result["places"]["image edge"] == 2, f"misses at the image edge {result['places']}")

    # Malformed outputs
    out = perfect(truth)
    out[3, 3] |= 0x0200
    refused(scene_dir, model_dir, out, "reserved bits 11:9 are refused")
    out = perfect(truth)
    out[3, 3] = word(11, 3) | 0x8000
    refused(scene_dir, model_dir, out, "valid bit with a reason code is refused")
    out = perfect(truth)
    out[3, 3] = word(11, 5)
    refused(scene_dir, model_dir, out, "reserved reason code is refused")
    refused(scene_dir, model_dir, perfect(truth)[:, :32], "size mismatch is refused")
    refused(scene_dir, model_dir, perfect(truth).astype(np.uint8), "8-bit output is refused")
    os.remove(os.path.join(model_dir, "out.pgm"))
    try:
        score(scene_dir, model_dir)
        expect(False, "missing out.pgm is refused")
    except ScoreError:
        expect(True, "missing out.pgm is refused")


def check_modes(scratch):
    scenes = os.path.join(scratch, "scenes")
    work = os.path.join(scratch, "work")
    os.makedirs(scenes, exist_ok=True)
    os.makedirs(work, exist_ok=True)
    for name in ("one", "two"):
        with open(os.path.join(scenes, name + ".json"), "w") as handle:
            handle.write("{}\n")

    def check(results, text, expected):
        path = os.path.join(work, "results.json")
        if results is None:
            if os.path.exists(path):
                os.remove(path)
        else:
            with open(path, "w") as handle:
                json.dump(results, handle)
        result = subprocess.run([sys.executable, ACCURACY, "check", "--scenes", scenes, "--work", work],
                                capture_output=True, text=True, timeout=60)
        expect(result.returncode == expected, f"check mode: {text} gives exit {result.returncode}")

    files = ["one.json", "two.json"]
    good = [{"scene": "one", "score": 90.0}, {"scene": "two", "score": 99.5}]
    check({"scene_files": files, "scenes": good}, "all scenes at 90% or more", 0)
    check({"scene_files": files, "scenes": [good[0], {"scene": "two", "score": 89.99}]}, "one scene below", 1)
    check({"scene_files": files, "scenes": [good[0], {"scene": "two", "error": "crash"}]}, "unscored scene", 1)
    check({"scene_files": files[:1], "scenes": good[:1]}, "results missing a scene", 1)
    check({"scene_files": files, "scenes": []}, "no scenes", 1)
    check(None, "no results", 1)

    # Run mode with a tool that cannot run
    result = subprocess.run([sys.executable, ACCURACY, "run", "--scenes", scenes, "--work", work, "--tool",
                             os.path.join(scratch, "absent_tool")], capture_output=True, text=True, timeout=60)
    expect(result.returncode == 1, "run mode without the model tool fails")
    result = subprocess.run([sys.executable, ACCURACY, "run", "--scenes", scenes, "--work", work, "--tool",
                             "/bin/false"], capture_output=True, text=True, timeout=120)
    expect(result.returncode == 1, "run mode with unrenderable scenes and a failing tool fails")


def check_record(scratch):
    path = os.path.join(scratch, "record.md")
    text = ("# Record\n\nHand-written text.\n\n<!-- accuracy.py results: begin -->\nold 64\n"
            "<!-- accuracy.py results: end -->\n\nMiddle.\n\n<!-- accuracy.py results-70: begin -->\nold 70\n"
            "<!-- accuracy.py results-70: end -->\n\nTail.\n")
    with open(path, "w") as handle:
        handle.write(text)

    def read():
        with open(path) as handle:
            return handle.read()

    expect(update_record(path, "results-70", "new 70\n"), "record: named block replaced")
    expected = text.replace("\nold 70\n", "\n\nnew 70\n\n")
    expect(read() == expected, "record: only the named block changes")
    expect(update_record(path, "results", "new 64\n"), "record: second block replaced")
    expect("new 64" in read() and "new 70" in read() and "old" not in read() and read().endswith("Tail.\n"),
           "record: both blocks and the hand-written text kept")

    before = read()
    expect(not update_record(path, "results-80", "new 80\n"), "record: missing block is refused")
    expect(read() == before, "record: refused update leaves the file alone")
    with open(path, "a") as handle:
        handle.write("<!-- accuracy.py results: begin -->\n")
    before = read()
    expect(not update_record(path, "results", "twice\n"), "record: repeated marker is refused")
    expect(read() == before, "record: refused update leaves the file alone")

    path = os.path.join(scratch, "fresh.md")
    expect(update_record(path, "results", "first\n") and "first" in read(), "record: a new file is written")


def main():
    if len(sys.argv) != 2:
        print("usage: test_accuracy.py SCRATCH_DIR")
        return 2
    scratch = sys.argv[1]
    shutil.rmtree(scratch, ignore_errors=True)
    os.makedirs(scratch)

    check_scores(scratch)
    check_modes(scratch)
    check_record(scratch)

    print(f"{checks - failures} passed, {failures} failed")
    return 1 if failures or not checks else 0


if __name__ == "__main__":
    sys.exit(main())
