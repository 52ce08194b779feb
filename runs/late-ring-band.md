# Late band as a ring of four tile columns

The lane's band cache now holds four tile columns as a ring instead of the
whole 12-column band, as the specification's "Band cache" and "Band load"
sections give it. Each of the 48 banks is one RAM of 16 words (two
`TRELLIS_DPR16X4`), band pixel (*g*, *c*) is at 4 (⌊*c* / 8⌋ mod 4) +
(⌊*g* / 6⌋ mod 4), and the three-chunk read select is gone. The band alone
comes down from 2,656 to 1,854 `LUT4` and from 288 to 96 `TRELLIS_DPR16X4`.
Its ports are unchanged. It uses the low two bits of the tile column and the
low five bits of the window offset.

The lane requests tile column *k* only while *k* is below `ring_end`, which
is `ring_first` + 4. `ring_first` trails *f*, the first tile column of the
oldest unfinished window. It starts at 0 with the segment and steps up by one
when a registered test finds no window in the slots, at the queue front or
last received whose first tile column equals it. It does not step in the
cycle after a step, so that it acts only on a test made for its present
value.
Because *f* never falls within a segment, `ring_first` never passes it, and a
lag only delays a request. The test reads a 4-bit copy of each slot's first
tile column, so that the slot offsets stay in distributed RAM. A first
version that read the offsets themselves moved them into flip-flops and took
101 `LUT4` more.

With the band at 96 `TRELLIS_DPR16X4`, the other slot fields that have one
writer went into distributed RAM as well: the starting scores, the results
and the next stages (12 `TRELLIS_DPR16X4`). A fill now marks its slot fresh
instead of writing the next stage, so the issue is the only writer of the
next stages. This removes the AND-OR score reads and the next-stage select,
542 `LUT4` and 720 flip-flops.

