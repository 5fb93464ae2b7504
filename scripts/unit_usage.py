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

def read_regions(path):
    """Region rectangles from the list that the floorplan step writes."""
    regions = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0] == "region":
                regions.append((fields[1], *map(int, fields[2:6])))
    return regions


def draw(cells, unit, path, scale, regions):
    """Placement picture: one square per site in the colour of its main
    unit, the floorplan regions outlined, and a legend in text. Written as
    SVG and converted to PNG by ImageMagick."""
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

    line_height = 18
    device_height = (max_y + 2) * scale
    width = (max_x + 2) * scale
    height = device_height + 10 + line_height * (len(ORDER) + 1)
    svg = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{width}" height="{height}">',
           f'<rect width="{width}" height="{height}" fill="white"/>']
    for (x, y), votes in sorted(sites.items()):
        colour = COLOURS[ORDER.index(votes.most_common(1)[0][0]) % len(COLOURS)]
        svg.append(f'<rect x="{x * scale}" y="{y * scale}" width="{scale}" height="{scale}" '
                   f'fill="rgb{colour}"/>')

    # Floorplan regions, tile coordinates inclusive
    # as four bars each, which every SVG renderer draws alike
    def outline(left, top, right, bottom):
        for x, y, w, h in ((left, top, right - left, 3), (left, bottom - 3, right - left, 3),
                           (left, top, 3, bottom - top), (right - 3, top, 3, bottom - top)):
            svg.append(f'<rect x="{x}" y="{y}" width="{w}" height="{h}" fill="black"/>')

    for name, x0, y0, x1, y1 in regions:
        outline(x0 * scale, y0 * scale, (x1 + 1) * scale, (y1 + 1) * scale)
        svg.append(f'<text x="{x0 * scale + 4}" y="{y0 * scale + 16}" font-family="DejaVu Sans" '
                   f'font-size="15" font-weight="bold">region {name}</text>')

    # Legend in the order of the table
    top = device_height + 10
    for index, name in enumerate(ORDER):
        colour = COLOURS[index % len(COLOURS)]
        row = top + index * line_height
        svg.append(f'<rect x="6" y="{row}" width="24" height="12" fill="rgb{colour}"/>')
        svg.append(f'<text x="36" y="{row + 11}" font-family="DejaVu Sans" font-size="14">{name}</text>')
    if regions:
        row = top + len(ORDER) * line_height
        outline(6, row, 30, row + 12)
        svg.append(f'<text x="36" y="{row + 11}" font-family="DejaVu Sans" font-size="14">'
                   f'floorplan region, named inside</text>')
    svg.append("</svg>")

    svg_path = path.rsplit(".", 1)[0] + ".svg"
    with open(svg_path, "w") as out:
        out.write("\n".join(svg) + "\n")
    result = subprocess.run(["magick", svg_path, "-colors", "32", path], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"unit_usage: magick failed: {result.stderr.strip()}")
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
    parser.add_argument("--floorplan", help="region list written by the floorplan step")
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
    regions = read_regions(args.floorplan) if args.floorplan else []
    if args.png and not draw(cells, unit, args.png, args.scale, regions):
        sys.exit("unit_usage: no placed cell, the netlist is not routed")


if __name__ == "__main__":
    main()
