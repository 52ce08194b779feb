# Late band ring in the cycle model

The late lane's band cache is now a ring of four tile columns, and the cycle
model had no way to show what that costs. `kbcycle` now takes
`--ring-columns N`. With a ring, a lane loads tile column *k* of its
segment's band only when *k* < *f* + *N* / 8, where *f* is the first tile
column of the oldest unfinished window of the segment (the lowest over the
windows whose columns have arrived, or with none, the window to be loaded
next). Windows still join the slots when their last tile column arrives.
The rule and the results are in the rates chapter of the specification,
section "Band ring". Two corrections to the model were made at the same
time, the grouping reserve and the segment close, both described below.

Without the option the model is unchanged. The test set (`kbcycle --frames
1`, which `make cyclemodel-test` runs) gave 137 lines with md5
`21fb0129a007e766885a1321a2cffc50` and `9 passed, 0 failed` from the
committed sources and from the sources with the ring added, and `cmp` found
no difference. Every issued window is checked against the ring, and a frame
whose window issues after the ring has overwritten its first tile column is
failed. A copy that loads one column too many (`+ 1` in the ring test)
trips it at once:

```
$ kbcycle --frames 1 --loop 10 --table-read 6 --ring-columns 32 --scenario split-248 --scenario plan
FAIL plan (carried expected) [window issued after the ring overwrote its first tile column]
FAIL split-248 (carried expected) [window issued after the ring overwrote its first tile column] [strip overrun] [tail over budget]
0 passed, 2 failed
```

None of the runs below reports that error. A ring below 32 columns, or not a
multiple of 8, is refused with the usage text, and `make
build/perf/study/bad-ring.txt study_bad-ring='--ring-columns 20'` fails on
it because the run never reaches its summary line.

## Ring runs

Every run is `kbcycle --full --loop 10 --table-read 6` plus the options of
its row, three frames of each scenario, four runs at a time. This first set
was made with the ring added and nothing else changed, so it uses the old
reserve of 4,096 cycles (17.5 lines allowed) and the old segment close.

| Run | Options |
|---|---|
| (a) 28-row band, whole | none |
| (b) 24-row band, whole (the RTL before the ring) | `--band-rows 24` |
| (c) 24-row band, ring of 32 (the RTL lane) | `--band-rows 24 --ring-columns 32` |
| (d) 28-row band, ring of 32 | `--ring-columns 32` |
| (e) 28-row band, ring of 64 | `--ring-columns 64` |
| (f) 24-row band, ring of 64 | `--band-rows 24 --ring-columns 64` |

Lanes held is the `lane cycles` line's share of lane cycles with a segment,
against a frame time, so it passes 100% when the late work runs past the
frame. Loading only is the share of those cycles with no window loaded.

