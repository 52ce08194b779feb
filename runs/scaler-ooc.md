# Scaler synthesis and timing

`kb_scaler` was synthesized alone with Yosys 0.69 (`read_slang`, `synth_ecp5`) and placed and routed out of context with nextpnr-ecp5 0.11.1 for the LFE5U-85F, speed grade 7, CABGA554, with `--placer static --freq 100`, on 2026-12-21. Scaler 1 has the widest line buffer (905 columns) and scaler 8 the narrowest (78 columns). The other six differ from them only in line buffer depth. The command is `make scaler-ooc`, which fails if a unit misses 100 MHz.

## Results

| Unit | LUT4 | FF | EBR | MULT18X18D | Fmax |
|---|---|---|---|---|---|
| `kb_scaler` SCALE=1 | 1,708 | 1,283 | 3 | 12 | 111.20 MHz |
| `kb_scaler` SCALE=8 | 1,417 | 1,253 | 2 | 12 | 112.31 MHz |

Scalers 2 and 3 were synthesized too, but not routed: 1,400 and 1,533 LUT4, 1,283 and 1,273 FF, 3 and 2 EBRs. The twelve products map to MULT18X18D as written, with no primitive instantiated. The line buffer of scaler 1 (905 x 40 bits) takes three EBRs in 1024 x 18 mode, and a buffer of 512 columns or fewer takes two. Scalers 1 and 2 therefore need 3 EBRs each and scalers 3 to 8 need 2, which gives 18 EBRs and 96 multipliers for the eight. The LUT count moves with the run. The previous run of scaler 1, whose RTL differed only in writing `out_pixel` with a named assignment pattern instead of field by field, gave 1,470 LUT4 and 109.95 MHz, and scaler 8 gave 1,330 LUT4 and 117.47 MHz. From the four units synthesized, the eight need about 11,000 to 13,500 LUT4, against the 10,400 budgeted for them. The eight were not synthesized together.

```
Info: Max frequency for clock 'clk': 111.20 MHz (PASS at 100.00 MHz)
```

## Timing fixes

The first run met 100 MHz on both scalers (100.42 and 101.39 MHz), but a rerun of scaler 1 after edits to its comments alone gave 97.22 MHz, so the margin was placement noise. Its critical path ran from the horizontal flush registers through the phase adder and the excess subtraction into the flush tap select. The flush was split into an arming stage and a decision stage that works out both possible outputs at once, and the flush outputs moved one cycle later, where they still cannot meet the next row's first output.

The next run gave 97.44 MHz with a new critical path from the line buffer EBR (5.05 ns clock-to-output) through the write-back forwarding into the flush tap select. The EBR output is now registered before any logic, and the forwarding covers the two write-backs that a read cannot see. The pixel latency grew from 13 to 14 cycles.

```
Info:   clk-to-q  5.05  5.05 Source line.0.1.DOB11
Info: Max frequency for clock 'clk': 97.44 MHz (FAIL at 100.00 MHz)
```

| Scaler 1 | LUT4 | FF | Fmax |
|---|---|---|---|
| First RTL | 1,316 | 1,161 | 100.42 MHz, then 97.22 MHz |
| Flush decided a cycle early | not recorded | not recorded | 97.44 MHz |
| Line buffer output registered | 1,470 | 1,283 | 109.95 MHz |
| Same, `out_pixel` written field by field | 1,708 | 1,283 | 111.20 MHz |

## Not checked

Only one placement seed was run per unit, and no run placed the eight scalers together or beside the strips. Timing inside the whole design is left to the full place and route.
