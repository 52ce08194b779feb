# Review of the late-side arrangement

The proposed late side keeps seven lanes and the ring of four tile columns,
moves the band to 32 rows (band top *T* a multiple of 4, row offsets *o* = 0
to 8), builds segments of up to nine window rows and 128 windows with the row
scan of run scan, and gives each lane a 128-window queue in one more EBR
(rates chapter, "Late side, buildable arrangement", and the band cache of
the late stages chapter as rewritten for 32 rows). It was worked through case
by case against the RTL as it would be built, not against the cycle model's
simplifications. Seven faults were found. They are cases E1 to E7 of the
design review, and this record gives their arithmetic and the runs behind
them. Nothing was fixed.

## How the runs were made

Every model run is three frames of `plan`, `split-100`, `split-248`,
`targets` and `band-40`:

```
kbcycle --frames 3 --judge-issue --loop 10 --table-read 6 --ring-columns 32 \
  --band-rows 32 --segment-windows 128 --queue-depth 1024,1024,384,256,128,64,64,64,64 \
  --tile-ring --issue-front-first --port-penalty 16000 --issue-oldest --oldest-after 32 \
  --prefetch --row-scan --scan-reads 2 --scenario plan --scenario split-100 \
  --scenario split-248 --scenario targets --scenario band-40
```

These are the options of run scan. The unchanged `build/perf/kbcycle` gives
the run scan figures of the rates chapter (8.0, 8.3, 31.0, 8.2 and 28.1
lines, 333 overruns on `band-40`) in 83 s. The variants below come from a
copy of `cyclemodel/src` in the build folder, not kept, switched by
environment variables so that the copy with none set gives the same output
(`split-248` alone, checked again after the last edit):

| Variant | Change in the copy |
|---|---|
| align | Band top 4 ⌊*y*₀ / 4⌋ from the head's window row *y*₀, rows up to *T* + 8 |
| serial | The row scan's dispatcher is busy ⌈reads / 2⌉ + windows cycles a segment (scan, then one window a cycle in column order) |
| overlap | The same as max(⌈reads / 2⌉, windows), a double-buffered dispatcher |
| span | The survivor store is full when the span from the head to the newest entry reaches its depth |
| no guard | No segment close 3 rows before a strip overrun |

Three counters were added. Segments whose tile rows exceed the 32-row band
counted 31,688 without align and 0 with it. Overrun row starts that the
present `keep_row` would not see counted 4 on run scan and 0 with align on
the same scenarios. The peak span of each scale's store is printed.

| Run | `plan` | `split-100` | `split-248` | `targets` | `band-40` |
|---|---|---|---|---|---|
| scan, as committed | 8.0, 0 | PASS, 8.3, 0 | 31.0, 0 | 8.2, 0 | 28.1, 333 |
| align | 8.3, 0 | PASS, 9.1, 0 | 31.6, 0 | 8.3, 0 | 23.9, 133 |
| serial | 8.4, 0 | PASS, 8.7, 0 | 31.4, 0 | 8.4, 0 | 64.8, 2,335 |
| overlap | 7.9, 0 | PASS, 8.5, 0 | 31.2, 0 | 8.1, 0 | 31.7, 439 |
| align and serial | 8.3, 0 | PASS, 8.8, 0 | 31.8, 0 | 8.3, 0 | 57.9, 2,126 |
| span | 9.2, 0 | PASS, 8.3, 0 | 31.0, 0 | 9.7, 0 | 52.7, 2,025 |
| no guard | 9.3, 334 | 9.9, 889 | 22.5, 1,088 | 9.5, 341 | 33.7, 1,578 |
| align, serial and span | 9.8, 0 | PASS, 8.8, 0 | 31.8, 0 | 10.0, 0 | 68.7, 2,362 |

Each cell is the worst tail in lines after line 720 (15.8 allowed) and the
overruns of the three frames. `plan` and `targets` also fail on the issue mark
in every run, as in run scan.

## E1: windows reach the lane in row order

