# Late side: an arrangement the RTL can build

The RTL lane loads a 24-row band for every window row of survivors, and the
cycle model's segment rule that carries the plan cascade searches the whole
survivor queue and uses 512 entries for every scale. This record looks for an
arrangement within the present lane area (at most 128 `TRELLIS_DPR16X4` of
band a lane, seven lanes, at most four EBRs more for the scheduler) that
carries `plan`, `targets` and `band-40` with the RTL loop. The rules and the
result are in the rates chapter of the specification, section "Late side,
buildable arrangement".

No such arrangement was found. The best one within those limits (run scan
below) carries `plan`, `targets` and `split-100` without an overrun and
within the tail budget, and misses `band-40` by 12.3 lines with 333
overruns and `split-248` by 15.2 lines. The same arrangement with a ring of
five tile columns and 28-row bands (run scan-ring-40-rows-28) carries every
scenario on its tail and overruns, and misses only the issue mark, but its
band needs 140 `TRELLIS_DPR16X4` a lane, 12 over the limit.

## Model changes

`kbcycle` takes these new options, all off by default: `--issue-oldest`,
`--oldest-after N`, `--issue-front-first`, `--search-entries N`,
`--row-scan`, `--scan-reads N`, `--tile-ring`, `--prefetch` and
`--port-penalty N`. `--queue-depth` set every scale alike, and it now also
takes one depth a scale. The
ring runs print one more line, the split of the loading-only cycles:

```
  loading only: 34.6% before the first window, 0.1% with every window finished, 39.3% with windows waiting for columns; 0 tiles/frame prefetched
```

`make cyclemodel-test` (`kbcycle --frames 1`) gives the same 137 lines from
the committed sources and from the changed ones, md5
`3b7b5ffa271c5f6eaa1bfd9f546c2271` in both, and ends `9 passed, 0 failed`
(38 s). The new checks were each seen to fail on a copy
of the sources with one fault (one frame of `plan` and `split-248` with the
options of run lane):

| Fault | Result |
|---|---|
| The prefetched band ignores the columns of the band before it | `FAIL split-248 (carried expected) [prefetched tile column overwrote a column of the band before it]` |
| The tile ring loads one tile column too far | `FAIL plan (carried expected) [window issued after the ring overwrote one of its first tiles]` |
| The row scan keeps its cursors when the head moves to a new row | `FAIL plan (carried expected) [row scan chose other windows than the search of the whole queue] [strip overrun] [tail over budget]` |

The sources as they are give no error on the same runs (`1 passed, 1
failed`, the failure being the tail of `split-248`).

## Runs

`make -j4 cyclemodel-arrangement` ran the first fourteen runs below in 10 min
47 s, and the last two were made with the same rule afterwards (outputs in
`build/perf/study/arr-*.txt`). The sources then changed only in comments and
in the text of the options line at the top of a run. Runs scan, oldest and
scan-ring-40-rows-28 made again with the final build differ from the first
outputs in that line alone. Each is `kbcycle --full --loop 10
--table-read 6` with the options of its row. The present survivor storage is
`--queue-depth 512,64,64,64,64,64,64,64,64` and the wider one `--queue-depth
1024,1024,384,256,128,64,64,64,64`.

| Run | Options |
|---|---|
| present | `--ring-columns 32 --segment-windows 32`, present storage |
| oldest | present, `--issue-oldest` |
| search-32, -64, -128 | present, `--search-entries 32`, `64`, `128` |
| storage | `--ring-columns 32 --segment-windows 64`, wider storage |
| rows-32 | storage, `--band-rows 32 --segment-windows 128` |
| tile | rows-32, `--tile-ring --issue-front-first` |
| spread | tile, `--port-penalty 16000` |
| lane | spread, `--issue-oldest --oldest-after 32 --prefetch` |
| scan | lane, `--row-scan --scan-reads 2` |
| scan-1 | lane, `--row-scan` |
| lane-search-128 | lane, `--search-entries 128` |
| ring-40 | lane with `--ring-columns 40` |
| scan-ring-40 | scan with `--ring-columns 40` |
| scan-ring-40-rows-28 | scan-ring-40 with the 28-row band and 64 windows a segment |

