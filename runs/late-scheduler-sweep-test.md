# Unit test of the group-sweep segment scheduler

The unit test of the segment scheduler was rewritten from the late stages
chapter ("Segments", "Segment scheduler", "Keep row"), because the previous
test drove the one-row scheduler and no longer built. The timing harness
`late_scheduler_timing` gained `rows_written`, `lane_band_top` and
`lane_band_rows`, so `make late-ooc` builds the scheduler again.

## The testbench

Scanner A sends scale 0 and scanner B switches among scales 1 to 8 at any
entry. Each window row gets its own density (empty, 95% or the frame's), and
a scanner sends a row only when the strip has written it. The strips write at
a set pace but never past the lower of `keep_row` and the scanner's row plus
the strip depth, so `rows_written` sits at the limit in the dense frames.
Seven lane models take a segment, load its band and work for random times,
pull `lane_ready` low at random and pulse `lane_committed`.

The reference checks, in every cycle or at every window:

| Check | Rule |
|---|---|
| exactly once, row order, score, arrival | Every survivor reaches one lane once, each row in column order, with its score, and only if it had arrived before its segment's first window |
| group, band, column order, window limit | One scale, rows *T* to *T* + 7 with *T* = 8 ⌊*y* / 8⌋, columns *b* to *b* + 72, ascending column with the upper row first, at most 128 windows |
| tile rows | *R* = ⌈(*o* + 24) / 4⌉ for the lowest row taken, or within the heads' range when the segment is cut at 128 |
| segment start, segment complete | The first window is the lowest head, and an uncut segment leaves no window up to *b* + 72 (for survivors that waited 48 cycles) |
| segment close | Row *L* ended, or a survivor of row *L* past *b* + 72, or the scale full, or `rows_written` + 3 at or above the head row plus the depth, within 48 cycles |
| idle lane, lane handshake | A segment starts only on an idle lane with its band loaded, never while a lower lane has been idle for 48 cycles, one lane at a time, held until taken |
| keep_row safe | Never above a waiting survivor, a loading lane's rows or the scanner's row, and 0 from the cycle after `frame_start` |
| keep_row lag | Never below the head row of 48 cycles earlier (moving one row a cycle) or the dispatch of a lane whose band loaded more than 11 cycles ago (the sweep's 10 and the input register) |
| keep_row all ones | After reset, after `frame_abort` and in a frame with `scan_enable` low |
| frame_done, late_evaluations, frame_abort | `frame_done` never with work held (from the fifth cycle of the frame) and within 64 cycles of the end, `late_evaluations` equal to the commits within two cycles and exactly at the end, idle within 64 cycles of an abort |

## Results

`tb/unit/late/check_run.sh pass build/late/scheduler.log build/late/tb_scheduler/Vtb_segment_scheduler +seed=1`
(the scheduler line of `make late-test`) fails:

    tb_segment_scheduler: 3008 segments, 110051 windows, 379 cut at 128 windows, largest 128
    tb_segment_scheduler: tile rows 6, 7, 8 in 310, 1351, 1347 segments
    tb_segment_scheduler: closes after row L 637, past the reach in row L 59, on a full scale 260, near the strip limit 2053
    tb_segment_scheduler: 65887 failures of check keep_row lag
    tb_segment_scheduler: 52 failures of check frame end
    7158879 passed, 65939 failed

Every segment, survivor, tile row, lane, `frame_done`, `late_evaluations`
and abort check passes. Two faults of the scheduler remain.

Dispatch stops. In three of the nine frames that run to their end (dense
with slow lanes, after the abort, and after the frame not scanned) no segment
leaves for 20,000 cycles while every lane is idle and
survivors wait, including in scales whose rows have all ended. Both inputs are
then not ready, because scale 0 is full and scanner B holds an entry of a full
scale (6 or 4). The bench reports the state and aborts the frame:

    dense, slow lanes stopped, scale 0: 1023 waiting, 29 of 45 rows ended, head row 24, rows written 68, keep_row 24
    dense, slow lanes stopped, scale 6: 63 waiting, 9 of 19 rows ended, head row 8, rows written 39, keep_row 7
    dense, slow lanes stopped, scale 7: 46 waiting, 9 of 9 rows ended, head row 6, rows written 32, keep_row 6
    dense, slow lanes stopped, survivor_valid 11, survivor_ready 00, lane_idle 1111111

`keep_row` lags. Most of the lag failures fall in the stopped frames, where
`keep_row` stays one row below the head row. The others are a lane term held
longer than the stated 10 cycles: in the first frame a lane's `band_loaded`
rose after cycle 701 and `keep_row` of scale 0 stayed at its row 0 in cycles
713 and 714 (about 12 cycles). A lower `keep_row` is safe for the strips, so
this one only misses the stated lag.

## Planted faults and the checks seen failing

| Bad input | Command | Result |
|---|---|---|
| Band reach 73 (`sed` on a copy of the scheduler) | `late-planted`, fault `reach` | 386 failures of check band |
| Strip guard 20 rows (`sed` on a copy) | `late-planted`, fault `guard` | 103 failures of check segment close |
| Bench that reads `keep_row` one row higher (copy, not committed) | build of the copy in `build/late/selfcheck` | 2,271,163 failures of check keep_row safe |

`late-planted` requires the named check to fail, not just any check, because
the unchanged scheduler fails too. The loop was run on its own with the
commands of `make -n late-planted`.

## Out of context

`make build/late/ooc/scheduler_pnr.log` (harness with the new ports,
`synth_ecp5 -nowidelut`, nextpnr `--freq 100`, static placer, one thread):
7,131 `LUT4`, 759 `CCU2C`, 49 `TRELLIS_DPR16X4`, 3,814 flip-flops and 6 DP16KD,
48.66 MHz against 100 MHz, which fails `late-ooc`.

## Not run or not checked

`make late-test late-planted` stops at the lane testbench, which does not
build against the present lane (`entry_band_top`, `entry_band_rows`,
`entry_error` and `dut.tile_rows` missing), so the scheduler lines were run by
hand with the same commands. Only seed 1 was run. The deadline order of the
dispatcher, the merge rate, the input stalls of a full ring or an empty cache
and a frame with 8 stages or fewer are not checked. The 48-cycle margin for
the read of a group rests on the chapter's 20 to 30 cycles; the segment start,
complete and close checks judge only survivors older than that.
