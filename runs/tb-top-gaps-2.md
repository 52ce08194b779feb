# Top-level testbench: OVERRUN everywhere, sensor_reset_n, luma in every scenario, 256 groups at the deadline

The top-level testbench left four gaps (README known issues 7 and 11).
`EVENTS.OVERRUN` was tracked only in `overrun`, `sensor_reset_n` was never
judged, most scenarios repeated the same luma statistics in every frame, and
no scenario put 256 detections in 256 groups at the end of a frame. All four
are closed in `tb/top` and `mk/tb.mk`, from the interface description and the
control, metadata and verification chapters of the specification. The RTL, at
commit 8e6ae0e, was not changed. The new scenario `tail256` finds that the
design withholds such a frame.

## OVERRUN in every scenario

The control section raises `EVENTS.OVERRUN` from the engine's frame report
when the report's flag `OVERRUN` is set, and the output sends the engine's
flags in the header unless the handoff is late. A header that carries
`OVERRUN` must therefore be matched by the bit, between 0.5 µs before the
accepted frame end and 1.5 µs after line *H* + *G* + 1 starts, and a header
without it means that the report had none. Only three kinds of frame leave
the bit open: a frame whose header carries `LATE`, one whose output is cut,
and one that gets no output frame. For these the bit is unknown from the
frame's accepted end (the engine reports an overrun frame when it takes the
`END` or `ABORT` mark) to 10 µs after the next accepted frame start (the
engine reports any frame at the latest when it takes the next `START` mark),
and the next `EVENTS` read settles it. `overrun` keeps its tighter window of
2 µs after the frame end for the frames that it makes overrun.

Nothing in the interface ties `OVERRUN` to a different interrupt rule from
the other bits, and the checker now leaves the bit open wherever a header
cannot show it instead of giving up on it, so every scenario enables it. The default `IRQ_ENABLE` is 0xFF, and
`malformed`, `deadline` and `limit` add `OVERRUN` to their own bits. Their
counting checks still hold, because none of their frames overruns. `deadline`
reads `EVENTS` at line 4 of every frame, after the window of the late header
before it, because with `LATE` and `OVERRUN` enabled and `HEADER_SENT` not,
nothing else read the register between late frames. A first version without
that read, and with the window opening at the frame's start, judged `irq_n`
over 47.1% of `deadline`. The final one judges it over 95.4%.

## sensor_reset_n

The interface drives `sensor_reset_n` from `CONTROL.SENSOR_RESET`, and the
control section has the pin high during the control reset. Two checks were
added to every scenario. `sensor_reset_n from power-up to the first ID read`
samples the pin at every evaluation, as the `irq_n` check does.
`sensor_reset_n against CONTROL.SENSOR_RESET` judges it over the whole run
from every `CONTROL` word written, with 1 µs after each word and after the
oscillator stop left unjudged. `control_reset` now sets `SENSOR_RESET` 2 µs
before it stops the oscillator, so that the pin is low when the control reset
comes and must rise within 1 µs of the stop, and it checks `BLACK_LEVEL` and
`GAIN` at their reset values afterwards.

```
PASS sensor_reset_n from power-up to the first ID read: high at all 3147 samples from 0.001 to 7.206 us
PASS pins before the control reset
PASS sensor_reset_n against CONTROL.SENSOR_RESET: judged over 100.0% of 10.162 ms, 0.187 ms of it with SENSOR_RESET set
```

## Luma from frame to frame

The reset scenarios, `glitch`, `feature`, `fv_lead`, `load`, `clock_stop` and
`control_reset` now write the next frame's `BLACK_LEVEL` and `GAIN` a quarter
of the way into every accepted frame (12 *k* and 272 or 240, *k* from 1 to 6
and round again), so every frame has its own statistics. The write is made
from the pin watcher, so it needs no change to the scenarios' own sequence,
and its configuration is recorded at the sensor clock where the word has been
written, three quarters of a frame before the next start can take it. The
writer pauses while the capture reference is in reset and across the control
reset, whose registers return to `BLACK_LEVEL` 0 and `GAIN` 256.

