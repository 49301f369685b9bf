#!/usr/bin/env python3
"""Draw the placement of a routed nextpnr netlist as a PNG, one colour per design unit."""

import argparse
import collections
import json
import re
import struct
import sys
import zlib

import numpy as np

COLUMNS, ROWS = 127, 96
SCALE = 4

# unit colours, in order of assignment; the shell is always grey
PALETTE = [
    (230, 25, 75), (60, 180, 75), (0, 130, 200), (245, 130, 48), (145, 30, 180),
    (70, 240, 240), (240, 50, 230), (210, 245, 60), (250, 190, 190), (0, 128, 128),
    (170, 110, 40), (128, 0, 0), (128, 128, 0), (0, 0, 128),
]
SHELL_COLOUR = (128, 128, 128)
IO_COLOUR = (0, 0, 0)


def unit_of(name, depth):
    """Group a flattened cell name by its first hierarchy levels, dropping array indices."""
    parts = name.split(".")
    if parts[0] == "shell":
        return "shell"
    instances = parts[:-1][:depth]
    if not instances:
        return "top"
    unit = ".".join(instances)
    return re.sub(r"\[\d+\]", "[]", unit)


REGION_COLOURS = {
    "shell_left": (64, 64, 64), "shell_right": (64, 64, 64), "shell_top": (64, 64, 64),
    "part_left": (200, 0, 0), "part_right": (0, 0, 200), "part_center": (0, 150, 0),
    "partition": (0, 0, 0),
}


def draw_outline(image, x0, y0, x1, y1, colour):
    left, top = x0 * SCALE, y0 * SCALE
    right, bottom = (x1 + 1) * SCALE - 1, (y1 + 1) * SCALE - 1
    image[top:bottom + 1, left] = colour
    image[top:bottom + 1, right] = colour
    image[top, left:right + 1] = colour
    image[bottom, left:right + 1] = colour


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].astype(np.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        return (struct.pack(">I", len(data)) + kind + data +
                struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("routed", help="netlist written by nextpnr --write")
    parser.add_argument("png")
    parser.add_argument("--depth", type=int, default=2, help="hierarchy levels that name a unit")
    parser.add_argument("--floorplan", help="flow/floorplan.json, to outline the regions")
    parser.add_argument("--variant", help="variant whose partition regions are outlined")
    args = parser.parse_args(argv)

    with open(args.routed) as handle:
        netlist = json.load(handle)
    top = [m for m in netlist["modules"].values() if m.get("attributes", {}).get("top")]
    if len(top) != 1:
        print("placement_picture: no single top module in the routed netlist", file=sys.stderr)
        return 2

    tiles = collections.defaultdict(collections.Counter)
    units = collections.Counter()
    unplaced = 0
    for name, cell in top[0]["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if not bel:
            unplaced += 1
            continue
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if not match:
            print(f"placement_picture: bel not understood: {bel}", file=sys.stderr)
            return 2
        unit = "io" if cell["type"] in ("TRELLIS_IO", "IOLOGIC", "SIOLOGIC") else unit_of(name, args.depth)
        tiles[(int(match.group(1)), int(match.group(2)))][unit] += 1
        units[unit] += 1
    if unplaced:
        print(f"placement_picture: {unplaced} cells without a bel", file=sys.stderr)
        return 2

    colours = {"shell": SHELL_COLOUR, "io": IO_COLOUR}
    others = [u for u, _ in units.most_common() if u not in colours]
    for index, unit in enumerate(others):
        colours[unit] = PALETTE[index % len(PALETTE)]

    image = np.full((ROWS * SCALE, COLUMNS * SCALE, 3), 255, dtype=np.uint8)
    for (x, y), counter in tiles.items():
        unit, count = counter.most_common(1)[0]
        # fainter colour for a lightly used tile
        weight = min(1.0, 0.35 + 0.08 * sum(counter.values()))
        colour = np.array(colours[unit], dtype=float)
        pixel = (255 - weight * (255 - colour)).astype(np.uint8)
        image[y * SCALE:(y + 1) * SCALE, x * SCALE:(x + 1) * SCALE] = pixel
    if args.floorplan:
        with open(args.floorplan) as handle:
            floorplan = json.load(handle)
        outlines = dict(floorplan["shell"])
        if args.variant:
            if args.variant not in floorplan["variants"]:
                print(f"placement_picture: no variant {args.variant} in {args.floorplan}", file=sys.stderr)
                return 2
            outlines.update(floorplan["variants"][args.variant]["regions"])
        for name, rects in outlines.items():
            colour = REGION_COLOURS.get(name, (0, 0, 0))
            for x0, y0, x1, y1 in rects:
                draw_outline(image, x0, y0, min(x1, COLUMNS - 1), min(y1, ROWS - 1), colour)
    write_png(args.png, image)

    for unit, count in units.most_common():
        print(f"{unit:40s} {count:7d} cells  colour rgb{colours[unit]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
