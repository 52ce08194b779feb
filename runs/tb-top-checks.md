# Top-level testbench: detection limit, luma registers and irq_n

The top-level testbench did not reach `DETECTION_LIMIT`, read no luma
statistics register and never looked at `irq_n` (README known issue 12).
Three checks were added to `tb/top`, all from the interface description and
the control and metadata chapters of the specification, and run on the RTL
of commit 8a6c20c. The Verilator build of `kb_top` was made once
(`make tb-build`, 15 min on two cores). Later changes to the testbench alone
skip verilation and rebuild in about 15 s.

## Detection limit

The new scenario `limit` loads a nine-stage cascade that the testbench
builds. Stage 0 passes a window only when a bright pixel (raw 1000) sits on
the top-left cell of its feature, stages 1 to 4 demand flat cells around it,
and stages 5 to 8 pass everything, so every detection also goes through a
late lane. On a flat field (raw 400) each pixel then gives one scale-0
detection, and pixels 15 or more apart give a few more at scales 1 to 3
(106 detections from 65 pixels). The scenario first checks with the model that each 192 x 108
scene gives the intended counts, and stops if one does not. With 370 clocks
of line blanking, grouping keeps up with a detection every seven pixels.

| Scene | Model | Design |
|---|---|---|
| flat field | 0 records | 0 records, `LUMA_SUM` 2,073,600 |
| 265 pixels at a pitch of 7 | 256 raw, 1 record, `MEMBERS` 256 | same, `RAW_DETECTIONS` 256 |
| 266 pixels | 257 raw, `WITHHELD`, `DETECTION_LIMIT` | same |
| 65 pixels at a pitch of 15 by 16 | 47 groups, four embedded lines full | same |
| 66 pixels | 48 groups, `WITHHELD`, `DETECTION_LIMIT` | same |
| 435 pixels at a pitch of 6 | 398 raw, `WITHHELD`, `DETECTION_LIMIT` | same |
| 65 pixels again | 47 groups | same |

```
PASS frame 3 payload: number 2, flags WITHHELD|DETECTION_LIMIT, 0 records
PASS limit 257 raw detections: WITHHELD|DETECTION_LIMIT, 0 records
PASS frame 4 payload: number 3, flags none, 47 records
PASS frame 5 payload: number 4, flags WITHHELD|DETECTION_LIMIT, 0 records
PASS limit interrupts
48 passed, 0 failed
```

The payloads are compared byte for byte with the model, as for every frame.
`IRQ_ENABLE` holds `WITHHELD` alone in this scenario, and `irq_n` fell
exactly three times, once for each withheld frame. The scenario ends with a
1280 x 64 frame at `BLACK_LEVEL` 64 and `GAIN` 700, whose sum of squares
(5,163,930,912) needs `LUMA_SQUARES_HIGH`. It simulates 11.4 ms, in 72 s
with four scenarios running at a time.

## Luma statistics

The register burst read after every undisturbed frame now covers 0x10 to
0x18. `LUMA_SUM` and `LUMA_SQUARES` must equal the sums that the testbench
computes from the samples it drove, for the last input frame that ended with
the configured geometry. A malformed frame leaves the previous frame's
values. The model's `luma_sum` and `luma_squares` are compared with the
testbench's own sums for every well-formed frame, and agreed in every run.

## irq_n

The testbench now writes `IRQ_ENABLE` after `ENGINE_ENABLE` and acts as an
interrupt host: while `irq_n` is low it reads `EVENTS` and clears the enabled
bits it read. It keeps its own copy of `EVENTS` and `IRQ_ENABLE` from what the
pins show (headers, malformed input frames, refused features, the clock stop,
its own SPI writes), each change inside a window, and at the end of the run
it checks that `irq_n` was low exactly while the expected
`EVENTS & IRQ_ENABLE` was not zero, wherever that was settled. Every `EVENTS`
read is also compared with the copy. `deadline` enables `LATE` alone, and
`irq_n` fell for the 7 late frames and for none of the 8 in time.
`malformed` enables `MALFORMED_INPUT` and `WITHHELD`.

`control_reset` fails on the new check. The interrupt host is held off
before the reset, so `HEADER_SENT` keeps `irq_n` low when the oscillator
stops. The control section says `irq_n` is high during the control reset,
but the pin stays low until the control clock returns:

