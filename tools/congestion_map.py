#!/usr/bin/env python3
# Wiring demand of a placed design
import argparse
import json
import re
import sys
from collections import Counter, defaultdict

BEL = re.compile(r"X(\d+)/Y(\d+)/")


def unit_of(cell_name, depth):
    return ".".join(cell_name.replace("\\", "").split(".")[:depth])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("placed_json")
    parser.add_argument("--depth", type=int, default=2)
    parser.add_argument("--block", type=int, default=8)
    parser.add_argument("--max-pins", type=int, default=400)
    args = parser.parse_args()

    design = json.load(open(args.placed_json))
    tops = [m for m in design["modules"].values() if m.get("attributes", {}).get("top")]
    if len(tops) != 1:
        sys.exit("congestion_map: FAIL: no single top module in the netlist")

    # cell positions, net drivers and sinks
    position = {}
    driver = {}
    sinks = defaultdict(list)
    for name, cell in tops[0]["cells"].items():
        match = BEL.search(cell.get("attributes", {}).get("NEXTPNR_BEL", "") or cell.get("attributes", {}).get("BEL", ""))
        if not match:
            continue
        position[name] = (int(match.group(1)), int(match.group(2)))
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            for bit in bits:
                if isinstance(bit, int):
                    if directions.get(port) == "output":
                        driver[bit] = name
                    else:
                        sinks[bit].append(name)
    if not position:
        sys.exit("congestion_map: FAIL: no placed cells, so the netlist is not placed")

    width = max(x for x, _ in position.values()) + 1
    height = max(y for _, y in position.values()) + 1
    demand = [[0.0] * width for _ in range(height)]
    length = Counter()
    skipped = 0

    # spread each net's half perimeter over its bounding box
    for bit, source in driver.items():
        cells = [source] + [name for name in sinks.get(bit, []) if name in position]
        if len(cells) < 2:
            continue
        if len(cells) > args.max_pins:
            skipped += 1
            continue
        xs = [position[name][0] for name in cells]
        ys = [position[name][1] for name in cells]
        net_width = max(xs) - min(xs) + 1
        net_height = max(ys) - min(ys) + 1
        density = (net_width + net_height) / (net_width * net_height)
        for y in range(min(ys), max(ys) + 1):
            row = demand[y]
            for x in range(min(xs), max(xs) + 1):
                row[x] += density
        length[unit_of(source, args.depth)] += net_width + net_height - 2

    mean = sum(map(sum, demand)) / (width * height)
    print(f"congestion_map: {width} x {height} tiles, {len(driver)} nets, {skipped} nets over {args.max_pins} pins left out")
    print(f"demand in blocks of {args.block} x {args.block} tiles, relative to the mean")
    for y in range(0, height, args.block):
        cells = []
        for x in range(0, width, args.block):
            block = [demand[yy][xx] for yy in range(y, min(height, y + args.block)) for xx in range(x, min(width, x + args.block))]
            cells.append(f"{sum(block) / len(block) / mean:4.1f}")
        print(f"Y{y:3d} " + " ".join(cells))
    print("wire length (half perimeters, tiles) by driving unit")
    for unit, total in length.most_common(15):
        print(f"  {unit:32s} {total:9d}")


if __name__ == "__main__":
    main()
