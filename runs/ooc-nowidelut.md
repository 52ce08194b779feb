# Out-of-context runs with the whole-design mapping

`make late-ooc`, `meta-ooc` and `scanner-ooc` synthesized their units with the
default `synth_ecp5` mapping, which builds wide selects from PFUMX and L6MUX21
cells, while `make synth` and `make scaler-ooc` use `synth_ecp5 -nowidelut`.
The out-of-context figures of these units therefore came from netlists that the
whole design never uses. Every Yosys step of the three targets now runs
`synth_ecp5 -nowidelut`. The nextpnr steps are unchanged (static placer, one
thread, 100 MHz). The netlist rules of `meta-ooc` and `scanner-ooc` now also
depend on their make fragment, so that a change of the synthesis options is
picked up. The late rules already hash `mk/late.mk`.

The late lane is being reworked in parallel. It was timed as it is in this
worktree, that is `kb_late_lane.sv` and `kb_late_band.sv` as committed in
691ae17 and unchanged at 8a6c20c, and its figures hold for that version only.

## Commands

| Run | Synthesis | Placement | Command |
|---|---|---|---|
| A, before | default `synth_ecp5` | as in the targets | `make -f build/before/Makefile -k -j3 scanner-ooc late-ooc meta-ooc`, where the makefile holds the committed `mk/late.mk`, `mk/meta.mk` and `mk/scanner.mk` of 8a6c20c with `BUILD := build/before` |
| B, after | `synth_ecp5 -nowidelut` | as in the targets | `make -k -j4 late-ooc meta-ooc scanner-ooc` |
| C | the netlists of B | reference command | `nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --json X.json --freq 100 --seed 1 --threads 1` |
| D | `synth_ecp5 -nowidelut`, unit alone | none | `yosys -q -p "read_slang --top <module> <package and rtl files>; synth_ecp5 -nowidelut -top <module>; tee -o <file> stat"` |

The targets place with `nextpnr-ecp5 --85k --package CABGA554 --speed 7
--out-of-context --placer static --freq 100`, with `--threads 1` in the late
and scanner targets. The late units were synthesized alone by hand for D.
Grouping, handoff and frame control are placed without a harness, so their D
counts are those of B, and the scanner counts are the `unit.log` of B. The
crossbar with both scanners is counted inside its harness. All runs are from
2026-12-21 on Yosys 0.69 and nextpnr 0.11.1.

## Results

Cells from D. A LUT site counts a `CCU2C` as two and a `TRELLIS_DPR16X4` as six.

| Unit | LUT4 | CCU2C | DPR16X4 | FF | DP16KD | MULT18X18D | LUT sites |
|---|---|---|---|---|---|---|---|
| `kb_late_lane` with `kb_late_band` | 4,055 | 293 | 329 | 2,095 | 1 | 0 | 6,615 |
| `kb_late_tables` | 2,877 | 9 | 0 | 2,320 | 31 | 0 | 2,895 |
| `kb_segment_scheduler` | 1,289 | 136 | 46 | 865 | 2 | 0 | 1,837 |
| `kb_grouping` with `kb_crc32` | 2,272 | 221 | 32 | 1,508 | 2 | 3 | 2,906 |
| `kb_record_handoff` | 72 | 0 | 0 | 279 | 4 | 0 | 72 |
| `kb_engine_frame` | 460 | 36 | 0 | 482 | 0 | 0 | 532 |
| `kb_strip_crossbar` | 4,219 | 0 | 0 | 1,351 | 0 | 0 | 4,219 |
| `kb_scanner`, scanner A | 5,132 | 799 | 32 | 8,336 | 5 | 0 | 6,922 |
| `kb_scanner`, scanner B | 5,550 | 955 | 32 | 8,875 | 5 | 0 | 7,652 |
| Crossbar and both scanners, with harness | 14,684 | 1,713 | 64 | 20,404 | 10 | 0 | 18,494 |

The crossbar and the scanners keep 1,816, 1,408 and 1,470 PFUMX (and half as
many L6MUX21) under `-nowidelut`, because `kb_scanner_select` instantiates
them.

