#!/usr/bin/env python3
# Placement picture from a routed nextpnr JSON
import argparse
import json
import re
import struct
import sys
import zlib
from collections import Counter, defaultdict

BEL = re.compile(r"X(\d+)/Y(\d+)/")
PALETTE = [(230, 25, 75), (60, 180, 75), (255, 225, 25), (0, 130, 200), (245, 130, 48),
           (145, 30, 180), (70, 240, 240), (240, 50, 230), (210, 245, 60), (250, 190, 212),
           (0, 128, 128), (170, 110, 40), (128, 0, 0), (170, 255, 195), (128, 128, 0)]


def unit_of(cell_name, depth):
    parts = cell_name.replace("\\", "").split(".")
    return ".".join(parts[:depth]) if len(parts) > depth else "(top)"


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(c for pixel in row for c in pixel) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed_json")
    parser.add_argument("png")
    parser.add_argument("--depth", type=int, default=1)
    parser.add_argument("--scale", type=int, default=4)
    args = parser.parse_args()

    design = json.load(open(args.routed_json))
    module = next(iter(design["modules"].values()))
    sites = defaultdict(Counter)
    for name, cell in module["cells"].items():
        match = BEL.match(cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
        if match:
            sites[(int(match.group(1)), int(match.group(2)))][unit_of(name, args.depth)] += 1
    if not sites:
        print("placement_png: no placed cells in the JSON")
        sys.exit(1)

    # colour each site by its most common unit
    totals = Counter()
    for counts in sites.values():
        totals.update(counts)
    colours = {unit: PALETTE[i % len(PALETTE)] for i, (unit, _) in enumerate(totals.most_common())}
    columns = max(x for x, _ in sites) + 1
    rows = max(y for _, y in sites) + 1
    scale = args.scale
    pixels = [[(24, 24, 24)] * (columns * scale) for _ in range(rows * scale)]
    for (x, y), counts in sites.items():
        colour = colours[counts.most_common(1)[0][0]]
        for dy in range(scale - 1):
            for dx in range(scale - 1):
                pixels[y * scale + dy][x * scale + dx] = colour
    write_png(args.png, columns * scale, rows * scale, pixels)

    print(f"placement_png: {len(sites)} sites, {len(totals)} units -> {args.png}")
    for unit, count in totals.most_common(len(PALETTE)):
        print(f"  {colours[unit]}  {unit}: {count} cells")


if __name__ == "__main__":
    main()
