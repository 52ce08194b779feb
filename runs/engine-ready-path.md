# Scanner ready path through the crossbar

On ab33369 the worst engine path of the two-lane probe was a handshake.
Scanner B's registered request ran into the crossbar, through its port
decode and grant back to the scanner as `scanner_b_request_ready`, and on
through the fetch's accept, the group and row starts and the queue room into
a tile register's enable, 14.88 ns in 11 LUT levels. Counted in the probe's
unit netlists on c673821, the crossbar took 6 of those levels and the fetch
5. Both counts were set by the mapper, which treats `request_ready` as
arriving with the registers and so merges it into the first level of the
logic it drives.

## Fix

The crossbar now forms each scanner's ready from the request directly
(valid, not in reset, the request's port is one of the scanner's and not a
held two-cycle port) instead of as the OR of the per-port grants. It is the
same function. Scanner B's ready takes 2 LUT levels from its request and
scanner A's stays at 3.

The fetch works out its next request, its counters (request valid, tile,
group, groups in the row, row open, groups in flight, settle count) and its
row starts twice, for a request that is taken and for one that waits.
`request_ready` picks between them in `kb_scanner_pick`, one LUT4 a bit
that the mapper cannot merge with the logic in front of it, and
`make scanner-select` proves it equal to its plain form. The conditions for
the next group or row start are registered for both outcomes and picked by
the registered ready, so `request_ready` never enters their logic. In the
probe's netlist `request_ready` now reaches a fetch flip-flop through at
most 2 LUTs, against 5.

The first probe with this change (aa68399) showed a new worst path inside
scanner A's fetch. The transfer LUT had been placed 75 columns away among
the 1,536 enables of the tile slots, and its two wires (5.08 and 4.90 ns)
led back through the queue count into the registered start conditions. The
tile slots now load on `load_tiles`, a registered copy of the transfer, and
the start conditions leave out the room for another group, which is added
from the registers before the pick (5cbdcab).

Cycles are unchanged. `make scanner-test` and `make crossbar-test` print the
same counts as on c673821 in every frame and phase, and simulation
assertions compare the registered conditions, the tile step, the group and
row starts and `load_tiles` with the expressions they replace in every cycle.
Two planted faults on the new logic (`fetch-first-tile`,
`fetch-ready-swapped`) are caught by those assertions. The first of them
leaves every scanner output unchanged, so the scanner test alone would not
see it.

## Results

Out of context, `make scanner-ooc` at 100 MHz with `synth_ecp5 -nowidelut`
(before on c673821, after on 5cbdcab):

| Unit | LUT4 before | LUT4 after | FF before | FF after | Fmax before | Fmax after |
|---|---|---|---|---|---|---|
| `kb_strip_crossbar` | 4,224 | 4,227 | 1,354 | 1,354 | 110.88 MHz | 112.12 MHz |
| `kb_scanner`, scanner A | 5,132 | 5,304 | 8,336 | 8,390 | 120.24 MHz | 118.98 MHz |
| `kb_scanner`, scanner B | 5,550 | 5,737 | 8,875 | 8,900 | 122.16 MHz | 118.22 MHz |
| Crossbar with both scanners | 14,714 | 15,058 | 20,406 | 20,489 | 92.65 MHz | 105.04 MHz |

The crossbar with both scanners is timed in a harness that registers the
lanes and the strips, so its paths from a scanner through the crossbar back
into the scanner are the ones in question. Its worst path is now a lane's
request through the arbiter into `held_lane` (9.52 ns, 8 steps). Scanner B
alone is now limited by the fetch's choice through the row's group count
into the registered conditions (8.46 ns).

Two-lane probe, `make probe-lanes PROBE_LANES=2 ROUTER=router1`, seed 1,
achieved frequencies from its summary:

| Clock | Target | c673821 | aa68399 |
|---|---|---|---|
| `clk_engine` | 75 MHz | 58.68 MHz, fails | 64.48 MHz, fails |
| `clk_capture` | 74.25 MHz | 87.21 MHz | 94.71 MHz |
| `clk_control` | 50 MHz | 102.34 MHz | 92.21 MHz |
| `clk_output` | 74.25 MHz | 94.75 MHz | 92.96 MHz |
| `sensor_pclk` | 74.25 MHz | 622.67 MHz | 663.13 MHz |
| `spi_sck` | 25 MHz | 142.33 MHz | 172.35 MHz |
| TRELLIS_COMB | | 51,822 | 52,132 |

Neither run printed a hold violation. On c673821 the probe no longer gives
the 67.21 MHz of ab33369, and the scanner handshake is not its worst path.
The worst engine path runs from scanner B's output queue through grouping's
detection ready to lane 1's output queue, 17.04 ns with 3.91 ns in 13 LUTs
and one CCU2C:

    clk-to-q  0.46  engine.scanners[1].scanner.queue.head_TRELLIS_FF_Q_17.Q
    routing   2.12  engine.grouping.priority_mask_..._D[2] (108,72) -> (109,43)
    routing   1.45  engine.grouping.priority_mask_TRELLIS_FF_Q_7_DI_LUT4_Z_C[1] (109,38) -> (109,26)
    routing   1.92  engine.lanes[1].lane.detection_ready_LUT4_C_Z[1] (112,38) -> (115,21)
    setup     0.00  engine.lanes[1].lane.output_bypass_TRELLIS_FF_Q.DI
    3.91 ns logic, 13.13 ns routing

That path came with the faster grouping (1482b84) and was left alone here.
On aa68399 it placed shorter, and the worst engine path was the transfer
path described above, 15.51 ns with 2.12 ns in 8 LUTs:

    clk-to-q  0.46  engine.scanners[0].scanner.fetch.out_count_TRELLIS_FF_Q_2.Q
    routing   5.08  engine.scanners[0].scanner.fetch.transfer_LUT4_Z_D[2] (108,43) -> (34,66)
    routing   4.90  engine.scanners[0].scanner.fetch.out_count_TRELLIS_FF_Q_1_DI_LUT4_Z_C[2] (34,66) -> (109,43)
    setup     0.00  engine.scanners[0].scanner.fetch.due_if_taken_TRELLIS_FF_Q_1.DI
    2.12 ns logic, 13.38 ns routing

`make test` on 5cbdcab: 57 passed, 0 failed, no known misses, in 302 s.

## Not checked

The probe on 5cbdcab, with the registered tile load, had not finished
routing when this record was written. No routed figure therefore shows the
scanner handshake's own delay after the change, because nextpnr reports only
the worst path of each clock, and an attempt to time that path from the
routed nets with nextpnr's Python interface did not finish. The gain on the
handshake rests on the LUT level counts of the unit netlists and on the
out-of-context run of the crossbar with both scanners. The two probes differ
by placement as much as by the change, so their engine figures are single
samples on one seed. The full-size scanner runs (`make scanner-full`), the
chain test (`make scanner-chain`) and the top-level scenarios outside CI
were not run. `make scanner-planted` stops at the `scanner` row, whose
expression no longer matches `kb_scanner.sv`, and the crossbar row
`lane-valid-ignored` no longer matches the crossbar either; both predate
this change and were left as they are. The other crossbar rows and the
`evaluator` and `fetch` rows are caught.
