#!/usr/bin/env python3
# Out-of-context run summary
import re
import sys

CELLS = ["LUT4", "PFUMX", "L6MUX21", "CCU2C", "TRELLIS_DPR16X4", "TRELLIS_FF", "DP16KD", "MULT18X18D"]
ENGINE_MHZ = 75.0
AIM_MHZ = 100.0


def last_stat(path):
    counts = {}
    with open(path) as log:
        for line in log:
            match = re.match(r"^\s+(\d+)\s+([A-Z0-9_]+)\s*$", line)
            if match and match.group(2) in CELLS:
                counts[match.group(2)] = int(match.group(1))
    return counts


def main():
    if len(sys.argv) != 4:
        print("ooc_summary: give the unit name, the yosys log and the nextpnr log")
        return 1
    unit, synth_log, pnr_log = sys.argv[1:]
    try:
        counts = last_stat(synth_log)
        pnr = open(pnr_log).read()
    except OSError as error:
        print(f"ooc_summary: {unit}: FAIL: {error}")
        return 1
    if "LUT4" not in counts or "TRELLIS_FF" not in counts:
        print(f"ooc_summary: {unit}: FAIL: no cell counts in {synth_log}")
        return 1
    clocks = re.findall(r"Max frequency for clock\s+'([^']+)':\s+([\d.]+) MHz", pnr)
    if not clocks:
        print(f"ooc_summary: {unit}: FAIL: no Fmax in {pnr_log}")
        return 1
    fmax = float(clocks[-1][1])
    cells = ", ".join(f"{name} {counts.get(name, 0)}" for name in CELLS)
    print(f"{unit}: {cells}")
    if fmax < ENGINE_MHZ:
        print(f"{unit}: Fmax {fmax:.2f} MHz, FAIL: below the {ENGINE_MHZ:.0f} MHz engine clock")
        return 1
    note = "meets" if fmax >= AIM_MHZ else "misses"
    print(f"{unit}: Fmax {fmax:.2f} MHz, {note} the {AIM_MHZ:.0f} MHz out-of-context aim")
    return 0


if __name__ == "__main__":
    sys.exit(main())
