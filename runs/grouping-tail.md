# Grouping tail

`kb_grouping` took 26,370 engine cycles for 256 detections in 256 groups
offered in one burst, and `tail256` withholds its frames. Grouping now takes
15,146 cycles for that burst in fewer LUT sites, but `tail256` still fails,
for reasons that lie mostly outside the grouping unit.

## Cause

Each arriving detection was compared with every stored one, two a cycle,
so the passes of a burst of 256 took 19,450 cycles, and the finish took
7,057, of which 4,096 wrote the record bytes one a cycle.

A scratch copy of the design with counters in the late lanes, the strips
and the grouping unit (not committed) was run through `tail256` on
ae59e9e. With the rows 32, 48 and 64 lines apart the overrun comes from
strip 5, and no late lane's output queue ever held more than one
detection, so the lanes never stopped for grouping. With the rows 96 lines
apart, `group_finish` came 1,235,849 cycles after the frame start, when
the lanes were done, and grouping needed 6,920 cycles more. Faster grouping
can therefore shorten only the finish of that frame, and it cannot remove
the overrun.

## Fix

A pass now skips a block of 16 stored detections when the block's
(scale, *Y*) range lies wholly outside the keys that can link with the new
detection. The range and a rank offset of each block are kept in
distributed RAM. A block below the range adds its count to the new rank,
and a block above it adds one to its offset, so no rank in it has to be
written. A skipped block keeps stale labels, so the pass after a merge of
groups skips nothing.

The two 256-bit merge masks and their 256-way lookups were replaced by two
lists of four labels. A pass that links more than four groups runs again
without counting ranks and merges three more each time. This paid for the
block summaries.

The unit writes each record as four 32-bit words, and `kb_crc32` takes
four bytes a cycle there. The record handoff holds its RAM as 2,048 words
and picks the byte on the output side after the block RAM, so it still
reads one byte a cycle. A detection is also taken in the last cycle of the
previous pass, and the drain is one cycle shorter.

Y now goes through the multiplier before X, so the skip bounds are
registered by the first cycle of the pass, and the count of a skipped block
reaches the rank a cycle later. Without these two the unit placed at 85.99
to 90.42 MHz.

## Results

| | Before (ae59e9e) | After (d2c49f7) |
|---|---|---|
| Burst of 256 in 256 groups, first offer to `group_done` | 26,370 | 15,146 |
| Of which after `group_finish` | 7,057 | 3,921 |
| Burst that no block can skip (five close rows) | 26,370 (every burst) | 22,788 |
| Finish after `group_finish` in `tail256`, rows 96 apart | 6,920 | 3,848 |
| Cycles with a detection waiting in that frame | 2,938 | 359 |
| LUT4, CCU2C, TRELLIS_DPR16X4 | 2,272, 221, 32 | 1,951, 262, 41 |
| LUT sites (LUT4 + 2 CCU2C + 6 DPR16X4) | 2,906 | 2,721 (-185) |
| TRELLIS_FF | 1,508 | 1,073 |
| DP16KD, MULT18X18D | 2, 3 | 2, 3 |
| Fmax out of context, seeds 1, 2, 3 | 104.23, 105.74, 101.82 MHz | 95.19, 97.13, 94.30 MHz |
| Record handoff, LUT4 and DP16KD | 72, 4 | 100, 4 |

The burst and band figures are the `tail:` and `band:` lines of
`make meta-test` (the "before" band figure follows from the old state
sequence, whose passes do not depend on position). The `tail256` rows come
from the scratch copies, for the first frame with the rows 96 lines apart
at `GAP` 20. The LUT counts come from `read_slang` and
`synth_ecp5 -nowidelut -top kb_grouping` on `kb_pkg`, `kb_crc32` and
`kb_grouping`, and the Fmax from `nextpnr-ecp5 --85k --package CABGA554
--speed 7 --out-of-context --freq 100 --seed N`.

```
tail: 15146 cycles from first offer to group_done, 3921 of them after group_finish
band: 22788 cycles from first offer to group_done, 3984 of them after group_finish
Info: Max frequency for clock 'clk': 97.13 MHz (FAIL at 100.00 MHz)
tail256: GAP 20: WITHHELD|OVERRUN
FAIL tail256 rows spread until the frame is reported: rows 96 lines apart, the first without OVERRUN, give WITHHELD|LATE at GAP 20
PASS tail256 GAP search: late at GAP 23, in time at GAP 24: at GAP 20 the records were ready 5000 to 6667 engine cycles after the first cycle of line H+G+1
50 passed, 4 failed
```

## Checks

`make meta-test` passed (grouping 55 passed, 0 failed). Three new cases
join five groups in one pass. With the rerun left out (the overflow flag
never set) two of them fail (`records 2/1`). Two further planted bugs in
the skip, skipping after a merge and leaving out the side in the lower
bound, failed `make meta-full` with 60 and 12 failures, and an offset that
never counts failed 35 of 54 cases. `make meta-full` passed with 815
checks. `make test` passed on 1ab05f9 with the new testbench (57 passed,
0 failed, no known misses) and again on d2c49f7 (57 passed, 0 failed, no known misses, in 366 s). The pack step
of that run gives 74,264 of 83,640 TRELLIS_COMB (88%), 202 DP16KD and 102 MULT18X18D. The README's last pack figure is 74,456 on d24e479, and the pack of ae59e9e was not run. `make tb-full` on d2c49f7 gave 17 passed, 0 failed, both frames reported (44.9 ms simulated in 144 s).

`make tb-tail256` ran on 1ab05f9 and gave 50 passed, 4 failed. The rows 32
lines apart still overrun, and the rows 96 lines apart are late at `GAP` 23
and in time at `GAP` 24. The instrumented copy of ae59e9e crossed at `GAP`
26 and 27 (47 passed, 4 failed, with fewer search steps), so the records
now leave three lines, about 5,000 cycles, earlier, and at `GAP` 20 they
are still 5,000 to 6,667 cycles late. The 23 and 24 of the record of the
top-level testbench gaps were measured on older RTL. The timing change in
d2c49f7 keeps every state and cycle, and `tail256` was not run again on
it.

Not done: place and route of the whole design, and `make meta-plant`,
`tb-netlist` and `tb-full60`. The cycle model still keeps 7,066 cycles of
the gap for grouping and the handoff, and the frame control chapter's
reserve and the review's case D3 still quote the finish of 6,919 cycles.
The out-of-context Fmax is below the 100 MHz aim. The critical path runs
from `pass_word` through the block summary read and the range compare.
