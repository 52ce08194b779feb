# Netlist smoke test

The joined netlist of `make synth` (`build/flow/kb_top.json`, the netlist of
commit 36fe538, unchanged since the previous synthesis) had never been
simulated. `make tb-netlist` now writes it as Verilog, builds it with the
top-level testbench and the cell models, and runs `normal3` and `deadline`
against an RTL build of the same testbench. It is in `FULL_TARGETS`, not in
CI. Everything below ran on four cores shared with other work.

`deadline` passes on the netlist and matches the RTL exactly. `normal3` fails
on the netlist: the first frame after the model load is withheld with
`OVERRUN`, which the RTL reports with 4 records. Frames 2 to 6 are exact, and
678 of the 679 recorded video lines are the same as the RTL's. The one line
that differs is the first embedded line of frame 1 (header flags, record
count, CRC).

```
  frame 1 payload: withheld with WITHHELD|OVERRUN, the model reports it with 4 records
FAIL frame 1 payload: withheld with WITHHELD|OVERRUN, the model reports it with 4 records
PASS frame 1 registers: luma sum 2212140
...
FAIL scenario normal avg3: 5 of 6 frames reported with records
29 passed, 2 failed
```

| Scenario | RTL (recording build) | Netlist | Lines and video against the RTL |
|---|---|---|---|
| `normal3` | 31 passed, 0 failed, 71 s | 29 passed, 2 failed, 1,242 s | 4 of 32 lines differ, 1 of 679 video lines differs |
| `deadline` | 67 passed, 0 failed, 182 s | 67 passed, 0 failed, 3,060 s | all 68 lines and 2,236 video lines the same |
| `normal3` on the join with scalers 1 and 2 exchanged | | 24 passed, 7 failed | fails, video differs |

The recording build of the RTL gives the same `PASS` and `FAIL` lines as the
CI build (`build/tb/run/normal3.log` and `deadline.log`).

## Build and run figures

| Step | Wall time | Peak memory | Command |
|---|---|---|---|
| Write the netlist as Verilog (74.7 MB, 115,609 cells) | 14 s | 1.4 GB | first step of `make tb-netlist` |
| Verilator build of the netlist, alone | 14 min 07 s | 4.85 GB | `make tb-netlist-build` |
| Verilator build of the netlist, two at a time | 16 min 55 s | 4.83 GB | `make -k -j3 tb-netlist tb-netlist-swapped` |
| Verilator build of the RTL with `-O1` | 1 min 03 s | 0.34 GB | same |
| `normal3` on the netlist, 9.8 ms | 20 min 42 s | 29 MB | same |
| `deadline` on the netlist, 23.0 ms | 51 min 00 s | 29 MB | same |
| All of the above from a written netlist, four cores | 1 h 08 min | 4.85 GB | same |

Verilation takes 6 to 7 minutes of one core and 4.9 GB. The C++ is 238 MB,
compiled as eight groups with `-O1` for the evaluation code and `-O0` for the
rest. The netlist simulates about 17 times slower than the RTL (127 s for each
simulated millisecond against 7.2 s).

## Cause of the first failure

The first run of `normal3` on the netlist failed on every frame, with
`RAW_DETECTIONS` low and `LATE_EVALUATIONS` high, while the early evaluations
matched. The late tables' unit netlist in its own testbench (`tb_late_tables`,
seed 1, 20,000 cycles) gave 41,672 failures. The cause was the `DP16KD`
model, not the design: the late tables write an even and an odd 9-bit entry
through the two ports in one cycle, and both entries lie in one 18-bit word,
which the model rewrote whole from each port, so one write undid the other.
The model now writes only the bits of each port, and the same unit test
passes (503,732 checks, 0 failed). The segment scheduler's unit netlist passes
its testbench too (228,235 checks). The late lane's testbench reads the lane's
internal signals and could not be run on its netlist.

## Bad input

`make tb-netlist-swapped` copies the 27 unit netlists, gives scaler 1's cells
to scaler 2 and the reverse (`tb/netlist/swap_units.py`, same ports,
1,857 and 1,849 cells), joins them with `flow/stitch.tcl` and runs `normal3`:

```
FAIL frame 3 payload: withheld with WITHHELD|LATE, the model reports it with 4 records
FAIL scenario normal avg3: 0 of 6 frames reported with records
24 passed, 7 failed
tb-netlist-swapped: caught, exit status 1, 7 failed groups, video differs from the RTL's
```

## Search for the cause

