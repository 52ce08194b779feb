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

`build/` holds every result. Stages are redone when the content of their
inputs changes.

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
| Reference model, bit-exact at the embedded-data bytes | 26 unit tests pass (CI run of a485fec); cascades tuned to 3.001, 5.001 and 8.001 evaluations a window on the full-size uniform scene | 1aec573, `doc/spec/model.rst` |
| Murphi models of strip-row ownership and late-table replay | `make model`: 8 passed, 0 failed (203,683 and 1,446,048 states) | 48eaa7c (the models are unchanged since, and a later rerun gave the same), `doc/spec/protocols.rst` |
| Cycle model, sparse late work at up to 3.9 late evaluations a window | 86.5 to 92.8% useful late-lane issue, no strip overrun, with 28-row bands (the RTL still has 24-row bands, see the known issues) | 48eaa7c, `doc/spec/rates.rst` |
| Top-level testbench against the model, short frames | 12 of 13 scenarios pass, among them every reset alone, the deadline sweep, the FV glitch, the out-of-window feature, the early FV and the model load during video | CI run of a485fec, `runs/tb-first-integration.md`, `runs/front-tb-fixes.md` |
| Line coverage of the CI scenarios | 95.8% (3,221 of 3,361 lines) | `make tb-coverage`, RTL of 49271d9 |
| Units out of context at 100 MHz (a third above the 75 MHz engine clock) | scalers 111 MHz, strips 108 to 154, crossbar 118.6, scanners 127 to 137, grouping 100.9, front end 101.9 to 166, control 125 (late side: see known issues) | `runs/*-ooc.md` |
| Pins and I/O standards | 33 ports on their sites and banks, checked against the committed manifest on every build | `constraints/`, `tools/check_manifest.py` |
| Planted faults in CI | 6 live rows (4 RTL, 2 pin constraints), all caught | c9d3818, `doc/spec/planted_faults.rst` |

### Open

| What | Figure | Source |
|---|---|---|
| The design fits the device | 130,395 TRELLIS_COMB of 83,640 (156%); 184 of 208 EBRs, 101 of 156 multipliers, 57,345 flip-flops (69%) | CI run of a485fec, `runs/full-synth-1.md` |
| Place and route, every clock met, hold, four seeds | not possible while the design does not fit | `runs/full-synth-1.md` |
| Full-length frames at 5 evaluations a window | `make tb-full`: both 1280x720 frames withheld (`OVERRUN`, `LATE`) | `runs/tb-first-integration.md` |

### Known issues

1. The design does not fit the LFE5U-85F: it packs to 156% of the LUTs (CI run of a485fec). The seven late lanes take 45% of the LUT sites (each lane 8,311 LUT4 and a 24 x 96 band in 328 DPR16X4, against 4,800 LUTs planned), the crossbar 9,674 LUT4 (3,500 planned), the scanners 6,240 and 7,151 LUT4 (5,700 planned), the strips' bank rotation 10,872 (5,000 planned) and the table arbiter 4,733 (1,500 planned). The CI check `pack` fails on it and is a listed known miss. (`runs/full-synth-1.md`)
2. The lane storage needs an architecture decision. A band in six block RAMs a lane cannot give a 6x6 block a cycle, because a DP16KD's true dual-port ports are 18 bits wide; a working 12-EBR layout would need 124 EBRs for the late side. The crossbar's seven lane returns can be replaced by one shared bus (2,738 LUT4), but that made the top-level `deadline` scenario miss the deadline, so it was not taken. The options and figures are in the late-side section of the specification and in `runs/crossbar-shared-bus.md`.
3. No place and route of the whole design has completed, so there is no routed timing, hold check, placement picture, crossing delay bound or bitstream. The static placer stalled at the 31% overlap that the overfill implies.
4. At the 5-per-window cascade the late side overruns the strips: `tb-normal5` (listed known miss) withholds the short target-row scene, and `tb-full` withholds both full-size frames. The lanes load a 24-row band once per window row; the cycle model shows that this overruns and that a 28-row band loaded once for up to five window rows does not.
5. Useful late-lane issue is 70 to 81% when survivors are dense and die within a few stages, below the 85% the review asked for (cycle model, `doc/spec/rates.rst`).
6. A frame that averages 5 but whose lower third averages 9 is withheld in the cycle model (its late work ends 54.7 lines after line 720). The requirements promise such frames; the strips cannot hold that much late work.
7. The late lane (94.7 MHz after its loop was shortened to 10 cycles), the table arbiter (96.5 MHz) and the segment scheduler (93.1 MHz) miss the 100 MHz out-of-context aim, though they clear 75 MHz. (`runs/late-ooc.md`)
8. Grouping takes 27,525 cycles for 256 detections that arrive in one burst, most of the 33,333-cycle tail, and uses three multipliers that the plan did not budget. (`runs/meta-grouping-ooc.md`)
9. The eight directed tests derived from the Murphi counterexamples (`doc/spec/protocols.rst`) are not yet implemented in the RTL testbenches.
10. The four-state Icarus run cannot be made: Icarus 13 rejects the unpacked array parameters of `kb_pkg` and `kb_lanczos_pkg` and constructs in the strip and scanner RTL. The netlist smoke test and the 60-frame runs (`tb-full60`) have not been run.
11. The two-frame resume after a sensor clock stop rests on an assumed PLL lock time of at most 15 ms, with 0.6 ms to spare. The SPI, sensor and video timing budgets use assumed external figures and have not been checked against routed delays. (`doc/spec/control.rst`, `doc/spec/pins.rst`, `doc/spec/video_io.rst`)
12. The top-level testbench does not reach `DETECTION_LIMIT` and does not check the luma statistics registers or `irq_n`.
13. The planted faults F002 and F007 were judged equivalent by reasoning, not by a proof. A drawn row in the flow settings would be checked by the whole-design synthesis, which is slow.
14. The select built from LUT4, PFUMX and L6MUX21 cells in `kb_scanner_select` is used only in synthesis; simulation uses the plain select, and a Yosys proof (`make scanner-select`) shows the two equal.
15. Whether `video_pclk` stays low while the output PLL's clock is stopped depends on the ODDRX1F holding its last input, which simulation cannot show.
16. A cascade generated by `tools/gen_cascade.cpp` is reproduced byte for byte only on x86-64 with g++ 12; the committed cases are the reference.
17. CI takes about 26 minutes on this machine (1,533 s for the checks of a485fec with 12 jobs), above the twenty-minute aim. The whole-design synthesis and pack run one after the other and take most of it.
