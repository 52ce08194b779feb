# Late lane, smaller with the same behaviour

The late lane was made smaller with its ports and their behaviour unchanged
in every cycle. Alone with `synth_ecp5 -nowidelut` it comes down from 4,102
to 3,884 LUT sites (5.3%), and takes one more DP16KD. The aim was 15%, and it
is missed by about 380 LUT sites a lane. The band cache is unchanged. Its
2,564 LUT sites are two thirds of the lane, and the traces below show no
saving in it without wide muxes.

## Where the area was

The LUTs and carry cells were traced back from the netlist of command A to
the registers and memories they feed. The band's column rings take 896
`LUT4`, 7 a bit for the three places of a ring of four, and its row rings,
adders across and cells take 620 LUT sites. A ring place written as two LUTs
of four inputs each (6 a bit) was tried. ABC rebuilt it into the 7-LUT form,
and with the first LUT kept as a `keep` wire it grew the band to 1,989
`LUT4`. Such a select needs `LUT4` and `PFUMX` cells in the band's own file,
as in the scanner, so it is left as an idea below. In the rest of the lane the
largest parts were the slot flags (about 300), the issue choice (about 180),
the output queue (22 `TRELLIS_DPR16X4` and a 43-bit select, about 175), the
ring test (87), and 27 short carry chains of one to five `CCU2C`.

## Changes

- The output queue keeps the low 36 bits of each window in a DP16KD and the
  other 7 bits in distributed RAM. The block RAM is read at the next head, and
  a window written to that place in the same cycle is taken from a copy of the
  write. `detection` therefore shows the word at the head in every cycle, also
  while `detection_valid` is low. This frees 18 `TRELLIS_DPR16X4` (108 LUT
  sites), and the 36-bit select of the copy replaces the 43-bit select of the
  two halves of the RAM.
- Each evaluation carries its slot as a 16-bit mask as well as a number, so
  the commit, the epoch test in cycle 5 and the slot updates need no decoder
  or 16-way select of the slot flags.
- The ring test keeps one bit a slot. A window is filled only when its last
  tile column is below `ring_end`, so every window in the slots starts on
  `ring_first` or the tile column after it. The bit is set at the fill from
  one bit of the front's column and set in every slot at a step. This
  replaces 16 compares of 4 bits and the 64 flip-flops of the slots' first
  columns.
- A slot keeps one ready flag (a window, a stage left to issue and no replay
  pending) instead of the stage-left flag, and the slot updates are written
  per slot. The replay flags stay for `tb_late_lane`.
- The small compares (ring room, tile request, front loaded, band loaded,
  output queue limit, frame stage count) are LUT functions instead of
  carry chains, and the drop of windows in frames of 8 stages or less uses
  `early_only`, so the stage count register is gone.
- A later window's row is compared with the band top and bottom by tile row,
  and its column with the reach by tile column, each with one bit for a
  window that starts inside the tile. A valid band starts and ends on a tile
  row, so this is exact, and the compares and the bottom's add are two bits
  narrower.
- The free slot is found as a mask and encoded for the slot memories.
- The score bypass in cycle 8 no longer waits for the commit's outcome. When
  the evaluation ahead of the same slot is lost or not current, the one
  behind it is not current either and its score is never used. This took
  the commit off the margin's path.

Three changes were tried and dropped. Encoding the chosen slot from the
chosen mask saved 22 LUT sites but put the choice on the critical path (96.39
MHz on HeAP seed 3). One subtract for the first and the later windows behind
a select of the band top saved 13 more but put the entry check on the
critical path (96.90 MHz on HeAP seed 2). A subtract of its own for the later
rows, without the select, saved nothing in the end (3,878 against 3,884) and
placed at 93.67 MHz with the static placer, from `entry_window` through the
check to `queue_count`.

## Figures

