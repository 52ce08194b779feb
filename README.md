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
| `make pnr SEED=n` | One place and route of `kb_top` (static placer, router2) |
| `make place SEED=n` | Placement alone, with its picture and the placer's clock estimates |
| `make route SEED=n` | Router1 on the placement that `make place SEED=n` saved |
| `make tb-full` | Two 1280x720 frames end to end through the top-level testbench |
| `make tb-full60` | Sixty 1280x720 frames through the same testbench |
| `make tb-coverage` | Line coverage of the top-level testbench |
| `make tb-netlist` | The top-level testbench's `normal3` and `deadline` on the joined netlist, against the RTL (fails, see the known issues) |
| `make faults-equivalence` | A Yosys proof that the equivalent planted fault F002 leaves `kb_scaler` unchanged at every scale |
| `make fourstate` | The four-state Icarus run of `kb_top` after reset (fails at elaboration, known issue 9) |
| `make cyclemodel-study` | The cycle model's late-side study (binned segments, fewer and wider lanes) |
| `make cyclemodel-ring` | The cycle model with the late band ring |
| `make cyclemodel-arrangement` | The cycle model's buildable late-side arrangements (`runs/late-arrangement.md`) |
| `make cyclemodel-sweep`, `make cyclemodel-sweep-lanes`, `make cyclemodel-sweep-plain` | The group-sweep segment rule, with fewer lanes, and with the plainest lane (`runs/late-group-sweep.md`, `runs/late-sweep-plain.md`) |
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
| The design packs for the device | 82,802 TRELLIS_COMB of 83,640 (98%) after packing, which leaves no room to route (known issues 1 and 3); 194 of 208 EBRs, 101 of 156 multipliers, 52,292 flip-flops (62%) | `make pack` in `.ci/run` on deb2627 and 6f60f6e; `runs/late-scheduler-sweep.md` |
| Reference model, bit-exact at the embedded-data bytes | 26 unit tests pass; cascades tuned to 3.001, 5.001 and 8.001 evaluations a window on the full-size uniform scene | `.ci/run` on bad5a44, `doc/spec/model.rst` |
| Murphi models of strip-row ownership and late-table replay | `make model`: 8 passed, 0 failed (203,683 and 1,446,048 states) | 48eaa7c (the models are unchanged since), `doc/spec/protocols.rst` |
| Directed tests from the Murphi counterexamples | 8 of 8 pass (`late-directed`, `strip-directed`, in CI), the strip tests brought to the multi-row scheduler and lanes; each fails on its planted fault | `.ci/run` on 6f60f6e, `runs/directed-tests.md` |
| Late band and lane | The 32-row band matches a plain array over 1,000,000 reads (`tb_late_band32`, written from the specification by an engineer who did not write the band) and catches three planted faults; the ring testbench (`late-ring`) passes with 1,778,674 checks on segments of mixed rows; the lane test, the lockstep test for one-row segments and the directed tests pass | `.ci/run` on 6f60f6e, `runs/late-band-32-test.md`, `runs/late-lane-rows-test.md` |
| Top-level testbench against the model, short frames | 15 of 15 CI scenarios pass, `normal5` (the target-row scene at 5 evaluations a window) among them, with every reset alone, the deadline sweep, the FV glitch, the out-of-window feature, the early FV, the model load during video, the detection limit and a strip overrun with its interrupt; the luma statistics registers and `irq_n` (from power-up on) are checked in every scenario | `.ci/run` on deb2627 and 6f60f6e |
| Full-length frames at 5 evaluations a window | `make tb-full`: both 1280x720 frames reported byte for byte with the model's records (16 and 22), 15 passed, 0 failed. `make tb-full60`: sixty 1280x720 frames all reported byte for byte, with every video, gap-line, register and interrupt check, 247 passed, 0 failed, 1,011.6 ms simulated in 4,695 s | `make tb-full` on cde85cd, `make tb-full60` on the RTL of 0c3367e (the later lane change concerns only frames of 8 stages or less) |
| Line coverage of the CI scenarios | 95.8% (3,709 of 3,871 RTL lines), above the 90% bar | `make tb-coverage` on the RTL of 281e996 |
| Units out of context at 100 MHz (a third above the 75 MHz engine clock), `synth_ecp5 -nowidelut` | late tables 114.2 MHz, grouping 108.4, frame control 138.4, handoff 165.2 and 257.3, crossbar 110.9 (with its service order, 1f5d088), scanners 120.2 and 122.2, scaler 1 128.6, strips 134.8 to 166.8, sensor receiver 122.8, luma front end 166.7, video output 100.05, control area 115.6 (SPI 171.8) | `runs/ooc-nowidelut.md`, `runs/scaler-area.md`, `runs/strip-area.md`; front end and control area on 36fe538 |
| CI within twenty minutes | `.ci/run` on fresh clones with an empty HOME and 12 jobs: 53 checks passed and the one listed known miss (`late-scheduler`) failed, exit 0, in 413 s on 6f60f6e and 430 s on e581bb8 | `.ci/run` on 6f60f6e and e581bb8 |
| Pins and I/O standards | 33 ports on their sites and banks, checked against the committed manifest on every build | `constraints/`, `tools/check_manifest.py` |
| Planted faults in CI | 6 live rows (4 RTL, 2 pin constraints), all caught; the equivalent row F002 proven equivalent, F009 shown equivalent by reading | `.ci/run` on 6f60f6e, `make faults-equivalence`, `doc/spec/planted_faults.rst` |

