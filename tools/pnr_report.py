#!/usr/bin/env python3
# Place and route summary
import argparse
import json
import re
import sys
from pathlib import Path

RESOURCES = ["TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D",
             "EHXPLLL", "TRELLIS_IO", "DCCA"]
FMAX_LINE = re.compile(r"(Info|ERROR|Warning): Max frequency for clock\s+'([^']+)': ([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)")

# every clock of the design with its target in MHz, as the constraints give it
CLOCK_TARGETS = {"sensor_pclk": 74.25, "clk_capture": 74.25, "clk_output": 74.25, "clk_engine": 75.0,
                 "clk_control": 50.0, "spi_sck": 25.0}


# Smallest routed-delay bound in ns of the crossings from one clock to another, from the
# Crossings table under Clocks, resets and control in the specification. nextpnr prints the longest path of
# each pair, so a pair passes only when that path meets the smallest bound of the pair.
CROSSING_BOUNDS = {
    ("clk_capture", "clk_engine"): 10.0, ("clk_engine", "clk_capture"): 10.0,
    ("clk_capture", "clk_output"): 10.0, ("clk_output", "clk_capture"): 10.0,
    ("clk_engine", "clk_output"): 10.0, ("clk_output", "clk_engine"): 10.0,
    ("clk_control", "clk_engine"): 10.0, ("clk_engine", "clk_control"): 10.0,
    ("clk_control", "clk_capture"): 10.0, ("clk_capture", "clk_control"): 10.0,
    ("clk_control", "clk_output"): 10.0, ("clk_output", "clk_control"): 10.0,
    ("spi_sck", "clk_control"): 10.0, ("clk_control", "spi_sck"): 100.0,
    ("clk_control", "spi_cs_n"): 100.0, ("spi_cs_n", "spi_sck"): 15.0,
    ("sensor_pclk", "clk_control"): 10.0, ("clk_control", "sensor_pclk"): 20.0,
}
CROSSING_CLOCKS = sorted({clock for pair in CROSSING_BOUNDS for clock in pair})
MAX_DELAY_LINE = re.compile(r"Max delay (.+?)\s*->\s*(.+?)\s*:\s*([0-9.]+) ns")


def fail(message):
    print(f"pnr_report: FAIL: {message}")
    sys.exit(1)


def read_log(path):
    text = Path(path).read_text(errors="replace")

    # keep the last report of each clock: the routed one
    clocks = {}
    for match in FMAX_LINE.finditer(text):
        clocks[match.group(2)] = (float(match.group(3)), float(match.group(5)), match.group(4))
    return text, clocks


def summarize(log_path, report_path):
    text, clocks = read_log(log_path)
    if not Path(report_path).exists():
        fail(f"no report {report_path}")
    report = json.loads(Path(report_path).read_text())
    for section in ("fmax", "utilization"):
        if section not in report:
            fail(f"report section '{section}' missing")
    if not clocks:
        fail("no 'Max frequency' lines in the log")
    check_targets(clocks)

    print("clock                                        achieved  target  result")
    failed = False
    for name, (achieved, target, result) in sorted(clocks.items()):
        print(f"{name[:44]:44s} {achieved:8.2f} {target:7.2f}  {result}")
        failed |= result != "PASS"
    print()
    print("resource          used  available")
    for name in RESOURCES:
        entry = report["utilization"].get(name)
        if entry is None:
            fail(f"utilization of {name} missing")
        print(f"{name:15s} {entry['used']:6d} {entry['available']:10d}  {100.0 * entry['used'] / entry['available']:5.1f}%")
    # nextpnr prints a hold summary only when it finds violations
    hold = re.findall(r"(\d+) Hold/min time violations", text)
    hold_count = int(hold[-1]) if hold else 0
    if "Routing complete." not in text:
        fail("the log shows no routing step, so hold was never analysed")
    print(f"hold violations: {hold_count}")
    failed |= hold_count > 0
    print()
    failed |= not check_crossings(text, report)
    print()
    print_critical_paths(report)
    errors = [line for line in text.splitlines() if line.startswith("ERROR")]
    print()
    print(f"errors in log: {len(errors)}")
    for line in errors[:10]:
        print("  " + line)
    return not failed and not errors