The netlist starts every flip-flop at its `REGSET` value, and the RTL run
starts it at 0 unless the RTL gives an initial value. That is the only
difference in the starting state that the models add, so two debug builds
(not kept as targets) started 628 of the netlist's 1,118 set flip-flops, those
of the engine units, at 0 in two groups, by renaming them to a copy of the
`TRELLIS_FF` model:

| Build | Set flip-flops started at 0 | `normal3` frame 1 |
|---|---|---|
| Group A | 236 in the strips, scanners, scheduler and keep rows | withheld, `OVERRUN` (29 passed, 2 failed) |
| Group B | 392 in the lanes, crossbar, late tables and grouping | withheld, `OVERRUN` (run stopped in frame 6) |
| Every flip-flop at 0 | all 49,060 | no output frame at all, because the reset synchronizers need their initial value of 1 (domains out of reset at 13.4 us instead of 1,016.0 us) |

Neither group alone removes the failure. The cause may lie in the other
flip-flops, in a combination of the groups, or outside the starting state.
It has not been found, and the RTL has not been changed.

## Not checked

Nothing was run with the joined netlist beyond `normal3` and `deadline`. The
models of `DP16KD`, `MULT18X18D`, `ODDRX1F` and `EHXPLLL` follow the cell
interfaces as Yosys maps to them and have not been compared with the vendor's
simulation library. A read that meets a write of the other port of a
`DP16KD` in the same cycle returns the old data in the model, which the
device does not promise. The `ODDRX1F` latency and its behaviour while the
output clock is stopped (README known issue 14) are the model's, and
`clock_stop` was not run. After the runs above, the header comment of
`mk/netlist.mk` was shortened and the RTL recording build now touches its
binary, so the next `make tb-netlist` writes and builds the netlist again.

## Cause of the first-frame overrun

The failure is the same on the present RTL. `make tb-netlist` on a fresh
netlist gave `normal3` 30 passed, 2 failed, with frame 1 withheld with
`OVERRUN` where the RTL reports 4 records, and `deadline` 64 passed, 0 failed
with the same video as the RTL. The `deadline` comparison still fails, on one
line only, because the power-up check of `irq_n` prints its sample count,
which follows the simulator's event count and not the design:

```
< PASS irq_n from power-up to the first ID read: high at all 3147 samples from 0.001 to 7.206 us
> PASS irq_n from power-up to the first ID read: high at all 3010 samples from 0.001 to 7.206 us
```

To find the unit, a debug build (in the build folder, not a make target) runs
the RTL `kb_top` with every instance of one unit type present twice, as its
RTL and as its unit netlist from `make synth`, on the same inputs. The netlist
drives the design, and every output of every instance is compared with the
RTL's at each falling clock edge. `normal3` on these builds:

| Unit type as netlist | `normal3` | Outputs that differ from the RTL |
|---|---|---|
| Segment scheduler | 32 passed, 0 failed | none |
| Six strip buffers | 32 passed, 0 failed | none |
| Two scanners | 32 passed, 0 failed | none |
| Crossbar | 32 passed, 0 failed | none |
| Late tables | 32 passed, 0 failed | none |
| Grouping | 32 passed, 0 failed | none |
| Eight scalers | 32 passed, 0 failed | `out_pixel` in one cycle of the power-up reset (2.667 us), with `out_valid` the same |
| Seven late lanes | 30 passed, 2 failed, frame 1 withheld with `OVERRUN` | `tile_request` and `tile_request_valid` of lanes 2 and 3, `table_request_address` of every lane |
| Lane 2 alone | 30 passed, 2 failed, frame 1 withheld with `OVERRUN` | lane 2 as above |

In this scenario the memories with `no_rw_check` in the strips, the scheduler,
the grouping and the scalers, and the strips' overrun detection, therefore
behave as in the RTL. The last three unit types were run after the fix below.
The overrun is a true one, caused by a lane that holds its strip rows.

The first difference is in lane 2 at 6,457,994 ns, the cycle after the lane
loaded its first segment since power-up. The segment's *y* is not a multiple
of 4, so `tile_rows` is 7, and a tile request is accepted in that cycle. The
netlist flip-flop `request_row_TRELLIS_FF_Q_LSR_LUT4_Z_B_LUT4_Z_C_TRELLIS_FF_Q`,
which holds the upper bits of `tile_rows`, is 0 there, where the RTL holds
`tile_rows` = 3'b111. The last-row compare of `request_row` then takes row 0 as
the column's last row, so at the next edge the netlist has `request_row` 0 and
`request_column` 1 where the RTL has 1 and 0. The first output that differs
is `tile_request` at 6,458,007 ns (RTL 0x0010c, tile row 1 of column 12,
netlist 0x0000d, tile row 0 of column 13). From 6,458,341 ns the netlist lane
stops requesting tiles that the RTL lane requests, and the frame overruns its
strip. Lane 3 does the same at 6,481,342 ns. The values come from a dump of
every net of lane 2's netlist in the cycles around the difference.

