# keelback-od

Production image of a smart-camera detection coprocessor on an LFE5U-85F
(speed grade 7, CABGA554). It passes 1280x720, 60 frame/s sensor video
through to the host, classifies every 24x24 window at nine Lanczos-3 pyramid
scales with a host-loaded soft cascade of up to 256 LBP weak classifiers, and
appends each frame's grouped detections as four embedded-data lines. All RTL
is SystemVerilog.

The documents are `doc/interface.rst` (ports, registers, SPI, embedded-data
format), `doc/specification.rst` (the design, with every size and margin
derived) and `doc/design_review.rst` (the review findings and what covers
them).

## Building and testing

The test command is

    make test

which runs every CI check in one `make -k` and compares the failures with
`tests/known_misses.tsv`. It passes when every failing check is a listed
known miss with its reason, and fails on any other failure or on a listed miss
that now passes. `.ci/run` installs the Debian packages it needs, checks that
the machine's EDA tools are present (Yosys with `read_slang`, nextpnr-ecp5,
ecppack, Verilator, Icarus Verilog) and calls `make test`.

Other targets, outside CI:

| Target | What it runs |
|---|---|
| `make model` | The two Murphi models (needs the Debian package `rumur`) |
| `make full` | Full-size runs: frames and cascades at 1280x720, the cycle model's scenarios, unit tests' long runs, place and route on four seeds, the bitstream |
| `make pnr SEED=n` | One place and route of `kb_top` (static placer, router1, or the router that `ROUTER` names, with any nextpnr options in `PNR_OPTIONS`) |
| `make place SEED=n` | Placement alone, with its picture and the placer's clock estimates |
| `make route SEED=n` | Router1 on the placement that `make place SEED=n` saved |
| `make probe-lanes PROBE_LANES=n` | Synthesis, packing and place and route of the design built with *n* late lanes instead of `LATE_LANES`, a routing probe |
| `make tb-full` | Two 1280x720 frames end to end through the top-level testbench |
| `make tb-full60` | Sixty 1280x720 frames through the same testbench |
| `make tb-coverage` | Line coverage of the top-level testbench |
| `make tb-netlist` | The top-level testbench's `normal3` and `deadline` on the joined netlist, against the RTL |
| `make tb-tail256` | 256 detections in 256 groups at the end of a full-size frame (fails on a strip overrun and a late frame, known issue 7) |
| `make faults-equivalence` | A Yosys proof that the equivalent planted fault F002 leaves `kb_scaler` unchanged at every scale |
| `make fourstate` | The four-state Icarus run of `kb_top` after reset (fails at elaboration, known issue 9) |
| `make cyclemodel-study` | The cycle model's late-side study (binned segments, fewer and wider lanes) |
| `make cyclemodel-ring` | The cycle model with the late band ring |
| `make cyclemodel-arrangement` | The cycle model's buildable late-side arrangements (`runs/late-arrangement.md`) |
| `make cyclemodel-sweep`, `make cyclemodel-sweep-lanes`, `make cyclemodel-sweep-plain` | The group-sweep segment rule, with fewer lanes, and with the plainest lane (`runs/late-group-sweep.md`, `runs/late-sweep-plain.md`) |
| `make cyclemodel-plain-lanes` | The built late side with five, four and three lanes, and four lanes with one change each (`runs/late-lanes-fewer.md`) |
| `make cyclemodel-lean`, `make cyclemodel-lean-all` | The lean late-side study: several streams on one band, split strip ports, one lane bus, deeper rings (`runs/late-lean-study.md`) |
| `make cyclemodel-profiles-arrangement` | The reference-model profiles with run scan's options |

