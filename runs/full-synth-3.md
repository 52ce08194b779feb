# Third whole-design synthesis: the late band ring

The whole design was synthesized (`make synth`, `synth_ecp5 -nowidelut`, the
27 engine units and the top level in parallel) and packed (`make pack`,
nextpnr-ecp5 0.11.1 `--pack-only`) after the late band became a ring of four
tile columns (`runs/late-ring-band.md`). The RTL is that of 70d6607, and the
pack was made by `make pnr` on f40a411, whose RTL is the same.

A trial before the lane was changed, with only the band's three 16-word RAMs
a bank cut to one (so wrong for segments of more than four tile columns),
packed to 78,666 TRELLIS_COMB. That trial showed that the band's RAM and read
select decide the fit, and its netlist was used to try the place-and-route
flow (`runs/pnr-1.md`).

| Figure | 4636c0d (`full-synth-2.md`) | f40a411 |
|---|---|---|
| LUT4 | 61,017 | 52,316 |
| CCU2C | 5,868 | 5,853 |
| TRELLIS_DPR16X4 | 2,506 | 1,246 |
| TRELLIS_FF | 53,834 | 49,060 |
| DP16KD | 183 | 183 |
| MULT18X18D | 101 | 101 |
| LUT sites (LUT4 + 2 CCU2C + 6 DPR16X4) | 87,789 | 71,498 |
| TRELLIS_COMB after pack, of 83,640 | 92,362 (110%) | 76,069 (90%) |

```
Info:     Total LUT4s:     71498/83640    85%
Info:         logic LUTs:  52316/83640    62%
Info:         carry LUTs:  11706/83640    13%
Info:           RAM LUTs:   4984/10455    47%
Info: 	              DP16KD:     183/    208    87%
Info: 	          MULT18X18D:     101/    156    64%
Info: 	        TRELLIS_COMB:   76069/  83640    90%
```

`tools/unit_breakdown.py build/flow/kb_top.json 2`, LUT sites of the largest
units: late lanes 30,033 (seven, 4,290 each, against 6,615 before), scanners
14,521, scalers 7,723, crossbar 3,971, late tables 3,257, grouping 2,897,
scheduler 1,836, strips 2,664. The lanes now take 42% of the design, against
53% before.

The design now fits, so the CI check `pack` passes and left the known-miss
list. The joined netlist was not simulated.
