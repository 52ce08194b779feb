# Late band of 32 rows

The band cache now holds 32 rows in eight row banks, as the specification's
"Band cache" section gives it, so that a segment can hold windows of up to
nine consecutive window rows. It keeps the ring of four tile columns and the
pattern three cycles after the feature. Its ports change: `row_offset` is
gone, and the window's row offset from the band top comes in as `read_row`,
one cycle before the feature like `read_offset`. The lane does not build
against these ports yet.

With eight row banks a tile row always lands in the same four row banks at
the same word, so the write select of the previous band is gone and a tile
is plain wiring into 32 banks. The rows are now put in order the way the
columns were, with an even and an odd ring of four. The first version kept
the previous select after each sum across (sum, or the single column of the
right parity) and took 1,966 `LUT4`. The rings now hand each cell place
operands that are already zero where a single cell has none, so one adder
serves single and double cells and the enable costs nothing in the ring's
last LUT. Single cells then sit in places 0, 2 and 1, which the final
reordering of the pattern bits undoes.

Two changes move mapper behaviour. Writing the comparison as the center
below the cell, rather than the cell above the center, lets the mapper invert
the center once instead of each of the nine sums (98 `LUT4` on the final
design). Picking the center from the nine sums in the last cycle saved 78
`LUT4` against taking its operands apart a cycle early, as the previous band
did. There the mapper rebuilt the center's select from the ring inputs
rather than the ring outputs, and 182 `LUT4` traced back to the center's
operands. The pick now lies on the critical path, which still meets
100 MHz. An explicit two-step ring turn gave the same
count as the plain index (7 `LUT4` a bit for three places of a ring of
four), so the mapper already shares the first step.

Traced back from the netlist, the column rings take 898 `LUT4`, the row
rings 380, the bank words 35, the center pick 30, the pattern order 13 and
the turns 8. The column rings are eight row banks by two rings by 8 bits at
the mapper's 7 `LUT4` a bit for a ring of four, so they can only come down
with fewer bits turned or with wide muxes.

## Figures

| Figure | Before (cc8ca5e) | After | Command |
|---|---|---|---|
| `LUT4` | 1,854 | 1,364 | A |
| `CCU2C` | 194 | 216 | A |
| `TRELLIS_DPR16X4` | 96 | 128 | A |
| `TRELLIS_FF` | 599 | 587 | A |
| LUT sites (`LUT4` + 2 `CCU2C` + 6 `TRELLIS_DPR16X4`) | 2,818 | 2,564 | A |
| Band in its harness, seed 1 | 104.16 MHz | 121.27 MHz | B |
| The same, seeds 2 and 3 | not run | 120.05 and 123.33 MHz | B |

The steps, with command A, and B on seed 1 where it was run:

| Step | `LUT4` | `CCU2C` | FF | B |
|---|---|---|---|---|
| Eight row banks, rings in both directions, select after each sum | 1,966 | 217 | 588 | |
| Operand enables in the rings, center operands taken a cycle early | 1,467 | 227 | 612 | 122.96 MHz |
| Center below the cell in each comparison | 1,448 | 227 | 612 | |
| Center picked from the sums in the last cycle | 1,370 | 222 | 594 | 116.13 MHz |
| Bank words from the registered start alone | 1,364 | 216 | 587 | 121.27 MHz |

- A: `yosys -q -p "read_slang --top kb_late_band rtl/engine/kb_late_band.sv;
  synth_ecp5 -nowidelut -top kb_late_band; tee -o band.stat stat"`. The
  before figure is the same command on the file of cc8ca5e.
- B: the band inside a harness that registers every input and the pattern
  (kept outside the repository), `synth_ecp5 -nowidelut -top band_timing
  -json band.json`, then `nextpnr-ecp5 --85k --package CABGA554 --speed 7
  --out-of-context --json band.json --freq 100 --seed 1`. The before figure
  uses the same harness with `row_offset` in place of `read_row`.

Yosys is 0.69 and nextpnr-ecp5 is 0.11.1. The critical path now runs from
the held levels through the sum down, the center pick and a comparison to
the pattern register. Before, it ran from the row offset through the row
table to the bank reads.

```
after:  Info:   clk-to-q  0.46  0.46 Source band.even_rows_TRELLIS_FF_Q_27.Q
after:  Info:      setup  0.00  8.25 Source pattern_TRELLIS_FF_Q_7.DI
after:  Info: 3.08 ns logic, 5.17 ns routing
before: Info:   clk-to-q  0.46  0.46 Source held_row_offset_TRELLIS_FF_Q.Q
before: Info:      setup  0.00  9.60 Source band.even_pixels[0]_TRELLIS_FF_Q_12.DI
before: Info: 2.46 ns logic, 7.14 ns routing
```

## Checks

`verilator --lint-only -Wall tb/unit/late/lint.vlt rtl/engine/kb_late_band.sv
--top-module kb_late_band` and `yosys -p "read_slang --top kb_late_band
rtl/engine/kb_late_band.sv"` pass with no warning. `make doc-check` passes
(3 passed, 0 failed).

A behavioural bench kept outside the repository compares the pattern with a
plain array of the whole 32 x 96 band. Its writes follow a front of four tile
columns that moves up and restarts, and every read with all its tiles in the
ring, and none of them written in the bank read cycle, is checked. Pixels are
often near 0, near 255 or within a few codes of 100, so that ties between
cells occur. Four seeds of 1,000,000 cycles passed with no mismatch (985,429,
985,574, 985,344 and 985,687 checks), each with all four cell sizes, about
72,000 blocks that wrap from ring column 3 to 0, about 352,000 that wrap in
the row banks and about 616,000 that start past column 31. On 50,000 cycles
the bench failed on each planted change: "greater or equal" in the
comparison (22,322 failures), single cells left in places 0, 1 and 2 (27,562),
an odd ring enabled in one place too many (16,196) and a row word taken one
bank late (29,888).

## Not checked

The lane, its unit testbenches and the top-level testbench were not run,
because the lane still connects `row_offset` (Verilator reports
`PINNOTFOUND` for it and `PINMISSING` for `read_row`). `tb_late_band`
compares with the previous band's ports and will not build. The planted
faults of `late-planted` for the band and the lane edit lines that no longer
exist in the band, so both need new edits. The comparison below the center
(`center < cell_sums` to `center <= cell_sums`) and the ring enable are
candidates, and both were caught by the bench above. The band was placed
alone, not in a lane, so the path from the parameter RAM (5.05 ns clock to
output in the lane) through the row and column adds was not timed. The row
add now sits in the feature's cycle, as the column add already did. Hold was
not looked at, and the whole design was not synthesized.