| Scenario | `LUMA_SUM` of the frames whose registers are read |
|---|---|
| `fv_lead` | 2,212,140, 2,281,241, 1,954,075 |
| `reset_capture` | 2,212,140, 2,281,241, 2,149,769, 1,838,776, 2,016,288, 2,281,241, 1,954,075 |
| `control_reset` | 2,212,140, 2,281,241, then after the reset 2,212,140 (reset values), 1,838,776, 2,016,288 |

No scenario of the list had to be left out. `normal5` (frames two apart
share their statistics), `limit` (its own scenes) and `tail256` (a repeated
scene whose isolation threshold the model computes for fixed luma) keep
their settings, and `normal3`, `malformed`, `deadline` and `overrun` already
changed theirs.

## 256 detections in 256 groups at the deadline

`tail256` (outside CI, `make tb-tail256`) runs a 1280 x 720 frame at the
requirements' timing (1650 x 750 clocks, `FV_FILTER` 1650, `GAP` 20). The
frame is a flat field at raw 400, the frame generator's flat level, with 256
copies of the 24 x 24 centre windows of four scale-0 targets that the
generator drew in `row_256x144` and `uniform_192x108`, 40 to a row at a pitch
of 32 pixels, the bottom row on the frame's last window row (line 697). The
cascade is the generated `full` (256 stages, tuned to 5 evaluations a
window), with its last threshold raised from 19,970 to 26,961, one above the
best score of any window other than the placed ones, so the placed windows
are the only detections and each runs every stage. The scenario computes the
threshold with the model and stops unless the model then gives 256 raw
detections in 256 records. The frame averages 2.66 evaluations a window
(3,159,596 early and 1,326,639 late), so the requirements promise it.

The inputs are the committed generator outputs `row_256x144.pgm`,
`uniform_192x108.pgm` (with their target lists) and `full.cascade`, made by
`gen_frames --small` and `gen_cascade --stages 256 --seed 9 --average 5.0`
with the training set of `mk/model.mk`. The scene is composed and the
threshold set when the scenario starts, so no new file was committed: the
composed frame would be 1.8 MB of PGM that the generators cannot make
themselves.

The design withholds the frame. With the rows 32 lines apart both frames are
withheld with `OVERRUN`, and so they are with the rows 48 and 64 lines apart.
With the rows 96 lines apart (the detections from line 121 on) the strips
keep up, but the records miss line *H* + *G* + 1 and the frame is withheld
with `LATE`.

```
scenario: rows of detections 32 lines apart
PASS tail256 records before the next frame: video_fv fell 133.1 us before the next frame's first active line
FAIL tail256 frames at GAP 20: frame 1 flags WITHHELD|OVERRUN with 0 records, expected none and 256 exactly (and 1 more)
scenario: rows of detections 96 lines apart
tail256: GAP 20: WITHHELD|LATE
FAIL tail256 rows spread until the frame is reported: rows 96 lines apart, the first without OVERRUN, give WITHHELD|LATE at GAP 20
tail256: GAP 63: none
tail256: GAP 41: none
tail256: GAP 30: none
tail256: GAP 25: none
tail256: GAP 22: WITHHELD|LATE
tail256: GAP 23: WITHHELD|LATE
tail256: GAP 24: none
PASS tail256 GAP search: late at GAP 23, in time at GAP 24: at GAP 20 the records were ready 5000 to 6667 engine cycles after the first cycle of line H+G+1
50 passed, 4 failed
```

| Rows apart | Detections from line | Evaluations a window (early + late) | Outcome at `GAP` 20 |
|---|---|---|---|
| 32 | 505 | 2.66 (3,159,596 + 1,326,639) | `WITHHELD`, `OVERRUN` (three frames) |
| 48 | 409 | 2.92 | `WITHHELD`, `OVERRUN` |
| 64 | 313 | 2.99 | `WITHHELD`, `OVERRUN` |
| 96 | 121 | 3.01 (3,488,847 + 1,600,582) | `WITHHELD`, `LATE` |

