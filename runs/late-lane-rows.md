# Late lane for segments of up to nine window rows

The lane now serves the 32-row band, so that one segment can hold windows of
up to nine consecutive window rows, as the rates chapter's "Late side,
buildable arrangement" recommends. The specification's "Band load",
"Pipeline", "Issue", "Counting and output" and "Frame control" subsections
and the lane's port table give the new behaviour. The later steps of that
arrangement (tile-gated ring, front-first issue, back-to-back issue after 32
stages, prefetch of the next segment) are not built.

Every window now comes with the segment's band top (`entry_band_top`) and
tile rows (`entry_band_rows`, 6 to 8). The lane takes both from the first
window, requests tile rows *T* / 4 to *T* / 4 + *R* - 1 of each tile column
and writes them as band tile rows 0 to *R* - 1. Each slot keeps the window's
row offset, which goes to the band as `read_row` and to the detection as
*y* = *T* + *o*. A window outside the band, past the column reach or below
the column of the last window taken is dropped and sets the sticky
`entry_error`, which `frame_start` clears. The ring rule, issue, replay,
epochs, the 10-cycle loop, counting, the output queue and frame control are
unchanged. `kb_pkg` gains three sizes: `LATE_SEGMENT_ROWS` (9),
`LATE_SEGMENT_WINDOWS` (128) and `LATE_BAND_TILE_ROWS` (8).

The window queue holds 128 windows in a DP16KD of its own, so a lane has two
(the parameter RAM keeps its upper half free). A DP16KD read is registered,
so the RAM is read one word ahead into a front and a next register, and the
fill still decides on a register. Reads go on at one a cycle, and a window
reaches the front three cycles after it is taken instead of one. The ring
cannot see a window on its way to the front register, so `ring_first` now
holds while the queue is not empty and the front register is. Without that
hold the lane's ring fails in the bench below at the start of the first
segment, because two windows taken in consecutive cycles let *f* pass the
first one.

The first version checked every window with subtracts from the band start
and top and a compare of the offsets. It placed at 91.19 MHz with the static
placer, with the check on the critical path from the entry registers to the
queue count:

```
Info:   clk-to-q  0.46  0.46 Source lane.segment_band_TRELLIS_FF_Q_7.Q
Info:      setup  0.00  10.97 Source lane.queue_count_TRELLIS_FF_Q_6.DI
Info: 3.85 ns logic, 7.12 ns routing
```

The later windows are now compared with registers set at the segment start
(band top and bottom, the column reach and the last column taken, which
starts at the band start), and only the first window's row goes through a
subtract. The static placement then reaches 99.30 MHz. The bottom row and
the reach were then given one more bit, so that they cannot wrap for a band
near row 1023 or column 2047. The final lane places at 98.84 MHz with the
static placer, still on the entry path, and at 94.53 to 99.92 MHz on three
HeAP seeds, where the critical path is the issue choice or the commit's
margin, as before this change:

```
seed 1: Source lane.selected_slot_TRELLIS_FF_Q_1.Q ... lane.slot_at_last_TRELLIS_FF_Q_3.DI, 2.54 ns logic, 7.47 ns routing
seed 2: Source lane.slot_replay_TRELLIS_FF_Q_10.Q ... lane.selected_mask_TRELLIS_FF_Q_11.DI, 2.75 ns logic, 7.80 ns routing
seed 3: Source lane.slot_valid_TRELLIS_FF_Q_5.Q ... lane.margin_TRELLIS_FF_Q_13.DI, 3.41 ns logic, 7.16 ns routing
static: Source held_entry_window_TRELLIS_FF_Q_11.Q ... lane.queue_count_TRELLIS_FF_Q_6.DI, 3.56 ns logic, 6.56 ns routing
```

## Figures

| Figure | Before (cc8ca5e) | After | Command |
|---|---|---|---|
| `LUT4` | 2,817 | 2,388 | A |
| `CCU2C` | 291 | 353 | A |
| `TRELLIS_DPR16X4` | 149 | 168 | A |
| `TRELLIS_FF` | 1,413 | 1,522 | A |
| DP16KD | 1 | 2 | A |
| LUT sites (`LUT4` + 2 `CCU2C` + 6 `TRELLIS_DPR16X4`) | 4,293 | 4,102 | A |
| In the harness, `TRELLIS_COMB` after packing | 4,545 | 4,403 | B |
| In the harness, seeds 1, 2 and 3 | 96.49, 96.34 and 91.27 MHz | 99.92, 94.82 and 94.53 MHz | B |
| In the harness, static placer | 93.01 MHz | 98.84 MHz | C |

