#!/usr/bin/env python3
# ===========================================================================
# render.py : synthetic stereo scenes with true disparity
# ===========================================================================
import argparse
import json
import os
import sys

import numpy as np

FULL_WIDTH = 1280
FULL_HEIGHT = 800

# Standard deviation of one octave of value noise with a uniform lattice in
# [-1, 1) and smoothstep interpolation
OCTAVE_DEVIATION = 0.43

TEXTURE_DEFAULTS = {"seed": 1, "mean": 128.0, "contrast": 40.0, "cells": [1.5, 3, 6, 12, 24, 48], "weights": None}
SCENE_KEYS = {"name", "description", "width", "height", "supersample", "noise", "seed", "layers"}
LAYER_KEYS = {"name", "disparity", "region", "texture"}


class SceneError(Exception):
    pass


# ---------------------------------------------------------------------------
# Hashed value noise
# ---------------------------------------------------------------------------

def mix(h):
    h = h ^ (h >> np.uint64(33))
    h = h * np.uint64(0xFF51AFD7ED558CCD)
    h = h ^ (h >> np.uint64(33))
    h = h * np.uint64(0xC4CEB9FE1A85EC53)
    return h ^ (h >> np.uint64(33))


def seed_word(*values):
    h = np.zeros(1, dtype=np.uint64)
    for value in values:
        word = np.array([value & 0xFFFFFFFFFFFFFFFF], dtype=np.uint64)
        h = mix(h ^ word * np.uint64(0x9E3779B97F4A7C15))
    return h


def uniform(seed, ix, iy):
    """Uniform in [-1, 1) at integer lattice points, from a hash only."""
    h = ix.astype(np.int64).astype(np.uint64) * np.uint64(0x9E3779B97F4A7C15)
    h = h ^ (iy.astype(np.int64).astype(np.uint64) * np.uint64(0xC2B2AE3D27D4EB4F))
    h = mix(h ^ seed)
    return (h >> np.uint64(11)).astype(np.float64) * (2.0 / 2.0**53) - 1.0


def value_noise(seed, u, v):
    iu = np.floor(u)
    iv = np.floor(v)
    fu = u - iu
    fv = v - iv
    su = fu * fu * (3.0 - 2.0 * fu)
    sv = fv * fv * (3.0 - 2.0 * fv)

    # Hash the lattice points of the covered span once, then look them up
    iu = iu.astype(np.int64)
    iv = iv.astype(np.int64)
    u0, v0 = iu.min(), iv.min()
    grid_u, grid_v = np.meshgrid(np.arange(u0, iu.max() + 2), np.arange(v0, iv.max() + 2))
    lattice = uniform(seed, grid_u, grid_v).ravel()
    stride = grid_u.shape[1]
    index = (iv - v0) * stride + (iu - u0)
    top = np.take(lattice, index)
    top += (np.take(lattice, index + 1) - top) * su
    bottom = np.take(lattice, index + stride)
    bottom += (np.take(lattice, index + stride + 1) - bottom) * su
    return top + (bottom - top) * sv


def texture(params, u, v):
    cells = params["cells"]
    weights = params["weights"] or [1.0] * len(cells)
    norm = OCTAVE_DEVIATION * float(np.sqrt(np.sum(np.square(weights))))
    total = np.zeros_like(u)
    for octave, (cell, weight) in enumerate(zip(cells, weights)):
        seed = seed_word(params["seed"], octave)
        total += weight * value_noise(seed, u / cell, v / cell)
    return params["mean"] + params["contrast"] * total / norm


# ---------------------------------------------------------------------------
# Scene
# ---------------------------------------------------------------------------

