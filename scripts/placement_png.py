#!/usr/bin/env python3
"""Draw a placement as a small PNG, one colour per unit, from a routed nextpnr JSON
or from the placement that scripts/nextpnr_placement.py writes before routing."""
import argparse
import json
import re
import struct
import sys
import zlib

import numpy as np

PALETTE = [
    (230, 25, 75), (60, 180, 75), (255, 225, 25), (0, 130, 200), (245, 130, 48),
    (145, 30, 180), (70, 240, 240), (240, 50, 230), (210, 245, 60), (250, 190, 212),
    (0, 128, 128), (220, 190, 255), (170, 110, 40), (128, 0, 0), (170, 255, 195),
    (128, 128, 0), (0, 0, 128), (128, 128, 128),
]


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    with open(path, "wb") as f:
        f.write(b"\x89PNG\r\n\x1a\n")
        f.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        f.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        f.write(chunk(b"IEND", b""))


def unit_of(name, depth):
    parts = re.split(r"[.]", name.lstrip("\\"))
    return ".".join(parts[:depth]) if len(parts) > depth else "top"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed")
    parser.add_argument("png")
    parser.add_argument("--scale", type=int, default=4)
    parser.add_argument("--depth", type=int, default=1)
    args = parser.parse_args()

    design = json.load(open(args.routed))
    cells = []
    if "modules" in design:
        module = next(iter(design["modules"].values()))
        for name, cell in module["cells"].items():
            bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
            if not bel:
                continue
            match = re.match(r"X(\d+)/Y(\d+)/", bel)
            if not match:
                sys.exit(f"placement_png: unparsed BEL {bel}")
            cells.append((int(match.group(1)), int(match.group(2)), unit_of(name, args.depth), cell["type"]))
    else:
        for name, (x, y, kind) in design.items():
            cells.append((x, y, unit_of(name, args.depth), kind))
    if not cells:
        sys.exit("placement_png: no placed cells")

    units = sorted({c[2] for c in cells})
    colour = {u: PALETTE[i % len(PALETTE)] for i, u in enumerate(units)}
    width = max(c[0] for c in cells) + 2
    height = max(c[1] for c in cells) + 2
    image = np.full((height * args.scale, width * args.scale, 3), 24, dtype=np.uint8)
    for x, y, unit, _ in cells:
        image[y * args.scale:(y + 1) * args.scale - 1, x * args.scale:(x + 1) * args.scale - 1] = colour[unit]

    legend_rows = 8 * len(units) + 4
    legend = np.full((legend_rows, image.shape[1], 3), 255, dtype=np.uint8)
    for i, unit in enumerate(units):
        legend[4 + 8 * i:10 + 8 * i, 4:20] = colour[unit]
    write_png(args.png, np.concatenate([image, legend]))
    with open(args.png + ".legend.txt", "w") as f:
        for unit in units:
            f.write(f"{colour[unit]} {unit} {sum(1 for c in cells if c[2] == unit)}\n")


if __name__ == "__main__":
    main()
