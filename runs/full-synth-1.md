# First synthesis and place-and-route attempt of the whole design

The whole design at commit 7d006ca (every unit at full size, seven late
lanes, 24-row bands) was synthesized with `flow/synth.tcl` (Yosys 0.69,
`read_slang`, `synth_ecp5`) from a clean export of that commit. It gives
91,222 LUT4, 8,466 CCU2C and 2,491 TRELLIS_DPR16X4, and the CI run of the
same commit packed it (nextpnr-ecp5 0.11.1, `--pack-only`) to 129,547
TRELLIS_COMB against the device's 83,640 (155%). Block RAM (184 of 208,
88%), multipliers (101 of 156) and flip-flops (58,734, 70%) fit.

A place and route (`--85k --package CABGA554 --speed 7 --placer static`,
seed 1) was started earlier on a netlist of the working tree, with the same
units in an earlier state, which packed to 125,374 TRELLIS_COMB (149%). The
static placer's combinational overlap fell from 99.9% to 31% and stayed there
for 2,881 iterations (92 minutes of one core), which is the overfill itself
(1 - 83,640 / 125,374 = 33%), so the run was stopped. There is no routed
result, no timing and no placement picture.

Synthesis of the same sources varies by a few percent from run to run. The
CI run of commit a485fec, with the shortened late-lane loop, packed to
130,395 TRELLIS_COMB (156%).

## Where the LUT sites go

`tools/unit_breakdown.py build/flow/kb_top.json 2` on the netlist of commit
7d006ca. LUT sites count a CCU2C as two and a DPR16X4 as six (its two RAM
slices and its write slice).

| Unit | LUT4 | CCU2C | DPR16X4 | FF | EBR | MULT | LUT sites |
|---|---|---|---|---|---|---|---|
| engine.lanes[*] | 36,335 | 2,731 | 2,296 | 13,141 | 7 | 0 | 55,573 |
| engine.scanners[*] | 12,963 | 2,121 | 78 | 19,139 | 10 | 0 | 17,673 |
| engine.scalers[*] | 10,276 | 1,872 | 0 | 10,140 | 18 | 96 | 14,020 |
| engine.crossbar | 9,262 | 35 | 0 | 2,603 | 0 | 0 | 9,332 |
| engine.strips[*] | 4,323 | 154 | 0 | 2,658 | 58 | 0 | 4,631 |
| engine.grouping | 3,110 | 270 | 64 | 1,736 | 2 | 3 | 4,034 |
| engine.tables | 4,013 | 9 | 0 | 755 | 31 | 0 | 4,031 |
| engine.strip0 | 3,781 | 43 | 0 | 988 | 40 | 0 | 3,867 |
| engine.strip5 | 2,722 | 148 | 0 | 1,522 | 10 | 0 | 3,018 |
| engine.scheduler | 1,362 | 461 | 40 | 1,563 | 2 | 0 | 2,524 |

The seven late lanes are 45% of the total. Each carries a 24 x 96 band in
328 DPR16X4 and about 5,000 LUT4 of slot, issue and band-rotation logic,
against 4,800 LUTs planned for a whole lane. The crossbar's seven 256-bit
lane returns are about 7,200 LUT4, the strips' bank rotation about 5 LUT4 a
tile bit, and the table arbiter 4,000 LUT4 against 1,500 planned. Everything
but the lanes already comes to about 70,000 LUT sites, so seven lanes of the
planned size would still not fit beside it.

## What follows

| Step | Expected saving | State |
|---|---|---|
| Late lane version 2: band in six EBRs a lane, 28-row band (also needed for the strip horizon), arbiter rewritten | about 35,000 LUT sites | in progress |
| Crossbar: one or two shared 256-bit lane return buses instead of seven selects | about 5,000 LUT4 | in progress |
| Strips 0 and 1 at 48 rows, to free EBRs for the lanes' bands | 18 EBRs | in progress |
| Scanners, scalers and strip rotation | not estimated | not started |

## Not checked

No timing, hold or placement result exists for the whole design, because no
placement was legal.
