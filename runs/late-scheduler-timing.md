# Segment scheduler at 100 MHz out of context

The compact segment scheduler placed at 59.82, 57.57 and 56.64 MHz out of
context (seeds 1 to 3, `runs/late-scheduler-compact.md`). Its critical path
(16.7 ns) ran in one cycle from the visited scale through the head row and
group state reads, the slack adder, the guard and the candidate to the start
of a group read and the clear of the current row's flag. The ports, the
segment rules and what the lanes see are unchanged. The new behaviour is in
the late stages chapter, sections "Segments", "Survivor storage", "Dispatch"
and "Keep row".

## What changed

A visit now takes three cycles. The first reads the scale's input state, head
row, group state and row-end bits into registers, the second moves the head
row and judges the head group, and the third may begin the group read. A
`row_end` or survivor of the scale taken during the first two cycles is seen
by the judging stage, so that the group read is deferred (row end) or the
fresh flag of the scanner's row is kept (survivor). The strip guard is judged
from the head row before the move and counts only when the head row stays.
While a group is merged and a head has passed the band or the window limit
has cut the segment, the scale is rated again, so the next segment of the
same group is chosen by the time the dispatcher leaves.

The other long paths were cut at the same time:

- The ring check is a flag per scale, set by the row end that fills the ring
  and cleared by the visit that moves the head group on, in place of a
  subtraction in front of `survivor_ready`.
- The full flags and the region's ready flag are computed from the state
  before the step, and a region's memory is written a cycle late from a
  register. The stack is not read back while that write is pending.
- The free lane is taken a cycle before the decision, and the full scale is
  taken in the band check cycle.
- The merge holds the row that goes next in a register and finds the row
  after it from the kept order, so the compare of the new head only chooses
  between the two. The band limit is read from the entry RAM during the band
  check, which keeps a select out of the order compares.

## Figures

| Unit | LUT4 | CCU2C | DPR16X4 | FF | DP16KD | MULT18X18D | LUT sites | Fmax, seeds 1, 2, 3 |
|---|---|---|---|---|---|---|---|---|
| Before (3c8e186) | 2,264 | 208 | 72 | 1,133 | 7 | 1 | 3,112 | 59.82, 57.57, 56.64 MHz |
| After | 2,259 | 205 | 72 | 1,569 | 7 | 1 | 3,101 | 102.27, 105.30, 101.07 MHz |

LUT sites count a `CCU2C` as two and a `TRELLIS_DPR16X4` as six. Both area
rows come from

    yosys -q -p "read_slang --top kb_segment_scheduler rtl/pkg/kb_pkg.sv rtl/engine/kb_segment_scheduler.sv; synth_ecp5 -nowidelut -top kb_segment_scheduler; tee -o <file> stat"

run on the file of 3c8e186 and on the working tree. The flip-flops grow by
436 (38%), because every visit carries its state through two stages. The
LUT sites fall by 11.

The clock after the change comes from `make build/late/ooc/scheduler_pnr.log`
(harness `late_scheduler_timing`, nextpnr `--freq 100`) for seed 1, and from
the same nextpnr command with `--seed 2` and `--seed 3` on the same
`scheduler.json`. All three runs exit with status 0. The clock figures before
are those of `runs/late-scheduler-compact.md` and were not run again. After
packing, seed 1 takes 3,269 `TRELLIS_COMB`, 72 `TRELLIS_RAMW` and 2,004
flip-flops:

    Info: Max frequency for clock 'clk': 102.27 MHz (PASS at 100.00 MHz)
    Info: Max frequency for clock 'clk': 105.30 MHz (PASS at 100.00 MHz)
    Info: Max frequency for clock 'clk': 101.07 MHz (PASS at 100.00 MHz)

The critical paths are now 9.78 ns from `walk_scale` through the head row
and row-end bit reads to `visit_seen_word` (seed 1), 9.50 ns from `state` to
the write data of `row_head_table` (seed 2) and 9.89 ns from the harness
reset register to the write data of `rest_seen_word` (seed 3). Routing takes
about three quarters of each.

