# Late stages, out of context

The lane, the late tables and the segment scheduler were each synthesized and
placed alone with `make -k -j2 late-ooc` (2026-12-21). The target runs
`yosys read_slang ... synth_ecp5` on a harness (`tb/unit/late/late_*_timing.sv`)
that registers every port of the unit, then
`nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static --threads 1 --freq 100`.
The harness makes the paths from the unit's inputs and to its outputs
register-to-register, so they are timed. Its registers are counted in the DFF
figures below (about 680 for the lane, 260 for the tables and 520 for the
scheduler).

## Results

| Unit | LUT4 (nextpnr) | DFF | Distributed RAM | DP16KD | MULT18X18D | Fmax |
|---|---|---|---|---|---|---|
| `kb_late_lane` with `kb_late_band` | 8,311 | 2,397 | 328 `TRELLIS_DPR16X4` | 1 | 0 | 85.75 MHz |
| `kb_late_tables` | 4,733 | 1,008 | 0 | 31 | 0 | 96.51 MHz |
| `kb_segment_scheduler` | 3,139 | 1,943 | 40 `TRELLIS_DPR16X4` | 2 | 0 | 93.08 MHz |

From the logs (`build/late/ooc/*_pnr.log`):

```
lane:      Info:     Total LUT4s:      8311/83640     9%
lane:      ERROR: Max frequency for clock 'clk': 85.75 MHz (FAIL at 100.00 MHz)
tables:    Info:     Total LUT4s:      4733/83640     5%
tables:    ERROR: Max frequency for clock 'clk': 96.51 MHz (FAIL at 100.00 MHz)
scheduler: Info:     Total LUT4s:      3139/83640     3%
scheduler: ERROR: Max frequency for clock 'clk': 93.08 MHz (FAIL at 100.00 MHz)
```

Yosys gives 5,545 LUT4, 399 CCU2C and 328 `TRELLIS_DPR16X4` for the lane, 4,715
LUT4, 9 CCU2C and 31 DP16KD for the tables, and 1,757 LUT4, 571 CCU2C, 40
`TRELLIS_DPR16X4` and 2 DP16KD for the scheduler. Every EBR was inferred from
plain RAM code as intended: the lane's parameter RAM, one 2048 x 9 RAM for each
of the 31 tables, and the scheduler's two survivor queues.

## Area

A lane needs 8,311 LUTs against the 4,800 of the plan, and the tables 4,733
against 1,500. The band cache is most of it: 288 `TRELLIS_DPR16X4` (1,152 LUTs
of RAM and 288 write-port slices), the three-way depth select behind each
48-byte bank and the rotations that put 36 pixels of a block in order. Seven
lanes come to about 58,200 LUTs and 2,300 write-port slices, which does not fit
the device beside the rest of the design. This is stated at the top of the
late-stage section of the specification together with the options.

`kb_late_band` alone gave 4,059 LUT4 with an 8:1 column select and a 6:1 row
select, and 3,243 LUT4 with the column rotation split into a rotation by four
and one by zero to three and the row rotation split into three and zero to two.
Inside the lane the two versions differ by only 67 LUT4 (5,071 against 5,004
before the last fix), because Yosys already simplifies the selects against the
lane's constant address patterns.

## Timing fixes

The first runs were read by their `TRELLIS_COMB` count, so the table compares
that count (LUT4, carry halves and RAM LUTs together).

| Unit | First run | Its critical path | Last run |
|---|---|---|---|
| Lane | 7,876 COMB, 47.27 MHz | Parameter EBR output (5.05 ns) into the mod-6 row arithmetic | 8,667 COMB, 85.75 MHz |
| Tables | 3,964 COMB, 86.56 MHz | EBR output into the 31-way return select | 4,749 COMB, 96.51 MHz |
| Scheduler | 4,875 COMB, 36.71 MHz | Keep-row minimum over ten sources in one chain | 3,677 COMB, 93.08 MHz |

The lane's first runs had no harness. Its fixes were a register after the
parameter RAM, tables instead of mod-6 arithmetic for the row banks and the tile
placement, a registered turn check, per-slot increments of the issue pointer,
the slot choice moved one cycle ahead of the issue, and a registered "at last
stage" flag. The tables gained a register after the RAM outputs (latency 3
instead of 2) and a constant table for the turn order. The scheduler's keep-row
minimum became a sweep over the lanes, the dispatch choice is registered, and
the descriptor queues use pointers with a wrap bit instead of a count.

An arbitration written as a priority chain gave 5,672 LUT4 in Yosys before the
first placed run and was replaced by pairwise grant checks.

The last lane change moved the slot scores from distributed RAM into registers.
With one RAM write port a new window could enter a slot only in a cycle without
a commit, and in the lane testbench without table losses windows waited 19
cycles on average to enter. The registers cost 412 LUTs (7,899 before), and the
placed lane went from 90.48 MHz to 85.75 MHz on the same critical path. The
lane's remaining critical path (11.66 ns, 3.34 ns logic and 8.32 ns routing)
runs from the chosen slot through the round-robin choice into `last_issued`. The
tables' (10.36 ns, 7.87 ns of it routing) runs from a lane's request register
through the grant into a table RAM's address, because the 31 EBRs are spread
over the device. The run before the last, with the same table logic read from a
different file set, placed the tables at 106.34 MHz and 4,596 LUTs, so the
tables' figure moves by about 10% from run to run. The scheduler's (10.74 ns)
runs from a survivor input through the segment rule into the open-segment
registers. All three meet the 75 MHz engine clock out of context but not the 100
MHz target.

## Not checked

Hold was not looked at, and out-of-context placement says nothing about the
routes to the crossbar, the scanners and grouping in the whole design. The lane
was placed alone, not seven times over, so congestion between lanes is unknown.
The LUT figures include pass-through LUTs that the harness registers may need.