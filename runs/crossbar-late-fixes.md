# Crossbar service order and dropped late windows

## Crossbar

Review case D1 showed that a lane could wait without bound for its port. Each
lane group searched from a start lane, and the start moved to the lane after
the accepted one, so it passed a lane whose port was held by a scanner in
every cycle in which that lane was not a candidate. With scanner A on port 0
in 7 of 8 cycles and lanes 2 and 3 loading from port 2, the start stood on
lane 3 in every free cycle of port 0 and lane 0 was never served.

Each group now keeps its lanes in a service order and accepts the candidate
that comes first in it. The accepted lane goes to the end, and the others
keep their places. The order is one flip-flop a pair of lanes (six for group
0, three for group 1), set to ascending lane number by reset. A waiting lane
is passed only by lanes that then go behind it, so it loses at most 3 of its
candidate cycles in group 0 and 2 in group 1. The specification's
"Arbitration" subsection of the crossbar states the rule, this bound, and a
bound in cycles of 16 *F* + 6 (group 0) and 15 *F* + 4 (group 1) for scanners
that leave a port free once in every *F* cycles. Ports, latency and the
ownership rule are unchanged.

The fix that the review proposed, a start that does not move past a lane
that requested and was not accepted, was not built, because it can hold
lanes off for as long as other lanes keep loading. This case was worked out
by hand and not simulated. In group 0, lane 0 waits for port 1, which group 1 owns and wants, lane 1 loads
from a free port and lane 2 waits for port 4, which group 0 owns and group
1's lane 4 wants. In group 1, lane 4 waits, lane 5 loads from a free port
and lane 6 waits for port 1. Both starts stay on their waiting lanes 0 and
4, lanes 1 and 5 are served in every cycle, and lanes 2 and 6 never are, so
neither port changes owner and no waiting lane is served until lane 1 or 5
stops.

The arbitration is no longer the crossbar's slowest path. The start update
ran through the group search and the start number into `bus_0_start` in
10 LUT levels. The order update is one LUT after the grant, and the slowest
crossbar path now ends at the registered lane number (`held_lane`) in 8 LUT
levels:

```
before  Sink crossbar.bus_0_start_TRELLIS_FF_Q_2.DI    2.54 ns logic, 7.38 ns routing
        Max frequency for clock 'clk': 100.86 MHz (PASS at 100.00 MHz)
after   Sink crossbar.held_lane_TRELLIS_FF_Q.LSR       2.48 ns logic, 6.54 ns routing
        Max frequency for clock 'clk': 110.88 MHz (PASS at 100.00 MHz)
```

With both scanners the slowest path was in scanner B's fetch (91.52 MHz) and
is now from a lane request through the crossbar's grant to `held_lane`
(92.65 MHz, 10.79 ns, 2.69 ns logic). It still misses 100 MHz.

## Late lane

With a stage count *T* of 8 or less, a lane started a segment for a window it
was given, loaded its band and only then dropped it. It now takes the window
and drops it in the same cycle. A flag set at `frame_start` from the stage
count keeps such windows from starting a segment or entering the queue, so
the lane requests no tile, and `idle` and `band_loaded` stay as with no
segment. The drop path after the band load, and the stored stage count that
fed it, are gone. `entry_ready` is unchanged. The lane's "Frame control"
subsection states the behaviour. The scanners send no survivors when
*T* ≤ 8, so this matters only for a window that reaches a lane anyway.

## Figures

| Figure | Before (47c48e5) | After | Command |
|---|---|---|---|
| Crossbar `LUT4` (LUT sites) | 4,219 | 4,224 | A |
| Crossbar `PFUMX`, `L6MUX21`, FF | 1,816, 908, 1,351 | 1,816, 908, 1,354 | A |
| Crossbar Fmax, `make scanner-ooc` | 100.86 MHz | 110.88 MHz | B |
| Crossbar Fmax, reference placement | 107.78 MHz | 113.33 MHz | C |
| Crossbar and both scanners, `LUT4` and Fmax, `make scanner-ooc` | 14,684, 91.52 MHz | 14,714, 92.65 MHz | B |
| Lane `LUT4`, `CCU2C`, `TRELLIS_DPR16X4`, FF | 2,817, 291, 149, 1,413 | 2,822, 291, 149, 1,406 | A |
| Lane LUT sites | 4,293 | 4,298 | A |
| Lane Fmax, `make late-ooc` lane part | 93.01 MHz | 98.77 MHz | D |