The band accounts for most of the change. Alone it went from 2,818 to 2,564
LUT sites with 32 more `TRELLIS_DPR16X4` (run record `late-band-32.md`). The
rest of the lane went from 1,475 to 1,538 LUT sites. The window queue left
distributed RAM (13 `TRELLIS_DPR16X4` fewer) and the checks, the front and
next registers and the row offsets added 61 `LUT4` and 40 `CCU2C`.

| Step | `LUT4` | `CCU2C` | `TRELLIS_DPR16X4` | FF | LUT sites | B, seeds 1 to 3 | C |
|---|---|---|---|---|---|---|---|
| Before | 2,817 | 291 | 149 | 1,413 | 4,293 | 96.49, 96.34, 91.27 MHz | 93.01 MHz |
| Rows, queue in a DP16KD, checks by subtract | 2,392 | 336 | 168 | 1,500 | 4,072 | 98.89, 98.46, 98.66 MHz | 91.19 MHz |
| Later windows checked against registers | 2,390 | 351 | 168 | 1,520 | 4,100 | 95.92, 102.03, 99.24 MHz | 99.30 MHz |
| Bottom row and reach one bit wider | 2,388 | 353 | 168 | 1,522 | 4,102 | 99.92, 94.82, 94.53 MHz | 98.84 MHz |

- A: `yosys -q -p "read_slang --top kb_late_lane rtl/pkg/kb_pkg.sv
  rtl/engine/kb_late_band.sv rtl/engine/kb_late_lane.sv; synth_ecp5
  -nowidelut -top kb_late_lane; tee -o lane.stat stat"`. The before figure
  is the same command on the three files of cc8ca5e, the lane with the old
  band.
- B: `synth_ecp5 -nowidelut -top late_lane_timing -json lane.json` on the
  lane files and the timing harness, then `nextpnr-ecp5 --85k --package
  CABGA554 --speed 7 --out-of-context --json lane.json --freq 100 --seed n`.
- C: the same netlist with the options of `make late-ooc` (`--placer static
  --threads 1 --freq 100`).

The harness in `tb/unit/late/late_lane_timing.sv` still elaborates, but it
leaves `entry_band_top` and `entry_band_rows` undriven (slang warns
`unconnected-input-port`) and Yosys then removes 178 `LUT4` and 49 `CCU2C`
of the lane (2,203 `LUT4` and 304 `CCU2C` in the harness, against 2,381 and
353 with the inputs connected). B and C therefore use a copy, kept outside
the repository, that registers the two new inputs and `entry_error` like the
other ports. The before figures use the harness of cc8ca5e. `make late-ooc`
itself was not run. Yosys is 0.69 and nextpnr-ecp5 is 0.11.1.

## Checks