| Scenario | Run | Result | Useful issue | Tail, lines | Overruns | Lanes held | Loading only |
|---|---|---|---|---|---|---|---|
| `plan` (carried expected) | (a) | FAIL [issue below target] | 66.8% | 7.9 | 0 | 45.3% | 46.6% |
|  | (b) | FAIL [strip overrun] [tail over budget] [issue below target] | 43.6% | 466.8 | 5,360 | 154.3% | 75.9% |
|  | (c) | FAIL [strip overrun] [tail over budget] [issue below target] | 42.6% | 518.4 | 5,416 | 161.1% | 76.4% |
|  | (d) | FAIL [issue below target] | 55.6% | 8.1 | 0 | 65.2% | 55.4% |
|  | (e) | FAIL [issue below target] | 65.8% | 8.0 | 0 | 46.0% | 46.4% |
|  | (f) | FAIL [strip overrun] [tail over budget] [issue below target] | 43.6% | 464.6 | 5,349 | 154.1% | 75.9% |
| `split-100` (carried expected) | (a) | PASS | 88.5% | 8.6 | 0 | 72.6% | 15.9% |
|  | (b) | FAIL [strip overrun] [tail over budget] | 86.4% | 201.9 | 4,288 | 118.7% | 47.4% |
|  | (c) | FAIL [strip overrun] [tail over budget] | 89.2% | 266.6 | 4,831 | 127.1% | 52.4% |
|  | (d) | FAIL [issue below target] | 84.0% | 10.9 | 0 | 89.8% | 28.5% |
|  | (e) | PASS | 86.2% | 8.7 | 0 | 76.7% | 18.3% |
|  | (f) | FAIL [strip overrun] [tail over budget] | 87.1% | 212.9 | 4,444 | 119.7% | 48.2% |
| `split-248` (carried expected) | (a) | PASS | 91.4% | 12.1 | 0 | 90.8% | 9.3% |
|  | (b) | FAIL [strip overrun] [tail over budget] | 86.9% | 180.0 | 4,212 | 115.6% | 25.1% |
|  | (c) | FAIL [strip overrun] [tail over budget] | 93.8% | 225.9 | 4,560 | 121.4% | 34.0% |
|  | (d) | FAIL [strip overrun] [tail over budget] | 86.7% | 127.8 | 3,736 | 107.5% | 19.3% |
|  | (e) | FAIL [strip overrun] [tail over budget] | 87.8% | 49.2 | 186 | 96.6% | 11.3% |
|  | (f) | FAIL [strip overrun] [tail over budget] | 88.5% | 191.5 | 4,370 | 117.1% | 27.5% |
| `targets` (carried expected) | (a) | FAIL [issue below target] | 68.1% | 7.8 | 0 | 46.0% | 45.6% |
|  | (b) | FAIL [strip overrun] [tail over budget] [issue below target] | 44.8% | 469.3 | 5,360 | 155.0% | 75.5% |
|  | (c) | FAIL [strip overrun] [tail over budget] [issue below target] | 43.8% | 525.0 | 5,416 | 161.8% | 76.0% |
|  | (d) | FAIL [issue below target] | 56.8% | 8.2 | 0 | 66.3% | 54.7% |
|  | (e) | FAIL [issue below target] | 67.2% | 7.9 | 0 | 46.7% | 45.7% |
|  | (f) | FAIL [strip overrun] [tail over budget] [issue below target] | 44.9% | 471.8 | 5,349 | 155.1% | 75.5% |
| `band-40` (carried expected) | (a) | FAIL [issue below target] | 76.9% | 8.2 | 0 | 53.8% | 46.4% |
|  | (b) | FAIL [strip overrun] [tail over budget] [issue below target] | 58.8% | 337.9 | 3,453 | 135.5% | 72.2% |
|  | (c) | FAIL [strip overrun] [tail over budget] [issue below target] | 53.8% | 422.1 | 3,574 | 147.0% | 72.0% |
|  | (d) | FAIL [strip overrun] [tail over budget] [issue below target] | 61.7% | 145.3 | 2,642 | 87.2% | 58.9% |
|  | (e) | FAIL [issue below target] | 74.1% | 8.0 | 0 | 56.9% | 47.4% |
|  | (f) | FAIL [strip overrun] [tail over budget] [issue below target] | 58.5% | 342.0 | 3,452 | 135.8% | 72.1% |
| `lower-third` (withheld expected) | (a) | PASS | 77.9% | 63.9 | 30 | 58.1% | 46.2% |
|  | (b) | PASS | 64.5% | 378.1 | 2,835 | 140.7% | 73.2% |
|  | (c) | PASS | 57.6% | 482.1 | 3,311 | 153.7% | 72.5% |
|  | (d) | PASS | 64.0% | 198.6 | 1,272 | 80.0% | 52.5% |
|  | (e) | PASS | 75.2% | 84.4 | 416 | 61.3% | 47.3% |
|  | (f) | PASS | 64.1% | 378.9 | 2,646 | 140.5% | 73.0% |
| `band-40-split` (carried expected) | (a) | FAIL [issue below target] | 84.4% | 8.8 | 0 | 64.2% | 24.0% |
|  | (b) | FAIL [strip overrun] [tail over budget] [issue below target] | 71.0% | 350.5 | 5,360 | 138.3% | 58.1% |
|  | (c) | FAIL [strip overrun] [tail over budget] [issue below target] | 73.6% | 397.3 | 5,416 | 144.5% | 61.3% |
|  | (d) | FAIL [strip overrun] [tail over budget] [issue below target] | 76.8% | 53.0 | 1,470 | 86.7% | 38.2% |
|  | (e) | FAIL [issue below target] | 81.8% | 8.8 | 0 | 67.5% | 25.4% |
|  | (f) | FAIL [strip overrun] [tail over budget] [issue below target] | 71.8% | 349.2 | 5,349 | 138.5% | 58.6% |
| `lower-third-split` (carried expected) | (a) | FAIL [issue below target] | 82.2% | 9.6 | 0 | 59.3% | 27.5% |
|  | (b) | FAIL [strip overrun] [tail over budget] [issue below target] | 66.6% | 362.5 | 5,360 | 139.8% | 62.1% |
|  | (c) | FAIL [strip overrun] [tail over budget] [issue below target] | 68.3% | 415.0 | 5,416 | 146.5% | 64.6% |
|  | (d) | FAIL [tail over budget] [issue below target] | 73.7% | 42.6 | 0 | 78.1% | 38.6% |
|  | (e) | FAIL [tail over budget] [issue below target] | 79.5% | 19.9 | 0 | 62.0% | 28.2% |
|  | (f) | FAIL [strip overrun] [tail over budget] [issue below target] | 67.2% | 364.7 | 5,349 | 140.5% | 62.6% |
| `lower-third-overload` (withheld expected) | (a) | PASS | 95.0% | 403.3 | 1,576 | 83.1% | 4.9% |
|  | (b) | PASS | 90.5% | 472.7 | 1,562 | 93.1% | 10.9% |
|  | (c) | PASS | 89.3% | 552.5 | 1,629 | 103.5% | 18.8% |
|  | (d) | PASS | 83.9% | 512.4 | 1,631 | 97.7% | 8.6% |
|  | (e) | PASS | 93.0% | 417.8 | 1,602 | 85.1% | 5.3% |
|  | (f) | PASS | 86.6% | 513.8 | 1,601 | 98.2% | 11.9% |