The cause is in synthesis. `tile_rows` had no reset and no initial value, and
the Yosys `fsm` pass extracted it as a state machine of the two values it is
loaded with (3'b110 and 3'b111), recoded it one-hot in two flip-flops and kept
the register's upper bits as a flip-flop loaded from the machine's decoded
output:

```
Extracting FSM `\tile_rows' from module `\kb_late_lane$kb_top.engine.lanes[2].lane'.
  found $dff cell for state register: $driver$tile_rows
  found state code: 3'111
  found state code: 3'110
Recoding FSM `$fsm$\tile_rows$33025' ... using `auto' encoding:
  mapping auto encoding to `one-hot` for this FSM.
```

The flip-flops start at 0, which is neither state, so for one cycle after the
first load the netlist reads `tile_rows` as 1. No initial value of the RTL
gives that behaviour, so the netlist is not equivalent to the RTL from power
up. On the device these flip-flops also start at their `REGSET` value of 0,
so the device would show the fault too, in the first segment of a lane whose
*y* is not a multiple of 4 and whose first tile is accepted in the cycle after
the load. The cell models play no part. The six other state machines that the synthesis extracts (the
grouping state, the strips' `turn`, the clock monitor, the SPI phase and the
two video states) all have a reset state in their logs. The two debug builds
above that started set flip-flops at 0 could not find this, because these
flip-flops reset to 0.

`kb_late_lane` now sets `tile_rows` to 6 with `rst` and `frame_abort`, which
gives the machine a reset state (`found reset state: 3'110 (guessed from mux
tree)` for all seven lanes), and the engine reset is asserted from power-up.

| Check | Before the fix | After the fix | Command |
|---|---|---|---|
| `normal3`, seven lanes as netlists | 30 passed, 2 failed | 32 passed, 0 failed, with `tile_request` and the lane's state the same as the RTL's | debug build above |
| `normal3`, RTL | 32 passed, 0 failed | 32 passed, 0 failed | before, the RTL run of `make tb-netlist`, after, `make tb-normal3 tb-deadline` |
| `deadline`, RTL | 64 passed, 0 failed | 64 passed, 0 failed | same |
| Late unit tests | not run | lint clean, lane 623 and 117, band 198, lockstep 3, tables 503,732, scheduler 228,235 passed, 0 failed | `make late-lint late-test` |
| `make tb-netlist`, `normal3` on the joined netlist | 30 passed, 2 failed, frame 1 withheld with `OVERRUN`, 1 of 672 video lines differs | 32 passed, 0 failed, video the same as the RTL's. The comparison fails only on the `irq_n` sample count | `make tb-netlist` |
| `make tb-netlist`, `deadline` on the joined netlist | 64 passed, 0 failed, video the same as the RTL's | 64 passed, 0 failed, video the same as the RTL's. The comparison fails only on the `irq_n` sample count | `make tb-netlist` |
| Late planted faults | not run | 7 of 7 caught | `make late-planted` |
| `LUT4` of the whole design | 52,314 | 52,306 | `make synth` |
| Lane 0 (`LUT4`, `CCU2C`, `TRELLIS_DPR16X4`, `TRELLIS_FF`) | 2,821, 288, 149, 1,406 | 2,817, 288, 149, 1,406 | `make synth`, unit log |

With the fixed lanes, `table_request_address` still differs from the RTL in
40 to 169 cycles a lane, each time with `table_request_valid` low in both
(0 of those cycles with the request valid, counted in a second run), so the
tables do not take the address.

The out-of-context timing of the lane was not run again after the reset was
added. The debug builds stay in the build folder and are not make targets.
`make tb-netlist` cannot pass until its line comparison leaves out the sample
count of the `irq_n` power-up check, and neither the testbench nor
`mk/netlist.mk` was changed here.


## The multi-row lane

The multi-row late lane that replaced this lane has no `tile_rows`
register: its tile-row count (`last_tile_row`) is loaded from the
segment's `entry_band_rows`, not from constants, so Yosys's `fsm` pass does
not take it for a state machine. The fix above was made and checked on the one-row lane
in a working copy and not committed, because the multi-row lane replaced
that lane, and the netlist smoke test has not been run on the multi-row
late side.
No check in the flow yet fails a state machine that synthesis extracts
without a reset state.

## A check for state machines without a reset

`make synth` now ends with `tools/fsm_check.py --split build/flow/split`,
which reads the log of the top level and of each of the 27 engine units and
fails when the `fsm` pass extracted a state register with no reset state.
It takes the reset state from the `found reset state: ... (from async
reset)` and `(guessed from mux tree)` lines of `fsm_extract`, checks it
against the `<RESET STATE>` mark of `fsm_info`, and fails on any line of the
`fsm` pass that it does not know, on a missing log, and on the warning that
an `fsm_encoding` attribute drops an initial value. Registers with an
initial value never reach the pass, because `fsm_detect` skips them
("Register has an initialization value").

The check parses the logs and does not change the synthesis. Stopping the
recoding is not enough. `fsm_map` decodes only the extracted states, so a
power-up value outside them is lost with or without recoding. The test
case `fsm_unreset` below loads `rows` with 6 or 7 and drives `empty` with
`rows == 0`. From a zero start with `load` low, `empty` is proven 1 in the
RTL, and the same proof fails after the pass with or without recoding:

```
yosys -p "read_slang --top fsm_unreset tests/cases/fsm_reset/fsm_cases.sv; proc; opt -nodffe -nosdff;
          <pass>; opt; sat -seq 1 -set-init-zero -set-at 1 load 0 -prove empty 1"
