# Small geometries at GAP 12 and 370 clocks of line blanking

The rates in the specification are derived for frames of 1,650 x 750 sensor
clocks. A frame of smaller `WIDTH` and `HEIGHT` was expected to be carried
when its lines have at least 370 clocks of blanking, `GAP` is at least 12 and
it has at most 64 raw detections. Two top-level scenarios were added to test
that against the reference model, on the RTL of ac36960, which this branch
leaves unchanged. Every frame of eight geometries was carried under those
conditions, and the smallest `GAP` and line blanking that still carry each
frame were measured.

## Scenes

Each geometry is played with two scenes.

| Scene | Cascade | Content |
|---|---|---|
| Row scene | `avg5` | A piece of `row12_1280x720` of the frame generator, cut around the target at (587, 360), so that every piece holds a detection. The pieces average 5.05 to 5.37 evaluations a window in the model |
| Dots | The nine-stage dot cascade of `limit` with 2x2 cells at stage 0 | Sixteen bright pixels in the last window rows of the frame, 16 columns apart where one row holds all of them and 7 apart otherwise. Each pixel passes the four windows whose first cell holds it, which gives exactly 64 raw detections at scale 0, all run through a late lane |

The dot cascade of `limit` passes one window a pixel, and its flat cells keep
the pixels apart. The densest square grid that it accepts, 4 pixels apart,
gives 49 detections in a 48x48 frame, short of 64. The 2x2 cell at stage 0
brings every geometry to 64.

Each scene is run through the model before it is played, and a scene that the
model would withhold, or a dot scene without exactly 64 raw detections,
stops the scenario.

Each frame starts 3,300 pixel clocks or a little more after the previous
output frame's `video_fv` falls. That is two line periods of 1280x96, close
to the earliest start the interface allows for it, and a few line periods
more for the narrower frames. `FV_FILTER` is 256 and line timing is regular.

## Frames at GAP 12 and 370 clocks of blanking

`make tb-small-geometry` (in CI) plays the sixteen frames after one power-up
and checks that each has flags 0, the model's record count and a payload equal
to the model's byte for byte, CRC included. It passes with 107 checks in 104 s
(116 s with a second simulation on the machine), 48.8 ms simulated.

| Geometry | Row scene: raw detections | Records | Result | Dots: raw detections | Records | Result |
|---|---|---|---|---|---|---|
| 48x48 | 5 | 1 | Carried | 64 | 1 | Carried |
| 48x49 | 5 | 1 | Carried | 64 | 1 | Carried |
| 96x200 | 5 | 1 | Carried | 64 | 1 | Carried |
| 160x100 | 5 | 1 | Carried | 64 | 1 | Carried |
| 320x240 | 19 | 3 | Carried | 64 | 16 | Carried |
| 640x360 | 30 | 5 | Carried | 64 | 16 | Carried |
| 1280x96 | 68 | 12 | Carried | 64 | 16 | Carried |
| 64x720 | 5 | 1 | Carried | 64 | 1 | Carried |

```
PASS small geometry 48x49 dots: GAP 12, blanking 370, 64 raw detections, 1 records
PASS small geometry 1280x96 row scene: GAP 12, blanking 370, 68 raw detections, 12 records
PASS small geometry frames carried: 16 of 16 frames carried at GAP 12 and blanking 370
107 passed, 0 failed
```

Scale 2 of 48x49 is 23 columns by 24 rows, and both 48x49 frames are
carried, so the scale narrower than a window is handled. With `GAP` 3
instead of 12 the same scenario fails on the nine frames that need more,
each with a payload and a scenario failure:

```
FAIL frame 13 payload: withheld with WITHHELD|LATE, the model reports it with 16 records
FAIL small geometry 320x240 dots: flags WITHHELD|LATE with 0 records not matching the model, expected none and the model's 16
FAIL small geometry frames carried: 7 of 16 frames carried
88 passed, 19 failed
```

