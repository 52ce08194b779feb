# Late tables and segment scheduler area

Both units were rewritten to take fewer LUTs without changing their ports,
latencies, arbitration, segment rules or `keep_row`. The figures are for
Yosys 0.69 with `synth_ecp5 -nowidelut`, the mapping now used for the whole
design, on the units alone:

    yosys -q -p "read_slang --top kb_late_tables rtl/pkg/kb_pkg.sv rtl/engine/kb_late_tables.sv; synth_ecp5 -nowidelut -top kb_late_tables; tee -o tables.stat stat"
    yosys -q -p "read_slang --top kb_segment_scheduler rtl/pkg/kb_pkg.sv rtl/engine/kb_segment_scheduler.sv; synth_ecp5 -nowidelut -top kb_segment_scheduler; tee -o scheduler.stat stat"

LUT sites count a `CCU2C` as two and a `TRELLIS_DPR16X4` as six.

| Unit | Version | LUT4 | CCU2C | DPR16X4 | FF | DP16KD | LUT sites | Target |
|---|---|---|---|---|---|---|---|---|
| `kb_late_tables` | 1 | 3,978 | 9 | 0 | 771 | 31 | 3,996 | |
| `kb_late_tables` | 2 | 2,877 | 9 | 0 | 2,320 | 31 | 2,895 | 2,800 LUT4, missed |
| `kb_segment_scheduler` | 1 | 1,677 | 571 | 40 | 1,559 | 2 | 3,059 | |
| `kb_segment_scheduler` | 2 | 1,289 | 136 | 46 | 865 | 2 | 1,837 | 2,000 sites, met |

## Where the LUTs went

Version 1 of each unit was synthesized with parts cut out. In the tables,
making every RAM port take its group's first lane left 2,195 `LUT4`, and
replacing each lane's response select by an OR of its group's 31 RAM outputs
left 2,708 (about 180 of them the ORs), so the address selects took about
1,780 and the response selects about 1,450. The grants and port enables took
most of the remaining 550. In the scheduler, the `keep_row` sweep took 1,061
LUT sites (225 `CCU2C` in 45 row compares), the frame completion compares
265, and the 32-bit evaluation count 52.

## Tables

Each lane now has its own register for every RAM output, cleared by the
flip-flop's reset where the lane did not read, so the 31-way select of a lane
is an OR (630 `LUT4` for seven lanes against about 1,450). This costs 1,953
flip-flops in place of the 558 shared ones. The grants are decoded through
the quarter of the RAM number, and every port's address is chosen by 2:1
muxes on shared select bits. A lost read now returns zero. The specification
gives the count of the selects in "Table area": 1,705 `LUT4` for the
addresses, 630 for the responses and about 450 for grants, selects and
enables, so 2,800 is at the floor of this design.

Yosys trades LUTs for depth on the path from the grants to the RAM
addresses, and the result moves a lot with small logic changes. An AND-OR
address select came to 3,903 `LUT4`, a flat grant decode to 3,060, and
version 2 with only the reset of the return flags changed to 3,230. Inside
the timing harness, where every port is registered, version 2 maps to 3,260.
The whole design may therefore see more than 2,877.

## Scheduler

The window queue counts were replaced by pointers with a wrap bit, the open
segments of scales 1 to 8 moved into distributed RAM read at the entry's
scale, and a scale is marked complete by the `row_end` of its last window
row. Most of the saving is in `keep_row`. Segments of a scale are dispatched
in row order, and a row has no segment before the row above it has ended, so
a dispatch never lowers the sweep's minimum and the queued term never
undercuts it. The sweep keeps one compare, of the visited lane against the
lowest row of its scale, and the final three-way minimum became a select.
The window queues are marked free of read-write collisions, which removed
the bypass Yosys added (138 flip-flops and about 70 `LUT4`).

## Timing

Out of context at 100 MHz, with the harnesses in `tb/unit/late`. The first
pair is `make late-ooc` (`synth_ecp5` with its default wide muxes, static
placer), the second the same harnesses synthesized with `-nowidelut` and
placed with
`nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --json X.json --freq 100 --seed 1`.

| Unit | Flow | Fmax before | Fmax after | TRELLIS_COMB before | TRELLIS_COMB after |
|---|---|---|---|---|---|
| `kb_late_tables` | `make late-ooc` | 96.51 MHz | 102.95 MHz | 4,749 | 4,909 |
| `kb_late_tables` | `-nowidelut`, seed 1 | 98.68 MHz | 104.81 MHz | 4,197 | 3,294 |
| `kb_segment_scheduler` | `make late-ooc` | 93.08 MHz | 100.69 MHz | 3,677 | 2,018 |
| `kb_segment_scheduler` | `-nowidelut`, seed 1 | 89.89 MHz | 93.20 MHz | 3,580 | 1,970 |

```
Info: Max frequency for clock 'clk': 102.95 MHz (PASS at 100.00 MHz)
Info: Max frequency for clock 'clk': 100.69 MHz (PASS at 100.00 MHz)
```

Note that with the default wide muxes of `make late-ooc` the tables grow
(Yosys 4,875 `LUT4` with 1,912 `PFUMX` against 4,715 with 1,413), so the
saving holds only under `-nowidelut`, which `mk/late.mk` does not yet use.
The scheduler's critical path with `-nowidelut` (10.73 ns) runs from the
sweep's lane number through the distributed RAM of lane scales, the select
of that scale's lowest row and the row compare.

## Checks

`make late-lint late-test late-planted` passes. Lint is clean, the lane (525
and 79 checks), tables (503,732) and scheduler (228,235) testbenches pass,
and the three planted faults are caught. Each unit was also run in lockstep with
version 1 on random input: every scheduler output compared in every cycle
(5 seeds, 1 to 2 million cycles, about 250 frames and 280,000 windows a
million cycles, scanners sending rows in order), and the tables' flags every
cycle and data for every won read (3 seeds, 300,000 cycles after a full
table load, about 1.46 million won reads each). No difference was found.
Both comparisons failed on altered copies, the scheduler's on a band reach
of 73, a lane taken without its compare, a dropped dispatch term and a
queued term sampled a cycle late, the tables' on a reversed priority, a
wrong select bit and a response that is never cleared. The comparisons are
not part of CI.

`make tb-normal3 tb-deadline` (one Verilator build of `kb_top`, 5 minutes)
passes, with about 3,000 late evaluations a frame in `normal3`:

```
PASS frame 1 registers: raw 25, early 65740, late 3125
simulated 9.795 ms, 727376 sensor clocks, 257 SPI transfers in 37 s
29 passed, 0 failed
PASS deadline sweep: crossing at GAP 15 with line blanking 64 to 65, repeats late then in time; 4 late, 10 in time
simulated 22.264 ms, 1653261 sensor clocks, 296 SPI transfers in 85 s
61 passed, 0 failed
```

## Not checked

The whole design was not synthesized or packed, so the tables' count in
context is unknown. Hold, routing congestion and the other placement seeds
were not looked at. The scheduler now depends on each scale's entries
arriving in row order with a `row_end` for every window row, and input that
breaks this order was not compared with version 1.