class Layer:
    def __init__(self, index, spec, scale_x, scale_y):
        unknown = set(spec) - LAYER_KEYS
        if unknown:
            raise SceneError(f"layer {index}: unknown keys {sorted(unknown)}")
        if "disparity" not in spec or "region" not in spec:
            raise SceneError(f"layer {index}: disparity and region are required")
        self.index = index
        self.name = spec.get("name", f"layer{index}")

        # d = a + b x + c y, scaled so that x and y are in output pixels
        plane = spec["disparity"]
        if not (isinstance(plane, list) and len(plane) == 3):
            raise SceneError(f"layer {index}: disparity must be [a, b, c]")
        a, b, c = (float(value) for value in plane)
        if b >= 1.0:
            raise SceneError(f"layer {index}: slope b = {b} must be below 1")
        self.a = a * scale_x
        self.b = b
        self.c = c * scale_x / scale_y

        region = spec["region"]
        shape = region.get("shape")
        self.shape = shape
        if shape == "all":
            pass
        elif shape == "rectangle":
            self.x0, self.x1 = (float(value) * scale_x for value in region["x"])
            self.y0, self.y1 = (float(value) * scale_y for value in region["y"])
        elif shape == "ellipse":
            self.cx = float(region["centre"][0]) * scale_x
            self.cy = float(region["centre"][1]) * scale_y
            self.rx = float(region["radius"][0]) * scale_x
            self.ry = float(region["radius"][1]) * scale_y
        else:
            raise SceneError(f"layer {index}: unknown region shape {shape!r}")

        params = dict(TEXTURE_DEFAULTS)
        extra = set(spec.get("texture", {})) - set(TEXTURE_DEFAULTS)
        if extra:
            raise SceneError(f"layer {index}: unknown texture keys {sorted(extra)}")
        params.update(spec.get("texture", {}))
        if params["weights"] is not None and len(params["weights"]) != len(params["cells"]):
            raise SceneError(f"layer {index}: texture weights and cells differ in length")
        self.texture = params

    def disparity(self, x, y):
        return self.a + self.b * x + self.c * y

    def contains(self, x, y):
        if self.shape == "all":
            return np.ones(np.broadcast(x, y).shape, dtype=bool)
        if self.shape == "rectangle":
            return (x >= self.x0) & (x < self.x1) & (y >= self.y0) & (y < self.y1)
        return np.square((x - self.cx) / self.rx) + np.square((y - self.cy) / self.ry) < 1.0

    def left_of_right(self, xr, y):
        """Left column whose surface point the right image shows at xr."""
        return (xr + self.a + self.c * y) / (1.0 - self.b)

    def shade(self, x, y):
        # Surface coordinates are those of a camera midway between the two.
        return texture(self.texture, x - 0.5 * self.disparity(x, y), y)


class Scene:
    def __init__(self, spec, size=None):
        unknown = set(spec) - SCENE_KEYS
        if unknown:
            raise SceneError(f"unknown scene keys {sorted(unknown)}")
        self.name = spec.get("name", "scene")
        base_width = int(spec.get("width", FULL_WIDTH))
        base_height = int(spec.get("height", FULL_HEIGHT))
        self.width, self.height = size or (base_width, base_height)
        scale_x = self.width / base_width
        scale_y = self.height / base_height
        self.supersample = int(spec.get("supersample", 8))
        if self.supersample < 4:
            raise SceneError("supersample must be 4 or more")
        self.noise = float(spec.get("noise", 0.0))
        self.seed = int(spec.get("seed", 1))
        if not spec.get("layers"):
            raise SceneError("a scene needs at least one layer")
        self.layers = [Layer(i, layer, scale_x, scale_y) for i, layer in enumerate(spec["layers"])]
        if len(self.layers) > 255:
            raise SceneError("at most 255 layers")

    def nearest(self, candidates, shape):
        """Index and disparity of the nearest covering layer, ties to the later one."""
        best = np.full(shape, -1, dtype=np.int32)
        best_disparity = np.full(shape, -np.inf)
        for index, (covered, disparity) in enumerate(candidates):
            take = covered & (disparity >= best_disparity)
            best[take] = index
            best_disparity[take] = disparity[take]
        if np.any(best < 0):
            raise SceneError("some positions are covered by no layer")
        return best, best_disparity

    def visible_left(self, x, y):
        return self.nearest(((layer.contains(x, y), layer.disparity(x, y)) for layer in self.layers), x.shape)

    def visible_right(self, xr, y):
        candidates = []
        for layer in self.layers:
            x = layer.left_of_right(xr, y)
            candidates.append((layer.contains(x, y), layer.disparity(x, y)))
        return self.nearest(candidates, xr.shape)

    # -----------------------------------------------------------------------
    # Images
    # -----------------------------------------------------------------------

    def render_view(self, right, rows):
        count = self.supersample
        offsets = (np.arange(count) + 0.5) / count - 0.5
        columns = (np.arange(self.width)[:, None] + offsets[None, :]).reshape(-1)
        xs, ys = np.meshgrid(columns, rows.astype(np.float64))
        if right:
            owner, _ = self.visible_right(xs, ys)
        else:
            owner, _ = self.visible_left(xs, ys)

        shade = np.zeros(xs.shape)
        for index, layer in enumerate(self.layers):
            mask = owner == index
            if not mask.any():
                continue
            x = xs[mask]
            if right:
                x = layer.left_of_right(x, ys[mask])
            shade[mask] = layer.shade(x, ys[mask])
        return shade.reshape(len(rows), self.width, count).mean(axis=2)

    def sensor_noise(self, eye, rows):
        if self.noise <= 0.0:
            return 0.0
        ix, iy = np.meshgrid(np.arange(self.width), rows)
        first = uniform(seed_word(self.seed, eye, 1), ix, iy) * 0.5 + 0.5
        second = uniform(seed_word(self.seed, eye, 2), ix, iy) * 0.5 + 0.5
        radius = np.sqrt(-2.0 * np.log1p(-first))
        return self.noise * radius * np.cos(2.0 * np.pi * second)

    def render(self, block_rows=64):
        left = np.zeros((self.height, self.width), dtype=np.uint8)
        right = np.zeros((self.height, self.width), dtype=np.uint8)
        truth = np.zeros((self.height, self.width), dtype=np.uint16)
        occluded = np.zeros((self.height, self.width), dtype=np.uint8)
        layers = np.zeros((self.height, self.width), dtype=np.uint8)

        for top in range(0, self.height, block_rows):
            rows = np.arange(top, min(top + block_rows, self.height))
            for eye, image in ((0, left), (1, right)):
                shade = self.render_view(eye == 1, rows) + self.sensor_noise(eye, rows)
                image[rows] = np.clip(np.floor(shade + 0.5), 0, 255).astype(np.uint8)

            # Truth and occlusion at pixel centres
            xs, ys = np.meshgrid(np.arange(self.width, dtype=np.float64), rows.astype(np.float64))
            owner, disparity = self.visible_left(xs, ys)
            if disparity.min() < 0:
                raise SceneError(f"negative disparity {disparity.min():.2f} in rows {rows[0]} to {rows[-1]}")
            truth[rows] = np.clip(np.floor(16.0 * disparity + 0.5), 0, 65535).astype(np.uint16)
            layers[rows] = owner.astype(np.uint8)

            xr = xs - disparity
            hidden = xr < 0
            for index, layer in enumerate(self.layers):
                x = layer.left_of_right(xr, ys)
                nearer = layer.contains(x, ys) & (layer.disparity(x, ys) > disparity) & (owner != index)
                hidden |= nearer
            occluded[rows] = np.where(hidden, 255, 0).astype(np.uint8)

        return {"left": left, "right": right, "truth": truth, "occluded": occluded, "layers": layers}


