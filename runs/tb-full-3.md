# Full-length frames with the compact scheduler

The full-length runs were repeated after the segment scheduler was rewritten
(`runs/late-scheduler-compact.md`) and the top-level testbench gained its new
checks (`runs/tb-top-gaps-2.md`). They ran on a clean clone of 8d519ff with
`make -k -j3 tb-full tb-full60 tb-coverage`, three cores, on 2026-12-22.

| Run | Result | Before (run, commit) |
|---|---|---|
| `tb-full` | 17 passed, 0 failed; both 1280x720 frames reported byte for byte (16 and 22 records) | 15 passed, 0 failed (cde85cd) |
| `tb-full60` | 249 passed, 0 failed; 1,011.6 ms simulated in 3,432 s, every frame reported with no flag | 247 passed, 0 failed, 4,695 s (0c3367e) |
| `tb-coverage` | 95.7% of RTL lines (3,724 of 3,890) over the 15 CI scenarios, bar 90% | 95.8%, 3,709 of 3,871 (281e996) |

The two more checks of each run are the new `sensor_reset_n` checks.

    PASS sensor_reset_n against CONTROL.SENSOR_RESET: judged over 100.0% of 1011.565 ms, 0.000 ms of it with SENSOR_RESET set
    irq: 60 assertions, 60 serviced
    simulated 1011.565 ms, 75107369 sensor clocks, 448 SPI transfers in 3432 s
    249 passed, 0 failed

The lowest line coverage is in the behavioural PLL models (`kb_pll_engine`
73.7%, `kb_pll_sensor` 68.4%), which only simulation uses.

The later changes of the scheduler's timing, the lane and the grouping were
not in these runs.

## Repeated on ae6435e

`make tb-full`, `make tb-full60` and `make tb-coverage` ran again on the RTL
of ae6435e (smaller lane, segment scheduler with its visit in three cycles)
on 2026-12-22, beside place-and-route runs on the same machine.

| Run | Result |
|---|---|
| `tb-full` | 17 passed, 0 failed; both frames reported byte for byte (16 and 22 records), 44.878 ms simulated in 138 s |
| `tb-full60` | 249 passed, 0 failed; 1,011.6 ms simulated in 3,094 s, every frame reported with no flag |
| `tb-coverage` | 95.9% of RTL lines (3,851 of 4,017), bar 90% |

The frame controller's registered done flags (db35d08) came after these
runs and were checked by the CI scenarios only.

## Repeated on 6d1414d

The grouping rewrite (`runs/grouping-tail.md`) changed the record path, so
`make -k -j4 tb-full tb-full60 tb-netlist tb-coverage` ran again on
6d1414d (the RTL of 1482b84, with both engine timing changes db35d08 and
ab33369) on 2026-12-23, beside cycle-model runs on the same machine.

| Run | Result |
|---|---|
| `tb-full` | 17 passed, 0 failed, 44.878 ms simulated in 140 s |
| `tb-full60` | 249 passed, 0 failed; 1,011.6 ms simulated in 2,899 s |
| `tb-coverage` | 95.8% of RTL lines (3,887 of 4,059), bar 90% |
| `tb-netlist` | `normal3` 34 passed, 0 failed and `deadline` 78 passed, 0 failed on the joined netlist, both matching the RTL line for line |

    simulated 1011.565 ms, 75107369 sensor clocks, 448 SPI transfers in 2899 s
    249 passed, 0 failed