no fsm pass:     SAT proof finished - no model found: SUCCESS!
fsm -norecode:   SAT proof finished - model found: FAIL!
fsm:             SAT proof finished - model found: FAIL!
```

Stopping the extraction (`fsm_encoding` set to `none` before `fsm_detect`)
would need the same decision about which registers lack a reset, and it
would hide an RTL register whose power-up value matters. A failing synthesis
that names the register, followed by a reset in the RTL, was chosen instead.

On the one-row lane of commit 1f5d088 (`git archive 1f5d088 rtl`, the lane
elaborated with `flow/split.tcl` and synthesized with `flow/synth_one.sh`)
the check gives

```
fsm_check: FAIL, kb_late_lane: state register tile_rows extracted with no reset state ($dff, recoded one-hot)
fsm_check: 1 state machines extracted, 1 failures
```

`make synth-fsm-check` (in CI, 6 s) runs four scratch registers of
`tests/cases/fsm_reset/fsm_cases.sv` and a damaged log through the check.
The register without a reset, the initial value dropped by a forced
`fsm_encoding` and the unknown line fail, as they must:

```
fsm_check: FAIL, fsm_unreset: state register rows extracted with no reset state ($dff, recoded one-hot)
fsm_check: fsm_reset: rows, reset state 3'110 guessed from mux tree, recoded one-hot
fsm_check: 0 state machines extracted, 0 failures
fsm_check: FAIL, build/flow/fsm_case/fsm_forced/units/unit1.log: line 383: the fsm_encoding attribute of fsm_forced.rows drops its initial value
fsm_check: FAIL, build/flow/fsm_case/damaged.log: line 417 not understood:   found something new
synth-fsm-check: 5 passed, 0 failed
```

On the present design (commit 8e6ae0e) the check passes and lists six
machines: `control.spi.phase`, `front.video.read_state` and
`front.video.grid_state` with an asynchronous reset, `control.monitor.state`
and the `state` of the segment scheduler and of the grouping with a reset
guessed from the mux tree, in each case a root selection on `rst` or on a
signal that contains it. The extraction of the strips' `turn` fails because
it has one state. The netlist does not change:

| Figure | Before | After | Command |
|---|---|---|---|
| `LUT4` | 55,261 | 55,261 | `make synth`, `tools/synth_report.py` |
| `CCU2C`, `TRELLIS_DPR16X4`, `TRELLIS_FF` | 6,914, 1,382, 52,316 | the same | same |
| `DP16KD`, `MULT18X18D` | 194, 101 | the same | same |
| `build/flow/kb_top.json` | 142,126,733 bytes | byte for byte the same | `cmp` |
| State machines listed | | 6, 0 failures | `tools/fsm_check.py` |

`flow/split.tcl` now reads the PLL wrappers only when the file list has
any, so that a scratch module elaborates through it.

The check cannot tell a reset from any other condition. Yosys takes a
constant at the root of the next-state selection for a reset, so a register
whose first-priority assignment loads a constant under a condition that is
not asserted from power-up passes. The check reads the logs of Yosys 0.69.
A later version that words its lines differently fails the check until the
patterns are updated.

## The multi-row late side

`make tb-netlist` passes on the netlist of commit 8e6ae0e, the present RTL
with the multi-row late lane, synthesized with `synth_ecp5 -nowidelut`
(`make synth`, 123,018 cells after `splitnets`). The netlist was written and
built with `make tb-netlist-build build/netlist/rtl/obj/tb_top`, and the runs
were made with `make -j2 -k tb-netlist NETLIST_JSON=build/netlist/base.json`,
where `base.json` is `build/flow/kb_top.json` copied with its time kept. The
copy kept the later edits to the synthesis scripts from starting a new
synthesis and build under the running test, and `cmp` shows it is the same
file as the netlist that `make synth` gives with the check above.

```
tb-netlist: normal3 on the netlist, started 06:05:58
PASS irq_n from power-up to the first ID read: high at all 3010 samples from 0.001 to 7.206 us
...
32 passed, 0 failed
compare_lines: 33 netlist lines, 33 RTL lines, 0 lines differ
tb-netlist: normal3 matches the RTL: 33 pass and fail lines, 6 frames of video
...
76 passed, 0 failed
compare_lines: 77 netlist lines, 77 RTL lines, 0 lines differ
tb-netlist: deadline matches the RTL: 77 pass and fail lines, 17 frames of video
```

| Scenario | RTL (recording build) | Netlist | Lines and video against the RTL |
|---|---|---|---|
| `normal3` | 32 passed, 0 failed, 53 s | 32 passed, 0 failed, 17 min 56 s | 33 lines the same, video record (679 lines) the same |
| `deadline` | 76 passed, 0 failed, 118 s | 76 passed, 0 failed, 44 min 06 s | 77 lines the same, 17 frames of video the same |

| Step | Wall time | Peak memory |
|---|---|---|
| Write the netlist as Verilog (81.7 MB) | 15 s | 1.5 GB |
| Verilator build of the netlist (231 MB of C++) | 12 min 03 s | 5.2 GB |
| Verilator build of the RTL | 41 s | 0.34 GB |
| Both scenarios on both builds, two at a time | 45 min | 32 MB a run |

The comparison of pass and fail lines is now `tb/netlist/compare_lines.py`.
It compares every line as text except the `irq_n` power-up line, which it
reduces to its verdict and to the level of `irq_n` over time (high from the
first sample to the first ID read, or low from one time to another). A
power-up line in another form fails. It was seen to fail on copies of the
netlist's `normal3` log with frame 1's payload line set to the old `OVERRUN`
failure, with the end time of the power-up line moved by 0.1 us, and with the
power-up line in another form, and to pass on the real log.
`tb-netlist-swapped` uses the same comparison, and it still catches the
join with the netlists of scalers 1 and 2 exchanged (`make
tb-netlist-swapped SYNTH_JOBS=4`, 31 min with a new synthesis and a 10 min
build):

```
FAIL frame 1 payload: withheld with WITHHELD|LATE, the model reports it with 4 records
...
FAIL scenario normal avg3: 0 of 6 frames reported with records
25 passed, 7 failed
tb-netlist-swapped: caught, exit status 1, 7 failed groups, video differs from the RTL's
```

`compare_lines.py` finds 28 of its 33 lines different from the RTL's.

## Why the sample counts differ

The power-up check samples `irq_n` at every evaluation of the design, and
the testbench evaluates at every time slot of the simulation, so the count
follows the simulator and not the pins. Two debug builds (relinks of the two
testbench builds with a copy of `recording_dut.cpp` that logs the time of
every evaluation up to 7.3 us, kept in the build folder and not made a
target) give 3,146 time slots up to 7.206 us on the RTL and 3,009 on the
netlist. Every slot of the netlist is also one of the RTL's, and the 137
extra slots of the RTL lie between 0.047 and 2.592 us, each 1 ps before a
rising edge of `sensor_pclk` (137 of the 191 edges in that time).

They are the stall poll of the behavioural sensor PLL, a `#(period)` loop
that starts once two edges have been counted and so falls on an edge or
1 ps before one. The RTL run starts `sensor_pll_reset` of the clock monitor
at 0, so the PLL counts edges and polls until the first edge of the control
clock applies the control reset at 2.59 us. The netlist flip-flop of that
signal has `REGSET` = `SET`, starts at 1 and holds the PLL model in reset,
so it does not poll before that reset. The pin levels are the same, and
`irq_n` is high throughout in both.

