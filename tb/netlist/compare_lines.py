#!/usr/bin/env python3
# Pass and fail lines of a netlist run against the RTL's
import difflib
import re
import sys
from pathlib import Path

RESULT = re.compile(r"^(PASS|FAIL|[0-9]+ passed)")
POWER_UP = re.compile(r"^(PASS|FAIL) (irq_n|sensor_reset_n) from power-up to the first ID read: (.*)$")
HIGH = re.compile(r"^high at all [0-9]+ samples from ([0-9.]+) to ([0-9.]+) us$")
LOW = re.compile(r"^(irq_n|sensor_reset_n) low at [0-9]+ of [0-9]+ samples, from ([0-9.]+) to ([0-9.]+) us"
                 r"( \([^()]*\))?$")


# Reduce a power-up line to the pin's level over time. The sample count is
# left out because it counts the simulator's time slots, which differ between
# the RTL and the netlist with the same pin levels.
def power_up_level(verdict, pin, text):
    match = HIGH.match(text)
    if match:
        return f"{verdict} {pin} from power-up to the first ID read: high from {match[1]} to {match[2]} us"
    match = LOW.match(text)
    if match and match[1] == pin:
        return f"{verdict} {pin} from power-up to the first ID read: low from {match[2]} to {match[3]} us"
    return None


def result_lines(path):
    lines = []
    for number, line in enumerate(Path(path).read_text(errors="replace").splitlines(), 1):
        if not RESULT.match(line):
            continue
        match = POWER_UP.match(line)
        if match:
            level = power_up_level(match[1], match[2], match[3])
            if level is None:
                print(f"compare_lines: FAIL, {path}:{number}: power-up line not understood: {line}")
                sys.exit(2)
            line = level
        lines.append(line)
    return lines


def main():
    if len(sys.argv) != 3:
        print("usage: compare_lines.py RTL_LOG NETLIST_LOG")
        sys.exit(2)
    reference = result_lines(sys.argv[1])
    netlist = result_lines(sys.argv[2])
    if not reference or not netlist:
        print("compare_lines: FAIL, a log has no pass and fail lines")
        sys.exit(1)

    # show every line that differs, RTL first
    differ = 0
    for line in difflib.unified_diff(reference, netlist, "RTL", "netlist", n=0, lineterm=""):
        if line.startswith(("---", "+++", "@@")):
            continue
        differ += 1
        print(line)
    print(f"compare_lines: {len(netlist)} netlist lines, {len(reference)} RTL lines, {differ} lines differ")
    sys.exit(1 if differ else 0)


if __name__ == "__main__":
    main()