So the tail did not come near the deadline from the safe side. With the rows
96 lines apart the records were ready 5,000 to 6,667 engine cycles after the
first cycle of line *H* + *G* + 1 at `GAP` 20, that is about 38,300 to 40,000
cycles after the end of line 720 against the tail budget of 33,333. The same
frame is reported whole from `GAP` 24 up, and with 30 lines of vertical
blanking `GAP` 24 still lets the records leave two lines before the next
frame's first active line. At `GAP` 20 they leave 133.1 µs (six lines) ahead
of it. How the extra 5,000 to 6,667 cycles divide between the late lanes and
the grouping cannot be seen from the pins. In the model, 57,366 late
evaluations of this frame belong to window rows that are complete only with
line 720 (about 8,200 cycles for seven lanes at one evaluation a cycle), and
the grouping then needs the passes of the last row's 40 detections (up to
140 cycles each) and up to 6,919 cycles after `group_finish`. The frames with
the rows 32 to 64 lines apart overrun the strips although they average 2.7
to 3.0 evaluations a window, like the late work concentrated at the bottom
of the frame in known issue 5.

`make tb-tail256` simulated 261.9 ms (13 frames and the load of 256 stages,
42.4 ms of SPI traffic) in 1,259 s on one core of a shared machine. It
exits with a failure and is listed as failing.

## Each new check on a bad input

Two scratch copies of `rtl/` were made under `build/tb` and verilated with
the testbench (not committed). The first changes `kb_registers` three ways:
`EVENTS.OVERRUN` is raised for every frame report without the flag and for
none with it, `sensor_reset_n` has a synchronous reset only, and the luma
registers lag by one change of the report's value. That lag reads 0 whenever
consecutive frames have equal statistics, so the luma comparison was made
again with a second copy, whose `kb_control` shows the report before the
latest on each report's update and clears both with the crossing's reset.
The counts of the first copy's runs include all three faults.

| Bad input | Check | Result |
|---|---|---|
| First copy, `OVERRUN` inverted | `OVERRUN` from the headers | `normal3` 24 passed, 10 failed: `EVENTS reads against the expected events: at 6790.203 us EVENTS bit 6 reads 1, expected 0`, `irq_n low from 6789.342 to 6790.203 us with no enabled event`. `overrun` 20 passed, 10 failed: `irq_n did not fall within 2 us of the end of frame 2` |
| First copy, `sensor_reset_n` with a synchronous reset | `sensor_reset_n` checks | every scenario: `sensor_reset_n low at 838 of 3147 samples, from 0.001 to 2.580 us`. `control_reset`: `sensor_reset_n low from 7499.376 to 7505.980 us, expected high after control reset` |
| Second copy, luma registers one report behind | registers in the listed scenarios | see the table below |
| Stand-in design, new planted faults 10 and 11, and 9 in `fv_lead` | all three | caught in `tb-selftest` |
| `tb_top --scenario tail256 --skew tail` (21 lines of vertical blanking) | records before the next frame | 12 passed, 3 failed: `tail256 records before the next frame: video_fv of frame 1 fell 66.9 us after the next frame's first active line`, and the second frame, whose start the output refused, `never reached the output` |

Both copies were also built with the testbench of 8e6ae0e. On the first it
caught the `OVERRUN` fault only in `overrun`, the one scenario where it
tracked the bit, missed the `sensor_reset_n` fault everywhere, and otherwise
failed on the luma registers. On the second it failed only on the first
frame after power-up or after a reset, whose registers read 0.

| Scenario, luma fault | Testbench of 8e6ae0e, passed / failed | New testbench, passed / failed |
|---|---|---|
| `reset_capture` | 40 / 1 | 36 / 7 |
| `reset_engine` | 36 / 3 | 35 / 6 |
| `reset_output` | 42 / 1 | 37 / 8 |
| `glitch` | 45 / 1 | 40 / 8 |
| `feature` | 24 / 1 | 23 / 4 |
| `fv_lead` | 19 / 1 | 19 / 3 |
| `load` | 40 / 1 | 35 / 8 |
| `clock_stop` | 29 / 1 | 27 / 5 |
| `control_reset` | 31 / 2 | 30 / 5 |

