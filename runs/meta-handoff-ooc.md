# Record handoff, out of context

The record handoff (`kb_record_handoff`) was synthesized and placed alone with
`make BUILD=build build/meta/ooc/handoff/summary.txt` on 2026-12-21, which runs
`yosys read_slang ... synth_ecp5 -top kb_record_handoff` and then
`nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --freq 100 --placer static`.
Both clocks were constrained to 100 MHz, about a third above the engine and
output clocks.

| Resource | Count |
|---|---|
| LUT4 | 145 |
| TRELLIS_FF | 279 |
| DP16KD | 4 |
| MULT18X18D | 0 |

The record RAM (2 x 4,096 bytes) mapped to four DP16KD as intended. From the
routed report:

```
Max frequency for clock 'engine_clk': 163.51 MHz (PASS at 100.00 MHz)
Max frequency for clock 'output_clk': 301.57 MHz (PASS at 100.00 MHz)
```

Not checked: nextpnr does not time the paths between the two clocks here, so
the routed delay of the request and answer field paths against their toggles
(the two-period bound in the metadata specification) was not measured. That
needs the full design with a report of the crossing nets.
