# First place and route of the whole design

With the late band ring the design packs to 90% of the device
(`runs/full-synth-3.md`), so the first whole-design place and route could
start. The static placer places the design on both seeds tried. Routing did
not complete: nextpnr's router2 leaves 70,000 to 87,000 overused wires after
each pass and the count stops falling, and router1, started from a saved
placement, had routed a third of the arcs after 36 minutes, at a rate that
would have needed about three hours more. So there is no routed
timing, hold check or bitstream yet, and the clock figures below are the
placer's estimates.

## Runs

Every run is `nextpnr-ecp5 --85k --package CABGA554 --speed 7 --lpf
constraints/kb_top.lpf` on the netlist of `make synth`, nextpnr 0.11.1, on
2026-12-21.

| Run | Netlist | Options | Result |
|---|---|---|---|
| T1 | Trial, band only cut to one RAM a bank, 78,666 TRELLIS_COMB (94%) | `--placer static`, router1 (`make pnr SEED=1` before f40a411) | Placed (SA refinement 1,412 s). Router1 had 246,614 of 356,575 arcs left after 2,723 s, with batches of 1,000 arcs taking 8 to 90 s; stopped |
| T2 | The same | `--placer static --router router2 --threads 4 --parallel-refine` | Placed; overuse 167,837, 117,137, 99,357, 96,535, 99,408 over five passes (about 35 minutes); stopped |
| S1 | f40a411, 76,069 TRELLIS_COMB (90%) | `make pnr SEED=1` (static placer, router2, two threads) | Placed (SA refinement 1,184 s). Router2 overuse 150,170, 100,130, 79,786, 72,579, 71,937, 73,668, 76,610, 81,468 and 87,212 over nine passes, the last passes taking over 20 minutes each; stopped after 1 h 54 min |
| S2 | The same | `make pnr SEED=2` | Placed (SA refinement 1,099 s). Router2 overuse 151,055, 102,932, 83,585, 77,416, 77,987 and 81,103 over six passes; stopped after 1 h 7 min |
| P1 | The same | `--placer static --no-route --seed 1`, the options that `make place SEED=1` uses, run by hand into `build/flow/placed1` | Placed; picture `runs/pnr-1-placement.png` |
| H1 | The same | `--placer heap --router router2 --threads 2 --seed 1` | The heap placer stopped after about 50 minutes: `ERROR: Unable to find legal placement for cell 'control.capture_report_crossing.receive_data_TRELLIS_FF_Q_20' of type 'TRELLIS_FF' after 10001 attempts` |
| T3 | f40a411 with the lane buses cut to 128 wires (each lane takes the lower half of its bus twice, so the lanes are unchanged and the results are wrong), 75,023 TRELLIS_COMB (89%) | `make pnr SEED=1` | Placed (SA refinement 1,305 s; engine clock estimated at 34.90 MHz). Router2 overuse 142,805, 90,706, 70,525, 63,034 and 62,287 over five passes; stopped |
| R1 | P1's placement | `--json build/flow/placed1/placed.json --no-place --router router1` | Router1 from the saved placement; 339,497 arcs to route, 227,386 left after 2,137 s, with the count falling by about 13,000 every ten minutes; stopped |

## Placement

The placer's estimates after placement (P1 and S1 give the same figures,
since they place alike):

```
Info: Max frequency for clock     '$glbnet$spi_sck$TRELLIS_IO_IN': 86.43 MHz (PASS at 25.00 MHz)
Info: Max frequency for clock '$glbnet$sensor_pclk$TRELLIS_IO_IN': 552.49 MHz (PASS at 74.25 MHz)
Info: Max frequency for clock                '$glbnet$clk_output': 90.00 MHz (PASS at 74.25 MHz)
Info: Max frequency for clock                '$glbnet$clk_engine': 41.19 MHz (FAIL at 75.00 MHz)
Info: Max frequency for clock               '$glbnet$clk_control': 60.92 MHz (PASS at 50.00 MHz)
Info: Max frequency for clock               '$glbnet$clk_capture': 83.95 MHz (PASS at 74.25 MHz)
```

Seed 2 estimates the engine clock at 44.59 MHz, the control clock at 54.17,
the capture clock at 89.27 and the output clock at 86.11 MHz. The slack
histogram of P1 puts a few thousand engine endpoints below zero and the worst
at -10.9 ns. nextpnr names the critical paths only after routing, so the
engine's slowest paths are not known; every engine unit placed alone reaches
91 MHz or more (`runs/ooc-nowidelut.md`), so they are paths between units
that the whole-device placement spreads apart.

Utilization at placement: 76,069 of 83,640 TRELLIS_COMB (90%), 49,060
TRELLIS_FF (58%), 183 of 208 DP16KD, 101 of 156 MULT18X18D, 2 of 4 EHXPLLL.

## Why routing stalls

`tools/congestion_map.py build/flow/placed1/placed.json` spreads every net's
half perimeter over its bounding box (nets of more than 400 pins, the clocks
and resets, left out). The demand peaks at 2.1 times the mean left of the
centre (tiles X32 to X50, Y32 to Y47), where the crossbar sits among strips
and scalers. The crossbar drives the most wire of any unit (75,025 tiles of
half perimeter, against 59,931 and 56,546 for the scanners and 44,835 for
the late tables). The nets that cross that region longest are the crossbar's
two 256-bit lane buses (256 nets to each of lanes 4, 5 and 6) and the strips'
256-bit port data into the crossbar. Every lane takes a tile at most every
other cycle, so a 128-bit lane bus that carries a tile in two beats would
halve the crossbar's output wiring. Trial T3 tested that with the wiring of such buses: with
128 wires a lane bus (and the crossbar 1,046 LUT sites smaller) router2's
overuse was 5 to 13% lower pass for pass than in S1 and still stopped
falling, at about 62,000. Narrower lane buses alone therefore do not make
the design routable. The demand is spread over the whole left half of the
device (1.3 to 2.1 times the mean), so the next steps are to lower the
utilization from 90% and to shorten the other long buses (strip ports into
the crossbar, table responses to the lanes), with a placement saved once and
routed again for each trial.

## What follows

`make pnr` uses router2, which was changed from router1 after T1. Neither
router finishes on this placement, so the next step is to lower the wiring
demand around the crossbar rather than to try more seeds or settings. A
placement saved by `make place` can be routed again without placing, as R1
shows (`--json placed.json --no-place`), which saves the 35 minutes of
placement for every routing trial.

## Not done

No routed timing, critical path, hold check, crossing delay bound or
bitstream exists. The report step of `make pnr` fails on a run that did
not finish (`pnr_report: FAIL: no report build/flow/seed1/report.json`), as
it should. The stopped runs had still written their stamp, which would have
kept them as results; `make pnr` now writes the stamp only with a report. Seeds 3 and 4
were not run.