```
scenario: oscillator stopped at 7494.6 us
FAIL irq_n against EVENTS and IRQ_ENABLE: irq_n low from 7495.579 to 7502.143 us with no enabled event
31 passed, 1 failed
```

In `kb_registers` the flop that drives `irq_n` has a synchronous reset, and
the control clock stops while the upper-right PLL is unlocked, so the pin
holds its value through the 5 µs stop and the relock. `sensor_reset_n` comes
from the same kind of flop. The RTL was not changed. `tb-control_reset` is a
CI target and will fail until the RTL or the specification changes.

## Runs

`make -k -j4 tb-selftest tb-normal3 ... tb-control_reset tb-limit`, four
scenarios at a time. The earlier figures are those of the verification
chapter, from the RTL of 10:33 UTC.

| Scenario | Before, passed / failed | After, passed / failed | After, wall time |
|---|---|---|---|
| `normal3` | 29 / 0 | 31 / 0 | 72 s |
| `normal5` (known miss) | 25 / 4 | 27 / 4 | 129 s |
| `malformed` | 48 / 0 | 50 / 0 | 86 s |
| `reset_capture` | 38 / 0 | 40 / 0 | 79 s |
| `reset_engine` | 36 / 0 | 38 / 0 | 75 s |
| `reset_output` | 40 / 0 | 42 / 0 | 76 s |
| `deadline` | 61 / 0 | 67 / 0 | 146 s |
| `glitch` | 43 / 0 | 45 / 0 | 74 s |
| `feature` | 22 / 0 | 24 / 0 | 56 s |
| `limit` | none | 48 / 0 | 72 s |
| `fv_lead` | 17 / 0 | 19 / 0 | 44 s |
| `load` | 38 / 0 | 40 / 0 | 59 s |
| `clock_stop` | 27 / 0 | 29 / 0 | 60 s |
| `control_reset` | 29 / 0 | 31 / 1 | 61 s |

After the last edit, `make -j3 tb-normal3 tb-deadline tb-limit` gave
`31 passed, 0 failed`, `67 passed, 0 failed` and `48 passed, 0 failed` in
59, 128 and 71 s, and `make tb-selftest` passed.

Each new check was seen to fail once on a wrong expectation, with the new
`--skew` option of `tb_top` on the design, and with two new planted faults
of the stand-in design in `tb-selftest` (7 of 7 caught):

| Command | Result |
|---|---|
| `tb_top --scenario normal3 --skew luma` | 25 passed, 6 failed: `frame 1 registers: LUMA_SUM 2212140, frame 1 gives 2212141` |
| `tb_top --scenario normal3 --skew irq` | 30 passed, 1 failed: `irq_n high from 6844.987 to 7424.993 us while EVENTS bit 0 is set (header of frame 1) and enabled` |
| `tb_top --scenario limit --skew limit` | 45 passed, 3 failed: `frame 3 payload: withheld with WITHHELD\|DETECTION_LIMIT, the model reports it with 0 records` |
| `tb-selftest`, fault 6 (`LUMA_SUM` one too high) | `frame 1 registers: LUMA_SUM 2212141, frame 1 gives 2212140` |
| `tb-selftest`, fault 7 (`irq_n` stuck high) | `irq_n high from 5798.823 to 6271.983 us while EVENTS bit 0 is set (header of frame 1) and enabled` |

## Not checked

`tb-coverage`, `tb-full` and the rest of `make test` were not run. `irq_n` is
not judged from power-up to the first correct `ID` read, because simulation
starts every flop at 0, nor inside the windows of uncertain changes (it was
judged over 78% to 99.9% of each scenario). `OVERRUN` is never enabled,
because a late header hides it. `sensor_reset_n` during a control reset is
not checked. In `normal3`, `deadline` and `malformed` every frame has the
same luma statistics, so only `limit` would catch a luma register that kept
an older frame's value. The README's known issue 12 and the known-miss list
are outside the files of this change and still describe the old state.
Against the stand-in design, `normal3`, `normal5`, `feature`, `limit` and
`fv_lead` pass, and the other scenarios fail as before, because it models no
resets, clock loss or capture registers.
