# Group sweep with the plain lane

The group sweep of eight window rows (`runs/late-group-sweep.md`) was run
with the tile-gated ring, front-first issue, back-to-back issue after 32
stages, prefetch and the dispatch penalty of run lane. Each of those costs
RTL, and the tile-gated ring's counters cost about 1,200 to 1,600 LUT sites
a lane (review case E6). These runs take them away again, to see what the
plainest lane carries: the ring gated by whole tile columns, round-robin
issue with the speculative rule, and no prefetch.

Every run is `kbcycle --full --loop 10 --table-read 6 --ring-columns 32
--band-rows 32 --group-sweep 8 --segment-windows 128 --queue-depth
1024,1024,384,256,128,64,64,64,64` plus the options of its row, three frames
of each scenario, made on 2026-12-22 with `make -j4 cyclemodel-sweep-plain`
on the model of 385bdae (2 min 39 s on 4 cores). Two of them were made by
hand first and gave the same output.

| Run | Options |
|---|---|
| plain | none |
| tile | `--tile-ring --issue-front-first` |
| spread | `--port-penalty 16000` |
| tile-spread | `--tile-ring --issue-front-first --port-penalty 16000` |

Each cell gives the result, the worst tail in lines after line 720 (15.8
allowed) and the useful issue with windows loaded.

| Run | `plan` | `split-100` | `split-248` | `targets` | `band-40` | Summary |
|---|---|---|---|---|---|---|
| plain | issue, 11.2, 63.7% | issue, 11.6, 82.7% | overrun, 113.8 | issue, 11.2, 64.7% | overrun, 155.1 | 2 passed, 7 failed |
| tile | issue, 10.1, 58.6% | PASS, 9.8, 86.3% | overrun, 69.9 | issue, 10.3, 59.7% | overrun, 144.6 | 3, 6 |
| spread | issue, 8.2, 63.6% | issue, 10.4, 82.6% | overrun, 86.6 | issue, 8.4, 64.6% | overrun, 77.3 | 2, 7 |
| tile-spread | issue, 8.1, 58.7% | PASS, 9.4, 86.2% | overrun, 51.6 | issue, 8.1, 59.8% | overrun, 64.3 | 3, 6 |

The plain lane with the group sweep and run scan's storage carries `plan`,
`targets` and `split-100` on their tails with no overrun, and misses only
the 85% issue mark on them. Those are the loads of the short target-row
scene and the full-size frames that the top-level testbench withholds
today (known issue 1). The worst split and the 40% band need the lane
options and more: even with all of them they overrun (`runs/late-group-sweep.md`).

So the first RTL step is the plain lane with 32-row bands and a
group-sweep scheduler with run scan's storage. The tile-gated ring and the
dispatch penalty follow only if their area fits beside the field upgrade
(review case E6).

## The lane's tile rate

The model's lane takes a tile every two cycles (`lane_tile_cycles` 2, a
128-bit input), but the RTL lane writes a whole 256-bit tile in the cycle it
arrives. The run `plain-8-128-wide-tile-rate` adds `--lane-tile-cycles 1` to
`plain` and was made on 2026-12-22 on the model of 8e6ae0e (the same binary
reproduced `plain` line for line first).

| Run | `plan` | `split-100` | `split-248` | `targets` | `band-40` | `band-40-split` | `lower-third-split` |
|---|---|---|---|---|---|---|---|
| plain | 11.2, 63.7% | 11.6, 82.7% | overrun, 113.8 | 11.2, 64.7% | overrun, 155.1 | overrun, 57.6 | overrun, 45.9 |
| tile-rate | 10.5, 63.6% | 10.8, 82.6% | overrun, 97.8 | 10.3, 64.5% | overrun, 143.8 | overrun, 46.3 | overrun, 42.5 |

The faster load shortens every tail by 0.7 to 16 lines but carries no
scenario that `plain` overran, and useful issue does not move. More lane
requests now wait for a busy port (32,682 against 18,683 a frame on `plan`),
because the lanes finish a load sooner and ask again sooner.

The lanes' load on the two buses follows from the same runs. On `plan` the
lanes take 5,203 segments of 85.0 tiles a frame, 442,000 tiles in the
1,250,000 cycles of a frame, so 0.35 tile a cycle against the 2 that the
buses carry. On `band-40` they take 8,659 segments of 77.5 tiles, 0.54 tile a
cycle over the frame, and at most 1.34 a cycle if all of them fall in the
heavy 40% of the rows.

## Not checked

The model still hands a lane a whole segment at once, sees the scanner's
column (the RTL scheduler sees only survivors and row ends) and keeps its
storage as the sum of the row lists without the pointers that the RTL
needs (review cases E1, E4). Review cases E2 and E3 hold for this rule as
well: the scheduler needs the strips' write rows for its early close, and
`keep_row` needs the row of the oldest waiting survivor. No RTL was run.
