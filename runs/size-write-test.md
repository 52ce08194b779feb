# Top-level scenarios: register writes around a frame start

The interface gives the lead that a configuration write needs to take
effect in a frame. A write of `WIDTH`, `HEIGHT` or `FV_FILTER` must end at
least 2.5 µs before the frame's first `sensor_lv` rise, and a write of
`GAP`, `BLACK_LEVEL` or `GAIN` at least 0.3 µs before it. A later write
takes effect at the frame start after that. The scenario `size_write` was
first written when the interface said only "at the next accepted frame
start", and it failed on the RTL of 5de37d0. It now follows the documented
leads. Two scenarios were added beside it, `setting_write` in CI and
`size_lead` outside it.

| Scenario | Simulated | Wall time | Result on f477a1c |
|---|---|---|---|
| `size_write` | 24.0 ms | 44 to 68 s | 195 passed, 0 failed |
| `setting_write` | 10.9 ms | 19 to 30 s | 67 passed, 14 failed |
| `size_lead` (outside CI) | 15.3 ms | 149 to 176 s | 136 passed, 0 failed |

The wall times are those that the testbench reported on a shared machine,
with up to three runs side by side. Every run used seed 1.

## size_write

The frames are top-left crops of one 128 x 64 scene of bright pixels under
the first three stages of the `limit` cascade, at the timing of `portrait`
(`sensor_fv` leads and trails by 10 clocks, 370 clocks of line blanking, 30
blank lines, `FV_FILTER` 100, `GAP` 20). Each crop holds detections that the
others lack, so a frame scanned at the wrong size cannot match the model.
The scale 0 window at (95, 36) exists at 128 x 64 alone.

| Crop | Raw detections | Records | Early evaluations |
|---|---|---|---|
| 96 x 56 | 2 | 2 | 3,219 |
| 128 x 56 | 3 | 3 | 4,711 |
| 128 x 64 | 5 | 5 | 6,119 |
| 96 x 64 | 3 | 3 | 4,167 |

The last bit of the last word lands 3.0, 2.6, 2.2, 1.5, 1.0, 0.5 and 0.2 µs
before the start, at it, and 0.3 and 1.0 µs after it. Each point has three
cases, in turn `WIDTH` up, `HEIGHT` up and both down, or both up, `WIDTH`
down and `HEIGHT` down, which gives 30 cases over 39 frames. When both
change, each goes in a transfer of its own, and the `WIDTH` word lands
2.38 µs before the `HEIGHT` word. The sensor sends each frame with the size
that the documented leads give, word by word. A word that lands 2.5 µs or
more ahead applies to that frame, and a later one to the next frame. A frame
can therefore have the new `WIDTH` with the old `HEIGHT` (128 x 56 on the way
up, 96 x 64 on the way down), and it must be exact at that size.

The design needs about 2.3 µs (below), so a word landing between 2.2 and
2.5 µs ahead could take effect in either frame. No word is placed there. In
the both-up case at 0 µs the `WIDTH` word would land 2.38 µs ahead, and it
is moved to 2.6 µs.

Each case requires its frames exact, from the one the first word lands
before to the one the last word takes effect in. That means flags 0, the
model's records and CRC, the model's `RAW_DETECTIONS` and
`EARLY_EVALUATIONS`, and every check that the scoreboard makes of each frame
(video, gap and embedded lines, registers, `irq_n`). A word that lands more
than 2 ns early or 12 ns late fails its case. The words landed 1 to 7 ns
late.

The run on 5de37d0 used the old reading, in which every word landing before
the start applies to that frame, and had no point at -2.6 µs.

| Last bit | Failed on 5de37d0, old reading | Failed on f477a1c, documented leads |
|---|---|---|
| -3.0 µs | none | none |
| -2.6 µs | not run | none |
| -2.2 µs | none | none |
| -1.5 µs | all three | none |
| -1.0 µs | all three | none |
| -0.5 µs | all three | none |
| -0.2 µs | all three | none |
| 0 | none | none |
| +0.3 µs | both up (`WIDTH` at -2.08 µs) | none |
| +1.0 µs | both down (`WIDTH` at -1.38 µs) | none |

