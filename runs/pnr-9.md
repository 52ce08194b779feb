# Layout with one size a frame and the lane ready without reset

The design was laid out again after the frame sizes change (the capture
takes a frame's scale sizes with its size and sends them to the engine
beside the `START` mark) and after the engine reset was taken out of the
late lane's `entry_ready`. No ECO was made. Two netlists were laid out on
four seeds each, eight runs side by side, with `make synth` and
`make pnr-seeds` (static placer, router1, the constraints of
`constraints/kb_top.lpf`), started at 09:36 on 2026-12-24:

- 7ea03da, the RTL of the release (frame sizes and lane ready).
- 2d56c2d, the frame sizes change alone, to see what the lane ready is worth.

Pack of 7ea03da: 60,959 of 83,640 TRELLIS_COMB (72.9%), 44,783 flip-flops,
191 of 208 EBRs and 102 of 156 multipliers, against 60,802 COMB and 44,309
flip-flops on b060a8b. The frame sizes path adds about 470 flip-flops.

## Results on 7ea03da

| Seed | Routing | Engine | Capture | Control | Output | Hold | Crossings | Result |
|---|---|---|---|---|---|---|---|---|
| 1 (committed) | 12,196 s | 67.36 MHz | 85.73 | 85.89 | 98.52 | 0 | 18 of 18 pairs within | Engine misses |
| 2 | 110,269 arcs left after 18,455 s, stopped | not routed | | | | | | Not finished |
| 3 | 6,016 s | 70.51 MHz | 98.51 | 82.10 | 97.90 | 0 | 18 of 18 pairs within | Engine misses |
| 4 | 33,303 arcs left after 18,286 s, stopped | not routed | | | | | | Not finished |

Clock figures are in MHz against 75 (engine), 74.25 (capture and output)
and 50 (control). The committed seed routes again, with the engine clock at
67.36 MHz against 54.26 MHz on 8c97282, every other clock met and no hold
violation. Seeds 2 and 4 were in router1's tail when the results had to be
recorded and were stopped. `make pnr-seeds` still fails, because the
engine misses 75 MHz on every routed seed.

```
clock                                        achieved  target  result
$glbnet$clk_capture                             85.73   74.25  PASS
$glbnet$clk_control                             85.89   50.00  PASS
$glbnet$clk_engine                              67.36   75.00  FAIL
$glbnet$clk_output                              98.52   74.25  PASS
hold violations: 0
pos clk_capture -> pos clk_engine           1.86   10.00  PASS
pos clk_control -> pos clk_engine           3.23   10.00  PASS
pos clk_output -> pos clk_engine            7.84   10.00  PASS
crossings: 18 clock pairs bounded, all within their bounds
```

The routed pins of seeds 1 and 3 match the manifest (`make pnr-pins`, 334
passed each). The placement of seed 1 is in `runs/pnr-9-placement.png`.

## Results on 2d56c2d

| Seed | Routing | Engine | Capture | Control | Output | Hold |
|---|---|---|---|---|---|---|
| 1 | 16,731 s | 63.04 MHz | 97.91 | 87.33 | 98.14 | 0 |
| 2 | 10,539 s | 60.54 MHz | 85.16 | 91.07 | 96.83 | 0 |
| 3 | 7,803 s | 65.65 MHz | 88.41 | 82.28 | 96.42 | 0 |
| 4 | 10,932 s | 62.43 MHz | 85.44 | 79.35 | 97.62 | 0 |

Every crossing pair was within its bound on all four seeds. This netlist
routed on all four seeds, the release netlist on two, so routing still
depends on the seed and the netlist rather than on either change.

## Engine clock

Without the reset in `entry_ready`, the placer's estimate of the engine
clock rose from 45.7 to 46.4 MHz (2d56c2d) to 53.6 to 55.7 MHz (7ea03da),
and the routed clock from 60.54 to 65.65 MHz to 67.36 and 70.51 MHz. The
reset path is gone from the report. The worst path of both routed seeds
now runs inside lane 1, from its `active` or `request_column` register
through the tile request and the crossbar's target decode back to the
lane's `request_column` (14.85 ns on seed 1, 3.37 ns in cells; 14.18 ns
on seed 3), with wires of 1.3 to 1.7 ns between the lane and the crossbar.

## Not checked

The frame sizes crossing is judged with the capture-to-engine pair against
the pair's 10 ns bound (1.86 and 1.85 ns on the routed seeds); its held
sizes have a bound of 13 ns of their own. `tb-netlist` on this netlist is
in `runs/netlist-smoke.md`. Seed 1's routed configuration packs with
`ecppack --compress` (1.8 MB), run by hand because `make bitstream` needs a
seed that meets every clock; the bitstream was not kept.

`make pnr-seeds` on 7ea03da ended as it must while the engine misses:

```
  seed4      FAIL  nextpnr exit status 143
pnr_report: FAIL: the committed seed seed1 does not meet every target
pnr_report: FAIL: no other seed meets every target
seeds meeting every target: 0 of 4
```