Lanes held is the share of lane cycles with a segment, against a frame time.
Loading only is the share of those cycles with no window loaded, and the
ring hold-back counts the lane cycles with a free input and the next tile
held back by the ring. The tail is the worst of three frames (15.8 lines
allowed), and the overruns are summed.

| Scenario | Run | Result | Useful issue | Tail, lines | Overruns | Lanes held | Loading only | Ring hold-back a frame |
|---|---|---|---|---|---|---|---|---|
| `plan` (carried expected) | present | FAIL [strip overrun] [tail over budget] [issue below target] | 47.2% | 306.4 | 4,663 | 131.8% | 74.0% | 2,828,231 |
|  | oldest | FAIL [strip overrun] [tail over budget] [issue below target] | 35.3% | 355.3 | 4,867 | 138.4% | 66.9% | 3,498,596 |
|  | search-32 | FAIL [strip overrun] [tail over budget] [issue below target] | 42.7% | 557.5 | 5,415 | 166.7% | 77.2% | 3,154,798 |
|  | search-64 | FAIL [strip overrun] [tail over budget] [issue below target] | 42.7% | 544.7 | 5,276 | 164.3% | 76.9% | 3,155,875 |
|  | search-128 | FAIL [strip overrun] [tail over budget] [issue below target] | 42.7% | 547.7 | 5,288 | 165.1% | 77.0% | 3,153,721 |
|  | storage | FAIL [issue below target] | 56.1% | 9.5 | 0 | 72.9% | 60.4% | 2,365,151 |
|  | rows-32 | FAIL [issue below target] | 63.4% | 10.0 | 0 | 53.2% | 52.1% | 2,066,480 |
|  | tile | FAIL [issue below target] | 59.8% | 8.8 | 0 | 50.3% | 46.2% | 1,696,942 |
|  | spread | FAIL [issue below target] | 60.0% | 7.9 | 0 | 48.3% | 44.2% | 1,706,202 |
|  | lane | FAIL [issue below target] | 60.0% | 8.0 | 0 | 48.1% | 43.8% | 1,770,662 |
|  | scan | FAIL [issue below target] | 60.3% | 8.0 | 0 | 46.5% | 42.3% | 1,736,290 |
|  | scan-1 | FAIL [issue below target] | 60.7% | 9.2 | 0 | 44.3% | 39.8% | 1,698,856 |
|  | lane-search-128 | FAIL [strip overrun] [tail over budget] [issue below target] | 41.0% | 268.7 | 4,649 | 128.2% | 69.2% | 3,575,532 |
|  | ring-40 | FAIL [issue below target] | 63.6% | 7.9 | 0 | 42.1% | 39.5% | 966,039 |
|  | scan-ring-40 | FAIL [issue below target] | 63.8% | 7.9 | 0 | 40.9% | 38.0% | 957,028 |
|  | scan-ring-40-rows-28 | FAIL [issue below target] | 55.8% | 7.9 | 0 | 57.6% | 49.7% | 875,752 |
| `split-100` (carried expected) | present | FAIL [tail over budget] [issue below target] | 84.3% | 61.8 | 0 | 96.9% | 33.9% | 4,430,930 |
|  | oldest | FAIL [tail over budget] | 91.6% | 30.2 | 0 | 90.4% | 34.8% | 4,042,312 |
|  | search-32 | FAIL [strip overrun] [tail over budget] | 87.9% | 204.5 | 4,355 | 118.7% | 48.3% | 3,571,724 |
|  | search-64 | FAIL [strip overrun] [tail over budget] | 86.5% | 120.2 | 2,845 | 106.4% | 41.4% | 3,944,592 |
|  | search-128 | FAIL [strip overrun] [tail over budget] | 85.4% | 89.6 | 1,619 | 100.7% | 37.2% | 4,183,810 |
|  | storage | FAIL [tail over budget] [issue below target] | 84.0% | 24.6 | 0 | 93.0% | 30.9% | 4,480,338 |
|  | rows-32 | FAIL [issue below target] | 83.0% | 9.7 | 0 | 88.5% | 26.4% | 4,685,580 |
|  | tile | PASS | 86.5% | 9.0 | 0 | 83.7% | 25.4% | 4,262,200 |
|  | spread | PASS | 86.5% | 8.7 | 0 | 81.8% | 23.7% | 4,291,263 |
|  | lane | PASS | 88.4% | 9.3 | 0 | 80.6% | 24.2% | 4,856,755 |
|  | scan | PASS | 88.4% | 8.3 | 0 | 80.4% | 24.0% | 4,841,812 |
|  | scan-1 | PASS | 88.5% | 8.5 | 0 | 80.6% | 24.2% | 4,836,356 |
|  | lane-search-128 | PASS | 88.6% | 8.1 | 0 | 87.6% | 30.4% | 5,027,723 |
|  | ring-40 | PASS | 89.0% | 8.2 | 0 | 74.3% | 18.4% | 3,955,059 |
|  | scan-ring-40 | PASS | 89.0% | 8.3 | 0 | 74.2% | 18.2% | 3,934,295 |
|  | scan-ring-40-rows-28 | PASS | 89.2% | 8.1 | 0 | 79.5% | 23.8% | 3,858,126 |
| `split-248` (carried expected) | present | FAIL [strip overrun] [tail over budget] | 86.9% | 147.4 | 3,874 | 109.9% | 21.2% | 5,472,336 |
|  | oldest | FAIL [strip overrun] [tail over budget] | 97.3% | 79.5 | 1,785 | 101.2% | 23.6% | 4,834,704 |
|  | search-32 | FAIL [strip overrun] [tail over budget] | 90.0% | 182.0 | 4,196 | 115.3% | 27.5% | 4,582,363 |
|  | search-64 | FAIL [strip overrun] [tail over budget] | 87.9% | 156.0 | 3,983 | 111.2% | 23.0% | 5,185,607 |
|  | search-128 | FAIL [strip overrun] [tail over budget] | 87.2% | 146.9 | 3,965 | 110.1% | 21.6% | 5,380,241 |
|  | storage | FAIL [strip overrun] [tail over budget] | 86.6% | 124.0 | 3,846 | 107.0% | 18.8% | 5,551,199 |
|  | rows-32 | FAIL [strip overrun] [tail over budget] [issue below target] | 84.4% | 109.7 | 3,893 | 105.0% | 15.1% | 6,110,043 |
|  | tile | FAIL [strip overrun] [tail over budget] | 88.8% | 69.6 | 2,721 | 99.3% | 14.8% | 5,619,644 |
|  | spread | FAIL [strip overrun] [tail over budget] | 88.7% | 65.0 | 1,806 | 98.6% | 13.9% | 5,626,964 |
|  | lane | FAIL [tail over budget] | 95.2% | 31.0 | 0 | 93.9% | 15.9% | 6,705,197 |
|  | scan | FAIL [tail over budget] | 95.2% | 31.0 | 0 | 93.9% | 15.9% | 6,706,298 |
|  | scan-1 | FAIL [tail over budget] | 95.2% | 32.3 | 0 | 94.0% | 15.9% | 6,695,464 |
|  | lane-search-128 | FAIL [strip overrun] [tail over budget] | 95.2% | 36.0 | 35 | 94.9% | 16.7% | 6,724,351 |
|  | ring-40 | PASS | 96.1% | 10.7 | 0 | 88.5% | 11.6% | 5,754,634 |
|  | scan-ring-40 | PASS | 96.1% | 10.9 | 0 | 88.4% | 11.5% | 5,751,270 |
|  | scan-ring-40-rows-28 | PASS | 96.1% | 10.9 | 0 | 91.1% | 14.1% | 5,874,846 |
| `targets` (carried expected) | present | FAIL [strip overrun] [tail over budget] [issue below target] | 48.4% | 313.6 | 4,663 | 132.6% | 73.5% | 2,899,677 |
|  | oldest | FAIL [strip overrun] [tail over budget] [issue below target] | 36.5% | 358.7 | 4,867 | 139.0% | 66.4% | 3,560,100 |
|  | search-32 | FAIL [strip overrun] [tail over budget] [issue below target] | 43.9% | 566.4 | 5,415 | 167.8% | 76.9% | 3,222,776 |
|  | search-64 | FAIL [strip overrun] [tail over budget] [issue below target] | 43.9% | 552.0 | 5,276 | 165.3% | 76.5% | 3,222,495 |
|  | search-128 | FAIL [strip overrun] [tail over budget] [issue below target] | 43.9% | 551.7 | 5,288 | 165.8% | 76.6% | 3,222,056 |
|  | storage | FAIL [issue below target] | 57.3% | 9.4 | 0 | 74.0% | 59.9% | 2,428,691 |
|  | rows-32 | FAIL [issue below target] | 64.4% | 9.0 | 0 | 54.2% | 51.2% | 2,140,895 |
|  | tile | FAIL [issue below target] | 61.2% | 9.9 | 0 | 50.8% | 45.2% | 1,761,543 |
|  | spread | FAIL [issue below target] | 61.2% | 7.9 | 0 | 49.2% | 43.4% | 1,772,459 |
|  | lane | FAIL [issue below target] | 61.0% | 8.0 | 0 | 49.5% | 43.5% | 1,853,120 |
|  | scan | FAIL [issue below target] | 61.4% | 8.2 | 0 | 47.6% | 41.7% | 1,811,628 |
|  | scan-1 | FAIL [issue below target] | 62.0% | 8.7 | 0 | 44.9% | 38.8% | 1,773,671 |
|  | lane-search-128 | FAIL [strip overrun] [tail over budget] [issue below target] | 42.2% | 275.5 | 4,649 | 128.9% | 68.6% | 3,655,516 |
|  | ring-40 | FAIL [issue below target] | 64.6% | 7.9 | 0 | 42.9% | 38.5% | 1,040,243 |
|  | scan-ring-40 | FAIL [issue below target] | 64.7% | 8.0 | 0 | 41.8% | 37.1% | 1,034,457 |
|  | scan-ring-40-rows-28 | FAIL [issue below target] | 57.0% | 7.9 | 0 | 57.9% | 48.4% | 964,572 |
| `band-40` (carried expected) | present | FAIL [strip overrun] [tail over budget] [issue below target] | 56.3% | 387.1 | 3,285 | 123.9% | 68.2% | 3,194,084 |
|  | oldest | FAIL [strip overrun] [tail over budget] [issue below target] | 43.4% | 422.2 | 3,326 | 129.0% | 60.4% | 3,809,528 |
|  | search-32 | FAIL [strip overrun] [tail over budget] [issue below target] | 53.9% | 483.1 | 3,552 | 155.8% | 73.6% | 3,296,999 |
|  | search-64 | FAIL [strip overrun] [tail over budget] [issue below target] | 54.3% | 410.3 | 3,310 | 132.5% | 69.2% | 3,305,280 |
|  | search-128 | FAIL [strip overrun] [tail over budget] [issue below target] | 54.5% | 405.1 | 3,329 | 131.0% | 68.9% | 3,303,425 |
|  | storage | FAIL [strip overrun] [tail over budget] [issue below target] | 62.8% | 133.4 | 2,771 | 89.1% | 60.4% | 2,829,952 |
|  | rows-32 | FAIL [strip overrun] [tail over budget] [issue below target] | 66.8% | 72.0 | 1,945 | 75.4% | 56.1% | 2,647,381 |
|  | tile | FAIL [strip overrun] [tail over budget] [issue below target] | 64.3% | 56.5 | 1,521 | 72.4% | 52.4% | 2,269,122 |
|  | spread | FAIL [strip overrun] [tail over budget] [issue below target] | 65.1% | 27.7 | 259 | 66.0% | 48.4% | 2,248,274 |
|  | lane | FAIL [tail over budget] [issue below target] | 65.8% | 19.3 | 0 | 63.7% | 47.1% | 2,412,879 |
|  | scan | FAIL [strip overrun] [tail over budget] [issue below target] | 65.3% | 28.1 | 333 | 64.6% | 47.5% | 2,396,605 |
|  | scan-1 | FAIL [strip overrun] [tail over budget] [issue below target] | 65.6% | 117.0 | 2,919 | 64.2% | 47.4% | 2,355,982 |
|  | lane-search-128 | FAIL [strip overrun] [tail over budget] [issue below target] | 51.9% | 182.9 | 3,014 | 97.3% | 56.1% | 3,602,994 |
|  | ring-40 | FAIL [issue below target] | 68.8% | 7.9 | 0 | 54.0% | 40.4% | 1,455,011 |
|  | scan-ring-40 | FAIL [issue below target] | 69.1% | 10.4 | 0 | 54.4% | 41.1% | 1,394,088 |
|  | scan-ring-40-rows-28 | FAIL [issue below target] | 63.8% | 11.5 | 0 | 66.4% | 47.7% | 1,531,584 |
| `lower-third` (withheld expected) | present | PASS | 60.1% | 333.5 | 1,471 | 105.1% | 61.5% | 3,250,278 |
|  | oldest | PASS | 46.8% | 370.1 | 1,520 | 110.8% | 53.0% | 3,866,801 |
|  | search-32 | PASS | 57.5% | 492.3 | 2,915 | 156.9% | 73.1% | 3,363,272 |
|  | search-64 | PASS | 58.1% | 434.3 | 1,616 | 127.3% | 67.1% | 3,367,998 |
|  | search-128 | PASS | 58.3% | 434.6 | 1,629 | 126.5% | 67.0% | 3,364,454 |
|  | storage | PASS | 65.5% | 201.7 | 1,289 | 85.4% | 56.5% | 2,964,726 |
|  | rows-32 | PASS | 69.1% | 146.7 | 1,045 | 70.5% | 50.1% | 2,811,844 |
|  | tile | PASS | 66.9% | 132.8 | 917 | 67.4% | 46.0% | 2,436,506 |
|  | spread | PASS | 67.4% | 105.1 | 818 | 63.5% | 43.2% | 2,439,829 |
|  | lane | PASS | 67.3% | 97.9 | 729 | 63.0% | 42.6% | 2,702,755 |
|  | scan | PASS | 67.4% | 103.5 | 809 | 62.2% | 41.9% | 2,631,581 |
|  | scan-1 | PASS | 68.1% | 166.1 | 1,243 | 60.8% | 41.2% | 2,511,126 |
|  | lane-search-128 | PASS | 56.2% | 243.6 | 1,327 | 93.1% | 53.5% | 3,558,536 |
|  | ring-40 | PASS | 70.5% | 59.4 | 21 | 56.2% | 38.6% | 1,770,660 |
|  | scan-ring-40 | PASS | 70.5% | 66.1 | 122 | 55.7% | 38.0% | 1,705,412 |
|  | scan-ring-40-rows-28 | PASS | 66.0% | 86.9 | 449 | 66.6% | 44.7% | 1,774,253 |
| `band-40-split` (carried expected) | present | FAIL [strip overrun] [tail over budget] [issue below target] | 73.1% | 218.4 | 4,663 | 119.9% | 53.0% | 3,892,904 |
|  | oldest | FAIL [strip overrun] [tail over budget] [issue below target] | 69.5% | 221.2 | 4,867 | 120.8% | 50.8% | 4,027,236 |
|  | search-32 | FAIL [strip overrun] [tail over budget] [issue below target] | 72.0% | 393.8 | 5,415 | 144.1% | 60.2% | 3,731,399 |
|  | search-64 | FAIL [strip overrun] [tail over budget] [issue below target] | 71.0% | 366.7 | 5,276 | 139.8% | 58.5% | 3,970,540 |
|  | search-128 | FAIL [strip overrun] [tail over budget] [issue below target] | 70.6% | 361.5 | 5,288 | 140.2% | 58.4% | 4,043,183 |
|  | storage | FAIL [strip overrun] [tail over budget] [issue below target] | 77.1% | 57.2 | 1,875 | 89.6% | 40.2% | 3,721,633 |
|  | rows-32 | FAIL [strip overrun] [tail over budget] [issue below target] | 78.5% | 38.1 | 1,361 | 78.6% | 33.2% | 3,772,748 |
|  | tile | FAIL [strip overrun] [tail over budget] [issue below target] | 80.0% | 22.5 | 229 | 72.8% | 29.3% | 3,326,895 |
|  | spread | FAIL [strip overrun] [issue below target] | 80.1% | 9.9 | 13 | 70.5% | 27.0% | 3,339,609 |
|  | lane | FAIL [issue below target] | 83.7% | 9.0 | 0 | 67.9% | 27.6% | 3,868,112 |
|  | scan | FAIL [issue below target] | 83.8% | 9.0 | 0 | 67.2% | 26.8% | 3,842,176 |
|  | scan-1 | FAIL [issue below target] | 84.0% | 10.3 | 0 | 66.1% | 25.7% | 3,811,421 |
|  | lane-search-128 | FAIL [strip overrun] [tail over budget] [issue below target] | 73.3% | 156.1 | 4,649 | 113.3% | 50.4% | 4,922,210 |
|  | ring-40 | PASS | 85.9% | 8.8 | 0 | 61.7% | 22.3% | 2,999,020 |
|  | scan-ring-40 | PASS | 86.0% | 8.8 | 0 | 61.0% | 21.4% | 2,989,091 |
|  | scan-ring-40-rows-28 | FAIL [issue below target] | 82.4% | 8.7 | 0 | 71.6% | 30.2% | 3,027,392 |
| `lower-third-split` (carried expected) | present | FAIL [strip overrun] [tail over budget] [issue below target] | 69.2% | 242.9 | 4,663 | 123.4% | 58.5% | 3,673,364 |
|  | oldest | FAIL [strip overrun] [tail over budget] [issue below target] | 63.0% | 255.8 | 4,867 | 125.5% | 55.2% | 3,917,339 |
|  | search-32 | FAIL [strip overrun] [tail over budget] [issue below target] | 67.0% | 424.7 | 5,415 | 148.4% | 64.4% | 3,610,014 |
|  | search-64 | FAIL [strip overrun] [tail over budget] [issue below target] | 66.3% | 401.5 | 5,276 | 144.9% | 63.2% | 3,788,554 |
|  | search-128 | FAIL [strip overrun] [tail over budget] [issue below target] | 66.1% | 399.2 | 5,288 | 145.2% | 63.1% | 3,854,307 |
|  | storage | FAIL [strip overrun] [tail over budget] [issue below target] | 74.1% | 46.0 | 50 | 83.6% | 43.0% | 3,374,692 |
|  | rows-32 | FAIL [strip overrun] [tail over budget] [issue below target] | 76.9% | 44.8 | 52 | 69.4% | 33.8% | 3,336,704 |
|  | tile | FAIL [tail over budget] [issue below target] | 77.3% | 35.3 | 0 | 66.2% | 31.0% | 2,946,737 |
|  | spread | FAIL [tail over budget] [issue below target] | 77.4% | 28.3 | 0 | 64.2% | 28.9% | 2,967,010 |
|  | lane | FAIL [tail over budget] [issue below target] | 80.4% | 16.4 | 0 | 62.7% | 29.9% | 3,368,790 |
|  | scan | FAIL [tail over budget] [issue below target] | 80.7% | 17.5 | 0 | 61.5% | 28.9% | 3,336,811 |
|  | scan-1 | FAIL [tail over budget] [issue below target] | 80.9% | 16.8 | 0 | 60.1% | 27.4% | 3,322,536 |
|  | lane-search-128 | FAIL [strip overrun] [tail over budget] [issue below target] | 67.5% | 180.0 | 4,649 | 116.3% | 55.0% | 4,611,161 |
|  | ring-40 | FAIL [issue below target] | 83.0% | 10.5 | 0 | 56.8% | 25.0% | 2,514,184 |
|  | scan-ring-40 | FAIL [issue below target] | 83.0% | 10.7 | 0 | 56.0% | 24.0% | 2,512,693 |
|  | scan-ring-40-rows-28 | FAIL [issue below target] | 78.5% | 10.4 | 0 | 68.0% | 33.8% | 2,499,918 |
| `lower-third-overload` (withheld expected) | present | PASS | 84.1% | 529.8 | 1,727 | 99.9% | 10.7% | 6,444,333 |
|  | oldest | PASS | 98.0% | 437.0 | 1,696 | 87.4% | 12.4% | 5,508,199 |
|  | search-32 | PASS | 88.7% | 556.3 | 1,723 | 103.8% | 18.5% | 5,347,691 |
|  | search-64 | PASS | 86.1% | 544.8 | 1,727 | 102.3% | 14.8% | 5,856,111 |
|  | search-128 | PASS | 85.0% | 539.5 | 1,727 | 101.4% | 12.9% | 6,139,002 |
|  | storage | PASS | 84.0% | 510.5 | 1,578 | 97.3% | 8.3% | 6,610,773 |
|  | rows-32 | PASS | 86.0% | 483.5 | 1,601 | 93.1% | 6.3% | 6,639,298 |
|  | tile | PASS | 88.0% | 462.6 | 1,593 | 90.2% | 5.5% | 6,371,794 |
|  | spread | PASS | 87.9% | 456.3 | 1,638 | 89.8% | 4.9% | 6,374,393 |
|  | lane | PASS | 94.7% | 405.2 | 1,598 | 82.9% | 4.4% | 6,845,133 |
|  | scan | PASS | 94.7% | 405.8 | 1,601 | 82.9% | 4.5% | 6,845,253 |
|  | scan-1 | PASS | 94.7% | 405.8 | 1,599 | 83.0% | 4.5% | 6,844,423 |
|  | lane-search-128 | PASS | 94.6% | 423.9 | 1,515 | 86.2% | 8.0% | 6,906,173 |
|  | ring-40 | PASS | 95.6% | 385.3 | 1,571 | 80.3% | 2.2% | 6,604,167 |
|  | scan-ring-40 | PASS | 95.6% | 384.8 | 1,569 | 80.3% | 2.2% | 6,599,281 |
|  | scan-ring-40-rows-28 | PASS | 95.7% | 385.3 | 1,501 | 80.9% | 3.1% | 6,542,752 |

