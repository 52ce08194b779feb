# Place and route of the compact scheduler

The first whole-design place and route with the compact segment scheduler
ran `make pnr SEED=1` on the netlist of 3c8e186 (76,346 of 83,640
TRELLIS_COMB after packing, 91%; 195 of 208 DP16KD, 102 multipliers, 50,070
flip-flops). It placed and did not route.

## Placement

The static placer with its annealing refinement took 1,037 s. Its clock
estimates:

| Clock | Estimate | Target |
|---|---|---|
| `clk_engine` | 33.40 MHz | 75 MHz, fails |
| `clk_control` | 59.96 MHz | 50 MHz |
| `clk_capture` | 76.25 MHz | 74.25 MHz |
| `clk_output` | 96.76 MHz | 74.25 MHz |
| `sensor_pclk` | 136.11 MHz | 74.25 MHz |
| `spi_sck` | 161.97 MHz | 25 MHz |

## Routing

Router2's overuse over its first four passes:

| Pass | Overused wires | Overuse |
|---|---|---|
| 1 | 134,966 | 162,647 |
| 2 | not kept | 119,174 |
| 3 | not kept | 105,131 |
| 4 | 95,474 | 103,630 |

The run was stopped after pass 4, because the overuse had stopped falling at
a level above every run of `runs/pnr-1.md` and `runs/pnr-2.md`. The
placement was not saved, so there is no picture of it, and the log was not
kept.

## What followed

The smaller late lane (`runs/late-lane-compact.md`) was merged before the
next attempt (`runs/pnr-4.md`).
