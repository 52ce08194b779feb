# Early-stage scanners, out of context

Scanner A (`FIRST_SCALE` = `LAST_SCALE` = 0) and scanner B (`FIRST_SCALE` = 1,
`LAST_SCALE` = 8) were synthesized alone and then placed and routed inside
`tb/unit/scanner/scanner_timing.sv` with `make scanner-ooc` (2026-12-21). The
harness registers every input, so the paths from `request_ready`,
`survivor_ready` and `detection_ready` into the scanner are timed. The cell
counts come from `yosys ... synth_ecp5 -top kb_scanner; stat` on the scanner
alone, and Fmax from
`nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static --freq 100`.

The first synthesis of scanner B had 9,046 LUT4, 10,724 FF, nine DP16KD and
four MULT18X18D. The multipliers came from the deadline products of the
earliest-deadline choice, which are now sums of shifted copies. Yosys doubled
every stage table, because port B read while port A could write, and port B
now holds during a write. The evaluators lost about 200 LUTs each: the tile-row
select of the barrel shifter takes nine rows instead of twelve and uses the
eight-input select cell, the pattern delay is a LUT RAM ring instead of a tap
on a 22-deep shift register, and the cells of two-column features come from one
running pair sum per cell row. The column select of the fetch uses the same
select cell.

The first place and route then failed on scanner B at 42.86 MHz. The path ran
through the eight deadline comparisons of the earliest-deadline choice in one
cycle. The choice is now a three-level tree with a register at every level, and
the slack and the product have a register each. Scanner A reached 103.8 MHz on
a path from the survivor queue's EBR output (5.05 ns clock-to-output) through
the head decode to the queue count. Each entry now moves from the EBR output
into a fabric register before it is decoded.

| Run | Unit | LUT4 | CCU2C | FF | DP16KD | MULT18X18D | DPR16X4 | Fmax |
|---|---|---|---|---|---|---|---|---|
| First synthesis | B | 9,046 | 1,549 | 10,724 | 9 | 4 | 7 | not placed |
| First place and route | A | 6,234 | 888 | 9,274 | 5 | 0 | 38 | 103.80 MHz |
| First place and route | B | 6,966 | 1,377 | 9,748 | 5 | 0 | 39 | 42.86 MHz |
| Second place and route | A | 6,236 | 888 | 9,391 | 5 | 0 | 39 | 137.67 MHz |
| Second place and route | B | 7,090 | 1,362 | 9,935 | 5 | 0 | 39 | 113.17 MHz |
| Final | A | 6,240 | 888 | 9,392 | 5 | 0 | 39 | 136.91 MHz |
| Final | B | 7,151 | 1,379 | 10,039 | 5 | 0 | 39 | 127.21 MHz |

PFUMX and L6MUX21 cells (1,928 and 813 in A, 2,053 and 824 in B) sit beside
the LUTs in their slices and are not counted above. Four DP16KD are the stage
tables and one is the survivor queue.

In the second run scanner B's critical path was the slack of one scale
(`next_row` to `slack_rows`, 8.84 ns), and in the run of the crossbar with both
scanners (below) the same path reached 10.31 ns. The slack now has two
registers, the headroom in rows and then its clamp, and the choice takes one
cycle more.

From the final `build/scanner/ooc/scanner_b/pnr.log`:

```
Info:      Total DFFs:     10607/83640    12%
Info: Max frequency for clock 'clk': 127.21 MHz (PASS at 100.00 MHz)
Info: 2.37 ns logic, 5.49 ns routing
```

Both scanners' critical paths now run from the model write register into a
stage table's address (7.30 ns in A, 7.86 ns in B). That path only carries data
while the engine is idle, but it is timed as a normal path.

The crossbar with both scanners was also placed and routed together
(`tb/unit/crossbar/readers_timing.sv`, lanes and strips registered), so that the
path from a scanner's request through the arbiter and back into the scanner is
timed. Its first run reached 96.99 MHz, limited by scanner B's slack path
(10.31 ns). After the slack was split it reached 104.36 MHz, and the critical
path is the scanner B request through the arbiter to `request_ready` and on to
the fetch's row registers:

```
Info:     Total LUT4s:     27723/83640    33%
Info:      Total DFFs:     23898/83640    28%
Info: Max frequency for clock 'clk': 104.36 MHz (PASS at 100.00 MHz)
Info: 1.93 ns logic, 7.65 ns routing
```

Both scanners are larger than the plan's 5,700 LUTs each. About 5,000 LUT4 of
each are the eight evaluators, of which 2,300 are the barrel shifters, and
3,584 FF of each are the two column-group buffers of the fetch.

The DFF totals include about 600 harness registers. Not checked here are the
paths between the scanners and the crossbar, strips and scheduler, which only
the whole-design run times, and hold.
