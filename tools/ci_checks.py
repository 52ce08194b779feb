#!/usr/bin/env python3
# CI check runner with the known-miss list
import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

NOT_REMADE = re.compile(r"Target '([^']+)' not remade because of errors")
RECIPE_FAILED = re.compile(r"\*\*\* \[[^\]]*: ([^\]]+)\] Error")


def read_known(path):
    known = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 2 or not fields[1].strip():
            print(f"ci_checks: {path}:{number}: expected 'target<TAB>reason'")
            sys.exit(1)
        known[fields[0].strip()] = fields[1].strip()
    return known


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--known", default="tests/known_misses.tsv")
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--log", default="build/ci/checks.log")
    parser.add_argument("targets", nargs="+")
    args = parser.parse_args()

    known = read_known(args.known)
    unknown_names = [name for name in known if name not in args.targets]
    if unknown_names:
        print(f"ci_checks: known misses name targets that are not checks: {' '.join(unknown_names)}")
        sys.exit(1)

    # run every check in one make so that shared stages are built once
    Path(args.log).parent.mkdir(parents=True, exist_ok=True)
    print(f"ci_checks: running {len(args.targets)} checks with -j{args.jobs}, log in {args.log}")
    start = time.time()
    command = ["make", "-k", f"-j{args.jobs}", "--no-print-directory"] + args.targets
    with open(args.log, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   env=dict(os.environ, CI_CHECKS="1"))
        failed = set()
        for line in process.stdout:
            log.write(line)
            sys.stdout.write(line)
            match = NOT_REMADE.search(line) or RECIPE_FAILED.search(line)
            if match:
                failed.add(match.group(1))
        status = process.wait()
    # a failed stage shows up again as a check that was not remade
    failed &= set(args.targets)
    if status != 0 and not failed:
        print(f"ci_checks: make exited {status} without naming a failed check")
        failed.add("(make)")

    # compare with the known misses
    print()
    print(f"ci_checks: finished in {time.time() - start:.0f} s")
    unexpected = sorted(failed - set(known))
    now_passing = sorted(set(known) - failed)
    for target in args.targets:
        if target in failed and target in known:
            print(f"KNOWN MISS  {target}: {known[target]}")
        elif target in failed:
            print(f"FAILED      {target}")
        elif target in known:
            print(f"NOW PASSES  {target}: take it off {args.known}")
        else:
            print(f"passed      {target}")
    if "(make)" in failed:
        print("FAILED      (make): see the log")
    passed = len(args.targets) - len(failed & set(args.targets))
    print(f"known misses: {len(failed & set(known))}, unexpected failures: {len(unexpected)}, "
          f"known misses now passing: {len(now_passing)}")
    print(f"{passed} passed, {len(failed)} failed")
    sys.exit(1 if unexpected or now_passing else 0)


if __name__ == "__main__":
    main()
