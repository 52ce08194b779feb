# Routing the first placement again

The first placement of the whole design (run P1 of `runs/pnr-1.md`, RTL of
f40a411, 76,069 of 83,640 TRELLIS_COMB) was routed again from its saved
netlist with router2's other weights and with router1 once more, and the
heap placer was tried with a longer legalizer limit. None of them gave a
routed design. The RTL placed in P1 is the RTL of this record's commit apart
from `strip_rows`, which became a package function with the same values
(synthesis unchanged, `runs/fourstate.md`).

## Runs

Every run is `nextpnr-ecp5 --85k --package CABGA554 --speed 7 --lpf
constraints/kb_top.lpf`, nextpnr 0.11.1, on 2026-12-22.

| Run | Input | Options | Result |
|---|---|---|---|
| A1 | P1's `placed.json`, with its stored setting `router` changed to `router2` | `--no-place --router2-alt-weights --router2-heatmap --threads 4` | Overuse 89,930, 83,532, 78,395, 75,314, 73,254, 70,826, 69,179, 67,922, 66,491 and 67,175 over ten passes; stopped |
| R2 | P1's `placed.json` | `--no-place --router router1` | See "Router1" below |
| H2 | `kb_top.json` of f40a411 | `--placer heap --placer-heap-cell-placement-timeout 200000 --no-route` | `ERROR: Unable to find legal placement for cell 'control.capture_report_crossing.receive_data_TRELLIS_FF_Q_20' of type 'TRELLIS_FF' after 10001 attempts`, as in H1; the log gives the limit as 10000, so the option did not reach the legalizer |

A placement saved by nextpnr keeps its settings, and those take precedence
over the command line: a first try of A1 with `--router router2` on the
unchanged file ran router1. `make route` now routes a placement saved by
`make place` with router1, which is what that file asks for anyway.

## Why routing stalls

The overuse that router2 settles at falls with the utilization:

| Run | TRELLIS_COMB | Lowest overuse |
|---|---|---|
| T1 (`runs/pnr-1.md`) | 78,666 (94%) | 96,535 |
| S1 | 76,069 (90%) | 71,937 |
| A1, S1's placement with the other weights | 76,069 (90%) | 66,491 |
| T3, lane buses cut to 128 wires | 75,023 (89%) | 62,287 |

Router2's heat map of A1 (`--router2-heatmap`, pass 2) shows the
congestion over the whole left two thirds of the device, heaviest between
X8 and X56 at Y40 to Y47, and by unit it follows the units' size: the late
lanes 26% of the overused wires, the scanners 18%, the crossbar 17% (with
only 3,729 nets), the scalers 11% and the late tables 6%. The wire types
most overused are the 2- and 6-tile spans (H02, V02, H06, V06). A straight
line through the four points reaches zero overuse near 80% of the
TRELLIS_COMB, an extrapolation that no run has checked.

Of the 76,069 TRELLIS_COMB, 4,571 hold no logic of the netlist. The packer
adds a carry-in and a carry-out cell to each of the 1,129 `CCU2C` chains
(16,274 cells in carry mode against 11,706 for the 5,853 `CCU2C`), and most
chains are short: 571 of five `CCU2C` and 773 of five or fewer. The lanes
have 448 of them (64 a lane) and the scanners 367.

## Nets that the timing will meet

nextpnr names no critical path before routing, so the engine clock's
estimate of 41.2 MHz (P1) has no path to show. The placed netlist has these
nets of more than 800 sinks spread over most of the device, each one a
likely limit once routed:

| Net | Sinks | Spread, tiles | Drives |
|---|---|---|---|
| Engine reset, from its synchronizer | 1,512 | 100 x 78 | 1,254 `LSR`, in every lane, scaler and strip |
| Scanner B fetch stall (`next_full`) | 1,569 | 85 x 67 | 1,560 `CE` |
| Scanner A fetch stall | 1,568 | 85 x 44 | 1,559 `CE` |
| First evaluator's valid stage, each scanner | 1,417 | 74 x 66, 66 x 85 | 1,416 `CE` |
| Crossbar return select bits (`bus_port`, `scanner_b_port`) | 1,024 each | 52 to 69 x 68 to 71 | the return selects |
| `frame_start` | 880 | 106 x 73 | 593 `CE` and logic |

`tools/congestion_map.py` was not changed. The table comes from a short
script run on `placed.json`, not committed.

## Router1

Run R2 repeated R1 of `runs/pnr-1.md` on the same placement and ran for
6,846 s before it was stopped. The arcs still to route fell quickly at first
and then ever more slowly, while other runs shared the machine:

| Time, s | Arcs left of 339,497 |
|---|---|
| 211 | 298,936 |
| 1,425 | 239,022 |
| 2,906 | 204,676 |
| 5,053 | 180,347 |
| 6,405 | 171,186 |
| 6,846 | 169,983 |

At the last rate, about 9,000 arcs in 22 minutes, the rest would take about
seven hours, and router1 rips up more arcs the fuller the device gets, so
the run was stopped without a result.

## What follows

Routing has now missed on this placement with router2's two weight sets,
with router1 twice, and with the lane buses cut to 128 wires (T3). The
cause is the utilization, not a setting: the next place and route waits for
the late side's new arrangement (rates chapter, "Late side, buildable
arrangement"), which changes the lanes and the scheduler, and should aim at
about 80% of the TRELLIS_COMB. The carry-chain cells of the short
comparisons and counters, about 6% of the device, are the first area to
look at beside it.

## Not done

No routed timing, hold check, crossing delay bound or bitstream exists. The
heat map and the fan-out table were not made for seed 2.