- A: `yosys -q -p "read_slang --top <module> rtl/pkg/kb_pkg.sv <rtl files>; synth_ecp5 -nowidelut -top <module>; tee -o <file> stat"`,
  with `rtl/engine/kb_scanner_select.sv rtl/engine/kb_strip_crossbar.sv` for
  `kb_strip_crossbar` and `rtl/engine/kb_late_band.sv rtl/engine/kb_late_lane.sv`
  for `kb_late_lane`. A LUT site counts a `CCU2C` as two and a
  `TRELLIS_DPR16X4` as six. The crossbar has neither.
- B: `make scanner-ooc` (`-nowidelut`, static placer, one thread, 100 MHz),
  crossbar and readers parts.
- C: `nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --json netlist.json --freq 100 --seed 1 --threads 1`
  on the crossbar netlist of B.
- D: `make build/late/ooc/lane_pnr.log` (`-nowidelut`, static placer).

The before figures are the same commands on a copy of the files of 47c48e5.
Both lane placements fail in the band's block read (`held_y` or
`segment_y` into `odd_pixels`, 10 LUT levels), which the change does not
touch, so the lane's Fmax difference is placement spread. Yosys is 0.69 and
nextpnr-ecp5 0.11.1.

## Checks

| Check | Result |
|---|---|
| `make scanner-lint late-lint` | pass |
| `make crossbar-test`, as committed | fails: 3,285,488 passed, 183,351 failed (seed 1), and 3,051,036 passed, 174,396 failed with two-cycle ports (run by hand, since make stops after the first) |
| Copy of the crossbar test with this rule in its reference, a count of lost candidate cycles, review case D1 and a phase of held requests on contended ports | 7,964,224 passed, 0 failed (seed 1, 20,000 cycles a phase). Seeds 2 to 4 at 100,000 cycles and seed 5 with two-cycle ports also pass |
| The same copy on the previous crossbar | 381,777 failed, among them 23,853 lost candidate cycles over the bound and D1 (lane 0 served 0 times in 10,000 cycles) |
| `make late-test` | lane (623 and 117 checks) and band (198) pass. The lockstep run fails (1 passed, 1 failed, 16,395 mismatched cycles of 300,196), from the first frame with *T* = 8. Make stops there, so the tables and scheduler runs were started by hand with the target's commands and pass (503,732 and 228,235 checks) |
| Lockstep copy whose previous lane gets no windows while *T* ≤ 8 | 3,000,958 cycles, 0 mismatches, 6 such frames and 2,577 dropped windows (seed 1). On the previous lane 558,368 mismatches |
| `make late-ring` | fails: 544,187 passed, 27 failed, all in the check `idle`, which expects `idle` low while a dropped segment arrives |
| Copy of the ring test that skips that check in dropped segments and asks for no tile request, `idle` and `band_loaded` high in them | 544,214 passed, 0 failed, 8,112 cycles of dropped segments checked. On the previous lane 52 failures each of tile order, `idle` and `band_loaded` |
| `make late-directed` | pass (49, 13 and 365 checks) |
| `make tb-normal3 tb-deadline tb-limit` | pass (31, 67 and 48 checks) |
| `make tb-deadline` on a copy of 47c48e5 | pass (67 checks), with the same sweep as after the change |

The copies were built under the build folder and are not committed. In the
crossbar copy, the longest waits in the contended phase (every lane holding a
request, scanners leaving each port free once in 8 cycles) were 63 cycles in
group 0 and 47 in group 1, against the bounds of 134 and 124, and 3 and 2
lost candidate cycles were reached. Lane 0 of review case D1 waited at most 7
cycles.

The deadline sweep crosses at the same place before and after the change:

```
PASS deadline sweep: crossing at GAP 18 with line blanking 64 to 65, repeats in time then in time; 5 late, 10 in time
```

## Not checked

- The committed crossbar test still has the previous start rule in its
  reference arbiter and no maximum-wait check, and the committed lockstep and
  ring tests expect the previous drop. They fail until they are brought to
  the new specification.
- The planted faults `group-two-lanes` and `start-stuck` of
  `tb/unit/crossbar/planted.txt` edit lines that no longer exist. Their `sed`
  expressions leave the crossbar unchanged, so `make scanner-planted` will
  report them as not planted. The other eight crossbar rows and every `sed`
  edit of `kb_late_lane.sv` in `mk/late.mk` and `mk/scaler.mk` still change
  the file.
- The cycle model's bus arbitration keeps the previous start rule. Its
  results were not rerun.
- The whole-design synthesis, `make scanner-planted`, `late-planted`,
  `strip-directed` and the full-length runs were not run.
