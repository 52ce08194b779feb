# Late side: group-sweep segments in the cycle model

The segment rule that carries the plan cascade searches the whole survivor
queue of a scale, which an RTL scheduler cannot do, and its row-scan form
(run scan of `runs/late-arrangement.md`) rereads the queue and keeps the
dispatcher busy a third of a frame time. `kbcycle` now takes `--group-sweep
G`, a rule built from per-row lists: window rows are taken in aligned groups
of *G*, a segment starts at the lowest head column of its group's lists, and
it takes the prefix of every list that fits the 96-column band, merged in
ascending column order. The rule, the runs and the RTL cost are in the
rates chapter of the specification, section "Late side, buildable
arrangement", part "Group sweep".

Neither group size carries every scenario that must be carried. With the
scheduler's present storage (64 entries for each of scales 1 to 8) the sweep
loses `plan`, with or without 1,024 entries for scale 0. With the six EBRs
of run scan, groups of four rows and 128 windows a segment (run
sweep-4-128-wide) carry `plan`, `targets` and `split-100`, miss `band-40` by
2.3 lines with 2 overruns (run scan: 12.3 lines, 333) and `split-248` by
31.2 lines with 394 overruns (run scan: 15.2 lines, none). Groups of eight
(run sweep-8-128-wide) miss `split-248` by 6.5 lines without an overrun and
`band-40` by 35.6 lines with 1,945 overruns.

## Model changes

`--group-sweep G` is off by default. *G* must be a multiple of 4 with *G* +
23 at most `--band-rows`, and the option is refused with
`--binned-segments`, `--row-scan` and `--search-entries`. The survivors
become visible in their row's list, the storage of a scale counts the
entries of all its lists, and the dispatcher is busy one cycle a window
while it merges (`--scan-reads N` gives N a cycle). A lane loads the tile
rows of the windows it took. Each run with the option prints two more lines:

```
  group sweep: dispatcher merging the row lists 22.7% of a frame time, 44.9 cycles a segment
  group sweep storage peaks: rows with a list 6/7/5/6/5/5/5/4/5, entries of one list 257/189/136/100/65/45/36/23/15, oldest to newest entry 1112/946/457/391/227/146/103/64/54
```

The first G = 8 run failed `plan` with `prefetched tile column overwrote a
column of the band before it`. The prefetch gate followed the prefetched
segment's own windows tile row by tile row, so a tile row that its first
windows do not cover was not held back by the columns the segment before it
still held (a diagnostic copy showed a tile granted with all four ring
columns held). The gate now counts a prefetched segment's columns from its
own first tile column against the room left, and the same check also runs
when a tile is granted. Runs scan and scan-ring-40-rows-28 made again with
the corrected gate give the previous record's result, useful issue, tail,
overruns, lanes held, loading only and ring hold-back in all nine
scenarios, and three single-frame scenarios of run scan are byte-identical
to a copy without the correction.

`make cyclemodel-test` gives 137 lines with md5
`3b7b5ffa271c5f6eaa1bfd9f546c2271` and `9 passed, 0 failed` from the
committed sources and from the changed ones (36.7 s). Every check was seen
to fail on a copy of the sources with one fault (`build/perf/faults/`):

| Fault | Command | Result |
|---|---|---|
| The merge takes windows up to *b* + 80 | `kbcycle --frames 1 --loop 10 --table-read 6` with the lane of run lane, the six EBRs, `--segment-windows 128 --band-rows 28 --group-sweep 4 --scenario plan --scenario split-248` | `FAIL plan (carried expected) [segment window outside its band]`, `0 passed, 2 failed` |
| The merge takes the highest head first, with the tile count from the widest window | `kbcycle --frames 1 --loop 10 --table-read 6 --ring-columns 32 --band-rows 28 --group-sweep 4 --scenario plan` | `FAIL plan (carried expected) [segment windows out of column order]` |
| The prefetch gate before the correction | the first command with `--band-rows 32 --group-sweep 8` | `FAIL plan (carried expected) [prefetched tile column overwrote a column of the band before it]`, `0 passed, 2 failed` |
| The same, with the check in the issue stage removed | as above | the same two failures, from the check at the grant |

The sources as they are give `1 passed, 1 failed` on the first and third
commands, where `split-248` fails with overruns for groups of four and on
its tail alone for groups of eight, and `1 passed, 0 failed` on the second.
`--group-sweep 6 --band-rows 32`, `--group-sweep -4`, `--group-sweep 8`
with the default 28 band rows, and `--group-sweep 4` with `--row-scan`,
`--binned-segments` or `--search-entries 64` each stop with the usage text
and exit 2.

## Runs

`make -j4 cyclemodel-sweep` made runs scan and scan-ring-40-rows-28 and the
twelve sweep runs in 10 min 28 s, and `make -j4 cyclemodel-sweep-lanes` the
five runs with fewer lanes or a faster merge in 4 min 31 s (outputs in
`build/perf/study/`). The final sources differ from those runs only in the
place of one declaration and a comment, and `make -j4 cyclemodel-sweep
cyclemodel-sweep-lanes` with them gave byte-identical outputs for all 19
runs in 14 min 44 s. Each is `kbcycle --full --loop 10 --table-read 6 --ring-columns 32 --tile-ring
--issue-front-first --port-penalty 16000 --issue-oldest --oldest-after 32
--prefetch` with the options of its row. Runs with G = 4 use `--band-rows
28` and runs with G = 8 `--band-rows 32`.

