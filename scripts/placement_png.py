#!/usr/bin/env python3
# ============================================================================
# placement_png.py : placement picture of a routed design
# ============================================================================
"""Usage: placement_png.py ROUTED_JSON OUT_PNG [--scale N]

Colours each placed cell's tile by the top-level instance that owns it and
writes a small PNG with its legend on standard output. Needs no imaging
package: the PNG is written with zlib.
"""

import json
import re
import struct
import sys
import zlib

PALETTE = [
    (230, 25, 75), (60, 180, 75), (255, 200, 25), (0, 130, 200), (245, 130, 48),
    (145, 30, 180), (70, 240, 240), (240, 50, 230), (210, 245, 60), (250, 190, 190),
    (0, 128, 128), (170, 110, 40), (128, 0, 0), (128, 128, 0), (0, 0, 128),
]
BEL = re.compile(r"X(\d+)/Y(\d+)/")


def owner(name):
    name = name.lstrip("\\")
    first = re.split(r"[./]", name, maxsplit=1)[0]
    return re.sub(r"\[\d+\]$", "[*]", first) if "." in name or "/" in name else "top glue"


def write_png(path, width, height, pixels):
    raw = b"".join(b"\0" + bytes(v for px in row for v in px) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    routed, out = sys.argv[1:3]
    scale = int(sys.argv[sys.argv.index("--scale") + 1]) if "--scale" in sys.argv else 5

    modules = json.load(open(routed))["modules"]
    if len(modules) != 1:
        sys.exit(f"placement_png: {len(modules)} modules, expected the one routed top")
    cells = next(iter(modules.values()))["cells"]
    tiles, groups = {}, {}
    for name, cell in cells.items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if not bel:
            continue
        match = BEL.match(bel)
        if not match:
            sys.exit(f"placement_png: unparsed BEL {bel!r}")
        group = "block RAM" if cell["type"] == "DP16KD" else owner(name)
        groups[group] = groups.get(group, 0) + 1
        tiles.setdefault((int(match.group(1)), int(match.group(2))), {}).setdefault(group, 0)
        tiles[(int(match.group(1)), int(match.group(2)))][group] += 1
    if not tiles:
        sys.exit("placement_png: no placed cells")

    order = sorted(groups, key=lambda g: -groups[g])
    colour = {g: PALETTE[i % len(PALETTE)] for i, g in enumerate(order)}
    colour["block RAM"] = (255, 255, 255)
    width = (max(x for x, _ in tiles) + 2) * scale
    height = (max(y for _, y in tiles) + 2) * scale
    pixels = [[(24, 24, 24)] * width for _ in range(height)]
    for (x, y), content in tiles.items():
        group = max(content, key=content.get)
        for dy in range(scale - 1):
            for dx in range(scale - 1):
                pixels[y * scale + dy][x * scale + dx] = colour[group]
    write_png(out, width, height, pixels)

    for group in order:
        r, g, b = colour[group]
        print(f"#{r:02x}{g:02x}{b:02x}  {group:<28} {groups[group]:>7} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
