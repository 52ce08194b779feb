# Scaler area

The eight scalers took 15,086 LUT sites under `synth_ecp5 -nowidelut`,
against 10,400 planned. Scaler 1 alone was 1,448 LUT4 and 234 CCU2C. Each LUT4
and CCU2C of scaler 1 was attributed to the registers it feeds, shared cells
being split between them. The filters' arithmetic turned out not to be the
main cost. Control took the most: three 27-bit phase accumulators with their
adders, and 11- and 12-bit comparisons of the source column and row against
*n* + 3 and against the output sizes. The vertical tap select came second,
because Yosys added its own logic to keep the old line-buffer data on a
read-write collision, beside the scaler's forwarding of two write-backs.

| Scaler 1, LUT sites (approximate) | Before | After |
|---|---|---|
| Phase, row and flush control, frame tracking | 783 | 232 |
| Vertical tap select, forwarding, write-back | 349 | 126 |
| Adders and clamp of the two filters | 300 | 220 |
| Coefficient look-up of the two filters | 260 | 236 |
| Horizontal window, flush copy, tap select | 215 | 154 |

The RTL was changed as follows. Output bits and output cycles are unchanged.

- Each pass now keeps a lag (the samples that its pending output still needs),
  the phase φ and the 16-bit fraction of the next output, in place of a
  27-bit accumulator. That leaves one 16-bit adder per pass and down counters
  of the columns and rows that remain. The horizontal flush is decided from
  the lag and the fraction's carry in the arming cycle.
- The flush copy of the window shifts itself one place a cycle, so the
  horizontal tap select is a 2-to-1 multiplexer.
- The line-buffer column is counted in the vertical stage and no longer passes
  through the filter. In a frame of the configured sizes, a read meets a
  write-back of the same column only at an output width of 1. The forwarding
  now covers that one case, ahead of the read register, and the memory carries
  `no_rw_check`. That removed Yosys' own collision logic (46 LUT4 on
  scaler 1).
- The filter multiplies 2*s* + 1 by the coefficient magnitude. The
  coefficients of a phase sum to 256, so the products carry the rounding
  constant. The adders are sized from the table (18, 13, 16 and 19 bits, in
  place of 20 and 21). The package holds `MAGNITUDE` and `NEGATIVE` in place of
  the signed table, which nothing else read. An unused `COEFF` fails
  `make lint`.
- The vertical first-row load takes priority over the row advance. The two
  never meet in a valid frame, and the load then maps to the flip-flops'
  synchronous set and reset (10 LUT sites).

Signed coefficients for taps 1 and 4 were also tried, to save the inverters of
the final subtraction. They gave 11 LUT sites more and were not kept. Sharing
one coefficient look-up between the two passes was not attempted. A free
look-up cycle for the vertical pass cannot be guaranteed for narrow frames
without a stall.

## Results

Each row was made with
`yosys -q -p "read_slang -G SCALE=k --top kb_scaler rtl/pkg/kb_pkg.sv rtl/pkg/kb_lanczos_pkg.sv rtl/engine/kb_scaler_filter.sv rtl/engine/kb_scaler.sv; synth_ecp5 -nowidelut -top kb_scaler; tee -o scalerk.stat stat"`,
before on commit cc53da6 and after on this change. LUT sites are LUT4 +
2 CCU2C. Neither version uses TRELLIS_DPR16X4.

| Scaler | LUT4 | CCU2C | FF | LUT sites before | LUT4 | CCU2C | FF | LUT sites after |
|---|---|---|---|---|---|---|---|---|
| 1 | 1,448 | 234 | 1,283 | 1,916 | 769 | 101 | 964 | 971 |
| 2 | 1,449 | 234 | 1,283 | 1,917 | 764 | 101 | 964 | 966 |
| 3 | 1,432 | 234 | 1,273 | 1,900 | 765 | 100 | 961 | 965 |
| 4 | 1,414 | 234 | 1,273 | 1,882 | 763 | 100 | 961 | 963 |
| 5 | 1,422 | 234 | 1,263 | 1,890 | 762 | 99 | 958 | 960 |
| 6 | 1,378 | 234 | 1,263 | 1,846 | 756 | 100 | 958 | 956 |
| 7 | 1,414 | 234 | 1,253 | 1,882 | 760 | 99 | 955 | 958 |
| 8 | 1,385 | 234 | 1,253 | 1,853 | 758 | 99 | 955 | 956 |
| Total | 11,342 | 1,872 | 10,144 | 15,086 | 6,097 | 799 | 7,676 | 7,695 |

That is 49% fewer LUT sites. The eight still take 96 MULT18X18D, 18 DP16KD
and no ALU54B, as before.

Scaler 1 was placed and routed out of context from the `-nowidelut` netlist
with `nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --json scaler1.json --freq 100 --seed n --threads 1`.
The `scaler-ooc` stage for scaler 1 (`make build/scaler/ooc/scaler1.summary`,
default `synth_ecp5` and the static placer) was run on both versions, the
earlier one from a copy of its files with the same commands.

| Scaler 1 | Before | After |
|---|---|---|
| Seed 1 | 114.71 MHz | 128.63 MHz |
| Seed 2 | 110.50 MHz | 132.50 MHz |
| Seed 3 | 112.89 MHz | 115.89 MHz |
| `scaler-ooc` stage, static placer | 1,708 LUT4, 111.20 MHz | 703 LUT4, 136.44 MHz |

```
Info: Max frequency for clock 'clk': 115.89 MHz (PASS at 100.00 MHz)
Info: 2.86 ns logic, 5.77 ns routing
```

The slowest path after the change (seed 3, 8.63 ns) runs from
`vflush_running` through the column incrementer and the comparison with the
output width into the flush control. The slowest before it (seed 2, 9.05 ns)
ran from the input register through the phase comparison into the column
counter.

## Checks

| Check | Result |
|---|---|
| `make scaler-lint` | passed, no Verilator message besides the package's unused sizes |
| `make scaler-test` | 557 passed, 0 failed. The full-size flush is still 4,078 cycles |
| `make pyramid-test` | 65 passed, 0 failed |
| `make scaler-planted` | the planted phase error was caught (169 failed) |
| `make tb-normal3` | 29 passed, 0 failed |
| `make tb-deadline` | 61 passed, 0 failed |
| `make lint` | passed. Its Verilator step had failed while the package still held the unused `COEFF` |
| Anchor self-test of row F002 | follows the line, not applied once the line is deleted |

The old and new scaler chains were also simulated side by side in Verilator.
Both chains took the same input, and `out_valid`, `out_pixel` and `frame_done`
of all eight scales were compared in every cycle. Frames ran from 1 x 1 to
1280 x 720, with random pixel and row gaps, rows back to back, aborts, resets
and frame starts during the flush. Over 2,240 frames (15,558,473 outputs),
no cycle differed. The same bench found 52,171 differing cycles with
the phase error of `scaler-planted`. It also caught an intermediate version
whose flush rows started at the wrong column. The unit testbench had not been
run on that version.

Malformed frames differ, as the specification allows. With rows one to two
pixels too short or too long, 3 of 300 frames differed, all of them two or
three pixels wide. With marks also flipped at random, 118 of 300 frames
differed. Neither version hung. Every scaler whose input had delivered its
last pixel raised `frame_done` within the bench's wait of 200,000 cycles.

## Not checked

The side-by-side bench lives in the build folder and is not part of CI. The
whole design was not synthesized or packed with these scalers, so their share
of the full netlist is taken from the unit runs. Only three placement seeds
were run, all for scaler 1. The full `make test` and the planted-fault run
`make faults` were not run.
