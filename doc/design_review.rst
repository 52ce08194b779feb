Design review
=============

The plan was reviewed before design work by reading and calculation only,
against the requirements. Findings R1 to R11 came from the first review and
are fixed in the plan. Cases C1 to C5 came from a second reading of the plan
and are fixed in the specification. Each row names the test or run that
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
     - Out-of-context synthesis of one scanner (6,240 and 7,151 LUT4) and
       one late lane (8,311 LUT4 and 328 DPR16X4), and the whole-design
       synthesis, which needs 156% of the device's LUTs. Open: the design
       does not fit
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
     - Out-of-context synthesis: crossbar 9,674 LUT4 at 118.6 MHz, tables
       4,733 LUT4 at 96.5 MHz, both over the plan. Open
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
