# ============================================================================
# floorplan.py : port slice regions by bank, nextpnr pre-place script
# ============================================================================
import re

# x0, x1, y0, y1 in tiles, and the ports placed there
REGIONS = {
    "ports_left_upper":  (2, 24, 44, 68, (0, 1)),
    "ports_left_lower":  (2, 24, 20, 48, (2, 3)),
    "ports_right_lower": (100, 122, 20, 48, (4, 5)),
    "ports_right_upper": (100, 122, 44, 68, (6, 7)),
}
PAD_TYPES = ("TRELLIS_IO", "IOLOGIC", "SIOLOGIC", "DELAYG", "DCCA", "EHXPLLL")

port_region = {}
for name, (x0, x1, y0, y1, ports) in REGIONS.items():
    ctx.createRectangularRegion(name, x0, y0, x1, y1)
    for port in ports:
        port_region[port] = name

# Carry chains
# A chain is placed as one cluster, so its cells are left to follow the
# logic around them rather than split between a region and the open die.
chained = set()
for name, cell in ctx.cells:
    for port, info in cell.ports:
        if port in ("FCI", "FCO") and info.net is not None:
            chained.add(name)

# Port slices
placed = {}
for name, cell in ctx.cells:
    match = re.match(r"g_port\[(\d)\]\.", name)
    if not match or cell.type in PAD_TYPES or name in chained:
        continue
    region = port_region[int(match.group(1))]
    ctx.constrainCellToRegion(name, region)
    placed[region] = placed.get(region, 0) + 1

for region in sorted(placed):
    print(f"floorplan: {placed[region]} cells in {region}")
