# Engine frame controller, out of context

`kb_engine_frame` was synthesized and placed alone with
`make BUILD=build build/meta/ooc/frame/summary.txt` on 2026-12-21 (Yosys
`synth_ecp5`, then `nextpnr-ecp5 --out-of-context --freq 100 --placer static`),
with the default parameters (4 units, 2 early and 7 late counters, 64 abort
cycles).

| Resource | Count |
|---|---|
| LUT4 | 475 |
| TRELLIS_FF | 482 |
| DP16KD | 0 |
| MULT18X18D | 0 |

```
Max frequency for clock 'clk': 140.67 MHz (PASS at 100.00 MHz)
```

Most of the flip-flops hold the captured `frame_config_t` (221 bits) and the
frame report. Nothing failed in this run.
