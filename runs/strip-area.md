# Strip buffer area: lanes with shared banks

The six `kb_strip_buffer` instances came to 11,460 LUT sites under
`synth_ecp5 -nowidelut`, against 5,000 planned. Two things made up most of
it. The read side put each tile's eight words back in order from banks
rotated by up to five positions, a 5-to-1 select for every response bit.
Yosys also built logic around every bank to return the old word when a read
and a write of the same address fall in one cycle, because the EBR does not
define that case:

```
- $__PDPW16KD_:
  - emulate read-first behavior
    - emulate transparency with write port 0
```

Leaving that logic out takes strip 3, which has no rotation, from 429 to 159
LUT4.

## What was changed

The banks are now arranged by lanes, each lane a fixed slice of the tile
(a 32-bit word, a 16-bit half word or a pixel). A lane has its own bank, so a
response bit never moves between positions. Where the own banks cannot hold
the whole region, each lane hands one span of tile columns to a shared bank
and takes the last span into the block that this frees. The select is then
2-to-1, one LUT per response bit, in strips 0, 2 and 5, and strips 1, 3 and 4
need none. Strip 1 uses 8-bit lanes for this, in the same 32 EBRs, and the
group strip needs 9 EBRs instead of 10. The layout and its addresses are in
the specification, section "Bank map".

The banks carry the Yosys attribute `no_rw_check`. A read of an address in
the cycle of its write can only be of a row that is not complete yet or no
longer kept, and such bytes are undefined at the tile port.

On the write side, a word moves on in the cycle after its last pixel, so
every pixel goes straight into its byte. The group strip's queues are held in
distributed RAM, the chosen member's word is the OR of offers that the other
members clear, and the round robin is written as a mask and a priority pick.
The location of a word takes one stage instead of two, so a row is still
counted 4 cycles after its last pixel. The late-row check compares each keep
row with the row before its increment, which takes the row increment out of
the path to `overrun`. Ports, request format, `STRIP_LATENCY` and the strip
depths are unchanged.

## Results

The figures below were taken on 2026-12-21 with Yosys 0.69 and nextpnr-ecp5
0.11.1. Area, one strip at a time:

```
yosys -q -p "read_slang -G SCALE=<s> --top kb_strip_buffer rtl/pkg/kb_pkg.sv \
  rtl/engine/kb_strip_buffer.sv; synth_ecp5 -nowidelut -top kb_strip_buffer; tee -o stat<s>.txt stat"
```

LUT sites are LUT4 + 2 x CCU2C + 6 x TRELLIS_DPR16X4. "Before" is the RTL of
cc53da6, "Attribute only" the same RTL with `no_rw_check` on its banks, and
"After" the new RTL.

| Strip | Before LUT4 / CCU2C | Before LUT sites | Attribute only, LUT sites | After LUT4 / CCU2C / DPR16X4 | After LUT sites | EBRs before, after |
|---|---|---|---|---|---|---|
| 0 | 3,824 / 38 | 3,900 | 2,536 | 629 / 28 / 0 | 685 | 40, 40 |
| 1 | 1,797 / 35 | 1,867 | 1,046 | 71 / 31 / 0 | 133 | 32, 32 |
| 2 | 1,672 / 35 | 1,742 | 1,405 | 345 / 28 / 0 | 401 | 10, 10 |
| 3 | 429 / 33 | 495 | 225 | 73 / 32 / 0 | 137 | 8, 8 |
| 4 | 432 / 31 | 494 | 221 | 73 / 30 / 0 | 133 | 8, 8 |
| 5 | 2,690 / 136 | 2,962 | 2,629 | 648 / 124 / 48 | 1,184 | 10, 9 |
| Total | 10,844 / 308 | 11,460 | 8,062 | 1,839 / 273 / 48 | 2,673 | 108, 107 |

The strips now take 23% of their former LUT sites. The lane selects are 1,024
of the 1,839 LUT4, and the flip-flops went from 5,187 to 3,614.

Timing, out of context, with the same synthesis and then

```
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --json strip<s>.json --freq 100 --seed 1
```

