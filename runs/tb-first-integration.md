# Top-level testbench, first runs against kb_top

The testbench in `tb/top/` was first built against `kb_top` from `rtl/files.f` on 2026-12-21, as soon as the top level landed, with `make tb-build` and then one make target per scenario (`make -k -j2 tb-normal3 ...`). Verilator 5.046 simulates about 20,000 sensor clocks a second on one core, so a CI scenario (8 to 22 ms of simulated time, most of it the power-up and the SPI load) takes 38 to 111 s, and two 1280 x 720 frames take about three minutes. Before the top level existed, the drivers and the checks were run against the C++ stand-in design (`make tb-selftest`), which passes clean and fails on each of its five planted faults.

## Testbench faults found on the first runs

The first run of `normal3` failed every frame's embedded-line timing. With irregular line blanking the design places line *H* + *G* + 1 at *G* + 1 periods of the last video line after that line's start, while the testbench expected (*H* + *G*) times the embedded period after line 1. The interface fixes the position as a multiple of "the line period" from line 1, which is only unique when the blanking is regular. The check now demands the exact position when the blanking is regular and a position inside the range given by the shortest and longest video line period when it is not. A gap one line too long still fails the regular check (planted fault 5 of `tb-selftest` runs on `fv_lead` for that reason).

```
frame 1 gap and embedded lines: line H+G+1 starts 35405 clocks after line 1, expected 128 x 258
```

`PREVIOUS_LOST` was first expected on the first frame that started after a reset and on any gap in the frame numbers. In `glitch` the design put it on the header sent right after the refused start, which is the header of the frame before the glitch, and that matches the interface's definition ("at least one input frame since the previous header was not passed through or got no header"). The testbench now applies exactly that definition, in time order of the headers.

The cut-frame check compared the last, partial line of a frame cut by an output reset and reported it as stale video. It now ignores the last line of a cut frame. The engine-reset window now also admits `LATE`, which holds literally for a frame whose handoff never arrives. The deadline sweep first used the flipped variants of `lowthird_256x144`, which overrun on their own, and now uses the scene and its mirror image only.

| Scenario | Failed groups, first run | After the testbench fixes |
|---|---|---|
| `normal3` | 7 | 1 |
| `reset_capture` | 7 | 6 |
| `reset_output` | 4 | 3 |
| `deadline` | 2 (sweep could not start) | 1 |
| `glitch` | 4 | 1 |

## Disagreements between the design and the documents

The failures that remained after the testbench fixes were places where `kb_top` and the interface or specification disagreed. The set below is from the run on the RTL of 10:04 UTC (`make -k -j1 tb-normal3 ... tb-control_reset`).

1. Every run: the first header after power-up carried `PREVIOUS_LOST` although no frame was lost (`frame 1 payload: PREVIOUS_LOST set with no frame lost`).
2. `reset_capture` round 0, `clock_stop` and `control_reset`: after the capture domain was released while `sensor_fv` was high, the design accepted a frame start at the next `sensor_lv` edge without a qualifying low `sensor_fv`. A 45-line partial frame left on the output, and the frame counter of the following frames was 2 too high (`frame 4 payload: frame counter 2, expected 0`). In `clock_stop` the first whole frame after the restart was lost behind a 96-line partial one.
3. `reset_output`, `clock_stop`: `video_pclk` kept toggling during an output reset (1,114 rising edges in 15 µs) and was high while the sensor clock was stopped, where the specification has it low.
4. `malformed`: the embedded lines moved with the input line timing. After a line 6 clocks short they started 6 clocks early, and after a frame 5 lines short they started 208 clocks late.
5. `feature`, `load`, `control_reset` (RTL of 09:38): frames withheld with `NO_MODEL` also carried `OVERRUN`. Not seen on the RTL of 10:04.
6. `normal5`: `row_256x144` at `avg5` is withheld with `OVERRUN` (frames 2 and 4) and `LATE` (frame 6), although its late load peaks at 0.90 evaluations a window over 64 lines, inside the carried range of the rates section. The vertically flipped `lowthird_256x144` overran in the first deadline run.
7. `reset_engine`: frames in flight are withheld with `LATE` and `ENGINE_ABORT` together. The testbench accepts this, but the specification lists only `ENGINE_ABORT`.
8. `tb-full` on the RTL of 09:52, and again on that of 10:45: of two 1280 x 720 frames at `avg5`, `uniform_1280x720` was withheld with `OVERRUN` and `lowthird_1280x720` with `LATE`. The model gives them 16 and 22 records. Video, line timing (1650 clocks a line), the registers and the passthrough delay (16 clocks) were exact. The second run took 171 s for 44.9 ms of simulated time.

```
FAIL frame 1 payload: withheld with WITHHELD|OVERRUN, the model reports it with 16 records
FAIL frame 2 payload: withheld with WITHHELD|LATE, the model reports it with 22 records
```

The RTL changed while these runs were made. The same scenarios were run again on the working tree of 10:33 UTC (`make -k -j2 tb-normal3 ... tb-control_reset`), and items 1 to 4 were no longer seen.

| Scenario | Failed, RTL of 10:04 | Failed, RTL of 10:33 |
|---|---|---|
| `normal3` | 1 | 0 |
| `normal5` | 5 | 4 |
| `malformed` | 4 | 0 |
| `reset_capture` | 6 | 0 |
| `reset_engine` | 1 | 0 |
| `reset_output` | 3 | 0 |
| `deadline` | 1 | 0 |
| `glitch` | 1 | 0 |
| `feature` | 1 | 0 |
| `fv_lead` | 1 | 0 |
| `load` | 1 | 0 |
| `clock_stop` | 6 | 0 |
| `control_reset` | 4 | 0 |

## Coverage

`make tb-coverage` gave 96.0% of RTL lines (3,164 of 3,295) on the RTL of 10:00 UTC and 95.8% (3,221 of 3,361) on that of 10:56, against the bar of 90%. The least covered files on the second run:

```
rtl/top/kb_pll_sensor.sv                         19     13    68.4%
rtl/top/kb_pll_engine.sv                         38     28    73.7%
rtl/engine/kb_strip_buffer.sv                   203    162    79.8%
rtl/engine/kb_engine_frame.sv                   134    117    87.3%
rtl/control/kb_clock_monitor.sv                  55     49    89.1%
```

## Not checked

No scenario exercises `DETECTION_LIMIT`, the luma registers or `irq_n`. The 60-frame target `tb-full60` has not been run.
