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
| `make tb-small-margins` | The smallest `GAP` and line blanking that carry each small geometry of `tb-small-geometry` (`runs/small-geometry.md`) |
| `make tb-size_lead` | The lead before a frame start that a `WIDTH` write needs to take effect in that frame, by bisection (`runs/size-write-test.md`) |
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
| The whole design places and routes, the committed seed among them | 7ea03da packs to 60,959 TRELLIS_COMB of 83,640 (72.9%), 191 of 208 EBRs, 102 of 156 multipliers and 44,783 flip-flops (54%). The committed seed 1 routes with router1 in 12,196 s and seed 3 in 6,016 s; the engine clock misses on both (67.36 and 70.51 MHz, against 54.26 MHz on seed 1 before); every other clock met, no hold violation, every clock crossing within its bound, the routed pins match the manifest. Seeds 2 and 4 were stopped in router1's tail (known issues 1 and 3). 2d56c2d, without the lane ready change, routed on all four seeds (60.54 to 65.65 MHz) | `make pnr-seeds` on 7ea03da and 2d56c2d, `runs/pnr-9.md` |
| Reference model, bit-exact at the embedded-data bytes | 26 unit tests pass; cascades tuned to 3.001, 5.001 and 8.001 evaluations a window on the full-size uniform scene | `.ci/run` on bad5a44, `doc/spec/model.rst` |
| Murphi models of strip-row ownership and late-table replay | `make model`: 8 passed, 0 failed (203,683 and 1,446,048 states) | 48eaa7c (the models are unchanged since), `doc/spec/protocols.rst` |
| Directed tests from the Murphi counterexamples | 8 of 8 pass (`late-directed`, `strip-directed`, in CI); each fails on its planted fault | `.ci/run` on 92e3813 (four lanes), 9a4660b, 033802a and fffa8e4, `runs/directed-tests.md`, `runs/late-lane-compact.md` |
| Late band, lane and scheduler | The 32-row band matches a plain array over 1,000,000 reads and catches three planted faults; the ring testbench passes with 1,415,514 checks at four lanes (1,778,674 at seven, `runs/late-tests-four-lanes.md`); the lane test, the lockstep test and the directed tests pass on the smaller lane, whose ports and cycles a lockstep bench against the lane before it found unchanged over six runs of 400,000 cycles; the scheduler's unit test, written from the specification by an engineer who did not write the scheduler, passes with 8,230,954 checks | `.ci/run` on 92e3813 (four lanes), 9a4660b, 033802a and fffa8e4, `runs/late-band-32-test.md`, `runs/late-lane-compact.md`, `runs/late-scheduler-compact.md` |
| Top-level testbench against the model, short frames | 20 of 20 CI scenarios pass, `setting_write` (`GAP`, `BLACK_LEVEL` and `GAIN` written from 0.4 µs before a frame start to 2.2 µs after it, judged by the documented window) and `size_write` (size writes from 3 µs before a frame start to 1 µs after it, each frame exact) and `normal5` (the target-row scene at 5 evaluations a window) among them, with every reset alone, an engine reset during a frame's embedded lines, portrait sizes whose narrow scales have no windows, eight small geometries at `GAP` 12 with 370 clocks of blanking, the deadline sweep, the FV glitch, the out-of-window feature, the early FV, the model load during video, the detection limit and a strip overrun with its interrupt; `OVERRUN`, `sensor_reset_n`, `irq_n` and the luma statistics registers are checked in every scenario. `portrait` and `reset_embedded` failed on f71be63 and pass on the corrected RTL, `size_write` gave 133 passed, 35 failed on 5de37d0 and passes on 7ea03da, and `setting_write` gave 67 passed, 14 failed under the former rule and 147 passed, 0 failed on ba8373f | `.ci/run` on ef21441, 7fc33c0, f1794ad, cb0cc04 and 668a26d, `runs/size-write-test.md`, `runs/setting-window.md`, `runs/portrait-reset-tests.md`, `runs/small-geometry.md`, `runs/tb-top-gaps-2.md` |
| Frame filter and lock time-out | The capture bench's `filter_raised` and `filter_lowered` (an `FV_FILTER` write inside a frame) and the control bench's lock withheld and flapping (a new PLL reset every 20 ms, 1,000,000 control cycles) failed on f71be63 and pass on the corrected RTL | `.ci/run` on cb0cc04 and 668a26d, `runs/fv-filter-lock-tests.md` |
| Smaller geometries | Eight geometries from 48x48 to 1280x96 and 64x720 are carried at `GAP` 12 with 370 clocks of line blanking, at the 5-evaluation cascade and with 64 raw detections; they need at most `GAP` 7 at 370 clocks, and at most 109 clocks of blanking at `GAP` 12 | `make tb-small-geometry` (CI) and `make tb-small-margins` on ac36960, `runs/small-geometry.md` |
| Full-length frames at 5 evaluations a window | `make tb-full`: both 1280x720 frames reported byte for byte with the model's records, 17 passed, 0 failed. `make tb-full60`: sixty 1280x720 frames all reported byte for byte, 249 passed, 0 failed, 1,011.6 ms simulated in 2,018 s | `make tb-full` and `make tb-full60` on 8c97282 (and 6d1414d with seven lanes before), `runs/tb-full-4.md` |
| Line coverage of the CI scenarios | 95.7% (4,041 of 4,222 RTL lines), above the 90% bar | `make tb-coverage` on 8c97282, `runs/tb-full-4.md` |
| Netlist against the RTL | `make tb-netlist`: `normal3` and `deadline` on the joined netlist match the RTL line for line (35 and 79 pass and fail lines, 6 and 17 frames of video), with the capture clock delayed by its phase in the PLL model | `make tb-netlist` on the netlists of 977b090, ae6435e, 6d1414d, 8c97282, b060a8b and 7ea03da, `runs/netlist-smoke.md` |
| State machines with a reset | Synthesis fails on a state machine that Yosys extracts without a reset state; 5 extracted, 0 failures; the check fails on its three bad cases (`synth-fsm-check`) | `make synth` on 977b090 |
| Units out of context at 100 MHz (a third above the 75 MHz engine clock), `synth_ecp5 -nowidelut` | segment scheduler 102.27, 105.30 and 101.07 MHz (seeds 1 to 3), late lane 103.18, 102.35 and 105.65 MHz (static placer, seeds 1 to 3), late tables 114.2, frame control 138.4, handoff 165.2 and 257.3, crossbar 110.9, scanners 120.2 and 122.2, scaler 1 128.6, strips 134.8 to 166.8, sensor receiver 122.8, luma front end 166.7, video output 100.05, control area 115.6 (SPI 171.8) | `runs/late-scheduler-timing.md`, `runs/detection-ready-path.md`, `runs/ooc-nowidelut.md`, `runs/scaler-area.md`, `runs/strip-area.md`; front end and control area on 36fe538 |
| CI within twenty minutes | `.ci/run` on a fresh clone with an empty HOME: 65 checks passed, no known miss, no unexpected failure, exit 0, in 350 s on ef21441 (355 s on 7fc33c0, where `tb-setting_write` was a listed miss) | `.ci/run` on ef21441 and 7fc33c0 |
| Pins and I/O standards | 33 ports on their sites and banks, checked against the committed manifest on every build | `constraints/`, `tools/check_manifest.py` |
| Planted faults in CI | 6 live rows (4 RTL, 2 pin constraints), all caught; the equivalent row F002 proven equivalent, F009 shown equivalent by reading | `.ci/run` on 92e3813 (four lanes), 9a4660b, 033802a and fffa8e4, `make faults-equivalence`, `doc/spec/planted_faults.rst` |

