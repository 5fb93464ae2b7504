#!/usr/bin/env python3
# ===========================================================================
# unit_usage.py : logic and block RAM by unit, placement picture
# ===========================================================================
"""Counts the packed or routed cells of the whole design by unit of the
estimate table, and draws the placement coloured by unit when the cells
carry their placement."""

import argparse
import collections
import json
import subprocess
import sys
import zlib
import struct

# ---------------------------------------------------------------------------
# Units of the estimate table, by instance path
# ---------------------------------------------------------------------------

# The first matching prefix wins. Each row gives the unit's count in the
# design and its estimate of LUTs and block RAMs.
UNITS = [
    ("u_subsystem.u_bridge",                  "Sensor capture and input bridge",         2, 3200,  8),
    ("u_subsystem.u_sdram",                   "SDRAM controller and arbiter",            1, 2800, 10),
    ("u_subsystem.u_phase_sync",              "SDRAM controller and arbiter",            1, 2800, 10),
    ("u_subsystem.u_core.u_front.u_pyramid",  "Pyramid downscaler, per eye",             2, 3000, 12),
    ("u_subsystem.u_core.u_front.u_full_lines", "Pyramid downscaler, per eye",           2, 3000, 12),
    ("u_subsystem.u_core.u_front.u_quarter_lines", "Pyramid downscaler, per eye",        2, 3000, 12),
    ("u_subsystem.u_core.u_front.u_quarter_buffer", "Pyramid downscaler, per eye",       2, 3000, 12),
    ("u_subsystem.u_core.u_front.u_full_delay", "Pyramid downscaler, per eye",           2, 3000, 12),
    ("u_subsystem.u_core.u_front.u_half_delay", "Pyramid downscaler, per eye",           2, 3000, 12),
    ("u_subsystem.u_core.u_front",            "Rank and census transform, per eye and level", 6, 6600, 30),
    ("u_subsystem.u_core.u_match.u_coarse",   "Coarse full-range matcher, both directions", 1, 9000, 16),
    ("u_subsystem.u_core.u_match.u_half",     "Seeded matcher, half and full resolution", 2, 16000, 24),
    ("u_subsystem.u_core.u_match.u_full",     "Seeded matcher, half and full resolution", 2, 16000, 24),
    ("u_subsystem.u_core.u_match.u_validate", "Left-right check and median filter",      1, 4500, 16),
    ("u_subsystem.u_core",                    "Seeded matcher, half and full resolution", 2, 16000, 24),
    ("u_subsystem.u_net",                     "Output bridge, MAC and framer",           1, 3000,  8),
    ("u_subsystem.u_host",                    "Host port, registers, I2C, trace",        1, 3500,  8),
    ("u_subsystem.u_regs_",                   "Host port, registers, I2C, trace",        1, 3500,  8),
    ("u_subsystem.u_trace",                   "Host port, registers, I2C, trace",        1, 3500,  8),
    ("u_subsystem.u_i2c",                     "Host port, registers, I2C, trace",        1, 3500,  8),
    ("u_subsystem.u_mdio",                    "Host port, registers, I2C, trace",        1, 3500,  8),
    ("u_subsystem.u_read",                    "Host port, registers, I2C, trace",        1, 3500,  8),
    ("u_subsystem",                           "Top level, resets and I/O",               1,    0,  0),
    ("",                                      "Top level, resets and I/O",               1,    0,  0),
]

ORDER = []
for _, name, *_ in UNITS:
    if name not in ORDER:
        ORDER.append(name)

COLOURS = [(230, 25, 75), (60, 180, 75), (255, 225, 25), (0, 130, 200), (245, 130, 48),
           (145, 30, 180), (70, 240, 240), (240, 50, 230), (170, 110, 40), (128, 128, 128)]

LOGIC = ("TRELLIS_COMB", "TRELLIS_RAMW")


def unit_of_path(path):
    for prefix, name, *_ in UNITS:
        if path.startswith(prefix):
            return name
    return ORDER[-1]


def instance_path(cell_name):
    # Yosys names a flattened cell by its instance path and a leaf name, so
    # the path is everything before the last dot outside brackets.
    depth = 0
    cut = -1
    for index, char in enumerate(cell_name):
        if char == "[":
            depth += 1
        elif char == "]":
            depth -= 1
        elif char == "." and depth == 0:
            cut = index
    return cell_name[:cut] if cut > 0 else ""


# ---------------------------------------------------------------------------
# Assignment of cells
# ---------------------------------------------------------------------------

