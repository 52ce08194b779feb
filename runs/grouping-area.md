# Grouping area

`kb_grouping` took about 4,400 LUT sites under `synth_ecp5 -nowidelut`
against the 2,500 to 3,000 planned, in a design that does not fit. It now
takes 2,906, a third less, with the same ports, the same records, order,
counts and CRC input, and the same `detection_ready` timing while
detections arrive. Only the finish after `group_finish` is shorter, so the
worst-case burst of 256 detections ends 1,155 cycles sooner.

## Where the LUTs went

Each part was removed alone from the original file and the unit synthesized
again. The parts overlap a little, so the savings do not add up exactly.

| Part removed | LUT4 saved | Other cells saved |
|---|---|---|
| Merge masks (256:1 pending lookup per lane, found-mask decode, copy) | 1,377 | 520 FF |
| Overlap test and link compare | 419 | 133 CCU2C, 2 MULT18X18D |
| Round-robin capture of the detection | 345 | |
| Full-resolution position (32-bit shift, subtract, round) | 221 | 27 CCU2C |
| Record byte shift register | 189 | 170 FF |
| Rank compare and increments | 126 | 36 CCU2C |
| Read-during-write bypass of the two block RAMs | 81 | 166 FF |

The labels and ranks took another 64 TRELLIS_DPR16X4 (384 sites) and about
190 LUT4 of read selects.

## What was changed

The masks keep their meaning. Each lane decodes its found label into a row
and a column of 16, so every mask bit needs one LUT to be set, and the
clears and the copy into the pending mask use the flip-flops' reset and
enable. This alone saved 568 LUT4. The two 256:1 lookups remain and are now
the largest part (about 500 LUT4).

The rank moved into the top byte lane of the key word in block RAM. A pass
does not otherwise use the write port, so each lane writes its rank back
there, one byte lane wide. The window column moved to the window word with
the row, and the score to the upper byte lanes of the order word, which the
order table writes only in its low lane. The distributed RAM now holds only
the labels (32 TRELLIS_DPR16X4).

The rename pass and the order table became one sweep through the pass
pipeline, one detection per cycle. The group and record passes issue the
next order read during their last state, the record pass reads the key word
while it fetches the group entry, and the record bytes come from a byte
select of the held fields. The full-resolution position shifts the
multiplier input and rounds in a 27-bit add. The overlap test keeps an
overlap only when neither side is negative instead of clamping it, and
compares it with a quarter of both areas. The rank compare reuses the two
overlap comparators. No read that meets a write at its own address is used,
so the block RAMs carry `no_rw_check`.

Three paths then missed 100 MHz: the merge into the block RAM write data,
the multiplier input shift, and a compound load enable on the block RAM
output. The merged entry is written a cycle later from a register, the
multiplier operands are registered (the arrival states did not change), and
the window field is loaded on every record write cycle.

## Before and after

| | Before | After |
|---|---|---|
| LUT4 | 3,456 | 2,272 |
| CCU2C | 273 | 221 |
| TRELLIS_DPR16X4 | 64 | 32 |
| LUT sites (LUT4 + 2 CCU2C + 6 DPR16X4) | 4,386 | 2,906 (-33.7%) |
| TRELLIS_FF | 1,739 | 1,508 |
| DP16KD, MULT18X18D | 2, 3 | 2, 3 |
| Fmax, `-nowidelut`, seeds 1, 2, 3 | 94.62, 97.00, 95.76 MHz | 104.23, 105.74, 101.82 MHz |
| Fmax, `meta-ooc` flow | 100.88 MHz | 107.40 MHz |
| LUT sites, `meta-ooc` flow (3,877 and 2,418 LUT4) | 4,805 | 3,050 |
| 256-detection burst, first offer to `group_done` | 27,525 | 26,370 |
| Of which after `group_finish` | 8,212 | 7,057 |

The LUT counts come from
`yosys -q -p "read_slang --top kb_grouping rtl/pkg/kb_pkg.sv rtl/engine/kb_crc32.sv rtl/engine/kb_grouping.sv; synth_ecp5 -nowidelut -top kb_grouping -json netlist.json; tee -o stat.txt stat"`
and the first Fmax row from
`nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --json netlist.json --freq 100 --seed N`.
The `meta-ooc` rows are `make build/meta/ooc/grouping/summary.txt`, which
synthesizes without `-nowidelut` and places with `--placer static`. For the
"before" column the same commands were run on the file at cc53da6. The
cycle figures are the closing `tail:` lines of `make meta-test-grouping`.

```
Info: Max frequency for clock 'clk': 104.23 MHz (PASS at 100.00 MHz)
tail: 26370 cycles from first offer to group_done, 7057 of them after group_finish
```

The original unit misses 100 MHz in the `-nowidelut` flow on all three
seeds. Its 100.88 MHz was measured in the other flow.

## Checks

`make meta-lint meta-test` passed (grouping 51 passed, 0 failed, and the
crc, handoff and frame testbenches as before). `make meta-full` passed with
811 grouping checks, and `make meta-plant` caught every planted bug,
including the grouping one. `make tb-normal3` gave 29 passed, 0 failed and
`make tb-deadline` 69 passed, 0 failed. The whole-design `make lint` and
`make doc-check` passed.

A differential testbench outside the project drove the original and the new
unit with the same stimulus for 12,000 frames: clustered and uniform
windows, chains of groups that one detection joins, equal windows and
scores, scale codes 9 to 15, widths from 0 to 2,047, 240 to 261 detections,
`buffer_ready` stalls, and aborts or restarts during arrival and finish. It
compared `detection_ready`, `group_idle`, the raw count and the limits on
every cycle up to `group_finish`, and the count, CRC and record bytes at
`group_done`, with no difference. It found 123 and 306 differences with two
planted bugs. A copy whose block RAM and label reads returned inverted data
on every read-during-write collision also matched over 6,000 frames.

Not run: the rest of `make test`, whole-design synthesis and packing, and
place and route of the whole design, so the effect on the fit is not
measured. The record byte is now a select of registers rather than a
register, and its path into the record handoff is timed only in the whole
design.