### Open

| What | Figure | Source |
|---|---|---|
| Place and route, every clock met, hold, four seeds | `make pnr-seeds` fails: the engine clock misses 75 MHz on every routed seed of 7ea03da (67.36 MHz on the committed seed 1 and 70.51 MHz on seed 3), and seeds 2 and 4 did not finish routing (110,269 and 33,303 arcs left when stopped). Its worst path now runs inside lane 1, through the tile request and the crossbar's target decode (14.85 ns on seed 1). The other clocks, hold and the clock crossings are met on every routed seed | `runs/pnr-9.md` |
| 256 detections in 256 groups at the end of a frame | `make tb-tail256`: 28 passed, 4 failed on 8c97282; with four lanes every spacing of the rows up to 96 lines overruns a strip (with seven lanes, 32 to 64 lines overran and 96 lines was late at `GAP` 20) | `runs/tb-full-4.md`, `runs/grouping-tail.md` |
| Cycle model, every scenario that averages 5 carried | The arrangement as built (four plain lanes on one bus, strip ports split by tile column parity) carries `plan` and `targets` (12.5 and 13.0 lines) and withholds `split-100` (201.8), `split-248` (478.8), `band-40` (251.2), `band-40-split` (211.9) and `lower-third-split` (167.6); `lower-third-overload` does not finish within two frame times in the model | run `all-pairs-lanes-4` of `make cyclemodel-lean-all`, `runs/late-lean-study.md` |

