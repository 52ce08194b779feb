# FV_FILTER inside a frame and the sensor PLL lock time-out

Two unit tests were added from the interface's register rules and from the
specification's sections on the sensor input and on sensor clock loss and
resume. Both fail on the RTL of f71be63, which is unchanged on this branch.
No RTL was changed.

## Front end bench

`front_tb` now drives `capture_config.fv_filter` from a table of writes, each
tied to the sample that is driven when the value changes. Its reference
takes *F* at each accepted start for that frame's end, and compares the low
run between frames with the value in effect at each sample. Two scenarios
were added to `FRONT_SCENARIOS`. Both use *W* 64, *H* 48, *G* 8 and a line
period of 164 clocks (100 clocks of line blanking).

| Scenario | Stimulus | Required |
|---|---|---|
| `filter_raised` | *F* 40, written to 400 in line 10. `sensor_fv` stays high for 16 line periods after line 48, then low for 200 samples before frame 1 | Frame 0 ends at its 40th low sample, frame 1 is accepted and passed through, and frame 1 ends with *F* 400 |
| `filter_lowered` | *F* 400, written to 40 in line 10. `sensor_fv` is low for 200 samples with `sensor_lv` low after line 31, then lines 32 to 48 follow | The pulse is ignored and one frame of 48 lines is passed through |

Two checks were widened to judge these frames. The embedded lines are placed
on the grid period that the specification gives, round(*T* / (*L* − 1)),
instead of the bench's line period, because the 210-clock hole in
`filter_lowered` moves it to 168. The two are equal for every frame of the
other scenarios. Each capture report must now come 1 to 8 samples after
its frame's end sample, at the same distance for every frame of a run
(4 in every run so far).

On the current RTL both scenarios fail and the other eight pass:

```
front-filter_raised: running
FAIL 303336030: luma stream: 3074 of 6148 expected items and 3074 of 3074 items compared
FAIL 303336030: capture report 0: 96 lines, period 164, malformed 1
FAIL 303336030: capture report 0: 8446 samples after the end of frame 0, expected 1 to 8
FAIL 303336030: 1 output frames, expected 2
45827 passed, 7 failed
front-filter_lowered: running
front_tb: output frame 0, frame number 0, 31 lines on the port
FAIL 77659488: frame 0: 27 video lines, expected 48
front_tb: capture report -3354 samples after the frame end
24989 passed, 450 failed
front-unit: FAIL: filter_raised filter_lowered
```

`kb_sensor_rx` compares the low run with the live `capture_config.fv_filter`
for a frame's end as well. In `filter_raised` frame 0 therefore waits for
400 low samples, frame 1's lines are counted as lines 49 to 96 of frame 0,
and frame 0 ends malformed after frame 1. In `filter_lowered` the frame ends
at the 40th sample of the pulse and lines 32 to 48 are taken as a new frame.
Most of the 450 failures of `filter_lowered` are embedded-byte checks of
that wrongly framed output, and the bench prints only the first 30.

## Control bench

`tb_control` now runs the loss sequence twice more, with the sensor PLL's
lock forced at the control domain's input. With `withheld` the lock stays
low. With `flapping` it drops for 4 of every 52 control cycles, so it is
never held for 64. In both, the lock reads low while the PLL is in reset.
After two time-outs the force is released, the behavioural PLL's own lock
(256 input clocks) is seen, and the domains must leave reset 64 to 114
control cycles later. `withheld` then watches for 20 ms more and requires no
PLL reset and no domain reset. The checks are listed below.

| Check | Expected |
|---|---|
| Control clock period | 20 ns ± 0.1% |
| PLL released to PLL reset, each time-out | 1,000,000 control cycles (20 ms) ± 1,000 |
| PLL reset to release, each restart | 500 to 504 control cycles |
| PLL resets in two time-outs | 2 |
| `STATUS` 1 ms after the first release | `SENSOR_CLOCK_ACTIVE`, `CAPTURE_IN_RESET` and `OUTPUT_IN_RESET` set |
| Capture and output during the wait | In reset in every control cycle |
| Held lock to release of both domains | 64 to 114 control cycles, no further PLL reset |

