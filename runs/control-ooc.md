# Control area synthesis and timing

The control area (`kb_control` with the SPI slave, register file, clock monitor, geometry, snapshots and loader) was synthesized with Yosys 0.69 and placed and routed with nextpnr-ecp5 0.11.1 for the LFE5U-85F, speed grade 7, CABGA554, on 2026-12-21. Two runs were made: `kb_control` out of context at 100 MHz on every clock (`make control-ooc`), and a pin ring (`make control-ring`) that puts `kb_clocks`, `kb_resets` and `kb_control` on the real pins with `constraints/kb_top.lpf` and small stand-ins for the engine, capture and output domains.

## Geometry rewrite

The first synthesis of `kb_control` gave 2,737 LUT4, of which 1,447 were in `kb_geometry`. The first geometry unit found each scale side bit by bit with variable shifts (`x << bit_index`) and wrote the result into an array at a variable index, and Yosys built barrel shifters and wide multiplexers for them. The unit was rewritten as a digit-by-digit integer square root that shifts its radicand two bits a cycle, squares each side by shift and add, and shifts the results into place. `make control-geometry` checks every width from 48 to 1280 and every height from 48 to 720 against the integer rule (1,907 cases, all passed before and after).

| `kb_geometry` | LUT4 | FF |
|---|---|---|
| Variable shifts | 1,447 | 330 |
| Two-bit square root | 253 | 395 |

## Results after the rewrite

| Run | LUT4 | FF | DPR16X4 | EBR | Multipliers |
|---|---|---|---|---|---|
| `kb_control`, Yosys | 1,643 | 2,611 | 13 | 0 | 0 |
| Pin ring, Yosys (with stand-ins) | 1,721 | 2,726 | 13 | 0 | 0 |

The per-module split of `kb_control` (Yosys with `--keep-hierarchy`, which optimizes less across modules and totals 1,962 LUT4) is 986 LUT4 in the register file, 290 in the SPI slave, 253 in the geometry unit, 98 in the clock monitor, 50 in the loader and 253 in `kb_control` itself, mostly the configuration comparisons. The figures are from the last runs, after the geometry datapath was split into one generate block per side so that Icarus can elaborate it, and after the capture, luma and header reports were changed to toggle inputs.

| Clock | Target | OOC Fmax | Ring Fmax |
|---|---|---|---|
| Control (`clk`) | 50 MHz | 125.20 MHz | 116.29 MHz |
| SPI (`spi_sck`) | 25 MHz | 180.54 MHz | 137.95 MHz |
| Engine | 75 MHz | 306.47 MHz | 251.83 MHz |
| Capture | 74.25 MHz | 361.27 MHz | 292.48 MHz |
| Output | 74.25 MHz | 302.11 MHz | 413.56 MHz (as `video_pclk`) |

The OOC run was given 100 MHz on every clock. Its critical control path is in the geometry unit's square root step:

```
Info:   clk-to-q  0.46  0.46 Source geometry.dimension[0].shifted_TRELLIS_FF_Q_20.Q
Info:    routing  0.99  1.45 Net geometry.dimension[0].fits_LUT4_Z_D[1] (61,5) -> (57,5)
Info: Max frequency for clock         'clk': 125.20 MHz (PASS at 100.00 MHz)
```

The ring reports every crossing path below 6 ns, including those between the engine and control clocks of the same PLL, which nextpnr times (1.59 ns and 2.38 ns, against 6.67 ns between the closest edges). The SPI clear from the `armed` flop to the slave's flops is timed as a path into their LSR inputs:

```
Info: Max delay posedge $glbnet$clk_control -> posedge $glbnet$clk_engine : 1.59 ns
Info: Max delay posedge $glbnet$clk_engine  -> posedge $glbnet$clk_control : 2.38 ns
Info: Max delay negedge spi_cs_n$TRELLIS_IO_IN -> posedge $glbnet$spi_sck$TRELLIS_IO_IN : 3.76 ns
Info: Max delay <async> -> posedge $glbnet$spi_sck$TRELLIS_IO_IN : 4.65 ns
```

`tools/check_manifest.py --json` found all 33 IO cells of the routed ring at their manifest sites with their standards (334 checks passed). It failed as it should on a copy of the routed design with `sensor_reset_n` moved to D4.

## Planted bugs

`make control-planted` builds four copies of the RTL, each with one bug, and runs the matching testbench. On the first run the testbench missed the bug that lets an `EVENTS` clear beat a new event, because the forced event lasted two control cycles and was set again after the clear. The testbench now forces it for exactly one cycle, and the run after that fix caught all four.

| Bug | First run | After the fix |
|---|---|---|
| Square root `>=` made `>` | caught, 1,907 failed | caught, 1,907 failed |
| Clear wins over a new event | not caught | caught, 1 failed |
| Command decoded after 7 bits | caught, 92 failed | caught, 95 failed |
| Sending end released without waiting | caught, 18 failed | caught, 18 failed |

## Not checked

One seed (1) was run for each design. The ring's domains are stand-ins, so its figures for the engine, capture and output clocks say nothing about those areas. The input and output timing of the SPI pins and the CS_N pad-to-clear delay are not reported by nextpnr and were not read from the routed design. The crossing delays above come from the ring, not from the whole design, and no run checked them against the bounds of the specification. The register file's 964 LUT4 were not reduced.