| Strip | Before | After |
|---|---|---|
| 0 | 102.27 MHz | 136.76 MHz |
| 1 | not run | 166.83 MHz |
| 2 | not run | 146.67 MHz |
| 3 | not run | 152.39 MHz |
| 4 | not run | 165.73 MHz |
| 5 | 84.18 MHz (fails 100 MHz) | 137.31 MHz |

```
Info: Max frequency for clock 'clk': 136.76 MHz (PASS at 100.00 MHz)
Info: Max frequency for clock 'clk': 137.31 MHz (PASS at 100.00 MHz)
```

Strip 0 was limited by the EBR output (4.85 ns clock to output) and three
LUT levels of the rotation (9.78 ns). It is now limited by the EBR output
(5.05 ns) and the one LUT of the lane select (7.31 ns). Strip 5 failed on a
path from a queue count through the round robin and the member select to the
queue enables (11.88 ns). It is now limited by the round robin driving the
clear of the offers (7.28 ns). The earlier figures in `runs/strip-ooc.md`
were taken with the wide-mux mapping and the static placer.

`make scaler-ooc`, which uses the wide-mux mapping and `--placer static`,
gave 128.40 MHz for strip 0, 167.06 MHz for strip 1 and 143.45 MHz for strip
2, and 126.01 MHz for strip 5 in a separate run of the same two commands. Its
placement of strip 3 did not converge and was stopped after 13 minutes:

```
Info: overlap: COMB=0.0%, FF=26.1%, RAM=0.0%, MUL=0.0%
```

Strip 4 stopped in the same way in a 400 s run, and seeds 2 and 3 gave the
same overlap. In strips 3 and 4 the 256 response flip-flops take their data
straight from the EBRs and drive the unit's outputs, 32 to an EBR. With the
collision logic left in (no `no_rw_check`), strip 3 placed at 156.27 MHz.
With a 2-to-1 select and a register after the response, as the crossbar has
them, the new strip 3 placed at 165.76 MHz with the static placer. The stall
therefore comes from the out-of-context netlist, and the target needs another
placer or such a wrapper for these two strips.

## Checks

| Check | Result |
|---|---|
| `make scaler-lint` | passed |
| `make strip-test` | strips 0 to 4: 63 passed, 0 failed each; strip 5: 87 passed, 0 failed |
| `make pyramid-test` | 65 passed, 0 failed |
| `make tb-normal3` | 29 passed, 0 failed |
| `make tb-deadline` | 61 passed, 0 failed |
| `make strip-full` | strips 0 to 4: 308 passed, 0 failed each; strip 5: 437 passed, 0 failed |
| `make doc-check` | 3 passed, 0 failed |
| `make strip-planted` | fails: `strip-planted: FAIL: bug not planted` |
| `make scaler-ooc` | stopped: strip 3 placement did not converge |

`strip-planted` plants its bug with a `sed` on the line
`wrapped ? slot + slot_t'(1) : slot`, which no longer exists. The same kind
of bug in the new RTL, a lane that keeps the last span in the block of span
0 instead of the block of its shared span, was planted by hand in the group
strip with

```
sed 's/wrapped ? own_span : block_t.(span)/block_t'"'"'(span)/' rtl/engine/kb_strip_buffer.sv
```

and the strip testbench caught it (`80 passed, 7 failed`, among them
`after abort: 9472 of 185015 tile bytes wrong`). A late-row check moved by
one row was also caught (`overrun: overrun raised with the first pixel of
row 32`). The target in `mk/scaler.mk` needs the new pattern before it can
pass.

## Not checked

The whole design was not synthesized or packed with the new strips, so the
full-design figures in `runs/full-synth-1.md` and the README are those of the
old strips. Only seed 1 was timed per strip, and the strips were not placed
beside the crossbar. What the EBRs return on a read and a write of
the same address cannot be seen in simulation, which returns the old word.
The unit testbench does not compare such bytes, because they belong to rows
that are not complete or no longer kept. The old strips 1 to 4 were not timed
with the command above.
