# Top-level testbench: irq_n at power-up, OVERRUN as an interrupt, luma from frame to frame

The top-level testbench left three gaps (README known issue 11). `irq_n` was
not judged from power-up to the first `ID` read, `OVERRUN` was never enabled
as an interrupt, and in `normal3`, `deadline` and `malformed` every frame had
the same luma sums, so a statistics register that kept an older frame's value
passed there. All three are closed in `tb/top` and `mk/tb.mk`, from the
register and interrupt rules of the interface description and the control
and metadata chapters of the specification. The RTL, at commit 36fe538, was
not changed.

## irq_n at power-up

The control section has `irq_n` high during the control reset, which is
asserted from power-up until the upper-right PLL locks, and `IRQ_ENABLE`
resets to 0, so the pin must stay high until the host first writes
`IRQ_ENABLE`. The testbench left this span unjudged because simulation
started the pin's flop at 0. Since c00d093 the flop is set asynchronously by
the control reset copy, whose synchronizer starts asserted, so the pin is high
from the first evaluation. The new check `irq_n from power-up to the first ID
read` samples the pin at every evaluation of the design up to the end of the
first read that returns the correct `ID`. The kernel evaluates the design at
every edge of the behavioural PLLs' clocks, so every control clock is among
the samples.

```
PASS irq_n from power-up to the first ID read: high at all 3147 samples from 0.001 to 7.206 us
```

## OVERRUN and WRITE_REFUSED as interrupts

The new CI scenario `overrun` runs one `avg3` frame on `uniform_192x108`,
then loads `avg3` with every threshold at -131,072 except the last at
131,071. Every window then runs all 32 stages, 24 late evaluations a window
against the sustained-load limits of 2.76 (dense) and 4.32 (sparse) in the
rates chapter, so every frame must overrun. Only `STAGE_COUNT` and the 32
`STAGE_PARAM` words are written (0.08 ms of SPI traffic), because the engine
keeps the responses it already holds. Two frames run with this model, then
`avg3` is restored for a last frame. `IRQ_ENABLE` holds `OVERRUN` and
`WRITE_REFUSED`.

The metadata chapter hands an overrun frame off when its `END` mark is
taken, and the control section raises `OVERRUN` from that frame report. The
testbench therefore expects `EVENTS.OVERRUN` from 0.5 µs before to 2 µs after
the accepted frame end, the window it already uses for `MALFORMED_INPUT`, and
tracks the bit in this scenario only. `WRITE_REFUSED` was enabled in every
scenario but never raised, so the scenario also writes `STAGE_COUNT` once in
the middle of the first heavy frame, while the engine scans.

```
PASS frame 2 payload: number 1, flags WITHHELD|OVERRUN, 0 records
PASS frame 3 payload: number 2, flags WITHHELD|OVERRUN, 0 records
PASS overrun refused model write
PASS overrun frames: irq_n fell 0.37 us, 0.37 us after the accepted frame ends
PASS overrun interrupts: 3 assertions
PASS irq_n against EVENTS and IRQ_ENABLE: 3 assertions, judged over 99.8% of 8.383 ms
28 passed, 0 failed
```

The refused write left `STAGE_COUNT` at 32 and `MODEL_VALID` set, and the
frames before and after the heavy model were exact. `OVERRUN` was not enabled
in `normal5`. Its overruns are the listed known miss, the testbench does not
expect them, and a late header would hide the bit.

## Luma from frame to frame

Mirroring and flipping a scene keeps its luma sums, so the three scenarios
now change the luma settings between frames. The interface applies a new
`BLACK_LEVEL` or `GAIN` at the next accepted frame start. In `normal3` the next frame's `BLACK_LEVEL`
(12 *k*) and `GAIN` (272 or 240) are written in the middle of each frame. In
`malformed` each pair of a malformed and a good frame gets the same settings,
written before the pair. In `deadline` `BLACK_LEVEL` rises by 4 a frame at
unity gain, which lowers every luma value by exactly 1, so the scale 0 LBP
codes stay as they were and the sweep sees nearly the same engine work.
`overrun` changes the settings as `normal3` does.

| Scenario | `LUMA_SUM` of consecutive frames |
|---|---|
| `normal3` | 2,212,140, 2,281,241, 1,954,075, 2,149,769, 1,838,776, 2,016,288 |
| `deadline` | 3,840,749 falling by 36,864 (one per pixel) each frame to 3,361,517 |
| `malformed` | each good frame as in `normal3`, each malformed frame leaving the one before |

The stand-in design took `BLACK_LEVEL` and `GAIN` at the end of a frame. It
now takes them at the frame start, as the interface gives, so `normal3` still
passes against it.

## Each new check on a bad input

