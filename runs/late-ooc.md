# Late stages, out of context

The lane, the late tables and the segment scheduler are each synthesized and
placed alone with `make -k -j2 late-ooc`. The target runs
`yosys read_slang ... synth_ecp5` on a harness (`tb/unit/late/late_*_timing.sv`)
that registers every port of the unit, then
`nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static --threads 1 --freq 100`.
The harness registers are counted in the DFF figures (about 680 for the lane,
260 for the tables and 520 for the scheduler).

## Version 2 lane

The second version shortens the lane's loop from 14 cycles (table request 9
cycles after the slot choice) to 10 cycles (request at 6), replays lost slots in
the order of their losses, and leaves the band, the tables and the scheduler as
they were. Only the lane was placed again, on 2026-12-21
(`make BUILD=build build/late/ooc/lane_pnr.log`).

| Unit | Version | LUT4 (nextpnr) | DFF | Distributed RAM | DP16KD | Fmax |
|---|---|---|---|---|---|---|
| `kb_late_lane` with `kb_late_band` | 1 | 8,311 | 2,397 | 328 `TRELLIS_DPR16X4` | 1 | 85.75 MHz |
| `kb_late_lane` with `kb_late_band` | 2 | 8,106 | 2,178 | 329 `TRELLIS_DPR16X4` | 1 | 94.67 MHz |
| `kb_late_tables` | 1, unchanged | 4,733 | 1,008 | 0 | 31 | 96.51 MHz |
| `kb_segment_scheduler` | 1, unchanged | 3,139 | 1,943 | 40 `TRELLIS_DPR16X4` | 2 | 93.08 MHz |

From `build/late/ooc/lane_pnr.log`:

```
Info:     Total LUT4s:      8106/83640     9%
Info:      Total DFFs:      2178/83640     2%
Info:         TRELLIS_RAMW:     329/  10455     3%
ERROR: Max frequency for clock 'clk': 94.67 MHz (FAIL at 100.00 MHz)
```

The loop was cut in four places. The stage parameter RAM is addressed with the
chosen slot's next stage in the issue cycle, the register after that RAM is
gone, the local binary pattern is taken in the same cycle as the row rotation
and the vertical sums, and the add and threshold check share the response
cycle. The check compares the response with a margin (threshold less score)
registered one cycle earlier, because the score select, the add and the
compare in one cycle placed at 76.70 MHz. With the register after the
parameter RAM removed, the path from the RAM output through the block column
add into the column bank words placed at 79.23 MHz. Adding each bank's
rounding term to the offset in the issue cycle leaves one add after the RAM.

An earlier run of the same RTL placed at 92.56 MHz, with the parameter RAM
output into the row bank table as its critical path. Looking up the row offset
and the feature row in one 7-input table instead of an add and a 5-input table
placed at 75.69 MHz and 8,380 LUT4, so it was dropped. The last critical path
(10.56 ns) runs from the band's row rotation register through the vertical
sums and the pattern compare into the table request register.

Yosys gives 5,186 LUT4, 473 CCU2C and 329 `TRELLIS_DPR16X4` for the lane
(version 1: 5,545, 399 and 328). The extra `TRELLIS_DPR16X4` is the 16-entry
queue of lost slots. The lane is still about 8,100 LUTs, because the band
cache is unchanged.

## Tables

The tables stay at version 1. Yosys maps them to 4,441 `LUT4` alone. Four
rewrites were synthesized with `synth_ecp5` (Yosys only, not placed):

| Rewrite | Yosys LUT4 |
|---|---|
| Version 1 | 4,441 |
| Address select by array index, choice from the grants | 4,468 |
| `keep` on the choices, select written as two 2:1 levels | 4,812 |
| Address select as a `case`, choice from the grants | 6,405 |
| Address select as a `case`, choice from the requests | 7,493 |

About 2,400 LUTs of the tables are selects that any design needs while every
lane can read every RAM in every cycle, so the 1,500 of the plan is out of
reach without a different map. The specification gives the count.

## Not checked

Hold was not looked at. The tables and the scheduler were not placed again,
because their files did not change. The lane was placed alone, not seven
times over, so congestion between lanes is unknown, and out-of-context
placement says nothing about the routes to the crossbar, the scanners and
grouping. No unit meets 100 MHz out of context.