| Run | Options |
|---|---|
| scan | the previous record's run scan, with the row scan |
| sweep-*G*-*N* | `--group-sweep G --segment-windows N --queue-depth 512,64,64,64,64,64,64,64,64` |
| sweep-*G*-*N*-1024 | the same with `--queue-depth 1024,64,64,64,64,64,64,64,64` |
| sweep-*G*-*N*-wide | the same with `--queue-depth 1024,1024,384,256,128,64,64,64,64` |
| sweep-*G*-128-wide-lanes-6, -lanes-5 | sweep-*G*-128-wide with `--lanes 6` or `5`, `--port-a-lanes 3 --bus-0-lanes 3` |
| sweep-4-128-wide-2 | sweep-4-128-wide with `--scan-reads 2` |

Lanes held is the share of lane cycles with a segment, against a frame
time, and loading only the share of those with no window loaded. The tail
is the worst of three frames (15.8 lines allowed) and the overruns are
summed. Dispatcher is the share of a frame time in which the row scan reads
the queue or the sweep merges.

| Scenario | Run | Result | Useful issue | Tail, lines | Overruns | Lanes held | Loading only | Segments a frame | Windows a segment | Dispatcher |
|---|---|---|---|---|---|---|---|---|---|---|
| `plan` | scan | FAIL [issue below target] | 60.3% | 8.0 | 0 | 46.5% | 42.3% | 5,324 | 53.24 | 36.3% |
|  | sweep-4-64 | FAIL [strip overrun] [tail over budget] [issue below target] | 46.3% | 109.3 | 3,130 | 104.5% | 66.6% | 15,975 | 17.75 | 22.7% |
|  | sweep-4-128 | FAIL [strip overrun] [tail over budget] [issue below target] | 46.3% | 110.6 | 3,160 | 104.7% | 66.6% | 16,042 | 17.67 | 22.7% |
|  | sweep-8-64 | FAIL [strip overrun] [tail over budget] [issue below target] | 45.7% | 131.5 | 3,889 | 108.0% | 67.2% | 18,209 | 15.57 | 22.7% |
|  | sweep-8-128 | FAIL [strip overrun] [tail over budget] [issue below target] | 45.8% | 129.9 | 3,848 | 107.6% | 67.1% | 17,958 | 15.79 | 22.7% |
|  | sweep-4-64-1024 | FAIL [strip overrun] [tail over budget] [issue below target] | 47.0% | 103.9 | 2,764 | 103.1% | 66.6% | 15,125 | 18.74 | 22.7% |
|  | sweep-4-128-1024 | FAIL [strip overrun] [tail over budget] [issue below target] | 47.0% | 102.2 | 2,790 | 103.2% | 66.6% | 15,166 | 18.69 | 22.7% |
|  | sweep-8-64-1024 | FAIL [strip overrun] [tail over budget] [issue below target] | 48.9% | 99.5 | 2,619 | 102.5% | 67.7% | 15,315 | 18.51 | 22.7% |
|  | sweep-8-128-1024 | FAIL [strip overrun] [tail over budget] [issue below target] | 49.1% | 98.2 | 2,467 | 101.8% | 67.6% | 14,767 | 19.20 | 22.7% |
|  | sweep-4-64-wide | FAIL [issue below target] | 53.0% | 8.1 | 0 | 61.6% | 50.4% | 6,308 | 44.94 | 22.7% |
|  | sweep-4-128-wide | FAIL [issue below target] | 53.0% | 8.2 | 0 | 61.7% | 50.5% | 6,311 | 44.92 | 22.7% |
|  | sweep-8-64-wide | FAIL [issue below target] | 57.8% | 8.1 | 0 | 55.5% | 49.5% | 6,128 | 46.26 | 22.7% |
|  | sweep-8-128-wide | FAIL [issue below target] | 58.5% | 8.1 | 0 | 52.0% | 46.8% | 5,238 | 54.12 | 22.7% |
| `split-100` | scan | PASS | 88.4% | 8.3 | 0 | 80.4% | 24.0% | 5,105 | 9.27 | 7.5% |
|  | sweep-4-64 | PASS | 88.6% | 11.7 | 0 | 86.7% | 29.7% | 5,900 | 8.02 | 3.8% |
|  | sweep-4-128 | PASS | 88.6% | 11.7 | 0 | 86.7% | 29.7% | 5,900 | 8.02 | 3.8% |
|  | sweep-8-64 | FAIL [tail over budget] | 88.4% | 36.3 | 0 | 86.4% | 29.3% | 5,479 | 8.64 | 3.8% |
|  | sweep-8-128 | FAIL [tail over budget] | 88.4% | 36.3 | 0 | 86.4% | 29.3% | 5,479 | 8.64 | 3.8% |
|  | sweep-4-64-1024 | PASS | 88.6% | 11.7 | 0 | 86.7% | 29.7% | 5,900 | 8.02 | 3.8% |
|  | sweep-4-128-1024 | PASS | 88.6% | 11.7 | 0 | 86.7% | 29.7% | 5,900 | 8.02 | 3.8% |
|  | sweep-8-64-1024 | FAIL [tail over budget] | 88.4% | 36.3 | 0 | 86.4% | 29.3% | 5,479 | 8.64 | 3.8% |
|  | sweep-8-128-1024 | FAIL [tail over budget] | 88.4% | 36.3 | 0 | 86.4% | 29.3% | 5,479 | 8.64 | 3.8% |
|  | sweep-4-64-wide | PASS | 88.5% | 8.3 | 0 | 85.9% | 29.0% | 5,663 | 8.36 | 3.8% |
|  | sweep-4-128-wide | PASS | 88.5% | 8.3 | 0 | 85.9% | 29.0% | 5,663 | 8.36 | 3.8% |
|  | sweep-8-64-wide | PASS | 88.1% | 9.0 | 0 | 79.6% | 23.0% | 3,925 | 12.06 | 3.8% |
|  | sweep-8-128-wide | PASS | 88.1% | 9.0 | 0 | 79.6% | 23.0% | 3,925 | 12.06 | 3.8% |
| `split-248` | scan | FAIL [tail over budget] | 95.2% | 31.0 | 0 | 93.9% | 15.9% | 4,325 | 6.13 | 4.8% |
|  | sweep-4-64 | FAIL [strip overrun] [tail over budget] | 95.4% | 55.0 | 205 | 97.5% | 19.1% | 5,369 | 4.94 | 2.1% |
|  | sweep-4-128 | FAIL [strip overrun] [tail over budget] | 95.4% | 55.0 | 205 | 97.5% | 19.1% | 5,369 | 4.94 | 2.1% |
|  | sweep-8-64 | FAIL [strip overrun] [tail over budget] | 95.3% | 39.4 | 1 | 94.7% | 16.6% | 4,032 | 6.58 | 2.1% |
|  | sweep-8-128 | FAIL [strip overrun] [tail over budget] | 95.3% | 39.4 | 1 | 94.7% | 16.6% | 4,032 | 6.58 | 2.1% |
|  | sweep-4-64-1024 | FAIL [strip overrun] [tail over budget] | 95.4% | 56.0 | 282 | 97.9% | 19.4% | 5,380 | 4.93 | 2.1% |
|  | sweep-4-128-1024 | FAIL [strip overrun] [tail over budget] | 95.4% | 56.0 | 282 | 97.9% | 19.4% | 5,380 | 4.93 | 2.1% |
|  | sweep-8-64-1024 | FAIL [strip overrun] [tail over budget] | 95.3% | 39.4 | 1 | 94.7% | 16.6% | 4,032 | 6.58 | 2.1% |
|  | sweep-8-128-1024 | FAIL [strip overrun] [tail over budget] | 95.3% | 39.4 | 1 | 94.7% | 16.6% | 4,032 | 6.58 | 2.1% |
|  | sweep-4-64-wide | FAIL [strip overrun] [tail over budget] | 95.4% | 47.0 | 394 | 96.7% | 18.5% | 5,213 | 5.09 | 2.1% |
|  | sweep-4-128-wide | FAIL [strip overrun] [tail over budget] | 95.4% | 47.0 | 394 | 96.7% | 18.5% | 5,213 | 5.09 | 2.1% |
|  | sweep-8-64-wide | FAIL [tail over budget] | 95.2% | 22.3 | 0 | 92.7% | 14.8% | 3,595 | 7.38 | 2.1% |
|  | sweep-8-128-wide | FAIL [tail over budget] | 95.2% | 22.3 | 0 | 92.7% | 14.8% | 3,595 | 7.38 | 2.1% |
| `targets` | scan | FAIL [issue below target] | 61.4% | 8.2 | 0 | 47.6% | 41.7% | 5,350 | 53.04 | 36.7% |
|  | sweep-4-64 | FAIL [strip overrun] [tail over budget] [issue below target] | 47.5% | 113.1 | 3,275 | 104.9% | 65.8% | 15,936 | 17.80 | 22.7% |
|  | sweep-4-128 | FAIL [strip overrun] [tail over budget] [issue below target] | 47.5% | 114.0 | 3,355 | 105.1% | 65.9% | 16,033 | 17.70 | 22.7% |
|  | sweep-8-64 | FAIL [strip overrun] [tail over budget] [issue below target] | 46.9% | 134.2 | 3,907 | 108.4% | 66.5% | 18,089 | 15.69 | 22.7% |
|  | sweep-8-128 | FAIL [strip overrun] [tail over budget] [issue below target] | 47.0% | 136.1 | 3,872 | 108.2% | 66.5% | 17,991 | 15.77 | 22.7% |
|  | sweep-4-64-1024 | FAIL [strip overrun] [tail over budget] [issue below target] | 48.2% | 105.1 | 2,922 | 103.5% | 65.9% | 15,089 | 18.80 | 22.7% |
|  | sweep-4-128-1024 | FAIL [strip overrun] [tail over budget] [issue below target] | 48.2% | 106.3 | 2,965 | 103.7% | 65.9% | 15,113 | 18.77 | 22.7% |
|  | sweep-8-64-1024 | FAIL [strip overrun] [tail over budget] [issue below target] | 50.1% | 102.2 | 2,763 | 102.9% | 66.9% | 15,326 | 18.51 | 22.7% |
|  | sweep-8-128-1024 | FAIL [strip overrun] [tail over budget] [issue below target] | 50.3% | 101.8 | 2,669 | 102.3% | 66.9% | 14,785 | 19.19 | 22.7% |
|  | sweep-4-64-wide | FAIL [issue below target] | 54.2% | 8.1 | 0 | 62.5% | 49.7% | 6,308 | 44.98 | 22.7% |
|  | sweep-4-128-wide | FAIL [issue below target] | 54.2% | 8.2 | 0 | 62.5% | 49.7% | 6,311 | 44.96 | 22.7% |
|  | sweep-8-64-wide | FAIL [issue below target] | 58.9% | 8.1 | 0 | 56.2% | 48.6% | 6,175 | 45.95 | 22.7% |
|  | sweep-8-128-wide | FAIL [issue below target] | 59.7% | 8.1 | 0 | 52.6% | 45.8% | 5,217 | 54.39 | 22.7% |
| `band-40` | scan | FAIL [strip overrun] [tail over budget] [issue below target] | 65.3% | 28.1 | 333 | 64.6% | 47.5% | 7,176 | 38.14 | 32.6% |
|  | sweep-4-64 | FAIL [strip overrun] [tail over budget] [issue below target] | 55.4% | 178.0 | 3,035 | 97.3% | 58.9% | 13,666 | 20.03 | 21.9% |
|  | sweep-4-128 | FAIL [strip overrun] [tail over budget] [issue below target] | 55.4% | 174.5 | 3,022 | 96.9% | 58.7% | 13,292 | 20.59 | 21.9% |
|  | sweep-8-64 | FAIL [strip overrun] [tail over budget] [issue below target] | 55.0% | 199.5 | 3,119 | 98.2% | 59.0% | 14,223 | 19.25 | 21.9% |
|  | sweep-8-128 | FAIL [strip overrun] [tail over budget] [issue below target] | 55.0% | 197.5 | 3,113 | 97.8% | 58.8% | 14,071 | 19.46 | 21.9% |
|  | sweep-4-64-1024 | FAIL [strip overrun] [tail over budget] [issue below target] | 57.2% | 155.2 | 2,934 | 94.2% | 58.9% | 12,572 | 21.77 | 21.9% |
|  | sweep-4-128-1024 | FAIL [strip overrun] [tail over budget] [issue below target] | 57.3% | 151.3 | 2,903 | 93.4% | 58.6% | 12,011 | 22.80 | 21.9% |
|  | sweep-8-64-1024 | FAIL [strip overrun] [tail over budget] [issue below target] | 57.1% | 172.6 | 3,034 | 94.3% | 58.9% | 13,264 | 20.64 | 21.9% |
|  | sweep-8-128-1024 | FAIL [strip overrun] [tail over budget] [issue below target] | 57.2% | 168.4 | 2,995 | 93.4% | 58.5% | 12,560 | 21.80 | 21.9% |
|  | sweep-4-64-wide | FAIL [strip overrun] [tail over budget] [issue below target] | 62.6% | 28.4 | 371 | 74.5% | 52.5% | 8,921 | 30.69 | 21.9% |
|  | sweep-4-128-wide | FAIL [strip overrun] [tail over budget] [issue below target] | 63.4% | 18.1 | 2 | 70.7% | 50.6% | 7,158 | 38.24 | 21.9% |
|  | sweep-8-64-wide | FAIL [strip overrun] [tail over budget] [issue below target] | 61.5% | 61.8 | 2,220 | 74.1% | 51.4% | 10,177 | 26.90 | 21.9% |
|  | sweep-8-128-wide | FAIL [strip overrun] [tail over budget] [issue below target] | 61.8% | 51.4 | 1,945 | 72.0% | 50.3% | 9,087 | 30.13 | 21.9% |
| `lower-third` | scan | PASS | 67.4% | 103.5 | 809 | 62.2% | 41.9% | 6,770 | 38.71 | 29.4% |
|  | sweep-4-64 | PASS | 59.1% | 220.2 | 1,358 | 91.2% | 54.8% | 11,817 | 22.18 | 21.0% |
|  | sweep-4-128 | PASS | 59.1% | 217.3 | 1,351 | 90.6% | 54.6% | 11,507 | 22.77 | 21.0% |
|  | sweep-8-64 | PASS | 58.8% | 235.4 | 1,409 | 90.4% | 54.3% | 12,164 | 21.54 | 21.0% |
|  | sweep-8-128 | PASS | 58.9% | 232.9 | 1,406 | 89.8% | 54.0% | 11,914 | 21.99 | 21.0% |
|  | sweep-4-64-1024 | PASS | 60.9% | 197.8 | 1,297 | 88.0% | 54.6% | 11,077 | 23.65 | 21.0% |
|  | sweep-4-128-1024 | PASS | 61.0% | 194.1 | 1,270 | 87.5% | 54.4% | 10,419 | 25.15 | 21.0% |
|  | sweep-8-64-1024 | PASS | 60.7% | 213.8 | 1,362 | 87.4% | 54.2% | 11,422 | 22.93 | 21.0% |
|  | sweep-8-128-1024 | PASS | 60.7% | 209.1 | 1,343 | 86.4% | 53.6% | 10,749 | 24.37 | 21.0% |
|  | sweep-4-64-wide | PASS | 65.2% | 111.2 | 767 | 73.2% | 49.0% | 8,368 | 31.31 | 21.0% |
|  | sweep-4-128-wide | PASS | 65.6% | 101.8 | 665 | 71.6% | 48.2% | 7,322 | 35.78 | 21.0% |
|  | sweep-8-64-wide | PASS | 64.6% | 140.0 | 1,077 | 68.0% | 44.6% | 8,171 | 32.07 | 21.0% |
|  | sweep-8-128-wide | PASS | 64.7% | 130.4 | 997 | 66.4% | 43.3% | 7,125 | 36.77 | 21.0% |
| `band-40-split` | scan | FAIL [issue below target] | 83.8% | 9.0 | 0 | 67.2% | 26.8% | 4,928 | 35.54 | 22.8% |
|  | sweep-4-64 | FAIL [strip overrun] [tail over budget] [issue below target] | 76.8% | 95.0 | 2,839 | 102.4% | 47.6% | 12,058 | 14.53 | 14.0% |
|  | sweep-4-128 | FAIL [strip overrun] [tail over budget] [issue below target] | 76.8% | 95.8 | 2,950 | 102.5% | 47.7% | 12,176 | 14.39 | 14.0% |
|  | sweep-8-64 | FAIL [strip overrun] [tail over budget] [issue below target] | 76.5% | 95.1 | 3,635 | 103.2% | 47.8% | 12,776 | 13.71 | 14.0% |
|  | sweep-8-128 | FAIL [strip overrun] [tail over budget] [issue below target] | 76.6% | 95.4 | 3,327 | 102.8% | 47.7% | 12,637 | 13.86 | 14.0% |
|  | sweep-4-64-1024 | FAIL [strip overrun] [tail over budget] [issue below target] | 77.3% | 90.8 | 2,674 | 101.4% | 47.5% | 11,567 | 15.15 | 14.0% |
|  | sweep-4-128-1024 | FAIL [strip overrun] [tail over budget] [issue below target] | 77.3% | 92.2 | 2,737 | 101.7% | 47.5% | 11,623 | 15.07 | 14.0% |
|  | sweep-8-64-1024 | FAIL [strip overrun] [tail over budget] [issue below target] | 78.3% | 77.3 | 1,709 | 99.7% | 47.3% | 11,091 | 15.79 | 14.0% |
|  | sweep-8-128-1024 | FAIL [strip overrun] [tail over budget] [issue below target] | 78.4% | 77.9 | 1,628 | 99.2% | 47.1% | 10,766 | 16.27 | 14.0% |
|  | sweep-4-64-wide | FAIL [issue below target] | 80.5% | 8.9 | 0 | 76.8% | 33.3% | 5,867 | 29.86 | 14.0% |
|  | sweep-4-128-wide | FAIL [issue below target] | 80.5% | 8.9 | 0 | 77.0% | 33.5% | 5,875 | 29.82 | 14.0% |
|  | sweep-8-64-wide | FAIL [issue below target] | 82.9% | 9.0 | 0 | 71.1% | 29.9% | 5,040 | 34.75 | 14.0% |
|  | sweep-8-128-wide | FAIL [issue below target] | 83.2% | 8.7 | 0 | 69.1% | 28.4% | 4,526 | 38.70 | 14.0% |
| `lower-third-split` | scan | FAIL [tail over budget] [issue below target] | 80.7% | 17.5 | 0 | 61.5% | 28.9% | 4,968 | 40.30 | 25.7% |
|  | sweep-4-64 | FAIL [strip overrun] [tail over budget] [issue below target] | 71.9% | 83.4 | 3,152 | 100.9% | 51.1% | 13,011 | 15.39 | 16.0% |
|  | sweep-4-128 | FAIL [strip overrun] [tail over budget] [issue below target] | 71.8% | 84.1 | 3,186 | 100.8% | 51.1% | 13,104 | 15.28 | 16.0% |
|  | sweep-8-64 | FAIL [strip overrun] [tail over budget] [issue below target] | 71.4% | 88.1 | 3,889 | 102.3% | 51.5% | 14,073 | 14.23 | 16.0% |
|  | sweep-8-128 | FAIL [strip overrun] [tail over budget] [issue below target] | 71.4% | 89.8 | 3,848 | 102.0% | 51.5% | 13,925 | 14.38 | 16.0% |
|  | sweep-4-64-1024 | FAIL [strip overrun] [tail over budget] [issue below target] | 72.3% | 79.5 | 2,988 | 100.0% | 51.0% | 12,452 | 16.08 | 16.0% |
|  | sweep-4-128-1024 | FAIL [strip overrun] [tail over budget] [issue below target] | 72.3% | 78.5 | 2,999 | 100.0% | 51.0% | 12,485 | 16.04 | 16.0% |
|  | sweep-8-64-1024 | FAIL [strip overrun] [tail over budget] [issue below target] | 73.6% | 69.4 | 2,901 | 98.3% | 51.1% | 12,097 | 16.55 | 16.0% |
|  | sweep-8-128-1024 | FAIL [strip overrun] [tail over budget] [issue below target] | 73.7% | 67.0 | 2,850 | 97.7% | 50.9% | 11,767 | 17.02 | 16.0% |
|  | sweep-4-64-wide | FAIL [tail over budget] [issue below target] | 76.3% | 21.3 | 0 | 72.9% | 36.5% | 5,945 | 33.68 | 16.0% |
|  | sweep-4-128-wide | FAIL [tail over budget] [issue below target] | 76.3% | 21.3 | 0 | 73.0% | 36.6% | 5,954 | 33.63 | 16.0% |
|  | sweep-8-64-wide | FAIL [issue below target] | 79.3% | 15.3 | 0 | 66.9% | 33.4% | 5,260 | 38.07 | 16.0% |
|  | sweep-8-128-wide | FAIL [issue below target] | 79.7% | 15.1 | 0 | 64.8% | 31.5% | 4,655 | 43.01 | 16.0% |
| `lower-third-overload` | scan | PASS | 94.7% | 405.8 | 1,601 | 82.9% | 4.5% | 1,586 | 16.69 | 3.9% |
|  | sweep-4-64 | PASS | 94.8% | 425.7 | 1,547 | 86.4% | 8.3% | 3,126 | 8.47 | 2.1% |
|  | sweep-4-128 | PASS | 94.8% | 425.7 | 1,547 | 86.4% | 8.3% | 3,126 | 8.47 | 2.1% |
|  | sweep-8-64 | PASS | 94.7% | 422.5 | 1,582 | 85.5% | 7.4% | 2,885 | 9.18 | 2.1% |
|  | sweep-8-128 | PASS | 94.7% | 422.5 | 1,582 | 85.5% | 7.4% | 2,885 | 9.18 | 2.1% |
|  | sweep-4-64-1024 | PASS | 94.8% | 426.0 | 1,556 | 86.3% | 8.3% | 3,092 | 8.56 | 2.1% |
|  | sweep-4-128-1024 | PASS | 94.8% | 426.0 | 1,556 | 86.3% | 8.3% | 3,092 | 8.56 | 2.1% |
|  | sweep-8-64-1024 | PASS | 94.8% | 422.3 | 1,592 | 85.4% | 7.3% | 2,864 | 9.24 | 2.1% |
|  | sweep-8-128-1024 | PASS | 94.8% | 422.3 | 1,592 | 85.4% | 7.3% | 2,864 | 9.24 | 2.1% |
|  | sweep-4-64-wide | PASS | 94.7% | 407.9 | 1,472 | 84.1% | 5.7% | 1,961 | 13.51 | 2.1% |
|  | sweep-4-128-wide | PASS | 94.7% | 407.9 | 1,472 | 84.1% | 5.7% | 1,961 | 13.51 | 2.1% |
|  | sweep-8-64-wide | PASS | 94.9% | 392.7 | 1,526 | 81.8% | 3.3% | 1,106 | 23.95 | 2.1% |
|  | sweep-8-128-wide | PASS | 94.9% | 392.7 | 1,526 | 81.8% | 3.3% | 1,106 | 23.95 | 2.1% |

