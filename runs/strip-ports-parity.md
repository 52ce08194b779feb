# Strip ports by tile column parity

With four late lanes on one lane bus (7a4f4ec), the cycle model carries the
tuned cascades `plan` and `targets` within the 15.8-line tail only when the
strip ports are split by tile column parity (`runs/late-lean-study.md`, runs
`pairs-lanes-4` and `interleave-lanes-4`). Scale 0 was split into a left and
a right half at tile column 80, and scales 1 to 4 had a port each. A scanner
wins its own port in every cycle it asks, and scanner A asks for about 7
tiles in 8 for a whole half row, so a lane that loads from that half waits
for hundreds of cycles in the cycle model.

## Change

The crossbar now routes a request by its scale and `tile_column[0]`: ports 0
and 1 take scale 0, ports 2 and 3 scales 1 and 2, ports 4 and 5 scales 3 and
4, each by even and odd tile columns, and port 6 takes scales 5 to 8. A
scanner's column group lies at one tile column, so consecutive groups go to
the two ports of the scale in turn and each port is free of the scanner in
about half of the cycles. `SCALE0_SPLIT_TILE` is gone. The scanners are
unchanged. Their fetch sends one request at a time and never knows the port,
scanner A's return select takes the registered parity in place of the
registered half, and scanner B's select still picks ports 2 to 6 by the
registered port number.

