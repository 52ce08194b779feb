# Strip read crossbar, out of context

The crossbar was synthesized alone with `make scanner-ooc` (2026-12-21), which runs
`yosys read_slang ... synth_ecp5` on `kb_strip_crossbar` for the cell counts and
then places and routes it inside `tb/unit/crossbar/crossbar_timing.sv` with
`nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static --freq 100`.
The harness registers every input and the combinational `request_ready`, so the
path from a reader's request to its ready is timed between two flops.

The first versions spent far more LUTs than the muxes need. Yosys maps a
registered one-hot AND-OR select of seven 256-bit tiles to about five LUTs a bit,
and a `case` select to nine. Each of the seven lane returns and scanner B's return
is now built from four LUT4, two PFUMX and one L6MUX21 a bit (`kb_scanner_select`),
which is the least a seven- or eight-input select can take in LUT4 cells. The
strip requests were first chosen in the arbitration cycle, and ABC merged the
arbitration into every request bit (about 1,860 LUTs). The crossbar now registers
every reader's request and each port's winner, and selects with the same eight-input
cell in the next cycle.

| Version | LUT4 | PFUMX | L6MUX21 | FF |
|---|---|---|---|---|
| One-hot AND-OR returns | 13,297 | 3,159 | 781 | 2,670 |
| `case` returns | 15,246 | 5,492 | 729 | 2,604 |
| Primitive returns | 11,021 | 5,057 | 2,509 | 2,604 |
| Primitive returns, registered request select | 9,712 | 4,598 | 2,289 | 2,665 |
| Final, no two-cycle ports | 9,674 | 4,574 | 2,282 | 2,665 |

There are no EBRs and no multipliers. The lane returns alone are 7 x 1,024 LUT4,
because the lanes take whole 256-bit tiles (the reason is in the specification,
section Strip read crossbar, Bandwidth).

From `build/scanner/ooc/crossbar/pnr.log`:

```
Info:     Total LUT4s:      9652/83640    11%
Info:      Total DFFs:      4811/83640     5%
Info: Max frequency for clock 'clk': 118.62 MHz (PASS at 100.00 MHz)
Info: 2.37 ns logic, 6.06 ns routing
```

The critical path runs from a reader's request register through the port
decode, the round-robin arbiter and the ready OR to the harness register, about
seven LUT levels and 8.43 ns. The run before the last, with ports 5 and 6 still
marked as two-cycle ports, gave 120.80 MHz on the same path. In the design this
path continues into the reader's own logic, so a reader must use
`request_ready` with few levels after it. With both scanners attached
(`runs/scanner-ooc.md`) the path from scanner B's request through the arbiter
into its row registers takes 9.58 ns, 104.36 MHz.

The DFF count above includes about 2,100 harness registers. Not checked here
are the path from the crossbar's request select into the strip buffer's tile
decode and EBR address, which only the whole-design run times, and hold, which
the out-of-context run does not report.
