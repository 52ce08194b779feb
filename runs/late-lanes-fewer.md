# Late side with fewer lanes, in the cycle model

The whole design does not route (`runs/pnr-5.md`, `runs/pnr-6.md`), and the
late lanes are its largest part, so the cycle model was asked how few lanes
the built arrangement can live with. Every run is `make
cyclemodel-plain-lanes` on 4c9b5a2, 2026-12-23, three frames a scenario:
`kbcycle --full --loop 10 --table-read 6` with the built arrangement at the
RTL's tile rate (`plain-8-128-wide-tile-rate` of `runs/late-sweep-plain.md`)
and the options below. With four lanes or fewer, lanes 0 and 1 share table
port A and bus 0. The tail is the worst of three frames in lines after line
720, against 15.8 allowed. Lane load is the share of lane cycles that issue
a committed evaluation.

## Lane count alone

| Scenario | 7 lanes | 5 lanes | 4 lanes | 3 lanes |
|---|---|---|---|---|
| `plan` | 10.5 (16.2%) | 13.3 (22.7%) | 46.4 (28.3%) | 178.3 (37.8%) |
| `targets` | 10.3 (17.0%) | 22.4 (23.9%) | 51.4 (29.8%) | 193.7 (39.8%) |
| `split-100` | 10.8 (54.0%) | 146.5 (75.6%) | 290.8 (94.5%) | 543.1 (126.0%) |
| `split-248` | 97.8 (75.2%) | 342.3 | 541.1 | 780.2 |

Each cell gives the tail and, in parentheses, the lane load. On the plan
cascade the seven lanes issue a committed evaluation in 16.2% of their
cycles, about 1.1 lanes of work, yet four lanes leave a tail of 46.4 lines.
The lanes are held mostly for loading: with four lanes on `plan` they hold a
segment 83.9% of the time and 48.6% of it only loading, and the band ring
holds back the next tile column in 1,991,855 lane cycles a frame.

## Four lanes, one change each

These runs take `plan`, `targets` and `split-100` only.

| Run | Change | `plan` | `targets` | `split-100` |
|---|---|---|---|---|
| `lanes-4-prefetch` | Next band prefetched into the ring | 40.5 | 43.5 | 289.3 |
| `lanes-4-free-bus` | No limit of one lane request a bus a cycle | 44.1 | 44.3 | 289.8 |
| `lanes-4-tile-ring` | Ring gated by tile, front-first issue | 35.7 | 41.5 | 263.5 |
| `lanes-4-all` | The three changes above together | 25.0 | 26.2 | 260.4 |
| `lanes-4-buffers-2` | Two band buffers a lane | 14.8 | 23.0 | 277.6 |
| `lanes-4-ring-64` | Ring of eight tile columns (64) | 10.7 | 11.2 | 152.8 |
| `lanes-4-ring-64-half-tile` | Ring of 64, a tile every two cycles | 12.3 | 12.2 | 167.0 |
| `lanes-3-free-bus` | Three lanes, no bus limit | 181.2 | 192.8 | 543.1 |
| `lanes-3-ring-64` | Three lanes, ring of 64 | 24.5 | 37.4 | 391.4 |
| `lanes-5-ring-64` | Five lanes, ring of 64 | 10.0 | 10.3 | 30.8 |
| `lanes-7-half-tile` | Seven lanes as built, a tile every two cycles | 11.2 | 11.2 | 11.6 |

The bus limit and the prefetch hardly matter. The ring's depth does: with a
ring of eight tile columns, four lanes carry the two tuned cascades with
their tails near the seven-lane figures, and `split-100`, which needs 94.5%
of four lanes, is withheld. Three lanes carry neither even with the deeper
ring. Seven lanes lose nothing on these three scenarios when they take a
tile every two cycles, so a 128-bit lane bus, as the plan had, costs no
throughput here.

## What it means for area

A ring of eight tile columns doubles the band's distributed RAM (128 more
`TRELLIS_DPR16X4`, 768 LUT sites) and makes every column-ring select twice
as wide (896 `LUT4` a lane today), so a lane grows by roughly 1,700 LUT
sites, an estimate that was not synthesized. The later lean study puts it
at 1,280 a copy, because the column rotation does not depend on the ring's
depth (`runs/late-lean-study.md`). Four such lanes take about
22,300 LUT sites against 27,200 for the seven of today, about 4,900 fewer,
and leave the design near 83% of the TRELLIS_COMB, where no probe routed.
Fewer lanes alone therefore do not give a routable design, and they withhold
`split-100`, which seven lanes carry.

## Not run

The options were not combined beyond the rows above, and no run took the
lower-third scenarios or `band-40` with the changed arrangements. The model
keeps its own simplifications (known issue 16 of the README). No RTL was
changed.