## Margins

`make tb-small-margins` (outside CI, in `make full`) searches each frame by
bisection for the smallest `GAP` that carries it at 370 clocks of blanking
(from 1 to 12, above 12 only if 12 fails) and for the smallest line blanking
that carries it at `GAP` 12 (from 1 to 370). It then plays both sides of each
crossing again. Frames below a crossing may be withheld with `LATE` or
`OVERRUN`, and only `WITHHELD|LATE` was seen. The run passes with 564 checks
in 544 s (636 s with a second simulation on the machine), 292.9 ms
simulated, 174 frames. Two runs gave the same figures.

| Geometry | Scene | Smallest `GAP` at blanking 370 | Smallest blanking at `GAP` 12 |
|---|---|---|---|
| 48x48 | Row scene | 1 | 1 |
| 48x48 | Dots | 3 | 96 |
| 48x49 | Row scene | 1 | 1 |
| 48x49 | Dots | 3 | 88 |
| 96x200 | Row scene | 1 | 1 |
| 96x200 | Dots | 4 | 96 |
| 160x100 | Row scene | 2 | 1 |
| 160x100 | Dots | 5 | 52 |
| 320x240 | Row scene | 4 | 2, late at 2 on the repeat |
| 320x240 | Dots | 4 | 1 |
| 640x360 | Row scene | 7 | 1 |
| 640x360 | Dots | 5 | 1 |
| 1280x96 | Row scene | 7, carried at 6 on the repeat | 1 |
| 1280x96 | Dots | 4 | 1 |
| 64x720 | Row scene | 1 | 1 |
| 64x720 | Dots | 4 | 109 |

```
small margins: 640x360 row scene: smallest GAP 7 (WITHHELD|LATE below), smallest blanking 1 (none below); repeats GAP withheld then carried
small margins: 64x720 dots: smallest GAP 4 (WITHHELD|LATE below), smallest blanking 109 (WITHHELD|LATE below); repeats GAP withheld then carried, blanking withheld then carried
```

The largest `GAP` needed at 370 clocks of blanking is 7 (640x360 and 1280x96,
row scene), so `GAP` 12 leaves at least 5 lines. The largest blanking needed
at `GAP` 12 is 109 clocks (64x720, dots), so 370 leaves at least 261 clocks.
Only the dot scenes of frames 160 pixels wide or less need blanking. Their
64 detections lie in the last window rows and link into one group, and at
`GAP` 12 with short lines the deadline comes only 1,700 to 2,600 pixel
clocks after the last input line, which is likely too little for the late
work and the grouping of a burst at the end. Every other frame is carried at
3 clocks of blanking or less. The row scenes of the two widest geometries need the
largest `GAP`. A first run of the same search over six of the geometries,
with 30 lines of vertical blanking and blanking searched only down to 16
clocks, gave the same `GAP` figures and the dot blanking figures within one
clock (95 for 48x48), so the frame spacing does not move them.

Two crossings moved on their repeat: 1280x96 with the row scene was late at
`GAP` 6 in the search and carried on the repeat, and 320x240 with the row
scene was carried at 2 clocks of blanking in the search and late on the
repeat. A crossing is therefore known to about one `GAP` line or a few
clocks of blanking, since the sensor and oscillator clocks drift.

## Not checked

- Geometries other than the eight listed, and any combination of a reduced
  `GAP` with reduced blanking.
- Cascades heavier than `avg5`, and scenes whose late load is heavier in the
  last rows. The row scene and the dots each stress one side only, and no
  scene combines 64 detections in the last rows with a load of 5 evaluations
  a window.
- Other arrangements of 64 detections, for example 64 separate groups.
  The widest dot scenes have 16 groups of 4.
- Irregular line timing, stalls and more than one seed. No `OVERRUN` was seen,
  so the strips were not brought near their limit by these frames.
- The joined netlist.