The summary lines are `3 passed, 6 failed` for scan and for every run with
G = 4, `2 passed, 7 failed` for the G = 8 runs with the present storage or
1,024 entries for scale 0, and `3 passed, 6 failed` for sweep-8-64-wide and
sweep-8-128-wide.

With fewer lanes, and with the merge at two windows a cycle:

| Scenario | Run | Result | Useful issue | Tail, lines | Overruns | Lanes held | Loading only | Segments a frame | Windows a segment | Dispatcher |
|---|---|---|---|---|---|---|---|---|---|---|
| `plan` | sweep-4-128-wide | FAIL [issue below target] | 53.0% | 8.2 | 0 | 61.7% | 50.5% | 6,311 | 44.92 | 22.7% |
|  | sweep-4-128-wide-lanes-6 | FAIL [issue below target] | 53.9% | 8.7 | 0 | 68.2% | 48.6% | 6,310 | 44.92 | 22.7% |
|  | sweep-4-128-wide-lanes-5 | FAIL [issue below target] | 54.7% | 9.3 | 0 | 77.3% | 46.4% | 6,310 | 44.92 | 22.7% |
|  | sweep-8-128-wide | FAIL [issue below target] | 58.5% | 8.1 | 0 | 52.0% | 46.8% | 5,238 | 54.12 | 22.7% |
|  | sweep-8-128-wide-lanes-6 | FAIL [issue below target] | 59.4% | 8.5 | 0 | 58.4% | 45.5% | 5,239 | 54.11 | 22.7% |
|  | sweep-8-128-wide-lanes-5 | FAIL [issue below target] | 60.1% | 9.0 | 0 | 66.6% | 43.3% | 5,204 | 54.47 | 22.7% |
|  | sweep-4-128-wide-2 | FAIL [issue below target] | 53.0% | 8.1 | 0 | 61.8% | 50.5% | 6,310 | 44.93 | 11.5% |
| `split-100` | sweep-4-128-wide | PASS | 88.5% | 8.3 | 0 | 85.9% | 29.0% | 5,663 | 8.36 | 3.8% |
|  | sweep-4-128-wide-lanes-6 | FAIL [tail over budget] | 89.2% | 31.0 | 0 | 95.1% | 25.7% | 5,688 | 8.32 | 3.8% |
|  | sweep-4-128-wide-lanes-5 | FAIL [strip overrun] [tail over budget] | 89.7% | 135.1 | 3,877 | 109.6% | 23.1% | 5,671 | 8.35 | 3.8% |
|  | sweep-8-128-wide | PASS | 88.1% | 9.0 | 0 | 79.6% | 23.0% | 3,925 | 12.06 | 3.8% |
|  | sweep-8-128-wide-lanes-6 | PASS | 89.1% | 12.0 | 0 | 89.2% | 20.6% | 3,894 | 12.16 | 3.8% |
|  | sweep-8-128-wide-lanes-5 | FAIL [strip overrun] [tail over budget] | 89.6% | 77.4 | 2,726 | 100.9% | 16.4% | 3,430 | 13.80 | 3.8% |
|  | sweep-4-128-wide-2 | PASS | 88.5% | 8.3 | 0 | 85.9% | 29.0% | 5,668 | 8.35 | 2.0% |
| `split-248` | sweep-4-128-wide | FAIL [strip overrun] [tail over budget] | 95.4% | 47.0 | 394 | 96.7% | 18.5% | 5,213 | 5.09 | 2.1% |
|  | sweep-4-128-wide-lanes-6 | FAIL [strip overrun] [tail over budget] | 95.7% | 142.0 | 3,952 | 110.1% | 16.7% | 5,166 | 5.14 | 2.1% |
|  | sweep-4-128-wide-lanes-5 | FAIL [strip overrun] [tail over budget] | 95.9% | 288.6 | 5,019 | 129.7% | 15.4% | 5,164 | 5.14 | 2.1% |
|  | sweep-8-128-wide | FAIL [tail over budget] | 95.2% | 22.3 | 0 | 92.7% | 14.8% | 3,595 | 7.38 | 2.1% |
|  | sweep-8-128-wide-lanes-6 | FAIL [strip overrun] [tail over budget] | 95.7% | 105.3 | 3,410 | 104.4% | 12.2% | 3,119 | 8.51 | 2.1% |
|  | sweep-8-128-wide-lanes-5 | FAIL [strip overrun] [tail over budget] | 96.0% | 243.7 | 4,945 | 123.1% | 10.9% | 2,964 | 8.95 | 2.1% |
|  | sweep-4-128-wide-2 | FAIL [strip overrun] [tail over budget] | 95.4% | 47.0 | 412 | 96.8% | 18.5% | 5,213 | 5.09 | 1.2% |
| `targets` | sweep-4-128-wide | FAIL [issue below target] | 54.2% | 8.2 | 0 | 62.5% | 49.7% | 6,311 | 44.96 | 22.7% |
|  | sweep-4-128-wide-lanes-6 | FAIL [issue below target] | 55.1% | 8.7 | 0 | 69.2% | 47.9% | 6,310 | 44.96 | 22.7% |
|  | sweep-4-128-wide-lanes-5 | FAIL [issue below target] | 56.0% | 9.2 | 0 | 78.4% | 45.6% | 6,319 | 44.90 | 22.7% |
|  | sweep-8-128-wide | FAIL [issue below target] | 59.7% | 8.1 | 0 | 52.6% | 45.8% | 5,217 | 54.39 | 22.7% |
|  | sweep-8-128-wide-lanes-6 | FAIL [issue below target] | 60.5% | 8.3 | 0 | 59.2% | 44.5% | 5,232 | 54.23 | 22.7% |
|  | sweep-8-128-wide-lanes-5 | FAIL [issue below target] | 61.2% | 9.0 | 0 | 67.8% | 42.5% | 5,214 | 54.42 | 22.7% |
|  | sweep-4-128-wide-2 | FAIL [issue below target] | 54.2% | 8.2 | 0 | 62.7% | 49.8% | 6,312 | 44.95 | 11.5% |
| `band-40` | sweep-4-128-wide | FAIL [strip overrun] [tail over budget] [issue below target] | 63.4% | 18.1 | 2 | 70.7% | 50.6% | 7,158 | 38.24 | 21.9% |
|  | sweep-4-128-wide-lanes-6 | FAIL [strip overrun] [tail over budget] [issue below target] | 63.4% | 54.3 | 1,868 | 79.7% | 48.8% | 8,629 | 31.72 | 21.9% |
|  | sweep-4-128-wide-lanes-5 | FAIL [strip overrun] [tail over budget] [issue below target] | 63.7% | 114.7 | 2,635 | 89.5% | 45.6% | 8,577 | 31.92 | 21.9% |
|  | sweep-8-128-wide | FAIL [strip overrun] [tail over budget] [issue below target] | 61.8% | 51.4 | 1,945 | 72.0% | 50.3% | 9,087 | 30.13 | 21.9% |
|  | sweep-8-128-wide-lanes-6 | FAIL [strip overrun] [tail over budget] [issue below target] | 62.5% | 89.9 | 2,525 | 78.5% | 47.3% | 9,074 | 30.17 | 21.9% |
|  | sweep-8-128-wide-lanes-5 | FAIL [strip overrun] [tail over budget] [issue below target] | 63.4% | 147.1 | 2,903 | 87.7% | 44.2% | 8,784 | 31.17 | 21.9% |
|  | sweep-4-128-wide-2 | FAIL [strip overrun] [tail over budget] [issue below target] | 63.3% | 18.7 | 1 | 71.0% | 50.7% | 7,191 | 38.08 | 11.1% |
| `lower-third` | sweep-4-128-wide | PASS | 65.6% | 101.8 | 665 | 71.6% | 48.2% | 7,322 | 35.78 | 21.0% |
|  | sweep-4-128-wide-lanes-6 | PASS | 66.4% | 139.0 | 1,008 | 78.5% | 45.6% | 7,406 | 35.38 | 21.0% |
|  | sweep-4-128-wide-lanes-5 | PASS | 67.1% | 199.6 | 1,275 | 89.7% | 43.4% | 7,516 | 34.87 | 21.0% |
|  | sweep-8-128-wide | PASS | 64.7% | 130.4 | 997 | 66.4% | 43.3% | 7,125 | 36.77 | 21.0% |
|  | sweep-8-128-wide-lanes-6 | PASS | 65.7% | 169.2 | 1,231 | 73.2% | 41.0% | 7,153 | 36.62 | 21.0% |
|  | sweep-8-128-wide-lanes-5 | PASS | 66.6% | 232.0 | 1,378 | 83.8% | 39.0% | 7,144 | 36.68 | 21.0% |
|  | sweep-4-128-wide-2 | PASS | 65.6% | 99.0 | 627 | 71.5% | 48.1% | 7,325 | 35.76 | 10.6% |
| `band-40-split` | sweep-4-128-wide | FAIL [issue below target] | 80.5% | 8.9 | 0 | 77.0% | 33.5% | 5,875 | 29.82 | 14.0% |
|  | sweep-4-128-wide-lanes-6 | FAIL [strip overrun] [tail over budget] [issue below target] | 80.9% | 52.4 | 1,717 | 87.9% | 32.4% | 6,202 | 28.24 | 14.0% |
|  | sweep-4-128-wide-lanes-5 | FAIL [strip overrun] [tail over budget] [issue below target] | 81.5% | 125.2 | 2,718 | 101.2% | 30.0% | 6,121 | 28.61 | 14.0% |
|  | sweep-8-128-wide | FAIL [issue below target] | 83.2% | 8.7 | 0 | 69.1% | 28.4% | 4,526 | 38.70 | 14.0% |
|  | sweep-8-128-wide-lanes-6 | FAIL [strip overrun] [tail over budget] [issue below target] | 83.4% | 35.9 | 970 | 80.8% | 28.7% | 4,793 | 36.54 | 14.0% |
|  | sweep-8-128-wide-lanes-5 | FAIL [strip overrun] [tail over budget] [issue below target] | 83.9% | 97.7 | 2,656 | 92.5% | 25.7% | 4,647 | 37.70 | 14.0% |
|  | sweep-4-128-wide-2 | FAIL [issue below target] | 80.5% | 8.8 | 0 | 77.0% | 33.5% | 5,872 | 29.84 | 7.1% |
| `lower-third-split` | sweep-4-128-wide | FAIL [tail over budget] [issue below target] | 76.3% | 21.3 | 0 | 73.0% | 36.6% | 5,954 | 33.63 | 16.0% |
|  | sweep-4-128-wide-lanes-6 | FAIL [strip overrun] [tail over budget] [issue below target] | 77.1% | 55.3 | 175 | 81.9% | 34.7% | 5,980 | 33.48 | 16.0% |
|  | sweep-4-128-wide-lanes-5 | FAIL [strip overrun] [tail over budget] [issue below target] | 77.7% | 102.3 | 880 | 94.2% | 32.4% | 5,979 | 33.49 | 16.0% |
|  | sweep-8-128-wide | FAIL [issue below target] | 79.7% | 15.1 | 0 | 64.8% | 31.5% | 4,655 | 43.01 | 16.0% |
|  | sweep-8-128-wide-lanes-6 | FAIL [strip overrun] [tail over budget] [issue below target] | 80.4% | 45.4 | 110 | 73.2% | 29.9% | 4,677 | 42.81 | 16.0% |
|  | sweep-8-128-wide-lanes-5 | FAIL [strip overrun] [tail over budget] [issue below target] | 81.0% | 89.8 | 802 | 84.6% | 27.8% | 4,557 | 43.93 | 16.0% |
|  | sweep-4-128-wide-2 | FAIL [tail over budget] [issue below target] | 76.4% | 20.9 | 0 | 73.0% | 36.7% | 5,950 | 33.66 | 8.1% |
| `lower-third-overload` | sweep-4-128-wide | PASS | 94.7% | 407.9 | 1,472 | 84.1% | 5.7% | 1,961 | 13.51 | 2.1% |
|  | sweep-4-128-wide-lanes-6 | PASS | 95.5% | 505.5 | 1,533 | 97.0% | 5.4% | 1,949 | 13.58 | 2.1% |
|  | sweep-4-128-wide-lanes-5 | PASS | 96.0% | 644.3 | 1,591 | 115.5% | 5.2% | 1,949 | 13.58 | 2.1% |
|  | sweep-8-128-wide | PASS | 94.9% | 392.7 | 1,526 | 81.8% | 3.3% | 1,106 | 23.95 | 2.1% |
|  | sweep-8-128-wide-lanes-6 | PASS | 95.9% | 485.5 | 1,596 | 94.3% | 3.1% | 1,095 | 24.19 | 2.1% |
|  | sweep-8-128-wide-lanes-5 | PASS | 96.5% | 621.1 | 1,622 | 112.3% | 3.0% | 1,092 | 24.26 | 2.1% |
|  | sweep-4-128-wide-2 | PASS | 94.7% | 407.5 | 1,472 | 84.0% | 5.7% | 1,956 | 13.53 | 1.1% |

