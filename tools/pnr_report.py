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


def compare(folders):
    print("seed  " + "  ".join(f"{Path(f).name:>10s}" for f in folders))
    ok = 0
    for folder in folders:
        summary = Path(folder) / "summary.txt"
        if not summary.exists():
            print(f"{folder}: no summary")
            continue
        text = summary.read_text()
        print(f"--- {folder}")
        print(text)
        ok += "FAIL" not in text and "errors in log: 0" in text
    print(f"seeds meeting every clock: {ok} of {len(folders)}")
    return ok > 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log")
    parser.add_argument("--report")
    parser.add_argument("--pack-log")
    parser.add_argument("--compare", nargs="+")
    args = parser.parse_args()
    if args.pack_log:
        sys.exit(0 if pack_check(args.pack_log) else 1)
    if args.compare:
        sys.exit(0 if compare(args.compare) else 1)
    if not (args.log and args.report):
        fail("give --log and --report, --pack-log or --compare")
    sys.exit(0 if summarize(args.log, args.report) else 1)


if __name__ == "__main__":
    main()