`build/` holds every result. Stages are redone when the content of their
inputs changes. `make synth` elaborates `kb_top` once with its hierarchy,
synthesizes the 27 engine units and the top level in parallel
(`synth_ecp5 -nowidelut`, `SYNTH_JOBS` at a time, 8 by default) and joins
the netlists, in about four minutes.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | The design: `pkg`, `top` (top level, clocks, resets), `control`, `capture`, `output`, `engine`; `rtl/files.f` lists it |
| `constraints/` | Pin constraints and the pin manifest |
| `model/` | C++ reference model, bit-exact at the embedded-data bytes |
| `cyclemodel/` | Cycle model of scanners, scheduler and late lanes |
| `formal/` | Murphi models of strip-row ownership and late-table arbitration |
| `tb/` | Unit testbenches (`tb/unit`) and the top-level testbench (`tb/top`) |
| `tests/cases/` | Frames and cascades made by the project's generators, the planted-fault table, the known misses |
| `tools/` | Generators, report parsers, manifest check, planted-fault runner |
| `flow/`, `mk/` | Synthesis script and make fragments |
| `runs/` | Records of the runs that decided something |

## Status

The figures below name the commit and the run record they come from.

### Met

| What | Figure | Source |
|---|---|---|
| The design packs for the device | 74,264 TRELLIS_COMB of 83,640 (88.8%) after packing, 202 of 208 EBRs, 102 of 156 multipliers, 50,645 flip-flops (61%); it does not route (known issues 1 and 3) | `make synth pack` on c673821; `runs/pnr-4.md` for 977b090 |
| Reference model, bit-exact at the embedded-data bytes | 26 unit tests pass; cascades tuned to 3.001, 5.001 and 8.001 evaluations a window on the full-size uniform scene | `.ci/run` on bad5a44, `doc/spec/model.rst` |
| Murphi models of strip-row ownership and late-table replay | `make model`: 8 passed, 0 failed (203,683 and 1,446,048 states) | 48eaa7c (the models are unchanged since), `doc/spec/protocols.rst` |
| Directed tests from the Murphi counterexamples | 8 of 8 pass (`late-directed`, `strip-directed`, in CI); each fails on its planted fault | `.ci/run` on 9a4660b, 033802a and fffa8e4, `runs/directed-tests.md`, `runs/late-lane-compact.md` |
| Late band, lane and scheduler | The 32-row band matches a plain array over 1,000,000 reads and catches three planted faults; the ring testbench passes with 1,778,674 checks; the lane test, the lockstep test and the directed tests pass on the smaller lane, whose ports and cycles a lockstep bench against the lane before it found unchanged over six runs of 400,000 cycles; the scheduler's unit test, written from the specification by an engineer who did not write the scheduler, passes with 8,230,954 checks | `.ci/run` on 9a4660b, 033802a and fffa8e4, `runs/late-band-32-test.md`, `runs/late-lane-compact.md`, `runs/late-scheduler-compact.md` |
| Top-level testbench against the model, short frames | 15 of 15 CI scenarios pass, `normal5` (the target-row scene at 5 evaluations a window) among them, with every reset alone, the deadline sweep, the FV glitch, the out-of-window feature, the early FV, the model load during video, the detection limit and a strip overrun with its interrupt; `OVERRUN`, `sensor_reset_n`, `irq_n` and the luma statistics registers are checked in every scenario | `.ci/run` on 9a4660b, 033802a and fffa8e4, `runs/tb-top-gaps-2.md` |
| Full-length frames at 5 evaluations a window | `make tb-full`: both 1280x720 frames reported byte for byte with the model's records, 17 passed, 0 failed. `make tb-full60`: sixty 1280x720 frames all reported byte for byte, 249 passed, 0 failed, 1,011.6 ms simulated in 2,899 s | `make tb-full` and `make tb-full60` on 6d1414d (and ae6435e before), `runs/tb-full-3.md` |
| Line coverage of the CI scenarios | 95.8% (3,887 of 4,059 RTL lines), above the 90% bar | `make tb-coverage` on 6d1414d, `runs/tb-full-3.md` |
| Netlist against the RTL | `make tb-netlist`: `normal3` and `deadline` on the joined netlist match the RTL line for line (35 and 79 pass and fail lines, 6 and 17 frames of video) | `make tb-netlist` on the netlists of 977b090, ae6435e and 6d1414d, `runs/netlist-smoke.md` |
| State machines with a reset | Synthesis fails on a state machine that Yosys extracts without a reset state; 5 extracted, 0 failures; the check fails on its three bad cases (`synth-fsm-check`) | `make synth` on 977b090 |
| Units out of context at 100 MHz (a third above the 75 MHz engine clock), `synth_ecp5 -nowidelut` | segment scheduler 102.27, 105.30 and 101.07 MHz (seeds 1 to 3), late lane 103.18, 102.35 and 105.65 MHz (static placer, seeds 1 to 3), late tables 114.2, frame control 138.4, handoff 165.2 and 257.3, crossbar 110.9, scanners 120.2 and 122.2, scaler 1 128.6, strips 134.8 to 166.8, sensor receiver 122.8, luma front end 166.7, video output 100.05, control area 115.6 (SPI 171.8) | `runs/late-scheduler-timing.md`, `runs/detection-ready-path.md`, `runs/ooc-nowidelut.md`, `runs/scaler-area.md`, `runs/strip-area.md`; front end and control area on 36fe538 |
| CI within twenty minutes | `.ci/run` on a fresh clone with an empty HOME: 57 checks passed, 0 failed, no known misses, exit 0, in 229 s on 9a4660b (224 s on 033802a) | `.ci/run` on 9a4660b and 033802a |
| Pins and I/O standards | 33 ports on their sites and banks, checked against the committed manifest on every build | `constraints/`, `tools/check_manifest.py` |
| Planted faults in CI | 6 live rows (4 RTL, 2 pin constraints), all caught; the equivalent row F002 proven equivalent, F009 shown equivalent by reading | `.ci/run` on 9a4660b, 033802a and fffa8e4, `make faults-equivalence`, `doc/spec/planted_faults.rst` |