The summary lines were `4 passed, 5 failed` for (a), `3 passed, 6 failed`
for (e) and `2 passed, 7 failed` for (b), (c), (d) and (f). In the load
sweep, sparse late work (worst split in the lower third) is carried up to
4.005 late evaluations a window over 64 lines in (a), 3.595 in (d) and (e),
and at no point in (b), (c) and (f). Dense late work is carried up to 2.048
in (a), 0.845 in (d), 2.052 in (e) and at no point in the 24-row runs.

Run (b) fails even the plan cascade because a 24-row segment holds one
window row. From its output, against (a):

```
(a)  survivors 283491/frame, segments 8279/frame, 34.24 windows/segment, 84.6 tiles/segment
(b)  survivors 283491/frame, segments 23338/frame, 12.15 windows/segment, 76.9 tiles/segment
(b)  lane cycles: 154.3% held, 75.9% loading only; lane load 16.2% of 7 lanes
(b)  lane buses: 259921 lane requests/frame held back from an idle port, 856243 port handovers/frame
(b)  port use (scanner share): 43% (19%) 43% (19%) 42% (19%) 20% (9%) 10% (4%) 9% (4%) 7% (3%)
(b)  scanner duty A 144.5% B 150.5% of a frame time, stalled A 73.2% B 82.7%
(b)  first overrun: scale 1 row 107 at cycle 256695 (line 154.0)
```

The segments carry a third of the windows each but still span most of the
96 columns, so a frame needs 1.79 million tiles against 0.70 million, or
1.44 lane tiles a cycle over a frame time. The crossbar delivered about 0.91
a cycle over the lengthened frame. A segment held its lane 578 cycles on
average, against 154 cycles for 76.9 tiles at the lane's input rate, and in
76% of the held cycles no window was loaded. The evaluations are the same as
in (a) (lane load 16.2%). The survivor queues of scales 0 to 3 fill, the
scanners stall and the strips overrun from line 154.

The ring adds little to (b). Run (c) fails the same seven scenarios, with
the plan tail at 518.4 lines against 466.8 and the worst split at 225.9
against 180.0, and on the plan cascade it holds back the next tile column
in about 3.2 million lane cycles a frame. Run (f) stays within 9% of (b) in every tail. With
28-row bands the ring costs more, because a segment holds up to five window
rows and the oldest unfinished window of any row holds back the columns
that the other rows need. Run (d) loses `split-100` (issue 84.0%) and
`split-248` (127.8 lines, 3,736 overruns), which (a) carries, and overruns
the strips in `band-40` and `band-40-split`. Run (e) loses `split-248` (49.2
lines, 186 overruns), and `lower-third-split`, which (a) misses on its issue,
also goes over the tail budget (19.9 lines).

## Grouping reserve