On 5de37d0 `make tb-size_write` ended
with 133 passed and 35 failed (20.5 ms simulated in 41 s), and seed 2 gave
the same failures. A larger size gave a clean header with the records and
evaluations of the old size, and a smaller size was withheld with
`WITHHELD|LATE`. Capture and output took the new size while the engine's
scale sizes were still being computed.

```
FAIL frame 9 payload: byte 10 (record count) is 0x02, expected 0x03; 2 records, expected 3
  frame 9 registers: EARLY_EVALUATIONS 3219, model 4711
FAIL frame 11 payload: withheld with WITHHELD|LATE, the model reports it with 2 records
```

The RTL of 2d56c2d sends a new size to the capture only with its scale sizes
and hands them to the engine beside the frame's `START` mark. On f477a1c,
which holds that change, the old scenario fails in a new way (36 passed,
16 failed). The design keeps the old size for a word 2.2 µs ahead, as the
documented rule allows, while the old plan sends the new one.

```
FAIL frame 6 cut: output frame cut after 60 lines with no reset or clock loss nearby (and 1 more)
FAIL frame 7 gap and embedded lines: embedded line 1 has 128 samples, WIDTH is 96 (and 3 more)
```

The rewritten scenario passes on f477a1c.

```
PASS size_write WIDTH 96 to 128 at -2.2 us: WIDTH -2.196 us; frames 9 to 10: 96x56 then 128x56
PASS size_write WIDTH and HEIGHT 128x64 to 96x56 at -2.2 us: WIDTH -4.578 us, HEIGHT -2.198 us; frames 12 to 13: 96x64 then 96x56
PASS size_write WIDTH and HEIGHT 96x56 to 128x64 at +0.0 us: WIDTH -2.593 us, HEIGHT +0.006 us; frames 30 to 31: 128x56 then 128x64
195 passed, 0 failed
```

## setting_write

`GAP` (20 and 14), `BLACK_LEVEL` (0 and 24) or `GAIN` (256 and 320) is
written alone, so that the word lands 0.4 and 0.1 µs before a frame's first
`sensor_lv` rise, at it, and 0.3 µs after it. That gives 12 cases over 15
frames of the 128 x 64 crop. A word 0.3 µs or more ahead must take effect in
that frame and a later one in the next. Each frame is checked as in
`size_write`, which covers the header, the records, the position of line
*H* + *G* + 1 and `LUMA_SUM` and `LUMA_SQUARES`. The model gives each luma
setting a luma sum of its own (819,950 at `BLACK_LEVEL` 0 and `GAIN` 256,
1,024,650 at 0 and 320), and `BLACK_LEVEL` 0 with `GAIN` 320 also gives six
raw detections instead of five.

| Word lands | `GAP` | `BLACK_LEVEL` | `GAIN` |
|---|---|---|---|
| -0.4 µs | exact, that frame | exact, that frame | exact, that frame |
| -0.1 µs | failed, took effect in that frame | failed, took effect in that frame | failed, took effect in that frame |
| 0 (+0.006 µs) | failed, took effect in that frame | failed, took effect in that frame | failed, took effect in that frame |
| +0.3 µs | exact, next frame | exact, next frame | exact, next frame |

```
FAIL frame 6 gap and embedded lines: line H+G+1 starts 41832 clocks after line 1, expected 78 x 498
FAIL frame 7 registers: LUMA_SUM 1024650, frame 7 gives 967341 (and 2 more)
FAIL frame 9 gap and embedded lines: line H+G+1 starts 38844 clocks after line 1, expected 84 x 498
FAIL setting_write GAP 20 to 14 at +0.0 us: frame 9 (128x64) failed 1 of its own checks (and 1 more)
67 passed, 14 failed
```

A word that lands up to a few nanoseconds after the frame start takes
effect in that frame, against the interface's rule that a write ending less
than 0.3 µs before the start takes effect at the next one. In each failing
frame the header, the records, `RAW_DETECTIONS` and the luma registers all
show the new setting, so the engine and the luma front end agree with each
other. A scratch run with the points moved to +0.05, +0.10, +0.15, +0.20 and
+0.25 µs (not committed) found the crossing between +0.05 µs (that frame)
and +0.10 µs (the next frame) for all three registers. The output takes
*G* at its own frame start and the engine takes `BLACK_LEVEL` and `GAIN`
with the `START` mark, both a little after the first `sensor_lv` rise.
Either the RTL must take these settings with the capture's frame start, as it
now does for the sizes, or the interface must give the window after the
start in which a write can still take effect.

