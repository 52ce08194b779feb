# Top-level scenarios: portrait sizes and an engine reset in the embedded lines

Two scenarios were added to the top-level testbench and to `TB_SCENARIOS`,
so that CI runs them. Both are written from the interface description and
the specification, and both fail on the RTL of f71be63, which this change
leaves as it was. Each frame is checked by the scoreboard as in every other
scenario (video, timing, payload byte for byte against the model, registers,
`irq_n`), and each scenario adds checks of its own.

| Scenario | Simulated | Wall time | Result on f71be63 |
|---|---|---|---|
| `portrait` | 9.5 ms | 19 to 22 s | 40 passed, 10 failed |
| `reset_embedded` | 4.1 ms | 9 to 14 s | 48 passed, 2 failed |

The wall times are those the testbench reported in the runs made for this
record, without the build. Seeds 2 and 3 give the same failures.

## portrait

`WIDTH` may be as small as 48 and `HEIGHT` as large as 720, so a frame can
have a scale that is narrower than a window but at least a window tall.
Such a scale has no windows (section "Scale sizes"), and a frame that
averages five evaluations a window or fewer must be carried with its records.
The scenario loads the first four stages of the `limit` cascade, which pass
only a window whose stage 0 cell holds a single bright pixel, and plays one
frame at each size with two to eight such pixels. The model gives 1.001 to
1.008 evaluations a window and two to eight records. `sensor_fv` leads the
first line and trails the last by 10 clocks, with 370 clocks of line
blanking, 30 blank lines, `FV_FILTER` 100 and `GAP` 20.

| Size | Scale narrower than 24, 24 or taller | Header on f71be63 | Required |
|---|---|---|---|
| 48 x 48 | none | flags 0, 2 records | flags 0, 2 records |
| 48 x 49 | 2 (23 x 24) | `WITHHELD`, `LATE` | flags 0, 2 records |
| 48 x 100 | 2 (23 x 49) | `WITHHELD`, `OVERRUN` | flags 0, 3 records |
| 48 x 300 | 2 (23 x 149) | `WITHHELD`, `OVERRUN` | flags 0, 8 records |
| 64 x 300 | 3 (21 x 105) | `WITHHELD`, `OVERRUN` | flags 0, 8 records |
| 96 x 200 | 4 (23 x 49) | `WITHHELD`, `OVERRUN` | flags 0, 6 records |
| 160 x 100 | none | flags 0, 3 records | flags 0, 3 records |

```
FAIL portrait 48x49: flags WITHHELD|LATE with 0 records, expected none and the model's 2 records (scale 2 is 23x24)
FAIL portrait 48x100: flags WITHHELD|OVERRUN with 0 records, expected none and the model's 3 records (scale 2 is 23x49)
FAIL portrait 64x300: flags WITHHELD|OVERRUN with 0 records, expected none and the model's 8 records (scale 3 is 21x105)
FAIL portrait 96x200: flags WITHHELD|OVERRUN with 0 records, expected none and the model's 6 records (scale 4 is 23x49)
```

Each failing size also fails its payload check (`frame 2 payload: withheld
with WITHHELD|LATE, the model reports it with 2 records`). The 160 x 100
frame comes after the five failing ones and is exact, so a failing frame does
not hold back the next one.

## reset_embedded

An engine reset withholds a frame whose handoff never arrives (section
"Reset of one domain"). A frame whose handoff was accepted and whose header
has left must still be followed by its own records, with a CRC that matches
the header. The scenario plays 128 x 64 frames that alternate between a scene
with five records and one with nine, so that frame 3 (nine records) is the
fourth commit and is held in record buffer 1 while buffer 0 holds frame 2.
`CONTROL` is written with `ENGINE_RESET` so that the word takes effect at
byte 46 of the first embedded line of frame 3, 30 bytes after its header,
and cleared 3 µs later. The reset returns the fill pointer to buffer 0, so
the same is done to frame 6, the third commit after it, in buffer 0.
`HEADER_SENT` is left out of `IRQ_ENABLE`, so that no interrupt service holds
the bus when a reset is due.

Frame 3 keeps its header (flags 0, nine records, CRC 0x0ef8289b), but from
byte 64 the output sends frame 2's records from buffer 0. The output side of
`kb_record_handoff` clears its read buffer on its reset, which the reset
controller asserts together with the engine reset.

```
FAIL frame 4 payload: byte 64 (records) is 0x4d, expected 0x4f; 9 records, expected 9
  reset_embedded frame 4 (number 3) records from buffer 1: payload byte 64 (record 3) differs from the frame's own records, bytes 64 to 95 are those of frame 3 (number 2) in the other buffer
  reset_embedded frame 4 (number 3) records from buffer 1: header CRC 0x0ef8289b, the bytes sent give 0x34bcde37
PASS reset_embedded frames 5 to 6 after the reset: 2 of 2 carried
PASS reset_embedded frame 7 (number 6) records from buffer 0: 5 records, CRC 0x17168dbb
PASS reset_embedded frames 8 to 9 after the reset: 2 of 2 carried
```

The testbench names frames by the order of their accepted starts from 1, so
frame 4 is frame number 3. The frame in buffer 0 passes, as expected,
because the cleared read buffer still points at it. No frame was in flight
at either reset, because the next start comes after the embedded lines, so
every later frame must be exact. The rule for a frame that started before
the engine left reset (exact, or `WITHHELD`, `LATE` and `ENGINE_ABORT`
alone) is coded but was not exercised.

As a check of the checks, a scratch copy of the RTL was built in which the
output side keeps its read buffer through the reset (one assignment removed
from `kb_record_handoff.sv`). `reset_embedded` passed on it with 50 passed
and 0 failed on seeds 1 to 3. The copy is not part of this change, and the
RTL fix itself is left to the design. No corrected RTL for `portrait` was
run.

## CI

Both scenarios are in `TB_SCENARIOS` and not in `tests/known_misses.tsv`, so
`make test` reports them as failures until the RTL is corrected. `make
tb-selftest` still passes against the stand-in design.

## On the corrected RTL

The segment scheduler now reads a scale narrower than a window as height 0,
so it is complete at frame start, and loads its keep row with all ones,
as the scanner does for every scale without windows (9bdbe2b). The record
handoff's read buffer is now reset only by the output domain's own reset
(f4f84b5). On 3fd79c2:

```
make tb-portrait        50 passed, 0 failed
make tb-reset_embedded  50 passed, 0 failed
```
