# Four-state Icarus run after reset

The release asks for a short four-state run in Icarus that shows no unknown
control output after reset. The run cannot be made yet: Icarus 13
(`iverilog` 13.0 from `/usr/local/bin`, `-g2012`) does not elaborate the
engine of `kb_top`. This record gives what was changed, what the bench
found on the parts that do elaborate, and what is left.

## Package change

Icarus rejects every unpacked array parameter
(`sorry: unpacked array parameters are not supported yet.`), and also every
packed array parameter. `kb_pkg::STRIP_ROWS` is now the function
`strip_rows(scale)`, which returns the same `int` values (64 for scales 0
and 1, 32 for scales 2 to 8). Its callers in `kb_scanner_fetch`,
`kb_strip_buffer` and `tb/unit/strip/tb_strip_rows.sv` call the function in
place of the index. Icarus evaluates the function in every constant
context that its elaboration reached, and `make lint` passes with it.

`kb_lanczos_pkg::MAGNITUDE` is unchanged. The same table as a function of
phase and tap (one `case` row per phase) elaborates in Icarus, but each
scaler then keeps 64 more flip-flops (964 to 1028 in `kb_scaler` with
`SCALE=1`), 512 in the design. The cause was not traced. A flat vector parameter read with a
variable part-select gave 15,788 LUT4 and 24 multipliers in the same unit.
No form was found that keeps the size, so the package still has the array
that Icarus rejects.

## Other constructs Icarus rejects

A trial rewrite of the named and typed assignment patterns, the bare
generate blocks in `kb_engine`, the selects of function results and the
tables of `kb_late_band` and `kb_strip_buffer` moved the errors further but
stopped at the members of unpacked struct arrays, which make Icarus fail an
assertion (issue 1134 of the Icarus Verilog tracker, open). The line below
is from the trial copy, whose lines are moved from the committed file:

```
rtl/engine/kb_strip_buffer.sv:185: assert: ../elab_expr.cc:2677: failed assertion base_index.size()+1 == net->packed_dimensions()
```

About 40 such reads and writes remain in seven engine files, with about 20
more sites of other kinds. The trial also changed the size of units that it
should have left alone (`kb_late_tables` 340 LUT4 fewer), so it was taken
out, and only the package change is kept. Every construct, with its file,
line and error text, is in the table below. An assertion stops a module at
its first one, so lines after it in the same module were not reached.

