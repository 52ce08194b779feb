# Detection ready off the engine clock's worst path

On c673821 the worst engine path of the two-lane probe ran from scanner B's
survivor queue through grouping's choice of source and `detection_ready` to
lane 1's output queue, 17.04 ns against the 13.33 ns of 75 MHz
(`runs/engine-ready-path.md`). Grouping formed its ready combinationally
from the nine valids: a round-robin priority encoder gave a source number,
which was decoded into the nine readies. The lane then added the transfer to
its output head, compared the new head with the tail for the read bypass and
stepped its count, and the scanner ran the transfer through its consume,
take and read terms into its counters.

## Levels

The LUT levels between each unit's ports and registers were counted with
`tools/lut_levels.py`, which counts a LUT4 or a distributed RAM read as one
level and CCU2C cells apart. Two sets of netlists were read: the engine
units of `make synth` (`build/flow/split/units/`, scanner B, lane 1 and
grouping, elaborated in the whole design), and the units that
`make ready-levels` synthesizes alone with `synth_ecp5 -nowidelut`, where the
scanner's survivor queue (`kb_scanner_output`) stands alone. Before is
2bf100f (`make synth SYNTH_JOBS=4` and `make -i ready-levels` on a copy of
that commit), after is ff7ca36.

| Path | `make synth`, before | `make synth`, after | alone, before | alone, after |
|---|---|---|---|---|
| Scanner registers to `detection_valid` | 2 | 3 | 3 | 2 |
| Grouping `detection_valid` to `detection_ready` | 8 | none | 8 | none |
| Grouping registers to `detection_ready` | 8 | 1 | 8 | 1 |
| Grouping `detection_valid` to a register | 11 | 1 | 11 | 1 |
| Lane `detection_ready` to a register | 7 and 1 CCU2C | 1 | 6 and 2 CCU2C | 1 |
| Lane registers to `detection_valid` | 2 | 0 | 2 | 0 |
| Scanner `detection_ready` to a register or EBR | 5 and 5 CCU2C | 1 | 4 and 5 CCU2C | 1 |
| Scanner `survivor_ready` to a register | 5 and 5 CCU2C | 5 | 4 and 5 CCU2C | 4 |

Before, the probe's path crossed 17 LUT levels and one carry cell in the
engine's unit netlists (2 in scanner B, 8 in grouping, 7 and the CCU2C in
lane 1), against the 13 LUTs and one CCU2C on the routed path. The mapper
treats a unit's inputs as arriving with its registers, so it merged
`detection_ready` into the first level of the lane's compare and the
scanner's counters, and chained grouping's gating terms off that unit's own
critical path. After, the path is cut at grouping's `valid_seen`: a valid
reaches a register through 4 LUTs from scanner B's queue, and
`detection_ready` reaches a source's register through 2 LUTs from
grouping's offer. The scanner's valid logic is unchanged, and its count
moves by one level with the mapping.

From `make ready-levels` before and after:

    kb_grouping: registers -> detection_ready: 8 levels, 0 CCU2C
    kb_late_lane: detection_ready -> TRELLIS_FF output_bypass_TRELLIS_FF_Q.DI: 6 levels, 2 CCU2C
    kb_scanner_output: detection_ready -> TRELLIS_FF count_TRELLIS_FF_Q_8.DI: 4 levels, 5 CCU2C

    kb_grouping: registers -> detection_ready: 1 levels, 0 CCU2C
    kb_grouping: detection_valid does not reach detection_ready
    kb_late_lane: detection_ready -> TRELLIS_FF output_bypass_TRELLIS_FF_Q.DI: 1 levels, 0 CCU2C
    kb_scanner_output: detection_ready -> DP16KD memory.0.0.CEB: 1 levels, 0 CCU2C

## Fix

Grouping now keeps a registered copy of the valids and chooses the next
input round robin among them, a cycle before it raises that input's ready
from a register (`offer`). Each ready is one LUT4 on the offer, `rst`,
`frame_start` and `frame_abort`, built from a LUT4 cell because the mapper
otherwise chained the three gating terms. Grouping takes the detection
whenever its offer is not blocked, without looking at the valid, so a
producer must hold its valid until the transfer. The lanes and scanners
already did, and only reset, `frame_start` and `frame_abort` withdraw a
valid, which is why no offer follows them for two cycles. Whether the next
cycle can take a detection is worked out from the state transitions
(`accept_next`), including the last cycle of a pass.

The lane's output queue and the scanner's survivor queue work out their next
state for a detection taken and for one held, and `detection_ready` picks
between them in `kb_scanner_pick`, one LUT4 a bit. The lane's
`detection_valid` is a register, and its count steps are added before the
commit's outcome. The first version added the commit and then the transfer,
and placed at 96.63 MHz out of context with its worst path from `accepted`
through both adders into `output_count`.

