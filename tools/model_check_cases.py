#!/usr/bin/env python3
# Committed test cases against a fresh generation
import argparse
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Compare regenerated test cases with the committed ones")
    parser.add_argument("--generated", required=True)
    parser.add_argument("--committed", required=True)
    parser.add_argument("names", nargs="+", help="file names expected in both folders")
    arguments = parser.parse_args()

    passed = failed = 0
    for name in arguments.names:
        generated = Path(arguments.generated) / name
        committed = Path(arguments.committed) / name
        if not generated.is_file():
            status = "FAIL not generated"
        elif not committed.is_file():
            status = "FAIL not committed"
        elif generated.read_bytes() != committed.read_bytes():
            status = "FAIL differs from the generator's output"
        else:
            status = "ok"
        if status == "ok":
            passed += 1
        else:
            failed += 1
        print(f"model_check_cases: {name}: {status}", flush=True)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
