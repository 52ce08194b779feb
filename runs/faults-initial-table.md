# Planted faults: the first table

## What was run

The table `tests/cases/planted_faults.tsv` was drawn with
`make faults-draw FAULTS_SEED=1 FAULTS_RTL=4 FAULTS_FLOW=2` (rows F001 to
F006) before any run, and it was then run with `make faults-selftest faults`
from an environment with an empty `HOME`. All runs are of 2026-12-21 on a
shared machine with a load average near 10, two rows at a time.

## First run: F002 missed

The first run (08:46 UTC) caught five rows and missed F002, a
`constant-off-by-one` that widens a part select in the vertical line-buffer
word of `kb_scaler`:

```
faults: F002: planted constant-off-by-one at rtl/engine/kb_scaler.sv:473: else write_data[8*t +: 9] = stored[t+1];
faults: F002: MISSED, scaler-test passed in 32 s with the fault planted
5 passed, 1 failed
```

The loop in that `always_comb` runs upward, and iteration t+1 always writes
bits 8(t+1) to 8(t+1)+7, whichever branch it takes. The extra ninth bit is
therefore overwritten in the same evaluation, and the fault cannot be seen.
This was shown by reading the code. A Yosys equivalence run
(`equiv_make`, `equiv_simple -undef`) proved 1,532 of 1,808 cells and left
276 unproven behind the line-buffer memory, where `equiv_induct` has no model
for `$mem_v2`, so it does not count as a proof. F002 was set to
`equivalent` with its reason, and `make faults-draw` with the same settings
added F007.

## Second run: F007 missed

The second run (08:51 UTC) caught every live row except F007, which sets
the default of `write_row` in the band cache write of `kb_late_lane` to
`'1`:

```
faults: F007: planted constant-off-by-one at rtl/engine/kb_late_lane.sv:397: write_row[bank][column] = '1;
faults: F007: MISSED, late-test passed in 78 s with the fault planted
```

Every bank whose `write_enable` is raised has `write_row` assigned in the
same branch, and `kb_late_band` writes a bank only while its `write_enable`
is high, so the default is never stored. F007 was set to `equivalent` on
that reasoning (no formal check was run), and the next draw added F008.

## Third run

The third run (08:59 UTC) caught all six live rows and took 3 min 44 s for
the self-test and the run together, with each row starting from its check's
passing build.

## F007 removed

Before the fourth run (09:27 UTC), a rewrite of the band write in
`kb_late_lane` removed the default assignment of `write_row` altogether. The
self-test failed the row, and the run was not reached:

```
faults: selftest F007: FAIL: as committed: anchor ambiguous in rtl/engine/kb_late_lane.sv: lines 423 and 347 score 0.78 and 0.76
7 passed, 1 failed
```

The logic of F007 is deleted, so the row was removed from the table. It was
an equivalent row, so the live count did not change. The draw now numbers a
new row after the highest id, so F007 is not reused.

## Fifth run

The fifth run (09:31 UTC) passed the self-test on all seven rows and caught
all six live rows in 4 min 21 s (the `late-test` baseline alone took 100 s):

| Row | Operator | Line | Check | First run | Fifth run |
|---|---|---|---|---|---|
| F001 | constant-off-by-one | `kb_segment_scheduler` rows done | `late-test` | caught | caught |
| F002 | constant-off-by-one | `kb_scaler` line-buffer word | `scaler-test` | missed | equivalent |
| F003 | invert-comparison | `kb_registers` clamp | `control-unit` | caught | caught |
| F004 | stick-at-zero | `kb_segment_scheduler` dispatch | `late-test` | caught | caught |
| F005 | drop-line | LPF `sensor_data[9]` site | `control-manifest` | caught | caught |
| F006 | change-io-type | LPF `sensor_pclk` standard | `control-manifest` | caught | caught |
| F007 | constant-off-by-one | `kb_late_lane` band write default | `late-test` | not drawn | removed |
| F008 | stick-at-zero | `kb_luma_front` square | `front-unit` | not drawn | caught |

```
faults: F001: caught by late-test in 45 s: FAIL: scale 5 keep row 2 above pending row 1
faults: F003: caught by control-unit in 47 s: FAIL WIDTH clamp high: got 0x00000030, expected 0x00000500 at 67760000
faults: F008: caught by front-unit in 37 s: FAIL 421558134: luma report 0: sum 600624 squares 0, expected 600624 139541632
faults: F004: caught by late-test in 61 s: FAIL: scale 6 keep row 1 above pending row 0
6 passed, 0 failed
```

The second run built every row from scratch and took 4 min 31 s for the same
number of live rows. Starting from the baseline's products cut F001 from
79 s to 30 s in a separate run of the `late-test` rows.

## Runner on bad input

A copy of the table with the anchor and scope of F005 replaced by a port
that does not exist (`sensor_strobe` at `K9`) was run with
`tools/plant_faults.py run --only F005,F006`. It reported
`F005: NOT APPLIED: anchor not found in constraints/kb_top.lpf` and
`1 passed, 1 failed`, and exited with status 1. The self-test on the same
copy failed F005 with `as committed: anchor not found` and exited with
status 1. A table with columns missing stopped with `0 passed, 1 failed`.
The missed rows of the first two runs show the other failure path.

The first try of the bad anchor kept the old scope, and the rename rule
matched both vanished names to `sensor_data[9]` and `D1`, so the fault was
planted on the original line. The rule was then limited to at most half of
the anchor's names (or one), and the case above was rerun.

## Flow settings

No row of the table falls on `mk/flow.mk` or `flow/synth.tcl`. To see what
such a row would cost, a scratch table outside the repository was drawn with
seed 7, and it put a `change-option` row (`--85k` becomes `--45k`) on the
`pack` line of `mk/flow.mk`. Its baseline, a full synthesis of `kb_top`
through `flow/synth.tcl`, was still running after 20 min 50 s and was
stopped. With the default limit of 300 s, a flow-settings row would end as
`check broken`, so `make faults` would fail as soon as one is drawn.

## Not checked

No row uses the top-level testbench yet. The rename case of the
self-test is not followed for F004, because two lines of
`kb_segment_scheduler` become equally good. That row would need a new anchor
after such a rename.
