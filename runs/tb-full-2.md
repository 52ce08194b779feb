# Full-size frames after the area rewrites

`make tb-full` (two 1280x720 frames of the target-row scene at the avg5
cascade, seed 1, sensor drift 200 ppm) was run on commit 4636c0d, after the
area rewrites of every large engine unit and with the crossbar's two lane
buses. It simulated 44.9 ms in 217 s.

```
FAIL frame 1 payload: withheld with WITHHELD|OVERRUN, the model reports it with 16 records
FAIL frame 2 payload: withheld with WITHHELD|OVERRUN, the model reports it with 22 records
10 passed, 2 failed
```

| Commit | Frame 1 | Frame 2 |
|---|---|---|
| Before the area rewrites (`runs/tb-first-integration.md`) | withheld, `OVERRUN`, `LATE` | withheld, `OVERRUN`, `LATE` |
| 4636c0d | withheld, `OVERRUN` | withheld, `OVERRUN` |

The cause is unchanged: the late lanes load a 24-row band for every window
row, and the strips overrun before the bands are loaded (README known issue
4). The video, gap lines and registers of both frames passed. The 60-frame
run (`tb-full60`) was not made.
