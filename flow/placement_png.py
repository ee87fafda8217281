#!/usr/bin/env python3
"""Placement picture from a routed netlist"""

import argparse
import json
import re
import struct
import zlib

COLOURS = [
    (230, 25, 75), (60, 180, 75), (255, 225, 25), (0, 130, 200), (245, 130, 48),
    (145, 30, 180), (70, 240, 240), (240, 50, 230), (210, 245, 60), (250, 190, 212),
    (0, 128, 128), (170, 110, 40), (128, 0, 0), (128, 128, 0), (0, 0, 128),
]


def unit_of(cell_name, depth):
    parts = [part for part in re.split(r"[.]", cell_name.replace("\\", "")) if part.startswith("u_")]
    if not parts:
        return "top"
    # split the core into its units, keep every other unit whole
    keep = depth if parts[0] == "u_core" else 1
    return ".".join(parts[:keep])


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(sum((pixels[y][x] for x in range(width)), ())) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("png")
    parser.add_argument("--depth", type=int, default=2)
    parser.add_argument("--scale", type=int, default=4)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        design = json.load(handle)
    top = next(iter(design["modules"].values()))
    placed = []
    for name, cell in top["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if match:
            placed.append((int(match.group(1)), int(match.group(2)), unit_of(name, args.depth)))
    if not placed:
        raise SystemExit("no placed cells found in " + args.netlist)

    # colour the largest units, grey the small ones
    sizes = {}
    for _, _, unit in placed:
        sizes[unit] = sizes.get(unit, 0) + 1
    units = sorted(sizes, key=lambda unit: -sizes[unit])
    colour = {unit: COLOURS[index] if index < len(COLOURS) and sizes[unit] >= 500 else (150, 150, 150)
              for index, unit in enumerate(units)}
    columns = max(x for x, _, _ in placed) + 1
    rows = max(y for _, y, _ in placed) + 1
    scale = args.scale
    pixels = [[(255, 255, 255)] * (columns * scale) for _ in range(rows * scale)]
    for x, y, unit in placed:
        for dy in range(scale - 1):
            for dx in range(scale - 1):
                pixels[y * scale + dy][x * scale + dx] = colour[unit]
    write_png(args.png, columns * scale, rows * scale, pixels)
    for unit in units:
        count = sum(1 for _, _, u in placed if u == unit)
        print(f"{unit}: rgb{colour[unit]} {count} cells")


if __name__ == "__main__":
    main()