The bench no longer overrides `LOCK_TIMEOUT` (it was 20,000 cycles), so the
design's own figure is measured against the 20 ms of the specification. The
restart stays at 500 control cycles, as the specification describes for
this bench. The time-out is taken from the PLL's release, which is where
`kb_clock_monitor` starts its wait.

On the current RTL, each case fails on the reset count:

```
control: sensor PLL lock withheld
control: withheld, waiting for two lock time-outs
control: withheld, 0 PLL resets in 41.1 ms after the clock returned
FAIL withheld: PLL resets after two time-outs: got 0, expected 2 to 2 at 41399540000
control: withheld, capture and output released 1.38 us after the lock
control: sensor PLL lock flapping
control: flapping, 0 PLL resets in 41.1 ms after the clock returned
FAIL flapping: PLL resets after two time-outs: got 0, expected 2 to 2 at 102512620000
221 passed, 2 failed
```

The monitor's wait-for-lock state uses one timer both for the time-out and
for the 64 cycles of held lock, and clears it whenever the lock is low. With
no lock, or with a lock that drops within every 64 cycles, the timer never
reaches the time-out, and the monitor waits with capture and output in reset
for as long as the clock runs.

## Against a corrected receiver and monitor

To make sure that the new checks accept a design that follows the rules, both
benches were also built from a scratch copy of the RTL outside the tree. In
that copy `kb_sensor_rx` took *F* at the frame start for the end, and
`kb_clock_monitor` counted held lock with a second counter. Neither change
is committed.

| Run | Current RTL | Scratch copy |
|---|---|---|
| `front_tb +scenario=filter_raised` | 7 failed | 46,398 passed, 0 failed |
| `front_tb +scenario=filter_lowered` | 450 failed | 25,461 passed, 0 failed |
| Other 8 front scenarios | pass | pass |
| Every front scenario at the settings of `front-full-unit` (seeds 2 to 4) | not run | pass |
| `tb_control` | 2 failed | 231 passed, 0 failed |

In the scratch copy each time-out came after exactly 1,000,000 control
cycles, and the domains left reset 1.37 µs (withheld) and 1.38 µs (flapping)
after the lock.

## Run times

| Target | Before | After |
|---|---|---|
| `front-unit`, both new scenarios | not present | 0.08 s and 0.04 s of simulation |
| `front-unit`, build and ten scenarios | | 15.2 s |
| `control-unit`, simulation | 0.22 s (335 µs simulated) | 35.7 s (103 ms simulated) |
| `control-unit`, build and run | 21.5 s | 59.3 s |

The control time is almost all the four 20 ms waits and the 20 ms watch
after the lock, at about 2.9 ms of simulated time per second.

## Not checked

`make test` was not run. Until the RTL is corrected, `front-unit` and
`control-unit` fail on this branch, and so will the planted-fault check,
because `tools/plant_faults.py` reports a row as a broken check when its
check fails on the unmodified tree (F003, F008 and F010 use these two
targets). The specification does not say whether the 20 ms is counted from
the PLL's release or from the clock's return. With the bench's restart of
500 cycles the two differ by 0.05%, inside the accepted 0.1%.

## On the corrected RTL

The receiver now holds the frame's `FV_FILTER` with *W* and *H* and judges
the frame's end with it (9fb87fb), and the clock monitor counts the lock
time-out apart from the stable-lock count (0ec8331). On 805433d, which
merges these tests onto that RTL:

| Target | Result |
|---|---|
| `make front-unit` | every scenario passes, `filter_raised` 46,398 and `filter_lowered` 25,461 checks, 0 failed |
| `make control-unit` | 231 passed, 0 failed |
| `.ci/run` on a fresh clone of 668a26d | 63 passed, 0 failed, in 330 s |
