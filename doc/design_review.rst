Design review
=============

The plan was reviewed before design work by reading and calculation only,
against the requirements. Findings R1 to R11 came from the first review and
are fixed in the plan. Cases C1 to C5 came from a second reading of the plan
and are fixed in the specification. Each row names the test or run that
covers it and whether that test has run on the design. A row whose test has
not run yet is open, and the README lists it among the known issues.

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
     - Out-of-context synthesis of one scanner and one late lane, and the
       full place and route utilization. Open
   * - R2
     - An in-order lane with a 48-column band issues on 63 to 73% of cycles,
       because long-lived windows pin the band
     - high
     - Scanners finish a window per cycle whatever its lifetime. Late lanes
       hold only survivors, with 96-column bands and at least 85% issue
     - Cycle model of the lanes before RTL, then full-length runs at 5 per
       window. Open
   * - R3
     - A frame average of 5 does not bound local load. A scene whose last
       third averages 9 overruns the strips
     - high
     - Early work no longer depends on the cascade. The specification states
       the sustained load as late evaluations per window over the strip
       horizon, and scales 0 and 1 get 64-row strips
     - Rates section arithmetic, cycle model with concentrated load,
       full-length runs with the lower-third scene. Open
   * - R4
     - Ten 256-bit lane inputs from 7 ports, bank maps with a 10-to-1 word
       select and a ten-lane table arbiter exceed the crossbar budget
     - medium
     - Scanners on fixed port groups, late lanes on any port, table ports
       split between two lane groups
     - Out-of-context synthesis of the crossbar and the table arbiter. Open
   * - R5
     - A reset of one side of a crossing replays a stale toggle, Gray
       pointer or SPI word
     - medium
     - Both ends of every crossing are reset together and released in a
       stated order. Every frame handoff carries the frame number
     - Top-level testbench: each domain reset alone in mid-traffic, both
       handoff parities, an access in the first cycle after each reset.
       Open
   * - R6
     - The engine and the output both judge the deadline, so a late frame's
       records can leave inside the next frame
     - medium
     - The output alone judges the deadline and answers every handoff as
       accepted or late, with the frame number
     - Top-level testbench: engine completion swept across line 741. Open
   * - R7
     - With a synchronous reset release on SCK, the first two command bits
       after a reset are lost
     - medium
     - The SPI bit counter and shift state are cleared asynchronously while
       CS_N is high or the control domain is in reset
     - Top-level testbench: first transfer after each reset at the minimum
       CS_N setup. Open
   * - R8
     - A feature with x = 20 and w = 2 reads outside the window
     - low
     - The loader refuses x + 3w > 24 or y + 3h > 24 and fails the load
     - Top-level testbench: out-of-window feature. Open
   * - R9
     - A one-clock FV pulse at line 735 restarts the output timeline and
       loses the frame's records
     - low
     - FV edges are filtered, the output timeline never restarts during the
       gap and embedded lines, and a lost frame is reported in the next
       header
     - Top-level testbench: FV glitch at line 735, short and long frames.
       Open
   * - R10
     - Small strips cannot give a 32-pixel tile every cycle
     - low
     - Each port's tile rate is listed, and a small strip gives its tile in
       two cycles
     - Strip port-rate table, crossbar and strip unit tests. Open
   * - R11
     - Records and raw detections need more block RAM than budgeted for
       metadata
     - low
     - Six RAMs for grouping and metadata
     - Synthesis resource report. Open
   * - C1
     - A cascade averaging 4.97 whose late stages carry 2.8 evaluations per
       window needs 284 million late evaluations a second. Four lanes at 85%
       give 255 million, so every frame would be withheld although the
       cascade is within the requirement
     - high
     - Seven late lanes, sized for the worst split that averages five (about
       3.9 late evaluations per window, 395 million a second against 446
       million at 85% issue)
     - Cycle model scenario with the 4.97 split, full-length run with the
       matching cascade. Open
   * - C2
     - Waiting a line time after FV rises before accepting a frame start
       loses the first line when FV rises only a few clocks before LV
     - high
     - A start is accepted at the first LV with FV high, provided FV was low
       for ``FV_FILTER`` clocks before it rose. Frame ends keep the
       stability rule
     - Top-level testbench: FV rising 6 clocks before the first LV. Open
   * - C3
     - A model load during video takes longer than a frame, so one frame is
       scanned with a mix of two models and reported as valid
     - high
     - ``LOAD_REQUEST`` stops scanning at a frame boundary. Frames are
       withheld with ``NO_MODEL`` until the host commits the model
     - Top-level testbench: model load during video. Open
   * - C4
     - A row of twelve targets that pass every stage blocks each lane for
       about 2,000 cycles a window and overruns the strips at a tiny load
     - high
     - A lane issues successive stages of one window back to back when few
       windows are in flight, checks thresholds in order, discards after a
       rejection and replays from the first lost arbitration
     - Cycle model scenario with the target row, late-lane unit test,
       full-length run with the target-row scene. Open
   * - C5
     - With eight consecutive stages per table RAM, 83% of late evaluations
       read one RAM, which caps the lanes at about 1.78 late evaluations per
       window
     - high
     - Stage *s* is stored in table RAM (*s* - 8) mod 31, so consecutive
       stages use different RAMs
     - Cycle model table-conflict figures, late-table unit test. Open
