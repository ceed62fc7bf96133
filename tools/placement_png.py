#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# placement_png.py : small picture of a placed nextpnr design
# ----------------------------------------------------------------------------
import argparse
import json
import re
import struct
import sys
import zlib

import numpy as np

BEL = re.compile(r"X(\d+)/Y(\d+)/(\w+)")
COLOURS = {
    "SLICE": (70, 130, 220),
    "DP16KD": (230, 160, 30),
    "MULT18": (220, 50, 50),
    "ALU54": (220, 50, 50),
    "IO": (40, 170, 80),
    "PLL": (160, 60, 200),
}


def colour_of(bel_type):
    for key, rgb in COLOURS.items():
        if key in bel_type:
            return rgb
    return (120, 120, 120)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="JSON written by nextpnr --write")
    parser.add_argument("png")
    parser.add_argument("--scale", type=int, default=4)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    modules = design.get("modules", {})
    if not modules:
        print("placement_png: no modules in design", file=sys.stderr)
        return 2
    cells = next(iter(modules.values())).get("cells", {})

    points = []
    for cell in cells.values():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        match = BEL.match(bel)
        if match:
            points.append((int(match.group(1)), int(match.group(2)), match.group(3)))
    if not points:
        print("placement_png: no placed cells (NEXTPNR_BEL) found", file=sys.stderr)
        return 2

    width = max(p[0] for p in points) + 2
    height = max(p[1] for p in points) + 2
    counts = {}
    for x, y, bel_type in points:
        counts.setdefault((x, y), []).append(bel_type)
    image = np.full((height * args.scale, width * args.scale, 3), 250, dtype=np.uint8)
    for (x, y), types in counts.items():
        bel_type = max(types, key=lambda t: 0 if "SLICE" in t else 1)
        shade = min(1.0, 0.35 + 0.1 * len(types))
        rgb = tuple(int(255 - (255 - c) * shade) for c in colour_of(bel_type))
        image[y * args.scale:(y + 1) * args.scale - 1, x * args.scale:(x + 1) * args.scale - 1] = rgb

    rows = b"".join(b"\x00" + row.tobytes() for row in image)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", image.shape[1], image.shape[0], 8, 2, 0, 0, 0)
    with open(args.png, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                     + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))
    print("placement_png: {} cells drawn".format(len(points)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
