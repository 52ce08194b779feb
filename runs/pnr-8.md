# Layout of the corrected design

The design was laid out again after the corrections for portrait scales,
`FV_FILTER` inside a frame, the record handoff's read buffer, the sensor
PLL's lock time-out, the registered `engine_load_request` and the capture
clock phase (`CLKOS_CPHASE` 9). No ECO was made. All four seeds ran side by
side from one netlist with `make pnr-seeds` on b060a8b (static placer,
router1, the constraints of `constraints/kb_top.lpf`, no allow-fail option),
started at 00:59 on 2026-12-24, together with `make tb-netlist` in the same
tree. Later commits change only reports, checks, tests and documents, and
leave the RTL, the synthesis scripts, `mk/flow.mk` and the constraints as
they were, so `make pnr-seeds` on them keeps these results.

Pack: 60,802 of 83,640 TRELLIS_COMB (72.7%), 44,309 flip-flops, 191 of 208
EBRs and 102 of 156 multipliers, against 60,467 COMB on 8c97282.

| Seed | Annealing | Routing | Engine | Capture | Control | Output | Hold | Crossings | Result |
|---|---|---|---|---|---|---|---|---|---|
| 1 (committed) | 656 s | 19,987 arcs left after 16,590 s, stopped | not routed | | | | | | Not finished |
| 2 | 446 s | 3,288 s | 59.68 MHz | 99.43 | 104.64 | 98.25 | 0 | 18 of 18 pairs within | Engine misses |
| 3 | 412 s | 4,930 s | 61.11 MHz | 91.64 | 99.56 | 93.08 | 0 | 18 of 18 pairs within | Engine misses |
| 4 | 400 s | 19,658 arcs left after 16,884 s, stopped | not routed | | | | | | Not finished |

Clock figures are in MHz against 75 (engine), 74.25 (capture and output)
and 50 (control). nextpnr exits with status 1 when a clock misses, so both
routed seeds have status 1. Seeds 1 and 4 were still in router1's tail when
the results had to be recorded, and were stopped at 05:52: seed 1 went from
26,000 arcs left at 04:41 to 19,987, and seed 4 from 27,000 at 05:01 to
19,658. The release therefore lacks the committed seed and one other, and
`make pnr-seeds` cannot pass on either count. On 8c97282 seed 1 routed in
2,591 s, so which seeds finish still depends on the netlist.

## Engine clock

The engine misses on both routed seeds by the same kind of path as on 8c97282:
from the frame controller's reset register through a late lane's
`entry_ready` into the scheduler's survivor pop. On seed 2 it is 16.76 ns
(2.54 ns in cells), with 5.00 ns on the reset wire `engine.crossbar.rst`
and 1.91 ns on the lane's ready into the scheduler; on seed 3 it is
16.36 ns, with 5.60 ns on the same reset wire. No change to the engine's
timing was part of this round.

The placement of seed 2 is in `runs/pnr-8-placement.png` (units at depth 2).

## Crossings

`tools/pnr_report.py` now reads the routed `Max delay` line of each pair of
clocks and compares it with the smallest bound of the crossings between
them (Crossings table of the specification). On the routed seeds every one
of the 18 pairs is within its bound. The longest is output to engine (7.67 ns
on seed 2, 8.72 ns on seed 3, against 10 ns): the engine compares the
handoff's held `answer_frame` with its request in the cycle the answer toggle
arrives, a field path whose own bound is 26.6 ns, so the pair is judged
against the 10 ns of the toggle with little to spare. Control to engine,
which was never bounded before, is 3.22 ns and 3.17 ns; its longest path runs from the held word of the
`frame_config` snapshot to its receiving register, one wire and no LUT.

```
crossing                                  routed   bound  result
pin -> pin                                  2.81      --  pin path, in the I/O budgets
pin -> spi_sck                              5.40      --  pin path, in the I/O budgets
pin -> spi_sck                              5.56      --  pin path, in the I/O budgets
pos clk_capture -> pos clk_control          3.53   10.00  PASS
pos clk_capture -> pos clk_engine           1.11   10.00  PASS
pos clk_capture -> pos clk_output           1.09   10.00  PASS
clk_control -> pin                          3.21      --  pin path, in the I/O budgets
pos clk_control -> pos clk_capture          4.29   10.00  PASS
pos clk_control -> pos clk_engine           3.22   10.00  PASS
pos clk_control -> pos clk_output           1.86   10.00  PASS
pos clk_control -> pos sensor_pclk          2.86   20.00  PASS
pos clk_control -> pos spi_sck              3.10  100.00  PASS
pos clk_control -> neg spi_cs_n             2.17  100.00  PASS
pos clk_engine -> pos clk_capture           1.06   10.00  PASS
pos clk_engine -> pos clk_control           2.24   10.00  PASS
pos clk_engine -> pos clk_output            1.52   10.00  PASS
pos clk_output -> pos clk_capture           1.08   10.00  PASS
pos clk_output -> pos clk_control           2.90   10.00  PASS
pos clk_output -> pos clk_engine            7.67   10.00  PASS
pos sensor_pclk -> pos clk_control          1.06   10.00  PASS
pos spi_sck -> pos clk_control              1.54   10.00  PASS
spi_sck -> pin                              4.14      --  pin path, in the I/O budgets
neg spi_cs_n -> pos spi_sck                 3.30   15.00  PASS
neg spi_cs_n -> neg spi_sck                 3.46   15.00  PASS
crossings: 18 clock pairs bounded, all within their bounds
```

## Sign-off checks

| Check | Result |
|---|---|
| `make pack` and the pin manifest against the constraints | pass, 33 ports |
| `tools/check_manifest.py --json` on the routed seeds | 334 passed, 0 failed on seeds 2 and 3 |
| `ecppack --compress` of a routed configuration | packs (seed 2, 1,792,859 bytes, not kept) |
| `make tb-netlist` on this netlist | `normal3` and `deadline` match the RTL (`runs/netlist-smoke.md`) |
| `make pnr-seeds` | fails, because the engine clock misses on every seed |

The input timing budget's new phase (3.37 ns) was not measured on the routed
design, because nextpnr reports no I/O timing for the pins.