The lane's ring rule needs the windows of a segment in ascending column
order across its rows ("f never falls"). The row scan reads the band row by
row, so it finds the windows of row *T* first, then those of *T* + 1, and so
on. Take a dense segment of 128 windows in nine rows (about 14 a row) sent
at one window a cycle in that order, and let the windows of rows *T* to
*T* + 4 at offsets 0 to 7 be rejected at stage 8. Tile columns 0 to 3 are 32
tiles at one every two cycles, so the last of them arrives at about cycle
68, when the windows of rows *T* to *T* + 4 have been received. Those at
offsets 0 to 7 join then and finish one loop later, by about cycle 80. The
gate now sees no unfinished window that starts in tile column 0, because the
windows of rows *T* + 5 to *T* + 8 have not arrived, and tile column 4 loads
in tile row order from cycle 80. Its tile row 7 (band rows 28 to 31) replaces
that of column 0 at about cycle 98. The windows of row *T* + 8 at offsets 0
to 7 arrive in about cycles 114 to 128 and read band rows up to 31 of column 0
from a ring column that holds column 4. Sent in column order, they would
have arrived within the first 20 cycles.

The windows must be put in column order in the scheduler (a buffer of 128
windows and a merge of nine row runs), or the lane must hold its ring at the
first four tile columns until `lane_last`. Either way the dispatcher is busy
for the transfer as well as the scan, which the model does not count. With
it counted, `band-40` ends 31.7 lines after line 720 with 439 overruns when
the next scan overlaps the transfer, and 64.8 lines with 2,335 when it
follows it, against 28.1 and 333. On `plan` the dispatcher goes from 36.3% to
59.4% of a frame time (138.8 cycles a segment). The sweep's merge already
sends in column order and is charged for it, so the comparison between the
row scan and the group sweep in the rates chapter favours the row scan by
this cost.

## E2: no strip rows reach the scheduler

