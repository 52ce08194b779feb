#!/usr/bin/python3
"""Summarize a nextpnr-ecp5 run and fail on a missed clock or missing report."""
import argparse
import re
import sys


def read(path):
    try:
        return open(path, encoding="utf-8", errors="replace").read()
    except OSError as error:
        sys.exit(f"check_ooc: cannot read {path}: {error}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True, help="nextpnr log")
    parser.add_argument("--stat", help="Yosys stat report of the same netlist")
    parser.add_argument("--mhz", type=float, help="target that every clock must meet")
    parser.add_argument("--iologic", type=int, help="exact number of IOLOGIC cells expected")
    args = parser.parse_args()

    log = read(args.log)
    if args.stat:
        counts = {m.group(2): int(m.group(1))
                  for m in re.finditer(r"^\s+(\d+)\s+([A-Za-z_$][\w$]*)\s*$", read(args.stat), re.M)}
        if "LUT4" not in counts:
            sys.exit(f"check_ooc: {args.stat}: no LUT4 count")
        print("check_ooc: " + ", ".join(f"{counts.get(cell, 0)} {cell}" for cell in
              ("LUT4", "TRELLIS_FF", "DP16KD", "MULT18X18D")))

    # Take the last report of each clock, which follows routing
    clocks = {}
    for match in re.finditer(r"Max frequency for clock\s+'([^']+)': ([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)", log):
        clocks[match.group(1)] = (float(match.group(2)), match.group(3), float(match.group(4)))
    if not clocks:
        sys.exit(f"check_ooc: {args.log}: no clock frequency reported")
    failures = 0
    for name, (fmax, verdict, target) in sorted(clocks.items()):
        if args.mhz is not None and abs(target - args.mhz) > 0.01:
            print(f"check_ooc: clock {name} timed at {target} MHz, not {args.mhz} MHz")
            failures += 1
        print(f"check_ooc: clock {name}: {fmax:.2f} MHz, target {target:.2f} MHz, {verdict}")
        failures += verdict != "PASS"

    if args.iologic is not None:
        placed = len(re.findall(r"IOLOGIC component \S+ connected to PIO Bel", log))
        print(f"check_ooc: {placed} registers in I/O cells, {args.iologic} expected")
        failures += placed != args.iologic
    if failures:
        sys.exit(f"check_ooc: {failures} check(s) failed")


if __name__ == "__main__":
    main()
