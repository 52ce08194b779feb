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
