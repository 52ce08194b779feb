# Tests for the crossbar service order and the early drop

Two rules of the specification changed in commit 1f5d088, and the unit tests
still checked the old ones. Each crossbar lane group now serves its first
candidate in a service order and moves the served lane to the end
(Specification, "Strip read crossbar", "Arbitration", rule 4 and the bounds
after it). A lane with a stage count *T* of 8 or less now drops a window in
the cycle it is taken, with no band load (Specification, "Late stages",
"Frame control" of the lane). No RTL was changed here.

## Crossbar

The reference arbiter of `tb/unit/crossbar/crossbar_test.cpp` keeps a
service order for each group instead of a start lane, and the test compares
`*_request_ready` with it in every cycle again. Rules 1 to 3 and the port
owners moved into a class of their own, which a new monitor also uses. The
monitor follows the owners from the crossbar's grants, not from the
reference, and counts the candidate cycles each lane loses since its last
service. The count must stay at or below 3 in group 0 and 2 in group 1 in
every phase. Two phases were added. In the first, each scanner holds one of
its ports for at most 7 cycles in a row and every lane keeps its request
until accepted, which meets the assumptions of the bound in cycles with
*F* = 8. Every wait must then stay within 134 cycles (lanes 0 to 3) or 124
(lanes 4 to 6). The second has the pattern of review case D1, and lane 0
must be served in one of its first 3 free cycles of port 0, within 24
cycles. The stimulus itself is checked too, so a scanner that held a port
for 8 cycles would fail the run. The coverage list now asks for the bound
being reached in both groups, a candidate served ahead of a lower-numbered
one and an idle lane keeping its place, in place of the start wraps.

The crossbar planted faults `group-two-lanes` and `start-stuck` edited
lines that no longer exist, and their `sed` expressions leave the RTL
unchanged. They were replaced by `served-stays` (group 0's order never
changes), `last-candidate` (a group takes the last candidate in its order)
and `order-reset-reversed` (group 1's order resets to descending lane
numbers). A new target `crossbar-planted` runs the crossbar list alone, and
`scanner-planted` depends on it.

## Late lane

The lockstep reference `kb_late_lane_reference.sv` still models the
previous lane, except that a window taken while *T* ≤ 8 is now dropped at
entry and starts no segment. The lockstep run also has to take windows in
such frames to pass (430 in the CI run). The ring testbench now checks in
every cycle of a frame with *T* ≤ 8, from 64 cycles after any abort, that
the lane presents no tile request and that `idle` and `band_loaded` are
high, at most one failure of each a segment. Its previous check that `idle`
is low while windows arrive is skipped in those segments, and its "no
segment" tile check leaves those frames to the new check. `late-planted`
gains a lane with `assign entry_take = entry_fire;`, which keeps such
windows. The ring testbench ends with `$fatal` on a failure, which
`check_run.sh` counts as a failure in either mode, so the rule runs it
directly and requires a non-zero status and a failure count above zero. On
the unchanged lane the same rule reports `FAIL, planted fault not caught
(status 0, '55690 passed, 0 failed')`.

## Results

"Before" is the committed tests on the RTL of 1f5d088, "after" the new
tests on the same RTL, and "previous RTL" the new tests with
`kb_strip_crossbar.sv` or `kb_late_lane.sv` of 47c48e5, from
`git show 47c48e5:<file>` into `build/base/`.