## Not checked

Only `normal3` and `deadline` ran on the netlist. The models of the vendor
cells are as described in the earlier sections and were not changed. The
state-machine check reads the `fsm` pass only. It does not look at other
passes that could use an undefined power-up value, and it trusts Yosys's
guess of a synchronous reset. The out-of-context timing was not run, because
neither the RTL nor the netlist changed.

## Netlist of 977b090

`make tb-netlist` on the netlist of 977b090 (compact scheduler, smaller late
lane) on 2026-12-22:

    tb-netlist: normal3 matches the RTL: 35 pass and fail lines, 6 frames of video
    tb-netlist: deadline matches the RTL: 79 pass and fail lines, 17 frames of video

Both runs gave 34 and 78 passed, 0 failed on the RTL and on the netlist.

## Netlist of ae6435e

`make tb-netlist` on the netlist of ae6435e (the segment scheduler's visit in
three cycles, RTL of d24e479) on 2026-12-22. The Verilator build of the
netlist took 6 minutes.

    compare_lines: 35 netlist lines, 35 RTL lines, 0 lines differ
    compare_lines: 79 netlist lines, 79 RTL lines, 0 lines differ

Both runs gave 34 and 78 passed, 0 failed on the RTL and on the netlist. The
deadline sweep crosses at `GAP` 8 with line blanking 89 to 90 on both.