The summary lines are `2 passed, 7 failed` for present, oldest, the three
search runs, storage and rows-32, `3 passed, 6 failed` for tile, spread,
lane, scan, scan-1 and lane-search-128, `5 passed, 4 failed` for ring-40
and scan-ring-40 and `4 passed, 5 failed` for scan-ring-40-rows-28. The
failures of the last three are the issue mark alone.

Three frames of `plan`, `targets`, `band-40`, `split-100` and `split-248`
with `--seed 2` (`build/perf/seed2/`) give the same verdicts. Run scan ends
`band-40` 30.3 lines after line 720 with 435 overruns and `split-248` at
28.7 lines, and run scan-ring-40-rows-28 ends them at 11.6 and 11.3 lines.

## Cause and choice

The present storage loses `plan` before the lane matters. Its scales 1 to 8
hold 64 survivors, fewer than one scale 1 window row of the plan cascade,
so segments close early:

```
present  survivors 283491/frame, segments 17010/frame, 16.67 windows/segment, 78.0 tiles/segment
present  lane cycles: 131.8% held, 74.0% loading only; lane load 16.2% of 7 lanes
present  strip occupancy peaks 216/173/110/88/72/61/54/49/43 of 64/64/32/32/32/32/32/32/32 rows, queue peaks 512/64/64/64/64/64/64/64/64
storage  survivors 283491/frame, segments 8230/frame, 34.44 windows/segment, 86.4 tiles/segment
```

