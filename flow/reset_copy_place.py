# ============================================================================
# reset_copy_place.py : reset copy flops beside their inverter LUTs,
#                       nextpnr pre-route script
# ============================================================================
# Synthesis puts one inverter LUT between an active-low reset copy and the
# LSR inputs it clears. The placer puts that LUT among the loads and leaves
# the copy flop anywhere on the line between its own clear and the LUT, so
# one clock period can hold two routes across half the die. This script
# runs after placement: every flop whose output feeds LUT inputs alone, at
# most MAX_USERS of them, is moved to the nearest free flip-flop site beside
# the one of those LUTs that drives the most LSR inputs, when it drives
# LSR_LOADS or more. The release then takes one short route and the LUT's
# route to the loads, and the flop's own clear takes the long route alone,
# which is a path of its own. A flop whose data comes from another flop (a
# synchronizer stage) stays by that flop. Every flop found is printed with
# what was done, and one left in place is counted in the last line.

import os

# Each line goes to standard output and, where RESET_COPY_PLACE_LOG names a
# file, to that file too
log_path = os.environ.get("RESET_COPY_PLACE_LOG")
log_file = open(log_path, "w") if log_path else None


def report(line):
    print(line)
    if log_file is not None:
        log_file.write(line + "\n")


# A LUT is a reset inverter when it drives at least this many LSR inputs
LSR_LOADS = 8
# Farthest site, in tiles from the LUT, that a flop may be moved to; a flop
# is moved only to a site nearer the LUT than it already is
MAX_RADIUS = 40

# Flip-flop sites and the LUT site paired with each, by tile
sites = {}
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "TRELLIS_FF":
        loc = ctx.getBelLocation(bel)
        sites.setdefault((loc.x, loc.y), []).append((bel, bel.replace(".FF", ".K")))


def location(cell):
    loc = ctx.getBelLocation(cell.bel)
    return loc.x, loc.y


def lsr_loads(cell):
    for port, info in list(cell.ports):
        if port == "F" and info.net is not None:
            return sum(1 for user in list(info.net.users) if user.port == "LSR")
    return 0


def data_from_flop(flop):
    """True for a flop whose data comes straight from another flop: a
    synchronizer or shift stage, which stays beside the stage before it."""
    for port, info in list(flop.ports):
        if port in ("DI", "M") and info.net is not None:
            driver = info.net.driver.cell
            if driver is not None and driver.type == "TRELLIS_FF":
                return True
    return False


# A flop with more users than this is logic, not a reset copy
MAX_USERS = 4


def reset_flop_inputs(cell, loads):
    """Flops whose output feeds LUT inputs alone, at most MAX_USERS of them,
    of which this LUT, with its loads LSR inputs, drives the most."""
    flops = []
    for port, info in list(cell.ports):
        if port not in ("A", "B", "C", "D") or info.net is None:
            continue
        driver = info.net.driver.cell
        if driver is None or driver.type != "TRELLIS_FF" or info.net.driver.port != "Q":
            continue
        users = list(info.net.users)
        if len(users) > MAX_USERS or any(user.cell.type != "TRELLIS_COMB" for user in users):
            continue
        if all(user.cell.name == cell.name or lsr_loads(user.cell) < loads for user in users):
            flops.append(driver)
    return flops


def paired_lut(flop):
    """The LUT that feeds the flop's DI input from the same slice, if it
    feeds nothing else; it moves with the flop, since DI takes only the
    paired LUT's output."""
    for port, info in list(flop.ports):
        if port != "DI" or info.net is None:
            continue
        driver = info.net.driver.cell
        if driver is None or driver.type != "TRELLIS_COMB" or driver.bel is None:
            return None
        if driver.bel != flop.bel.replace(".FF", ".K"):
            return None
        users = list(info.net.users)
        if len(users) != 1:
            raise RuntimeError(f"reset_copy_place: {flop.name} takes DI from {driver.name}, "
                               f"which also drives {len(users) - 1} other inputs")
        return driver
    return None


def move_beside(flop, x0, y0, limit):
    """Bind the flop, and the LUT paired with it, to the nearest free slice
    half around (x0, y0) where both are legal."""
    lut = paired_lut(flop)
    cells = [flop] + ([lut] if lut is not None else [])
    old = [(cell, cell.bel, cell.belStrength) for cell in cells]
    for cell, bel, _ in old:
        ctx.unbindBel(bel)
    for radius in range(limit + 1):
        ring = [(x0 + dx, y0 + dy) for dx in range(-radius, radius + 1) for dy in range(-radius, radius + 1)
                if max(abs(dx), abs(dy)) == radius]
        for key in ring:
            for ff_bel, lut_bel in sites.get(key, []):
                if not ctx.checkBelAvail(ff_bel) or (lut is not None and not ctx.checkBelAvail(lut_bel)):
                    continue
                targets = [ff_bel, lut_bel][:len(cells)]
                for (cell, _, strength), bel in zip(old, targets):
                    ctx.bindBel(bel, cell, strength)
                if all(ctx.isBelLocationValid(bel, False) for bel in targets):
                    return ff_bel, radius
                for bel in targets:
                    ctx.unbindBel(bel)
    for cell, bel, strength in old:
        ctx.bindBel(bel, cell, strength)
    return None, None


moved = 0
left = 0
for name, cell in list(ctx.cells):
    if cell.type != "TRELLIS_COMB" or cell.bel is None:
        continue
    loads = lsr_loads(cell)
    if loads < LSR_LOADS:
        continue
    x0, y0 = location(cell)
    for flop in reset_flop_inputs(cell, loads):
        fx, fy = location(flop)
        if abs(fx - x0) + abs(fy - y0) <= 2:
            report(f"reset_copy_place: {flop.name} at ({fx},{fy}) already beside {name} at ({x0},{y0})")
            continue
        if data_from_flop(flop):
            report(f"reset_copy_place: {flop.name} at ({fx},{fy}) left in place, its data comes from a flop; "
                  f"{name} at ({x0},{y0}), {loads} LSR loads")
            left += 1
            continue
        limit = min(MAX_RADIUS, max(abs(fx - x0), abs(fy - y0)) - 1)
        bel, radius = move_beside(flop, x0, y0, limit)
        if bel is None:
            report(f"reset_copy_place: {flop.name} at ({fx},{fy}) left in place, no free site within "
                  f"{limit} tiles of {name} at ({x0},{y0}), {loads} LSR loads")
            left += 1
            continue
        nx, ny = location(flop)
        report(f"reset_copy_place: {flop.name} ({fx},{fy}) -> ({nx},{ny}) beside {name} "
              f"at ({x0},{y0}), {loads} LSR loads")
        moved += 1

report(f"reset_copy_place: {moved} flops moved, {left} left in place")
if log_file is not None:
    log_file.close()
