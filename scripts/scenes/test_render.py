#!/usr/bin/env python3
# ===========================================================================
# test_render.py : checks of the scene renderer
# ===========================================================================

import concurrent.futures
import glob
import json
import os
import shutil
import subprocess
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
from render import Scene, SceneError, load_scene, read_pgm  # noqa: E402

RENDER = os.path.join(HERE, "render.py")
OUTPUTS = {"left": np.uint8, "right": np.uint8, "truth": np.uint16, "occluded": np.uint8, "layers": np.uint8}

failures = 0
checks = 0


def expect(condition, text):
    global failures, checks
    checks += 1
    if not condition:
        failures += 1
        print(f"FAIL  {text}")


def plain_scene(layers, width, height, noise=0.0):
    return {"name": "check", "width": width, "height": height, "supersample": 8, "noise": noise, "seed": 5,
            "layers": layers}


def render_file(scene_file, out, size=None):
    command = [sys.executable, RENDER, scene_file, "--out", out]
    if size:
        command += ["--size", size]
    return subprocess.run(command, capture_output=True, text=True, timeout=600)


# Renderer processes, two at a time, while the caller goes on
def start_renders(pool, jobs):
    return [pool.submit(render_file, *job) for job in jobs]


def mean_step(image):
    return float(np.abs(np.diff(image.astype(np.int64), axis=1)).mean())


def downscale(image):
    a = image.astype(np.int64)
    return (a[0::2, 0::2] + a[0::2, 1::2] + a[1::2, 0::2] + a[1::2, 1::2] + 2) >> 2


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

# Each scene is rendered once by the command and once in this process, and
# the two must agree to the byte.
def check_scene_files(scratch):
    files = sorted(glob.glob(os.path.join(sys.argv[1], "*.json")))
    expect(len(files) >= 6, f"at least six scene files, found {len(files)}")
    names = [os.path.splitext(os.path.basename(scene_file))[0] for scene_file in files]
    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        futures = start_renders(pool, [(scene_file, os.path.join(scratch, name), "160x96")
                                       for scene_file, name in zip(files, names)])
        renders = [load_scene(scene_file, (160, 96)).render() for scene_file in files]
        results = [future.result() for future in futures]

    for scene_file, name, result, again in zip(files, names, results, renders):
        with open(scene_file) as handle:
            spec = json.load(handle)
        expect((spec.get("width"), spec.get("height")) == (1280, 800), f"{name}: full size is 1280x800")
        expect(result.returncode == 0, f"{name}: renders at 160x96 ({result.stderr.strip()})")
        if result.returncode != 0:
            continue

        images = {}
        for key, dtype in OUTPUTS.items():
            images[key] = read_pgm(os.path.join(scratch, name, key + ".pgm"))
            expect(images[key].shape == (96, 160) and images[key].dtype == dtype,
                   f"{name}: {key}.pgm is 160x96 with {np.dtype(dtype).itemsize * 8}-bit samples")
            expect(np.array_equal(images[key], again[key]), f"{name}: {key}.pgm is the same on a second render")

        expect(set(np.unique(images["occluded"]).tolist()) <= {0, 255}, f"{name}: occluded.pgm holds 0 or 255")
        expect(int(images["layers"].max()) < len(spec["layers"]), f"{name}: layer indices in range")
        expect((images["occluded"] == 0).mean() > 0.5, f"{name}: most pixels are not occluded")

        # Texture detail at full, half and quarter level
        level = images["left"]
        for index in range(3):
            expect(mean_step(level) > 8.0, f"{name}: level {index} mean step {mean_step(level):.1f} above 8")
            level = downscale(level)


def check_translation():
    scene = Scene(plain_scene([{"disparity": [6, 0, 0], "region": {"shape": "all"}}], 160, 32))
    images = scene.render()
    left = images["left"].astype(np.int64)
    right = images["right"].astype(np.int64)
    difference = np.abs(left[:, 6:] - right[:, :-6])
    expect(difference.max() <= 1 and (difference == 0).mean() > 0.99,
           f"integer shift: right(x - 6) equals left(x), max difference {difference.max()}")
    expect(np.all(images["truth"] == 96), "integer shift: truth is 6 x 16 everywhere")
    expected = np.zeros((32, 160), dtype=bool)
    expected[:, :6] = True
    expect(np.array_equal(images["occluded"] == 255, expected), "integer shift: occluded exactly where x < 6")


def check_occlusion():
    layers = [
        {"disparity": [2, 0, 0], "region": {"shape": "all"}},
        {"disparity": [10, 0, 0], "region": {"shape": "rectangle", "x": [40, 80], "y": [0, 16]}},
    ]
    images = Scene(plain_scene(layers, 128, 16)).render()
    columns = np.flatnonzero(images["occluded"][5] == 255).tolist()
    expect(columns == [0, 1] + list(range(32, 40)), f"two layers: occluded columns {columns}")
    expect(np.array_equal(np.flatnonzero(images["layers"][5] == 1), np.arange(40, 80)),
           "two layers: nearer layer seen on columns 40 to 79")
    expect(np.all(images["truth"][:, 40:80] == 160) and np.all(images["truth"][:, :40] == 32),
           "two layers: truth 160 on the nearer layer and 32 behind")
    # Pixels at the edges of the nearer layer mix both layers, in each image differently.
    near = np.abs(images["right"][:, 31:70].astype(np.int64) - images["left"][:, 41:80].astype(np.int64))
    expect(near.max() <= 1, "two layers: right image shows the nearer layer at columns 31 to 69")
    far = np.abs(images["right"][:, 80:126].astype(np.int64) - images["left"][:, 82:128].astype(np.int64))
    expect(far.max() <= 1, "two layers: right image shows the far layer at columns 80 to 125")