The bounded search (search-32 to search-128, and lane-search-128 with the
best lane) gives one-row segments on dense rows, because the first 128
places of a scale 0 queue lie within one window row (about 211 survivors of
the plan cascade). It overruns the strips on `plan` at every bound. The
back-to-back oldest-first rule makes the dense scenarios worse, since the
ring front then finishes one window at a time, but on `split-248` it cuts
the lost table reads from 1.31% to 0.02% of issues (present against
oldest), so the chosen lane uses it only for windows with 32 late stages
committed.

The counters then pointed at the ring and the strip ports. The tile-gated
ring lowers the waiting-for-columns share on `plan` from 28.0% to 20.3%
(rows-32 against tile). About a quarter of the held cycles pass before a
segment's first window, because seven lanes load from the ports of scales 0
and 1. With those ports free of contention (a local build, not kept, in
which a lane's tile takes no port cycle and waits for no scanner, with the
two lane buses kept) one frame of `band-40` went from 46.0 lines and 462
overruns to 7.2 lines and none. The port
penalty in the dispatch moves part of that (tile against spread halves the
`band-40` tail). The prefetch takes 5,708 tiles a frame on `band-40`, few,
because the last windows of a segment hold all four ring columns.

The row scan is the segment rule's RTL form, and it costs the dispatcher
time. A diagnostic build (not kept) counted, on one frame of `plan` at one
read a cycle, 596,183 reads of entries left behind by earlier segments
against 283,424 reads of the chosen entries, because each row of the band
is read again from its start whenever the head moves to a new row. At one
read a cycle the dispatcher is busy 73.4% of a frame time and `band-40`
ends 117.0 lines after line 720. At two reads a cycle it is busy 36.3% and
`band-40` ends at 28.1 lines, against 19.3 for the same lane without
dispatch time:

