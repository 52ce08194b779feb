#!/usr/bin/env python3
# RTL line coverage summary
import argparse
import os
import sys


def main():
    parser = argparse.ArgumentParser(description="Summarize Verilator line coverage from an lcov info file")
    parser.add_argument("info")
    parser.add_argument("--under", default="rtl/", help="count only source files under this folder")
    parser.add_argument("--bar", type=float, default=90.0, help="fail below this percentage")
    args = parser.parse_args()

    # Collect the hit count of every line, per file
    files = {}
    current = None
    try:
        with open(args.info) as info:
            for number, line in enumerate(info, 1):
                line = line.strip()
                if line.startswith("SF:"):
                    current = files.setdefault(os.path.relpath(line[3:]), {})
                elif line.startswith("DA:"):
                    if current is None:
                        sys.exit(f"coverage: {args.info}:{number}: DA before SF")
                    fields = line[3:].split(",")
                    if len(fields) < 2 or not fields[0].isdigit() or not fields[1].isdigit():
                        sys.exit(f"coverage: {args.info}:{number}: cannot parse '{line}'")
                    row = int(fields[0])
                    current[row] = current.get(row, 0) + int(fields[1])
                elif line == "end_of_record":
                    current = None
                elif line and not line.split(":")[0] in ("TN", "FN", "FNDA", "FNF", "FNH", "LF", "LH", "BRDA", "BRF", "BRH"):
                    sys.exit(f"coverage: {args.info}:{number}: unexpected line '{line}'")
    except OSError as error:
        sys.exit(f"coverage: {error}")

    rtl = {name: lines for name, lines in files.items() if name.startswith(args.under)}
    if not rtl:
        sys.exit(f"coverage: FAIL, no lines of files under {args.under} in {args.info}")

    # Per-file and total figures
    total = covered = 0
    print(f"{'file':44} {'lines':>6} {'hit':>6} {'percent':>8}")
    for name in sorted(rtl):
        lines = rtl[name]
        hit = sum(1 for count in lines.values() if count > 0)
        total += len(lines)
        covered += hit
        print(f"{name:44} {len(lines):6} {hit:6} {100.0 * hit / len(lines):7.1f}%")
    percent = 100.0 * covered / total
    print(f"{'total':44} {total:6} {covered:6} {percent:7.1f}%")
    if percent < args.bar:
        print(f"coverage: FAIL, {percent:.1f}% of RTL lines is below the bar of {args.bar:.0f}%")
        return 1
    print(f"coverage: {percent:.1f}% of RTL lines, bar {args.bar:.0f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
