# Four late lanes on one lane bus

The design with seven late lanes packed to 89% of the device and never
routed (`runs/pnr-5.md`, `runs/pnr-6.md`, review case F1). The lane count
became a package parameter (`LATE_LANES`) that the crossbar, the late tables
and the scheduler follow, and the design was built with four lanes. The
crossbar keeps lanes 0 to 3 on bus 0, so with four lanes the second bus and
its lane group are empty, and the late tables serve lanes 0 and 1 on port A
and lanes 2 and 3 on port B (`LATE_PORT_A_LANES`, half the lanes rounded
up). The tables' address select, which was written out for four and three
lanes a port, became a chain of 2:1 selects on the grants.

The first top-level runs at four lanes were made on copies with the old
probe script (`tools/trim_lanes.py`), which tied the absent lanes off. Every
scenario then came out `LATE`, also on short frames, because the script held
`lane_idle` low for the absent lanes and the scheduler never went empty. The
routing probes of `runs/pnr-5.md` and `runs/pnr-6.md` had the same tie-off,
so their frames could never finish and synthesis may have removed some logic
behind the scheduler's empty flag. `make probe-lanes` now builds the design
with another `LATE_LANES` instead (`tools/set_lanes.py`).

## Results

Synthesis and packing of 7a4f4ec (`make synth pack` in a copy of the tree,
nextpnr-ecp5 0.11.1 `--pack-only`), against c673821 with seven lanes:

| Figure | c673821, seven lanes | 7a4f4ec, four lanes |
|---|---|---|
| TRELLIS_COMB after packing, of 83,640 | 74,264 (88.8%) | 59,063 (70.6%) |
| TRELLIS_FF | 50,645 | 44,466 |
| DP16KD, of 208 | 202 | 193 |
| MULT18X18D, of 156 | 102 | 102 |
| Late lanes, LUT sites | 27,288 | 15,585 |
| Late tables, LUT sites | 2,875 | 1,411 |
| Crossbar, LUT4 | 3,955 | 2,769 |

Top-level testbench on 7a4f4ec:

| Run | Result |
|---|---|
| `tb-normal3`, `tb-normal5`, `tb-limit`, `tb-overrun` | 34, 34, 51 and 30 passed, 0 failed |
| `tb-deadline` | 74 passed, 0 failed, crossing at `GAP` 8 with line blanking 76 to 77 (89 to 90 with seven lanes) |
| `make tb-full` | 17 passed, 0 failed, both 1280x720 frames at 5 evaluations a window reported byte for byte |
| `make test` | 53 passed, 4 failed: `crossbar-test`, `late-test`, `late-directed` and `meta-test`, whose benches assumed seven lanes |

The four unit-test benches were then brought to the lane count from the
package by an engineer who had not made the RTL change
(`runs/late-tests-four-lanes.md` and the crossbar results in
`doc/spec/verification.rst`), and `make test` on d71eae8 gave 57 passed,
0 failed.

## Not run

The cycle model was not run again for this build. Its four-lane runs
(`runs/late-lanes-fewer.md`) put `plan` at a 46.4-line tail with the strip
ports split by halves. The strip ports were split by tile column parity next
(`runs/strip-ports-parity.md`), the arrangement with which the model carries
the two tuned cascades (run `all-pairs-lanes-4` of `runs/late-lean-study.md`).
