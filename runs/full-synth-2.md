# Second whole-design synthesis: the area pass

The whole design was synthesized with the unit-by-unit flow (`make synth`,
`synth_ecp5 -nowidelut`) and packed (`make pack`, nextpnr-ecp5 0.11.1
`--pack-only`) before and after the area rewrites of the crossbar, strips,
scalers, scanners, late lanes, late tables, scheduler and grouping. Every
rewrite kept its unit's ports and outputs and passed its unit tests and
`tb-normal3` and `tb-deadline` on its own; the run records of the units give
their figures and checks.

| Figure | Before (5097e9e) | After (4636c0d) |
|---|---|---|
| LUT4 | 91,915 | 61,017 |
| CCU2C | 9,270 | 5,868 |
| TRELLIS_DPR16X4 | 2,498 | 2,506 |
| TRELLIS_FF | 58,224 | 53,834 |
| DP16KD | 184 | 183 |
| MULT18X18D | 101 | 101 |
| LUT sites (LUT4 + 2 CCU2C + 6 DPR16X4) | 125,443 | 87,789 |
| TRELLIS_COMB after pack, of 83,640 | 132,658 (158%) | 92,362 (110%) |

```
Info:     Total LUT4s:     87789/83640   104%
Info: 	              DP16KD:     183/    208    87%
Info: 	          TRELLIS_FF:   53810/  83640    64%
Info: 	        TRELLIS_COMB:   92362/  83640   110%
pack: FAIL: the design does not fit the device: TRELLIS_COMB 92362 of 83640
```

## Where the LUT sites go

`tools/unit_breakdown.py build/flow/kb_top.json 2`, LUT sites.

| Unit | Before | After | Run record |
|---|---|---|---|
| Late lanes, seven | 55,400 | 46,308 | `late-lane-area.md` |
| Scanners, two | 18,194 | 14,521 | `scanner-area.md` |
| Scalers, eight | 14,992 | 7,723 | `scaler-area.md` |
| Strips, six | 11,448 | 2,664 | `strip-area.md` |
| Crossbar | 9,156 | 3,950 | `crossbar-lane-groups.md` |
| Late tables | 4,206 | 3,257 | `late-tables-scheduler-area.md` |
| Grouping | 4,368 | 2,909 | `grouping-area.md` |
| Segment scheduler | 3,060 | 1,838 | `late-tables-scheduler-area.md` |
| Everything else | 4,619 | 4,619 | |

## What it means

The design still does not fit. The seven late lanes are now more than half
of it. Without them the rest comes to 41,481 LUT sites. The pack adds about
5% to the LUT sites (92,362 cells for 87,789 sites), so for the whole design
to pack to 90% of the device a lane could take about 4,300 LUT sites, against
6,615 for one lane now, of which its 24 x 96 band in 288 `TRELLIS_DPR16X4`
alone is 1,728. A late-side study
in the cycle model (`runs/late-side-study.md`) found no cheaper lane
arrangement that still carries the worst split that averages five
evaluations a window: seven lanes are needed at one evaluation a cycle, and
four lanes at two a cycle withhold it. The fit therefore waits on an
architecture decision about the late side (see the README's known issues).

No place and route was attempted, because nextpnr cannot place a design that
packs to more than the device.

## Not checked

The joined netlist was not simulated. The unit rewrites were checked one by
one and together only by the CI checks of the README's CI run.