```
scan     row scan: dispatcher reading the queue 32.6% of a frame time, 56.7 cycles a segment
scan     frame 1/3: 5.001 eval/window, late 1.148/window, issue 65.2%, tail 46808 cycles, overruns 126
scan       first overrun: scale 0 row 552 at cycle 920012 (line 552.0)
```

Run scan is the recommendation, with its cost given in the specification
section. Before it was chosen, about 90 single-frame runs compared the rules
one at a time (outputs in `build/perf/x/`). The ones that decided a setting:

| Setting | One frame of `band-40`, tail and overruns |
|---|---|
| rows-32 with the tile ring, round-robin, no penalty | 68.6 lines, 646 |
| the same with front-first issue | 46.0 lines, 462 |
| and a port penalty of 2,000, 8,000, 30,000 or 200,000 cycles | 31.5, 24.6, 21.9, 22.1 lines; 132, 30, 69, 50 |
| the lane of run lane (penalty 8,000) with oldest-after 4, 16, 32 or 64 | 54.9, 25.4, 18.1, 21.8 lines; 712, 8, 0, 0 |
| survivor storage 1536,1024,256,128,64,16,16,16,16 (penalty 8,000) | 53.6 lines, 536 |
| survivor storage 768,1024,512,256,128,96,96,96,96 (penalty 16,000) | 17.7 lines, 0 |
| survivor storage 1024,1024,384,256,128,64,64,64,64 (penalty 16,000) | 17.3 lines, 0 |

