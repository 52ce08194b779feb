# Top-level scenario: size writes around a frame start

A change of `WIDTH` or `HEIGHT` takes effect at the next accepted frame
start, and the host cannot know when that start comes. The scenario
`size_write` writes the size at nine points around a frame's first
`sensor_lv` rise and requires every frame to be captured, scanned and output
with one size. It is written from the interface description and fails on the
RTL of 5de37d0, which this change leaves as it was.

## Scenario

The frames are top-left crops of one 128 x 64 scene of bright pixels under
the first three stages of the `limit` cascade. The crops are 96 x 56,
128 x 56, 128 x 64 and 96 x 64, and each holds detections that the others
lack, so a frame scanned with the wrong size cannot match the model. The
scale 0 window at (95, 36) exists at 128 x 64 alone. The timing is that of
`portrait`: `sensor_fv` leads and trails by 10 clocks, 370 clocks of line
blanking, 30 blank lines, `FV_FILTER` 100 and `GAP` 20.

| Crop | Raw detections | Records | Early evaluations |
|---|---|---|---|
| 96 x 56 | 2 | 2 | 3,219 |
| 128 x 56 | 3 | 3 | 4,711 |
| 128 x 64 | 5 | 5 | 6,119 |
| 96 x 64 | 3 | 3 | 4,167 |

The last bit of the last word lands 3.0, 2.2, 1.5, 1.0, 0.5 and 0.2 µs
before the start, at it, and 0.3 and 1.0 µs after it. Each point has three
cases, in turn `WIDTH` up, `HEIGHT` up and both down, or both up, `WIDTH`
down and `HEIGHT` down, which gives 27 cases over 33 frames. When both
change, `WIDTH` and `HEIGHT` go as two transfers, and the `WIDTH` word lands
2.38 µs before the `HEIGHT` word. The sensor sends each frame with the size
of the words that landed before its start. A write after the start therefore
leaves that frame at the old size and gives the next frame the new one. In
the mixed cases at 0, 0.3 and 1.0 µs the frame that the `HEIGHT` word lands
in already has the new `WIDTH`.

Each case requires its frames exact, from the one the write lands in to the
first of the new size: flags 0, the model's records and CRC, and the
model's `RAW_DETECTIONS` and `EARLY_EVALUATIONS`. The scoreboard also checks
the video, gap and embedded lines and `irq_n` of every frame as in the other
scenarios. A word that lands more than 2 ns early or 12 ns late, or on the
wrong side of the start, fails its case. The words landed 1 to 5 ns late.

## Result on 5de37d0

`make tb-size_write` ended with 133 passed and 35 failed (20.5 ms simulated
in 41 s on a loaded machine). Seed 2 gave the same failures. The 35 are 14
cases, 14 payload checks and 7 register checks.

| Last bit | Cases | Failed |
|---|---|---|
| -3.0 µs | `WIDTH` up, `HEIGHT` up, both down | none |
| -2.2 µs | both up, `WIDTH` down, `HEIGHT` down | none |
| -1.5 µs | `WIDTH` up, `HEIGHT` up, both down | all three |
| -1.0 µs | both up, `WIDTH` down, `HEIGHT` down | all three |
| -0.5 µs | `WIDTH` up, `HEIGHT` up, both down | all three |
| -0.2 µs | both up, `WIDTH` down, `HEIGHT` down | all three |
| 0 | `WIDTH` up, `HEIGHT` up, both down | none |
| +0.3 µs | both up, `WIDTH` down, `HEIGHT` down | both up (`WIDTH` at -2.08 µs) |
| +1.0 µs | `WIDTH` up, `HEIGHT` up, both down | both down (`WIDTH` at -1.38 µs) |

A larger size gives a clean header with the records and evaluations of the
old size. A smaller size is withheld with `WITHHELD|LATE`. In every failing
frame the video and the gap and embedded lines pass, so capture and output
took the new size and only the engine kept the old one. This is the window
of about 2.2 µs in which `kb_control` has sent the size to capture and output
but the engine's scale sizes are still being computed.

```
FAIL frame 9 payload: byte 10 (record count) is 0x02, expected 0x03; 2 records, expected 3
  frame 9 registers: EARLY_EVALUATIONS 3219, model 4711
FAIL frame 11 payload: withheld with WITHHELD|LATE, the model reports it with 2 records
FAIL size_write WIDTH 96 to 128 at -0.5 us: frame 15 (128x56) has flags none and 2 records not matching the model, expected none and the model's 3 (and 1 more)
  frame 26 registers: EARLY_EVALUATIONS 3219, model 4711
PASS size_write WIDTH 96 to 128 at +0.0 us: WIDTH +0.003 us; frames 21 to 22: 96x56 then 128x56
```

Against the stand-in design, which takes the size at the frame start with no
latency, the scenario passes with 168 passed and 0 failed. `make tb-build`,
`make tb-portrait` (50 passed, 0 failed) and `make tb-selftest` still pass.
The scenario is in `TB_SCENARIOS` and not in `tests/known_misses.tsv`, so
`make test` reports it as a failure until the RTL is corrected.

## Not checked

`GAP`, `BLACK_LEVEL`, `GAIN` and `FV_FILTER` fall under the same rule but
are not written here. The points are fixed, so the edges of the failing
window (between 2.2 and 1.5 µs, and between 0.2 µs and the start) are not
searched. The case at -0.2 µs requires the word to reach capture in less
than about 0.2 µs, which the interface does not state. Writes that land in
the lines of a frame far from its start, and timing with stalls, are not
covered. No corrected RTL was run.

The control section of the specification still says that a frame starting
within about 2.4 µs of a `WIDTH` or `HEIGHT` write uses the previous
configuration. That contradicts the interface rule, and the scenario
follows the interface.
