# Ring band testbench

The specification now gives the late lane's band as a ring of four tile columns
(Specification, "Late stages", sections "Band cache" and "Band load"). The new
testbench `tb/unit/late/tb_late_ring.sv` (`make late-ring`, a CI check) drives one
lane (lane 5, on table port B) and checks it against a reference written from the
specification, not from the RTL. No RTL was changed. The testbench models the
crossbar port (responses exactly `TILE_LATENCY` cycles after an accepted request,
random or bursty request stalls), the tables (responses `LATE_TABLE_LATENCY` cycles
after a read, random losses except when `table_turn` holds the lane's position,
the turn counting 0 to 2), the loader's model writes of a random cascade, and the
scheduler (segments of one window row in ascending *x*, at most 32 windows within
columns *b* to *b* + 95, `entry_last` on the last, a new segment only when the lane
is idle).

For every window the reference computes its pattern at each stage from a random
scale image, its committed evaluation count and its outcome (accepted with its score,
or rejected). Each `evaluation_committed` pulse is matched with the won table read
four cycles earlier, whose RAM and address give the stage and the pattern. The
specification does not say in which cycle the pulse comes, so the testbench takes
the cycle after the commit, which is what the present lane does. A commit is given
to a received window whose next stage and pattern match and whose tile columns were
all written before its banks were read, three cycles before the read. When two
windows could take a commit, the testbench keeps every count vector that is still
possible (at most 180 at once in these runs, with a limit of 4,096 beyond which the
run fails). A window is finished once its last evaluation is committed. For the gate
check the testbench takes the oldest unfinished window under the most favourable
count vector, so an ambiguous commit can hide a failure but never cause one. Only
uniform random images are used, because images with few grey levels give many
windows the same pattern and the count vectors then grew past 256 in a trial run.

| Check | Rule |
|---|---|
| commit | Every commit fits a won read and a window with its columns loaded |
| count | Committed evaluations of each segment equal the reference's |
| detection | Every accepted window is detected once with its scale, *y* and score, after its last commit |
| tile order | Column by column, each from tile row ⌊*y* / 4⌋, 6 or 7 rows, only columns a received window needs, ⌈(*x*<sub>last</sub> - *b* + 24) / 8⌉ columns in all |
| ring request | No request for tile column *k* while the oldest unfinished window starts below *k* - 3 |
| ring write | No tile of column *k* arrives while the oldest unfinished window starts below *k* - 3 |
| idle | Low while work is left (after a two-cycle lag), high within 64 cycles of the segment's end, no table read while high |
| band_loaded | High when idle, never before the last window and every tile have arrived, high within 3 cycles after that |
| abort | No window taken within 17 cycles of `frame_abort` or with tiles outstanding, idle within 64 cycles, no detection, commit or request after it |
| table read | RAM below 31, stage below *T* |

The stimulus mixes dense runs of unaligned windows (first offset 1 to 7 mod 8, mostly
one column apart), sparse windows over 12 tile columns, random and single windows.
Cascades are short (*T* up to 32, windows die after one or two late stages), long
(*T* of 160 to 256, windows that live for thousands of cycles) or mixed, and every
16th frame has *T* of 8 or less. In some segments the oldest window lives long and
the others die at once, so the ring holds back the load. About one segment in 12 is
aborted during its band load, and half of those restart the frame at once and offer
the next window during the 17-cycle hold. Detections are taken always, 60% or 4% of
the time, and windows arrive back to back or with gaps of up to 600 cycles. The CI run
(seed 1, 600 segments) takes 12 s after a 28 s build.

The new RTL was not yet in this worktree, so the ring was also checked on scratch
copies under the build folder. `present_gate4` is the present lane with the gate of
"Band load" added (*k* < *f* + 4, *f* from the slots, the queue front or the last
window received). `ring_gate4` adds to it a band with one 16-word chunk a bank,
addressed by tile column mod 4, so tile column *k* overwrites *k* - 4. The planted
faults are made from these copies with `sed`. Each copy is built like `late-ring`,
with the copy in place of the RTL file (`verilator --binary --timing -Wno-fatal
-Wno-lint -Wno-style --top-module tb_late_ring rtl/pkg/kb_pkg.sv <band> <lane>
tb/unit/late/tb_late_ring.sv`), and run with `+seed=1 +segments=600`.

