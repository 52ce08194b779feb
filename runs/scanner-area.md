# Early-stage scanners, LUT area

Both scanners were reduced in LUT sites with their ports, cycle timing and
outputs unchanged. Every figure here comes from `synth_ecp5 -nowidelut`, the
mapping of the whole-design flow. A LUT site is a LUT4, a CCU2C counts as two
and a TRELLIS_DPR16X4 as six. The reference is commit cc53da6.

## Where the sites went

Synthesized with the hierarchy kept (`read_slang --keep-hierarchy`,
`synth_ecp5 -nowidelut -noflatten`), 77% of scanner A sat in the eight stage
evaluators at 789 sites each. Of those, 400 steered the six feature rows out
of the 28-row column (an eight-input select of nine rows and a four-input
select of six), 151 were the pattern comparisons, because Yosys spent nine
inverters on each 10-bit comparator, and 90 selected the cells between the
one-column and two-column histories. The fetch spent 896 on its column select.
Scanner B's fetch added 1,840 sites for its eight scales, mostly CCU2C in the
headroom, slack and deadline arithmetic, the `row_count` subtractions and the
`next_row` and `kept` comparisons.

## What changed

- The fetch keeps 24 rows of a column group. The rows of the last tile that
  the window uses replace the unused rows of the first tile, so window row *j*
  is column row (*j* + *y* mod 4) mod 24, with no select on the tile data.
- An evaluator takes eight rows from a block of three (eight blocks cover 24
  rows) and then six rows at an offset of 0 to 2. The feature row is stored
  split into block and offset when the parameter is written, through a
  32-entry lookup, because a divider by three failed timing at 88.6 MHz.
- A pattern bit is the carry of the border cell added to the inverted centre.
  The inverter merges into the cell select, and the carry comes from the top
  bits and the top sum bit, so each comparison is five CCU2C and one LUT.
- One five-column history of cell-row sums, paired with the previous column
  when *w* = 2, replaces the two histories, so the newest cells need no select.
- The ring write counter and its valid delay are shared by the eight evaluators.
- Scores are added in 9 to 12 bits and compared with thresholds saturated to
  13 bits. The tables return 0 for stages at or above the stage count and a
  rejected window adds 0, so the score chain needs no select.
- In scanner B the headroom is one subtraction a scale and the slack its low
  bits. Four-bit slacks look their deadline up, each tree level compares the
  values the level below is about to register, the chosen scale's width,
  height and next row come through one eight-input select, per-scale
  last-row flags replace `row_count`, and the keep rows are registers loaded
  from one shared bus.

The evaluators still spend 352 sites each on steering rows (the block select
is 256 of them), which is what keeps scanner A above the target.

## Verification

A lockstep testbench, written for this change and not kept in the
repository, ran the reference RTL (modules renamed) and the new RTL side by side on the same random inputs and compared every output port bit in
every cycle after the first clock edge. The stimulus covered random scale
sizes including sizes below 24, stage counts from 0 to 511, scan disabled,
tile and output stalls, row writes beyond the keep row, aborts, resets,
restarts during a frame, and model loads between frames with biased tables
(sums up to 2,040 and down to -2,048) and thresholds at the saturation edges.
The final RTL gave:

```
scanner A, 4 seeds, 240 frames:  3353962 passed, 0 failed
scanner B, 4 seeds, 120 frames: 18165611 passed, 0 failed
```

Four planted bugs (a comparison carry, the slack limit, 11-bit thresholds and
the block offset) each produced mismatches. A first version of the testbench
reported mismatches that came from model writes during a frame that had hit
its cycle limit. The loader refuses such writes, so the testbench now aborts
the frame first.

The keep rows are now registers, so before the first clock edge after
configuration they differ from the old keep rows. The engine reset is
asserted from configuration, so they agree from the first edge in reset,
where the comparison starts.

The project checks on the final RTL:

| Check | Result |
|---|---|
| `make scanner-lint` | passed |
| `make scanner-select` | proved for every select value and input |
| `make scanner-test` | A 14663 passed, 0 failed; B 4312 passed, 0 failed |
| `make lbp-test` | 20001 passed, 0 failed |
| `make scanner-chain` | 62257 passed, 0 failed |
| `make scanner-planted` | 5 caught, 0 missed |
| `make tb-normal3` | 29 passed, 0 failed |
| `make tb-deadline` | 61 passed, 0 failed |

## Figures

Cells from `yosys -q -p "read_slang --top kb_scanner -G FIRST_SCALE=<f>
-G LAST_SCALE=<l> <package and scanner files>; synth_ecp5 -nowidelut -top
kb_scanner; tee -o <file> stat"`. Fmax from the same synthesis of
`tb/unit/scanner/scanner_timing.sv`, placed with `nextpnr-ecp5 --85k --package
CABGA554 --speed 7 --out-of-context --json <netlist> --freq 100 --seed 1`.

| Scanner | LUT4 | CCU2C | DPR16X4 | FF | LUT sites | Fmax |
|---|---|---|---|---|---|---|
| A before | 6,225 | 889 | 39 | 9,392 | 8,237 | 116.32 MHz |
| A after | 5,132 | 799 | 32 | 8,336 | 6,922 (-16.0%) | 114.39 MHz |
| B before | 7,096 | 1,384 | 39 | 10,039 | 10,098 | 126.76 MHz |
| B after | 5,550 | 955 | 32 | 8,875 | 7,652 (-24.2%) | 120.95 MHz |
| Both | | | | | 18,335 to 14,574 (-20.5%) | |

Both scanners keep five DP16KD. The slowest path is now the score chain, from
one stage's `alive` register through the addend, the adder and the threshold
comparison to the next (8.74 ns in A, 8.27 ns in B):

```
Info: Max frequency for clock 'clk': 114.39 MHz (PASS at 100.00 MHz)
Info: Max frequency for clock 'clk': 120.95 MHz (PASS at 100.00 MHz)
```

LUT sites by part, from the hierarchical synthesis:

| Part | A before | A after | B before | B after |
|---|---|---|---|---|
| Eight evaluators | 6,312 | 5,200 | 6,312 | 5,200 |
| Fetch with its selects | 1,194 | 1,022 | 3,037 | 1,758 |
| Score chain, parameters, tags, count | 508 | 466 | 508 | 466 |
| Survivor queue | 140 | 137 | 140 | 137 |
| Four stage tables | 108 | 116 | 108 | 116 |
| Total | 8,262 | 6,941 | 10,105 | 7,677 |

## Not reached and not checked

The aim of 30% fewer LUT sites in each scanner was not reached: scanner A is
16.0% lower (6,922 against 5,766) and scanner B 24.2% (7,652 against 7,069).
Moving the evaluators' row capture to the tile arrival, with the column
select in each evaluator, would remove the fetch's 768-site select but add
about 9,000 flip-flops a scanner, and was not tried.

Not run: `make scanner-full` (full-size frames), `make scanner-ooc`, whose
synthesis still uses the default wide-mux mapping, the crossbar with both
scanners out of context, the other top-level scenarios and the whole-design
synthesis and pack.
