#!/usr/bin/env python3
# Synthesis resource summary
import re
import sys
from pathlib import Path

CELLS = ["LUT4", "CCU2C", "TRELLIS_FF", "TRELLIS_DPR16X4", "DP16KD", "MULT18X18D",
         "ALU54B", "EHXPLLL", "ODDRX1F", "PFUMX", "L6MUX21"]
DEVICE = {"LUT4": 83640, "TRELLIS_FF": 83640, "DP16KD": 208, "MULT18X18D": 156}


def main():
    text = Path(sys.argv[1]).read_text(errors="replace")

    # the last statistics block is the final netlist
    blocks = text.split("Printing statistics.")
    if len(blocks) < 2:
        print("synth_report: FAIL: no statistics in the synthesis log")
        sys.exit(1)
    last = blocks[-1]
    counts = {}
    for cell in CELLS:
        match = re.search(rf"^\s+(\d+)\s+\S*\s*{cell}\s*$", last, re.M) or re.search(rf"^\s+{cell}\s+(\d+)\s*$", last, re.M)
        counts[cell] = int(match.group(1)) if match else 0
    if counts["LUT4"] == 0 and counts["TRELLIS_FF"] == 0:
        print("synth_report: FAIL: no LUT4 or TRELLIS_FF count found")
        sys.exit(1)
    print("cell               count   device share")
    for cell in CELLS:
        share = f"{100.0 * counts[cell] / DEVICE[cell]:5.1f}%" if cell in DEVICE else ""
        print(f"{cell:16s} {counts[cell]:7d}   {share}")


if __name__ == "__main__":
    main()
