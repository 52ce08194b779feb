# Late side: lane count and band width in the cycle model

Before the late lanes were changed for area, the cycle model was run with
fewer lanes and narrower bands, and once with the RTL's own segment rule, to
see which saving it could carry. Every run is `build/perf/kbcycle --full
--loop 10 --table-read 6` plus the options below, on the model of commit
f8b88f4 (unchanged at 6a84ae5), on 2026-12-21, three frames a scenario.

| Run | Options | What it models |
|---|---|---|
| r24l7 | `--band-rows 24` | The RTL: one 24-row band a window row, 7 lanes |
| r24l6 | `--band-rows 24 --lanes 6` | The same with 6 lanes |
| r28l6 | `--lanes 6` | 28-row bands for up to five window rows, 6 lanes |
| r28l5 | `--lanes 5` | The same with 5 lanes |
| b64, b48, b32 | `--band 64`, `48`, `32` | 28-row bands, 7 lanes, segments within 64, 48 or 32 columns |

The plan run with 28-row bands, 96 columns and 7 lanes is run (a) of
`runs/late-side-study.md`: it carries every scenario that should be carried,
with `plan`, `targets`, `band-40`, `band-40-split` and `lower-third-split`
below the 85% issue mark.

| Scenario | r24l7 | r24l6 | r28l6 | r28l5 | b64 | b48 | b32 |
|---|---|---|---|---|---|---|---|
| `plan` | overrun, 466.8 | overrun, 506.7 | issue, 7.8 | issue, 7.9 | issue, 8.2 | issue, 9.1 | overrun, 490.3 |
| `split-100` | overrun, 201.9 | overrun, 289.9 | PASS, 8.7 | overrun, 97.8 | PASS, 8.8 | issue, 10.6 | overrun, 229.8 |
| `split-248` | overrun, 180.0 | overrun, 293.5 | overrun, 118.7 | overrun, 273.1 | overrun, 57.1 | overrun, 118.5 | overrun, 233.9 |
| `targets` | overrun, 469.3 | overrun, 511.7 | issue, 8.0 | issue, 7.9 | issue, 8.3 | issue, 8.8 | overrun, 478.3 |
| `band-40` | overrun, 337.9 | overrun, 403.1 | issue, 7.9 | overrun, 115.3 | issue, 8.3 | overrun, 84.6 | overrun, 592.8 |
| `band-40-split` | overrun, 350.5 | overrun, 414.8 | overrun, 42.1 | overrun, 109.5 | issue, 9.1 | overrun, 67.8 | overrun, 355.4 |
| `lower-third-split` | overrun, 362.5 | overrun, 425.9 | tail, 40.8 | overrun, 91.8 | tail, 21.1 | tail, 36.4 | overrun, 391.6 |
| Summary line | 2 passed, 7 failed | 2, 7 | 3, 6 | 2, 7 | 3, 6 | 2, 7 | 2, 7 |

Each cell gives the verdict (PASS, or the first reason of a FAIL: strip
overrun, tail over budget, issue below target) and the worst tail in lines
after line 720 (17.5 allowed). The two scenarios that should be withheld
(`lower-third`, `lower-third-overload`) are withheld in every run.

The RTL's segment rule fails even the plan cascade. With one 24-row band for
every window row the lanes reload six or seven tile rows for each row of
survivors, and in r24l7 they spent 73.2% of their time only loading
(`lane cycles: 140.7% held, 73.2% loading only` in `band-40-split`), so the
strips overrun from line 150 on. This is the cause of the `OVERRUN` that
`tb-normal5` and `tb-full` show. Six or five lanes, and segments narrower
than 96 columns, each withhold more than the plan run does: no saving of
lanes or band columns keeps the worst split (`split-248`) carried.

What followed: the band keeps its 96-column segments but stores them in a
ring of four tile columns, which cuts the band's distributed RAM to a third
and leaves the segment rule alone (late chapter of the specification, "Band
cache" and "Band load"). Its cost in issue rate comes from the model's ring
option (`runs/late-ring-model.md`).

Not run: the binned rule with fewer lanes, and any lane count or band width
with the RTL's loop at other table latencies.
