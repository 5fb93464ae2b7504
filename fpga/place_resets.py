# ===========================================================================
# place_resets.py : reset request registers beside their synchronizers
# ===========================================================================
#
# Run by nextpnr-ecp5 with --pre-route, which provides ctx. The placer does
# not time the net from a reset request register in clk_osc to the reset
# pins of its synchronizer, so it may stretch it across the device. Each
# request register is moved to the free flip-flop site nearest to the first
# stage of its synchronizer before routing, unless its own site is as near.

import os
import re

REQUEST = re.compile(r"(^|\.)u_rst_ctrl\.(g_domain\[\d\]\.request|power_request)$")
REACH = 20

# ---------------------------------------------------------------------------
# Request registers and their synchronizers
# ---------------------------------------------------------------------------

pairs = []
for name, net in ctx.nets:
    if not REQUEST.search(name):
        continue
    driver = net.driver.cell
    loads = [net.users[index] for index in range(len(net.users))]
    users = [load.cell for load in loads if load.cell.type == "TRELLIS_FF" and load.port == "LSR"]
    if driver is None or driver.type != "TRELLIS_FF" or not users or len(users) != len(loads):
        raise RuntimeError(f"place_resets: {name} is not a register driving reset pins only")
    pairs.append((name, driver, users))

if len(pairs) != 9:
    raise RuntimeError(f"place_resets: {len(pairs)} reset request registers found, 9 expected")

flop_sites = {}
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "TRELLIS_FF":
        place = ctx.getBelLocation(bel)
        flop_sites.setdefault((place.x, place.y), []).append(bel)

# ---------------------------------------------------------------------------
# Moves
# ---------------------------------------------------------------------------

def location(cell):
    place = ctx.getBelLocation(cell.bel)
    return place.x, place.y


def try_site(cell, bel):
    old = cell.bel
    ctx.unbindBel(old)
    ctx.bindBel(bel, cell, STRENGTH_STRONG)
    if ctx.isBelLocationValid(bel, False):
        return True
    ctx.unbindBel(bel)
    ctx.bindBel(old, cell, STRENGTH_STRONG)
    return False


def tiles_around(tx, ty):
    for distance in range(REACH + 1):
        for dx in range(-distance, distance + 1):
            for dy in range(-distance, distance + 1):
                if max(abs(dx), abs(dy)) == distance:
                    yield tx + dx, ty + dy


# In a full region the nearest free site can lie farther out than the site
# the placer chose, so no tile at or beyond the register's own distance is
# searched.
def nearest_site(driver, tx, ty):
    before = location(driver)
    distance = max(abs(before[0] - tx), abs(before[1] - ty))
    for tile in tiles_around(tx, ty):
        if max(abs(tile[0] - tx), abs(tile[1] - ty)) >= distance:
            return before
        for bel in flop_sites.get(tile, []):
            if ctx.checkBelAvail(bel) and try_site(driver, bel):
                return tile
    return None


lines = []
for name, driver, users in sorted(pairs, key=lambda pair: pair[0]):
    targets = [location(user) for user in users]
    tx = round(sum(x for x, _ in targets) / len(targets))
    ty = round(sum(y for _, y in targets) / len(targets))
    before = location(driver)
    moved = nearest_site(driver, tx, ty)
    if moved is None:
        raise RuntimeError(f"place_resets: no free flip-flop site within {REACH} tiles of {name} at {tx}, {ty}")
    lines.append(f"{name}: x {before[0]}, y {before[1]} -> x {moved[0]}, y {moved[1]}, "
                 f"synchronizer at x {tx}, y {ty}")

for line in lines:
    print(f"place_resets: {line}")
if os.environ.get("RESET_PLACE_LIST"):
    with open(os.environ["RESET_PLACE_LIST"], "w") as handle:
        handle.write("".join(f"{line}\n" for line in lines))
