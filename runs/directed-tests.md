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

## Multi-row segments

The scheduler and the lanes were rebuilt for segments of eight window rows, and the
strip-row testbench still drove the old ports. The scheduler now takes
`rows_written` and sends `lane_band_top` and `lane_band_rows` with every window, and
the lane takes them as `entry_band_top` and `entry_band_rows` and reports
`entry_error`. These ports are now connected. The strip's `rows_written` feeds the
scheduler at scale 2, and the other scales get 0. A lane that sets `entry_error` fails the test, because
the scheduler must send only windows that the lane can hold. The check that
`band_loaded` waits for the tile data now counts the tile rows *R* that came with
the segment's first window. Band rows are now compared for every window row of the
segment, from its lowest row to its highest row plus 23. Only the rows that a
window uses are compared, because the rows between *T* and the first window row
are not held by the keep row. No RTL was changed.

Each test keeps its check of ownership, release or abort. A test's set-up or
expectation was changed only where the eight-row group or its early close changes
what happens:

| Test | Change | Reason |
|---|---|---|
| `last_column` | Row 40 starts only after every lane has `band_loaded` high, plus 16 cycles | The strip guard now closes a segment of row 8's other survivors when 37 rows are written. Its lane held row 8 until its band was loaded, which set `OVERRUN` even with a keep row one above the head row. The overrun must come from the head row alone. |
| `band_release` | 96 columns wide, not 48. Row 8's end is held while rows 0 to 36 are written, and not rows 0 to 39. It is released once a lane has taken the segment, and rows 37 to 39 are then written | Row 8's group waits for row 15, so the segment of row 8 now comes from the strip guard at 37 rows. At 96 columns all 73 windows of row 8 fit in one segment, and the ring stretches its 72-tile load past the last three rows. Releasing the row end moves the head row to 9, so only the lane holds row 8. |
| `abort_in_flight` | 100 columns wide, not 64 | A group's segments of 128 windows are sent one after the other, and a lane loads its first four tile columns in one burst, so with 64 columns no two lanes had reads in flight in the same cycle. Window columns 73 to 76 now form a short segment of their own, whose lane loads while the lane before it still loads. |
| `abort_restart` | None | Holding row 23's end still keeps the late keep row at 23, so row 55 overruns. |
| `full_queue` | Grouping stays ready. The set-up is the store of scale 2 filled with 383 survivors before any segment has left and before the last row of group 0 has ended. The check is that a segment leaves then and the scanner resumes | The 64-window queue and its 32-window cut are gone. All five window rows are in group 0, so the store fills before the group may close. |

The planted faults of `last_column` and `full_queue` no longer matched the
scheduler's source. They are now a late keep row one above the head row
(`queued_lowest` set to the head row plus 1) and a group that never closes on a
full store (`full` removed from both close conditions). The three lane faults still
apply as before.

| Test | A failure it reported |
|---|---|
| `last_column` | `lane 0 got row 8 (tile 2, 1) for its band of window row 8 at cycle 7106, not the row of this frame` (5 stale rows) |
| `band_release` | `lane 0 states band_loaded at cycle 10372 for row 8 with 68 of 72 tiles arrived (72 accepted)` |
| `abort_in_flight` | `lanes idle before the next frame_start (1111100)` |
| `abort_restart` | `lane 0 detection x 28 y 16 score 138 at cycle 39699, reference score 166, seen 0` |
| `full_queue` | `the scheduler took survivors again` (2 of 5 row ends taken, 885 windows not detected) |

### Results

```
strip-directed: last_column      check_run: pass (6 passed, 0 failed)
strip-directed: band_release     check_run: pass (8 passed, 0 failed)
strip-directed: abort_in_flight  check_run: pass (76 passed, 0 failed)
strip-directed: abort_restart    check_run: pass (11 passed, 0 failed)
strip-directed: full_queue       check_run: pass (13 passed, 0 failed)
```

```
last_column: row 40 started at cycle 6991, scanner keep_row 17, late keep_row 8, 40 rows written
band_release: lane 0 loads row 8 in 72 tiles, the last accepted at cycle 10363 and due at cycle 10367
band_release: row 40 started at cycle 10364, scanner keep_row 17, late keep_row 8
abort_in_flight: frame_abort at cycle 7743, reads in flight: scanner 1, lanes 1 1 0 0 0 0 0
abort_restart: frame_abort at cycle 39540, 2 lanes busy, tile reads in flight (scanner, lanes 0 to 6): 3 0 0 0 0 0 0 0
full_queue: store full at cycle 9462, 383 survivors and 2 row ends taken, 0 windows sent to lanes
full_queue: the first segment starts in row 0 with 2 row ends taken, survivors taken again at cycle 9495 (32 cycles)
```

| Check | Before | After | Command |
|---|---|---|---|
| `strip-directed`, seed 1, new ports connected and nothing else changed | 2 of 5 pass (`last_column`, `abort_restart`). The other three fail their set-up | 5 of 5 pass | `make strip-directed` |
| Seeds 2 to 6 | not run | 25 of 25 runs pass | `Vtb_strip_rows +test=T +seed=S`, by hand |
| Planted faults caught | not run, and the edits of `last_column` and `full_queue` no longer changed the source | 5 of 5 (9.5 min to build on 2 x 2 jobs) | `make -j2 strip-directed-planted` |
| Build time on 2 jobs | 2.0 min | 1.9 min | `make strip-directed` |

### Not checked

- The run with the old port connections was not repeated, so the failures that it
  gave are not recorded here.
- The `entry_error` check is not in the planted-fault table. It was seen to fail
  once, by hand, on a copy of the scheduler that sends *R* - 1 as
  `lane_band_rows` (`full_queue`: `lane 0 set entry_error at cycle 9498`, 11
  failed).
- The "Directed tests" table of the specification still gives the set-ups and
  figures of the one-row segments (for example 36 tiles for `band_release`).
- The scheduler's `rows_written` is fed only for scale 2, and only strip 2 and
  scanner B are used, as before.
