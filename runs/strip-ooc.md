# Strip buffer synthesis and timing

Each of the six `kb_strip_buffer` instances (`SCALE` 0 to 5, where 5 is the group of scales 5 to 8) was synthesized alone with Yosys 0.69 (`read_slang`, `synth_ecp5`) and placed and routed out of context with nextpnr-ecp5 0.11.1 for the LFE5U-85F, speed grade 7, CABGA554, with `--placer static --freq 100`, on 2026-12-21, by `make scaler-ooc`. `READERS` was left at 2.

## Results

| Strip | Scales | LUT4 | FF | EBR | Fmax |
|---|---|---|---|---|---|
| 0 | 0, two ports | 3,873 | 993 | 40 | 109.96 MHz |
| 1 | 1 | 1,798 | 707 | 32 | 107.65 MHz |
| 2 | 2 | 1,666 | 663 | 10 | 113.73 MHz |
| 3 | 3 | 429 | 650 | 8 | 154.23 MHz |
| 4 | 4 | 432 | 650 | 8 | 154.23 MHz |
| 5 | 5 to 8 | 2,674 | 1,524 | 10 | 114.84 MHz |
| Total | | 10,872 | 5,187 | 108 | |

Every bank maps to one DP16KD in 512 x 36 mode, as intended, and no LUT RAM or multiplier is used. The strips take 108 EBRs against the 104 budgeted. They take 10,872 LUT4 against the 5,000 budgeted, which is the main weakness of this area (below).

```
Info: Max frequency for clock 'clk': 109.96 MHz (PASS at 100.00 MHz)
```

## Timing and mapping fixes

The first synthesis put every bank in LUT RAM (10,240 TRELLIS_DPR16X4 for strip 0), because the bank output register was an element of an array driven from several generate blocks and Yosys did not merge it into the memory. With the register declared inside the bank's own generate block, the banks map to DP16KD.

The first routed run of strip 0 gave 71.51 MHz. The write placement stage computed the region, tile column, bank and slot in one cycle with 32-bit integer arithmetic, and the region offset became a MULT18X18D. It was split into two stages on narrow vectors. The next run gave 97.93 MHz on strip 0, limited by the EBR output (5.05 ns clock-to-output) and a four-level binary rotation multiplexer, and 99.57 MHz on strip 5, limited by the round robin, the queue count and the overflow flag feeding the enable of `overrun`. The rotation now uses registered one-hot selects in pairs (two LUT levels) where a strip has five rotations and a binary select where it has four or fewer, and the overflow flag is registered.

```
Info:   clk-to-q  5.05  5.05 Source g_port[1].g_bank[14].memory.0.0.DOB0
Info:    routing  2.65  7.70 Net g_port[1].g_bank[14].memory.0.0_DOB0[1] (26,46) -> (58,43)
Info: Max frequency for clock 'clk': 97.93 MHz (FAIL at 100.00 MHz)
```

| Strip 0 | LUT4 | FF | Fmax |
|---|---|---|---|
| One placement stage | 3,907 | 936 | 71.51 MHz |
| Two placement stages | 4,120 | 993 | 97.93 MHz |
| One-hot rotation, 7-bit tile tables | 3,873 | 993 | 109.96 MHz |

## LUT budget

Most of the LUTs undo the bank rotation. A strip with five rotations (strips 0, 2 and 5) spends about 5 LUT4 per response bit on it, and strip 0 has 512 response bits. Strips 3 and 4 have eight banks and no rotation, and need about 430 LUT4 each. Writing the multiplexer as a binary case, as one-hot terms, or as one-hot pairs kept apart changed the count of strip 2 by less than 10%. The count can be cut by choosing bank counts that are multiples of 8, so that the rotation is at most 3 to 1. That costs EBRs: 24 banks for each half of scale 0 and 16 for scale 2 and the group would add 20 EBRs. The trade has not been made, because the EBRs are the scarcer resource of the device.

## Not checked

Only one placement seed was run per strip, and the strips were not placed beside the crossbar, which adds its own multiplexers on the same 256-bit paths. The EBR output path sets the limit in strips 0 to 2 and 5 and will depend on where the banks land in the full design.
