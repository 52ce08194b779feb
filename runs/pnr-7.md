# First routed whole design

With four late lanes on one bus (`runs/late-four-lanes.md`) the whole design
packs to about 71% of the device, near the three-lane probe that router1 had
routed at 67% (`runs/pnr-5.md`). Attempt 7 placed and routed it with the
static placer and router1, with the clock constraints of
`constraints/kb_top.lpf` and no allow-fail option, on 2026-12-23. The runs
were made in copies of the tree, side by side with simulation jobs.

| Run | Commit | Command | TRELLIS_COMB | Result |
|---|---|---|---|---|
| W1 | 8c97282 | `make synth pack pnr SEED=1 ROUTER=router1` | 60,467 (72.3%) | Routed, 433 s of annealing and 2,591 s of routing |
| P3 | 7a4f4ec, `LATE_LANES` = 3 | `make probe-lanes PROBE_LANES=3 ROUTER=router1` | 54,315 (64.9%) | Routed, 583 s of annealing and 5,659 s of routing |
| W2 | 8c97282 | `make pnr SEED=2 ROUTER=router1` | 60,467 (72.3%) | Routed, 623 s of annealing and 7,953 s of routing |
| W3 | 8c97282 | `make pnr SEED=3 ROUTER=router1` | 60,467 (72.3%) | 44,703 arcs left after 8,096 s of routing, still running when this record was written |
| W4 | 8c97282 | `make pnr SEED=4 ROUTER=router1` | 60,467 (72.3%) | Log cut in placement when the disk filled, still running when this record was written |
| A1 | 7a4f4ec | `make pnr SEED=1 ROUTER=router1` | 59,063 (70.6%) | 61,097 arcs left after 6,926 s, stopped |
| A2 | 7a4f4ec | `make pnr SEED=2 ROUTER=router1` | 59,063 (70.6%) | Routed; nextpnr wrote the routed design and its report at 06:55, about 10,000 s after the start, but its log was cut (below) |

W1 is the design as built: four lanes, the strip ports split by tile column
parity and the registered detection handshake. P3 is the design of 7a4f4ec
built with three lanes through the package, which is a working design with
one lane fewer, not a tied-off probe. A1 was stopped to free its core once W1
had routed, which leaves seed 1 of 7a4f4ec unrouted and the difference
between W1 and A1 unexplained beyond the changed netlist.

## Timing of W1

From `build/flow/seed1/summary.txt` (`tools/pnr_report.py` on nextpnr's
report):

```
clock                                        achieved  target  result
$glbnet$clk_capture                             87.62   74.25  PASS
$glbnet$clk_control                             96.76   50.00  PASS
$glbnet$clk_engine                              54.26   75.00  FAIL
$glbnet$clk_output                              96.82   74.25  PASS
$glbnet$sensor_pclk$TRELLIS_IO_IN              729.39   74.25  PASS
$glbnet$spi_sck$TRELLIS_IO_IN                  149.79   25.00  PASS

resource          used  available
TRELLIS_COMB     60467      83640   72.3%
TRELLIS_FF       44288      83640   53.0%
TRELLIS_RAMW       887      10455    8.5%
DP16KD             191        208   91.8%
MULT18X18D         102        156   65.4%
EHXPLLL              2          4   50.0%
hold violations: 0
```

Every clock but the engine clock is met, and nextpnr reports no hold
violation. The routed configuration packs with `ecppack --compress` (exit
status 0, 1,787,905 bytes; the bitstream is not kept). P3 gave the engine
clock 58.94 MHz, capture 89.90, control 115.22 and output 93.81 MHz, with no
hold violation.

The worst engine path of W1, 18.43 ns with 2.75 ns in 13 LUTs, runs from the
engine reset through lane 2's entry ready into the scheduler's survivor pop
and on to the ready flag of region 0:

    engine.frame.rst -> engine.lanes[2].lane.receiving     4.37 ns wire (88,17) to (115,73)
    lane entry_ready -> engine.scheduler.lane_ready         2 LUTs
    scheduler lane_ready -> pop                              4.75 ns wire (112,60) to (16,63)
    pop -> g_region[0].cache_count -> g_region[0].ready      5 LUTs

Two long wires carry 9.1 ns of it. The lane's ready depends on the reset and
reaches the scheduler's pop in the same cycle, and the scheduler sits at the
far left edge while lane 2 sits at the right. P3's worst path is the same
kind, from the engine reset through lane 2 to the scheduler's `ahead` flags
(16.97 ns). A registered lane ready, without the reset in it, would cut both.

A2 routed, but the disk of the machine filled for a few minutes while it ran,
and its log stops at 13,179 arcs left after 7,693 s of routing. Its summary
therefore fails (`pnr_report: FAIL: the log shows no routing step, so hold
was never analysed`), and its hold result and routing time are unknown.
nextpnr's report, written at the end, gives the routed frequencies:

| Clock | A2 achieved | Target |
|---|---|---|
| `clk_engine` | 63.15 MHz | 75 MHz, fails |
| `clk_capture` | 98.66 MHz | 74.25 MHz |
| `clk_control` | 85.36 MHz | 50 MHz |
| `clk_output` | 100.59 MHz | 74.25 MHz |
| `sensor_pclk` | 663.57 MHz | 74.25 MHz |
| `spi_sck` | 157.80 MHz | 25 MHz |

Its worst engine path is the detection handshake, from lane 0's output count
through grouping's choice to lane 1's output bypass, with wires of 2.50 and
1.93 ns. 8c97282 registers that handshake (`runs/detection-ready-path.md`),
and it is not on W1's worst path. The two netlists differ, so the seeds
cannot be compared with each other.

## Seed 2 of 8c97282

W2 routed on the same netlist as W1, three times slower, with every clock
but the engine clock met and no hold violation:

| Clock | W1 (seed 1) | W2 (seed 2) | Target |
|---|---|---|---|
| `clk_engine` | 54.26 MHz | 61.70 MHz | 75 MHz, fails |
| `clk_capture` | 87.62 MHz | 79.38 MHz | 74.25 MHz |
| `clk_control` | 96.76 MHz | 76.46 MHz | 50 MHz |
| `clk_output` | 96.82 MHz | 98.21 MHz | 74.25 MHz |
| `sensor_pclk` | 729.39 MHz | 663.57 MHz | 74.25 MHz |
| `spi_sck` | 149.79 MHz | 136.09 MHz | 25 MHz |

W2's worst engine path, 16.21 ns with 2.96 ns in cells, runs from scanner
B's output queue (`head_valid`) through its fetch and `frame_done` into the
frame controller's state, with a 4.74 ns wire to the frame controller's
`group_idle` term. The engine's worst paths thus change with the seed, and
each has one or two wires of 4 to 5 ns across the device.

## Placement

`pnr-7-placement.png` is W1 (`tools/placement_png.py` on the routed design,
one colour a unit at depth 2). The scanners (red and green) take much of the
left side and the lower edge, and the four lanes spread over the middle and
the right, far from the scheduler at the left edge. `pnr-7-lanes3-placement.png`
is P3.

## Not done

Seeds 1 and 2 of 8c97282 routed. Seeds 3 and 4 had not finished when this
record was written, and the log of seed 4 was cut in placement when the
disk filled, so the release's four seeds are not reported. The engine clock misses by 28%,
so the design does not close. The clock crossings' routed delays were not
compared with their bounds, and the routed netlist was not simulated.