def check_slant():
    scene = Scene(plain_scene([{"disparity": [4, 0.05, 0.1], "region": {"shape": "all"}}], 96, 16))
    images = scene.render()
    x = np.arange(96)[None, :]
    y = np.arange(16)[:, None]
    expected = np.floor(16 * (4 + 0.05 * x + 0.1 * y) + 0.5)
    expect(np.array_equal(images["truth"], expected.astype(np.uint16)), "slanted plane: truth follows the plane")
    hidden = (x - (4 + 0.05 * x + 0.1 * y)) < 0
    expect(np.array_equal(images["occluded"] == 255, hidden), "slanted plane: occluded where x - d < 0")

    # A smooth texture lets the right image be interpolated at x - d.
    smooth = {"seed": 3, "cells": [6, 12]}
    steep = Scene(plain_scene([{"disparity": [2, 0.3, 0], "region": {"shape": "all"}, "texture": smooth}], 128, 8))
    images = steep.render()
    left = images["left"].astype(np.float64)[:, 20:]
    match = np.arange(20, 128) - (2 + 0.3 * np.arange(20, 128))
    right = np.array([np.interp(match, np.arange(128), row) for row in images["right"].astype(np.float64)])
    difference = float(np.abs(left - right).mean())
    expect(difference < 1.5, f"steep plane: right image at x - d matches the left image ({difference:.2f})")


def check_noise():
    quiet = Scene(plain_scene([{"disparity": [3, 0, 0], "region": {"shape": "all"}}], 256, 64)).render()
    noisy = Scene(plain_scene([{"disparity": [3, 0, 0], "region": {"shape": "all"}}], 256, 64, 2.0)).render()
    left = noisy["left"].astype(np.float64) - quiet["left"]
    right = noisy["right"].astype(np.float64) - quiet["right"]
    deviation = float(left.std())
    expect(1.7 < deviation < 2.3, f"noise deviation {deviation:.2f} for 2.0")
    correlation = float(np.corrcoef(left.ravel(), right.ravel())[0, 1])
    expect(abs(correlation) < 0.1, f"noise of the two eyes is independent (correlation {correlation:.2f})")


# Geometry and disparities scale with the output width, here 1/8.
def check_size(scratch):
    scene_file = os.path.join(sys.argv[1], "layers.json")
    truth_file = os.path.join(scratch, "layers", "truth.pgm")
    if not os.path.exists(scene_file) or not os.path.exists(truth_file):
        expect(False, "layers.json and its render at 160x96 present for the size check")
        return
    with open(scene_file) as handle:
        top = max(layer["disparity"][0] for layer in json.load(handle)["layers"])
    truth = read_pgm(truth_file)
    expect(int(truth.max()) == int(round(16 * top / 8)), f"160x96 scales the disparities by 1/8 "
           f"(largest {truth.max() / 16})")


def check_bad_inputs(scratch):
    good = {"disparity": [3, 0, 0], "region": {"shape": "all"}}
    cases = {
        "unknown key": plain_scene([good], 32, 16) | {"colour": 1},
        "slope of 1": plain_scene([{"disparity": [3, 1.0, 0], "region": {"shape": "all"}}], 32, 16),
        "negative disparity": plain_scene([{"disparity": [-1, 0, 0], "region": {"shape": "all"}}], 32, 16),
        "no layer covers": plain_scene([{"disparity": [3, 0, 0],
                                         "region": {"shape": "rectangle", "x": [0, 8], "y": [0, 8]}}], 32, 16),
        "no layers": plain_scene([], 32, 16),
        "bad shape": plain_scene([{"disparity": [3, 0, 0], "region": {"shape": "star"}}], 32, 16),
        "supersample 2": plain_scene([good], 32, 16) | {"supersample": 2},
    }
    for name, spec in cases.items():
        try:
            Scene(spec).render()
            expect(False, f"bad scene ({name}) is refused")
        except SceneError:
            expect(True, f"bad scene ({name}) is refused")

    # The command reports a refused scene with exit code 1.
    with open(os.path.join(scratch, "bad.json"), "w") as handle:
        json.dump(cases["slope of 1"], handle)
    with open(os.path.join(scratch, "broken.json"), "w") as handle:
        handle.write("{ not json")
    jobs = [(os.path.join(scratch, name), os.path.join(scratch, "bad"), None)
            for name in ("bad.json", "broken.json", "absent.json")]
    jobs.append((os.path.join(scratch, "bad.json"), os.path.join(scratch, "bad"), "16by8"))
    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        results = [future.result() for future in start_renders(pool, jobs)]
    for (path, _, _), result in zip(jobs[:3], results):
        expect(result.returncode == 1 and "render.py" in result.stderr,
               f"scene {os.path.basename(path)} is refused by the command")
    expect(results[3].returncode != 0, "malformed --size is refused")


def main():
    if len(sys.argv) != 3:
        print("usage: test_render.py SCENE_DIR SCRATCH_DIR")
        return 2
    scratch = sys.argv[2]
    shutil.rmtree(scratch, ignore_errors=True)
    os.makedirs(scratch)

    check_scene_files(scratch)
    check_translation()
    check_occlusion()
    check_slant()
    check_noise()
    check_size(scratch)
    check_bad_inputs(scratch)

    print(f"{checks - failures} passed, {failures} failed")
    return 1 if failures or not checks else 0


if __name__ == "__main__":
    sys.exit(main())
