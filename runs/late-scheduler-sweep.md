# Group-sweep segment scheduler

The segment scheduler was rewritten for the group sweep of eight window rows
with run scan's survivor storage, to feed the lane of this branch (32-row
band, `entry_band_top`, `entry_band_rows`, 128-window queue). The rules are
in the late stages chapter, sections "Segments", "Segment scheduler" and
"Keep row". `kb_engine` now passes the strips' `rows_written` to the
scheduler and the band top and tile rows to the lanes, and collects the
lanes' `entry_error` without using it. `kb_pkg` gained `LATE_GROUP_ROWS` (8).

## What changed and why

The old scheduler closed a segment per window row in arrival order, so the
lanes got segments of one row. The new one keeps a list per window row and
merges the lists of a group by column, which puts the windows in the column
order that the lane's ring needs (review case E1). A segment may close on the
group's last row, on a full store, or when the strip is within 3 rows of an
overrun, which needs the strips' write rows (E2). `keep_row` now includes the
row of the oldest waiting survivor (E3). The survivors are kept in linked
lists whose places are freed as their windows leave, so a scale fills by its
waiting survivors and not by a span (E4). A segment goes only to an idle lane,
whose 128-window queue takes it whole (E5).

The pointers cost no EBR. The scanner's score after stage 7 has 12 bits, so a
survivor is 23 bits and its 10-bit pointer fits the same 36-bit word. Each
region of 1,024 places is two DP16KD, and the unit has six DP16KD, four more
than before and three fewer than the seven more that the rates chapter estimated
for separate pointer memories. Each scale keeps one place open for its next
survivor, so a scale holds one survivor fewer than its entry count (1,023 for
scales 0 and 1, 63 for each of scales 5 to 8).

Two choices differ from the rates chapter. The lane term of `keep_row` is the
head row that the scale had at the dispatch, not the band top *T*. With *T*
for the lanes and the survivor's row for the waiting term, `keep_row` falls
back to *T* at every dispatch made while the head row is past *T*, and the
strip would flag an overrun of rows that no window reads. The merge gives one window a cycle, but a row
taken in two consecutive cycles waits a cycle, because the next entry's
place is only known once the previous one has been read. The scale is chosen
by strip deadline, rated one scale a cycle as scanner B does.

## Figures

| Unit | Version | LUT4 | CCU2C | DPR16X4 | FF | DP16KD | LUT sites | Fmax, seed 1 |
|---|---|---|---|---|---|---|---|---|
| `kb_segment_scheduler` | row segments (c35b60e) | 1,289 | 136 | 46 | 865 | 2 | 1,837 | 93.20 MHz |
| `kb_segment_scheduler` | group sweep | 7,183 | 751 | 49 | 3,355 | 6 | 8,979 | 45.83 MHz |

Commands, in a scratch folder with copies of the package and the unit:

    yosys -q -p "read_slang --top kb_segment_scheduler kb_pkg.sv kb_segment_scheduler.sv; synth_ecp5 -nowidelut -top kb_segment_scheduler; tee -o sched.stat stat"
    yosys -q -p "read_slang --top late_scheduler_timing kb_pkg.sv kb_segment_scheduler.sv scheduler_timing.sv; synth_ecp5 -nowidelut -top late_scheduler_timing -json wrap.json"
    nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --json wrap.json --freq 100 --seed 1

`scheduler_timing.sv` is the committed harness `late_scheduler_timing` with
the three new ports added and every port registered. The Fmax figures are
nextpnr's final ones after routing. The old unit was run the same way, with
the committed harness unchanged.

The new unit is almost five times the old one in LUT sites and misses the
75 MHz engine clock. Before mapping, Yosys counts 1,160 one-bit multiplexers,
938 one-bit ANDs and 29 memories. The per-scale registers that are read at a
variable scale (head row, rows done, open place, stored count), the listed
bits of the row rings and the head and second registers of the merge are the
likely bulk, but no breakdown was made.

Two paths were cut on the way. The first version reached 26.98 MHz, limited
by the decision, which took the lowest head column through a chain of eight
compares and then the band reach and the row compares in the same cycle. The
lowest column now comes from a tree a cycle before the decision. The next
version reached 32.51 MHz, limited by the deadline rating, which now takes
three stages. The remaining critical path (21.8 ns) is the merge step: from
the head registers through the band compares and the lowest-head tree to the
list read request and the head register enables. It needs the choice of the
next row to be registered, for example by choosing a cycle ahead from the
heads and the entries after them.

## Top-level runs

Built once with `make tb-build` (Verilator on three cores) and run with
`make -j3 tb-normal3 tb-deadline tb-normal5` on the final RTL:

| Scenario | Result |
|---|---|
| `normal3` | 32 passed, 0 failed. Six frames, none withheld |
| `normal5` | 32 passed, 0 failed. Six frames, flags none, 4 or 6 records each, none withheld |
| `deadline` | 76 passed, 0 failed. Crossing at `GAP` 8 with line blanking 75 to 76, 10 frames withheld with `WITHHELD` and `LATE`, as the sweep intends |

`normal5` is listed as a known miss, so `make test` will now report it as a
listed miss that passes until the list is updated.

## Unit bench

A bench of its own (not committed) drives random frames of nine scales, with
scale 0 on input 0 and scales 1 to 8 interleaved by row on input 1, random
input stalls and seven lane models that take a segment only while idle. It
checks every window against the segment rules (one scale, ascending column,
at most *b* + 72, rows *T* to *T* + 7, *T* a multiple of 8, *R* of 6 to 8 and
at least the row offset needs, at most 128 windows), every score, that every
survivor arrives exactly once, `keep_row` against every waiting or loading
survivor in every cycle, and `frame_done` at the end. Seeds 1 to 7 with
survivor densities of 5% to 95% pass on the final RTL (44,225 to 183,979
checks, segments of up to 128 windows). A copy with a band reach of 73 fails
with 57 errors, and a copy whose waiting term is the scanner's row fails with
20,149 `keep_row` errors.

## Not checked

The unit misses the 75 MHz engine clock out of context (45.83 MHz) and is
almost five times its previous area, so it is not ready for the whole
design, which was neither synthesized nor packed with it. The bench does not
check when a segment forms (the rules on row *L*, the full store and the
strip guard), the deadline order or a frame abort. The scheduler's own unit
test and the lane's do not build in this branch yet. The cycle model has not
been run with the RTL's open place, its merge wait on a single row or its
lane term of `keep_row`. Only seed 1 of place and route was run.