The summary lines are `2 passed, 7 failed` for both runs with five lanes and
for sweep-4-128-wide-lanes-6, and `3 passed, 6 failed` for
sweep-8-128-wide-lanes-6 and sweep-4-128-wide-2.

## Cause

The present storage loses `plan` before the segment rule matters, as it did
for the queue search. Scales 1 to 8 fill at 64 entries, so segments close
on a full store (sweep-4-128: 16,042 segments of 17.67 windows a frame
against 6,311 of 44.92 with the six EBRs).

With the six EBRs the group size trades one scenario for the other. Groups
of four hold fewer window rows than the 32-row band of the queue search (up
to nine), so the sparse `split-248` needs 5,213 segments a frame against
4,325 for run scan and overruns. Groups of eight need 3,595 and end within
6.5 lines of the budget. On `band-40` a dense group of eight rows holds
more survivors than 1,024 entries (the longest list reached 456), so its
segments close on a full store before the group's last row is decided:

```
sweep-4-128-wide  segments 7158/frame, 38.24 windows/segment, 78.0 tiles/segment
sweep-4-128-wide  strip occupancy peaks 65/60/30/32/32/32/32/32/32 of 64/64/32/32/32/32/32/32/32 rows
sweep-8-128-wide  segments 9087/frame, 30.13 windows/segment, 75.1 tiles/segment
sweep-8-128-wide  strip occupancy peaks 106/86/44/40/37/36/36/36/36 of 64/64/32/32/32/32/32/32/32 rows
sweep-8-128-wide    first overrun: scale 0 row 472 at cycle 786679 (line 472.0)
```

The merge is not the limit. It keeps the dispatcher busy 21.9% of a frame
time on `band-40` against 32.6% for the row scan, and at two windows a cycle
`band-40` ends at 18.7 lines with one overrun instead of 18.1 with two.
Six lanes keep `plan` and `targets` with both group sizes and `split-100`
with groups of eight, and five lanes keep `plan` and `targets` alone.

The storage is counted as the sum of the lists, which in RTL needs a next
pointer for every entry and a free list. A store in arrival order with a
head pointer a row would need as many entries as the span from the oldest
entry held to the newest, which peaked at 2,309 on scale 0 and 1,893 on
scale 1 (`band-40`, sweep-4-128-wide), more than the 1,024 entries.

## Not checked

No RTL was changed, synthesized or simulated, and the RTL costs in the
specification are estimates from storage sizes. The model bounds the
storage by the sum of the lists, hands a segment to its lane at once, loads
the tile rows of the windows taken rather than those of the rows whose head
lay in the band, and keeps the simplifications of the previous record (no
limit of 16 slots, every loaded window a candidate). The runs use seed 1
only, and the reference model profiles (`make
cyclemodel-profiles-arrangement`) were not run with the sweep. The
`make full` set and the top-level testbench were not run.