## Checks

| Check | Command | Result |
|---|---|---|
| Lint | `make late-lint` | passed (exit 0) |
| Unit test, seed 1 | `make late-scheduler` | 9366755 passed, 0 failed |
| Unit test, seeds 2 and 3 | `tb/unit/late/check_run.sh pass <log> build/late/tb_scheduler/Vtb_segment_scheduler +seed=N` | 8798415 passed, 0 failed; 8935031 passed, 0 failed |
| Planted faults | `make late-planted` | all caught, exit 0; scheduler `reach`: 461 failures of check band; `guard`: 184 failures of check segment close |
| Top level, `normal3` | `make -j3 tb-normal3 tb-normal5 tb-deadline tb-overrun tb-limit` after `make tb-build` | 32 passed, 0 failed |
| Top level, `normal5` | same run | 32 passed, 0 failed |
| Top level, `deadline` | same run | 76 passed, 0 failed |
| Top level, `overrun` | same run | 28 passed, 0 failed |
| Top level, `limit` | same run | 49 passed, 0 failed |

The deadline sweep gives

    PASS deadline sweep: crossing at GAP 8 with line blanking 89 to 90, repeats late then in time; 7 late, 10 in time

The unit test of seed 1 ends with

    tb_segment_scheduler: 4905 segments, 135014 windows, 456 cut at 128 windows, largest 128
    tb_segment_scheduler: tile rows 6, 7, 8 in 415, 2603, 1887 segments
    tb_segment_scheduler: closes after row L 789, past the reach in row L 72, on a full scale 855, near the strip limit 3190

## The deadline crossing

The deadline sweep was run again with counters added to copies of three
schedulers in the build of the present tree: the group-sweep scheduler of
8e6ae0e, the compact one of 3c8e186 and the new one. The counters were in
copies outside the worktree and are not part of the change.

With the scheduler of 8e6ae0e and every other file of the present tree, the
sweep crosses at line blanking 83 to 84, not at the 75 to 76 of
`runs/late-scheduler-sweep.md`. About half of the shift therefore comes
from other changes made between that run and 8e6ae0e, which were not traced.
The compact scheduler of 3c8e186 and the new one both cross at 89 to 90.

The sweep plays the scene and its mirror image in turn, so every step of
the fine search plays the other frame. At the crossing the late attempts are
all the plain scene and the attempts in time all the mirror image. With the
new scheduler the plain scene is late at 89 and in time at 94, and the
mirror image is in time at 90 and 91. The crossing thus mixes a change of
blanking with a change of frame.

Per frame the scheduler is idle for about 92% of the cycles, and nearly
every frame has 38 segments with each scheduler. For the plain scene the
time from the last `row_end` to `frame_done` is 983 to 1,036 cycles with the
new scheduler and 1,031 to 1,076 with the compact one, against 967 to 1,014
with the scheduler of 8e6ae0e. For the mirror image the new scheduler is not
slower. The extra time is spent before each segment starts. The group read
and decision take 1,056 to 1,078 cycles a frame (about 28 a segment) against
904 to 920 (about 24), and the dispatcher waits with a choice made but no
group read started for 531 to 620 cycles a frame against 374 to 457. The
merge itself is shorter (1,978 to 2,083 cycles against 2,026 to 2,126).

The later start of each segment, the first suspect of
`runs/late-scheduler-compact.md`, is therefore the larger part of the cause.
The later `frame_done` adds at most one round of visits after the last scale
is complete, which the counters above do not include, and was not measured
on its own. Nothing was changed for either, because a shorter wait for the
chosen scale's visit needs the group read to start from a state that was not
read at that visit, and a shorter group read is a change of its own.

## Not run or not checked

The unit test's seeds 2 and 3 were run by hand, because `mk/late.mk` runs
seed 1 only. `make tb-build` was run on two CPUs with `taskset -c 0,1` to
stay within four cores. The clock figures before the change were not run
again. The whole design was not synthesized or placed with the new unit,
and the cycle model was not run. `make late-ooc` was not run, so the lane
and tables units were not placed again.