Placed LUT sites (nextpnr `Total LUT4s`, harness included) and Fmax against
the 100 MHz aim:

| Unit | Sites A | Sites B | Fmax A | Fmax B | Fmax C |
|---|---|---|---|---|---|
| Late lane | 6,788 | 6,610 | 96.71 | 96.87, miss | 95.23, miss |
| Late tables | 4,893 | 3,278 | 102.95 | 114.21 | 104.81 |
| Segment scheduler | 1,876 | 1,828 | 100.69 | 94.46, miss | 93.20, miss |
| Grouping | 3,050 | 2,906 | 107.40 | 108.37 | 104.23 |
| Handoff, engine and output clock | 145 | 72 | 163.51, 301.57 | 165.23, 257.33 | 155.40, 315.96 |
| Frame control | 554 | 532 | 139.78 | 138.43 | 146.05 |
| Crossbar | 4,329 | 4,231 | 107.04 | 100.86 | 107.78 |
| Scanner A | 6,898 | 6,913 | 127.03 | 120.24 | 114.39 |
| Scanner B | 7,647 | 7,674 | 118.88 | 122.16 | 120.95 |
| Crossbar and both scanners | 18,576 | 18,494 | 96.79, miss | 91.52, miss | 89.94, miss |

Fmax is in MHz. Run C reproduces the earlier `-nowidelut` figures of the lane
(95.23), the scheduler (93.20), the tables (104.81), the crossbar (107.78) and
the scanners (114.39, 120.95) exactly.

```
late-ooc: lane
ERROR: Max frequency for clock 'clk': 96.87 MHz (FAIL at 100.00 MHz)
late-ooc: scheduler
ERROR: Max frequency for clock 'clk': 94.46 MHz (FAIL at 100.00 MHz)
readers: Fmax 91.52 MHz, misses the 100 MHz out-of-context aim
```

`make late-ooc` fails on the lane and the scheduler, and `make meta-ooc`
passes. `make scanner-ooc` passes although the crossbar with both scanners
misses 100 MHz, because its summary fails a unit only below the 75 MHz engine
clock.

## Critical paths

From the routed timing of run B. Levels count the LUT4 cells on the path and,
apart from them, the carry steps (two to a `CCU2C`).

| Unit | Start | End | Levels | Path | Largest delays |
|---|---|---|---|---|---|
| Late lane | window queue head register | `slot_at_last[10]` | window queue RAM read, 10 LUT | 10.32 ns, 2.75 logic, 7.57 routing | routes of 1.50 ns (free slot decode to the fill write enables), 0.97 (head into the queue RAM address), 0.88 |
| Late tables | harness register of a lane's RAM number | address of table RAM 11 | 6 LUT | 8.76 ns | routes of 1.61 and 1.38 ns |
| Segment scheduler | harness register of the survivor's scale | write enable of the scale 7 descriptor queue | open-segment RAM read, 8 LUT | 10.59 ns, 2.68 logic, 7.92 routing | routes of 1.65 ns (close decision to the descriptor queues), 0.89, 0.89, 0.83 |
| Grouping | `incoming_full_x` | `incoming_rank` | 7 LUT, 6 carry steps | 9.23 ns | route of 1.29 ns |
| Handoff, engine clock | `request_frame` | `buffer_state[0]` reset | 6 LUT | 6.05 ns | route of 0.74 ns |
| Frame control | `counter_index` | `late_sum` | 5 LUT, 7 carry steps | 7.22 ns | routes of 1.12 and 1.03 ns |
| Crossbar | harness register of lane 6's request | `bus_0_start` | 10 LUT | 9.91 ns | routes of 1.10, 0.93 and 0.91 ns |
| Scanner A | `alive[5]` | `alive[6]` | 2 LUT, 16 carry steps | 8.32 ns | route of 1.21 ns |
| Scanner B | `alive[1]` | `alive[2]` | 2 LUT, 15 carry steps | 8.19 ns | route of 1.22 ns |
| Crossbar and both scanners | scanner B fetch `request` | scanner B fetch `rows_started` enable | 10 LUT | 10.93 ns, 2.56 logic, 8.40 routing | routes of 1.25 ns (request into the crossbar), 1.07, 0.96, 0.93 (`request_ready`) |