Simulation assertions check every take against the offered input's valid,
the predicted acceptance against the state, and the picked queue state of
the lane and the scanner against the plain handshake, in every cycle. Each
was seen to fail on a planted fault in a scratch copy: grouping with
`valid_seen` not cleared for the offered input (caught by the new drop test
of the grouping testbench), grouping without `overflow_set` in
`pass_end_next`, the lane with `valid_taken` on a count of 0 and with the
taken bypass compared with the held head (`tb_late_lane`, seed 1), and the
scanner output with `phase_taken` ignoring `direct` (scanner B test).

## Results

Both units were placed out of context at 100 MHz with the static placer.
Grouping was run with `make build/meta/ooc/grouping/summary.txt`, which
fails on its Fmax both before and after, and the lane in its harness with
`make build/late/ooc/lane_pnr.log`. Each placement was repeated on the same
netlist with the same `nextpnr-ecp5` command and `--seed 2` and `--seed 3`.

| Unit | Figure | 2bf100f | ff7ca36 |
|---|---|---|---|
| `kb_grouping` | LUT4 (Yosys), FF | 1,951, 1,073 | 1,971, 1,092 |
| `kb_grouping` | LUT4 (nextpnr) | 2,721 | 2,741 |
| `kb_grouping` | Fmax, seeds 1, 2, 3 | 87.99, 89.54, 89.75 MHz | 95.82, 86.30, 87.88 MHz |
| `kb_late_lane` in harness | LUT4 (Yosys), CCU2C, FF | 2,320, 344, 2,079 | 2,372, 346, 2,085 |
| `kb_late_lane` in harness | LUT4 (nextpnr) | 3,908 | 3,964 |
| `kb_late_lane` in harness | Fmax, seeds 1, 2, 3 | 102.93, 102.86, 98.99 MHz | 103.18, 102.35, 105.65 MHz |

From the lane's log after the change, seed 1:

    Info:     Total LUT4s:      3964/83640     4%
    Info: Max frequency for clock 'clk': 103.18 MHz (PASS at 100.00 MHz)

Grouping's worst path is its pass control before and after (from
`pass_word` or `state` into the enable of `drain_count` or `pass_word`,
11.2 to 11.6 ns with about 9 ns of routing), and the lane's is in its issue
logic, so neither unit out of context times the handshake. The seed spread
of each unit is larger than the change.

## Cycles

Records and their order are unchanged. The five scenarios
(`make -j4 tb-normal3 tb-normal5 tb-deadline tb-limit tb-overrun`) print the
same lines on 2bf100f and with the change, the deadline sweep's crossing
included, apart from the run times. `make scanner-test` prints the same
cycles, windows and detections in every frame. `make meta-plant` still
catches its four planted bugs.

A detection that reaches an idle grouping unit is taken two cycles after
its valid rises instead of in the same cycle, and a waiting one is still
taken in the last cycle of a pass. In a scratch copy of the grouping
testbench (not committed) that offers the 256-detection burst first after
reset, with the testbench's seed 12345 and with seeds 1, 2 and 3, the burst
takes 2 cycles more in every case (14,461 to 14,463, 15,386 to 15,388,
16,765 to 16,767, 15,349 to 15,351) and the band of 256 takes 22,790 cycles
against 22,788. In `make meta-test` the `tail:` line gives 17,626 cycles
against 15,146, and `make meta-full` 15,143 against 14,690, because the
testbench draws each case after the cases before it, whose cycle counts
changed, so the burst is spread over the inputs differently.

`make test CI_JOBS=4` on ff7ca36: 58 passed, 0 failed, no known misses, in
454 s, `ready-levels` among them. Run again on 4a7c260, whose changes are
documents only, it gives 58 passed, 0 failed in 75 s, with the targets whose
inputs were unchanged kept from the first run.

These figures were made on the tree with seven lanes and the old port map.
After the merge with four lanes and the parity ports (8c97282), `make test`
gave 58 passed, 0 failed, the five top-level scenarios passed with the deadline
sweep crossing at `GAP` 8 with line blanking 75 to 76, and `make tb-full` gave
17 passed, 0 failed. `ready-levels` builds grouping with 2 + `LATE_LANES`
inputs since then, six in the design. In the routed whole design of 8c97282
the handshake is not on the worst engine path (`runs/pnr-7.md`).

## Not checked

No probe was routed, so there is no routed figure for the engine clock, and
the new worst engine path is not known. The level counts say nothing about
the wire lengths, which made up 13.13 ns of the old path. Scanner B's
`survivor_ready` from the segment scheduler was not worked on. In the
grouping testbench detections are dropped from one input at a time only.
The scanner's full-size runs, `make late-full`, `make scanner-planted`, the
netlist runs and the top-level scenarios outside CI were not run.