### Open

| What | Figure | Source |
|---|---|---|
| Place and route, every clock met, hold, four seeds | The whole design places and does not route: sixteen runs on seven netlists (88% to 94% of the TRELLIS_COMB) missed, router2 stalling at a lowest overuse of 62,287 to 103,630 and router1 far from done after one to two and a half hours, also with the placement's timing weights off. The only routed design is a probe with two of the seven lanes (62.6%), where every clock but the engine clock is met and nextpnr reports no hold violation; the engine clock reaches 67.21 MHz against 75 | `runs/pnr-1.md` to `runs/pnr-6.md` |
| 256 detections in 256 groups at the end of a frame | `make tb-tail256`: 50 passed, 4 failed; with the rows 32 to 64 lines apart a strip overruns, with the lanes never waiting for grouping, and with the rows 96 lines apart the frame is still late at `GAP` 20 (late at 23, in time at 24, against 26 and 27 before). Grouping now takes 15,146 cycles for the burst and 3,848 after `group_finish` | `runs/grouping-tail.md` on 1ab05f9 and d2c49f7 |
| Cycle model, every scenario that averages 5 carried | The arrangement as built (group sweep of eight rows, plain lane) carries `plan`, `targets` and `split-100` on their tails and overruns `split-248` and `band-40`; no buildable arrangement found carries those two | `runs/late-sweep-plain.md`, `runs/late-group-sweep.md` |

### Known issues

