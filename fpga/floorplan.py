# ===========================================================================
# floorplan.py : placement regions of the whole design, run before placement
# ===========================================================================
#
# Run by nextpnr-ecp5 with --pre-place, which provides ctx. Each logic cell
# takes the clock domain of the registers it feeds, and the cells of a
# domain with a region are bound to it. A cell that feeds registers of two
# domains stays free. Regions are in tile coordinates, inclusive.

import os

# ---------------------------------------------------------------------------
# Regions
# ---------------------------------------------------------------------------

# clk_sys next to the SDRAM banks on the right side, the pixel clocks next
# to the camera banks on the left side. Each region has a box for logic and
# flip-flops and a box for block RAMs (section Region edges).
REGIONS = {
    "sys":   ((94, 2, 124, 66),  (93, 2, 124, 70),  ("clk_sys",)),
    "pixel": ((2, 26, 30, 64),   (2, 22, 29, 70),   ("sensor_l_pclk", "sensor_r_pclk")),
}

# Block RAMs whose other port runs on one of these clocks follow the region
# of their fast port. The pixel FIFOs stay free between their two regions.
SLOW_PORTS = ("clk_usb", "clk_core", "usb_clkout")

LOGIC = ("TRELLIS_COMB", "TRELLIS_RAMW")
OUTPUTS = ("F", "FCO", "OFX", "WDO0", "WDO1", "WDO2", "WDO3", "WADO0", "WADO1", "WADO2", "WADO3")
PASSES = 6

# ---------------------------------------------------------------------------
# Region edges
# ---------------------------------------------------------------------------

# The annealer of nextpnr 0.11 moves a bound cell that the legaliser left
# outside its region only to sites within one tile of the nearest point of
# the region, and retries without end when none of them is a site of the
# cell's type inside the region. Block RAM sites lie in four rows and in
# pairs of columns, so the block RAM box of a region ends on or beside a
# block RAM row and column. The check stops the run at once rather than let
# a seed hang.
BOXES = {"logic": ("TRELLIS_FF",) + LOGIC, "ram": ("DP16KD",)}

# Sites of each bound type, one entry per site, read once
site_list = {kind: [] for types in BOXES.values() for kind in types}
for bel in ctx.getBels():
    kind = ctx.getBelType(bel)
    if kind in site_list:
        place = ctx.getBelLocation(bel)
        site_list[kind].append((place.x, place.y))
places = {kind: set(found) for kind, found in site_list.items()}

faults = []
for region, (logic_box, ram_box, _) in REGIONS.items():
    for box_name, (x0, y0, x1, y1) in (("logic", logic_box), ("ram", ram_box)):
        for kind in BOXES[box_name]:
            sites = places[kind]
            inside = {(x, y) for x, y in sites if x0 <= x <= x1 and y0 <= y <= y1}
            for x, y in sorted(sites - inside):
                near = (min(max(x, x0), x1), min(max(y, y0), y1))
                if not any((near[0] + dx, near[1] + dy) in inside for dx in (-1, 0, 1) for dy in (-1, 0, 1)):
                    faults.append(f"region {region}: {kind} at x {x}, y {y} has no {kind} site of the "
                                  f"{box_name} box within one tile of x {near[0]}, y {near[1]}")
for line in faults:
    print(f"floorplan: FAIL: {line}")
if faults:
    raise RuntimeError(f"floorplan: {len(faults)} tile positions outside a region cannot reach it")
checked = sum(map(len, places.values()))
print(f"floorplan: every region edge reaches a site of each bound type, {checked} tile positions checked")

# ---------------------------------------------------------------------------
# Clock domains
# ---------------------------------------------------------------------------

def clock_name(net):
    if net is None:
        return None
    return net.name.replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "")


def port_net(cell, port):
    return cell.ports[port].net if port in cell.ports else None


cells = {}
for name, cell in ctx.cells:
    cells[name] = cell
domain = {}

for name, cell in cells.items():
    if cell.type == "TRELLIS_FF":
        domain[name] = {clock_name(port_net(cell, "CLK"))}
    elif cell.type == "TRELLIS_COMB" and port_net(cell, "WCK") is not None:
        domain[name] = {clock_name(port_net(cell, "WCK"))}

# Logic takes the domains of its loads, walked back from the registers
for _ in range(PASSES):
    changed = False
    for name, cell in cells.items():
        if cell.type not in LOGIC or (name in domain and cell.type == "TRELLIS_COMB"
                                       and port_net(cell, "WCK") is not None):
            continue
        seen = set()
        for port in OUTPUTS:
            net = port_net(cell, port)
            if net is None:
                continue
            for user in net.users:
                seen |= domain.get(user.cell.name, set())
        if seen and seen != domain.get(name):
            domain[name] = seen
            changed = True
    if not changed:
        break

# ---------------------------------------------------------------------------
# Binding
# ---------------------------------------------------------------------------

counts = {}
bound = {}
for region, (logic_box, ram_box, clocks) in REGIONS.items():
    ram_region = f"{region}_ram"
    ctx.createRectangularRegion(region, *logic_box)
    ctx.createRectangularRegion(ram_region, *ram_box)
    counts[region] = counts[ram_region] = 0

    for name, cell in cells.items():
        if cell.type in BOXES["logic"]:
            cell_domains = domain.get(name, set())
            if len(cell_domains) == 1 and next(iter(cell_domains)) in clocks:
                ctx.constrainCellToRegion(name, region)
                bound[name] = region
                counts[region] += 1
        elif cell.type == "DP16KD":
            ports = {clock_name(port_net(cell, "CLKA")), clock_name(port_net(cell, "CLKB"))} - {None}
            fast = ports - set(SLOW_PORTS)
            if fast and fast <= set(clocks):
                ctx.constrainCellToRegion(name, ram_region)
                bound[name] = ram_region
                counts[ram_region] += 1

# Logic and flip-flop sites of each region, for the record
sites = {region: {"TRELLIS_COMB": 0, "TRELLIS_FF": 0} for region in REGIONS}
corner = [0, 0]
for kind in ("TRELLIS_COMB", "TRELLIS_FF"):
    for x, y in site_list[kind]:
        corner = [max(corner[0], x), max(corner[1], y)]
        for region, ((x0, y0, x1, y1), _, _) in REGIONS.items():
            if x0 <= x <= x1 and y0 <= y <= y1:
                sites[region][kind] += 1

summary = [f"logic tiles up to x {corner[0]}, y {corner[1]}"]
for region, (logic_box, ram_box, _) in REGIONS.items():
    summary.append(f"{counts[region]} cells bound to region {region} {logic_box}, "
                   f"{sites[region]['TRELLIS_COMB']} logic and {sites[region]['TRELLIS_FF']} flip-flop sites")
    summary.append(f"{counts[region + '_ram']} block RAMs bound to region {region}_ram {ram_box}")
for line in summary:
    print(f"floorplan: {line}")

if os.environ.get("FLOORPLAN_LIST"):
    with open(os.environ["FLOORPLAN_LIST"], "w") as handle:
        for line in summary:
            handle.write(f"# {line}\n")
        for region, (logic_box, ram_box, _) in REGIONS.items():
            handle.write(f"region {region} {' '.join(map(str, logic_box))}\n")
            handle.write(f"region {region}_ram {' '.join(map(str, ram_box))}\n")
        for name in sorted(bound):
            handle.write(f"{bound[name]} {name}\n")