The single-frame tails move by a few lines from seed to seed (18.1 and 18.0
lines for seeds 1 and 2 of one setting), so these only ranked the settings.

## Reference model profiles

`make cyclemodel-profiles-arrangement` (new) runs `cyclemodel/run_profiles.sh`
through a wrapper that adds the options of run scan and `--loop 10
--table-read 6`, and `ARRANGE_PROFILE_RUN=arr-scan-ring-40-rows-28` takes
that run's options instead. `make cyclemodel-profiles` runs the model's
defaults.

| Run | Summary | Time |
|---|---|---|
| scan | `13 passed, 2 failed` | 74 s |
| scan-ring-40-rows-28 | `14 passed, 1 failed` | 69 s |
| defaults | `14 passed, 1 failed` | 61 s |

| Profile | Must be | scan | scan-ring-40-rows-28 | Defaults |
|---|---|---|---|---|
| `avg8_lowthird_1280x720` (3.311 a window) | carried | FAIL, 49.4 lines | FAIL, 38.0 lines | FAIL, 21.2 lines |
| `late_lowthird_1280x720` (2.864 a window) | carried | FAIL, 17.8 lines | PASS, 12.9 lines | PASS, 12.0 lines |

None of the failing frames overruns. The other 13 profiles pass in all
three runs.

## Not checked

No RTL was changed, synthesized or simulated, and the RTL costs in the
specification are estimates from storage sizes. The model has no limit of
16 slots, gives a lane all windows of a segment at once, lets any loaded
window join, hands a segment over in one cycle, does not count the row
scan's reads of taken entries inside a row, and orders dispatch by strip
deadline where the RTL goes round-robin over the scales. No arrangement met
the 85% issue mark on the dense scenarios. The `make full` set and the
top-level testbench were not run.

The profile run with the model's defaults withholds `avg8_lowthird_1280x720`
(21.2 lines), which the rates chapter's table "Reference model profiles"
still gives as carried at 10.5 lines from before the corrected grouping
reserve and segment close. That table was left as it is.
