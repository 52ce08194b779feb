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
| `make pnr SEED=n` | One place and route of `kb_top` |
| `make tb-full` | Two 1280x720 frames end to end through the top-level testbench |
| `make tb-coverage` | Line coverage of the top-level testbench |
| `make cyclemodel-study` | The cycle model's late-side study (binned segments, fewer and wider lanes) |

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
| Reference model, bit-exact at the embedded-data bytes | 26 unit tests pass; cascades tuned to 3.001, 5.001 and 8.001 evaluations a window on the full-size uniform scene | `make test` on 4636c0d, `doc/spec/model.rst` |
| Murphi models of strip-row ownership and late-table replay | `make model`: 8 passed, 0 failed (203,683 and 1,446,048 states) | 48eaa7c (the models are unchanged since), `doc/spec/protocols.rst` |
| Directed tests from the Murphi counterexamples | 8 of 8 pass (`late-directed`, `strip-directed`, in CI); each fails on its planted fault | 8b9a927, `runs/directed-tests.md` |
| Cycle model, sparse late work at up to 3.9 late evaluations a window | 86.5 to 92.8% useful late-lane issue, no strip overrun, with 28-row bands (the RTL still has 24-row bands, see the known issues) | 48eaa7c; the lane bus limit changes no verdict (`runs/crossbar-lane-groups.md`) |
| Top-level testbench against the model, short frames | 12 of 13 scenarios pass, among them every reset alone, the deadline sweep, the FV glitch, the out-of-window feature, the early FV and the model load during video | `make test` on 4636c0d |
| Line coverage of the CI scenarios | 94.6% (3,354 of 3,547 lines) | `make tb-coverage` on the RTL of 4636c0d |
| Units out of context at 100 MHz (a third above the 75 MHz engine clock) | scaler 1 128.6 MHz, strips 134.8 to 166.8, crossbar 107.0, scanners 114.4 and 121.0, grouping 104.2, late tables 102.9, scheduler 100.7 (`make late-ooc`), front end 101.9 to 166, control 125 | `runs/scaler-area.md`, `runs/strip-area.md` and `make scaler-ooc` (strips) on b3d7483, `runs/crossbar-lane-groups.md`, `runs/scanner-area.md`, `runs/grouping-area.md`, `runs/late-tables-scheduler-area.md`, `runs/front-ooc.md`, `runs/control-ooc.md` |
| Pins and I/O standards | 33 ports on their sites and banks, checked against the committed manifest on every build | `constraints/`, `tools/check_manifest.py` |
| Planted faults in CI | 6 live rows (4 RTL, 2 pin constraints), all caught | `make test` on 4636c0d, `doc/spec/planted_faults.rst` |

### Open

| What | Figure | Source |
|---|---|---|
| The design fits the device | 92,362 TRELLIS_COMB of 83,640 (110%), 87,789 LUT sites; 183 of 208 EBRs, 101 of 156 multipliers, 53,810 flip-flops (64%) | `make test` on 4636c0d, `runs/full-synth-2.md` |
| Place and route, every clock met, hold, four seeds | not possible while the design does not fit | `runs/full-synth-2.md` |
| Full-length frames at 5 evaluations a window | `make tb-full`: both 1280x720 frames withheld with `OVERRUN` (the model reports 16 and 22 records): 10 passed, 2 failed | `make tb-full` on 4636c0d |

### Known issues