A strip of one scale with two parity regions could not be kept. A region
that gives a tile every cycle needs eight EBRs at least, because a bank reads
at most 36 bits a cycle, so scales 2, 3 and 4 would take 16 EBRs each for 5,
3.6 and 2.5 EBRs of data. The strips would then take 129 EBRs instead of 107,
and the design 215 of 208. The two scales that share a port pair therefore
share one strip buffer and its banks (`MEMBERS` = 2), as scales 5 to 8 did
already. A port still reads one tile a cycle, so one set of banks serves both
scales, every port keeps a single strip source, and the return selects of
the crossbar stay one eight-input select with a registered select. Scale 2
keeps 32 rows in the 64-row strip of scales 1 and 2, so two of its region
columns share one slot, the odd one in the upper eight bands. Row ownership,
the overrun rule (by each scale's own `strip_rows`) and tile contents are as
before. The pair strips write both scales through one write port, with the
4-entry queues and round robin of the group strip, so `rows_written` of
scales 1 to 4 can come a few cycles later than before.

| Strip | Scales | Slots a region | Layout | EBRs |
|---|---|---|---|---|
| 0 | 0 | 80 | 16-bit lanes, *S* = 4 | 2 x 20 = 40 |
| 1 | 1, 2 | 57 + 20 | 16-bit lanes, *S* = 4 | 2 x 20 = 40 |
| 3 | 3, 4 | 29 + 20 | 32-bit lanes, no sharing | 2 x 8 = 16 |
| 5 | 5 to 8 | 72 | 32-bit lanes, *S* = 8 | 9 |

## Results

Before is 7a4f4ec, after is 6f35c27. Whole-design figures are from `make
synth` (`SYNTH_JOBS=3`), `tools/unit_breakdown.py build/flow/kb_top.json 2`
and `make pack`. The out-of-context figures are from
`build/scanner/ooc/readers/summary.txt` (crossbar with both scanners) and
`make build/scaler/ooc/stripN.summary`, one placement each.

| Measure | Before | After |
|---|---|---|
| DP16KD, whole design | 193 | 191 |
| DP16KD, strips | 40 + 32 + 10 + 8 + 8 + 9 = 107 | 40 + 40 + 16 + 9 = 105 |
| LUT4, whole design | 39,470 | 39,917 |
| LUT sites, whole design | 55,090 | 55,863 |
| TRELLIS_COMB after packing | 59,063 (70%) | 59,856 (71%) |
| Crossbar LUT4 | 2,769 | 2,829 |
| Strip 0 LUT4 | 628 | 622 |
| Strips 1 to 4 LUT4, CCU2C, DPR16X4 | 554, 121, 0 (four strips) | 987, 140, 49 (two pair strips) |
| Strip 5 LUT4 | 648 | 631 |
| Crossbar with both scanners, out of context | 95.30 MHz | 96.52 MHz |
| Strip 0, out of context | 139.16 MHz | 130.46 MHz |
| Strip 1, out of context | 166.83 MHz (scale 1) | 146.89 MHz (scales 1 and 2) |
| Strip 2, out of context | 149.99 MHz | |
| Strips 3 and 4, out of context | 165.76 and 163.91 MHz | 145.71 MHz (scales 3 and 4) |

The strips gain 736 LUT sites. Most of it is the response select of
the pair of scales 1 and 2, whose layout with shared banks needs one LUT per
response bit on both regions (512), where scale 1 alone needed none. A layout
without shared banks would take 64 EBRs for that strip. The rest is the
write queues in distributed RAM and the member offset adders.

The slowest path of the crossbar with both scanners still runs from scanner
A's request through the port decode and the candidate search of bus 0 into
`held_lane`, now 9 LUT levels and 10.36 ns against 10 levels and 10.49 ns. The
strips are limited by the EBR clock-to-output (5.05 ns) and one LUT before
the response register, as before:

```
Info:   clk-to-q  5.05  5.05 Source g_port[0].g_lane[6].memory.0.0.DOB5
Info: Max frequency for clock 'clk': 146.89 MHz (PASS at 100.00 MHz)
```

## Tests

| Check | Result after |
|---|---|
| `make lint` | clean |
| `make tb-normal3`, `tb-normal5`, `tb-deadline`, `tb-limit`, `tb-overrun`, `tb-feature` | 34, 34, 78, 51, 30 and 27 passed, 0 failed |
| `make tb-full` | 17 passed, 0 failed (16 and 22 records) |
| `make scanner-test` | scanner A 14,663 and scanner B 4,312 passed, 0 failed |
| `make scanner-chain` | 64,864 passed, 0 failed |
| `make strip-directed` | 5 of 5 tests pass |
| `make strip-planted` | the planted bug was caught |
| `make strip-test` | strip 5 passes, strips 0 to 4 fail (8 or 9 of 63 checks) |
| `make pyramid-test` | 60 passed, 5 failed |
| `make crossbar-test` | 3,501,721 passed, 1,384,901 failed (before: 4,101,659 passed, 811,600 failed) |
| `make test CI_JOBS=4` | 51 passed, 6 failed |

The records of every top-level scenario match the model, so tile contents
and records are unchanged. The deadline sweep of `tb-deadline` crosses at
`GAP` 8 with line blanking 75 to 76, against 76 to 77 before (the same run
on 7a4f4ec):

```
PASS deadline sweep: crossing at GAP 8 with line blanking 75 to 76, repeats late then in time; 9 late, 8 in time
```

`strip-test` and `pyramid-test` drive the old port map (scale 0 by halves,
one port a scale), so their tile bytes fail, and `crossbar-test` still
assumes the old map and seven lanes. These tests are being rewritten to the
new map and were left as they are. The pyramid and strip-row harnesses were
changed only to connect the new strip ports. A copy of the strip testbench
with the parity regions and member depths (not committed) passed on every
strip in the short run (63 to 87 checks) and on strips 0, 1 and 3 in the
full run (308, 351 and 351 checks), and it failed on strip 1 with a planted
fault that drops the band bit of folded scale 2 (8 failures). The CI
failures are late-test, late-directed, meta-test and crossbar-test, as on
7a4f4ec, and strip-test and pyramid-test.

## Not run

`make fourstate` was not run. Icarus 13 stops on the same 27 parse errors in
`kb_lanczos_pkg`, the late lane, the late tables and the scheduler on 7a4f4ec
and here. `strip-full`, `scanner-full`, `scanner-planted` and the other
out-of-context units were not run, nor was the cycle model, whose default
port map is still the half split. The RTL's map is that of
`--interleave-scale0 --interleave-pairs`.