# Each clock must be reported once, against its own target
def check_targets(clocks):
    for clock, target in CLOCK_TARGETS.items():
        names = [name for name in clocks if re.search(rf"\b{clock}\b", name.replace("$", " "))]
        if len(names) != 1:
            fail(f"clock {clock} reported {len(names)} times, expected once")
        if abs(clocks[names[0]][1] - target) > 0.005:
            fail(f"clock {clock} timed against {clocks[names[0]][1]:.2f} MHz, its constraint is {target:.2f} MHz")
    extra = [name for name in clocks if not any(re.search(rf"\b{clock}\b", name.replace("$", " ")) for clock in CLOCK_TARGETS)]
    if extra:
        fail(f"clocks without a known constraint: {' '.join(extra)}")


# Name the clock of a Max delay end, or None for a pin
def crossing_clock(end):
    if end.strip() == "<async>":
        return None
    match = re.fullmatch(r"(posedge|negedge) (\S+)", end.strip())
    if not match:
        fail(f"Max delay end not understood: {end}")
    names = [clock for clock in CROSSING_CLOCKS if re.search(rf"\b{clock}\b", match.group(2).replace("$", " "))]
    if len(names) != 1:
        fail(f"Max delay end {end} matches {len(names)} known clocks")
    return names[0]


# Compare the routed longest path of each pair of clocks with its crossing bound
def check_crossings(text, report):
    routed = text.rsplit("Routing complete.", 1)
    if len(routed) != 2:
        fail("the log shows no routing step, so no routed crossing delay")
    lines = MAX_DELAY_LINE.findall(routed[1])
    if not lines:
        fail("no 'Max delay' lines after routing")
    paths = {(path.get("from"), path.get("to")): path for path in report.get("critical_paths", [])}
    seen = set()
    edges = set()
    passed = True
    print("crossing                                  routed   bound  result")
    for start, end, delay in lines:
        pair = (crossing_clock(start), crossing_clock(end))
        label = f"{pair[0] or 'pin'} -> {pair[1] or 'pin'}"
        if None in pair:
            print(f"{label:40s} {float(delay):7.2f}      --  pin path, in the I/O budgets")
            continue
        if pair not in CROSSING_BOUNDS:
            fail(f"no crossing bound for {label}")
        if (start.strip(), end.strip()) in edges:
            fail(f"{start.strip()} -> {end.strip()} reported twice after routing")
        edges.add((start.strip(), end.strip()))
        seen.add(pair)
        label = f"{start.strip().split()[0][:3]} {pair[0]} -> {end.strip().split()[0][:3]} {pair[1]}"
        bound = CROSSING_BOUNDS[pair]
        result = "PASS" if float(delay) <= bound else "FAIL"
        print(f"{label:40s} {float(delay):7.2f} {bound:7.2f}  {result}")
        if result == "FAIL":
            passed = False
            path = paths.get((start.strip(), end.strip()))
            if path and path.get("path"):
                print(f"  from {path['path'][0]['from']['cell']}")
                print(f"  to   {path['path'][-1]['to']['cell']}")
    for pair in sorted(set(CROSSING_BOUNDS) - seen):
        print(f"{pair[0] + ' -> ' + pair[1]:40s}      --  {CROSSING_BOUNDS[pair]:6.2f}  FAIL, not reported")
        passed = False
    print(f"crossings: {len(seen)} clock pairs bounded, {'all' if passed else 'not all'} within their bounds")
    return passed


# Name a cell by its unit path, without the names that synthesis added
def cell_unit(cell):
    parts = cell.split(".")
    return ".".join(parts[:-1]) if len(parts) > 1 else "(top)"


