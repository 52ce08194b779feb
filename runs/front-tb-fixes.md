# Front end and frame controller, fixes for the first top-level runs

The first top-level runs (`runs/tb-first-integration.md`) found six places
where `kb_top` disagreed with the interface or the specification. Five of
them were in the capture, output, control and frame-controller RTL and are
fixed here. The sixth (`LATE` with `ENGINE_ABORT` after an engine reset) was
a gap in the specification only.

## Causes and fixes

**First header after power-up carries `PREVIOUS_LOST`.** `kb_video_out` set
its lost-frame flag in every reset, power-up included, because it could not
tell whether a reset had cut a frame. The flag and a copy of the pending
state now have no reset and start clear at configuration. During an output
reset the flag takes in whether a frame was pending (start word taken, header
not yet out) in the clock before the reset, so a cut frame is still reported
and a reset between frames changes nothing. Starts that the receiver accepts
while the passthrough crossing is in reset are marked in bit 15 of the next
passed frame's *W* word. The unused `previous_lost` tracking in `kb_control`
was removed, and `output_config.previous_lost` is driven 0.

**Start accepted in the middle of a frame after a capture reset.** The
configuration crossing into the capture domain is reset with it, so
`capture_config` read zero for a few clocks after the release. With
`FV_FILTER` at zero, `kb_sensor_rx` qualified a start in its first clock and
took the next `sensor_lv` rise with `sensor_fv` high. The receiver now
qualifies no start and accepts no end while `FV_FILTER` reads zero, and its
low run counts from the release.

**`video_pclk` toggles during an output reset.** `kb_clock_forward` had no
reset. Its `ODDRX1F` now takes `D1` from a register cleared by the output
reset.

**Embedded lines move with the input timing after a malformed frame.** The
output placed each line after the stream one period after the line before,
with the period of the last two lines, and after a short frame started the
next line at the accepted frame end. It now divides the time from line 1 to
the last stream line by the lines between, rounds to a whole clock, and
places line *n* at (*n* − 1) *P* from line 1. Grid positions that pass before
*P* is known are counted without a line start.

**`NO_MODEL` frames carry `OVERRUN`.** `kb_engine_frame` took
`strip_overrun`, `detection_limit` and a clean `ABORT` mark as reasons for
every open frame. They now count only for scanned frames. A frame with
`scan_enable` low was already never aborted, and the unit testbench now
checks that for an overrun, an overrun with the end mark, the 257th
detection and a clean abort.

## Unit testbenches

Each new case was run against the RTL before the fix (the committed files)
and after it, on 2026-12-21. `front_tb` gained a configuration that reads
zero during a capture reset and for 12 clocks after it, a frame with one line
6 clocks short in period, embedded-line position checks for every frame, a
count of `video_pclk` edges during an output reset, and the scenario
`output_idle` (an output reset between frames). Its first header is now
expected without `PREVIOUS_LOST`.

| Testbench | Before the fix | After the fix |
|---|---|---|
| `front_tb +scenario=normal` | 2 failed (first header) | 65,726 passed, 0 failed |
| `front_tb +scenario=malformed` | 10 failed (first header, short frame 100 clocks late, short-period line 6 clocks early) | 129,522 passed, 0 failed |
| `front_tb +scenario=deadline` | 2 failed | 103,652 passed, 0 failed |
| `front_tb +scenario=refuse` | 0 failed | 74,234 passed, 0 failed |
| `front_tb +scenario=capture_reset` | 561 failed (24-line frame taken up mid-frame) | 65,167 passed, 0 failed |
| `front_tb +scenario=engine_reset` | 2 failed | 65,724 passed, 0 failed |
| `front_tb +scenario=output_reset` | 3 failed (44 `video_pclk` edges in reset) | 65,127 passed, 0 failed |
| `front_tb +scenario=output_idle` | 5 failed (`PREVIOUS_LOST` after a reset that cut nothing) | 65,686 passed, 0 failed |
| `frame_tb` (`make meta-test-frame`) | 29 passed, 5 failed | 34 passed, 0 failed |
| `tb_control` (`make control-unit`) | not run | 200 passed, 0 failed |

Three checks of `tb_control` expected `output_config.previous_lost` to be set
after a capture reset and a clock loss. They now expect it clear, because the
field is no longer used.

## Top-level scenarios