Three faulty copies of `rtl/` were made in `build/tb/faulty` (not committed)
and verilated with the new testbench.

| Copy | Change | Scenario | Result |
|---|---|---|---|
| `irq_sync` | the pin flops with a synchronous reset only, as before c00d093 | `normal3` | 31 passed, 1 failed: `irq_n from power-up to the first ID read: irq_n low at 838 of 3655 samples, from 0.001 to 2.580 us` |
| `overrun_enable` | `irq_n` ignores `IRQ_ENABLE` bit 6 | `overrun` | 25 passed, 3 failed: `overrun frames: irq_n did not fall within 2 us of the end of frame 2 (and 1 more)`, `irq_n high from 7278.608 to 7342.488 us while EVENTS bit 6 is set (frame 2 overrun) and enabled` |
| `luma_lag` | the luma registers show the report before the latest | `normal3` | 26 passed, 6 failed: `frame 2 registers: LUMA_SUM 2212140, frame 2 gives 2281241` |
| | | `deadline` | 50 passed, 14 failed |
| | | `malformed` | 42 passed, 9 failed |
| | | `overrun` | 24 passed, 4 failed |

The unchanged testbench, built against the `luma_lag` copy, failed `normal3`,
`deadline` and `malformed` only at frame 1, whose registers still read 0
(30/1, 66/1 and 48/2), and `limit` at every frame (40/8). Two planted faults
were added to the stand-in design for `tb-selftest`: `irq_n` low until the
first `ID` read (fault 8, in `fv_lead`) and the luma registers one frame
behind (fault 9, in `normal3`). Fault 9 passes `fv_lead`, whose frames share
their luma (20 passed, 0 failed).

```
tb-selftest: fault 8 caught: FAIL irq_n from power-up to the first ID read: irq_n low at 317 of 646 samples, from 0.001 to 1.280 us
tb-selftest: fault 9 caught: FAIL frame 2 registers: LUMA_SUM 2212140, frame 2 gives 2281241 (and 1 more)
```

`tb-selftest` now also fails when a faulty run exits with an error but
without a failed check, so a crash is no longer taken for a caught fault.

## Runs

Before: the testbench of 36fe538, verilated into `build/tb/before` against
the same RTL and run with `tb_top --scenario NAME --cases tests/cases`, four
at a time. After: `make -k -j4 tb-selftest tb-normal3 ... tb-control_reset`
with `overrun` added to `TB_SCENARIOS`. All runs were on four cores, with
a Verilator build sharing them during the after runs, so the wall times are
only a rough guide.

| Scenario | Before, passed / failed | After, passed / failed | After, wall time |
|---|---|---|---|
| `normal3` | 31 / 0 | 32 / 0 | 62 s |
| `normal5` (known miss) | 27 / 4 | 28 / 4 | 105 s |
| `malformed` | 50 / 0 | 51 / 0 | 70 s |
| `reset_capture` | 40 / 0 | 41 / 0 | 65 s |
| `reset_engine` | 38 / 0 | 39 / 0 | 56 s |
| `reset_output` | 42 / 0 | 43 / 0 | 62 s |
| `deadline` | 67 / 0 | 64 / 0 | 84 s |
| `glitch` | 45 / 0 | 46 / 0 | 50 s |
| `feature` | 24 / 0 | 25 / 0 | 28 s |
| `limit` | 48 / 0 | 49 / 0 | 39 s |
| `overrun` | none | 28 / 0 | 35 s |
| `fv_lead` | 19 / 0 | 20 / 0 | 34 s |
| `load` | 40 / 0 | 41 / 0 | 43 s |
| `clock_stop` | 29 / 0 | 30 / 0 | 48 s |
| `control_reset` | 32 / 0 | 33 / 0 | 45 s |

Every scenario gains the power-up check. `deadline` has one frame fewer,
because its sweep crossed at `GAP` 17 with line blanking 67 to 68, where the
unchanged testbench crossed at `GAP` 18 with 64 to 65. `normal5` fails as
listed, on frames 2, 4 and 6 (`row_256x144`), withheld with `OVERRUN`. After
a last edit of comments and of the stand-in design, `make -k -j4 tb-selftest
tb-normal3 tb-deadline tb-malformed tb-limit tb-overrun` gave the same
counts, with all nine planted faults caught.

## Not checked

`make test`, `tb-coverage` and `tb-full` were not run, and the line coverage
with `overrun` is not known. `sensor_reset_n` from power-up is not checked.
The 2 µs `OVERRUN` window rests on the measured 0.37 µs from the accepted
frame end, because no document bounds the time from the frame end to the
engine's `END` mark. `overrun` fails against the stand-in design, which
models no overrun. The README's known issue 11 and its count of CI scenarios
are outside the files of this change and still describe the old state.