1. The design packs to 74,264 of 83,640 TRELLIS_COMB (88.8%) and 202 of 208 EBRs (c673821), and that does not route (known issue 3, review case F1). The seven late lanes take 27,289 LUT sites in the design, two thirds of it their band caches, the two scanners 14,526 and the scalers 7,711, against 20,000 for ten lanes with their early tables in the requirements' estimate. The field upgrade's tenth does not fit (review case E6). Mapping the adders of up to 8 bits to LUTs saved 962 cells and did not make routing converge (`runs/pnr-4.md`).
2. The late side as built (group sweep of eight window rows, 32-row bands in the ring of four tile columns, round-robin issue, seven lanes) carries `plan`, `targets` and `split-100` on their tails in the cycle model but not the worst split that averages five (`split-248`, 113.8 lines after line 720) or the 40% band (`band-40`, 155.1 lines), and useful issue stays below 85% on dense work (`runs/late-sweep-plain.md`). No buildable arrangement found carries those two: adding a tile-gated ring, front-first issue, prefetch and a dispatch penalty gets `split-248` to 6.5 lines over and `band-40` still overruns (`runs/late-group-sweep.md`, `runs/late-arrangement.md`), and a ring of five tile columns with 28-row bands, which carries every scenario on its tail in the model, needs 140 band RAMs a lane. Six or five lanes, narrower segments, fewer lanes of two evaluations a cycle, binned segments and a bounded queue search all lose more (`runs/late-lanes-bands.md`, `runs/late-ring-model.md`, `runs/late-side-study.md`).
3. Routing of the whole design has not completed, so there is no routed timing of it, hold check, crossing delay bound or bitstream. It missed in twelve runs on five netlists at 88% to 94% (`runs/pnr-1.md` to `runs/pnr-4.md`), and on ae6435e (89%) router2 stalled at an overuse of 90,608 and router1 had 170,163 of 339,918 arcs left after 5,405 s (`runs/pnr-5.md`). Routing probes with late lanes tied off (`make probe-lanes`) show where the fabric gives out: router2 stalls at every size down to 62% (lowest overuse 48,048 with five lanes at 79%, 31,004 with four at 73%, 24,583 with three at 67% and 14,182 with two at 63%), while router1 routes the three-lane probe (67.3%) in 6,824 s and the two-lane probe in 1,742 s, from saved placements. At 62% the congestion lies where the crossbar's cells are, and the crossbar, the strips and the scanners carry two thirds of it; at 89% it covers the left two thirds of the device and the lanes carry a quarter. A routable whole design therefore needs about 18,000 fewer TRELLIS_COMB than now, or much less wire in the crossbar, the strips and the scanners, which is an architecture decision (known issue 1). Lanes alone cannot give it: four lanes leave 73%, where router2 stalls, and in the cycle model four lanes of today's kind carry the tuned cascades only with a ring of 64 columns, which makes each band copy about 1,300 to 1,700 LUT sites larger, while three lanes carry neither (`runs/late-lanes-fewer.md`, review case F1). No late-side arrangement found in the model carries `split-100` in about 20,000 LUT sites, because it needs five evaluation streams and each needs a band copy of its own. Splitting the strip ports by tile column instead of by half row shortens every tail in the model without lane area, and four plain lanes on one bus with it carry the tuned cascades in about 21,200 LUT sites, estimated (`runs/late-lean-study.md`). The RTL has split them since 6f35c27, with 191 EBRs and 59,856 TRELLIS_COMB after packing (`runs/strip-ports-parity.md`). The heap placer cannot legalize the whole design and placed the four-lane probe with 29% more wire than the static placer. Placing without the timing weights (`--no-tmdriv`) left more arcs unrouted than the default on the whole design and on the four- and five-lane probes after the same time (`runs/pnr-6.md`).
4. Useful late-lane issue is 70 to 81% when survivors are dense and die within a few stages, below the 85% the review asked for (`doc/spec/late.rst`, `doc/spec/rates.rst`).
5. A frame that averages 5 but whose lower third averages 9 is withheld in the cycle model. The requirements promise such frames; the strips cannot hold that much late work. With the corrected grouping reserve and segment close, the reference-model profile of `avg8` on the lower-third scene, which must be carried, is also withheld (21.2 lines after line 720 with the model's defaults, 49.4 with run scan's options; `make cyclemodel-profiles`, `runs/late-arrangement.md`).
6. Out of context with `synth_ecp5 -nowidelut`, the late lane placed at 98.99 MHz on one of three seeds, below the 100 MHz aim though above 75 MHz (`runs/late-lane-compact.md`). With the picked output queue it places at 103.18, 102.35 and 105.65 MHz on the same three seeds, a spread larger than the change (`runs/detection-ready-path.md`). The crossbar with both scanners, at 92.65 MHz before, now places at 105.04 MHz (`runs/engine-ready-path.md`). The video output passes with 0.05 MHz to spare.
7. The frame of 256 detections in 256 groups at the end of the frame is still withheld (`make tb-tail256`, outside CI, 50 passed and 4 failed on 1ab05f9). With the rows 32, 48 and 64 lines apart a strip overruns (`strip5`), and the late lanes' output queues never held more than one detection, so grouping does not cause it. With the rows 96 lines apart the frame is `LATE` at `GAP` 20 (late at 23, in time at 24, against 26 and 27 before), because `group_finish` waits for the lanes until about 1,236,000 cycles after the frame start and grouping then needs 3,848 more. Grouping itself takes 14,463 to 17,626 cycles for a burst of 256, depending on how the testbench spreads it over the inputs (26,370 before the block skip), in 2,741 LUT sites (2,906 before): it skips blocks of stored detections that cannot link and writes records a word a cycle. A burst in which every pair could link by scale and row still takes 22,790 cycles, a pass that links more than four groups runs again, and the unit places at 86.30 to 95.82 MHz out of context on three seeds, below the 100 MHz aim (`runs/grouping-tail.md`, `runs/detection-ready-path.md`). It still uses three multipliers that the plan did not budget (`runs/grouping-area.md`).
8. The directed tests leave out the late lanes on table port B, the 64-row strips, scanner A and the scalers, and compare the frame after an abort with the testbench's own cascade reference rather than the C++ model. Their planted-fault builds (`late-directed-planted`, `strip-directed-planted`) run outside CI. (`runs/directed-tests.md`)
9. The four-state Icarus run cannot be made. Its bench (`make fourstate`, outside CI) stops at Icarus 13's parse of the late lane, the late tables, the segment scheduler and the Lanczos table `MAGNITUDE` of `kb_lanczos_pkg` (`runs/fourstate.md`); eleven other units were rewritten so that Icarus elaborates them, with the same synthesized cells. The late tables and the Lanczos table were rewritten too, but every Icarus-ready form changed their synthesis, so they were reverted, and `kb_scanner` keeps one construct that Icarus rejects. With the engine replaced by an idle stand-in in a scratch copy, the bench passes (no unknown control output after reset, 121,247 checks).
10. The two-frame resume after a sensor clock stop rests on an assumed PLL lock time of at most 15 ms, with 0.6 ms to spare. The SPI, sensor and video timing budgets use assumed external figures and have not been checked against routed delays. (`doc/spec/control.rst`, `doc/spec/pins.rst`, `doc/spec/video_io.rst`)
11. The top-level testbench leaves `OVERRUN` unknown from a late, cut or missing frame's end to 10 µs after the next frame start, a margin that no document bounds, so `irq_n` is judged over 89.2% of `reset_engine`, 95.4% of `deadline` and 77.7% of `clock_stop` (`runs/tb-top-gaps-2.md`).
12. No planted-fault row falls on the flow settings yet; the two constraint rows are in the pin constraints. The equivalent row F002 is proven equivalent for every scale (`make faults-equivalence`, outside CI).
13. The select built from LUT4, PFUMX and L6MUX21 cells in `kb_scanner_select` and the one-LUT pick in `kb_scanner_pick` are used only in synthesis; simulation uses their plain forms, and a Yosys proof (`make scanner-select`) shows each pair equal.
14. Whether `video_pclk` stays low while the output PLL's clock is stopped depends on the ODDRX1F holding its last input, which simulation cannot show.
15. A cascade generated by `tools/gen_cascade.cpp` is reproduced byte for byte only on x86-64 with g++ 12; the committed cases are the reference.
16. By default the cycle model gives every scale 512 survivor entries and a segment up to 64 windows, where the RTL scheduler keeps 1,023, 1,023, 383, 255 and 127 entries for scales 0 to 4, 63 for each of scales 5 to 8, and segments of up to 128 windows (the options `--queue-depth` and `--segment-windows` set them). The model hands a lane all of a segment's windows at once, has no 16-slot limit, sees the scanner's column where the RTL scheduler sees only survivors and row ends, counts its storage without the RTL's list pointers, and by default lets a lane take a tile every two cycles where the RTL lane takes one a cycle. With the RTL's tile rate (`--lane-tile-cycles 1`) the built arrangement's tails shorten by 0.7 to 16 lines, and `split-248` (97.8 lines) and `band-40` (143.8 lines) still overrun (`runs/late-arrangement.md`, `runs/late-sweep-plain.md`).
17. The deadline sweep's crossing has moved later with each late-side change: `GAP` 17 with line blanking 67 to 68 on 36fe538, `GAP` 8 with 83 to 84 on 8e6ae0e, and `GAP` 8 with 89 to 90 with the compact scheduler (`runs/tb-top-gaps-2.md`, `runs/late-scheduler-compact.md`). With four lanes on one bus it crosses at `GAP` 8 with 76 to 77 (7a4f4ec), and with the strip ports split by tile column parity at 75 to 76 (`runs/strip-ports-parity.md`). The ring makes a lane hold its strip rows longer, because `band_loaded` waits for the older windows to finish before the last tile columns load (`runs/late-ring-band.md`); with the scheduler of 8e6ae0e and today's other files the sweep crosses at 83 to 84, and the compact scheduler's later segment start (about 28 cycles a segment against 24, and a longer wait between choice and group read) gives the rest (`runs/late-scheduler-timing.md`). The sweep alternates the scene and its mirror image, so its crossing mixes a change of blanking with a change of frame. The sweep's crossing also moves with the scene (`runs/tb-top-gaps.md`).
18. Of the review cases of the multi-row late side (E1 to E7 of `doc/design_review.rst`), E6 stands: the field upgrade's tenth does not fit (known issue 1). The scheduler answers E1 to E5 and E7 as built, checked by the top-level scenarios and the scheduler's unit test; the early close on the scanner's column is not modelled (`runs/late-arrangement-review.md`, `runs/late-scheduler-timing.md`). The netlist runs, `tb-full`, `tb-full60` and the coverage run were repeated on 6d1414d, which has the three-cycle scheduler, both engine timing changes (db35d08 and ab33369) and the faster grouping, and pass (`runs/netlist-smoke.md`, `runs/tb-full-3.md`).
19. The netlist smoke test (`make tb-netlist`, outside CI) runs only `normal3` and `deadline`. Both match the RTL on the netlists of 977b090, ae6435e and 6d1414d. The project's models of `DP16KD`, `MULT18X18D`, `ODDRX1F` and `EHXPLLL` have not been compared with the vendor's library, and the state-machine check reads only Yosys's `fsm` pass (`runs/netlist-smoke.md`).
20. The engine clock misses 75 MHz in the only routed design, the two-lane probe: 55.53 MHz on 75b12bc, 59.94 MHz once the frame controller reads the units' done flags through a register (db35d08), and 67.21 MHz once the late tables' grant no longer looks at the reset (ab33369). On c673821 the same probe gives 58.68 MHz, and its worst path runs from scanner B's output queue through grouping's detection ready to lane 1's output queue (17.04 ns), a path that came with the faster grouping. Grouping now takes the valids through a register and raises each ready from a register through one LUT, and the lanes and scanners use the ready in one LUT, so a valid reaches a register through 4 LUT levels and the ready a source's register through 2, against 17 levels and one carry cell in the engine's unit netlists (`make ready-levels` checks the units alone in CI). Records are unchanged, and a detection that reaches an idle grouping unit is taken two cycles later (`runs/detection-ready-path.md`). No probe has been routed with that change. The scanner handshake through the crossbar, worst on ab33369 at 14.88 ns, now reaches a flip-flop through 2 LUT levels in the crossbar and 2 in the fetch instead of 6 and 5, with the same cycles (aa68399, 5cbdcab), and the crossbar with both scanners places at 105.04 MHz out of context instead of 92.65. The probe on aa68399 reached 64.48 MHz, limited by scanner A's transfer path (15.51 ns), which 5cbdcab registers; the probe on 5cbdcab has not been routed to the end (`runs/engine-ready-path.md`, `runs/pnr-5.md`). The paths of the whole design, with seven lanes and longer wires, will be worse.
21. A placement saved by `make place` comes back without its clock constraints, so `make route` times every clock against nextpnr's default of 12 MHz and its summary fails. Its frequencies are achieved figures only; `make pnr ROUTER=router1` routes with the constraints.