The model closes a segment when its strip is within 3 rows of an overrun.
On a 32-row strip this rule decides every band, because window row *T* + 8
needs strip rows *T* + 8 to *T* + 31, the whole strip. The scheduler's RTL
changes add no input for the strips' write rows, and the present scheduler
has none. Scale 2, band top 0: row 31 ends at cycle 116,337 and row 32 starts
at cycle 118,378 (the model's row times), 2,041 cycles later. In that time
scanner B must scan window row 8 (639 columns), and every segment of rows 0
to 8 (about nine across 616 window columns) must be formed, sent and fully
requested through its ring before `keep_row[2]` leaves 0. The model without
the close overruns first at scale 2 row 32 or 33 (line 71.0 or 72.0) in all
15 frames, so none of the five scenarios is carried (row "no guard"). The deadline
order of the dispatch needs the same input.

## E3: `keep_row` misses survivors still queued

The present `keep_row` is the lowest of the scanner's row, the oldest closed
segment waiting for a lane, and the segments still loading. The row scan
forms a segment only when it dispatches it, so no closed segment waits, and
a survivor in the store belongs to no term. If scanner A is at window row
*y* + 9 and no lane is loading scale 0, `keep_row[0]` is *y* + 9 while
survivors of row *y* wait for a lane. The strip then accepts rows up to
*y* + 72 without `OVERRUN`, and rows *y* + 64 onwards overwrite rows that the
waiting segment will load. In run scan this happened at 4 of the 333 overrun
row starts of `band-40`, and at 11 of 2,362 with align, serial and span.
Those rows give no flag, so the segment's patterns come from the wrong rows.
The fix is a fourth term, the window row of the scale's oldest untaken
survivor, which the row scan already holds as its head.

## E4: the store is bounded by its span, not its count

A store with a taken bit per entry frees an entry only when the head passes
it, so it fills when the span from the head to the newest entry reaches its
depth. The model drops taken entries at once and counts only untaken ones.
The spans of run scan peaked as follows against 1,024 entries for scales 0
and 1:

| Scenario | Scale 0 | Scale 1 | Scale 2 |
|---|---|---|---|
| `plan` | 1,933 | 1,449 | 563 of 384 |
| `split-248` | 735 | 486 | 65 of 384 |
| `band-40` | 2,774 | 2,647 | 890 of 384 |

Bounded by the span (row "span"), `band-40` ends at 52.7 lines with 2,025
overruns, and `plan` takes 7,340 segments of 38.6 windows a frame instead of
5,324 of 53.2. With align, serial and span together, `band-40` ends at 68.7
lines, 52.9 over the budget rather than 12.3. The group sweep's next
pointers (three more EBRs) remove the bound, or the model must count the
span and the arrangement be chosen again.

## E5: a 128-window queue with a prefetched segment

A lane takes its next segment once its band is fully requested, but windows
of the current segment may still be queued. Take a segment of 128 windows at
offsets 0 to 15 in nine rows, 72 of them at offsets 0 to 7. Tile column 4
loads once the windows starting in tile column 0 have finished, and the band
is then fully requested with 56 windows unfinished, 16 in slots and 40 in
the queue. The next segment of 128 windows stops after 88, and the
scheduler, which sends one segment at a time, sends nothing to any lane
until 40 windows of the first segment have left the queue. When they are a
target that runs all 248 late stages, at least 24 of them must run from
their first stage, which is 24 × 248 = 5,952 cycles (3.6 lines) with no
dispatch. The model hands segments over at once and has no queue limit, so
it cannot show this. A queue of 256 entries fits the same EBR (512 words of
36 bits, 29 bits an entry without list pointers), or the lane can take a
segment only when it has room for all of it.

## E6: the lane logic and the field upgrade do not fit

The proposal gives its lane changes as storage only. Its ring gate keeps a
count of unfinished windows for each tile column and tile row (12 x 9, 7
bits). A stand-in of that array with its increment, decrement, per-row front
and one request compare, synthesized alone, gives:

| Array | `LUT4` | `CCU2C` | `TRELLIS_FF` | LUT sites |
|---|---|---|---|---|
| 12 x 9, separate increment and decrement | 1,698 | 882 | 756 | 3,462 |
| 12 x 9, one add | 738 | 450 | 756 | 1,638 |
| 10 x 8 (the columns and rows the aligned band can have), one add | 543 | 336 | 560 | 1,215 |

Command: `yosys -q -p "read_slang --top ring_gate ring_gate.sv; synth_ecp5
-nowidelut -top ring_gate; tee -o ring_gate.stat stat"`, Yosys 0.69.

The budget, in LUT sites (`LUT4` + 2 `CCU2C` + 6 `TRELLIS_DPR16X4`):

| Item | LUT sites |
|---|---|
| Whole design now (f40a411, `runs/full-synth-3.md`) | 71,498 |
| Band of 32 rows, 2,564 against 2,818, seven lanes | −1,778 |
| Gate counters, 10 x 8, seven lanes | +8,505 |
| Taken bits, 48 `TRELLIS_DPR16X4` | +288 |
| Subtotal | 78,513 (93.9% of 83,640) |
| Field upgrade, a tenth of the lanes (30,033 − 1,778 + 8,505) | +3,676 |
| Field upgrade, a tenth of grouping (2,897) | +290 |
| Total | 82,479 (98.6%) |

The present design packs to 76,069 `TRELLIS_COMB` from 71,498 LUT sites.
At that ratio (1.064) the subtotal already packs to about 83,530 of 83,640,
and the total to about 87,750, over the device. The lane's issue selects,
queue pointers and second band start, and the scheduler's row table, cursors
and merge are not counted. The placed design of 90% does not route (README
known issue 3). With 12 x 9 counters the subtotal is 2,961 LUT sites higher.
The lanes' parameter RAM keeps its upper half free in the proposal, and the
EBRs come to 194 of 208 (183, 4 for the store and 7 for the lane queues), so
neither is a fault.

## E7: the model's segments start at any row

The model's queue search starts the band at the head's window row *y*₀ and
takes rows up to *y*₀ + 8. When *y*₀ is not a multiple of 4, that band spans
nine tile rows (36 rows), which the 32-row band cannot hold. In run scan
31,688 of 81,844 segments (38.7%), holding 1,211,405 of 2,744,374 windows
(44.1%), were of that kind. The group sweep checks this and the queue search
does not. With the band top aligned (*T* = 4 ⌊*y*₀ / 4⌋, rows up to *T* +
8) the verdicts stay, `band-40` improves to 23.9 lines with 133 overruns and
`split-248` moves to 31.6 lines. The RTL change list sizes the gate for 12 x
9 counters, which the aligned band needs only as 10 x 8.

## Not checked

No RTL was written or simulated, and the counter array is a stand-in of the
stated structure, not the lane. The model variants cover E1, E2, E4 and E7 on
five scenarios and seed 1 only, without the load sweep, the other four
scenarios or the reference model profiles. E5 rests on arithmetic alone,
because the model has no lane queue limit and no 16-slot limit. The model
still hands a segment to its lane at once in every variant, so E1's figures
charge the dispatcher but not the lane's wait for its windows. The RTL
scheduler sees the scanners' progress only through survivors and row ends,
while the model closes on the scanner's column, and that difference was not
run.
