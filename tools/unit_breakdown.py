#!/usr/bin/env python3
# Resource breakdown of a flattened netlist by instance path
import collections
import json
import re
import sys

TYPES = ["LUT4", "CCU2C", "TRELLIS_DPR16X4", "TRELLIS_FF", "DP16KD", "MULT18X18D"]


def unit(path, depth):
    parts = [re.sub(r"\[\d+\]", "[*]", part) for part in path.lstrip("\\").split(".")]
    return ".".join(parts[:min(depth, len(parts) - 1)]) or "(top)"


def main():
    netlist, depth = sys.argv[1], int(sys.argv[2]) if len(sys.argv) > 2 else 2
    design = json.load(open(netlist))
    top = next(m for m in design["modules"].values() if m.get("attributes", {}).get("top"))
    counts = collections.defaultdict(collections.Counter)
    for name, cell in top["cells"].items():
        if cell["type"] in TYPES:
            path = cell.get("attributes", {}).get("hdlname", name).replace(" ", ".")
            counts[unit(path, depth)][cell["type"]] += 1
    if not counts:
        print("unit_breakdown: no cells found")
        sys.exit(1)

    # LUT sites: a CCU2C takes two, a DPR16X4 takes a whole slice pair and its write slice
    def sites(c):
        return c["LUT4"] + 2 * c["CCU2C"] + 6 * c["TRELLIS_DPR16X4"]

    print(f"| Unit | LUT4 | CCU2C | DPR16X4 | FF | EBR | MULT | LUT sites |")
    print(f"|---|---|---|---|---|---|---|---|")
    total = collections.Counter()
    for name, c in sorted(counts.items(), key=lambda kv: -sites(kv[1])):
        total.update(c)
        print(f"| {name} | {c['LUT4']:,} | {c['CCU2C']:,} | {c['TRELLIS_DPR16X4']:,} | {c['TRELLIS_FF']:,} | "
              f"{c['DP16KD']} | {c['MULT18X18D']} | {sites(c):,} |")
    print(f"| total | {total['LUT4']:,} | {total['CCU2C']:,} | {total['TRELLIS_DPR16X4']:,} | {total['TRELLIS_FF']:,} | "
          f"{total['DP16KD']} | {total['MULT18X18D']} | {sites(total):,} |")


if __name__ == "__main__":
    main()