The model kept 4,096 cycles of the 33,333-cycle gap for grouping and the
handoff, less than the grouping finish of 6,919 cycles for 256 detections
in 256 groups that the frame control chapter gives. The reserve is now
computed from that chapter's grouping cycles (`grouping_reserve_for` in
`engine.hpp`). It takes the pass of the 256th detection, which can arrive
from the last lane (ceil(255 / 2) + 12 = 140), one cycle for the finish
request, the sweep (260), the group pass (1,281), the record pass (5,377),
and 7 cycles for the commit and its crossing to the output clock
(`handoff_valid` on the fourth output clock). That is 7,066 cycles, so a
tail is carried up to 26,267 cycles (15.8 lines) instead of 29,237 (17.5
lines).

Runs (a) and (c) were made again with this reserve and nothing else
changed. No verdict changed. The outputs differ from the first set only in
the `against` figure of the tail lines (9 lines in each file), because no
tail lies between 26,267 and 29,237 cycles. The longest carried tail of (a)
is the worst split's 20,214 cycles (12.1 lines). The load sweep points are
also the same, because the carried points end by 9.2 lines and the next ones
start at 19.4.

## Segment close

The queue rule also closed a segment when `scanner_next_` was its last
window row and `decided_x_` had passed its band, but `decided_x_` kept the
previous row's last column until the next row started. The scanner now
clears it at the end of every row. A diagnostic build (not kept) counted the
segments that the band test closed while no scanner was in their last window
row, on one frame with `--loop 10 --table-read 6`:

| Scenario | Band-test closes, before | Of them before the last row | After | Of them before the last row |
|---|---|---|---|---|
| `plan` | 6,853 | 6,374 | 5,096 | 0 |
| `split-248` | 3,066 | 1,674 | 1,302 | 0 |

Run (a) again, with the new reserve before and after the change:

| Scenario | Before: result | Issue | Tail, lines | Overruns | After: result | Issue | Tail, lines | Overruns |
|---|---|---|---|---|---|---|---|---|
| `plan` | FAIL [issue below target] | 66.8% | 7.9 | 0 | FAIL [issue below target] | 69.9% | 8.3 | 0 |
| `split-100` | PASS | 88.5% | 8.6 | 0 | PASS | 89.1% | 8.5 | 0 |
| `split-248` | PASS | 91.4% | 12.1 | 0 | FAIL [tail over budget] | 91.6% | 17.0 | 0 |
| `targets` | FAIL [issue below target] | 68.1% | 7.8 | 0 | FAIL [issue below target] | 71.2% | 7.9 | 0 |
| `band-40` | FAIL [issue below target] | 76.9% | 8.2 | 0 | FAIL [issue below target] | 77.8% | 7.8 | 0 |
| `lower-third` | PASS | 77.9% | 63.9 | 30 | PASS | 79.0% | 68.5 | 76 |
| `band-40-split` | FAIL [issue below target] | 84.4% | 8.8 | 0 | PASS | 85.7% | 8.9 | 0 |
| `lower-third-split` | FAIL [issue below target] | 82.2% | 9.6 | 0 | FAIL [issue below target] | 83.6% | 10.8 | 0 |
| `lower-third-overload` | PASS | 95.0% | 403.3 | 1,576 | PASS | 95.0% | 404.2 | 1,579 |

Segments now wait for their last window row, so they are fewer and fuller
(plan 8,034 a frame of 35.28 windows, against 8,279 of 34.24) and the
issue rises by up to 3.1 points. They also hold the strips longer. The
worst split's first frame ends 28,376 cycles after line 720, which the old
reserve allowed and the new one does not, and its scale 1 strip peaks at 55
rows instead of 40. The sweep carries sparse late work up to 3.994 late
evaluations a window (4.005 before) and dense up to 2.057 (2.048 before).
The summary line stays `4 passed, 5 failed`, with `split-248` and
`band-40-split` trading places.

The 24-row runs (b), (c) and (f) are not affected, because a one-row
segment's survivors are only visible once the scanner is in that row.
Their outputs from `make cyclemodel-ring` are identical to the first set
apart from the `against` figures.

## Final runs

`make -j4 cyclemodel-ring` runs the six cases with the model as it now is
(outputs in `build/perf/study/`, 311 s on 4 cores). For (a), (d) and (e):

