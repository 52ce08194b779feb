# Whole-design synthesis unit by unit

The whole-design synthesis (`flow/synth.tcl`, one Yosys process,
`synth_ecp5` after `read_slang` flattened the design) took about 23 minutes
of one core on the design of commit cc53da6, most of it in ABC on a netlist
of 89,314 inputs, and it was the longest step of CI.

`make synth` now elaborates the design once with `read_slang
--keep-hierarchy` (`flow/split.tcl`), synthesizes each of the 27 engine
units (7 lanes, 2 scanners, 8 scalers, 6 strips, crossbar, tables,
scheduler, grouping) and the top level around them in parallel Yosys
processes (`flow/synth_unit.tcl`, `flow/synth_top.tcl`, 8 at a time), and
joins and flattens the netlists (`flow/stitch.tcl`). Every step uses
`synth_ecp5 -nowidelut`.

| Flow, design of cc53da6 | Wall time | LUT4 | CCU2C | DPR16X4 | FF | TRELLIS_COMB after pack |
|---|---|---|---|---|---|---|
| One process, `-nowidelut` | 23 min | 91,137 | 9,057 | 2,498 | 57,369 | 131,206 |
| One process, default (earlier CI run of a485fec) | about 20 min | 91,222 | 8,466 | 2,491 | 58,734 | 130,395 |
| Unit by unit, `-nowidelut` | 3 min 33 s | 91,915 | 9,270 | 2,498 | 58,224 | 132,658 |

The split flow gives about 1% more LUT4 and FF, because constants and unused
outputs no longer cross the unit boundaries during optimization. `-nowidelut`
alone does not change the whole design's LUT count (the explicit PFUMX and
L6MUX21 cells of `kb_scanner_select` stay), but it maps the late lane's band
to fewer LUT4 when the band is synthesized alone (2,906 against 4,053).

The pack (`nextpnr-ecp5 --pack-only`) reports "RAM LUTs: 9992/10455" for
the 2,498 `TRELLIS_DPR16X4`, which reads as if the distributed RAM were near a
limit of 2,613 of them. It is not a limit of the placer: a test design of
2,800 `TRELLIS_DPR16X4` in a chain (placed out of context on 2026-12-21,
"RAM LUTs: 11200/10455") was legalized by the analytic placer, and the pack
counts 2,800 of 10,455 `TRELLIS_RAMW` sites, one a PFU. The routed result of
that test was not kept.

Not checked: the netlist of the split flow has not been simulated (the
netlist smoke test does not exist yet), and no place and route has used it.