| Figure | Before (8e6ae0e) | After | Command |
|---|---|---|---|
| `LUT4` | 2,388 | 2,296 | A |
| `CCU2C` | 353 | 344 | A |
| `TRELLIS_DPR16X4` | 168 | 150 | A |
| `TRELLIS_FF` | 1,523 | 1,609 | A |
| DP16KD | 2 | 3 | A |
| LUT sites (`LUT4` + 2 `CCU2C` + 6 `TRELLIS_DPR16X4`) | 4,102 | 3,884 | A |
| In the harness, `TRELLIS_COMB` after packing | 4,410 | 4,204 | B |
| In the harness, HeAP seeds 1, 2 and 3 | 105.17, 100.87 and 99.97 MHz | 101.73, 107.23 and 102.72 MHz | B |
| In the harness, static placer, seeds 1, 2 and 3 | 97.20, 101.30 and 99.98 MHz | 102.93, 102.86 and 98.99 MHz | C |

The steps, with command A after each one. ABC moves the count by up to 20
LUT sites with edits elsewhere in the lane, so single steps are approximate.

| Step | LUT sites |
|---|---|
| Before | 4,102 |
| One ring bit a slot | 4,072 |
| Slot updates per slot, ready flag | 4,065 |
| Small compares in LUTs, drop on `early_only` | 4,051 |
| Slot masks through the pipeline | 4,022 |
| Free slot as a mask | 4,017 |
| Later windows compared by tile row and tile column | 3,991 |
| Score bypass without the commit's outcome | 4,010 |
| Output queue's low 36 bits in a DP16KD | 3,899 |
| Final (lint, names, the slot's epoch test as its own signal) | 3,884 |

- A: `yosys -q -p "read_slang --top kb_late_lane rtl/pkg/kb_pkg.sv
  rtl/engine/kb_late_band.sv rtl/engine/kb_late_lane.sv; synth_ecp5
  -nowidelut -top kb_late_lane; tee -o lane.stat stat"`.
- B: `synth_ecp5 -nowidelut -top late_lane_timing -json lane.json` on the
  lane files and `tb/unit/late/late_lane_timing.sv`, then `nextpnr-ecp5
  --85k --package CABGA554 --speed 7 --out-of-context --json lane.json
  --freq 100 --seed n`.
- C: `make build/late/ooc/lane_pnr.log` (`--placer static --threads 1 --freq
  100`), and the same `nextpnr-ecp5` command on its netlist with `--seed 2`
  and `--seed 3`.

Yosys is 0.69 and nextpnr-ecp5 is 0.11.1.

## Whole design

`make synth pack` on this tree and on the files of 8e6ae0e, unpacked into
the build folder, and the lane rows of `python3 tools/unit_breakdown.py
build/flow/kb_top.json 5`, summed over the seven lanes:

| Figure | Before (8e6ae0e) | After |
|---|---|---|
| Lanes, `LUT4` | 16,793 | 16,255 |
| Lanes, `CCU2C` | 2,465 | 2,394 |
| Lanes, `TRELLIS_DPR16X4` | 1,176 | 1,050 |
| Lanes, LUT sites | 28,779 | 27,343 |
| Design, `TRELLIS_COMB` after packing | 82,802 of 83,640 (98%) | 81,514 (97%) |
| Design, DP16KD | 194 of 208 | 201 |

That is 205 LUT sites a lane in the design, against 218 alone.

## Checks

`make late-lint late-test late-ring late-directed late-planted
late-directed-planted` on the final files printed the four `late-lint` units
with no warning and ended with exit status 0:

```
check_run: pass (1720 passed, 0 failed)          lane, seed 1
check_run: pass (347 passed, 0 failed)           lane, 256 stages
check_run: pass (183 passed, 0 failed)           band on its own ring, 200,000 reads
check_run: pass (183 passed, 0 failed)           32-row band, 1,000,000 reads, 0 mismatches
check_run: pass (4 passed, 0 failed)             lockstep, 300,000 cycles
check_run: pass (503732 passed, 0 failed)        tables
check_run: pass (1778674 passed, 0 failed)       ring
check_run: pass (50 passed, 0 failed)            directed lost_read
check_run: pass (14 passed, 0 failed)            directed rejection
check_run: pass (366 passed, 0 failed)           directed segment_starts
check_run: planted fault caught (605 passed, 44 failed)      band center compare
check_run: planted fault caught (361 passed, 301 failed)     ring one column long
late-planted: planted fault caught (270436 passed, 24 failed) early windows kept
late-planted: band fault row_bank, ring_wrap, center, ring24 caught
check_run: planted fault caught (0 passed, 1 failed)         replay stage from the slot
check_run: planted fault caught (46786 passed, 3767 failed)  tables
late-planted: scheduler fault reach caught, scheduler fault guard caught
check_run: planted fault caught (37 passed, 19 failed)       directed lost_read
check_run: planted fault caught (10 passed, 3 failed)        directed rejection
check_run: planted fault caught (238 passed, 64 failed)      directed segment_starts
```

The lane's planted faults in `mk/late.mk` still apply, except the two of
`late-directed-planted` that edit the commit. They now plant the same faults
in the new code: `lost_read` drops the loss from the slot's epoch flip
(`if (slot_lost[slot] || slot_finished[slot])` becomes `if
(slot_finished[slot])`), and `rejection` makes the commit ignore the epoch
(`commit_epoch_match` tied to all ones). Both are caught, as above.

The top-level testbench, rebuilt with `make tb-build` on the final files
(with `--build-jobs 4` given on the command line instead of 6), then `make -j4
tb-normal3 tb-normal5 tb-deadline tb-overrun tb-limit`: 32, 32, 76, 28 and 49
passed, 0 failed each, with the deadline sweep crossing at `GAP` 8 with line
blanking 83 to 84.

A lockstep bench, kept outside the repository, runs the lane of 8e6ae0e and
the new lane side by side and compares every output, `entry_error` and the
table RAM and address of cycles without a request among them, in every cycle.
Its segments have random band tops and 6 to 8 tile rows, 1 to 128 windows over
the whole reach of 72 columns and up to nine rows, pauses of up to 300
cycles, and rule breakers (rows outside the band, columns past the reach or
below the last one taken, band tops off a tile row, row counts outside 6 to
8, random band values with later windows). Frames have 0 to 7, 8, 9, 10, 10 to
70 and 256 stages, with aborts, table losses at random (also on the lane's
turn) and random ready signals. Six runs of 400,000 cycles on the final
files (seeds 21 to 24 with 2% rule breakers and 25% losses, 25 and 26 with
0.5% rule breakers and 50% losses) gave no mismatch, with 2,215 to 5,575
detections and 74,178 to 160,325 commits each. Eight more on the version
with a subtract for the later rows gave none either.
The bench fails on a row limit one too high (141,792 mismatches in 200,000
cycles). A second scratch check kept the old first-column compares beside
the ring bit and found no difference in 2,884,573 slot checks of the ring and
lane benches, and 40,645 differences with the ring bit's compare inverted.

## Failing and not checked

The aim of 15% is missed: 5.3% alone and 5.0% in the design. The remaining
area is the band's rings and adders and the slot and issue logic, which the
traces above show near their floor with this mapping. These were not built:

- Ring selects from `LUT4` and `PFUMX` cells, as in `kb_scanner_select`, at
  6 `LUT4` a bit instead of 7: about 130 `LUT4` in the column rings and 55 in
  the row rings a lane. It needs the cell declarations, which only the
  scanner's file may hold, a plain form for simulation and an equivalence
  proof.
- The slots' last-stage flags replaced by one compare of the issued stage
  with the last stage: about 50 LUT sites, but the compare would sit on the
  issue choice's loop, estimated well below 100 MHz.
- Changes at the ports, out of scope: an output queue of 16 windows with the
  issue stop lowered to match would save about 11 `TRELLIS_DPR16X4` and 6
  `LUT4` a lane (about 70 LUT sites) at some cost in issue rate. Leaving the
  table RAM and address free when no request is made would save about 10 LUT
  sites.

The output queue's block RAM is read at the next head, which depends on
`detection_ready` in the same cycle, and its data reach `detection` through
the bypass select. In the harness both ends are registered. In the whole
design, the path from grouping's ready to the lane and from the lane's block
RAM output into grouping has not been timed, because the design does not
route. Hold was not looked at, and the lane was placed alone, not seven times
over. The cycle model was not run, since the lane's behaviour is unchanged.