```
tb-selftest: fault 9 caught: FAIL frame 2 registers: LUMA_SUM 2212140, frame 2 gives 2281241 (and 1 more)
tb-selftest: fault 10 caught: FAIL sensor_reset_n from power-up to the first ID read: sensor_reset_n low at 317 of 646 samples, from 0.001 to 1.280 us (CONTROL.SENSOR_RESET is 0)
tb-selftest: fault 11 caught: FAIL EVENTS reads against the expected events: at 6273.337 us EVENTS bit 6 reads 1, expected 0 after control reset
```

## Runs

Before: the testbench of 8e6ae0e, verilated into `build/tb/before` against
the same RTL and run with `tb_top --scenario NAME --cases tests/cases`, three
at a time. After: `make tb-build`, then `make -k -j3 tb-selftest tb-normal3
... tb-control_reset` for the fifteen scenarios of `TB_SCENARIOS`, on three
cores while `tail256` ran on a fourth. The after run was repeated once the
testbench was final. The project has no `make tb` target.

| Scenario | Before, passed / failed | After, passed / failed | `irq_n` judged, before / after | After, wall time |
|---|---|---|---|---|
| `normal3` | 32 / 0 | 34 / 0 | 99.7% / 99.7% | 39 s |
| `normal5` | 32 / 0 | 34 / 0 | 99.9% / 99.9% | 77 s |
| `malformed` | 51 / 0 | 53 / 0 | 99.7% / 99.7% | 42 s |
| `reset_capture` | 41 / 0 | 43 / 0 | 91.1% / 91.1% | 46 s |
| `reset_engine` | 39 / 0 | 41 / 0 | 99.7% / 89.2% | 44 s |
| `reset_output` | 43 / 0 | 45 / 0 | 83.2% / 83.2% | 56 s |
| `deadline` | 76 / 0 | 78 / 0 | 99.9% / 95.4% | 127 s |
| `glitch` | 46 / 0 | 48 / 0 | 99.6% / 95.2% | 55 s |
| `feature` | 25 / 0 | 27 / 0 | 99.7% / 99.7% | 43 s |
| `limit` | 49 / 0 | 51 / 0 | 99.9% / 99.9% | 56 s |
| `overrun` | 28 / 0 | 30 / 0 | 99.8% / 99.8% | 41 s |
| `fv_lead` | 20 / 0 | 22 / 0 | 99.8% / 99.8% | 36 s |
| `load` | 41 / 0 | 43 / 0 | 99.7% / 99.7% | 50 s |
| `clock_stop` | 30 / 0 | 32 / 0 | 77.7% / 77.7% | 55 s |
| `control_reset` | 33 / 0 | 35 / 0 | 98.1% / 98.1% | 56 s |
| `tail256` (outside CI) | none | 50 / 4 | none / 48.2% | 1,259 s |

Every scenario gains the two `sensor_reset_n` checks. `irq_n` is judged over
less of `reset_engine`, `deadline` and `glitch`, because their late headers
now leave `OVERRUN` unknown until the next frame starts. `tb-selftest`
passed with all eleven planted faults caught (twelve runs). The fifteen
scenarios took 14.2 minutes of core time and 5.1 minutes of wall time with
`tb-selftest`, on three cores of a machine that other jobs shared. A first
run of the same fifteen, before the last changes to `tail256` alone, gave the
same counts. The deadline sweep crossed at `GAP` 8 with line blanking 83
to 84, where the verification chapter's last run on 36fe538 crossed at
`GAP` 17 with 67 to 68: the RTL has changed since, and the crossing was the
same with the testbench of 8e6ae0e.

## Not checked

`make test`, `tb-coverage`, `tb-full` and the netlist runs were not run, so
the line coverage with the new stimulus is not known. `make tb-netlist`
compares the `PASS` lines of the RTL and the netlist literally, and the new
`sensor_reset_n` power-up line carries the same sample count as the `irq_n`
one, which already differs between the two (README known issue 20).
`make full` now includes `tb-tail256`, which fails. The `OVERRUN` windows
rest on the engine reporting a frame by the next `START` mark, which the
metadata chapter gives, plus 10 µs that no document bounds. The README's
known issues 7 and 11 and its count of scenarios are outside the files of
this change and still describe the old state.
