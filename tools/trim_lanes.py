#!/usr/bin/env python3
# Engine copy with fewer late lanes, for routing probes
import argparse
import re
import sys

LOOP = re.compile(r"^  for \(genvar l = 0; l < LATE_LANES; l\+\+\) begin : lanes\n", re.M)

TIE_OFFS = """  for (genvar l = {kept}; l < LATE_LANES; l++) begin : absent
    assign lane_idle[l] = 1'b0;
    assign lane_band_loaded[l] = 1'b0;
    assign lane_ready[l] = 1'b0;
    assign lane_entry_error[l] = 1'b0;
    assign lane_request_valid[l] = 1'b0;
    assign lane_request[l] = '0;
    assign table_request_valid[l] = 1'b0;
    assign table_request_ram[l] = '0;
    assign table_request_address[l] = '0;
    assign detection_valid[2+l] = 1'b0;
    assign detection[2+l] = '0;
    assign lane_committed[l] = 1'b0;
  end

  for (genvar l = 0; l < {kept}; l++) begin : lanes
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("engine")
    parser.add_argument("out")
    parser.add_argument("--lanes", type=int, required=True)
    args = parser.parse_args()

    if not 1 <= args.lanes < 7:
        sys.exit(f"trim_lanes: FAIL: {args.lanes} lanes, expected 1 to 6")
    text = open(args.engine).read()
    found = LOOP.findall(text)
    if len(found) != 1:
        sys.exit(f"trim_lanes: FAIL: {len(found)} lane loops in {args.engine}, expected exactly one")

    # keep the lane instances below the count, tie the others off
    for name in ("lane_idle", "lane_band_loaded", "lane_ready", "lane_entry_error", "lane_request_valid",
                 "lane_request", "table_request_valid", "table_request_ram", "table_request_address",
                 "detection_valid", "detection", "lane_committed"):
        if not re.search(rf"\b{name}\b", text):
            sys.exit(f"trim_lanes: FAIL: {name} is not in {args.engine}")
    text = LOOP.sub(TIE_OFFS.format(kept=args.lanes), text)
    open(args.out, "w").write(text)
    print(f"trim_lanes: {args.out} keeps lanes 0 to {args.lanes - 1}, the others tied off")


if __name__ == "__main__":
    main()