## Netlist of 6d1414d

`make tb-netlist` ran again on the netlist of 6d1414d (grouping with record
words, the frame controller's registered done flags and the late tables'
grant without the reset) on 2026-12-23. `normal3` gave 34 passed, 0 failed
and matched the RTL in 35 pass and fail lines and 6 frames of video.
`deadline` gave 78 passed, 0 failed and matched in 79 lines and 17 frames.

## Netlist of 8c97282

`make tb-netlist` ran on the netlist of 8c97282 (four late lanes on one bus,
strip ports split by tile column parity, registered detection handshake) on
2026-12-23, in a copy of the tree. The first run stopped without a result
while the machine's disk was full, and the second ran to the end:

    compare_lines: 35 netlist lines, 35 RTL lines, 0 lines differ
    tb-netlist: normal3 matches the RTL: 35 pass and fail lines, 6 frames of video
    compare_lines: 79 netlist lines, 79 RTL lines, 0 lines differ
    tb-netlist: deadline matches the RTL: 79 pass and fail lines, 17 frames of video

## Netlist of b060a8b

`make tb-netlist` ran on the netlist of b060a8b (the portrait-scale, frame
filter, read buffer, lock time-out and load-request corrections, and the
capture clock delayed by `CLKOS_CPHASE` 9) on 2026-12-24. The project's
`EHXPLLL` model now delays `CLKOS` by its phase setting, 3.37 ns here, and
stops on a phase it does not model. The netlist build took 5 min 28 s.

    compare_lines: 35 netlist lines, 35 RTL lines, 0 lines differ
    tb-netlist: normal3 matches the RTL: 35 pass and fail lines, 6 frames of video
    PASS deadline sweep: crossing at GAP 8 with line blanking 75 to 76, repeats late then in time; 9 late, 8 in time
    compare_lines: 79 netlist lines, 79 RTL lines, 0 lines differ
    tb-netlist: deadline matches the RTL: 79 pass and fail lines, 17 frames of video

Both runs gave 34 and 78 passed, 0 failed on the RTL and on the netlist. The
behavioural PLL of the RTL runs keeps the capture clock at zero phase, so
the comparison shows that the delayed capture clock samples the same data in
the testbench, whose sensor drives on the falling edge of `sensor_pclk`.

## Netlist of 7ea03da

`make tb-netlist` ran on the netlist of 7ea03da (a frame's sizes sent from
the capture to the engine beside its `START` mark, the lane's `entry_ready`
without the reset) on 2026-12-24, in the tree of the place-and-route run,
with three place-and-route seeds and CI beside it:

    compare_lines: 35 netlist lines, 35 RTL lines, 0 lines differ
    tb-netlist: normal3 matches the RTL: 35 pass and fail lines, 6 frames of video

    compare_lines: 79 netlist lines, 79 RTL lines, 0 lines differ
    tb-netlist: deadline matches the RTL: 79 pass and fail lines, 17 frames of video

Both runs gave 34 and 78 passed, 0 failed on the RTL and on the netlist.
