# Late side study: binned segments and two-wide lanes

The seven late lanes take about 55,000 of the 112,700 LUT sites that the
design packs to, and the cycle model's segment rule searches the whole
survivor queue of a scale for windows that fit a band, which is hard to build.
The cycle model (`cyclemodel/src`) now has two options for the next
architecture, both off by default. `--binned-segments` forms segments from
72-column bins and 4-row groups with 28-row, 96-column bands, and
`--issue-width 2` lets a lane issue two evaluations a cycle from its one band,
each with its own table request (stream 0 on table port A, stream 1 on port
B). `--port-a-lanes`, `--bus-0-lanes` and `--queue-depth` set the table port
split, the lane bus split and the survivor storage of a scale. The rules and
the simplifications are in the specification, section "Late side, next
architecture" of the rates chapter.

The defaults are unchanged. `make cyclemodel-test` gave the same output
before and after the change (140 lines, `9 passed, 0 failed`, both files with
md5 `627c10a1cdf1337a18c35eca39acde43`, and `diff` found no difference). The
full run (a) was made once with the model as committed and once with the
changed model, and the two outputs are identical apart from the exit line
that the first run appended. Each dispatched binned segment is checked
against its band. With bins wider than the band allows the check fails, as it
should:

```
$ kbcycle --frames 1 --binned-segments --bin-columns 80 --scenario split-248
FAIL split-248 (carried expected) [segment window outside its band] [tail over budget]
0 passed, 1 failed
```

Every run below is `kbcycle --full --loop 10 --table-read 6` plus the options
of its row, made on 2026-12-21 with `make -j4 cyclemodel-study` (outputs in
`build/perf/study/`). The issue is the useful issue (per slot for width 2),
the tail the worst of three frames in lines after line 720 (17.5 allowed),
and the overruns the sum over the three frames.

| Run | Options |
|---|---|
| (a) queue search, 7 lanes | none |
| (b) bins, 7 lanes | `--binned-segments` |
| (c) bins, 4 lanes of width 2 | `--binned-segments --lanes 4 --issue-width 2 --bus-0-lanes 2` |
| (d) bins, 4 lanes of width 1 | `--binned-segments --lanes 4 --port-a-lanes 2 --bus-0-lanes 2` |

| Scenario | Run | Result | Useful issue | Tail, lines | Overruns |
|---|---|---|---|---|---|
| `plan` (carried expected) | (a) | FAIL [issue below target] | 66.8% | 7.9 | 0 |
|  | (b) | FAIL [issue below target] | 68.4% | 8.3 | 0 |
|  | (c) | FAIL [issue below target] | 50.9% | 9.3 | 0 |
|  | (d) | FAIL [issue below target] | 77.1% | 9.6 | 0 |
| `split-100` (carried expected) | (a) | PASS | 88.5% | 8.6 | 0 |
|  | (b) | PASS | 88.3% | 8.6 | 0 |
|  | (c) | FAIL [issue below target] | 75.2% | 8.5 | 0 |
|  | (d) | FAIL [strip overrun] [tail over budget] | 93.4% | 252.2 | 4,762 |
| `split-248` (carried expected) | (a) | PASS | 91.4% | 12.1 | 0 |
|  | (b) | FAIL [strip overrun] [tail over budget] | 91.1% | 43.2 | 1 |
|  | (c) | FAIL [strip overrun] [tail over budget] [issue below target] | 80.7% | 115.4 | 3,016 |
|  | (d) | FAIL [strip overrun] [tail over budget] | 95.3% | 513.5 | 5,433 |
| `targets` (carried expected) | (a) | FAIL [issue below target] | 68.1% | 7.8 | 0 |
|  | (b) | FAIL [issue below target] | 69.4% | 8.3 | 0 |
|  | (c) | FAIL [issue below target] | 52.0% | 9.0 | 0 |
|  | (d) | FAIL [issue below target] | 78.0% | 9.5 | 0 |
| `band-40` (carried expected) | (a) | FAIL [issue below target] | 76.9% | 8.2 | 0 |
|  | (b) | FAIL [strip overrun] [tail over budget] [issue below target] | 71.2% | 74.5 | 1,963 |
|  | (c) | FAIL [strip overrun] [tail over budget] [issue below target] | 52.7% | 140.0 | 2,687 |
|  | (d) | FAIL [strip overrun] [tail over budget] [issue below target] | 76.1% | 221.8 | 3,085 |
| `lower-third` (withheld expected) | (a) | PASS | 77.9% | 63.9 | 30 |
|  | (b) | PASS | 75.6% | 110.8 | 654 |
|  | (c) | PASS | 59.3% | 161.6 | 1,050 |
|  | (d) | PASS | 80.2% | 260.3 | 1,409 |
| `band-40-split` (carried expected) | (a) | FAIL [issue below target] | 84.4% | 8.8 | 0 |
|  | (b) | FAIL [issue below target] | 84.8% | 9.7 | 0 |
|  | (c) | FAIL [strip overrun] [tail over budget] [issue below target] | 70.2% | 59.1 | 530 |
|  | (d) | FAIL [strip overrun] [tail over budget] | 89.5% | 234.5 | 3,112 |
| `lower-third-split` (carried expected) | (a) | FAIL [issue below target] | 82.2% | 9.6 | 0 |
|  | (b) | FAIL [tail over budget] [issue below target] | 82.7% | 18.8 | 0 |
|  | (c) | FAIL [tail over budget] [issue below target] | 68.4% | 33.3 | 0 |
|  | (d) | FAIL [strip overrun] [tail over budget] | 88.9% | 175.8 | 1,287 |
| `lower-third-overload` (withheld expected) | (a) | PASS | 95.0% | 403.3 | 1,576 |
|  | (b) | PASS | 95.1% | 398.2 | 1,533 |
|  | (c) | PASS | 91.8% | 360.3 | 1,505 |
|  | (d) | FAIL [frame did not finish within two frame times] | 97.7% | 780.2 | 1,678 |

