#!/usr/bin/env python3
# Scene and cascade load table
import argparse
import csv
import math
import re
import subprocess
import sys
import tempfile
from pathlib import Path

LINE = re.compile(r"^frame (\d+) flags 0x([0-9a-f]{4}) records (\d+) raw (\d+) early (\d+) late (\d+)$")

# Reference-scene figures each cascade was tuned for: average, tolerance, late per window
TUNED = {
    "avg3": (3.0, 0.05, None),
    "avg5": (5.0, 0.05, None),
    "avg8": (8.0, 0.05, None),
    "late": (4.97, 0.1, 2.8),
    "full": (5.0, 0.05, None),
}
REFERENCE = "uniform_1280x720"


def windows(width, height):
    total = 0
    for _ in range(9):
        if width >= 24 and height >= 24:
            total += (width - 23) * (height - 23)
        width = math.isqrt(width * width // 2)
        height = math.isqrt(height * height // 2)
    return total


def frame_size(path):
    with open(path, "rb") as f:
        head = f.read(256)
    fields = []
    for line in head.split(b"\n"):
        fields += line.split(b"#")[0].split()
        if len(fields) >= 3:
            break
    if fields[0] != b"P5":
        raise ValueError(f"{path}: not a binary PGM")
    return int(fields[1]), int(fields[2])


def run(kbmodel, cascade, frame, profile):
    command = [kbmodel, "--no-payload", "--cascade", str(cascade), "--load-profile", profile, str(frame)]
    output = subprocess.run(command, capture_output=True, text=True, timeout=300)
    if output.returncode != 0:
        raise RuntimeError(f"{' '.join(command)}: exit {output.returncode}: {output.stderr.strip()}")
    lines = output.stdout.splitlines()
    match = LINE.match(lines[0]) if len(lines) == 1 else None
    if not match:
        raise RuntimeError(f"{' '.join(command)}: unexpected output {lines[:2]}")
    flags, records, raw, early, late = (int(match.group(i), 16 if i == 2 else 10) for i in range(2, 7))

    late_windows = 0
    peak = 0.0
    with open(profile) as f:
        for row in csv.DictReader(f):
            late_windows += int(row["late_windows"])
            if row["scale"] == "0":
                peak = max(peak, int(row["late_evaluations"]) / int(row["windows"]))
    return dict(flags=flags, records=records, raw=raw, early=early, late=late,
                late_windows=late_windows, peak=peak)


def main():
    parser = argparse.ArgumentParser(description="Run every cascade on every scene and tabulate the load")
    parser.add_argument("--kbmodel", required=True)
    parser.add_argument("--cascade", action="append", required=True)
    parser.add_argument("--frame", action="append", required=True)
    parser.add_argument("--check", action="store_true", help="fail unless targets are found and averages hold")
    parser.add_argument("--table", help="also write the table to this file")
    arguments = parser.parse_args()

    rows = []
    failures = []
    with tempfile.TemporaryDirectory() as scratch:
        profile = str(Path(scratch) / "profile.csv")
        for cascade in map(Path, arguments.cascade):
            for frame in map(Path, arguments.frame):
                count = windows(*frame_size(frame))
                result = run(arguments.kbmodel, cascade, frame, profile)
                result.update(cascade=cascade.stem, scene=frame.stem, windows=count,
                              average=(result["early"] + result["late"]) / count)
                rows.append(result)
                print(f"model_scenes: {cascade.stem} on {frame.stem}: flags 0x{result['flags']:04x}, "
                      f"average {result['average']:.3f}, late {result['late'] / count:.3f}, "
                      f"raw {result['raw']}, groups {result['records']}", flush=True)

                # check detections and tuning
                name = f"{cascade.stem} on {frame.stem}"
                if result["flags"] != 0:
                    failures.append(f"{name}: withheld, flags 0x{result['flags']:04x}")
                if result["raw"] < 3 or result["records"] < 2:
                    failures.append(f"{name}: only {result['raw']} raw detections in {result['records']} groups")
                tuned = TUNED.get(cascade.stem)
                if tuned is None:
                    failures.append(f"{name}: no tuning figures for this cascade")
                elif frame.stem == REFERENCE:
                    average, tolerance, late = tuned
                    if abs(result["average"] - average) > tolerance:
                        failures.append(f"{name}: average {result['average']:.3f}, tuned for {average}")
                    if late is not None and abs(result["late"] / count - late) > tolerance:
                        failures.append(f"{name}: late {result['late'] / count:.3f} per window, tuned for {late}")

    # print the table in reStructuredText
    header = ["Cascade", "Scene", "Average", "Early", "Late", "Reach stage 8", "Peak row late",
              "Raw", "Groups"]
    table = [".. list-table::", "   :header-rows: 1", "", "   * - " + "\n     - ".join(header)]
    for r in rows:
        cells = [r["cascade"], r["scene"], f"{r['average']:.3f}", f"{r['early'] / r['windows']:.3f}",
                 f"{r['late'] / r['windows']:.3f}", f"{100.0 * r['late_windows'] / r['windows']:.2f} %",
                 f"{r['peak']:.2f}", str(r["raw"]), str(r["records"])]
        table.append("   * - " + "\n     - ".join(cells))
    text = "\n".join(table) + "\n"
    print()
    print(text)
    if arguments.table:
        Path(arguments.table).write_text(text)

    if arguments.check:
        for failure in failures:
            print(f"model_scenes: FAIL {failure}")
        print(f"model_scenes: {len(rows) - len({f.split(':')[0] for f in failures})} passed, "
              f"{len({f.split(':')[0] for f in failures})} failed")
        return 1 if failures else 0
    return 0


if __name__ == "__main__":
    sys.exit(main())