# ---------------------------------------------------------------------------
# Files
# ---------------------------------------------------------------------------

def write_pgm(path, image):
    maxval = 65535 if image.dtype == np.uint16 else 255
    height, width = image.shape
    data = image.astype(">u2").tobytes() if maxval > 255 else image.tobytes()
    with open(path, "wb") as out:
        out.write(b"P5\n%d %d\n%d\n" % (width, height, maxval) + data)


def read_pgm(path):
    with open(path, "rb") as handle:
        data = handle.read()
    fields = []
    position = 0
    while len(fields) < 4:
        while position < len(data) and data[position:position + 1].isspace():
            position += 1
        start = position
        while position < len(data) and not data[position:position + 1].isspace():
            position += 1
        if start == position:
            raise ValueError(f"{path}: short PGM header")
        fields.append(data[start:position])
    if fields[0] != b"P5":
        raise ValueError(f"{path}: not a binary PGM file")
    width, height, maxval = (int(field) for field in fields[1:])
    dtype = np.dtype(">u2") if maxval > 255 else np.dtype(np.uint8)
    body = data[position + 1:]
    if len(body) != width * height * dtype.itemsize:
        raise ValueError(f"{path}: {len(body)} data bytes for {width}x{height} samples")
    return np.frombuffer(body, dtype=dtype).reshape(height, width).astype(
        np.uint16 if maxval > 255 else np.uint8)


def load_scene(path, size=None):
    with open(path) as handle:
        try:
            spec = json.load(handle)
        except json.JSONDecodeError as error:
            raise SceneError(f"{path}: {error}") from None
    return Scene(spec, size)


def parse_size(text):
    try:
        width, height = (int(value) for value in text.lower().split("x"))
    except ValueError:
        raise argparse.ArgumentTypeError(f"size must be WIDTHxHEIGHT, got {text!r}") from None
    if width < 8 or height < 8:
        raise argparse.ArgumentTypeError(f"size {text} is too small")
    return width, height


def main():
    parser = argparse.ArgumentParser(
        description="Render a stereo pair with its true left-reference disparity (1/16 pixel), "
                    "occlusion mask and visible layer index as PGM files.")
    parser.add_argument("scene", help="scene parameter file (JSON)")
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("--size", type=parse_size,
                        help="WIDTHxHEIGHT; geometry and disparities scale, the texture keeps its scale")
    args = parser.parse_args()

    try:
        scene = load_scene(args.scene, args.size)
        images = scene.render()
    except (OSError, SceneError, KeyError, TypeError, ValueError) as error:
        print(f"render.py: {args.scene}: {error}", file=sys.stderr)
        return 1

    os.makedirs(args.out, exist_ok=True)
    for name, image in images.items():
        write_pgm(os.path.join(args.out, name + ".pgm"), image)
    return 0


if __name__ == "__main__":
    sys.exit(main())