### Known issues

1. The whole design packs to 60,467 of 83,640 TRELLIS_COMB (72.3%) and 191 of 208 EBRs with four late lanes (8c97282), and routes (known issue 3). It had seven lanes until c673821, which packed to 74,264 (88.8%) and never routed (review case F1). The four lanes take 15,585 LUT sites, the two scanners 14,853 and the scalers 7,723 (`runs/late-four-lanes.md`), against 20,000 for ten lanes with their early tables in the requirements' estimate. The field upgrade's tenth has not been placed beside it (review case E6).
2. The late side as built (four plain lanes on one lane bus, group sweep of eight window rows, 32-row bands in a ring of four tile columns, strip ports split by tile column parity) carries the two tuned cascades at 5 evaluations a window in the cycle model (`plan` 12.5 lines, `targets` 13.0 lines after line 720, against 15.8) but withholds `split-100` (201.8 lines), the worst split that averages five (`split-248`, 478.8), the 40% band (`band-40`, 251.2) and the split scenarios (`band-40-split` 211.9, `lower-third-split` 167.6), all of which the requirements promise; `lower-third-overload` does not finish within two frame times in the model (run `all-pairs-lanes-4`, `runs/late-lean-study.md`). Seven lanes carried `split-100` but did not route (review case F1). No arrangement found carries `split-100` in about 20,000 LUT sites, because it needs five evaluation streams and each needs a band copy of its own; six plain lanes with the split ports carry it in about 30,000 (an estimate), which would put the design near 80%. The model's port map for the built arrangement is its `--interleave-scale0 --interleave-pairs` options, run before the RTL's paired strips existed, and was not run again on the RTL's layout.
3. The whole design routes but does not close. On 7ea03da, laid out on four seeds side by side, the committed seed 1 routed in 12,196 s (engine clock 67.36 MHz against 75, known issue 20) and seed 3 in 6,016 s (70.51 MHz), and seeds 2 and 4 had 110,269 and 33,303 arcs left after 18,455 s and 18,286 s of routing and were stopped, so `make pnr-seeds` fails on the engine clock. The other clocks are met, nextpnr reports no hold violation and every clock crossing is within its bound on every routed seed (`runs/pnr-9.md`). The same RTL without the lane ready change (2d56c2d) routed on all four seeds, so which seeds finish depends on the netlist. Before that, b060a8b routed on seeds 2 and 3 only (`runs/pnr-8.md`), and 8c97282 on seeds 1 and 2 (54.26 and 61.70 MHz, `runs/pnr-7.md`); the three-lane build of 7a4f4ec (64.9%) routed in 5,659 s with the engine clock at 58.94 MHz. With seven lanes the design missed routing in eighteen runs on eight netlists at 88% to 94% (`runs/pnr-1.md` to `runs/pnr-6.md`). The routing probes of `runs/pnr-5.md` and `runs/pnr-6.md` tied the absent lanes off with `lane_idle` low, so their frames could never finish and some logic behind the scheduler's empty flag may have been removed; `make probe-lanes` now builds the design with another `LATE_LANES` instead (`runs/late-four-lanes.md`).
4. Useful late-lane issue is 70 to 81% when survivors are dense and die within a few stages, below the 85% the review asked for (`doc/spec/late.rst`, `doc/spec/rates.rst`).
5. A frame that averages 5 but whose lower third averages 9 is withheld in the cycle model. The requirements promise such frames; the strips cannot hold that much late work. With the corrected grouping reserve and segment close, the reference-model profile of `avg8` on the lower-third scene, which must be carried, is also withheld (21.2 lines after line 720 with the model's defaults, 49.4 with run scan's options; `make cyclemodel-profiles`, `runs/late-arrangement.md`).
6. Out of context with `synth_ecp5 -nowidelut`, the late lane placed at 98.99 MHz on one of three seeds, below the 100 MHz aim though above 75 MHz (`runs/late-lane-compact.md`). With the picked output queue it places at 103.18, 102.35 and 105.65 MHz on the same three seeds, a spread larger than the change (`runs/detection-ready-path.md`). The crossbar with both scanners, at 92.65 MHz before the registered handshake and 105.04 MHz after it (`runs/engine-ready-path.md`), places at 95.30 MHz with four lanes (7a4f4ec) and 96.52 MHz with the parity ports, on one placement each, below the 100 MHz aim; its worst path runs from scanner A's request through the port decode into the held lane number, 9 LUT levels (`runs/strip-ports-parity.md`). The video output passes with 0.05 MHz to spare.
7. The frame of 256 detections in 256 groups at the end of the frame is still withheld (`make tb-tail256`, outside CI). On 8c97282, with four lanes, it gives 28 passed and 4 failed, and every spacing of the rows up to 96 lines overruns a strip (`runs/tb-full-4.md`); the strip was not identified. The figures that follow are those of seven lanes (50 passed and 4 failed on 1ab05f9). With the rows 32, 48 and 64 lines apart a strip overruns (`strip5`), and the late lanes' output queues never held more than one detection, so grouping does not cause it. With the rows 96 lines apart the frame is `LATE` at `GAP` 20 (late at 23, in time at 24, against 26 and 27 before), because `group_finish` waits for the lanes until about 1,236,000 cycles after the frame start and grouping then needs 3,848 more. Grouping itself takes 14,463 to 17,626 cycles for a burst of 256, depending on how the testbench spreads it over the inputs (26,370 before the block skip), in 2,741 LUT sites (2,906 before): it skips blocks of stored detections that cannot link and writes records a word a cycle. A burst in which every pair could link by scale and row still takes 22,790 cycles, a pass that links more than four groups runs again, and the unit places at 86.30 to 95.82 MHz out of context on three seeds, below the 100 MHz aim (`runs/grouping-tail.md`, `runs/detection-ready-path.md`). It still uses three multipliers that the plan did not budget (`runs/grouping-area.md`).
8. The directed tests leave out the 64-row strips, scanner A and the scalers, and compare the frame after an abort with the testbench's own cascade reference rather than the C++ model. Their planted-fault builds (`late-directed-planted`, `strip-directed-planted`) run outside CI. (`runs/directed-tests.md`)
9. The four-state Icarus run cannot be made. Its bench (`make fourstate`, outside CI) stops at Icarus 13's parse of the late lane, the late tables, the segment scheduler and the Lanczos table `MAGNITUDE` of `kb_lanczos_pkg` (`runs/fourstate.md`); eleven other units were rewritten so that Icarus elaborates them, with the same synthesized cells. The late tables and the Lanczos table were rewritten too, but every Icarus-ready form changed their synthesis, so they were reverted, and `kb_scanner` keeps one construct that Icarus rejects. With the engine replaced by an idle stand-in in a scratch copy, the bench passes (no unknown control output after reset, 121,247 checks).
10. The two-frame resume after a sensor clock stop rests on an assumed PLL lock time of at most 15 ms, with 0.6 ms to spare. The SPI, sensor and video timing budgets use assumed external figures and have not been checked against routed delays. (`doc/spec/control.rst`, `doc/spec/pins.rst`, `doc/spec/video_io.rst`)
11. The top-level testbench leaves `OVERRUN` unknown from a late, cut or missing frame's end to 10 µs after the next frame start, a margin that no document bounds, so `irq_n` is judged over 89.2% of `reset_engine`, 95.4% of `deadline` and 77.7% of `clock_stop` (`runs/tb-top-gaps-2.md`).
12. No planted-fault row falls on the flow settings yet; the two constraint rows are in the pin constraints. The equivalent row F002 is proven equivalent for every scale (`make faults-equivalence`, outside CI).
13. The select built from LUT4, PFUMX and L6MUX21 cells in `kb_scanner_select` and the one-LUT pick in `kb_scanner_pick` are used only in synthesis; simulation uses their plain forms, and a Yosys proof (`make scanner-select`) shows each pair equal.
14. Whether `video_pclk` stays low while the output PLL's clock is stopped depends on the ODDRX1F holding its last input, which simulation cannot show.
15. A cascade generated by `tools/gen_cascade.cpp` is reproduced byte for byte only on x86-64 with g++ 12; the committed cases are the reference.
16. By default the cycle model gives every scale 512 survivor entries and a segment up to 64 windows, where the RTL scheduler keeps 1,023, 1,023, 383, 255 and 127 entries for scales 0 to 4, 63 for each of scales 5 to 8, and segments of up to 128 windows (the options `--queue-depth` and `--segment-windows` set them). The model hands a lane all of a segment's windows at once, has no 16-slot limit, sees the scanner's column where the RTL scheduler sees only survivors and row ends, counts its storage without the RTL's list pointers, and by default lets a lane take a tile every two cycles where the RTL lane takes one a cycle. With the RTL's tile rate (`--lane-tile-cycles 1`) the built arrangement's tails shorten by 0.7 to 16 lines, and `split-248` (97.8 lines) and `band-40` (143.8 lines) still overrun (`runs/late-arrangement.md`, `runs/late-sweep-plain.md`).
17. The deadline sweep's crossing has moved later with each late-side change: `GAP` 17 with line blanking 67 to 68 on 36fe538, `GAP` 8 with 83 to 84 on 8e6ae0e, and `GAP` 8 with 89 to 90 with the compact scheduler (`runs/tb-top-gaps-2.md`, `runs/late-scheduler-compact.md`). With four lanes on one bus it crosses at `GAP` 8 with 76 to 77 (7a4f4ec), and with the strip ports split by tile column parity at 75 to 76 (`runs/strip-ports-parity.md`). The ring makes a lane hold its strip rows longer, because `band_loaded` waits for the older windows to finish before the last tile columns load (`runs/late-ring-band.md`); with the scheduler of 8e6ae0e and today's other files the sweep crosses at 83 to 84, and the compact scheduler's later segment start (about 28 cycles a segment against 24, and a longer wait between choice and group read) gives the rest (`runs/late-scheduler-timing.md`). The sweep alternates the scene and its mirror image, so its crossing mixes a change of blanking with a change of frame. The sweep's crossing also moves with the scene (`runs/tb-top-gaps.md`).
18. Of the review cases of the multi-row late side (E1 to E7 of `doc/design_review.rst`), E6 stands: the field upgrade's tenth does not fit (known issue 1). The scheduler answers E1 to E5 and E7 as built, checked by the top-level scenarios and the scheduler's unit test; the early close on the scanner's column is not modelled (`runs/late-arrangement-review.md`, `runs/late-scheduler-timing.md`). `tb-full`, `tb-full60` and the coverage run were repeated on 8c97282, with four lanes, the parity ports and the registered detection handshake, and pass (`runs/tb-full-4.md`). The review cases were written for seven lanes and were not reviewed again for four.
19. The netlist smoke test (`make tb-netlist`, outside CI) runs only `normal3` and `deadline`. Both match the RTL on the netlists of 977b090, ae6435e, 6d1414d, 8c97282 and b060a8b. The project's models of `DP16KD`, `MULT18X18D`, `ODDRX1F` and `EHXPLLL` have not been compared with the vendor's library, and the state-machine check reads only Yosys's `fsm` pass (`runs/netlist-smoke.md`).
20. The engine clock misses 75 MHz in the routed whole design: 67.36 MHz on the committed seed 1 and 70.51 MHz on seed 3 of 7ea03da (`runs/pnr-9.md`). Taking the engine reset out of the late lane's `entry_ready` removed the path that was worst on every earlier routed seed (from the frame controller's reset through a lane's entry ready into the scheduler's survivor pop, 16.36 to 18.43 ns with 4.4 to 5.6 ns on the reset wire, `runs/pnr-7.md`, `runs/pnr-8.md`); without it the same RTL reached 60.54 to 65.65 MHz (2d56c2d). The worst path now runs inside lane 1, from its `active` or `request_column` register through the tile request and the crossbar's target decode back to `request_column` (14.85 ns on seed 1 with 3.37 ns in cells, 14.18 ns on seed 3). Before the whole design routed, the two-lane probe went from 55.53 MHz (75b12bc) to 67.21 MHz (ab33369) as the frame controller's done flags, the late tables' grant and the scanner handshake were registered (`runs/pnr-5.md`, `runs/engine-ready-path.md`). Grouping takes the valids through a register and raises each ready from a register through one LUT, so the detection handshake reaches a register through at most 4 LUT levels (`make ready-levels`, `runs/detection-ready-path.md`).
21. A placement saved by `make place` comes back without its clock constraints, so `make route` times every clock against nextpnr's default of 12 MHz and its summary fails. Its frequencies are achieved figures only; `make pnr ROUTER=router1` routes with the constraints.
22. The late lockstep bench checks windows in frames of 8 stages or less, and such a frame is drawn by chance (about one in ten of some nine frame starts a run). Seed 1 draws them, another seed could fail that check (`runs/late-tests-four-lanes.md`).
23. The planted crossbar row `scanner-a-parity-ignored` changes scanner A's port decode on the grant line only, because a row names exactly one line; its ready line still follows the parity. The row is caught (`make scanner-planted` on d71eae8, 26 of 26 rows caught over the scanner and crossbar tables), but it is not the fault of both lines together.
24. The crossbar refuses more than seven lanes, because its port request select has eight inputs (lanes 0 to 6 and the scanner); a test with eight lanes failed on it before the limit was added (`doc/spec/verification.rst`).
25. Scales 1 and 2, and scales 3 and 4, share one strip buffer each, so scale 2 is folded two tile columns to a slot in a 64-row strip, and the strips take 736 more LUT sites than before, 512 of them the response select of the scales 1 and 2 strip (`runs/strip-ports-parity.md`). The strip buffers place at 130.46 to 146.89 MHz out of context on one placement each.
26. No test checks the engine's keep-row wiring of the paired strips. With scale 2 given the lanes' keep row of scale 1 (`kb_engine.sv`, `keep[1][g]`), every CI scenario and `tb-full` still passed with the same records, because the unit benches build their own wiring. Such a fault would let a scale 2 row be overwritten under a loading lane without `OVERRUN`. A top-level check of every tile the crossbar returns against the model's scale image would catch it, and was not written.
27. The strip unit bench checks the row count of a paired strip only for rows counted too early; a strip that counted its rows arbitrarily late would pass it (`tb/unit/strip/tb_strip.cpp`).
28. The late tables, the lane and the scheduler are simulated only at the package's lane count (four). Other counts are built by `make probe-lanes` and by the crossbar test (2, 3, 5 and 7 lanes), and were not run through the top-level testbench, so a probe at another count is a routing figure only.
29. The planted crossbar rows run outside CI (`make scanner-planted`, 21 of 21 caught on d71eae8).
30. The behavioural sensor PLL of the RTL simulations keeps the capture clock at zero phase; only the netlist's `EHXPLLL` model delays it by the 3.37 ns of `CLKOS_CPHASE` 9, and `tb-netlist` matches the RTL with it. The input timing budget at that phase rests on the assumed sensor and board figures (known issue 10), and nextpnr reports no I/O timing, so the phase has not been checked against routed pin delays.
31. The crossing check reads nextpnr's longest path for each pair of clocks, so it judges every crossing of a pair against the pair's smallest bound. It can fail a pair whose longest path is held data with a larger bound of its own. The nearest is output to engine (7.67 and 8.72 ns on seeds 2 and 3, against 10 ns), where the engine compares the held `answer_frame` (26.6 ns bound) in the cycle its toggle arrives.
32. An engine reset frees both record buffers on the engine side, while the output may still be reading one. The engine writes records only at the end of its next frame, at least *H* lines later, so it cannot reach a buffer the output is still reading; that rests on reasoning, and `reset_embedded` resets the engine with no frame in flight.
33. A `GAP`, `BLACK_LEVEL` or `GAIN` write near a frame start can take effect in either frame within a window (Registers section): the frame itself when the write ends 0.3 µs or more before the first `sensor_lv` rise, the next frame when it ends more than 0.1 µs (`GAP`) or 2 µs (`BLACK_LEVEL`, `GAIN`) after it. `setting_write` (CI) judges words at -0.4 to +2.2 µs by that rule and passes, 147 passed and 0 failed on ba8373f (67 passed, 14 failed under the former rule on 7ea03da). Its six words at -0.1 µs and at the rise took the new value, and its four `BLACK_LEVEL` and `GAIN` words at +0.3 and +1.0 µs the old one. The bounds after the rise are derived (`runs/setting-window.md`) from take points measured in one run with temporary print statements that were not kept, and from the frame controller's holds of a `START` mark (1, 66 and 131 cycles, measured in its unit bench, `meta-test`). No top-level scenario writes a setting near the start of a frame that finds the engine still at work, so the 2 µs bound (1.83 µs derived) is not run end to end. It also needs each frame to start after output line *H* + *G* + 5 of the frame before. A frame that starts during lines 2 to *H* of a short frame's output can find the luma stream still held up and take `BLACK_LEVEL` and `GAIN` later. The 0.3 µs lead is derived, not bisected, `FV_FILTER` is not written near a frame start in any test, and a `GAP` and `GAIN` pair written close together was not tested. `size_write` still expects a size word that lands between 2.2 µs before the rise and the rise to apply to the next frame, which is stricter than the rule. `WIDTH` and `HEIGHT` travel with the frame: the capture takes the scale sizes with the size and sends them to the engine beside the `START` mark, so a frame is captured, scanned and output with one size (`size_write`, 195 passed, 0 failed on 7ea03da, and 133 passed, 35 failed on 5de37d0). A size write takes effect in a frame when it lands at least 2.31 µs before its first `sensor_lv` rise (`make tb-size_lead`, 2.29 to 2.31 µs, one seed, `WIDTH` only), inside the documented 2.5 µs.
34. The rule for smaller geometries (370 clocks of blanking, `GAP` 12, at most 64 raw detections) rests on eight geometries with one scene each at the 5-evaluation cascade, and on one seed; reduced `GAP` and reduced blanking together, heavier cascades and 64 separate groups were not run (`runs/small-geometry.md`).
35. The unit checks of the frame sizes path (the frame controller's wait for a frame's sizes and its 64-cycle loss rule, the sizes the front end sends, the control domain's sizes and lead times) were written by an engineer who did not write the change and pass, but only the top-level `size_write` and `size_lead` run the whole path, and no top-level scenario reaches the 64-cycle loss.
36. Two size writes close together take longer than one. A `WIDTH` or `HEIGHT` write that lands while the scale sizes of the previous one are still being worked out waits for them, so the second needs up to about 4.5 µs (derived: two computations of 108 control cycles). The control bench measured 3.18 µs for one transfer that writes both. The Registers section states the 4.5 µs, and no top-level scenario lands such a pair near a frame start.
37. The frame sizes snapshot resets to tag 0 with all-zero sizes, and the first frame after a capture reset or power-up is frame 0. If that frame's `START` mark reached the engine before its sizes, the engine would take it with zero sizes instead of waiting. The sizes path is shorter than the stream's (one snapshot against the capture queue, the FIFO's Gray pointers and the two start words), and the front bench saw the sizes at least 8 engine cycles ahead of every `START`, but nothing in the RTL enforces the order. The snapshot is also unbuffered, so a frame start while the previous offer is still in flight (about 10 cycles) would lose its sizes and the frame would be withheld with `ENGINE_ABORT`. A valid bit beside the tag and a buffered offer would close both, and change the layout.