## size_lead

`size_lead` finds, for `WIDTH` 96 to 128 and back, the smallest lead before
a frame's first `sensor_lv` rise at which the write still takes effect in
that frame. The two directions run in turn, one trial frame each. The
sensor cannot know which width the design took before it sends the frame.
Each trial frame is therefore first played with the new width in a forked
copy of the simulation, and the run then sends it at the width that came out
exact. Each direction is tried 3.0 µs ahead, where it must take effect, and
1.0 µs ahead, where it must not, then bisected to 16 ns, and both sides of
the crossing are repeated. Every frame must be exactly the old or the new
width, and the lead must be below 2.5 µs.

| Direction | Took at every trial from | Missed as far as | Trials | Repeats |
|---|---|---|---|---|
| `WIDTH` 96 to 128 | 2.311 µs ahead | 2.295 µs ahead | 11 | 2.281 µs missed, 2.296 µs missed |
| `WIDTH` 128 to 96 | 2.306 µs ahead | 2.292 µs ahead | 11 | 2.296 µs missed, 2.312 µs took |

A write about 2.29 µs ahead took effect in one trial and not in another,
a spread of about one control clock period (20 ns). The lead is about
2.31 µs in both directions, 0.19 µs inside the documented 2.5 µs and about
0.1 µs from the `size_write` point at -2.2 µs. All 24 frames were exact.

```
size_lead: WIDTH 96 to 128, 2296 ns ahead: frame 19 sent at 128x56 (took); probe at 128x56 gave flags none, 3 records, 0 failed checks
size_lead: WIDTH 128 to 96, 2296 ns ahead: frame 20 sent at 128x56 (kept the old width); probe at 96x56 gave frame 20 gap and embedded lines: embedded line 1 has 128 samples, WIDTH is 96 (and 3 more)
PASS size_lead WIDTH 96 to 128 lead: took at every trial from 2.311 us ahead, missed as far as 2.295 us ahead, took as near as 2.291 us; repeats 2281 ns missed, 2296 ns missed; interface 2.500 us
```

## Checks made to fail

| Run | Result |
|---|---|
| `size_write --skew size` (a word 0.9 µs ahead expected to apply) | 49 passed, 12 failed, from frame 9: `embedded line 1 has 96 samples, WIDTH is 128` |
| `setting_write` on f477a1c | 67 passed, 14 failed (above) |
| `setting_write --skew setting` (no lead expected) | 81 passed, 0 failed on f477a1c, 67 passed, 14 failed against the stand-in |
| `size_lead --skew lead` (bound 2.0 µs) | 134 passed, 2 failed: `takes effect only from 2.311 us ahead, the interface allows 2.000 us` |

The stand-in design now holds a written size back 2.35 µs and a written
`GAP`, `BLACK_LEVEL` or `GAIN` 0.2 µs before a frame start can see it.
Against it `size_write`, `setting_write` and `size_lead` pass (195, 81 and
136 passed, lead 2.351 and 2.353 µs). `make tb-portrait` (50 passed, 0
failed) and `make tb-selftest`, with all twelve planted-fault runs caught,
still pass.

## CI

`size_write` and `setting_write` are in `TB_SCENARIOS` and not in
`tests/known_misses.tsv`. `make test` therefore reports `setting_write` as a
failure until the RTL or the interface is changed. `size_lead` runs with
`make tb-size_lead` and in `make full`.

## Not checked

Only seed 1 was run. `FV_FILTER` is not written, although the interface
gives it the 2.5 µs lead. The RTL sends an `FV_FILTER` write to the capture
without waiting unless a size change is still pending, so its real lead is
probably much shorter. The lead of `HEIGHT` was not measured, and `size_lead`
measures `WIDTH` at 56 lines only. `GAP` and `GAIN` written in one burst near
a frame start, which the output and the engine would take at different
moments, were not tried. Writes far inside a frame, timing with stalls, and
frame starts while a size change is still being worked out for a second
write were not covered.

The control section still says that a `WIDTH` or `HEIGHT` write reaches the
capture domain about 2.4 µs after the word ends. The measured lead is about
2.31 µs. Known issue 33 of the README still describes the snapshots of
5de37d0 and says that no test writes the configuration near a frame start.