| Check | Before | After | Previous RTL |
|---|---|---|---|
| `crossbar-test`, seed 1 | 3,285,488 passed, 183,351 failed | 5,141,898 passed, 0 failed | 4,662,904 passed, 236,603 failed |
| The same, ports 5 and 6 two-cycle | not reached | 4,780,333 passed, 0 failed | not run |
| Candidate cycles over the bound | no check | 0 | 9,075 |
| Review case D1, lane 0 | no phase | 1,121 served, longest wait 7 cycles | 1 served in 10,000 cycles, 1,248 free cycles passed |
| Longest wait, contended phase (bounds 134 and 124) | no check | 63 and 48 cycles | 82 and 63 cycles |
| Crossbar planted faults | 2 of 11 not planted | 11 of 11 caught | |
| Lockstep, seed 1, 300,000 cycles | 1 passed, 1 failed, 16,395 mismatched cycles | 3 passed, 0 failed | 2 passed, 1 failed, 182,137 mismatched cycles |
| `late-ring`, seed 1, 600 segments | 544,187 passed, 27 failed (`idle`) | 544,254 passed, 0 failed | 617,615 passed, 156 failed |
| `late-planted` | not run | 7 of 7 caught | |
| `late-directed` | | 49, 13 and 365 passed, 0 failed | |

The commands were `make crossbar-test`, `make crossbar-planted`,
`make late-test late-ring late-directed` and `make late-planted`, and for
the other columns the same Verilator commands as the targets, on copies in
`build/before/` and `build/base/`, run as `crossbar_test 1 20000`,
`Vtb_late_lane_lockstep +seed=1 +cycles=300000` and
`Vtb_late_ring +seed=1 +segments=600`. The crossbar test was also run with
seeds 2 to 4 at 400,000 cycles a phase and seed 5 with the two-cycle ports,
as `scanner-full` does. They passed with 102,793,227, 102,870,589,
102,576,606 and 95,659,919 checks and no failure, with waits of at most 74
cycles in group 0 and 57 in group 1 in the contended phase.

On the previous crossbar the D1 phase and the bound in candidate cycles
fail as the review described:

```
phase review case D1: FAILED (25713 failed)
  most candidate cycles passed, bound 3 and 2: 1248 1 2 2 4 4 4 (lanes 0 to 6)
  lane 0: 1 served, longest wait 9989 cycles (bound 23) and 1248 free cycles of port 0 (bound 3)
failed 9075: lane passed in at most 3 (group 0) or 2 (group 1) candidate cycles
failed 1: review case D1: lane 0 served in one of its first 3 free cycles of port 0, within 24 cycles
```

The previous crossbar stays inside the bound in cycles (at most 82 cycles
against 134), so that check was seen to fail only on planted faults.
`served-stays` fails it 18 times (lane 3 waited 571 cycles) and
`last-candidate` 37 times.

On the previous lane the three new ring checks fail once in each of the 52
segments with *T* ≤ 8, and nothing else fails:

```
FAIL tile order: cycle 237259, segment 65: tile (scale 0, row 117, column 12) requested with 7 stages
FAIL idle: cycle 237259, segment 65: idle low with 7 stages, 1 windows taken
FAIL band_loaded: cycle 237259, segment 65: band_loaded low with 7 stages, which holds strip rows
tb_late_ring: 52 failures of check tile order
tb_late_ring: 52 failures of check idle
tb_late_ring: 52 failures of check band_loaded
```

## Not checked

- In the D1 phase the new crossbar always serves lane 0 in its first free
  cycle, so the phase never comes near its bound of 3 free cycles. The
  contended phase reaches 3 and 2 lost candidate cycles but waits of at most
  74 cycles against 134, so neither bound in cycles is approached.
- The bound in cycles is checked only in the contended phase and lane 0 of
  the D1 phase. The random phases break its assumptions (withdrawn
  requests, scanners holding a port longer).
- The lockstep and ring checks of *T* ≤ 8 do not check that `entry_ready`
  stays high in such frames.
- The `late-planted` lockstep row ends on the testbench's time-out
  (`run not finished 100000 cycles after its end`, 0 passed, 1 failed). It
  is counted as caught, as before this change.
- `late-full`, the top-level scenarios and the cycle model were not run
  for this change. `make scanner-planted` caught its 3 scanner rows and took
  the crossbar rows from the `crossbar-planted` run above.