Run with `make -k tb-<scenario>`, two or three at a time, on 2026-12-21, before the fix in a copy
of the tree at the committed RTL, after it with the final RTL of this change.
The testbench sources differed only in two comments.

| Scenario | Before | After |
|---|---|---|
| `normal3` | 28 passed, 1 failed | 29 passed, 0 failed |
| `normal5` | 24 passed, 5 failed | 25 passed, 4 failed |
| `malformed` | 44 passed, 4 failed | 48 passed, 0 failed |
| `reset_capture` | 33 passed, 6 failed | 38 passed, 0 failed |
| `reset_engine` | 35 passed, 1 failed | 36 passed, 0 failed |
| `reset_output` | 37 passed, 3 failed | 40 passed, 0 failed |
| `deadline` | 60 passed, 1 failed | 61 passed, 0 failed |
| `glitch` | 42 passed, 1 failed | 43 passed, 0 failed |
| `feature` | 21 passed, 1 failed | 22 passed, 0 failed |
| `fv_lead` | 16 passed, 1 failed | 17 passed, 0 failed |
| `load` | 37 passed, 1 failed | 38 passed, 0 failed |
| `clock_stop` | 19 passed, 6 failed | 27 passed, 0 failed |
| `control_reset` | 22 passed, 4 failed | 29 passed, 0 failed |

```
before  FAIL reset output round 0: video_pclk gave 1114 rising edges in 15 us of output reset and is high
before  FAIL frame 4 payload: frame counter 2, expected 0 (and 1 more)
before  FAIL frame 2 gap and embedded lines: line H+G+1 starts 32762 clocks after line 1, expected 128 x 256
after   PASS frame 3 payload: number 2, flags WITHHELD|LATE|ENGINE_ABORT, 0 records
after   PASS frame 4 payload: number 3, flags PREVIOUS_LOST, 4 records
```

`normal5` still fails. Frames of `row_256x144` at `avg5` are withheld with
`OVERRUN` and `LATE`, which is the engine's rate and not part of this change.
No run before or after showed `OVERRUN` on a `NO_MODEL` frame at the top
level, so that fix rests on the unit testbench.

## Out-of-context timing

`make front-ooc` and `make build/meta/ooc/frame/summary.txt`, one thread,
default seed, target 100 MHz.

| Unit | LUT4 | FF | EBR | MULT18X18D | Fmax before | Fmax after |
|---|---|---|---|---|---|---|
| `kb_sensor_rx` | 574 | 360 | 0 | 0 | 124.07 MHz | 120.15 MHz |
| `kb_video_out` | 1,225 | 448 | 0 | 0 | 102.13 MHz | 101.86 MHz |
| `kb_engine_frame` | 482 | 482 | 0 | 0 | 140.67 MHz | 139.78 MHz |

`make front-pins` still packs all 25 I/O cells, the `ODDRX1F` with its
`D1` input now driven from the fabric:

```
check_ooc: clock $glbnet$osc_25m$TRELLIS_IO_IN: 143.23 MHz, target 75.00 MHz, PASS
check_ooc: clock $glbnet$sensor_pclk$TRELLIS_IO_IN: 112.41 MHz, target 74.25 MHz, PASS
check_ooc: 25 registers in I/O cells, 25 expected
```

The first run of the new `kb_video_out` reached 94.10 MHz. Its worst path
ran from the line number through the compare with *H*, the read decision and
the stream line compare into the pixel multiplexer. The compare with *H* is
now a flag set with the line number, and both stream line compares are taken
from registers. The next run reached 97.80 MHz, limited by the rounding of
*P* feeding the first grid position in one clock. The rounding now takes
three clocks. `kb_video_out` grew by 317 LUT4 and 170 FF, mostly the divider
and the 27-bit clock count from line 1.

## Not checked

Only the default seed was run. Two long lines of `kb_video_out` were
rewrapped after the top-level runs. The unit testbenches and `make
front-synth` (same cell counts) were rerun on the final text, the top-level
scenarios were not. The behaviour of `video_pclk` on the device
while the sensor PLL's output is stopped was not measured, because the
`ODDRX1F` cannot take up its low input without a clock. Frames whose
accepted end comes after the grid position of line *H* + *G* + 1 (an
`FV_FILTER` above about (*G* + 1) line periods) were not simulated. A start
word still in the passthrough FIFO's synchronizers when an output reset
asserts is not counted as lost. No top-level scenario takes an output reset
between frames, so that case rests on `front_tb +scenario=output_idle`.