### Open

| What | Figure | Source |
|---|---|---|
| Place and route, every clock met, hold, four seeds | Placement completes on seeds 1 and 2; routing has not completed with router2 (stalls at about 66,500 to 87,000 overused wires) or router1 (half the arcs left after 6,846 s); the placer estimates the engine clock at 41.2 and 44.6 MHz against 75, the other clocks above their targets | `make pnr SEED=1` and `SEED=2` on f40a411, `runs/pnr-1.md`, `runs/pnr-2.md` |
| Late-side scheduler at the engine clock | 45.83 MHz out of context against 75 (100 aimed), 8,973 LUT sites in the design; its unit test finds a dispatch stop and a `keep_row` lag of 12 cycles against 10 | `runs/late-scheduler-sweep.md`, `runs/late-scheduler-sweep-test.md` |
| Cycle model, every scenario that averages 5 carried | The arrangement as built (group sweep of eight rows, plain lane) carries `plan`, `targets` and `split-100` on their tails and overruns `split-248` and `band-40`; no buildable arrangement found carries those two | `runs/late-sweep-plain.md`, `runs/late-group-sweep.md` |

### Known issues

1. The late side's segment scheduler, rebuilt for the group sweep of eight window rows, takes 8,973 LUT sites in the design (the one-row scheduler took 1,837) and places at 45.83 MHz out of context, below the 75 MHz engine clock; its slowest path is the merge step (head registers, band compares, the lowest-head tree, the read request). With it the design packs to 83,013 of 83,640 TRELLIS_COMB (99%) and 194 of 208 EBRs, which leaves no room for routing or for the field upgrade's tenth (review case E6). The one-row late side it replaced overran the strips at 5 evaluations a window (`tb-normal5` and `tb-full` withheld their frames with `OVERRUN`); those now pass (`runs/late-scheduler-sweep.md`).
2. The late side as built (group sweep of eight window rows, 32-row bands in the ring of four tile columns, round-robin issue, seven lanes) carries `plan`, `targets` and `split-100` on their tails in the cycle model but not the worst split that averages five (`split-248`, 113.8 lines after line 720) or the 40% band (`band-40`, 155.1 lines), and useful issue stays below 85% on dense work (`runs/late-sweep-plain.md`). No buildable arrangement found carries those two: adding a tile-gated ring, front-first issue, prefetch and a dispatch penalty gets `split-248` to 6.5 lines over and `band-40` still overruns (`runs/late-group-sweep.md`, `runs/late-arrangement.md`), and a ring of five tile columns with 28-row bands, which carries every scenario on its tail in the model, needs 140 band RAMs a lane. Six or five lanes, narrower segments, fewer lanes of two evaluations a cycle, binned segments and a bounded queue search all lose more (`runs/late-lanes-bands.md`, `runs/late-ring-model.md`, `runs/late-side-study.md`).
3. Routing of the whole design has not completed, so there is no routed timing, hold check, crossing delay bound or bitstream. This target has now missed four different attempts on the placement of f40a411 (76,069 TRELLIS_COMB, 90%): router2 with its default weights on seeds 1 and 2 (stalled at 70,000 to 87,000 overused wires), router2 with its other weights (stalled at about 66,500), router1 twice (the second run had 169,983 of 339,497 arcs left after 6,846 s, about seven hours from the end at its last rate), and a netlist with the lane buses cut to 128 wires (stalled at about 62,000) (`runs/pnr-1.md`, `runs/pnr-2.md`). The cause is the utilization: the lowest overuse falls from 96,535 at 94% to 62,287 at 89%, and the congestion covers the left two thirds of the device, following the units' size. The packer adds 4,571 carry-in and carry-out cells for the 1,129 short `CCU2C` chains. The placer estimates the engine clock at 41.2 MHz (seed 1) and 44.6 MHz (seed 2) against 75 MHz; nextpnr names no critical path before routing, and the placed netlist has engine nets of 880 to 1,569 sinks spread over most of the device (the engine reset, the scanners' fetch stalls, `frame_start`). The heap placer cannot legalize the design. With the multi-row late side the design packs to 98%, further from routable than the 90% that was placed; the next place and route waits for the scheduler's area to come down and should aim at about 80%.
4. Useful late-lane issue is 70 to 81% when survivors are dense and die within a few stages, below the 85% the review asked for (`doc/spec/late.rst`, `doc/spec/rates.rst`).
5. A frame that averages 5 but whose lower third averages 9 is withheld in the cycle model. The requirements promise such frames; the strips cannot hold that much late work. With the corrected grouping reserve and segment close, the reference-model profile of `avg8` on the lower-third scene, which must be carried, is also withheld (21.2 lines after line 720 with the model's defaults, 49.4 with run scan's options; `make cyclemodel-profiles`, `runs/late-arrangement.md`).
6. Out of context with `synth_ecp5 -nowidelut`, the multi-row late lane places at 99.92, 94.82 and 94.53 MHz on seeds 1 to 3 (`runs/late-lane-rows.md`), the segment scheduler at 45.83 MHz (known issue 1) and the crossbar with both scanners at 92.65 MHz (`make late-ooc`, `make scanner-ooc`, `runs/ooc-nowidelut.md`, `runs/crossbar-late-fixes.md`), below the 100 MHz aim though above 75 MHz. The crossbar alone, with its new service order, reaches 110.9 MHz. The run record names each critical path and what would move it. The front end and the control area now use the same mapping and pass, the video output with 0.05 MHz to spare.
7. Grouping takes 26,370 cycles for 256 detections that arrive in one burst, most of the 33,333-cycle tail, and uses three multipliers that the plan did not budget (`runs/grouping-area.md`). The cycle model now keeps 7,066 cycles of the tail for grouping and the handoff (review case D3), but no top-level test combines a late tail near the limit with 256 detections in 256 groups.
8. The directed tests leave out the late lanes on table port B, the 64-row strips, scanner A and the scalers, and compare the frame after an abort with the testbench's own cascade reference rather than the C++ model. Their planted-fault builds (`late-directed-planted`, `strip-directed-planted`) run outside CI. (`runs/directed-tests.md`)
9. The four-state Icarus run cannot be made. Its bench (`make fourstate`, outside CI) stops at Icarus 13's parse of the late lane, the late tables, the segment scheduler and the Lanczos table `MAGNITUDE` of `kb_lanczos_pkg` (`runs/fourstate.md`); eleven other units were rewritten so that Icarus elaborates them, with the same synthesized cells. The late tables and the Lanczos table were rewritten too, but every Icarus-ready form changed their synthesis, so they were reverted, and `kb_scanner` keeps one construct that Icarus rejects. With the engine replaced by an idle stand-in in a scratch copy, the bench passes (no unknown control output after reset, 121,247 checks).
10. The two-frame resume after a sensor clock stop rests on an assumed PLL lock time of at most 15 ms, with 0.6 ms to spare. The SPI, sensor and video timing budgets use assumed external figures and have not been checked against routed delays. (`doc/spec/control.rst`, `doc/spec/pins.rst`, `doc/spec/video_io.rst`)
11. The top-level testbench tracks `EVENTS.OVERRUN` only in the scenario `overrun`, whose heavy frames run all 32 stages on every window; elsewhere an overrun is caught through the frame header. In the reset scenarios, `glitch`, `feature`, `fv_lead`, `load`, `clock_stop` and `control_reset` every frame has the same luma statistics, so a statistics register stuck at an older frame is caught only in `normal3`, `malformed`, `deadline`, `overrun` and `limit`. `sensor_reset_n` is not judged from power-up to the first `ID` read (`runs/tb-top-gaps.md`).
12. No planted-fault row falls on the flow settings yet; the two constraint rows are in the pin constraints. The equivalent row F002 is proven equivalent for every scale (`make faults-equivalence`, outside CI).
13. The select built from LUT4, PFUMX and L6MUX21 cells in `kb_scanner_select` is used only in synthesis; simulation uses the plain select, and a Yosys proof (`make scanner-select`) shows the two equal.
14. Whether `video_pclk` stays low while the output PLL's clock is stopped depends on the ODDRX1F holding its last input, which simulation cannot show.
15. A cascade generated by `tools/gen_cascade.cpp` is reproduced byte for byte only on x86-64 with g++ 12; the committed cases are the reference.
16. By default the cycle model gives every scale 512 survivor entries and a segment up to 64 windows, where the RTL scheduler keeps 1,023, 1,023, 383, 255 and 127 entries for scales 0 to 4, 63 for each of scales 5 to 8, and segments of up to 128 windows (the options `--queue-depth` and `--segment-windows` set them). The model hands a lane all of a segment's windows at once, has no 16-slot limit, sees the scanner's column where the RTL scheduler sees only survivors and row ends, counts its storage without the RTL's list pointers, and by default lets a lane take a tile every two cycles where the RTL lane takes one a cycle. With the RTL's tile rate (`--lane-tile-cycles 1`) the built arrangement's tails shorten by 0.7 to 16 lines, and `split-248` (97.8 lines) and `band-40` (143.8 lines) still overrun (`runs/late-arrangement.md`, `runs/late-sweep-plain.md`).
17. The ring makes a lane hold its strip rows longer, because `band_loaded` waits for the older windows to finish before the last tile columns load: the deadline sweep crossed one `GAP` step later than before the ring (`GAP` 17 with line blanking 68 to 69, against 16 and 64 to 65, `runs/late-ring-band.md`). The sweep's crossing also moves with the scene: since `deadline` raises `BLACK_LEVEL` from frame to frame it crosses at `GAP` 17 with line blanking 67 to 68, against `GAP` 18 with 64 to 65 with `BLACK_LEVEL` held at 0 on the same RTL (`runs/tb-top-gaps.md`). The lane lockstep testbench compares with the previous lane only for segments of at most four tile columns, where the two must agree (`runs/late-ring-band.md`).
18. Of the review cases of the multi-row late side (E1 to E7 of `doc/design_review.rst`), E6 stands: the design packs to 99% and the field upgrade's tenth does not fit (known issue 1). The scheduler answers E1 to E5 and E7 as built (windows merged by column across the rows of a group, a strip close from `rows_written`, `keep_row` at the head row, per-row lists that fill by count, dispatch to idle lanes only, bands aligned to eight rows), checked by the top-level scenarios and the scheduler's unit test; the early close on the scanner's column is not modelled (`runs/late-arrangement-review.md`, `runs/late-scheduler-sweep.md`).
19. The netlist smoke test (`make tb-netlist`, outside CI) found a real fault of the one-row lane: `tile_rows` had no reset, Yosys's `fsm` pass recoded it as a two-state machine, and the power-up state was neither state, so on the joined netlist (and on the device) a lane's first segment loaded the wrong tile rows and `normal3`'s first frame was withheld with `OVERRUN`. Resetting the register fixed it on that lane in a working copy (`normal3` 32 passed, 0 failed, video the same as the RTL's); the fix was not committed, because the multi-row lane replaced that lane. The multi-row lane that replaced it has no such register, but the netlist smoke test has not been run on the multi-row late side, no check in the flow fails a state machine extracted without a reset state, and `make tb-netlist` still exits with a failure because it compares the `irq_n` power-up line literally, whose sample count differs between the RTL and the netlist (3,147 against 3,010). The project's models of `DP16KD`, `MULT18X18D`, `ODDRX1F` and `EHXPLLL` have not been compared with the vendor's library (`runs/netlist-smoke.md`).
20. The scheduler's unit test (`late-scheduler`, a listed known miss, written from the specification by an engineer who did not write the scheduler) finds two faults of the group-sweep scheduler. Dispatch stops for good, with survivors waiting and every lane idle, when scale 0's store is full and scanner B holds an entry of another full scale (3 of the 9 frames that ran to their end, at 95% survivor density); the top-level scenarios, at lower densities, did not meet it. And `keep_row` releases a finished lane's row about 12 cycles after its `band_loaded`, against the 10 the specification states, which is safe for the strips (`runs/late-scheduler-sweep-test.md`).