The summary lines were `4 passed, 5 failed` for (a), `3 passed, 6 failed`
for (b), `2 passed, 7 failed` for (c) and `1 passed, 8 failed` for (d). In the
load sweep the worst split in the lower third is carried up to 4.005 late
evaluations a window over 64 lines in (a), 3.595 in (b) and 3.107 in (c),
and not at 3.097 in (d). Run (d) also fails `lower-third-overload`, which is
expected withheld, because its frame did not finish within two frame times.

The binned rule loses `split-248` with seven lanes because the lanes spend
more time on band loads. From the (b) output:

```
  survivors 26536/frame, segments 6021/frame, 4.41 windows/segment, 71.0 tiles/segment
  lane cycles: 95.9% held, 13.9% loading only; lane load 75.2% of 7 lanes
  segment storage peaks: open segments 18/13/9/6/5/3/2/2/1, waiting segments 120/121/20/14/10/8/7/5/2, open row groups 1/1/1/1/1/1/1/1/1, entries a bin 53/63/15/18/15/16/16/15/14, entries a segment 15
```

against 5,666 segments of 4.68 windows and 68.4 tiles, with the lanes held
90.8% of the time, in (a). A larger survivor storage does not bring the
scenarios back. One frame of each with 4,096 entries a scale
(`kbcycle --frames 1 --loop 10 --table-read 6 --binned-segments --queue-depth 4096
--scenario split-248 --scenario band-40 --scenario lower-third-split`) ends
38.2, 8.4 and 19.0 lines after line 720, against 43.2, 68.6 and 18.8 with
512, and `band-40` still overruns once.

The late-side LUT sites in the specification are estimates from the unit
figures (2,016 a band, 2,900 a readout, 2,000 of control a stream), not
synthesis results. No RTL was changed, synthesized or simulated for this
study. The readout at 150 MHz, the scheduler's storage in LUTs or EBRs and the
table arbiter with two requests a lane were not estimated. The reference model
profiles (`make cyclemodel-profiles`) were not run with the options, and the
lane table of `--full` still uses the queue rule. Four lanes with the default
port and bus split were not run.

One thing in the queue rule was left as it is. A segment also closes when
`scanner_next_` is its last window row and `decided_x_` has passed its band,
but `decided_x_` keeps the previous row's last column until that row starts,
so a segment can close before its last window row is scanned. Clearing
`decided_x_` at the end of a row (a local change, not kept) lengthened the
worst split's tail from 18,931 to 28,376 cycles on one frame, still inside
the 29,237-cycle budget, and left `band-40` and `lower-third-split` carried.
Changing it would change every figure of the present rule, so it is reported
and not changed.