1. The design does not fit the LFE5U-85F: it packs to 92,362 TRELLIS_COMB, 110% of the device (`make test` on 4636c0d, `runs/full-synth-2.md`). Three attempts have missed this target: the first design packed to 156%; a block-RAM band for the lanes and a single shared crossbar bus were tried and could not be used (known issue 2); and a rewrite of every large unit for area took it from 158% to 110% (`runs/full-synth-2.md`). The cause is the late side: the seven late lanes take 46,308 of the 87,789 LUT sites (6,615 each, 1,728 of them the band's distributed RAM), against 4,800 a lane planned, and for the design to pack to 90% a lane could take about 4,300. The crossbar (3,950 LUT4, aim 3,000), scanner A (6,922 LUT sites, aim 5,766) and the late tables (2,877 LUT4 alone, aim 2,800) also missed the aims of their rewrites. The CI check `pack` fails on it and is a listed known miss.
2. The late side needs an architecture decision. A band in six block RAMs a lane cannot give a 6x6 block a cycle, because a DP16KD's true dual-port ports are 18 bits wide, and a working 12-EBR layout would need 124 EBRs. The cycle model's study (`runs/late-side-study.md`, rates section of the specification) found that fixed 72-column bins with 28-row bands, and four lanes of one or two evaluations a cycle, all withhold the worst split that averages five evaluations a window, which seven lanes with the present segment rule carry. The study's area estimates are 6 to 11 points of the device too low (review case D4).
3. No place and route of the whole design has completed, so there is no routed timing, hold check, placement picture, crossing delay bound or bitstream (blocked by known issue 1).
4. At the 5-per-window cascade the late side overruns the strips: `tb-normal5` (listed known miss) withholds the short target-row scene, and `tb-full` withholds both full-size frames with `OVERRUN` (`make tb-full` on 4636c0d). The lanes load a 24-row band once per window row; the cycle model shows that this overruns and that a 28-row band loaded once for up to five window rows does not, but with its present segment rule, which searches the whole survivor queue and has no RTL form yet.
5. Useful late-lane issue is 70 to 81% when survivors are dense and die within a few stages, below the 85% the review asked for. With the lanes' bus limit the cycle model carries dense late work up to 2.05 late evaluations a window, where the specification gave 2.77 before the limit was modelled (`doc/spec/late.rst`, `doc/spec/rates.rst`).
6. A frame that averages 5 but whose lower third averages 9 is withheld in the cycle model (its late work ends 58 to 64 lines after line 720). The requirements promise such frames; the strips cannot hold that much late work.
7. The late lane places alone at 96.7 MHz (`make late-ooc`) and the segment scheduler at 93.2 MHz when synthesized with `-nowidelut` (100.7 MHz in `make late-ooc`, which still uses the default mapping), below the 100 MHz out-of-context aim, though both clear 75 MHz. `make late-ooc`, `meta-ooc` and `scanner-ooc` do not yet use `-nowidelut` like the whole-design flow. (`runs/late-lane-area.md`, `runs/late-tables-scheduler-area.md`)
8. Grouping takes 26,370 cycles for 256 detections that arrive in one burst, most of the 33,333-cycle tail, and uses three multipliers that the plan did not budget (`runs/grouping-area.md`). The cycle model keeps only 4,096 cycles of the tail for grouping and the handoff, less than the grouping's 6,919-cycle finish for 256 detections in 256 groups, so a late tail that the model calls carried can still be late (review case D3, medium).
9. The directed tests leave out the late lanes on table port B, the 64-row strips, scanner A and the scalers, and compare the frame after an abort with the testbench's own cascade reference rather than the C++ model. Their planted-fault builds (`late-directed-planted`, `strip-directed-planted`) run outside CI. (`runs/directed-tests.md`)
10. The four-state Icarus run cannot be made: Icarus 13 rejects the unpacked array parameters of `kb_pkg` and `kb_lanczos_pkg`. The netlist smoke test and the 60-frame runs (`tb-full60`) have not been run, and the joined netlist of the unit-by-unit synthesis has not been simulated.
11. The two-frame resume after a sensor clock stop rests on an assumed PLL lock time of at most 15 ms, with 0.6 ms to spare. The SPI, sensor and video timing budgets use assumed external figures and have not been checked against routed delays. (`doc/spec/control.rst`, `doc/spec/pins.rst`, `doc/spec/video_io.rst`)
12. The top-level testbench does not reach `DETECTION_LIMIT` and does not check the luma statistics registers or `irq_n`.
13. The planted faults F002 and F007 were judged equivalent by reasoning, not by a proof. No row falls on the flow settings yet; with the synthesis now at about four minutes, such a row could be checked within the planted-fault time-out.
14. The select built from LUT4, PFUMX and L6MUX21 cells in `kb_scanner_select` is used only in synthesis; simulation uses the plain select, and a Yosys proof (`make scanner-select`) shows the two equal.
15. Whether `video_pclk` stays low while the output PLL's clock is stopped depends on the ODDRX1F holding its last input, which simulation cannot show.
16. A cascade generated by `tools/gen_cascade.cpp` is reproduced byte for byte only on x86-64 with g++ 12; the committed cases are the reference.
17. CI takes about 23 minutes on this machine (1,365 s for `.ci/run` on a fresh clone of 819c900 with an empty HOME and 12 jobs: 48 checks passed, 2 failed, both listed known misses), above the twenty-minute aim. The synthesis now takes about four minutes instead of about twenty; the longest step is the build of the top-level testbench, in which one Verilator output file compiles for more than 12 minutes.
18. A late lane can wait without bound for a crossbar port: with scanner A on port 0 in 7 of 8 cycles and two other lanes of its group loading from another port, group 0's round-robin passes the waiting lane in every free cycle (review case D1, low). The wait ends when the other loads finish, far inside the strip slack, and the crossbar test has no maximum-wait check.
19. The crossbar's bus budget in the specification quotes the cycle model's 28-row lane, while the RTL lane needs about 1.43 tiles a cycle on the plan cascade, 72% of both buses (review case D2, low).
20. Two sections of the specification disagree on the scanner's keep row: the strip-row rules of "Engine protocols" say the scanner holds the row of any survivor still in its pipeline, while the scanner's keep-row section releases a row once its tiles have arrived. In the directed test `last_column` only the scheduler's count of row ends protected the row.
21. The cycle model's present segment rule can close a segment before its last window row is scanned (its "scanner has passed the band" test reads the previous row's last column until the next row starts), and it gives every scale 512 survivor entries, where the RTL scheduler has 64 for each of scales 1 to 8 (`runs/late-side-study.md`).