| Lane | Result (`+seed=1 +segments=600`) |
|---|---|
| Present RTL, 96-column band (`make late-ring`) | 513,493 passed, 18,739 failed: 16,306 ring request and 2,433 ring write, nothing else |
| `present_gate4`, present band with the gate | 569,028 passed, 0 failed |
| `ring_gate4`, ring band with the gate | 569,028 passed, 0 failed |
| `ring_gate5`, gate *k* < *f* + 5 | 361,971 passed, 233,010 failed (ring request 16,358, ring write 2,439, commit 212,031, detection 1,582, count 215, idle 385) |
| `ring_column0`, every tile column written at ring column 0 | 36,894 passed, 537,635 failed (commit 512,029, detection 3,789, count 378, idle 524, ring 20,915) |
| `ring_nogate`, ring band without the gate | 144,420 passed, 357,711 failed |
| `present_column0`, present band written at column 0 | 36,941 passed, 474,612 failed |
| `present_early`, window joins the slots one column early (`<=` for `<` in `front_loaded`) | 334,360 passed, 219,625 failed (commit 195,216, detection 1,550, count 97, band_loaded 24, tile order 25) |

`ring_gate4` also passed with seeds 2 to 4 at 50% losses (461,031 to 542,119 checks),
with seeds 5 and 6 at 2,000 segments (1,687,348 and 1,772,632 checks), and built for
lane 1 on port A with seed 7 (562,066 checks). The present RTL with seeds 2 and 3
fails only the two ring checks (14,248 and 2,134, and 14,703 and 2,191).

The present lane requests every column as soon as a window needs it, so the ring
checks fail on it from the first dense segment:

```
FAIL ring request: cycle 2226, segment 1: tile column 4 requested while a window of tile column 0 is unfinished
FAIL ring write: cycle 2230, segment 1: tile column 4 written while a window of tile column 0 is unfinished
```

The gate moved to *f* + 5:

```
FAIL ring request: cycle 2226, segment 1: tile column 4 requested while a window of tile column 0 is unfinished
FAIL ring write: cycle 2230, segment 1: tile column 4 written while a window of tile column 0 is unfinished
FAIL commit: cycle 2448, segment 2: stage 8 pattern 7, read in cycle 2444, fits no window with its columns loaded
FAIL detection: cycle 2648, segment 2: window at x 81: scale 4, y 62, score -12719, expected 4, 62, -12610
FAIL count: cycle 34443, segment 4: 693 evaluations committed, 699 expected
```

The band writing every tile column at ring column 0:

```
FAIL commit: cycle 2130, segment 0: stage 8 pattern 61, read in cycle 2126, fits no window with its columns loaded
FAIL detection: cycle 2182, segment 0: window at x 17: scale 8, y 15, score -12520, expected 8, 15, -12564
FAIL count: cycle 6247, segment 6: 22 evaluations committed, 24 expected
```

A window evaluated before its last column arrived:

```
FAIL commit: cycle 2123, segment 0: stage 8 pattern 51, read in cycle 2119, fits no window with its columns loaded
FAIL detection: cycle 2172, segment 0: window at x 17 detected before its last evaluation was committed
```

## On the ring RTL

With the ring lane merged, `make late-ring` gives `check_run: pass (617719 passed,
0 failed)`. The two faults were then planted in copies of the merged RTL under the
build folder and built and run as above:

| Fault in the merged RTL | Result (`+seed=1 +segments=600`) |
|---|---|
| `ring_end` reset to 5 instead of 4 in `kb_late_lane.sv` (gate *k* < *f* + 5) | 297,498 passed, 177,931 failed |
| Band write address `{2'b00, ...}` instead of `{write_column[1:0], ...}` in `kb_late_band.sv` | 37,616 passed, 563,669 failed |

```
FAIL ring request: cycle 2226, segment 1: tile column 4 requested while a window of tile column 0 is unfinished
FAIL commit: cycle 2130, segment 0: stage 8 pattern 61, read in cycle 2126, fits no window with its columns loaded
```

## Not checked

- With *T* of 8 or less the present lane loads the band of the windows it drops,
  which takes up to about 1,900 cycles. The specification says only that such windows
  are dropped, so the testbench checks that they give no reads, commits or
  detections, and does not check their tile requests or the 64-cycle idle limit.
- The lane has idle high 18 cycles after `frame_abort`, after the 17-cycle hold, so
  the hold is only reached because the testbench offers a window before the lane is
  idle (14 of 56 aborts in the CI run), which the scheduler never does.
- The testbench is not linted by `late-lint`. Commits and table reads in the first
  12 cycles after an abort, replays at the lane's turn and the output queue's limit of
  22 windows are not checked directly.