That step placed at 90.69 MHz. Its critical path ran from the parameter RAM
(5.05 ns clock to output) through the column-word add and select to the
band's word registers, and the row-table path from the same RAM was close
behind. Both lookups now sit in the bank read cycle, which had time to spare.
The band registers the column sums and the feature's row, and the row add and
the row table feed the bank addresses directly. The row add stays after the
register, because Yosys otherwise merges a register at the row table's
address into the table and puts it back at the output (`memory_dff`: "merged
address FF to cell"). Adding each column bank's rounding term to the offset a
cycle early instead cost 30 `CCU2C` and placed at 87.96 MHz, with the row
path critical. The critical path is now the lane's issue choice in the HeAP
placement with seeds 1 and 2, the commit's margin add with seed 3, and a row
lookup into the bank read in the static placement. The ring touches none of
the first two. The previous lane's critical path was on the parameter RAM's
band paths in every one of these placements.

```
Info: Max frequency for clock 'clk': 96.49 MHz (FAIL at 100.00 MHz)
   clk-to-q  0.46  0.46 Source lane.slot_replay_TRELLIS_FF_Q_4.Q
      setup  0.00  10.36 Source lane.selected_mask_TRELLIS_FF_Q_11.DI
 2.75 ns logic, 7.62 ns routing
```

## Figures

| Figure | Before (8a6c20c) | After | Command |
|---|---|---|---|
| Lane `LUT4` | 4,055 | 2,817 | A |
| Lane `CCU2C` | 293 | 291 | A |
| Lane `TRELLIS_DPR16X4` | 329 | 149 | A |
| Lane `TRELLIS_FF` | 2,095 | 1,413 | A |
| Lane DP16KD | 1 | 1 | A |
| Lane LUT sites (`LUT4` + 2 `CCU2C` + 6 `TRELLIS_DPR16X4`) | 6,615 | 4,293 | A |
| Band alone, `LUT4`, `CCU2C`, `TRELLIS_DPR16X4` | 2,656, 196, 288 | 1,854, 194, 96 | B |
| Placed alone from `-nowidelut`, seed 1, LUTs and Fmax | 6,610, 95.23 MHz | 4,285, 96.49 MHz | C |
| The same, seeds 2 and 3 | 89.81 and 90.00 MHz | 96.34 and 91.27 MHz | C |
| Placed alone, `make late-ooc` lane part, LUTs and Fmax | 6,788, 96.71 MHz | 4,540, 102.68 MHz | D |

The steps, with the same commands:

| Step | `LUT4` | `CCU2C` | `TRELLIS_DPR16X4` | FF | LUT sites | C, seed 1 | D |
|---|---|---|---|---|---|---|---|
| Before | 4,055 | 293 | 329 | 2,095 | 6,615 | 95.23 MHz | 96.71 MHz |
| Ring band and request gate | 3,361 | 291 | 137 | 2,155 | 4,765 | 96.99 MHz | 96.75 MHz |
| Slot scores and next stages in distributed RAM | 2,819 | 291 | 149 | 1,435 | 4,295 | 90.69 MHz | 95.92 MHz |
| Word lookups in the bank read cycle | 2,817 | 291 | 149 | 1,413 | 4,293 | 96.49 MHz | 102.68 MHz |

- A: `yosys -q -p "read_slang --top kb_late_lane rtl/pkg/kb_pkg.sv rtl/engine/kb_late_band.sv rtl/engine/kb_late_lane.sv; synth_ecp5 -nowidelut -top kb_late_lane; tee -o lane.stat stat"`
- B: the same with `--top kb_late_band` and the band file alone.
- C: `synth_ecp5 -nowidelut -top late_lane_timing -json lane.json` on the
  lane files and `tb/unit/late/late_lane_timing.sv`, then `nextpnr-ecp5
  --85k --package CABGA554 --speed 7 --out-of-context --json lane.json
  --freq 100 --seed 1`.
- D: `make build/late/ooc/lane_pnr.log`, which is `synth_ecp5` with the
  default mapping and `nextpnr-ecp5 --placer static --threads 1 --freq 100`.
  The before figure is the same two commands on the files of 8a6c20c.

Yosys is 0.69 and nextpnr-ecp5 is 0.11.1. Seven lanes at 4,293 LUT
sites take 30,051, against 46,308 in the last whole-design synthesis.

## Window queue in block RAM

The window queue stays in distributed RAM. Moved into a DP16KD it would free
14 `TRELLIS_DPR16X4` (84 LUT sites) and a 25-bit 2:1 select, but the fill
reads the queue front in the cycle it decides, and a DP16KD read is
registered. Keeping the lane's timing would take a front register and a next
register with a bypass from the write, about 50 flip-flops and 50 to 75
`LUT4`, which leaves some 35 to 60 LUT sites a lane for seven more DP16KD
(183 of 208 are used). This is an estimate and was not built. The saving of
about 500 `LUT4` that `late-lane-area.md` expected from this move came from
the score reads, which the band's freed distributed RAM now holds without it.

## Checks

`tb_late_band` compares the band with its previous form
(`tb/unit/late/kb_late_band_reference.sv`, unchanged). Its writes now fill
tile column *k* only below *first* + 4, where *first* is the oldest column
that reads may still use and moves up at random, and its blocks lie in the
whole columns from *first* up, so both bands must agree. The run in CI has
1,000,000 reads with no mismatch, every column rotation, row rotation, w2
and h2, blocks starting in every ring column, and 18,099 blocks that wrap
from ring column 3 to 0. `tb_late_lane_lockstep` keeps every window of a
segment at offsets up to 8, so that a segment needs at most four tile
columns, because only wider segments change the ring lane's timing. With the
earlier reach of 72 the two lanes differ from cycle 348. The slot memories
were also run in lockstep against the ring lane with slot registers, at the
full reach of 72, for 3,000,000 cycles with half the table reads lost on
each of seeds 1, 11 and 12, with no mismatch (not in CI).

`tb_late_lane` now rotates through single windows, windows 1 to 4 columns
apart, 32 dense windows from an unaligned start, windows 8 to 24 columns
apart over the whole band, and windows with a starting score 1,500 higher
that run most of the cascade. It counts the ring's work through the lane's
signals:

| Run | Segments over four tile columns | Requests held | Cycles held | Columns overwritten | Issue, cycles with windows |
|---|---|---|---|---|---|
| seed 1, 40 segments, 40 stages | 31 of 40 | 141 | 30,733 | 164 | 30,210 of 35,757 |
| seed 2, 8 segments, 256 stages | 6 of 8 | 34 | 37,499 | 37 | 40,858 of 44,574 |

Each new check was seen to fail on a planted change. In `tb_late_lane`, a
ring one column too long fails 80 of 173 checks in 10 segments (now in
`late-planted`), and with 40 segments the gate removed fails 412 checks, the
step without its settling cycle 274, and the slots left out of the test 470.
In `tb_late_band` (100,000 reads), the bank below the start's bank reading
the start's word gives 7,159 mismatches, the write taking tile column bits 2
and 1 gives 92,256, a column word that does not wrap from 3 to 0 gives 1,468,
and reads kept from wrapping fail the wrap check. In the slot-memory lockstep,
a fresh slot reading its stale next stage gives mismatches from cycle 300.

The named checks pass on the final files. `make late-lint late-test
late-planted lint` printed the four `late-lint` units with no warning, then
the lines below (lane, long lane, band, lockstep, tables and scheduler, and
the planted lane, ring, band, lockstep, tables and scheduler faults), then
`lint: verilator` and `lint: yosys read_slang`, and ended with exit status 0.

```
check_run: pass (623 passed, 0 failed)
check_run: pass (117 passed, 0 failed)
check_run: pass (198 passed, 0 failed)
check_run: pass (2 passed, 0 failed)
check_run: pass (503732 passed, 0 failed)
check_run: pass (228235 passed, 0 failed)
check_run: planted fault caught (181 passed, 19 failed)
check_run: planted fault caught (93 passed, 80 failed)
check_run: planted fault caught (197 passed, 1 failed)
check_run: planted fault caught (0 passed, 1 failed)
check_run: planted fault caught (46786 passed, 3767 failed)
check_run: planted fault caught (230228 passed, 108 failed)
```

`make late-full`, outside CI, passes all 24 runs on seeds 11 to 14, among them
400-segment lane runs, 10,000,000 band reads and 3,000,000 lockstep cycles
with half the table reads lost. `make late-directed` passes its three tests
(49, 13 and 365 checks) and `make doc-check` passes. `make tb-normal3 tb-deadline` passes: `normal3`
with 29 passed and 0 failed, and `deadline` with 65 passed and 0 failed.

The same testbench on the sources of 8a6c20c, unpacked into the build
folder, gives 61 passed and 0 failed. The deadline sweep crosses one `GAP`
line and four blanking clocks later with the ring, so the late work of the
deadline scene ends about a line later. The sweep has more steps, which is
why it counts four more checks.

```
before: PASS deadline sweep: crossing at GAP 16 with line blanking 64 to 65, repeats late then in time; 5 late, 9 in time
after:  PASS deadline sweep: crossing at GAP 17 with line blanking 68 to 69, repeats in time then late; 7 late, 8 in time
```

## Not checked

The whole design was not synthesized or packed with this lane, and the lane
was placed alone, not seven times over. Hold was not looked at. The cost of
the ring in issue rate was not measured with the cycle model, and the lane
testbench's issue share is not comparable with the previous run, whose
segments were different. The deadline sweep above is the only measure of it
at the top level. The scheduler counts a lane in `keep_row` until
`band_loaded`, which now waits until older windows finish before the last
tile columns load, so a lane holds its strip rows longer. Only `tb-normal3`
and `tb-deadline` were run at the top level, not `tb-normal5` or `tb-full`.
Placed from `-nowidelut`, the lane stays below the 100 MHz aim (91.27 to
96.49 MHz over three seeds, against 89.81 to 95.23 MHz before).
