#!/usr/bin/python3
"""Check the cell counts of a Yosys stat report against expected counts."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stat")
    parser.add_argument("--expect", action="append", default=[],
                        help="CELL=COUNT, exact count of a cell type")
    parser.add_argument("--max", action="append", default=[],
                        help="CELL=COUNT, upper bound of a cell type")
    args = parser.parse_args()

    try:
        text = open(args.stat, encoding="utf-8").read()
    except OSError as error:
        sys.exit(f"check_synth: cannot read {args.stat}: {error}")
    counts = {}
    for match in re.finditer(r"^\s+(\d+)\s+([A-Za-z_$][\w$]*)\s*$", text, re.M):
        counts[match.group(2)] = int(match.group(1))
    if "LUT4" not in counts or "TRELLIS_FF" not in counts:
        sys.exit(f"check_synth: {args.stat}: no LUT4 or TRELLIS_FF count found")

    failures = 0
    for rule, exact in [(rule, True) for rule in args.expect] + [(rule, False) for rule in args.max]:
        cell, _, value = rule.partition("=")
        if not value.isdigit():
            sys.exit(f"check_synth: bad rule {rule}")
        have = counts.get(cell, 0)
        good = have == int(value) if exact else have <= int(value)
        word = "==" if exact else "<="
        print(f"check_synth: {cell} {have} ({word} {value}) {'ok' if good else 'FAIL'}")
        failures += not good
    summary = ", ".join(f"{counts.get(cell, 0)} {cell}" for cell in
                        ("LUT4", "PFUMX", "L6MUX21", "CCU2C", "TRELLIS_FF", "DP16KD", "MULT18X18D"))
    print(f"check_synth: {args.stat}: {summary}")
    if failures:
        sys.exit(f"check_synth: {failures} rule(s) failed")


if __name__ == "__main__":
    main()
