# Late lane area

The lane and its band cache were rewritten to take fewer LUTs, with the same
ports, the same loop of 10 cycles, the table request 6 cycles after the
choice, the same slots, queues, issue and replay rules, and the same pattern.
The lane comes down from 4,989 to 4,055 `LUT4` and from 468 to 293 `CCU2C`,
with the same 329 `TRELLIS_DPR16X4`. That is 6,615 LUT sites against 7,899,
or 8,988 fewer for seven lanes. The target of 3,300 `LUT4` is missed by 755.

## Changes

The band keeps its layout of 48 banks and its three 16-word RAMs a bank. The
8-way column rotation is gone. The even and the odd column banks form two
rings of four, and each ring is turned to the block's first column of its
parity, which is a 4-way select on three outputs instead of an 8-way select
on six. The row rotation of the 27-bit row cells is gone too. Row banks three
apart form a group holding one level of the block, the cells are compared
with the center in group order, and the eight pattern bits are put in cell
order last. The center gets its own adder from rows picked a cycle early. The
select of a tile's rows and the bank addressing moved from the lane into the
band, and the row tables are constants indexed directly, because the loops of
compares they were written as mapped to 73 `LUT4` where the table takes 19.

In the lane, the 16 per-slot incrementers and compares of the next stage
(145 `CCU2C`) became one. The scores were one array with two writers, a fill
and a commit, and so a select on every bit. They are now a starting score
written by the fill and a result written by the commit, each read through a
select decoded a cycle ahead. The replay queue holds the lost stage with the
slot (two more `TRELLIS_DPR16X4`), so a loss writes no slot's next stage. The
window queue holds the last tile column and the column in the tile instead of
the offset and the last tile column, which saves two `TRELLIS_DPR16X4` and
keeps the distributed RAM at 329.

The first rewrites placed at 89.01, 88.78, 82.87, 84.82, 91.15 and 94.56 MHz.
Their critical paths were the center select and the bit order after the
compares in cycle 5, the row tables on the path from the parameter RAM (whose
clock-to-output is 5.05 ns), a last tile column computed from the queued
offset on the fill path, a round-robin mask decoded from the encoded slot,
and the choice loop through the slot compare in `eligible`. Each was moved off
its path (the column rings into cycle 3, the center's rows and the row groups
into cycle 4, the row groups a cycle after the row words, the last column
stored, the mask as a prefix OR of the candidates, and the chosen slot also
kept as a mask, with the two candidate sets encoded side by side).

```
Info:     Total LUT4s:      6788/83640     8%
Info:      Total DFFs:      2545/83640     3%
Info: 	        TRELLIS_RAMW:     329/  10455     3%
ERROR: Max frequency for clock 'clk': 96.71 MHz (FAIL at 100.00 MHz)
```

## Figures

| Figure | Before | After | Command |
|---|---|---|---|
| Lane `LUT4` | 4,989 | 4,055 | A |
| Lane `CCU2C` | 468 | 293 | A |
| Lane `TRELLIS_DPR16X4` | 329 | 329 | A |
| Lane `TRELLIS_FF` | 1,728 | 2,095 | A |
| Lane LUT sites (`LUT4` + 2 `CCU2C` + 6 `TRELLIS_DPR16X4`) | 7,899 | 6,615 | A |
| Band `LUT4` alone (after: with the tile-row select and addressing) | 2,906 | 2,656 | B |
| Placed alone, LUTs and Fmax | 8,106, 94.67 MHz | 6,788, 96.71 MHz | C |
| Placed alone from `-nowidelut`, LUTs and Fmax | 7,917, 74.53 MHz | 6,610, 95.23 MHz | D |

- A: `yosys -q -p "read_slang --top kb_late_lane rtl/pkg/kb_pkg.sv rtl/engine/kb_late_band.sv rtl/engine/kb_late_lane.sv; synth_ecp5 -nowidelut -top kb_late_lane; tee -o lane.stat stat"`
- B: the same with `--top kb_late_band` and the band file alone.
- C: `make BUILD=build build/late/ooc/lane_pnr.log`, the lane part of `make
  late-ooc` (`synth_ecp5` of `late_lane_timing`, then `nextpnr-ecp5 --85k
  --package CABGA554 --speed 7 --out-of-context --placer static --threads 1
  --freq 100`). The previous lane was run through the same two commands.
- D: `synth_ecp5 -nowidelut` of `late_lane_timing`, then `nextpnr-ecp5 --85k
  --package CABGA554 --speed 7 --out-of-context --json lane.json --freq 100
  --seed 1`.

All figures are from 2026-12-21. Where the 4,055 `LUT4` go, from runs with
one part removed at a time: the band's read selects of the three RAMs of a
bank about 730, its column rings about 600, the tile-row select 390, the rest
of the band about 940, the lane's score reads about 475, and the rest of the
lane about 900.

## Checks

`make late-lint late-test late-planted` passes, including two new
testbenches. `tb_late_band` drives the band and its previous form
(`tb/unit/late/kb_late_band_reference.sv`) with the same random tile writes
and block reads and compares the patterns: 1,000,000 reads in CI with no
mismatch and every column rotation, row rotation, w2 and h2 met, and
10,000,000 reads on each of seeds 11 to 14. `tb_late_lane_lockstep` runs the
lane beside its previous form (`tb/unit/late/kb_late_lane_reference.sv`) and
compares every output on every cycle: 300,000 cycles in CI, and 3,000,000
cycles with half the table reads lost on each of seeds 11 to 14, with no
mismatch. The table RAM and address are compared only with a valid request,
because both are loaded in every cycle and differ, when no request is made,
after a loss. The tables ignore them then. The lane testbench gives the same
lines as before, among them issue in 20,603 of 21,707 cycles.

Each new testbench fails on a planted change, now part of `late-planted`: the
band's far-bank test `>= 3` made `> 3` gives 17,099 mismatches in 100,000
reads, and the replay stage taken from the slot's next stage gives mismatches
from cycle 424 and then stops the lane, which the lockstep testbench reports
when its run does not end. The existing
planted fault in the band's first comparison still applies and is caught.

`make tb-normal3 tb-deadline` passes on the same RTL: `normal3` with 29
passed and 0 failed, and `deadline` with 61 passed and 0 failed, its sweep
crossing at `GAP` 15 with line blanking 64 to 65. `make lint` and `make
doc-check` pass.

## Not met and not checked

The lane is 755 `LUT4` above the target of 3,300. Three ways further were
measured or estimated but not taken:

- The window queue in one more DP16KD a lane would free 14
  `TRELLIS_DPR16X4`, enough to put the starting scores, the results and the
  next stages in distributed RAM and drop their reads, about 500 `LUT4`
  (estimate from the reads' share, not built). It takes seven more DP16KD.
- An output queue that holds the segment's scale and row once would free 8
  `TRELLIS_DPR16X4`, but the lane would then have to refuse a new segment
  while accepted windows of the last one wait, which changes `entry_ready`.
- A select built from `LUT4` and `PFUMX` cells, as in the scanner, would
  save about 100 `LUT4` on the column rings and more on the score reads, but
  needs the cell declarations in the lane's own file lists.

Hold was not looked at. The lane was placed alone, not seven times over. The
whole-design synthesis and pack, the late tables and the scheduler were not
run again.