| Scenario | Run | Result | Useful issue | Tail, lines | Overruns | Lanes held | Loading only |
|---|---|---|---|---|---|---|---|
| `plan` (carried expected) | (a) | FAIL [issue below target] | 69.9% | 8.3 | 0 | 54.4% | 57.5% |
| | (d) | FAIL [issue below target] | 56.4% | 8.1 | 0 | 71.0% | 59.6% |
| | (e) | FAIL [issue below target] | 68.4% | 8.1 | 0 | 55.5% | 57.3% |
| `split-100` (carried expected) | (a) | PASS | 89.1% | 8.5 | 0 | 76.8% | 21.1% |
| | (d) | FAIL [strip overrun] [tail over budget] [issue below target] | 84.1% | 36.5 | 2 | 94.1% | 31.7% |
| | (e) | PASS | 86.6% | 8.6 | 0 | 81.3% | 23.3% |
| `split-248` (carried expected) | (a) | FAIL [tail over budget] | 91.6% | 17.0 | 0 | 91.9% | 10.7% |
| | (d) | FAIL [strip overrun] [tail over budget] | 86.7% | 128.1 | 3,889 | 107.7% | 19.4% |
| | (e) | FAIL [strip overrun] [tail over budget] | 87.9% | 56.6 | 904 | 97.7% | 12.4% |
| `targets` (carried expected) | (a) | FAIL [issue below target] | 71.2% | 7.9 | 0 | 54.7% | 56.3% |
| | (d) | FAIL [issue below target] | 57.5% | 8.2 | 0 | 72.8% | 59.3% |
| | (e) | FAIL [issue below target] | 69.4% | 7.5 | 0 | 56.2% | 56.4% |
| `band-40` (carried expected) | (a) | FAIL [issue below target] | 77.8% | 7.8 | 0 | 62.0% | 54.1% |
| | (d) | FAIL [strip overrun] [tail over budget] [issue below target] | 62.0% | 144.9 | 2,746 | 90.6% | 60.5% |
| | (e) | FAIL [tail over budget] [issue below target] | 74.3% | 21.5 | 0 | 67.7% | 56.0% |
| `lower-third` (withheld expected) | (a) | PASS | 79.0% | 68.5 | 76 | 63.8% | 51.8% |
| | (d) | PASS | 64.6% | 201.2 | 1,285 | 85.0% | 55.7% |
| | (e) | PASS | 76.3% | 85.4 | 445 | 66.7% | 52.2% |
| `band-40-split` (carried expected) | (a) | PASS | 85.7% | 8.9 | 0 | 70.1% | 31.4% |
| | (d) | FAIL [strip overrun] [tail over budget] [issue below target] | 77.1% | 59.2 | 1,818 | 89.3% | 40.1% |
| | (e) | FAIL [issue below target] | 82.5% | 8.9 | 0 | 73.7% | 32.3% |
| `lower-third-split` (carried expected) | (a) | FAIL [issue below target] | 83.6% | 10.8 | 0 | 66.0% | 36.0% |
| | (d) | FAIL [strip overrun] [tail over budget] [issue below target] | 74.3% | 49.2 | 3 | 82.6% | 42.4% |
| | (e) | FAIL [tail over budget] [issue below target] | 80.7% | 24.0 | 0 | 68.7% | 36.3% |
| `lower-third-overload` (withheld expected) | (a) | PASS | 95.0% | 404.2 | 1,579 | 83.0% | 4.8% |
| | (d) | PASS | 83.9% | 512.4 | 1,632 | 97.8% | 8.6% |
| | (e) | PASS | 93.2% | 416.7 | 1,608 | 84.9% | 5.2% |

The summary lines are the same as in the first set. The sweep carries sparse
late work up to 3.994 in (a), 3.105 in (d) and 3.606 in (e), and dense up
to 2.057, 0.844 and 1.403.

With both corrections, `make cyclemodel-test` (one frame, loop 8) still
gives `9 passed, 0 failed`, but its figures change (the worst split's tail
goes from 9.1 to 11.2 lines). `kbcycle --full` with the model's own loop
gives `6 passed, 3 failed`, where the specification's table has the lower
third at the worst split below the issue target; it now reaches 86.1%.
`make cyclemodel-study` reproduces the binned runs' figures of the
specification, and its run (a) is the one above.

## Not checked

The model holds every window of a segment from its dispatch, so the
RTL's case of a window still in transfer (*f* from the last window received)
is not modelled, and it allows 64 windows a segment where the RTL allows 32.
No RTL was changed, simulated or synthesized. The reference model profiles
(`make cyclemodel-profiles`) and the rest of `make full` were not run with
the new reserve or the corrected close. The reserve's 7 handoff cycles are
taken from the specified crossing, not from a measurement, and the tail
budget of 33,333 cycles itself was not re-derived. The rates chapter's
tables other than "Band ring" still give the figures made with the old
reserve and close, with a note where the reserve is stated.
