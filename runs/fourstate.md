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