def assign(cells):
    """Unit of every cell. Cells that the placer made (carry feeds, route
    throughs) have no path, and take the unit most common among the cells
    that share a net with them."""
    unit = {}
    orphans = []
    for name, cell in cells.items():
        path = instance_path(name)
        if name.startswith("$nextpnr") or (path == "" and name.startswith("$")):
            orphans.append(name)
        else:
            unit[name] = unit_of_path(path)

    net_cells = collections.defaultdict(list)
    for name, cell in cells.items():
        for bits in cell.get("connections", {}).values():
            for bit in bits:
                if isinstance(bit, int):
                    net_cells[bit].append(name)

    adopted = 0
    for _ in range(4):
        left = []
        for name in orphans:
            votes = collections.Counter()
            for bits in cells[name].get("connections", {}).values():
                for bit in bits:
                    if isinstance(bit, int) and len(net_cells[bit]) < 64:
                        for other in net_cells[bit]:
                            if other in unit:
                                votes[unit[other]] += 1
            if votes:
                unit[name] = votes.most_common(1)[0][0]
                adopted += 1
            else:
                left.append(name)
        orphans = left
    for name in orphans:
        unit[name] = ORDER[-1]
    return unit, adopted, len(orphans)


# ---------------------------------------------------------------------------
# Picture
# ---------------------------------------------------------------------------

def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(c for px in row for c in px) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def draw(cells, unit, path, scale):
    sites = collections.defaultdict(collections.Counter)
    max_x = max_y = 0
    for name, cell in cells.items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        if not bel.startswith("X") or cell["type"] not in LOGIC + ("TRELLIS_FF", "DP16KD"):
            continue
        x_part, y_part, _ = bel.split("/", 2)
        x, y = int(x_part[1:]), int(y_part[1:])
        sites[(x, y)][unit[name]] += 1
        max_x, max_y = max(max_x, x), max(max_y, y)
    if not sites:
        return False

    legend_rows = len(ORDER) * 10 + 10
    width, height = (max_x + 2) * scale, (max_y + 2) * scale + legend_rows
    pixels = [[(255, 255, 255)] * width for _ in range(height)]
    for (x, y), votes in sites.items():
        colour = COLOURS[ORDER.index(votes.most_common(1)[0][0]) % len(COLOURS)]
        for dy in range(scale):
            for dx in range(scale):
                pixels[y * scale + dy][x * scale + dx] = colour

    # Legend as colour bars in the order of the table, one per unit
    top = (max_y + 2) * scale + 5
    for index, name in enumerate(ORDER):
        colour = COLOURS[index % len(COLOURS)]
        for dy in range(7):
            for dx in range(40):
                pixels[top + index * 10 + dy][5 + dx] = colour
    write_png(path, width, height, pixels)
    return True


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="packed or routed JSON written by nextpnr-ecp5 --write")
    parser.add_argument("--table", help="Markdown table to write")
    parser.add_argument("--png", help="placement picture to write, needs a routed netlist")
    parser.add_argument("--scale", type=int, default=6)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        design = json.load(handle)
    modules = design.get("modules", {})
    if len(modules) != 1:
        sys.exit(f"unit_usage: expected one top module, found {len(modules)}")
    cells = next(iter(modules.values()))["cells"]
    if not any(cell["type"] == "TRELLIS_COMB" for cell in cells.values()):
        sys.exit("unit_usage: no TRELLIS_COMB cell, the netlist is not packed")

    unit, adopted, unplaced = assign(cells)
    luts, flops, rams = collections.Counter(), collections.Counter(), collections.Counter()
    for name, cell in cells.items():
        kind = cell["type"]
        if kind == "TRELLIS_COMB":
            luts[unit[name]] += 1
        elif kind == "TRELLIS_FF":
            flops[unit[name]] += 1
        elif kind == "DP16KD":
            rams[unit[name]] += 1

    estimate = {name: (count, lut, ram) for _, name, count, lut, ram in UNITS}
    lines = ["| Unit | Count | LUTs, estimate | LUTs, design | Block RAMs, estimate | Block RAMs, design | Flip-flops |",
             "|---|---|---|---|---|---|---|"]
    for name in ORDER:
        count, lut, ram = estimate[name]
        lines.append(f"| {name} | {count} | {lut:,} | {luts[name]:,} | {ram} | {rams[name]} | {flops[name]:,} |")
    lines.append(f"| Total | | 51,600 | {sum(luts.values()):,} | 132 | {sum(rams.values())} | {sum(flops.values()):,} |")
    table = "\n".join(lines)
    print(table)
    ramw = sum(1 for cell in cells.values() if cell["type"] == "TRELLIS_RAMW")
    print(f"\nLUTs are TRELLIS_COMB cells, as nextpnr counts them ({ramw} TRELLIS_RAMW not included). {adopted} cells made by the packer were given the "
          f"unit of their neighbours and {unplaced} the top level.")
    if args.table:
        with open(args.table, "w") as out:
            out.write(table + "\n")
    if args.png and not draw(cells, unit, args.png, args.scale):
        sys.exit("unit_usage: no placed cell, the netlist is not routed")


if __name__ == "__main__":
    main()