A bench kept outside the repository drives the lane with random segments
against a plain reference of the cascade. Each segment has a random
scale, band top and 6 to 8 tile rows, and windows in ascending column order
with their rows spread over every allowed offset. Segment shapes are single
windows, sparse, dense (64 to 128 windows), full (128), wide, long-running
and trickling windows with pauses of up to 600 cycles. Windows are sent back
to back when the bench does not stall (20% of cycles), and every eighth
segment follows the one before without a wait. In 30% of the segments the
bench adds one to four rule breakers (row offset past the band, row above
the top, column past the reach, column below the last window taken, some of
them first in the segment), or sends a band top that is not a multiple of 4
or a row count outside 6 to 8. In 20% the later windows carry random band
tops and row counts, which the lane must ignore. The tables lose a quarter
of the reads at random (never on the lane's turn), the crossbar accepts 70%
of requests and grouping takes 60% of the offers. Images mix pixels near 0,
near 100 and uniform, so that cells tie.

The bench compares every detection and the committed evaluations with the
reference every 25 segments and at the end, checks `entry_error` after each
wait and its clearing by `frame_start`, checks the scale, rows and columns of
every tile request and the tile count of every segment, fails when
`band_loaded` is high with a tile still missing, checks that no tile column
at or past a window's first column plus four was requested when the window
issues, and ends with an abort in mid-segment (idle within 64 cycles, then a
clean segment) and a frame of 8 stages in which nothing may be evaluated.

| Run | Windows (dropped) | Tiles | Issue, cycles with windows | Result |
|---|---|---|---|---|
| seed 1, 200 segments | 10,504 (1,002) | 10,154 | 376,101 of 403,140 | 47,117 passed, 0 failed |
| seed 2, 200 segments | 11,161 (850) | 11,178 | 399,859 of 430,323 | 51,404 passed, 0 failed |
| seed 3, 200 segments | 10,038 (667) | 10,854 | 361,935 of 393,094 | 48,709 passed, 0 failed |
| seed 4, 200 segments | 9,487 (799) | 10,100 | 344,287 of 374,012 | 45,878 passed, 0 failed |
| seed 7, 60 segments, 256 stages | 3,621 (161) | 3,264 | 739,486 of 760,705 | 14,392 passed, 0 failed |
| seed 8, 300 segments, half the reads lost | 14,900 (1,419) | 16,060 | 684,284 of 764,072 | 71,199 passed, 0 failed |

No run held `entry_ready` low within a segment. Each of these changes to the
lane, built in the same bench (seed 1, 50 segments), fails:

| Planted change | Result |
|---|---|
| Detection *y* without the row offset | 918 failed |
| `read_row` tied to 0 | 2,424 failed |
| First window's row limit one higher | 3 failed |
| Later windows' bottom row one higher | 4 failed |
| Column reach 73 | 124 failed |
| No column order check | 134 failed |
| Tile rows fixed at 8 | 20,138 failed |
| Later windows' row offset from their own band top | 371 failed |
| Tile requests one tile row low | 3,907 failed |
| Ring one tile column too long | 44,076 failed |
| Ring step while the front register is empty | 2,327 failed |
| Fetch into a full front and next pair | 1 failed (no progress) |
| Front register ignoring the next register | 1 failed |

`verilator --lint-only -Wall tb/unit/late/lint.vlt rtl/pkg/kb_pkg.sv
rtl/engine/kb_late_band.sv rtl/engine/kb_late_lane.sv --top-module
kb_late_lane` and `read_slang` of the same files pass with no warning, and
`make late-lint` and `make doc-check` pass (3 passed, 0 failed).

At the top level, the testbench ran on a list of the design files with a
copy of `kb_engine` that connects the new inputs as the present scheduler
needs them (`entry_band_top` = 4 ⌊*y* / 4⌋, and 6 tile rows when *y* is a
multiple of 4, otherwise 7). `make tb-normal3 tb-deadline` with
that list gives the same results as the files of cc8ca5e:

```
before: 32 passed, 0 failed (normal3), 64 passed, 0 failed (deadline)
after:  32 passed, 0 failed (normal3), 64 passed, 0 failed (deadline)
both:   PASS deadline sweep: crossing at GAP 17 with line blanking 67 to 68, repeats late then in time; 6 late, 8 in time
```

## Failing and not checked

The committed lane testbenches do not drive the new inputs, so they fail
until they are rewritten. `make -k late-test late-ring late-directed` gives:
`tb_late_lane` does not build (it connects by `.*` and reads `dut.tile_rows`),
`tb_late_band` does not build (`row_offset`, already so before this change),
`late-ring` fails 2,647 of 4,163 checks (among them 504 on `band_loaded`
and 454 on detections), and the three directed tests fail 2, 1 and 73
checks. All of them leave the new inputs unconnected. The lane's edits in
`late-planted` and `late-directed-planted` still apply, but their benches are
the ones above, and the two edits of the band no longer apply since the band
was rewritten. `make lint` fails with `PINMISSING` for the three new ports at
the lane instance in `kb_engine`, and the top-level build gives the lanes no
band top or row count until `kb_engine` connects them from the scheduler.
With the connected copy the whole-design Verilator lint reports only the
empty `entry_error` pin of that copy.

In the whole design, `entry_window` comes from the scheduler's survivor RAM
through a select, so the first window's row subtract and the later windows'
compares follow the RAM's clock-to-output delay. The harness registers the
inputs and does not show that path. The whole design was not synthesized,
the lane was placed alone and not seven times, hold was not looked at and
the cycle model was not run.
