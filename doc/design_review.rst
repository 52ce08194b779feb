Design review
=============

The plan was reviewed before design work by reading and calculation only,
against the requirements. Findings R1 to R11 came from the first review and
are fixed in the plan. Cases C1 to C5 came from a second reading of the plan
and are fixed in the specification. Cases D1 to D4 came from a review of the
later area changes (the crossbar's two lane buses, the strips' bank map, the
grouping and scanner rewrites and the late-side study in the cycle model) by
a reader who had no part in them, and cases E1 to E7 from a review of the
proposed late-side arrangement (segments of up to nine window rows in a
32-row band), made in the same way before its RTL was written. Case F1
came from place and route, not from a review, and reopens the plan's area
budget. Cases F2 to F5 came from a review of the answer to F1 (four lanes,
the strip ports split by tile column parity, the registered detection
handshake) by a reader who had no part in it. Each row names the test or run that
covers it and what that test gave on the design. A row marked open is among
the README's known issues. The figures come from the runs recorded in
``runs/`` and from the CI run named in the README.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by, and state
   * - R1
     - Ten random-access lanes with band caches in distributed RAM need about
       20,000 LUTs more than planned and reach about 81,000 of 83,640 LUTs
     - high
     - Stages 0 to 7 are streamed by two scanners that need no random
       access. Late stages run in random-access lanes (seven, see C1)
     - Synthesis with ``synth_ecp5 -nowidelut``: scanners of 6,922 and
       7,652 LUT sites, a late lane of 4,290 with its band in a ring of four
       tile columns (96 DPR16X4), and the whole design, which packs to 90%
       of the device (``runs/full-synth-3.md``). The design fits. The
       arrangement that the cycle model carries best (28-row bands of 96
       columns) would not fit beside it
   * - R2
     - An in-order lane with a 48-column band issues on 63 to 73% of cycles,
       because long-lived windows pin the band
     - high
     - Scanners finish a window per cycle whatever its lifetime. Late lanes
       hold only survivors, with 96-column bands and at least 85% issue
     - Cycle model: 86.5 to 92.8% useful issue on sparse late work, 70 to
       81% on dense late work (a miss). Full-length run at 5 per window:
       both frames withheld. Open
   * - R3
     - A frame average of 5 does not bound local load. A scene whose last
       third averages 9 overruns the strips
     - high
     - Early work no longer depends on the cascade. The specification states
       the sustained load as late evaluations per window over the strip
       horizon, and scales 0 and 1 get 64-row strips
     - Rates section arithmetic and cycle model: a lower third averaging 9
       is withheld (a miss of the requirement). Full-length lower-third
       frame at 5 per window withheld with ``LATE``. Open
   * - R4
     - Ten 256-bit lane inputs from 7 ports, bank maps with a 10-to-1 word
       select and a ten-lane table arbiter exceed the crossbar budget
     - medium
     - Scanners on fixed port groups, late lanes on any port, table ports
       split between two lane groups
     - Synthesis alone: crossbar 4,219 LUT4 at 107.8 MHz with two lane
       buses, tables 2,877 LUT4 at 104.8 MHz. Crossbar and scheduler
       together (5,787 LUT sites) are over the plan's 3,500. Open
   * - R5
     - A reset of one side of a crossing replays a stale toggle, Gray
       pointer or SPI word
     - medium
     - Both ends of every crossing are reset together and released in a
       stated order. Every frame handoff carries the frame number
     - Top-level testbench scenarios ``reset_capture``, ``reset_engine``,
       ``reset_output``, ``clock_stop`` and ``control_reset`` pass. The
       handoff parity is steered only by the number of headers sent
   * - R6
     - The engine and the output both judge the deadline, so a late frame's
       records can leave inside the next frame
     - medium
     - The output alone judges the deadline and answers every handoff as
       accepted or late, with the frame number
     - Top-level testbench scenario ``deadline`` passes
   * - R7
     - With a synchronous reset release on SCK, the first two command bits
       after a reset are lost
     - medium
     - The SPI bit counter and shift state are cleared asynchronously while
       CS_N is high or the control domain is in reset
     - Top-level testbench reset scenarios, with the first transfer after
       each reset at the minimum CS_N setup, pass
   * - R8
     - A feature with x = 20 and w = 2 reads outside the window
     - low
     - The loader refuses x + 3w > 24 or y + 3h > 24 and fails the load
     - Top-level testbench scenario ``feature`` passes
   * - R9
     - A one-clock FV pulse at line 735 restarts the output timeline and
       loses the frame's records
     - low
     - FV edges are filtered, the output timeline never restarts during the
       gap and embedded lines, and a lost frame is reported in the next
       header
     - Top-level testbench scenarios ``glitch`` and ``malformed`` pass
   * - R10
     - Small strips cannot give a 32-pixel tile every cycle
     - low
     - Each port's tile rate is listed, and a small strip gives its tile in
       two cycles
     - Every strip gives a tile a cycle (port-rate table in the strip
       section). Crossbar unit test passes with and without two-cycle
       ports
   * - R11
     - Records and raw detections need more block RAM than budgeted for
       metadata
     - low
     - Six RAMs for grouping and metadata
     - Whole-design synthesis: grouping and record handoff take 6 EBRs
   * - C1
     - A cascade averaging 4.97 whose late stages carry 2.8 evaluations per
       window needs 284 million late evaluations a second. Four lanes at 85%
       give 255 million, so every frame would be withheld although the
       cascade is within the requirement
     - high
     - Seven late lanes, sized for the worst split that averages five (about
       3.9 late evaluations per window, 395 million a second against 446
       million at 85% issue)
     - Cycle model carries the 4.97 split at 90.7% useful issue and the
       3.9 split at 92.8%. The seven lanes are built, but the design does
       not fit the device, and no full-length run used the late-heavy
       cascade. Open
   * - C2
     - Waiting a line time after FV rises before accepting a frame start
       loses the first line when FV rises only a few clocks before LV
     - high
     - A start is accepted at the first LV with FV high, provided FV was low
       for ``FV_FILTER`` clocks before it rose. Frame ends keep the
       stability rule
     - Top-level testbench scenario ``fv_lead`` passes
   * - C3
     - A model load during video takes longer than a frame, so one frame is
       scanned with a mix of two models and reported as valid
     - high
     - ``LOAD_REQUEST`` stops scanning at a frame boundary. Frames are
       withheld with ``NO_MODEL`` until the host commits the model
     - Top-level testbench scenario ``load`` passes
   * - C4
     - A row of twelve targets that pass every stage blocks each lane for
       about 2,000 cycles a window and overruns the strips at a tiny load
     - high
     - A lane issues successive stages of one window back to back when few
       windows are in flight, checks thresholds in order, discards after a
       rejection and replays from the first lost arbitration
     - Cycle model carries the target row (71.6% useful issue). The lane
       RTL issues back to back and its unit test passes, but the short
       target-row scene at 5 per window is withheld in the top-level
       testbench (``normal5``). Open
   * - C5
     - With eight consecutive stages per table RAM, 83% of late evaluations
       read one RAM, which caps the lanes at about 1.78 late evaluations per
       window
     - high
     - Stage *s* is stored in table RAM (*s* - 8) mod 31, so consecutive
       stages use different RAMs
     - Built. Late-table unit test passes. The cycle model loses 2.8 to
       7.1% of table reads to conflicts
   * - D1
     - Scanner A requests port 0 in 7 of 8 cycles, lane 0 waits on port 0
       and lanes 2 and 3 request port 2 every cycle. Group 0's round-robin
       start passes lane 0 in every free cycle, so lane 0 is never served
       while lanes 2 and 3 load (0 grants in 10,000 cycles in a crossbar
       simulation), and a group 1 lane on port 0 is not served either
     - low
     - Move a group's start past the served lane only when no requesting
       lane lies between the start and that lane, and time the start update
       again (it is the crossbar's slowest path). The wait ends when the other
       loads finish (about 170 cycles), far inside the smallest strip slack
       of 26,667 cycles, so no overrun or late frame follows
     - Fixed. Each group now serves its candidates in the order of their
       last service, so a lane is passed in at most 3 of its candidate cycles
       (2 in group 1), and the crossbar's arbitration section derives a wait
       bound in cycles for scanners that leave a port free once in every *F*
       cycles. A copy of the crossbar unit test with this rule, a wait count
       and this pattern passed, and lane 0 waited at most 7 cycles
       (``runs/crossbar-late-fixes.md``). The crossbar unit test, rewritten
       to the new rule by an engineer who did not write it, checks both
       bounds and this pattern and passes; the previous crossbar fails it
       (``runs/crossbar-late-fixes-test.md``)
   * - D2
     - The crossbar's bus budget quotes the cycle model's 28-row lane
       (0.56 tile a cycle). The RTL lane loads a 24-row band every window
       row with at most 32 windows a segment, which needs 1.43 tiles a cycle
       on the plan cascade, 72% of both buses
     - low
     - Restate the need from the RTL segment rule once the band storage is
       decided. These frames are already withheld (README known issues)
     - Restated for the group sweep of eight rows with 32-row bands and
       the RTL's tile a cycle (``runs/late-sweep-plain.md``): 0.35 tile a
       cycle on the plan cascade and at most 1.34 on ``band-40``, against
       the 2 of the buses. ``band-40`` still overruns, with 63,596 lane
       requests a frame waiting for a busy port
   * - D3
     - The cycle model keeps 4,096 cycles of the 33,333-cycle gap for
       grouping and the handoff, but the grouping finish after the END mark
       takes up to 6,919 cycles (256 detections in 256 groups). A late tail
       of 26,667 cycles, judged carried by the model, then misses the
       deadline by about 250 cycles
     - medium
     - Reserve the grouping's worst case and the handoff (about 7,100
       cycles) in the model and rerun its verdicts, or shorten the grouping
       finish
     - Fixed in the cycle model, which now keeps 7,066 cycles of the gap
       (tail limit 15.8 lines, ``runs/late-ring-model.md``). The grouping
       finish itself is now at most 3,921 cycles (``runs/grouping-tail.md``),
       and the model's reserve was left at 7,066. Open: no
       top-level test combines a late tail near the limit with 256
       detections in 256 groups
   * - D4
     - The late-side study's area estimates use the band readout synthesized
       alone (2,900 LUT4). Applied to the present lanes they give 46,396 LUT
       sites against 55,573 measured, so the study's options are 6 to 11
       points of the device larger than it states
     - low
     - Take the per-lane figures from a lane of each option synthesized in
       the whole-design flow. The study's conclusion, that none of the
       options fits, stands
     - Open
   * - E1
     - The row scan finds a segment's windows row by row, but the lane's
       ring needs them in ascending column order. In a segment of 128
       windows over nine rows sent in row order, tile column 4 replaces tile
       row 7 of column 0 at about cycle 98, and the windows of row *T* + 8 at
       offsets 0 to 7 arrive after it (cycles 114 to 128) and read it
     - high
     - Merge the rows by column in the scheduler, or hold the lane's ring at
       its first four tile columns until ``lane_last``, and count the
       transfer in the model's dispatcher. Counted, ``band-40`` ends 31.7
       lines after line 720 with the next scan overlapping the transfer and
       64.8 lines without, against 28.1
     - Built with the group sweep instead of the row scan: the scheduler
       merges a group's rows by column, and the lane drops a window left of
       the one before it and sets ``entry_error``. The scheduler's unit test
       checks the column order of every segment and the lane test the drop
       (``runs/late-scheduler-sweep-test.md``, ``runs/late-lane-rows-test.md``).
       The cycle model still hands a lane its segment at once
   * - E2
     - The model closes a segment 3 rows before its strip overruns, but the
       scheduler gets no strip write rows. On a 32-row strip, window row
       *T* + 8 needs the whole strip, and scale 2 row 31 ends only 2,041 cycles
       before row 32 starts. Without the close the model overruns first at
       scale 2 row 32 or 33 (line 71 or 72) in every frame of the five
       scenarios that must be carried (334 to 1,578 overruns)
     - high
     - Give the scheduler each strip's write row, which the deadline order
       also needs, and close the head segment 3 rows before an overrun
     - Built: the scheduler takes ``rows_written`` and closes a segment
       when its strip is within 3 rows of an overrun. The scheduler's unit
       test drives the strips to their limit and catches a planted guard of
       20 rows
   * - E3
     - ``keep_row`` has no term for survivors in the store, because the row
       scan forms a segment only when it dispatches it. With scanner A at
       row *y* + 9 and no lane loading scale 0, rows *y* + 64 to *y* + 72
       overwrite rows that the waiting survivors of row *y* will load, with
       no ``OVERRUN``. Run scan does this at 4 of the 333 overrun row starts
       of ``band-40``
     - high
     - Add the window row of each scale's oldest untaken survivor (the row
       scan's head) as a fourth term
     - Built: ``keep_row`` holds the head row, the row of the oldest
       waiting survivor. The scheduler's unit test checks it in every cycle
       and finds it safe, but a finished lane's row is released 12 cycles
       after ``band_loaded`` against the stated 10 (known miss
       ``late-scheduler``)
   * - E4
     - A store with a taken bit an entry frees entries only as its head
       passes them, so it fills at its span, while the model counts untaken
       entries. In run scan the span of scale 0 reached 1,933 on ``plan`` and
       2,774 on ``band-40`` against 1,024 entries. Bounded by the span,
       ``band-40`` ends at 52.7 lines with 2,025 overruns
     - medium
     - Bound the model's store by its span and choose the arrangement again,
       or give the entries next pointers as the group sweep does (three EBRs
       more)
     - Built: per-row linked lists with a free pool in six DP16KD, which fill
       by count. The scheduler's unit test finds dispatch stopping with
       survivors waiting and every lane idle when both inputs wait on full
       scales (known miss ``late-scheduler``)
   * - E5
     - A lane takes its next segment when its band is fully requested, with
       windows of the current segment still queued. After a segment of 128
       windows at offsets 0 to 15, 40 stay queued and the next segment stops
       after 88 windows. The scheduler sends one segment at a time, so no
       lane gets a segment until 40 windows finish, at least 5,952 cycles
       when they run all 248 late stages
     - medium
     - Make the queue 256 windows, which fit the same EBR without list
       pointers, or let a lane take a segment only when its queue has room
       for all of it
     - Built without prefetch: a segment goes only to an idle lane, whose
       128-window queue takes all of it. The scheduler's unit test checks
       that every segment goes to an idle lane
   * - E6
     - The lane changes are costed as storage only. Synthesized alone, the
       ring gate's counters take 1,215 (10 x 8) to 1,638 (12 x 9) LUT sites
       a lane. With the 32-row band and the taken bits the design comes to
       78,513 LUT sites (93.9%), and with the field upgrade's tenth of the
       lanes and grouping to 82,479, about 87,750 ``TRELLIS_COMB`` after
       packing, over the device. The parameter RAM's upper half stays free,
       and the EBRs come to 194 of 208
     - high
     - Set a LUT budget for the lane change and synthesize the ring gate
       before adopting it, for example with a front taken from the 16 slots
       and the queue head instead of the counters
     - Open. With the compact scheduler and the smaller lane the design
       packs to 74,755 of 83,640 TRELLIS_COMB (89%) and 202 of 208 EBRs
       (977b090, ``runs/pnr-4.md``), down from 83,013 (99%) with the first
       group-sweep scheduler. It does not route, and the field upgrade's
       tenth does not fit
   * - E7
     - The model starts a band at the head survivor's window row and takes
       the 8 rows below it, which needs 36 rows when that row is not a
       multiple of 4. In run scan 38.7% of the segments, with 44.1% of the
       windows, did not fit the 32-row band
     - low
     - Start the band at *T* = 4 ⌊*y* / 4⌋ with rows up to *T* + 8 and check
       the band rows in the queue search as the group sweep does. The
       verdicts stay, and ``band-40`` ends at 23.9 lines with 133 overruns.
       The gate then needs 10 by 8 counters, not 12 by 9
     - Built: the group sweep takes aligned groups of eight rows, so every
       window lies in its 32-row band; the lane checks the rows of every
       window (``entry_error``). The cycle model's queue search still starts
       bands at any row
   * - F1
     - The whole design packs to 74,264 of 83,640 ``TRELLIS_COMB`` (89%) and
       does not route in nextpnr. With late lanes tied off, router1 routes
       the design at 67% and 63% and does not finish at 72% or above in two
       and a half hours, also with the placement's timing weights off. The
       plan's own table comes to 70%. The late side (lanes, their buses,
       scheduler and tables) takes about 37,000 LUT sites, yet on the tuned
       cascade the seven lanes issue in 16% of their cycles, because they
       hold a segment mostly to load its band
     - high
     - Bring the whole design to about 56,000 ``TRELLIS_COMB`` (67%), which
       leaves the late side about 20,000 LUT sites. Fewer lanes of today's
       kind do not reach it: four lanes carry the tuned cascades only with a
       ring of 64 columns, which puts the design near 83%, and three lanes
       carry neither. In the model no arrangement found carries
       ``split-100`` within about 20,000 LUT sites, because it needs five
       evaluation streams and each needs its own band copy, whose read side
       alone is about 2,284 LUT sites. Four plain lanes on one bus, with the
       strip ports split by tile column, carry the tuned cascades in about
       21,200 (estimates). The budget therefore needs either ``split-100``
       withheld or area from the rest of the design as well. Built: four
       plain lanes on one lane bus (``LATE_LANES`` = 4), with the strip
       ports split by tile column parity, and ``split-100`` withheld
     - The whole design of 8c97282 packs to 60,467 ``TRELLIS_COMB``
       (72.3%) with 191 EBRs and routes on seed 1, with every clock but the
       engine clock met (54.26 MHz) and no hold violation
       (``runs/pnr-7.md``). In the cycle model the arrangement carries
       ``plan`` and ``targets`` (12.5 and 13.0 lines) and withholds
       ``split-100`` and every heavier scenario, a miss of the requirement.
       Open for the rates and the engine clock (README known issues 2 and
       20). ``runs/pnr-5.md``, ``runs/pnr-6.md``,
       ``runs/late-lanes-fewer.md``, ``runs/late-lean-study.md``
   * - F2
     - The engine's keep-row wiring of the paired strips has no check. With
       scale 2 given the lanes' keep row of scale 1, every CI scenario and
       ``tb-full`` still passed, so a scale 2 row could be overwritten under
       a loading lane without ``OVERRUN``
     - medium
     - Compare every tile that the crossbar returns with the model's scale
       image in the top-level testbench, and plant the wiring fault
     - Open (README known issue 26)
   * - F3
     - ``make ready-levels`` built grouping with its default of nine inputs
       rather than the engine's six
     - low
     - Build it with 2 + ``LATE_LANES`` inputs, read from the package
     - Fixed. The check fails when the package gives no lane count
   * - F4
     - The fault runner copied the tree into a build folder of another name
       inside it, and the copy grew until the disk was full
     - low
     - Skip any folder that holds the copy
     - Fixed in ``tools/plant_faults.py``. A copy into a folder of the tree
       leaves that folder out
   * - F5
     - The strip unit bench checks a paired strip's row count only for rows
       counted too early
     - low
     - Bound the count by the row's due cycle as well
     - Open (README known issue 27)
