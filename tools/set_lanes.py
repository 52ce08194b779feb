#!/usr/bin/env python3
# Package copy with another late-lane count
import argparse
import re
import sys

LINE = re.compile(r"^  localparam int LATE_LANES = \d+;$", re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("package")
    parser.add_argument("out")
    parser.add_argument("--lanes", type=int, required=True)
    args = parser.parse_args()

    # the late tables take 2 lanes or more and the crossbar 7 at most
    if not 2 <= args.lanes <= 7:
        sys.exit(f"set_lanes: FAIL: {args.lanes} lanes, expected 2 to 7")
    text = open(args.package).read()
    found = LINE.findall(text)
    if len(found) != 1:
        sys.exit(f"set_lanes: FAIL: {len(found)} LATE_LANES lines in {args.package}, expected exactly one")

    text = LINE.sub(f"  localparam int LATE_LANES = {args.lanes};", text)
    open(args.out, "w").write(text)
    print(f"set_lanes: {args.out} has LATE_LANES = {args.lanes}")


if __name__ == "__main__":
    main()