| File and line | Construct | Error |
|---|---|---|
| `kb_lanczos_pkg.sv:10` | unpacked array parameter | `sorry: unpacked array parameters are not supported yet.` |
| `kb_sensor_rx.sv:240, 244, 302, 303, 309` | pattern with member names | `syntax error`, `Malformed statement` |
| `kb_sensor_rx.sv:338, 340, 354` | `queue[queue_read].kind` | `failed assertion base_index.size()+1 == net->packed_dimensions()` |
| `kb_luma_front.sv:129` | enum from a conditional | `This assignment requires an explicit cast.` |
| `kb_engine.sv:91, 181` | `begin : strip0`, `begin : strip5` at module level | `syntax error`, `Invalid module item.` |
| `kb_engine_frame.sv:199, 202` | enum from a conditional | `This assignment requires an explicit cast.` |
| `kb_grouping.sv:332, 581` | pattern with member names | `syntax error` |
| `kb_grouping.sv:410, 416, 426` | typed pattern (`window_word_t'{...}`) | `syntax error`, `Malformed statement` |
| `kb_grouping.sv:716` | bit select of a function result | `syntax error` |
| `kb_grouping.sv:484, 485, 558, 559` | packed 2-D element by loop variable | ``A reference to a net or variable (`lane') is not allowed in a constant expression.`` |
| `kb_grouping.sv:722` | enum from a conditional | `This assignment requires an explicit cast.` |
| `kb_late_band.sv:67 to 69, 80, 82, 100 to 104` | struct member written by index in a constant function | ``A reference to a net or variable (`group') is not allowed in a constant expression.`` |
| `kb_late_band.sv:110 to 112` | parameters of packed struct array type | accepted, but elements read as 0 |
| `kb_late_band.sv:235, 236` | copy of an unpacked array | `the type of the variable 'even_pixels[bank]' doesn't match the context type.` |
| `kb_late_band.sv:266` | packed 2-D element by loop variable | ``A reference to a net or variable (`group') is not allowed in a constant expression.`` |
| `kb_late_lane.sv:473, 476, 497, 498, 502` | members of `waiting[...]` | `failed assertion base_index.size()+1 == net->packed_dimensions()` |
| `kb_late_lane.sv:649, 682` | pattern with member names | `syntax error` |
| `kb_late_tables.sv:104` | bit select of a function result | `syntax error`, `Malformed conditional expression.` |
| `kb_late_tables.sv:137, 139, 212, 241` | packed 2-D element by loop variable | ``A reference to a net or variable (`lane') is not allowed in a constant expression.`` |
| `kb_scaler.sv:108, 115, 167` | copy of an unpacked array | `the type of the variable 'window' doesn't match the context type.` |
| `kb_scanner.sv:114` | pattern with member names | `syntax error` |
| `kb_scanner.sv:187 to 191, 271, 339` | members of `parameters[t]`, `tags[s]` | `failed assertion base_index.size()+1 == net->packed_dimensions()` |
| `kb_stage_evaluator.sv:123` | packed 2-D element by loop variable | ``A reference to a net or variable (`k') is not allowed in a constant expression.`` |
| `kb_scanner_fetch.sv:160, 167, 168` | `frame_config.width[FIRST_SCALE + k]` by loop variable | ``A reference to a net or variable (`k') is not allowed in a constant expression.`` |
| `kb_scanner_fetch.sv:410 to 414` | members of `tag_queue[tag_tail]` written | `cannot be implicitly cast to the target type`, `doesn't match the context type` |
| `kb_scanner_fetch.sv:514` | copy of an unpacked array | `the type of the variable 'next_tiles' doesn't match the context type.` |
| `kb_scanner_fetch.sv:515 to 518, 530` | members of `tag_queue[tag_head]` | `failed assertion base_index.size()+1 == net->packed_dimensions()` |
| `kb_segment_scheduler.sv:149, 152, 243, 264, 272, 383` | pattern with member names | `syntax error` |
| `kb_segment_scheduler.sv:125, 138 to 140, 149, 150, 163, 243, 350, 351, 357, 457` | members of `input_segment[...]`, `small_segment[...]`, `descriptor_front[...]` | `failed assertion base_index.size()+1 == net->packed_dimensions()` |
| `kb_strip_buffer.sv:85` | pattern with member names | `syntax error` |
| `kb_strip_buffer.sv:95 to 97, 107` | struct parameter `LAYOUT` read by member | ``A hierarchical reference (`LAYOUT.lane_bits') is not allowed in a constant expression.`` |
| `kb_strip_buffer.sv:304, 305` | parameters of packed 2-D type | `failed assertion packed_dims.size() == 1` (seen in a reduced case) |
| `kb_strip_buffer.sv:182, 183, 196, 209, 212, 216 to 219, 224, 225, 417 to 423` | members of `pixel[g]`, `request[p]` | `failed assertion base_index.size()+1 == net->packed_dimensions()` |
| `kb_strip_crossbar.sv:125` | members of `lane_request[l]` | `failed assertion base_index.size()+1 == net->packed_dimensions()` |

The lines are those of the committed files. Where a row names several
lines, Icarus reported the first, and the others hold the same construct.
The trial rewrite is kept in
the build folder (`build/fourstate/icarus_rewrites_full.diff`) as a start
for the engine owners.

## What the bench finds without the engine

To see whether the bench works, a scratch copy of the RTL was run with the
trial rewrites of `kb_sensor_rx` and `kb_luma_front` and an idle stand-in
for `kb_engine`. Nothing of it is committed. The run takes 10 s of wall time
for 1.09 ms of simulated time.

```
fourstate: 2.640 us: control out of reset, irq_n 1, sensor_reset_n 1
fourstate: 1007.588 us: output out of reset, video_fv 0, video_lv 0, video_data 0000000000
fourstate: 1047.580 us: 110643 checks, 0 failures, reading ID
FAIL: 1047580000 ps: spi_miso is x with spi_cs_n low
fourstate: 1050.280 us: ID read 0x00000000
fourstate: 121247 checks: 54384 control, 12481 output, 54382 spi_miso
FAIL four-state run: 65 failures in 121247 checks
```

`irq_n`, `sensor_reset_n` and the video pins pass. The SPI slave fails, for
a reason of simulation. Its shift state is cleared on a rising edge of
`clear` and its toggles on a rising edge of `rst_async`, and both are high
from time zero, because `spi_cs_n` starts high and the reset chains start
at all ones. `spi_sck` does not run before the first transfer, so these
flops keep X. `spi_miso` is X through the command, address and dummy bytes,
and `read_toggle` stays X for good, so every read returns 0. With
`spi_cs_n` rising at 1 ns instead, the X failures go away but the read still
returns 0 (`read_toggle` x, `write_toggle` x seen at 1,050 µs). The device
starts these flops at their reset values.

| Scratch run | Result |
|---|---|
| clean | FAIL, 65 failures: `spi_miso` X from the fall of `spi_cs_n` until the first word is loaded, and the `ID` read 0 |
| `sensor_reset_n` register planted without reset, loaded only by a `CONTROL` write | FAIL, 54,449 failures, the first `sensor_reset_n is x in the control reset` at 2.58 µs |
| `frame_active` of `kb_video_out` without reset | 65 failures, the same as clean. The X is masked in `fv_next` and never reaches a pin |

## Figures

The whole-design synthesis is the same cell for cell before (an unmodified
copy of commit 36fe538) and after the package change.

| Figure | Before | After | Command |
|---|---|---|---|
| LUT4 | 52,316 | 52,316 | `make synth SYNTH_JOBS=3`, `build/flow/synth_summary.txt` |
| CCU2C | 5,853 | 5,853 | same |
| TRELLIS_DPR16X4 | 1,246 | 1,246 | same |
| LUT sites (LUT4 + 2 x CCU2C + 6 x TRELLIS_DPR16X4) | 71,498 | 71,498 | same |
| TRELLIS_FF | 49,060 | 49,060 | same |
| DP16KD, MULT18X18D | 183, 101 | 183, 101 | same |
| `kb_scaler` with `SCALE=1`, `MAGNITUDE` as a `case` function (not kept) | 769 LUT4, 964 FF | 771 LUT4, 1028 FF | `yosys -q -p "read_slang -G SCALE=1 --top kb_scaler ...; synth_ecp5 -nowidelut -top kb_scaler; tee -o ... stat"` |
| `make fourstate` | no target | FAIL at elaboration, first error at `kb_lanczos_pkg.sv:10` | `make fourstate` |

`make lint` (Verilator `-Wall` and Yosys `read_slang`) passes after the
change, and so do `make control-lint` and `make strip-directed` (5 of 5
tests). `make tb-normal3 tb-deadline` on the changed RTL, with a fresh
Verilator build, gave `31 passed, 0 failed` and `67 passed, 0 failed`.

## Not checked

The four-state run of `kb_top` itself has not run. The engine's pins were
never simulated in Icarus, and no X check was made on the embedded-data
lines, which the engine feeds. The time of a run with the engine is not
known, so the target is in `FULL_TARGETS`, not in CI.

The chapters on the scanner, the late side, the protocols, the rates, the
scaler and strips and the engine connections still name `STRIP_ROWS` as a
parameter, and were left to their owners. The unit testbenches other than
`strip-directed` (scanner, crossbar, late lanes) were not rerun after the
change.

## Rewrites that keep the netlist

The sensor receiver, luma front end, engine, frame control, grouping,
scaler, scanner, stage evaluator, scanner fetch, strip buffer and crossbar
were rewritten so that Icarus 13 accepts their listed constructs, and every
unit synthesizes cell for cell as before. The forms used are given in the
"Four-state run" subsection of the verification chapter of the
specification. In short, assignment patterns became concatenations, members
of unpacked array elements became bit ranges of the element, the copied
unpacked arrays became packed arrays with element 0 first, and the
engine's two bare blocks became `if (1)` blocks. Three places write out the
iterations of a loop (the eight evaluator cells, the six fetch slots and
the two grouping lanes), because Icarus cannot index a packed array by a
loop variable before a further select.

The earlier trial changed the late tables by 340 LUT4 because Yosys maps a
unit's logic in the order in which `read_slang` creates its cells and
wires. A rewrite that reads the same bits but adds a local variable, a
function argument or a shift renames or reorders them, and that alone moves
the count of a unit. The late tables give 2,877 LUT4 alone and 3,239 inside
`kb_top` from the same RTL, and a copy of `skipped` as a flat vector gave
3,259 alone. Each rewrite was therefore compared first as RTLIL after
`proc; opt_clean`, without source attributes, against the base commit, and
kept only where that text was the same. It is the same in every changed
unit except the scanner fetch, where the one-bit write of `last_group` into
the tag queue fills the other bits with copies of the data rather than x.
Synthesis of both scanners is the same.

Three constructs could not be rewritten that way. The late tables, the
coefficient package and the scaler filter that reads it are unchanged, and
the scanner keeps its construct:

| Construct | Forms tried | Result |
|---|---|---|
| `kb_late_tables`: function result selected by `turn` (line 104), packed 2-D arrays by two loop variables (137, 139, 212, 241) | local copy of the result, flat `quarter`, `lane_ram`, `grant` and `lane_data`, `skipped` through a function | 2,877 LUT4 alone as before, but 3,165 against 3,239 in `make synth`; a flat copy of `skipped` 3,259 and every array flat 3,375 alone |
| `kb_lanczos_pkg::MAGNITUDE` | flat packed vector, one net per tap in the filter | 1,028 TRELLIS_FF against 964 in `kb_scaler` with `SCALE=1` |
| same | flat packed vector, rows through an unpacked net in the filter | 964 TRELLIS_FF as before, LUT4 765, 768, 764, 767, 762, 762, 760, 759 against 769, 766, 760, 762, 759, 759, 757, 754 for scales 1 to 8; the RTLIL differed for each of 19 places of the row assignments in the filter |
| `kb_scanner`: element 0 of `score`, `count`, `alive` and `tags` continuously assigned, the others in a process (found once the members were rewritten) | `always_comb` for element 0, in place or at the end of the module | scanner A 5,128, 5,119 and 5,136 LUT4 against 5,132, scanner B 5,544 and 5,535 against 5,550 |

The scanner keeps its other rewrites, whose RTLIL is the same, and still
fails in Icarus on these four arrays. The crossbar's port hand-over, which
Icarus also rejected once the listed member read was rewritten, kept its
count with `group_wants` and `group_taken` declared as unpacked `[1:0]`
arrays; a conditional, a shift and a function each changed it (4,209, 4,219
and 4,232 LUT4 against 4,224).

The SPI slave was given declared initial values first. `kb_control` then
had 1,288 LUT4 and 2,605 TRELLIS_FF against 1,265 and 2,606, so they were
taken out again. The slave now sets its shift state, `spi_miso`, toggles and
held words in an `initial` block between `pragma translate_off` and
`pragma translate_on`. `read_slang` leaves it out (the RTLIL of `kb_control`
is the same), Verilator and Icarus run it.

### Figures

| Figure | Before | After | Command |
|---|---|---|---|
| Whole design, LUT4, CCU2C, TRELLIS_FF | 52,314, 5,832, 49,014 | 52,314, 5,832, 49,014 | `make synth SYNTH_JOBS=4`, `build/flow/synth_summary.txt`, before on a copy of 5b1b5f2 |
| TRELLIS_DPR16X4, DP16KD, MULT18X18D, PFUMX, L6MUX21 | 1,246, 183, 101, 4,564, 2,282 | same | same |
| Units of `make synth` (27 units and the top level) | | every cell type the same | `build/flow/split/*.log` |
| `kb_control`, SPI start values declared | 1,265 LUT4, 2,606 FF | 1,288 LUT4, 2,605 FF (not kept) | `yosys -p "read_slang --top kb_control ...; synth_ecp5 -nowidelut -top kb_control; stat"` |

Each changed unit alone, `synth_ecp5 -nowidelut` with the parameters of
the design, gives the same count of every cell type before and after
(LUT4, CCU2C, TRELLIS_FF, TRELLIS_DPR16X4, DP16KD, MULT18X18D, PFUMX,
L6MUX21, from `yosys -p "read_slang -G ... --top <unit> <files>;
synth_ecp5 -nowidelut -top <unit>; tee -o <file> stat"`):

| Unit | Parameters | Before and after |
|---|---|---|
| `kb_sensor_rx` | | 497, 76, 360, 0, 0, 0, 0, 0 |
| `kb_luma_front` | | 105, 46, 296, 0, 0, 2, 0, 0 |
| `kb_engine`, engine units as black boxes | | 292, 36, 480, 0, 0, 0, 0, 0 |
| `kb_engine_frame` | `UNITS=17`, `EARLY_UNITS=2`, `LATE_UNITS=1` | 291, 36, 480, 0, 0, 0, 0, 0 |
| `kb_grouping` | `SOURCES=9` | 2,278, 221, 1,508, 32, 2, 3, 0, 0 |
| `kb_scaler` | `SCALE=1` to `8` | LUT4 769, 766, 760, 762, 759, 759, 757, 754, FF 964 to 955, 12 multipliers each |
| `kb_scanner` | scanner A, scanner B | 5,132, 799, 8,336, 32, 5, 0, 1,408, 704 and 5,550, 955, 8,875, 32, 5, 0, 1,470, 735 |
| `kb_scanner_fetch` | scanner A, scanner B | 947, 39, 3,567, 0, 0, 0, 384, 192 and 1,365, 195, 4,085, 0, 0, 0, 446, 223 |
| `kb_stage_evaluator` | | 474, 76, 435, 4, 0, 0, 128, 64 |
| `kb_strip_buffer` | `SCALE=0` to `5`, `READERS=2` | LUT4 629, 71, 345, 73, 73, 648, DP16KD 40, 32, 10, 8, 8, 9 |
| `kb_strip_crossbar` | | 4,224, 0, 1,354, 0, 0, 0, 1,816, 908 |
| `kb_control` | | 1,265, 205, 2,606, 13, 0, 0, 0, 0 |

The comparison script reports a difference on a bad input: it flagged the
SPI initial values above and a first form of the sensor receiver's queue
read (508 LUT4 and 80 CCU2C against 497 and 76).

### Tests and the four-state run

The unit tests ran before the crossbar's last change (`group_wants` and
`group_taken` made unpacked), which gives the same RTLIL. `scanner-lint`,
`crossbar-test`, `make lint`, `make synth` and the top-level runs were
repeated after it.

| Check | Result |
|---|---|
| `make lint` | passes (Verilator `-Wall`, Yosys `read_slang`) |
| `make front-lint front-unit` | 8 scenarios pass, 65,127 to 129,522 checks each, 0 failed |
| `make control-lint control-unit` | 200 passed, 0 failed |
| `make meta-lint meta-test` | crc 3, grouping 51, handoff 15, frame 34 passed, 0 failed |
| `make scaler-lint scaler-test pyramid-test` | 557 and 65 passed, 0 failed |
| `make strip-test strip-directed` | strips 0 to 4 63 passed each, strip 5 87, directed 5 of 5, 0 failed |
| `make scanner-lint scanner-select crossbar-test scanner-test` | select proved; crossbar 5,141,898 and 4,780,333 passed; scanner A 14,663, scanner B 4,312 passed, 0 failed |
| `make tb-normal3 tb-deadline` (Verilator build with `--build-jobs 4`) | `32 passed, 0 failed` and `64 passed, 0 failed` |
| `make doc-check` | 3 passed, 0 failed |

`make fourstate` still fails at elaboration, in 0.1 s. The log holds
these 19 lines and nothing else; no module of the changed files appears in
it:

```
rtl/pkg/kb_lanczos_pkg.sv:10: sorry: unpacked array parameters are not supported yet.
rtl/engine/kb_late_lane.sv:652: syntax error
rtl/engine/kb_late_lane.sv:654: error: Malformed statement
rtl/engine/kb_late_lane.sv:685: syntax error
rtl/engine/kb_late_lane.sv:689: error: Malformed statement
rtl/engine/kb_late_tables.sv:104: syntax error
rtl/engine/kb_late_tables.sv:104: error: Malformed conditional expression.
rtl/engine/kb_segment_scheduler.sv:149: syntax error
rtl/engine/kb_segment_scheduler.sv:150: error: Malformed statement
rtl/engine/kb_segment_scheduler.sv:152: syntax error
rtl/engine/kb_segment_scheduler.sv:152: error: Malformed statement
rtl/engine/kb_segment_scheduler.sv:243: syntax error
rtl/engine/kb_segment_scheduler.sv:243: error: Malformed statement
rtl/engine/kb_segment_scheduler.sv:264: syntax error
rtl/engine/kb_segment_scheduler.sv:264: error: Malformed statement
rtl/engine/kb_segment_scheduler.sv:272: syntax error
rtl/engine/kb_segment_scheduler.sv:272: error: Malformed statement
rtl/engine/kb_segment_scheduler.sv:383: syntax error
rtl/engine/kb_segment_scheduler.sv:383: error: Malformed statement
```

These are parse errors, so Icarus stops before elaborating any module. Each
unit was therefore also elaborated alone (`iverilog -g2012 -s <unit>` with
its packages and submodules):

| Unit | Icarus 13 |
|---|---|
| `kb_sensor_rx`, `kb_luma_front`, `kb_control`, `kb_engine_frame`, `kb_grouping`, `kb_stage_evaluator`, `kb_scanner_fetch`, `kb_strip_buffer`, `kb_strip_crossbar` | elaborate |
| `kb_scaler` | `kb_lanczos_pkg.sv:10: sorry: unpacked array parameters are not supported yet.` |
| `kb_scanner` | `kb_scanner.sv:240` to `242`: `Variable 'score'` (`'count'`, `'alive'`) `cannot be driven by a continuous assignment`; `kb_scanner.sv:217, 219`: `Cannot perform procedural assignment to array word 'tags[s]' because it is also continuously assigned.` |
| `kb_late_tables` | line 104 as above, the other listed lines not reached |
| `kb_late_band`, `kb_late_lane`, `kb_segment_scheduler` | unchanged, as listed above |

In a scratch copy with an idle stand-in for `kb_engine` (nothing of it is
kept), the bench now runs to the end and passes, in 9.8 s:

```
fourstate: 1047.580 us: 110643 checks, 0 failures, reading ID
fourstate: 1050.280 us: ID read 0x4b420001
fourstate: 121247 checks: 54384 control, 12481 output, 54382 spi_miso
PASS four-state run: no unknown control output after reset
```

The same copy with the SPI slave of the base commit gives the earlier
result, `FAIL four-state run: 65 failures in 121247 checks`, with `spi_miso`
X from the fall of `spi_cs_n` and the `ID` read 0.

### Not checked

No four-state run of the engine was made, so no engine output, embedded-data
line or engine reset has been checked for X, and the stand-in run says
nothing about them. The late lane, late band and segment scheduler were not
touched, and the late tables and the coefficient table keep their
constructs, so `kb_top` cannot elaborate in Icarus until those change. The
forms that might keep the late tables' count were not exhausted; every one
tried is in the table above. Place and route was not run, because the
netlist is the same cell for cell. The unit testbenches of the late lanes
(`late-test`) were not run, their RTL being unchanged. Synthesis of the
units alone was done with `read_slang` of the whole file list and the unit
as top, which for the late tables gives other counts than the same unit in
`make synth`, so both were compared.
