# Detection grouping, out of context

`kb_grouping` (with its `kb_crc32`) was synthesized and placed alone with
`make BUILD=build build/meta/ooc/grouping/summary.txt` on 2026-12-21: Yosys
`read_slang` and `synth_ecp5 -top kb_grouping`, then
`nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --freq 100 --placer static`.
The target is 100 MHz, about a third above the 75 MHz engine clock. Five
runs were needed before the unit met it.

The first synthesis put the two detection banks into distributed RAM
(640 TRELLIS_DPR16X4, 5,767 LUT4) because the read data registers were
elements of an unpacked array, and Yosys found no output register for the
read port. The banks were moved into their own generate blocks with packed
port arrays, after which they mapped to two DP16KD.

The timing misses were all single paths, each fixed by moving a register:

| Run | Worst path | Fix for the next run | LUT4 | MULT18X18D | Fmax (MHz) |
|---|---|---|---|---|---|
| 1 | Round-robin arbiter built from modulo adders, into the detection mux | Priority mask register and two priority encoders. X and Y product moved into a multiplier | 3,859 | 2 | 48.96 |
| 2 | Block RAM output straight into the group-entry merge and its write back | Group entry registered in its own state. Overlap test split over two pipeline stages | 3,534 | 3 | 69.70 |
| 3 | Distributed RAM rank read straight into the block RAM write address (order table) | Order table write delayed by one cycle | 3,812 | 3 | 91.04 |
| 4 | Block RAM output through the bank select into `record_geometry` and its synchronous reset | Reset removed from `record_geometry` | 3,833 | 3 | 99.13 |
| 5 | | | 3,877 | 3 | 100.88 |

Final resources and the routed result:

| Resource | Count |
|---|---|
| LUT4 | 3,877 |
| TRELLIS_FF | 1,739 |
| TRELLIS_DPR16X4 | 64 |
| DP16KD | 2 |
| MULT18X18D | 3 |

```
Max frequency for clock 'clk': 100.88 MHz (PASS at 100.00 MHz)
```

The margin at 100 MHz is under 1%. The unit uses about 3,900 LUT4 against
the 3,000 that the plan gives grouping and metadata together, and three
multipliers where the plan has none. Where the LUTs go was not broken down.
The two 256-bit merge masks, with their decode on every write and the
256-to-1 lookup per lane, are the likely main cost. No run with the whole
design was made, so the figures inside the full placement were not checked.