def print_critical_paths(report):
    if "critical_paths" not in report:
        fail("report section 'critical_paths' missing")
    paths = report["critical_paths"]
    if not paths:
        fail("the report has no critical path")
    for path in paths:
        steps = path.get("path")
        if not steps or "from" not in path or "to" not in path:
            fail("a critical path without its steps or clocks")
        total = sum(step["delay"] for step in steps)
        logic = sum(step["delay"] for step in steps if step["type"] != "routing")
        start = steps[0]["from"]["cell"]
        end = steps[-1]["to"]["cell"]
        units = []
        for step in steps:
            unit = cell_unit(step["to"]["cell"])
            if not units or units[-1] != unit:
                units.append(unit)
        print(f"critical path {path['from']} -> {path['to']}: {total:.2f} ns, {logic:.2f} ns in cells, "
              f"{len(steps)} steps")
        print(f"  from {start}")
        print(f"  to   {end}")
        print(f"  through {' > '.join(units)}")
        longest = sorted((step for step in steps if step["type"] == "routing"), key=lambda step: -step["delay"])[:3]
        for step in longest:
            print(f"  wire {step['delay']:.2f} ns, {step.get('net', '?')}")


def pack_check(log_path):
    text = Path(log_path).read_text(errors="replace")
    if "ERROR" in text:
        fail("packer reported errors")
    match = re.search(r"Device utilisation:(.*?)\n\n", text, re.S)
    if not match:
        fail("no 'Device utilisation' section in the pack log")
    print("pack: device utilisation")
    print(match.group(1).rstrip())
    over = []
    for name, used, available in re.findall(r"(\w+):\s+(\d+)/\s*(\d+)", match.group(1)):
        if int(used) > int(available):
            over.append(f"{name} {used} of {available}")
    if over:
        print("pack: FAIL: the design does not fit the device: " + ", ".join(over))
        return False
    return True


# A seed passes when nextpnr exited cleanly and its summary shows no failure
def seed_passes(folder):
    summary = Path(folder) / "summary.txt"
    status = Path(folder) / "exit_status"
    if not summary.exists():
        return False, "no summary"
    if not status.exists():
        return False, "no exit status"
    text = summary.read_text()
    if status.read_text().strip() != "0":
        return False, f"nextpnr exit status {status.read_text().strip()}"
    if "FAIL" in text or "errors in log: 0" not in text or "hold violations: 0" not in text:
        return False, "a clock, hold, crossing or log check failed"
    return True, "every clock, hold and crossing met"


def compare(folders, committed):
    if committed not in folders:
        fail(f"the committed seed {committed} is not among the compared seeds")
    results = {}
    for folder in folders:
        summary = Path(folder) / "summary.txt"
        print(f"--- {folder}")
        print(summary.read_text() if summary.exists() else "no summary\n")
        results[folder] = seed_passes(folder)
    print("seed results")
    for folder, (passed, reason) in results.items():
        print(f"  {Path(folder).name:10s} {'PASS' if passed else 'FAIL'}  {reason}")
    others = sum(1 for folder, (passed, _) in results.items() if passed and folder != committed)
    reported = sum(1 for folder in folders if (Path(folder) / "summary.txt").exists())
    ok = True
    if reported != len(folders):
        print(f"pnr_report: FAIL: {len(folders) - reported} of {len(folders)} seeds have no summary")
        ok = False
    if not results[committed][0]:
        print(f"pnr_report: FAIL: the committed seed {Path(committed).name} does not meet every target")
        ok = False
    if others < 1:
        print("pnr_report: FAIL: no other seed meets every target")
        ok = False
    print(f"seeds meeting every target: {sum(1 for passed, _ in results.values() if passed)} of {len(folders)}")
    return ok


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log")
    parser.add_argument("--report")
    parser.add_argument("--pack-log")
    parser.add_argument("--compare", nargs="+")
    parser.add_argument("--committed")
    args = parser.parse_args()
    if args.pack_log:
        sys.exit(0 if pack_check(args.pack_log) else 1)
    if args.compare:
        if not args.committed:
            fail("give --committed with --compare")
        sys.exit(0 if compare(args.compare, args.committed) else 1)
    if not (args.log and args.report):
        fail("give --log and --report, --pack-log or --compare")
    sys.exit(0 if summarize(args.log, args.report) else 1)


if __name__ == "__main__":
    main()
