# Late and frame unit tests at four lanes

Commit 7a4f4ec made the lane count a package parameter (`LATE_LANES` 4,
`LATE_PORT_A_LANES` 2). The top-level testbench passed, but `late-test`,
`late-directed` and `meta-test` failed, because their benches still placed
four lanes on port A and three on port B. No RTL was changed. Every bench
now takes a lane's port, position and turn count from the two parameters.

## Causes

- `tb_late_lane.sv` and `kb_late_lane_reference.sv` counted the turn of
  lane 1 from 0 to 3 while the tables count 0 to 1, so the bench saw every
  replay off its turn (`FAIL: 10911 replays issued off turn`).
- `tb_late_tables.sv` kept `PORT_A_LANES = 4`, which left port B without a
  lane. It gave 47,757 failures, and the 20 it printed were all turn
  compares.
- `tb_late_lane_lockstep.sv` and `tb_late_ring.sv` ran lane 5, which no
  longer exists. In the ring bench the port group came out as zero, so the
  turn stayed at 0 and the lane never held it. Both now run the last lane
  (lane 3, position 1 on port B). The lockstep run failed its set-up check
  (0 windows in frames with 8 stages or less).
- `tb_late_directed.sv` padded four port A lanes up to `LATE_LANES` with
  casts of zero width, which Verilator refused (3 errors).
- `frame_tb.cpp` wrote seven late counters into a port of four and expected
  the sum of seven (`FAIL late evaluation sum`).

## Changes beyond the grouping

`segment_starts` made the four lanes of port A read the stage 8 RAM in one
cycle, so that three lost. With two lanes a port only one lane of a port can
lose, so the test now starts every lane at once and requires one loser on
each port. The other directed tests keep their lanes (0 and 1 on port A, and
lane 0).

With the turn fixed, the ring bench's 80-segment planted run drew no frame
with 8 stages or less. The drop cascade fell on a frame that a restart after
an abort had started, and the kept-windows fault passed (181,419 passed, 0
failed). The drop cascade is now drawn at the next new cascade in that case,
and a run without a drop segment fails. With `+segments=10` it fails with
`no segment with the stage count 8 or less`.

The frame bench takes the number of counters from the width of
`late_count`. It builds and passes with `-GLATE_UNITS` 1, 2 and 7, and it
fails `late evaluation sum` on a copy of `kb_engine_frame.sv` whose sum
leaves out the last counter.

## Results

| Run | Before | After |
|---|---|---|
| `late-test`, lane | 1,531 passed, 1 failed | 1,461 passed, 0 failed |
| `late-test`, lockstep | 3 passed, 1 failed | 4 passed, 0 failed |
| `late-test`, tables | 238,743 passed, 47,757 failed | 292,197 passed, 0 failed |
| `late-ring` | not run (port group of 0) | 1,415,514 passed, 0 failed |
| `late-directed` | does not compile | 88, 14 and 1,826 passed, 0 failed |
| `meta-test`, frame | 33 passed, 1 failed | 34 passed, 0 failed |

```
late-planted: planted fault caught (153895 passed, 18 failed)
tb_late_ring: 6 failures of check tile order
tb_late_ring: 6 failures of check idle
tb_late_ring: 6 failures of check band_loaded
late-directed-planted: lost_read       check_run: planted fault caught (27 passed, 8 failed)
late-directed-planted: rejection       check_run: planted fault caught (10 passed, 3 failed)
late-directed-planted: segment_starts  check_run: planted fault caught (1314 passed, 512 failed)
```

Every other fault of `late-planted` was caught as well. `make test
CI_JOBS=4` ended with `56 passed, 1 failed`, the failure being
`crossbar-test`, whose bench still assumes seven lanes.

## Not done

The crossbar test and its part of the verification document were left as
they are, and so were the places in `rates.rst` and `late.rst` that still
give seven lanes. The lockstep bench draws a frame with 8 stages or less with a
chance of one in ten at each of about nine frame starts a run, so another
seed can miss its set-up check. Seed 1 takes 453 such windows. The
out-of-context timing harnesses build at four lanes under `verilator
--lint-only`, and `late-ooc` was not run.
