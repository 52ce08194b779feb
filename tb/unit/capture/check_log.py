#!/usr/bin/python3
"""Pass a testbench log only if it ends with a clean result line."""
import re
import sys


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_log.py LOG")
    path = sys.argv[1]
    try:
        lines = open(path, encoding="utf-8", errors="replace").read().splitlines()
    except OSError as error:
        sys.exit(f"check_log: cannot read {path}: {error}")
    results = [re.fullmatch(r"(\d+) passed, (\d+) failed", line.strip()) for line in lines]
    results = [match for match in results if match]
    if len(results) != 1:
        sys.exit(f"check_log: {path}: expected one result line, found {len(results)}")
    passed, failed = int(results[0].group(1)), int(results[0].group(2))
    if passed == 0 or failed != 0:
        sys.exit(f"check_log: {path}: {passed} passed, {failed} failed")
    print(f"check_log: {path}: {passed} passed, 0 failed")


if __name__ == "__main__":
    main()
