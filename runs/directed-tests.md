# Directed tests from the Murphi counterexamples

The eight directed tests that the specification derives from the counterexamples of
the strip-row and late-table models ("Engine protocols", "Directed tests") were not
implemented. They now run in two new unit testbenches, each test as its own run with
its own pass line, and both targets are CI checks. No RTL was changed. The tests
were written from the specification, and each one checks that its set-up happened
and fails when it did not. The top-level testbench was not used, because it can
neither place an overrun in a chosen row nor see tile reads or table reads.

`tb/unit/late/tb_late_directed.sv` (`make late-directed`) holds lanes 0 to 3 with the
real late tables and a tile port for each lane that answers every request after
`TILE_LATENCY` cycles. Because no port refuses, lanes given the same window in the
same cycle stay in step, which is how two or four lanes are made to read one table
RAM in one cycle. Each lane gets one window, so its table reads can be walked in
issue order. A read of the stage due next is current, and after a lost current read
the next read of that stage is its replay.

`tb/unit/strip/tb_strip_rows.sv` (`make strip-directed`) holds strip 2 (32 rows) with
the crossbar, scanner B, the scheduler, the seven lanes and the tables, with every
other scale at zero size. The cascade accepts every window, so every window is a
survivor and a detection with a known score. The producer writes a row only when no
reader would lose a row it holds, and writes the row under test out of turn. A gate
between the scanner and the scheduler holds one chosen survivor or row end at the
scanner's output. The frame control follows the frame controller, so an overrun aborts
the frame at once and the next `frame_start` comes 66 cycles after the abort. Every
band row that a lane uses is compared with the frame's image, and a lane that raises
`band_loaded` before the data of every tile its windows need has arrived fails the
test.

## Results

Every test passes on the present RTL with seed 1, and again with seeds 2 to 6 (40
more runs, by hand). The figures of each test are in the "Directed tests" table of
the specification.

```
late-directed: lost_read         check_run: pass (49 passed, 0 failed)
late-directed: rejection         check_run: pass (13 passed, 0 failed)
late-directed: segment_starts    check_run: pass (365 passed, 0 failed)
strip-directed: last_column      check_run: pass (5 passed, 0 failed)
strip-directed: band_release     check_run: pass (6 passed, 0 failed)
strip-directed: abort_in_flight  check_run: pass (76 passed, 0 failed)
strip-directed: abort_restart    check_run: pass (11 passed, 0 failed)
strip-directed: full_queue       check_run: pass (10 passed, 0 failed)
```

```
last_column: row 40 started at cycle 6366, scanner keep_row 16, late keep_row 8, 40 rows written
abort_restart: frame_abort at cycle 26342, 7 lanes busy, tile reads in flight (scanner, lanes 0 to 6): 3 0 0 0 0 0 0 0
abort_restart: tile reads outstanding at frame_start (scanner, lanes 0 to 6): 0 0 0 0 0 0 0 0
segment_starts: round 0, cycle 8300, 4 lanes read table RAM 0 (stage 8), turn at lane 0, 3 lost
```

| Check | Before | After | Command |
|---|---|---|---|
| Directed tests implemented | 0 of 8 | 8 of 8, all pass | `make late-directed strip-directed` |
| Planted faults caught by the directed tests | none | 8 of 8 | `make late-directed-planted strip-directed-planted` |
| `late-test` | 4 runs pass (525, 79, 503,732 and 228,235 checks) | the same | `make late-test` |
| `tb-normal3` | not run, and none of its inputs changed | 29 passed, 0 failed (9.8 ms simulated in 38 s) | `make tb-normal3` |
| Run time of the directed tests | none | 0.4 s (late) and 2.6 s (strip) | as above |
| Build time on 2 jobs | none | 55 s (late) and 2.0 min (strip) | as above |

## Planted faults

Each test was run against a copy of one RTL file with the fault that its
counterexample needs, made by `sed` under `build/`. `make late-directed-planted` and
`make strip-directed-planted` rebuild and rerun them, and pass only when every test
fails. They are in `make full`, not in CI, because the eight builds took 12 minutes
on 2 jobs.

| Test | Fault | A failure it reported |
|---|---|---|
| `last_column` | Scheduler keep row one above the row ends taken | `lane 0 got row 8 (tile 2, 0) for its band of window row 8 at cycle 6428, not the row of this frame` (no overrun, 6 stale band rows) |
| `band_release` | Lane raises `band_loaded` when its last tile is accepted | `lane 0 states band_loaded at cycle 5892 for row 0 with 35 of 36 tiles arrived` |
| `abort_in_flight` | Lane stops counting its tiles in flight once it is not active | `lanes idle before the next frame_start (1111100)` |
| `abort_restart` | Lane slots survive `frame_abort` | `lane 5 detection x 1 y 20 score 31 ..., reference score 204` |
| `full_queue` | No 32-window cut of a segment | `full_queue: frame complete within 200000 cycles (scanner 0, scheduler 0, ...)` |
| `lost_read` | A lost read does not flip its slot's epoch | `lane 0 read stage 9 again after the replay` |
| `rejection` | The commit ignores the epoch | `lane 0: 13 committed evaluations, reference 21` |
| `segment_starts` | A replay is chosen one cycle late for its turn | `lane 0: replay of stage 9 at cycle 8313 lost again` |

With the `band_release` fault the strip still flagged the overrun, because the
scheduler's sweep publishes a lane's release at least two cycles after
`band_loaded` rises. Only the check of `band_loaded` against the lane's tile port
caught it, which is why every strip-row test makes that check.

A first fault for `abort_in_flight`, a scanner whose expected-tile register is not
cleared by `frame_abort`, was not caught. The scanner stops scanning at the abort,
so its `frame_done` stays high, and the next `frame_start` clears the register long
after the last tile has arrived. In this RTL the rule that a unit drops tile data
after an abort is backed by the 64 cycles that the frame controller waits, so a unit
that takes such data leaves no trace once the next frame starts. The fault used
instead is a lane that loses count of the tiles in flight at the abort, which needs
the reads in flight that the test sets up.

## Not checked

- Detections of the frame after the abort are compared with the testbench's own
  reference of the cascade, not with the C++ reference model, and the frame
  controller is modelled, not instantiated.
- Lanes 4 to 6 on port B are not in the table tests, and the strip-row tests use
  only strip 2 and scanner B (no 64-row strip, no scanner A, no scaler).
- Cascades that reject windows in the early stages are not used in the strip-row
  tests, so survivors are never sparse there.
- The README's known issue 9 still says that the directed tests are missing.
