# Place and route at 88%

Three place-and-route runs on 2026-12-22 used the netlist of 8bf3e75: the
smaller late lane (`runs/late-lane-compact.md`) and adders and comparisons of
up to 8 bits mapped to LUTs instead of `CCU2C` chains (`SMALL_ALU_WIDTH=8` in
`mk/flow.mk`). None of them routed.

## Netlist

| Figure | 977b090 (lane only, as 8bdaf77) | 8bf3e75 (lane and LUT adders) |
|---|---|---|
| `LUT4` | 49,620 | 51,316 |
| `CCU2C` | 6,298 | 5,484 |
| TRELLIS_COMB after packing | 74,755 (89%) | 73,801 (88%) |
| DP16KD | 202 | 202 |

The width was chosen from whole-design packs at widths 4, 6, 8, 12 and 16
(74,505, 74,441, 73,801, 73,483 and 73,617 TRELLIS_COMB, against 74,763 with the same script at width 0), each `make synth pack` in a copy of the tree. Above 8 bits the
gain is small and the adders in LUTs get deep.

## Runs

| Run | Command | Placement | Routing |
|---|---|---|---|
| S1 | `make pnr SEED=1` | 522 s of annealing | Router2 overuse 163,705, 116,922, 100,618, 98,718, then rising to 123,337 at pass 8; stopped |
| S2 | `make pnr SEED=2` | 509 s of annealing | Router2 overuse 153,862, 104,323, 84,579, 78,899, 78,137, then rising to 109,740 at pass 11; stopped |
| P3 | `make place SEED=3`, `make route SEED=3` | 558 s of annealing, 17 minutes in all | Router1 had 238,802 of 343,052 arcs left after 3,147 s; stopped |

The placer's estimates of the clocks that fail:

| Clock | S1 | S2 | P3 | Target |
|---|---|---|---|---|
| `clk_engine` | 32.60 MHz | 32.30 MHz | 24.26 MHz | 75 MHz |
| `clk_capture` | 66.13 MHz | 67.51 MHz | 68.04 MHz | 74.25 MHz |

`clk_control` (51.96 to 58.14 MHz), `clk_output` (82.69 to 97.19 MHz),
`sensor_pclk` and `spi_sck` are estimated above their targets.

## Cause

Router2 now turns back up after its fourth or fifth pass, and its lowest
overuse (78,137 on S2) is no lower than at 90% (`runs/pnr-2.md`), so the
utilization alone does not explain the stall, and two points fewer did not
help. Router1 on P3 is slower than on the placement of `runs/pnr-2.md`
(204,676 arcs left at 2,906 s there). The picture (`pnr-4-placement.png`,
P3) shows every site of the device taken; the two scanners (red and green)
take the left half of the lower rows and the upper left corner, and the
seven lanes lie between them in bands.

The capture clock's estimate fell below its target on all three seeds,
where 3c8e186 gave 76.25 MHz (`runs/pnr-3.md`). The capture domain holds the
sensor receiver and the front end, whose counters and comparisons were among
those moved to LUTs. The two causes (the LUT adders and the placement) were
not separated, and the LUT mapping was taken out again in 977b090, since it
did not make routing converge.

Nextpnr promotes only clock nets to the global network, and the engine nets
of more than 1,500 sinks (the engine reset and the scanners' fetch stalls,
`runs/pnr-2.md`) take about 1% of the arcs, so putting them on two free
fabric globals would not be enough either. That was not tried.

## Not done

No routed design, routed timing, hold check or bitstream. The overuse heat
map was not made for these runs.

## Heap placer

A fourth run, H3, tried the heap placer without its control-set awareness on
the netlist of 977b090 (74,755 TRELLIS_COMB, 89%): `nextpnr-ecp5 --placer
heap --placer-heap-no-ctrl-set --router router2 --threads 2 --seed 1`. It
stopped in legalization, as H1 and H2 of the earlier records did:

    ERROR: Unable to find legal placement for cell 'engine.lanes[1].lane.slot_scored_TRELLIS_FF_Q_13' of type 'TRELLIS_FF' after 10001 attempts
