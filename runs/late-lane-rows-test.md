# Late lane tests for multi-row segments

The lane now takes segments of up to nine window rows with the band top
(`entry_band_top`) and tile rows (`entry_band_rows`) of each segment, and
reports dropped windows on `entry_error` (Specification, "Late stages", "Band
load" and "Frame control"). The lane's unit tests still drove the one-row
interface and did not build. They now drive the new ports, and the tests
whose reference can follow several rows send mixed rows. No RTL or
specification was changed.

## What the tests do now

`tb_late_lane` draws a band top (a multiple of 4) and 6 to 8 tile rows for
every segment, and places windows in ascending column order with row offsets
0 to 4 *R* - 24, in ascending rows within a column. Dense segments have 128
windows, the others 1 to 128. In one segment of five the later windows carry
random band tops and row counts, which the lane must ignore. Besides the
committed evaluations and the detections (now with their *y*), the test
checks the tile requests of every segment, *R* ⌈(*x*<sub>last</sub> - *b* +
24) / 8⌉ of them, each inside the band, and that `entry_error` stays low.
A second phase sends 14 segments that each break one rule of "Band load"
(row above the top, row offset past the band, column past the reach, column
below the last window taken, column below the band start, band top not a
multiple of 4, tile rows outside 6 to 8, each twice). A reference of those
rules decides which windows are kept. The lane must set `entry_error`, load
only the kept windows' columns, evaluate only the kept windows, and clear
`entry_error` at `frame_start`. The count of tile columns that overwrote an
earlier one is now taken from the tile port, because the lane's `tile_rows`
no longer exists.

`tb_late_ring` tracks up to 128 windows a segment in a 32-row band, with a
random band top and 6 to 8 tile rows. Dense segments fill 40% of the rows of
every column and the others one row a column and now and then more. Detections
are matched on *x* and *y*, the tile order check runs over tile rows 0 to
*R* - 1, and a new check fails when `entry_error` rises. With 128 windows the
count vectors of ambiguous commits reached 1,680 at most (limit 4,096).

`tb_late_lane_lockstep` still compares the lane with its previous form, which
takes one window row a segment. It derives the band top 4 ⌊*y* / 4⌋ and 6 tile
rows when *y* is a multiple of 4, 7 otherwise, and for these segments the two
lanes must agree on every output in every cycle. It also fails when
`entry_error` rises, and it now reports the mismatches in frames of 8 stages
or less apart. `tb_late_directed` gives its one-row windows the same band and
fails when `entry_error` rises. Its `rejection` test sent the second window at
*x* 16 after the first at *x* 20, which the lane now drops. The second window
is now at *x* 22, which still needs no tile column that the first did not
load. `late_lane_timing` registers the two new inputs and `entry_error`.

The lane's planted fault in `late-planted` edited a line of the previous band
(`pattern[0] = cell_sums[0][0] > center`). It now edits the comparison of the
present band so that the top-left cell alone is compared with the center by
greater or equal, the same fault on the new line. The ring, lockstep, early,
and the three directed edits still change their lines and were not touched.

## Results

| Check | Before (HEAD) | After |
|---|---|---|
| `tb_late_lane`, seed 1, 40 segments | does not build | 1,720 passed, 0 failed |
| `tb_late_lane`, seed 2, 8 segments, 256 stages | does not build | 347 passed, 0 failed |
| `late-ring`, seed 1, 600 segments | 1,481 passed, 2,719 failed | 1,665,086 passed, 61 failed |
| lockstep, seed 1, 300,000 cycles | 1 passed, 2 failed (299,749 mismatches, no detection) | 3 passed, 1 failed (2,250 mismatches) |
| `late-directed` `lost_read`, `rejection`, `segment_starts` | 2, 1 and 73 failed | 50, 14 and 366 passed, 0 failed |
| planted `lane` (seed 1, 10 segments) | does not build | caught, 44 failed |
| planted `ring` | does not build | caught, 335 failed |
| planted `lockstep` | not run | caught, first mismatch in cycle 424, ends on the time-out |
| planted `early` | not run | caught, 24 failed (8 of them tile order) |
| `late-directed-planted` | not run | caught, 19, 3 and 64 failed |
| `late_lane_timing`, LUT sites | 3,824 (2,208 `LUT4`, 304 `CCU2C`, 168 `TRELLIS_DPR16X4`) | 4,104 (2,384, 356, 168) |
| `late_lane_timing`, static placer | 100.40 MHz | 99.21 MHz, FAIL at 100 MHz |

The before column of the tests is the committed testbenches on the present
RTL, built the same way, with the new inputs left unconnected. The after column comes from `make -k late-test
late-ring late-directed late-planted` and `make late-directed-planted`.
Because `tb_segment_scheduler` does not build yet, make ran neither the
`late-test` nor the `late-planted` recipe. Their lines for the lane, band,
lockstep and tables were run by hand with the same commands. The harness
figures come from `synth_ecp5 -nowidelut -top late_lane_timing` and
`nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer
static --threads 1 --freq 100` (the `late-ooc` rules for the lane). The
before harness left the new inputs unconnected, so Yosys removed the entry
checks.

## Failing

The lane breaks "Frame control" in frames of 8 stages or less. After it takes
a window in such a frame, `idle` and `band_loaded` fall and `entry_ready` is
low for a cycle after the segment's last window, where the specification
keeps them as they are. Both tests see it on their own:

```
FAIL: cycle 43443: outputs 10004740000722e100032c, previous lane 39c1c4c0000722e100032c
tb_late_lane_lockstep: 849 windows taken in frames of 8 stages or less, 2247 mismatches in those frames
FAIL idle: cycle 471048, segment 47: idle low with 6 stages, 2 windows taken
FAIL band_loaded: cycle 471048, segment 47: band_loaded low with 6 stages, which holds strip rows
tb_late_ring: 34 failures of check idle
tb_late_ring: 27 failures of check band_loaded
```

The ring test has 34 frames of 8 stages or less and fails 34 times on `idle`,
with no other kind of failure. The lockstep test's other 3 mismatches come in
the first cycles of the frame after such a frame and differ only in the
payload of a tile request that is not valid. Both tests stay as they are and
fail until the lane is fixed. Because `late-ring` already fails on the
present lane, the `early` rule of `late-planted` would also pass without its
fault. The fault is still told apart by its 8 tile requests in frames of 8
stages or less, which the present lane does not make.

The lane also misses 100 MHz out of context (99.21 MHz) now that the harness
drives the new inputs. `make late-ooc` fails on the lane for that reason. Its
tables and scheduler parts were not run.

## Checks of the new checks

Each new check was run once on a bad input, from copies under the build
folder:

| Change | Result |
|---|---|
| Lane test drives 8 tile rows for every segment | 41 failed (tile counts, tiles outside the band) |
| Lane test's reference without the column order rule | 7 failed (evaluations, detections, tile count) |
| Ring test drives 6 tile rows for every segment | `entry_error` failed in every segment |
| Lockstep test drives the band top *y* | `entry_error` high in 49,525 cycles, 3 failed |
| Directed `rejection` with the second window at *x* 16 | 4 failed, among them `entry_error` |

## Not checked

`late-full` and its longer lockstep and lane runs, other seeds and the
top-level testbench were not run. The scheduler's testbench and its planted
fault do not build yet and belong to the scheduler's work.

## After the lane's fix for frames of 8 stages or less

The lane was then changed so that a window it drops in a frame of 8 stages
or less starts no segment. The ring test's 61 `idle` and `band_loaded`
failures went away, but one segment then needed 5,535 attributions of its
commits to windows, above the test's limit of 4,096, and the test failed its
`progress` check, as it must when it cannot decide. The limit is the test's
own capacity, not a property of the lane, so it was raised to 16,384:
`make late-ring` then passed with 1,778,674 checks, 0 failed (at most 5,535
attributions, 0 capped), in 55 s.
