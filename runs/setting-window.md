# Settings written near a frame start: where each domain takes them

The Registers section used to say that a change takes effect at the next
accepted frame start, and then that a `GAP`, `BLACK_LEVEL` or `GAIN` write
ending up to 0.1 µs after the rise could still take effect in that frame.
`setting_write` failed on the first sentence (67 passed, 14 failed on
7ea03da, `runs/size-write-test.md`). The second does not hold when a frame
starts while the engine still works on the one before, because the engine
takes `BLACK_LEVEL` and `GAIN` with the frame's `START` mark, and a `START`
that meets an open frame waits for its abort.

The rule is now a window. A write takes effect in a frame when it ends at
least 2.5 µs (sizes, `FV_FILTER`) or 0.3 µs (`GAP`, `BLACK_LEVEL`, `GAIN`)
before the first `sensor_lv` rise, and in the next frame when it ends after
the rise (sizes, `FV_FILTER`), more than 0.1 µs after it (`GAP`) or more than
2 µs after it (`BLACK_LEVEL`, `GAIN`). The bounds are derived in the control
chapter from the take points below.

## Take points, measured

The take points were read off one run of `setting_write` (seed 1) on the RTL
of ae9fef7, with temporary `$display` lines added to a scratch copy of the
RTL at the sensor pins, the sensor receiver, the SPI slave, the output's
frame take-up and the engine frame controller. The copy was not kept, so this
run cannot be repeated from the tree. Times are from the `sensor_lv` pin rise
of each of the 15 frames, or from the SPI edge that ends the word.

| Event | Measured | Cycle count |
|---|---|---|
| I/O cell samples the rise | +6.73 ns | testbench drives `sensor_lv` half a clock ahead |
| `start_event` registered | +33.66 ns | 2 capture clocks after the sample |
| `START` high word written to the engine FIFO | +74.06 ns | 5 capture clocks after the sample |
| Output takes `GAP` (frame take-up) | +208.72 to +208.75 ns | 15 capture clocks after the sample (*D* = 16) |
| Engine takes the `START` mark, between frames | +207.83 to +220.73 ns | 10 or 11 engine cycles after the FIFO write |
| `GAP` first usable at the output | word +145.7 to +169.6 ns (6 writes) | at least 5 control cycles and 3 output clocks |
| `BLACK_LEVEL` or `GAIN` first usable in the engine | word +142.0 to +165.8 ns (9 writes) | at least 5 control cycles and 3 engine cycles |

## Bounds, derived

| Setting | Latest take after the rise | Earliest use after the word | Bound after the rise |
|---|---|---|---|
| `WIDTH`, `HEIGHT`, `FV_FILTER` | 1 capture clock after the sample, at most 27 ns | more than 140 ns (2.3 µs for a size) | 0 |
| `GAP` | 16 capture clocks after the sample, at most 229 ns | more than 140 ns | 0.09 µs, stated as 0.1 µs |
| `BLACK_LEVEL`, `GAIN`, engine between frames | 228 ns | more than 140 ns | 0.09 µs |
| `BLACK_LEVEL`, `GAIN`, one abort | 228 ns + 65 cycles = 1.09 µs | more than 140 ns | 0.95 µs |
| `BLACK_LEVEL`, `GAIN`, two aborts | 228 ns + 130 cycles = 1.96 µs | more than 140 ns | 1.83 µs, stated as 2 µs |

No top-level scenario writes a setting near the start of a frame that finds
the engine still at work, so the abort rows were not run at the top level.

## Frame controller holds

The frame controller's unit bench (`make meta-test`) now times every `START`
mark from its first offer to its take and fails a wait over 131 cycles. Its
directed cases give exactly the waits of the derivation, and each checks that
`frame_config` keeps the `BLACK_LEVEL` and `GAIN` of the take cycle.

| Case | Wait | Aborts |
|---|---|---|
| `START` right behind a malformed `END` | 131 | 2 |
| `START` right behind an `END` taken with `strip_overrun` high | 131 | 2 |
| `detection_limit`, then `START` in the next cycle | 131 | 2 |
| Overrun abort with the clean `END` waiting, `START` right behind it | 66 | 1 |
| `START` while a scanned frame runs | 66 | 1 |
| `START` between frames, sizes there | 1 | 0 |

Over the whole bench 47 `START` marks were taken, the longest after 131
cycles, and the bench went from 42 to 67 checks, all passing. With the bound
lowered to 130 or any expected wait moved by one cycle, the bench fails. A
planted abort of 65 cycles (`make meta-plant`, row `frame_abort`) gives
133-cycle waits and 5 failures, where the bench before these checks passed
it with 42 of 42. Random mark streams of 20,000 frames on three seeds, run by
hand and not kept, never waited longer than 131 cycles. A `START` offered
while the report is summed waits 2 to 7 cycles without an abort.

## setting_write

The scenario now lands each word at -0.4, -0.1, 0, +0.3, +1.0 and +2.2 µs
(18 cases, 30 frames). A word inside the window leaves its frame open. The
frame is played at the new value in a forked copy of the simulation and is
then judged strictly at the value that came out exact, so a frame that mixes
the values fails.

| Commit | Rule | Result | Wall time |
|---|---|---|---|
| 7ea03da | former (next accepted frame start) | 67 passed, 14 failed | 21 s |
| ba8373f | window | 147 passed, 0 failed | 76 to 85 s |
| ba8373f, `--skew setting` | every word up to +2.2 µs expected in its frame | 85 passed, 22 failed | |

```
setting_write: -0.1 us: 3 cases, all exact; either GAP 14 to 20 new, BLACK_LEVEL 24 to 0 new, GAIN 320 to 256 new
setting_write: +0.0 us: 3 cases, all exact; either GAP 20 to 14 new, BLACK_LEVEL 0 to 24 new, GAIN 256 to 320 new
setting_write: +0.3 us: 3 cases, all exact; either BLACK_LEVEL 24 to 0 old, GAIN 320 to 256 old
setting_write: +1.0 us: 3 cases, all exact; either BLACK_LEVEL 0 to 24 old, GAIN 256 to 320 old
```

A build that registered the opposite of the probe's value, not kept, failed
all ten open cases (123 passed, 24 failed). `size_write` (195 passed,
0 failed), `size_lead` (136 passed, 0 failed) and `make tb-selftest` gave
the same results as before.
