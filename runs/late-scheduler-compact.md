# Compact group-sweep segment scheduler

The group-sweep scheduler was rewritten to fix the two faults its unit test
found, to bring its area down and to shorten its slowest paths. The segment
rules, the ports and what the lanes see are unchanged. The new behaviour is
in the late stages chapter, sections "Survivor storage", "Dispatch" and
"Keep row".

## The two faults

Dispatch stopped for good because of two faults that meet. A traced run of
seed 1 (a copy of the scheduler with a monitor, in the build folder) showed
the dispatcher in its merge state on scale 6, group 0, with no head loaded,
no row live and no window held, from cycle 88,002 to the end of the frame.
Row 7 of the group was still marked as listed, but its head equalled its list
end:

    DBG2 88002 empty segment: scale 6 top 0 snap_head 7 snap_done 9 row_listed 10000000 row_live 00000000
    DBG2   row 7 head 821 end 821 hv 0 x 21 limit 2112

First, a row that a segment emptied while the scanner was still in it kept
its listed bit when the scanner moved on to the next row before the segment
ended. The clear compared the open place with the row's end, and the next
row's survivors had moved the open place. The head row then stayed on the
empty row. Second, a segment whose group held no window in the band (here
the scale was full, so the group could close) never left the merge state,
because it waited for a held window that never came. With the dispatcher
stuck, scale 0 and scanner B's scale filled up and both inputs stopped.

The `keep_row` lag of 12 to 13 cycles came from the lane sweep. A lane's
`band_loaded` rose in cycle 700 and `lane_loading` cleared in cycle 702, just
after the sweep had visited that lane in cycle 699. The next sweep visited
it in cycle 706 and published in cycle 713, so `keep_row` moved in cycle 714.
The stated 10 cycles did not count the register of `lane_loading`, the wait
for the lane's next visit, the closing cycle and the output register.

## What changed

The new unit visits one scale a cycle. A visit moves the head row to the
first row of the head group that still holds a survivor (up to the next
group), rates the scale by strip deadline and sets `keep_row` of the scale
to its head row or to the row of the oldest lane still loading one of its
segments. The oldest lane has the lowest row because a scale's head row
never falls. Whether a row holds a survivor comes from three sources that
have one writer each: a bit kept with every row end by the input, the rows
that the last group read took in with the rows that still hold survivors
(written when the dispatcher leaves the group, so an empty group read also
clears them), and a flag for the scanner's current row that the group read
clears. A group read that finds nothing now returns to idle.

Per-scale state moved from registers behind wide selects into distributed
RAM read at one scale a cycle: the input state of scales 1 to 8, the head
rows, the group state, the heads of the head group and the row-end bits. The
row end table moved into a seventh DP16KD. The merge keeps the order of the
eight row heads in a matrix of 28 bits, so each cycle compares only the new
head of the row that gave the window with the other heads, and the next row
is known a cycle ahead. The heads and the entries after them are in
distributed RAM read at the chosen row. The deadline product uses one
`MULT18X18D`. The free-place cache holds one place.

## Figures

| Unit | LUT4 | CCU2C | DPR16X4 | FF | DP16KD | MULT18X18D | LUT sites | Fmax, seed 1 |
|---|---|---|---|---|---|---|---|---|
| Before (8e6ae0e) | 7,183 | 751 | 49 | 3,355 | 6 | 0 | 8,979 | 48.66 MHz |
| After | 2,264 | 208 | 72 | 1,133 | 7 | 1 | 3,112 | 59.82 MHz |

LUT sites count a `CCU2C` as two and a `TRELLIS_DPR16X4` as six. The area
comes from

    yosys -q -p "read_slang --top kb_segment_scheduler rtl/pkg/kb_pkg.sv rtl/engine/kb_segment_scheduler.sv; synth_ecp5 -nowidelut -top kb_segment_scheduler; tee -o <file> stat"

and the clock from `make build/late/ooc/scheduler_pnr.log` (harness
`late_scheduler_timing`, `synth_ecp5 -nowidelut`, nextpnr `--freq 100`).
The figure before is the one of `runs/late-scheduler-sweep-test.md`. Seeds 2
and 3, run by hand with the same netlist and options and `--seed 2` or
`--seed 3`, give 57.57 and 56.64 MHz. After packing, the harness takes 3,288
`TRELLIS_COMB`, 72 `TRELLIS_RAMW` and 1,572 flip-flops.

The area misses the 3,000 target by 112 sites, and the clock misses 100 MHz.
The critical path (16.7 ns) runs from the visited scale through the head row
and group state reads, the slack adder, the guard and the candidate to the
start of a group read and the clear of the current row's flag. It needs the
visit split into a read stage and a decision stage, which also needs the
group read to take its close conditions from the decision stage a cycle
after it begins. That was not done.

## Checks

| Check | Command | Result |
|---|---|---|
| Lint | `make late-lint` | passed (exit 0) |
| Unit test | `make late-scheduler` | before: 7,158,879 passed, 65,939 failed; after: 8,230,954 passed, 0 failed |
| Planted faults | `make late-planted` | all caught, exit 0; scheduler `reach`: 417 failures of check band; `guard`: 176 failures of check segment close |
| Top level, `normal3` | `make -j3 tb-normal3 tb-normal5 tb-deadline tb-overrun tb-limit` after `make tb-build` | 32 passed, 0 failed |
| Top level, `normal5` | same run | 32 passed, 0 failed |
| Top level, `deadline` | same run | 76 passed, 0 failed, crossing at `GAP` 8 with line blanking 89 to 90 |
| Top level, `overrun` | same run | 28 passed, 0 failed |
| Top level, `limit` | same run | 49 passed, 0 failed |

The unit test after the change, seed 1:

    tb_segment_scheduler: 3735 segments, 130532 windows, 461 cut at 128 windows, largest 128
    tb_segment_scheduler: tile rows 6, 7, 8 in 386, 1674, 1675 segments
    tb_segment_scheduler: closes after row L 778, past the reach in row L 50, on a full scale 259, near the strip limit 2649
    8230954 passed, 0 failed

All nine frames run to their end, including the three that stopped before.

## Not run or not checked

The deadline sweep now crosses at line blanking 89 to 90 against 75 to 76
with the scheduler before, so the late side of that scene ends later. The
cause was not looked into. Likely parts are the longer start of a segment
(a wait of up to nine cycles for the chosen scale's visit) and the later
`frame_done`, which waits for the visit that sees the scale complete.

The `sed` lines of both planted scheduler faults still match the new source
unchanged. The whole design was not synthesized or packed with the new unit, and the
cycle model was not run, because the merge rate and the rule for a row taken
twice in a row are unchanged. The unit test ran on seed 1 only. The
top-level build used three build jobs instead of six to stay within four
cores.