In run C the crossbar with both scanners fails on the same path, from scanner
B's `request_valid` to `next_row` (11.12 ns, 10 LUT levels), and the two late
units fail on other paths. The lane's runs from the stage parameter RAM
(5.05 ns clock-to-output) through the add of the row offset and the row table
into `read_row_word` of the band, 10.50 ns with 4 LUT levels. The scheduler's runs from `sweep_lane` through the lane-row RAM,
the select of the scale's lowest row and the row compare into `sweep_lowest`,
10.73 ns, as recorded before.

## What would move the misses

The RTL was not changed. Each miss is short of the 10.0 ns period by less
than a nanosecond, and routing is about three quarters of each failing path
of run B, so each needs a few levels removed rather than a new architecture.

- Late lane, 0.32 ns short in B. The fill test reads the window queue's
  distributed RAM at the head, compares the front's last tile column with
  `loaded_columns`, combines it with the stage-count drop test and the free
  slot, and decodes the free slot into the per-slot writes of `slot_at_last`.
  Holding the queue front in a register (read one entry ahead) removes the RAM
  read and its address route. Keeping the lowest free slot as a registered
  one-hot mask, updated from the next `slot_valid`, removes the priority
  encoder and its decode. In C the path from the parameter RAM is 0.50 ns
  short. Because the segment's row offset is fixed, the row table can be
  written as a function of `read_y` and the offset without the add, which
  removes the carry chain after the RAM. Both paths have to move, since the
  placer chooses between them.
- Segment scheduler, 0.59 ns short in B. The descriptor push is decided in
  the cycle in which the open segment of the survivor's scale is read from
  distributed RAM, and the decision drives the write enables of the
  descriptor queues of scales 1 to 8. Registering the push with the
  descriptor's row and count, and writing the descriptor a cycle later, ends
  the path at a flip-flop. `survivor_ready` already asks for descriptor space
  without the compare, but the space test must then count the push in flight,
  and the dispatch sees a descriptor one cycle later. In C the `keep_row`
  sweep is 0.73 ns short. Registering the lane-row RAM output before the
  compare splits it, at one cycle more of `keep_row` latency, which the
  strip-row rules would have to allow.
- Crossbar with both scanners, 0.93 ns short in B. Scanner B's fetch request
  goes through the crossbar's port decode and grant to `request_ready` (five
  LUT levels), and the fetch then uses `accept` in `start_row` and in the
  enables of `next_row` and `rows_started` (five more). The specification
  ("Early-stage scanners", "Resources and timing") asks a reader to act on
  `*_request_ready` with little logic after it. The fetch can decide the next
  row from `request_valid` and `last_tile` alone and let `accept` gate only
  the final enable, or start the next row one cycle after the last tile is
  accepted.

## Front end and control area

`make front-ooc` and `make control-ooc` were changed to `synth_ecp5
-nowidelut` later and run on the RTL of 36fe538 (seed 1, 100 MHz on every
clock). Every clock passes.

| Unit | LUT4 | FF | Fmax, routed |
|---|---|---|---|
| `kb_sensor_rx` | 508 | 360 | 122.82 MHz |
| `kb_luma_front` | 105 | 296 | 166.67 MHz |
| `kb_video_out` | 927 | 448 | 100.05 MHz |
| `kb_control` | 1,286 (205 CCU2C, 13 DPR16X4) | 2,606 | control 115.62, SPI 171.79, engine 311.92, capture 389.71, output 336.02 MHz |

The video output passes with 0.05 MHz to spare, so it is the unit nearest
its aim.

## Not run and not checked

- Hold was not looked at, and only one placement per command was run, so the
  spread across seeds is unknown. The two placers differ by 9.4 MHz on the
  tables' netlist, so one run does not bound any unit.
- The units were placed alone. Congestion between the seven lanes and the
  routes between units are timed only by a whole-design run, which cannot
  complete while the design does not fit.
- `make scaler-ooc` already used `-nowidelut` and was not run again.
- No RTL changed, so no unit testbench was run.
