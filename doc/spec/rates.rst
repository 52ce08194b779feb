Rates
-----

The engine runs at 75 MHz and takes one frame of 1,650 x 750 sensor clocks
at 74.25 MHz in 1,250,000 engine cycles. An input line is 1,666.7 engine
cycles, the 720 active lines take 1,200,000 and the 20-line gap after them
takes 33,333. Early stages 0 to 7 are evaluated by two scanners at a cost
that does not depend on the cascade. Stages 8 and later are evaluated by
four late lanes, whose load depends on how many windows survive stage 7
and for how long.

A frame of a smaller geometry is carried when its lines have at least 370
clocks of blanking, ``GAP`` is at least 12, it has at most 64 raw detections
and its cascade load is one that a full frame carries (below). With less it
may be withheld with ``LATE`` or ``OVERRUN``. On eight geometries from
48 x 48 to 1280 x 96 and 64 x 720, at the tuned 5-evaluation cascade and with
64 raw detections, the frames needed at most ``GAP`` 7 at 370 clocks of
blanking, and at most 109 clocks of blanking at ``GAP`` 12 (run record
*Small geometries at GAP 12 and 370 clocks of line blanking*,
``make tb-small-geometry`` and ``make tb-small-margins``).

The design had seven late lanes until the whole design failed to route at
89% of the device (review case F1). It now has four lanes on one lane bus,
and the strip ports are split by tile column parity so that a scanner holds
a port for one tile column at a time. In the cycle model (run record *A
leaner late side, in the cycle model*, run ``all-pairs-lanes-4``) that
arrangement carries the two tuned cascades at 5 evaluations a window, with
tails of 12.5 lines (``plan``) and 13.0 lines (``targets``) against 15.8
allowed. It withholds ``split-100`` (201.8 lines) and every heavier scenario
that must be carried, so the requirement to carry every frame that averages
5 is not met (README known issues). Where the sections below give figures
for seven lanes, they come from the studies that led to this choice. The model figures come from the engine cycle model in
``cyclemodel/`` as committed in 48eaa7c, run with the commands named beside
each table.

Windows
~~~~~~~

A frame has 1,689,731 windows over the nine scales (see the window scan in
the detection arithmetic), which is 101,383,860 windows a second at 60
frames per second. The requirements give "near 104 million", about twice
the 55.3 million pixels a second of scale 0. The difference is the 23-pixel
border that a 24 x 24 window cannot reach at each scale. Capacity is sized
for the requirements' 520 million evaluations a second (5 per window at 104
million), which covers the exact figure with 2.6% to spare. The late-load
figures below use the exact window count, so they describe the frames that
the engine really sees.

Scanners
~~~~~~~~

A scanner streams a window row of scale *k* one column per cycle. The
stream is *W*\ :sub:`k` columns long, because the first 23 columns only
fill the stage evaluators, and rows are separated by 8 cycles of restart.
Each group of 8 columns needs 7 tiles (6 when the window row is a multiple
of 4), so a scanner uses 7/8 of a one-tile port. The strips of scale 4 and
of scales 5 to 8 give a tile every second cycle, and there the scanner
slows to 8 columns in 14 cycles.

.. list-table::
   :header-rows: 1

   * - Scanner
     - Scales
     - Window rows a frame
     - Cycles a frame
     - Duty
     - Model duty
   * - A
     - 0
     - 697
     - 897,736
     - 71.8%
     - 71.9% to 73.1%
   * - B
     - 1 to 8, earliest deadline first
     - 1,433
     - 924,248
     - 73.9%
     - 73.8%

Scanner B's deadline for a window row is the cycle at which its producer
starts the row that would overrun the strip. The model duty rises above the
arithmetic when a full survivor queue stalls a scanner, which reached 84%
in the lower-third frame below.

Strip ports
~~~~~~~~~~~

The model assumes the following crossbar. Scanners have priority on their
ports. The late lanes share two return buses, lanes 0 to 3 and lanes 4 to 6,
and each bus takes one lane tile a cycle. The lanes win their ports by the
crossbar's arbitration (see the strip read crossbar): a lane may take a port
that its group owns or that the other group does not want, each group serves
its lanes round-robin, and a port that both groups want passes to the other
group once its owner has been served there. A lane takes one tile every two
cycles through its 128-bit input. The crossbar owner can change these
assumptions, and the model must then be run again. With ``--no-bus-limit``
the model drops the buses, and the lanes share each port in rotation, so
that lanes on different ports load in the same cycle.

.. list-table::
   :header-rows: 1

   * - Port
     - Strip
     - Tile rate
     - Model use in the plan cascade (scanner part)
   * - 0
     - Scale 0, columns 0 to 639
     - 1 a cycle
     - 46% (31%)
   * - 1
     - Scale 0, columns 640 to 1279
     - 1 a cycle
     - 47% (31%)
   * - 2
     - Scale 1
     - 1 a cycle
     - 45% (31%)
   * - 3
     - Scale 2
     - 1 a cycle
     - 22% (15%)
   * - 4
     - Scale 3
     - 1 a cycle
     - 10% (7%)
   * - 5
     - Scale 4
     - 1 every 2 cycles
     - 10% (7%)
   * - 6
     - Scales 5 to 8
     - 1 every 2 cycles
     - 7% (5%)

These runs split scale 0 by halves. The crossbar now splits the ports of
scales 0 to 4 by tile column parity (section "Strip ports"), which the model
runs with ``--interleave-scale0 --interleave-pairs``, and the runs of this
section were not repeated with it.

The buses change no scenario verdict. The table gives the scenario lines
of ``kbcycle --full --loop 10 --table-read 6`` (the loop of the RTL lane),
three frames each, with the buses and with ``--no-bus-limit``, run on
2026-12-21. The issue is the useful late-lane issue, the tail is the worst
frame's, in lines after line 720, and the overruns are summed over the three
frames. The five scenarios that fail miss only the 85% issue target of
``--full``, with the buses and without them.

.. list-table::
   :header-rows: 1

   * - Scenario
     - Buses: issue
     - Tail
     - Overruns
     - Result
     - No limit: issue
     - Tail
     - Overruns
     - Result
   * - Plan cascade
     - 66.8%
     - 7.9
     - 0
     - FAIL, issue below 85%
     - 66.7%
     - 8.0
     - 0
     - FAIL, issue below 85%
   * - Worst split, 100 late stages
     - 88.5%
     - 8.6
     - 0
     - PASS, carried
     - 88.5%
     - 8.4
     - 0
     - PASS, carried
   * - Worst split, every stage
     - 91.4%
     - 12.1
     - 0
     - PASS, carried
     - 91.5%
     - 11.6
     - 0
     - PASS, carried
   * - Twelve scale 0 targets
     - 68.1%
     - 7.8
     - 0
     - FAIL, issue below 85%
     - 67.8%
     - 7.9
     - 0
     - FAIL, issue below 85%
   * - 40% of lines averaging 8
     - 76.9%
     - 8.2
     - 0
     - FAIL, issue below 85%
     - 76.9%
     - 8.0
     - 0
     - FAIL, issue below 85%
   * - Lower third averaging 9 (withheld expected)
     - 77.9%
     - 63.9
     - 30
     - PASS, withheld
     - 77.8%
     - 58.4
     - 0
     - PASS, withheld
   * - 40% of lines at the worst split
     - 84.4%
     - 8.8
     - 0
     - FAIL, issue below 85%
     - 84.4%
     - 8.6
     - 0
     - FAIL, issue below 85%
   * - Lower third at the worst split
     - 82.2%
     - 9.6
     - 0
     - FAIL, issue below 85%
     - 82.1%
     - 9.4
     - 0
     - FAIL, issue below 85%
   * - All late work in the lower third (withheld expected)
     - 95.0%
     - 403.3
     - 1,576
     - PASS, withheld
     - 94.9%
     - 402.1
     - 1,573
     - PASS, withheld

The buses cost little where the late work is spread. They lower the dense
sustained load of the same runs' load sweep: with the lower third at a
uniform average of 8 (2.76 late evaluations a window over 64 lines) the late
work finishes 20.0 lines after line 720 with the buses, so the frame is not
carried, against 9.5 lines without them. The sparse limit is the same in both
runs, carried at 3.9 late evaluations a window in the lower third and not at
4.2.

Late lanes
~~~~~~~~~~

Survivors of stage 7 enter their scale's survivor queue (512 entries in the
model). The segment scheduler takes the head survivor of the scale with the
earliest strip deadline and groups it with the queued survivors whose
windows fit one band: 96 columns starting at the head survivor's column
rounded down to a multiple of 8, and 28 rows starting at its window row, so
survivors of up to five consecutive window rows share one band. A segment
holds at most 64 windows. It is closed and handed to a free lane when the
window rows it covers are complete, when the scanner is in the last of
those rows and has passed the band's columns, when the queue is full, or
when the strip is within 3 rows of an overrun. The last two rules are
needed because a segment holds the first row of its band. Without the queue
rule the scanner and scheduler deadlock, each waiting on the other. Before
the band ring runs (see "Band ring"), the model read the previous window
row's last column as the scanner's progress until the last row started, so
most segments closed before their last window row was scanned. The
queue-search figures in the sections before "Band ring" come from that
model.

The lane loads its band column tile by column tile, 7 or 8 tile rows deep,
and a window can issue as soon as the tile columns under it have arrived.
The lane then issues one weak classifier a cycle. A stage reads its table
RAM 4 cycles after issue and has its threshold decided 8 cycles after issue.
A window with no stage in the loop issues first. When fewer than 8 windows
are ready, a window may also issue its next stage before the previous
threshold is known. Thresholds are checked in stage order, and stages issued
after a rejection are discarded. A stage that loses its table read replays
from that stage, and later stages of the same window already in the loop
are discarded. On each port one lane is on turn and wins every contest, and
the turn moves every cycle. A replay is issued so that its read lands on its
lane's turn, so it cannot lose again, and a lane replays its windows in the
order in which they lost.

Seven lanes give 525 million issue slots a second. At 85% useful issue they
give 446 million evaluations a second, or 4.40 late evaluations per window.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Lanes
     - 7 (lanes 0 to 3 on port A of every table RAM, 4 to 6 on port B)
   * - Band
     - 96 columns x 28 rows, one band a lane
   * - Windows in a segment
     - 64 at most
   * - Band load
     - 7 or 8 tile rows x up to 12 tile columns, one tile every 2 cycles
   * - Loop latency
     - 8 cycles from issue to threshold decision, table read at 4
   * - Table RAM of stage *s*
     - (*s* - 8) mod 31

Band height
~~~~~~~~~~~

The plan's band is 24 rows high, so every window row loads its own band.
With survivors at 16.8% of windows, a 24-row band carries about 12 windows
for 85 tiles, and band loads alone take the ports and lane inputs past what
they give. The model then overruns the strips in every cascade tried,
including the sparse worst split. A 28-row band is loaded once for up to
five window rows. In a band cache of 6 row banks it needs 5 words a bank
instead of 4, which is 2,880 bytes a lane instead of 2,304.

.. list-table::
   :header-rows: 1

   * - Cascade
     - 24-row band: first overrun
     - 24-row band: tail
     - 28-row band: overruns
     - 28-row band: tail
   * - Plan (20% rejected a stage)
     - Scale 1, line 155
     - 453 lines
     - 0
     - 8.0 lines
   * - Worst split (3.9 late a window)
     - Scale 2, line 288
     - 167 lines
     - 0
     - 10.0 lines

A 30-row band costs the same storage and raises the useful issue by 2 to 4
points, but a segment then waits for seven window rows and holds its strip
rows longer. On dense late work concentrated in the lower third it carries
less (the reference model's 8-stage-average cascade on the lower-third scene
finishes 21 lines after line 720 against 10.5 with 28 rows), so 28 rows are
kept.

The 24-row figures come from ``kbcycle --band-rows 24 --segment-windows 16``
and the 28-row figures from ``kbcycle --full``, both run on 2026-12-21.

Strip depths
~~~~~~~~~~~~

The strips keep the depths of ``strip_rows`` in ``kb_pkg``: 64 rows for
scales 0 and 1 and 32 for the others. In every carried scenario the peaks
stay at or below 38 rows on scales 0 and 1. The small scales reach 32 rows
only where the scheduler closes a segment early because the strip is within
3 rows of an overrun, and no carried frame overruns. Deeper strips are not
needed for the loads in this section.

Sustained load
~~~~~~~~~~~~~~

The requirements bound the frame average at 5 evaluations per window, but
only the late part of that load reaches the lanes, and it must be carried
within the strips' horizon (64 rows of scales 0 and 1). The load that the
engine sustains is therefore stated as late evaluations per window averaged
over any 64 lines. Its limit depends on how the late work is spread over
windows. The limits below come from the load sweep of ``kbcycle --full``
(lower third loaded, the rest at the plan cascade or averaging 3), run on
2026-12-21. Sparse survivors that live long keep a lane's loop full, while
dense survivors that are rejected within a few stages leave the loop short
of windows and spend more cycles on band loads.

.. list-table::
   :header-rows: 1

   * - Late work
     - Carried up to (late evaluations a window over 64 lines)
     - Not carried at
   * - Sparse, survivors pass every stage (worst split)
     - 4.32
     - 4.63
   * - Dense, the same share of windows rejected at every stage
     - 2.76
     - 3.52

A frame averaging 5 evaluations per window has at most 3.89 late
evaluations per window (every window runs stage 0, 4/255 of them run all
256 stages), so it is always carried when its late work is spread over the
frame. When the late work is concentrated, the frame average no longer
bounds it. A frame whose lower third averages 9 with a uniform rejection
rate (3.69 late a window there) still averages 5, yet its late work
finishes 55 lines after line 720 and the frame is withheld. Such a frame
misses the requirements' promise for a frame average of 5, and it is kept
as a known issue.

Model results
~~~~~~~~~~~~~

Every row is three frames of ``kbcycle --full`` (``make cyclemodel-full``),
run on 2026-12-21 with the settings above. The issue figure counts
committed evaluations over lane cycles in which the lane had at least one
window with its band loaded. The tail is measured from the end of input
line 720 to the last lane's finish. It is judged against the 33,333-cycle
gap less the 7,066 cycles that grouping and the record handoff can need
after the last lane finishes, which is 26,267 cycles or 15.8 lines. The
reserve follows the grouping cycles of the frame control chapter for 256
detections in 256 groups: 140 cycles for the pass of the last detection,
6,919 for the finish after ``group_finish``, and 7 for the commit and its
crossing to the output clock. Grouping now finishes in 3,921 cycles at
most (``runs/grouping-tail.md``), so this reserve is about 3,000 cycles
larger than needed and the verdicts err on the withheld side. They were not
run again with the smaller reserve. The table below and the other results before
"Band ring" were judged against 29,237 cycles (4,096 kept, 17.5 lines), and
the queue-search runs among them used the earlier segment close. Run again
with this reserve and the corrected close (``kbcycle --full``), the lower
third at the worst split is carried at 86.1% useful issue, every other
verdict stays, and the longest carried tail is the worst split's 11.2
lines.

.. list-table::
   :header-rows: 1

   * - Scenario
     - Evaluations a window
     - Late a window (peak over 64 lines)
     - Useful issue
     - Table reads lost
     - Strip peaks, rows (scales 0 to 8)
     - Tail, lines
     - Result
   * - Plan cascade, 20% rejected a stage
     - 5.00
     - 0.84 (0.86)
     - 70.3%
     - 7.1%
     - 30/31/29/29/30/30/30/31/28
     - 8.0
     - Carried, issue below 85%
   * - Worst split, 2.8% run 100 late stages on average
     - 4.97
     - 2.80 (2.98)
     - 90.7%
     - 2.8%
     - 30/30/29/29/30/30/31/31/31
     - 8.4
     - Carried
   * - Worst split, 4/255 run every stage
     - 5.01
     - 3.90 (4.14)
     - 92.8%
     - 3.6%
     - 31/37/30/32/32/30/32/30/31
     - 10.0
     - Carried
   * - Twelve scale 0 targets, 105 pixels apart, 5 x 5 windows each
     - 5.04
     - 0.88 (1.32)
     - 71.6%
     - 7.0%
     - 32/31/29/29/30/30/29/30/30
     - 7.7
     - Carried, issue below 85%
   * - 40% of lines averaging 8, the rest 3
     - 5.00
     - 1.15 (2.59)
     - 80.2%
     - 5.4%
     - 33/31/29/29/30/30/31/31/29
     - 8.1
     - Carried, issue below 85%
   * - Lower third averaging 9, the rest 3
     - 5.00
     - 1.26 (3.69)
     - 81.0%
     - 5.4%
     - 61/60/32/32/32/32/32/32/32
     - 54.7
     - Withheld
   * - 40% of lines at the worst split, the rest plan cascade
     - 5.01
     - 2.13 (4.14)
     - 86.5%
     - 4.5%
     - 31/38/29/29/30/30/30/30/31
     - 8.5
     - Carried
   * - Lower third at the worst split, the rest plan cascade
     - 5.00
     - 1.83 (4.03)
     - 84.5%
     - 4.9%
     - 31/34/32/32/32/30/32/30/32
     - 9.3
     - Carried, issue below 85%
   * - All late work in the lower third (12 late a window there)
     - 4.99
     - 3.88 (12.27)
     - 95.3%
     - 4.1%
     - 165/138/85/70/60/52/45/43/40
     - 400
     - Withheld, overrun

The strip peaks of 32 rows on the small scales are the scheduler closing
segments early, which the strip rule above makes safe. No carried frame
overran.

The useful issue stays below 85% where survivors are dense and short-lived.
A lane loads one band at a time, so the last windows of a segment run with
few windows in the loop, and speculative stages behind a rejection are
discarded. These frames carry less late work than the lanes can give (the
plan cascade uses 16% of the lanes' slots), so the shortfall does not cost
a frame, but it limits the dense case of the sustained load. The lower
third at the worst split misses 85% by half a point and is still carried.

Sensitivity
~~~~~~~~~~~

A lane alone, fed segments of adjacent windows from a full queue, reaches
the following useful issue (``kbcycle --lane-table``, 2026-12-21). With
fewer than about eight windows a segment, late work that is rejected within
a few stages cannot keep the loop full.

.. list-table::
   :header-rows: 1

   * - Windows a segment
     - Geometric, 5 late stages on average
     - Geometric, 100 on average
     - Every stage
   * - 1
     - 44.0%
     - 92.0%
     - 97.3%
   * - 4
     - 55.4%
     - 96.6%
     - 99.3%
   * - 16
     - 79.5%
     - 99.1%
     - 99.8%

The cost of a lost table read grows with the distance from issue to the
table read, because every stage of the window issued in between is
dropped. With a 12-cycle loop and the read 8 cycles after issue, the worst
split (4/255 of windows run every stage) issues 89.9% useful and finishes
20.6 lines after line 720, which misses the tail budget of 17.5 lines. Each
of the following carries it again.

.. list-table::
   :header-rows: 1

   * - Loop, table read, lanes
     - Useful issue
     - Tail, lines
   * - 8, 4, 7 (the settings above)
     - 92.8%
     - 10.0
   * - 10, 6, 7
     - 91.5%
     - 11.6
   * - 12, 4, 7
     - 92.2%
     - 9.2
   * - 12, 8, 8
     - 88.9%
     - 9.3
   * - 12, 8, 7
     - 89.9%
     - 20.6

These come from ``kbcycle --scenario split-248 --loop L --table-read R
--lanes N``, one frame each, run on 2026-12-21.

Reference model profiles
~~~~~~~~~~~~~~~~~~~~~~~~

``make cyclemodel-profiles`` runs the reference model (``kbmodel
--load-profile``) with each committed cascade on each full-size scene and
feeds its survivors and late evaluations per window row to the cycle model.
Within a row, the model places survivors at random and gives each a
geometric number of late stages with the row's mean. A frame that averages
at most 5.05 evaluations a window must be carried.

.. list-table::
   :header-rows: 1

   * - Cascade
     - Scene
     - Evaluations a window
     - Late a window (peak over 64 lines)
     - Useful issue
     - Tail, lines
     - Result
   * - avg3
     - uniform
     - 3.000
     - 0.081 (0.094)
     - 33.4%
     - 7.6
     - Carried
   * - avg3
     - lowthird
     - 1.616
     - 0.026 (0.098)
     - 35.6%
     - 7.4
     - Carried
   * - avg3
     - row12
     - 3.153
     - 0.091 (0.126)
     - 33.8%
     - 7.5
     - Carried
   * - avg5
     - uniform
     - 5.001
     - 0.622 (0.691)
     - 62.4%
     - 7.9
     - Carried
   * - avg5
     - lowthird
     - 2.190
     - 0.172 (0.601)
     - 59.0%
     - 8.0
     - Carried
   * - avg5
     - row12
     - 5.253
     - 0.690 (0.786)
     - 64.9%
     - 8.4
     - Carried
   * - avg8
     - uniform
     - 8.001
     - 2.555 (2.761)
     - 86.0%
     - 19.9
     - Withheld
   * - avg8
     - lowthird
     - 3.311
     - 0.831 (2.696)
     - 86.0%
     - 10.5
     - Carried
   * - avg8
     - row12
     - 8.351
     - 2.686 (2.938)
     - 85.8%
     - 37.8
     - Withheld
   * - full
     - uniform
     - 5.010
     - 0.824 (0.992)
     - 69.5%
     - 7.8
     - Carried
   * - full
     - lowthird
     - 2.450
     - 0.350 (1.455)
     - 72.3%
     - 8.3
     - Carried
   * - full
     - row12
     - 5.161
     - 0.847 (0.999)
     - 70.1%
     - 8.4
     - Carried
   * - late
     - uniform
     - 4.977
     - 2.813 (3.303)
     - 91.0%
     - 10.1
     - Carried
   * - late
     - lowthird
     - 2.864
     - 0.803 (2.910)
     - 90.9%
     - 11.9
     - Carried
   * - late
     - row12
     - 5.407
     - 3.229 (4.055)
     - 91.4%
     - 10.0
     - Carried

The run was made on 2026-12-21 with the reference model's own frames and
cascades. Every frame at 5 evaluations a window or less was carried. The
8-stage-average cascade is withheld on the two scenes where it averages
above 8, which the requirements allow.

That run predates the grouping reserve of 7,066 cycles and the segment close
of "Band ring". Made again on 2026-12-22 with the model's defaults, ``make
cyclemodel-profiles`` gives 14 passed and 1 failed: ``avg8`` on the
lower-third scene, which averages 5 or less and must be carried, ends 21.2
lines after line 720. The table above was not remade.

Late side, next architecture
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The late side as built does not fit the device, so the cycle model carries
two options for the next lane architecture. Both are off by default, and
every figure above is the same with them off.

With ``--binned-segments`` the scheduler forms segments from fixed column
bins and row groups instead of searching the survivor queue. A window at
column *x* of scale *k* belongs to bin ⌊*x* / 72⌋, whose band starts at
column 72 x bin and is 96 columns wide. Window rows 4 *g* to 4 *g* + 3 form
row group *g* and share a 28-row band that starts at row 4 *g*. A segment
holds the survivors of one scale, bin and row group. It closes when the
scanner has finished window row 4 *g* + 3 of its scale or when it holds 64
windows. It is also closed when its scale's survivor storage (512 entries) is
full or its strip is within 3 rows of an overrun. These two rules close the
open segment with the lowest row group and bin, and only while a lane is
free and no segment of that scale is waiting for one. The scheduler hands
the closed segment with the earliest strip deadline to a free lane, which
loads the band from column 72 x bin to the last tile column that its windows
need.

With ``--issue-width 2`` a lane issues two evaluations a cycle from its one
band, as a band readout at twice the engine clock would. The band still
loads through one input, one tile every two cycles. Every issued evaluation
makes its own table request. Stream 0 of every lane is served by port A of
the table RAMs and stream 1 by port B, so each port group holds one stream
of each lane and both groups have the same turn. The lane model is
simplified in these ways:

* The two streams take two different windows in a cycle, so a segment with
  one window left issues one evaluation a cycle.
* A window may issue a stage before its previous threshold is known while
  fewer than 20 windows are ready (twice the loop of 10 cycles).
* A replay may go on either stream, because both streams of a lane hold the
  turn in the same cycles.
* The useful issue counts slots, two a lane a cycle, so that the 85% target
  keeps its meaning.

``--port-a-lanes`` and ``--bus-0-lanes`` set how many lanes are on table
port A and on lane return bus 0. Their default of 4 puts all of four lanes
on one port and one bus, so the four-lane runs below split them two and two.
``--queue-depth`` sets the survivor storage of a scale.

Scenarios
^^^^^^^^^

Every run is ``kbcycle --full --loop 10 --table-read 6`` with the options
below, three frames of each scenario with the verdict rules of ``--full``
(``make cyclemodel-study`` on 2026-12-21). The result column is the
scenario's verdict line. The issue is the useful issue, the tail is the
worst frame's in lines after line 720 (17.5 lines are allowed), and the
overruns are summed over the three frames.

.. list-table::
   :header-rows: 1

   * - Run
     - Segments and lanes
     - Options
   * - (a)
     - Queue search, 7 lanes (the present rule)
     - none
   * - (b)
     - Bins, 7 lanes
     - ``--binned-segments``
   * - (c)
     - Bins, 4 lanes of issue width 2
     - ``--binned-segments --lanes 4 --issue-width 2 --bus-0-lanes 2``
   * - (d)
     - Bins, 4 lanes of issue width 1
     - ``--binned-segments --lanes 4 --port-a-lanes 2 --bus-0-lanes 2``

.. list-table::
   :header-rows: 1

   * - Scenario
     - Run
     - Result
     - Useful issue
     - Tail, lines
     - Overruns
   * - ``plan`` (carried expected)
     - (a)
     - FAIL [issue below target]
     - 66.8%
     - 7.9
     - 0
   * -
     - (b)
     - FAIL [issue below target]
     - 68.4%
     - 8.3
     - 0
   * -
     - (c)
     - FAIL [issue below target]
     - 50.9%
     - 9.3
     - 0
   * -
     - (d)
     - FAIL [issue below target]
     - 77.1%
     - 9.6
     - 0
   * - ``split-100`` (carried expected)
     - (a)
     - PASS
     - 88.5%
     - 8.6
     - 0
   * -
     - (b)
     - PASS
     - 88.3%
     - 8.6
     - 0
   * -
     - (c)
     - FAIL [issue below target]
     - 75.2%
     - 8.5
     - 0
   * -
     - (d)
     - FAIL [strip overrun] [tail over budget]
     - 93.4%
     - 252.2
     - 4,762
   * - ``split-248`` (carried expected)
     - (a)
     - PASS
     - 91.4%
     - 12.1
     - 0
   * -
     - (b)
     - FAIL [strip overrun] [tail over budget]
     - 91.1%
     - 43.2
     - 1
   * -
     - (c)
     - FAIL [strip overrun] [tail over budget] [issue below target]
     - 80.7%
     - 115.4
     - 3,016
   * -
     - (d)
     - FAIL [strip overrun] [tail over budget]
     - 95.3%
     - 513.5
     - 5,433
   * - ``targets`` (carried expected)
     - (a)
     - FAIL [issue below target]
     - 68.1%
     - 7.8
     - 0
   * -
     - (b)
     - FAIL [issue below target]
     - 69.4%
     - 8.3
     - 0
   * -
     - (c)
     - FAIL [issue below target]
     - 52.0%
     - 9.0
     - 0
   * -
     - (d)
     - FAIL [issue below target]
     - 78.0%
     - 9.5
     - 0
   * - ``band-40`` (carried expected)
     - (a)
     - FAIL [issue below target]
     - 76.9%
     - 8.2
     - 0
   * -
     - (b)
     - FAIL [strip overrun] [tail over budget] [issue below target]
     - 71.2%
     - 74.5
     - 1,963
   * -
     - (c)
     - FAIL [strip overrun] [tail over budget] [issue below target]
     - 52.7%
     - 140.0
     - 2,687
   * -
     - (d)
     - FAIL [strip overrun] [tail over budget] [issue below target]
     - 76.1%
     - 221.8
     - 3,085
   * - ``lower-third`` (withheld expected)
     - (a)
     - PASS
     - 77.9%
     - 63.9
     - 30
   * -
     - (b)
     - PASS
     - 75.6%
     - 110.8
     - 654
   * -
     - (c)
     - PASS
     - 59.3%
     - 161.6
     - 1,050
   * -
     - (d)
     - PASS
     - 80.2%
     - 260.3
     - 1,409
   * - ``band-40-split`` (carried expected)
     - (a)
     - FAIL [issue below target]
     - 84.4%
     - 8.8
     - 0
   * -
     - (b)
     - FAIL [issue below target]
     - 84.8%
     - 9.7
     - 0
   * -
     - (c)
     - FAIL [strip overrun] [tail over budget] [issue below target]
     - 70.2%
     - 59.1
     - 530
   * -
     - (d)
     - FAIL [strip overrun] [tail over budget]
     - 89.5%
     - 234.5
     - 3,112
   * - ``lower-third-split`` (carried expected)
     - (a)
     - FAIL [issue below target]
     - 82.2%
     - 9.6
     - 0
   * -
     - (b)
     - FAIL [tail over budget] [issue below target]
     - 82.7%
     - 18.8
     - 0
   * -
     - (c)
     - FAIL [tail over budget] [issue below target]
     - 68.4%
     - 33.3
     - 0
   * -
     - (d)
     - FAIL [strip overrun] [tail over budget]
     - 88.9%
     - 175.8
     - 1,287
   * - ``lower-third-overload`` (withheld expected)
     - (a)
     - PASS
     - 95.0%
     - 403.3
     - 1,576
   * -
     - (b)
     - PASS
     - 95.1%
     - 398.2
     - 1,533
   * -
     - (c)
     - PASS
     - 91.8%
     - 360.3
     - 1,505
   * -
     - (d)
     - FAIL [frame did not finish within two frame times]
     - 97.7%
     - 780.2
     - 1,678

The load sweep of the same runs gives the largest late load in the lower
third that is carried, in late evaluations a window over 64 lines.

.. list-table::
   :header-rows: 1

   * - Run
     - Sparse (worst split): carried up to
     - Not carried at
     - Dense (uniform): carried up to
     - Not carried at
   * - (a)
     - 4.005
     - 4.314
     - 2.048
     - 2.764
   * - (b)
     - 3.595
     - 4.002
     - 0.844
     - 1.411
   * - (c)
     - 3.107
     - 3.595
     - 0.843
     - 1.406
   * - (d)
     - none (3.097 is not carried)
     - 3.097
     - 0.845
     - 1.408

With seven lanes the binned rule loses ``split-248``, ``band-40`` and
``lower-third-split``, which the queue search carries. It makes more and
smaller segments, because a row group holds four window rows where a
searched band holds up to five, and because its band starts at the bin edge
instead of at the first survivor. The lanes then spend more of their time
loading bands. Lanes held is the share of lane cycles with a segment, and
loading only is the share of those in which no window had its columns yet.

.. list-table::
   :header-rows: 1

   * - Scenario
     - Run
     - Segments a frame
     - Windows a segment
     - Tiles a segment
     - Lanes held
     - Loading only
   * - ``split-248``
     - (a)
     - 5,666
     - 4.68
     - 68.4
     - 90.8%
     - 9.3%
   * - ``split-248``
     - (b)
     - 6,021
     - 4.41
     - 71.0
     - 95.9%
     - 13.9%
   * - ``band-40``
     - (a)
     - 9,623
     - 28.45
     - 80.2
     - 53.8%
     - 46.4%
   * - ``band-40``
     - (b)
     - 11,139
     - 24.58
     - 77.5
     - 83.6%
     - 62.7%

The survivor storage is not what loses these scenarios. One frame of each
with the binned rule and seven lanes (``kbcycle --frames 1 --loop 10
--table-read 6 --binned-segments --queue-depth N --scenario split-248
--scenario band-40 --scenario lower-third-split``) gives these tails in
lines, with the overruns in parentheses.

.. list-table::
   :header-rows: 1

   * - Survivor storage a scale
     - ``split-248``
     - ``band-40``
     - ``lower-third-split``
   * - 512
     - 43.2 (1)
     - 68.6 (622)
     - 18.8 (0)
   * - 1,024
     - 38.2 (0)
     - 28.1 (12)
     - 19.0 (0)
   * - 4,096
     - 38.2 (0)
     - 8.4 (1)
     - 19.0 (0)

Scheduler storage
^^^^^^^^^^^^^^^^^

The scheduler for the binned rule holds open segments, closed segments
waiting for a lane, and the survivors of both. A bin has at most one open
segment, because no scale ever had two row groups open at once, and in every
scenario that finished the open segments of a scale peaked at its number of
bins. The open segments therefore need one descriptor a bin, 59 in all. No
segment went past its limit of 64 windows. The waiting segments and the
entries of a bin are bounded by the survivor storage of the scale. The peaks
of run (b) are below, for the four scenarios it carries and for all nine.

.. list-table::
   :header-rows: 1

   * - Scale
     - Bins (open segments)
     - Waiting segments, carried (all)
     - Entries of one bin, carried (all)
     - Survivors held, carried (all)
   * - 0
     - 18
     - 77 (120)
     - 89 (107)
     - 512 (512)
   * - 1
     - 13
     - 79 (121)
     - 88 (116)
     - 512 (512)
   * - 2
     - 9
     - 10 (27)
     - 76 (117)
     - 475 (512)
   * - 3
     - 6
     - 13 (19)
     - 88 (133)
     - 454 (512)
   * - 4
     - 5
     - 11 (16)
     - 76 (190)
     - 262 (512)
   * - 5
     - 3
     - 7 (10)
     - 88 (177)
     - 200 (421)
   * - 6
     - 2
     - 4 (10)
     - 67 (265)
     - 123 (490)
   * - 7
     - 2
     - 5 (8)
     - 89 (246)
     - 104 (306)
   * - 8
     - 1
     - 2 (5)
     - 67 (168)
     - 67 (168)

The survivor storage of scales 0 and 1 is full in every run, as it is with
the queue search, so the scanners stall on it. The model gives every scale
512 entries, where the present scheduler has 64 for each of scales 1 to 8,
so the larger peaks on those scales need more storage than it has. Runs (c)
and (d) open the same 59 segments and reach up to 25 and 21 waiting segments
a scale in the scenarios they carry.

Area estimate
^^^^^^^^^^^^^

The lane figures below are estimates. They take a 28-row, 96-column band in
336 ``TRELLIS_DPR16X4`` at 6 LUT sites each (2,016 a lane), a band readout of
2,900 ``LUT4`` at one evaluation a cycle and the same ``LUT4`` count at two,
and 2,000 LUT sites of lane control for each issue stream. The rest of the
design is about 57,000 LUT sites. The estimates leave out the scheduler's
new storage, the change of the table arbiter to two requests a lane and the
packing loss. The readout at twice the engine clock (150 MHz) has not been
synthesized or timed.

.. list-table::
   :header-rows: 1

   * - Run
     - Lanes, issue streams
     - Bands
     - Readouts
     - Lane control
     - Late lanes
     - With the rest
     - Of 83,640
   * - (a), measured
     - 7, 7
     - 288 ``TRELLIS_DPR16X4`` a lane, 24 rows
     - not split
     - not split
     - about 55,000
     - about 112,700 packed
     - 135%
   * - (b), estimate
     - 7, 7
     - 14,112
     - 20,300
     - 14,000
     - 48,412
     - 105,412
     - 126%
   * - (c), estimate
     - 4, 8
     - 8,064
     - 11,600
     - 16,000
     - 35,664
     - 92,664
     - 111%
   * - (d), estimate
     - 4, 4
     - 8,064
     - 11,600
     - 8,000
     - 27,664
     - 84,664
     - 101%

Comparison
^^^^^^^^^^

Run (b) changes only the scheduler. It carries ``plan``, ``split-100``,
``targets`` and ``band-40-split``, and all but ``split-100`` miss the issue
target, as they do with the present rule. It does not carry ``split-248``,
``band-40`` or ``lower-third-split``, and it carries sparse late work up to
3.595 late evaluations a window, short of the 3.9 of the worst split.
Its scheduler needs the 59 open-segment descriptors, up to 79 waiting
segments a scale in the scenarios it carries and the 512-entry survivor
storage of every scale. Its late lanes come to about 48,400 LUT sites
(estimate), 126% of the device with the rest.

Run (c) carries ``plan``, ``split-100`` and ``targets``, and sparse late work
up to 3.107. It needs the 59 descriptors and up to 25 waiting segments a
scale. Its late lanes come to about 35,700 LUT sites (estimate), 111% of the
device with the rest.

Run (d) carries ``plan`` and ``targets`` and no point of the sparse sweep.
It needs the 59 descriptors and up to 21 waiting segments a scale. Its late
lanes come to about 27,700 LUT sites (estimate), 101% of the device with the
rest.

None of the three carries the worst split, which the present rule carries
with seven lanes (12.1 lines), and by the estimates none fits the device
beside the rest of the design.

Band ring
~~~~~~~~~

The lane's band cache is a ring of four tile columns (see the band cache in
the late stages chapter). With ``--ring-columns N`` the cycle model gives
every lane a ring of *N* columns, a multiple of 8 and at least 32. Tile
column *k* of a segment's band is then loaded only when *k* < *f* + *N* / 8,
where *f* is the first tile column of the oldest unfinished window of the
segment. That is the lowest over the windows whose columns have arrived, or,
when there are none, the window that will be loaded next. A window joins
the issue slots when its last tile column has arrived, as without the ring,
and the band rows and the segment rule stay as the other options set them.
A frame fails with an error when a window issues after the ring has
overwritten its first tile column. Without the option, or with 0, the
whole band is kept and every figure of the model is unchanged.

The runs below are ``kbcycle --full --loop 10 --table-read 6`` with the
options of each row, three frames of every scenario, made with ``make -j4
cyclemodel-ring`` on 2026-12-21 with the reserve and the segment close
described above. The tail is the worst frame's in lines after line 720
(15.8 lines are allowed), and the overruns are summed over the three frames.

.. list-table::
   :header-rows: 1

   * - Run
     - Band
     - Options
   * - (a)
     - 28 rows, whole band (the model's lane)
     - none
   * - (b)
     - 24 rows, whole band (the RTL before the ring)
     - ``--band-rows 24``
   * - (c)
     - 24 rows, ring of 32 columns (the RTL lane)
     - ``--band-rows 24 --ring-columns 32``
   * - (d)
     - 28 rows, ring of 32 columns
     - ``--ring-columns 32``
   * - (e)
     - 28 rows, ring of 64 columns
     - ``--ring-columns 64``
   * - (f)
     - 24 rows, ring of 64 columns
     - ``--band-rows 24 --ring-columns 64``

With 24-row bands every segment holds one window row, which is what the
RTL's segment rule gives, except that the model allows 64 windows a segment
where the RTL allows 32. The summary lines are ``4 passed, 5 failed`` for
(a), ``3 passed, 6 failed`` for (e) and ``2 passed, 7 failed`` for the
others.

.. list-table::
   :header-rows: 1

   * - Scenario
     - Run
     - Result
     - Useful issue
     - Tail, lines
     - Overruns
   * - ``plan`` (carried expected)
     - (a)
     - FAIL [issue below target]
     - 69.9%
     - 8.3
     - 0
   * -
     - (b)
     - FAIL [strip overrun] [tail over budget] [issue below target]
     - 43.6%
     - 466.8
     - 5,360
   * -
     - (c)
     - FAIL [strip overrun] [tail over budget] [issue below target]
     - 42.6%
     - 518.4
     - 5,416
   * -
     - (d)
     - FAIL [issue below target]
     - 56.4%
     - 8.1
     - 0
   * -
     - (e)
     - FAIL [issue below target]
     - 68.4%
     - 8.1
     - 0
   * -
     - (f)
     - FAIL [strip overrun] [tail over budget] [issue below target]
     - 43.6%
     - 464.6
     - 5,349
   * - ``split-100`` (carried expected)
     - (a)
     - PASS
     - 89.1%
     - 8.5
     - 0
   * -
     - (b)
     - FAIL [strip overrun] [tail over budget]
     - 86.4%
     - 201.9
     - 4,288
   * -
     - (c)
     - FAIL [strip overrun] [tail over budget]
     - 89.2%
     - 266.6
     - 4,831
   * -
     - (d)
     - FAIL [strip overrun] [tail over budget] [issue below target]
     - 84.1%
     - 36.5
     - 2
   * -
     - (e)
     - PASS
     - 86.6%
     - 8.6
     - 0
   * -
     - (f)
     - FAIL [strip overrun] [tail over budget]
     - 87.1%
     - 212.9
     - 4,444
   * - ``split-248`` (carried expected)
     - (a)
     - FAIL [tail over budget]
     - 91.6%
     - 17.0
     - 0
   * -
     - (b)
     - FAIL [strip overrun] [tail over budget]
     - 86.9%
     - 180.0
     - 4,212
   * -
     - (c)
     - FAIL [strip overrun] [tail over budget]
     - 93.8%
     - 225.9
     - 4,560
   * -
     - (d)
     - FAIL [strip overrun] [tail over budget]
     - 86.7%
     - 128.1
     - 3,889
   * -
     - (e)
     - FAIL [strip overrun] [tail over budget]
     - 87.9%
     - 56.6
     - 904
   * -
     - (f)
     - FAIL [strip overrun] [tail over budget]
     - 88.5%
     - 191.5
     - 4,370
   * - ``targets`` (carried expected)
     - (a)
     - FAIL [issue below target]
     - 71.2%
     - 7.9
     - 0
   * -
     - (b)
     - FAIL [strip overrun] [tail over budget] [issue below target]
     - 44.8%
     - 469.3
     - 5,360
   * -
     - (c)
     - FAIL [strip overrun] [tail over budget] [issue below target]
     - 43.8%
     - 525.0
     - 5,416
   * -
     - (d)
     - FAIL [issue below target]
     - 57.5%
     - 8.2
     - 0
   * -
     - (e)
     - FAIL [issue below target]
     - 69.4%
     - 7.5
     - 0
   * -
     - (f)
     - FAIL [strip overrun] [tail over budget] [issue below target]
     - 44.9%
     - 471.8
     - 5,349
   * - ``band-40`` (carried expected)
     - (a)
     - FAIL [issue below target]
     - 77.8%
     - 7.8
     - 0
   * -
     - (b)
     - FAIL [strip overrun] [tail over budget] [issue below target]
     - 58.8%
     - 337.9
     - 3,453
   * -
     - (c)
     - FAIL [strip overrun] [tail over budget] [issue below target]
     - 53.8%
     - 422.1
     - 3,574
   * -
     - (d)
     - FAIL [strip overrun] [tail over budget] [issue below target]
     - 62.0%
     - 144.9
     - 2,746
   * -
     - (e)
     - FAIL [tail over budget] [issue below target]
     - 74.3%
     - 21.5
     - 0
   * -
     - (f)
     - FAIL [strip overrun] [tail over budget] [issue below target]
     - 58.5%
     - 342.0
     - 3,452
   * - ``lower-third`` (withheld expected)
     - (a)
     - PASS
     - 79.0%
     - 68.5
     - 76
   * -
     - (b)
     - PASS
     - 64.5%
     - 378.1
     - 2,835
   * -
     - (c)
     - PASS
     - 57.6%
     - 482.1
     - 3,311
   * -
     - (d)
     - PASS
     - 64.6%
     - 201.2
     - 1,285
   * -
     - (e)
     - PASS
     - 76.3%
     - 85.4
     - 445
   * -
     - (f)
     - PASS
     - 64.1%
     - 378.9
     - 2,646
   * - ``band-40-split`` (carried expected)
     - (a)
     - PASS
     - 85.7%
     - 8.9
     - 0
   * -
     - (b)
     - FAIL [strip overrun] [tail over budget] [issue below target]
     - 71.0%
     - 350.5
     - 5,360
   * -
     - (c)
     - FAIL [strip overrun] [tail over budget] [issue below target]
     - 73.6%
     - 397.3
     - 5,416
   * -
     - (d)
     - FAIL [strip overrun] [tail over budget] [issue below target]
     - 77.1%
     - 59.2
     - 1,818
   * -
     - (e)
     - FAIL [issue below target]
     - 82.5%
     - 8.9
     - 0
   * -
     - (f)
     - FAIL [strip overrun] [tail over budget] [issue below target]
     - 71.8%
     - 349.2
     - 5,349
   * - ``lower-third-split`` (carried expected)
     - (a)
     - FAIL [issue below target]
     - 83.6%
     - 10.8
     - 0
   * -
     - (b)
     - FAIL [strip overrun] [tail over budget] [issue below target]
     - 66.6%
     - 362.5
     - 5,360
   * -
     - (c)
     - FAIL [strip overrun] [tail over budget] [issue below target]
     - 68.3%
     - 415.0
     - 5,416
   * -
     - (d)
     - FAIL [strip overrun] [tail over budget] [issue below target]
     - 74.3%
     - 49.2
     - 3
   * -
     - (e)
     - FAIL [tail over budget] [issue below target]
     - 80.7%
     - 24.0
     - 0
   * -
     - (f)
     - FAIL [strip overrun] [tail over budget] [issue below target]
     - 67.2%
     - 364.7
     - 5,349
   * - ``lower-third-overload`` (withheld expected)
     - (a)
     - PASS
     - 95.0%
     - 404.2
     - 1,579
   * -
     - (b)
     - PASS
     - 90.5%
     - 472.7
     - 1,562
   * -
     - (c)
     - PASS
     - 89.3%
     - 552.5
     - 1,629
   * -
     - (d)
     - PASS
     - 83.9%
     - 512.4
     - 1,632
   * -
     - (e)
     - PASS
     - 93.2%
     - 416.7
     - 1,608
   * -
     - (f)
     - PASS
     - 86.6%
     - 513.8
     - 1,601

The load sweep of the same runs gives the largest late load in the lower
third that is carried, in late evaluations a window over 64 lines.

.. list-table::
   :header-rows: 1

   * - Run
     - Sparse (worst split): carried up to
     - Not carried at
     - Dense (uniform): carried up to
     - Not carried at
   * - (a)
     - 3.994
     - 4.304
     - 2.057
     - 2.757
   * - (b)
     - none
     - 3.097
     - none
     - 0.847
   * - (c)
     - none
     - 3.115
     - none
     - 0.846
   * - (d)
     - 3.105
     - 3.595
     - 0.844
     - 1.400
   * - (e)
     - 3.606
     - 3.997
     - 1.403
     - 2.053
   * - (f)
     - none
     - 3.154
     - none
     - 0.846

The lane counters of two scenarios show where the time goes. Lanes held is
the share of lane cycles with a segment, counted against a frame time, so it
passes 100% when the late work runs on after the frame. Loading only is the
share of those cycles in which no window of the segment had its columns.
Ring waits counts the lane cycles in which the lane's input was free and the
next tile column was held back by the ring.

.. list-table::
   :header-rows: 1

   * - Scenario
     - Run
     - Segments a frame
     - Windows a segment
     - Tiles a segment
     - Lanes held
     - Loading only
     - Ring waits a frame
   * - ``plan``
     - (a)
     - 8,034
     - 35.28
     - 86.2
     - 54.4%
     - 57.5%
     -
   * -
     - (b)
     - 23,338
     - 12.15
     - 76.9
     - 154.3%
     - 75.9%
     -
   * -
     - (c)
     - 23,327
     - 12.15
     - 76.9
     - 161.1%
     - 76.4%
     - 3,169,224
   * -
     - (d)
     - 8,079
     - 35.09
     - 86.3
     - 71.0%
     - 59.6%
     - 2,346,066
   * -
     - (e)
     - 8,028
     - 35.31
     - 86.3
     - 55.5%
     - 57.3%
     - 254,238
   * -
     - (f)
     - 23,325
     - 12.15
     - 76.9
     - 154.1%
     - 75.9%
     - 3,317
   * - ``split-248``
     - (a)
     - 5,502
     - 4.82
     - 69.0
     - 91.9%
     - 10.7%
     -
   * -
     - (b)
     - 13,070
     - 2.03
     - 47.6
     - 115.6%
     - 25.1%
     -
   * -
     - (c)
     - 13,051
     - 2.03
     - 47.7
     - 121.4%
     - 34.0%
     - 3,332,414
   * -
     - (d)
     - 5,474
     - 4.85
     - 69.5
     - 107.7%
     - 19.4%
     - 5,545,633
   * -
     - (e)
     - 5,514
     - 4.81
     - 69.0
     - 97.7%
     - 12.4%
     - 3,047,917
   * -
     - (f)
     - 13,047
     - 2.03
     - 47.7
     - 117.1%
     - 27.5%
     - 1,554,472

Run (b) loses even the plan cascade, because one window row a segment
makes the lanes load almost three times the tiles. The plan cascade's
survivors give 12.15 windows a 24-row segment against 35.28 a 28-row one,
while a segment still spans most of its 96 columns, so a frame needs 23,338
segments and 1.79 million tiles against 8,034 and 0.69 million. That is
1.44 lane tiles a cycle over a frame time. The crossbar delivered about 0.91
a cycle over the lengthened frame, with ports 0 to 2 (scales 0 and 1) busy
43%, 43% and 42% of the cycles, of which 19% each was the scanners', and
259,921 lane requests a frame held back from an idle port by the bus rule. A
segment held its lane for 578 cycles on average, against 154 cycles for its
76.9 tiles at the lane's own input rate, and in 75.9% of the held cycles no
window was loaded. The evaluations are the same as in (a), 16.2% of the
lanes' slots. The survivor queues of scales 0 to 3 fill (512 entries), both
scanners stall (73.2% and 82.7% of a frame time), and the strips overrun
from scale 1, row 107 (line 154) on.

The ring costs little where the 24-row band has already lost. Against (b),
run (c) fails the same seven scenarios, and the tails grow by 11% on the
plan cascade (518.4 against 466.8 lines) and by 25% on the worst split
(225.9 against 180.0 lines). With a ring of 64 columns, run (f) fails the
same seven and no tail moves by more than 9% from (b). The RTL's late side
therefore carries none of the seven scenarios that must be carried, with or
without its ring, and the cause is its 24-row band a window row.

With 28-row bands the ring costs more, because a segment holds the windows
of up to five window rows. The oldest unfinished window of any of them
holds *f*, so the columns that the windows of the other rows need wait for
it. A ring of 32 columns, run (d), loses ``split-100`` and
``band-40-split``, which (a) carries, overruns the strips in five of the
seven scenarios that must be carried, and carries sparse late work only up
to 3.105 late evaluations a window instead of 3.994. On the worst split the
lanes are held 107.7% of a frame time instead of 91.9%, they load only in
19.4% of it instead of 10.7%, and the frames overrun 3,889 times. A ring of
64 columns, run (e), keeps ``split-100`` but loses ``band-40-split`` on its
issue (82.5%), overruns 904 times on the worst split (56.6 lines), and
carries sparse late work up to 3.606, short of the worst split's 3.9.

No run carries the worst split. Run (a) misses it by 1.2 lines, because
with the corrected segment close one of its three frames ends 17.0 lines
after line 720.

Late side, buildable arrangement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This section gives a late-side arrangement that the RTL can build within the
present lane area, and what it carries. It keeps seven lanes and the ring of
four tile columns, gives a lane at most 128 ``TRELLIS_DPR16X4`` of band and
the scheduler at most four EBRs more than its present two. Within those
limits no arrangement was found that carries the 40% band (``band-40``). The
one recommended below carries ``plan``, ``targets`` and ``split-100`` without
an overrun and within the tail budget, the first two below the 85% issue
mark, and it misses ``band-40`` by 12.3 lines and ``split-248`` by 15.2
lines. The same arrangement with a ring of five
tile columns and 28-row bands carries every scenario on its tail, with a
band of 140 ``TRELLIS_DPR16X4`` (see "Outside the limits").

Arrangement
^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Band
     - 32 rows by 32 columns, a ring of four tile columns, in 128
       ``TRELLIS_DPR16X4`` (8 row banks by 8 column banks). A segment holds
       windows of up to nine consecutive window rows within 96 columns.
   * - Ring
     - Gated by tile. Tile row *t* of tile column *k* is requested only when
       no unfinished window of the segment that covers tile row *t* starts at
       tile column *k* - 4 or before. A window joins the issue slots when the
       tile of its last column and last tile row has arrived.
   * - Next segment
     - A lane whose band is fully requested may take its next segment. That
       segment's tile columns load into the ring columns that the unfinished
       windows of the current segment leave free.
   * - Lane window queue
     - 128 windows a segment
   * - Issue
     - Replays first, as before. Then the oldest window at the ring front
       (first tile column *f*) that has 32 or more late stages committed, back
       to back. Then the oldest window at the ring front with the fewest
       evaluations in the loop. Then the other windows round-robin, with the
       model's speculative rule.
   * - Survivor storage
     - Six EBRs: 1,024 entries for scale 0, 1,024 for scale 1, 384, 256 and
       128 for scales 2 to 4 and 64 for each of scales 5 to 8
   * - Segment rule
     - The queue search of "Late lanes" with 32-row bands, built as a row
       scan that reads two entries a cycle
   * - Dispatch
     - The closed segment with the earliest strip deadline, counting 16,000
       cycles against it for every lane that is still loading from its strip
       port

Model options
^^^^^^^^^^^^^

The cycle model has the following options for this arrangement. All are off
by default, and ``make cyclemodel-test`` gives the same output with them off.
``--tile-ring`` and ``--prefetch`` need ``--ring-columns``. The options that
change the segment rule, the ring or the dispatch are refused with
``--binned-segments``.

.. list-table::
   :header-rows: 1

   * - Option
     - Rule
   * - ``--issue-oldest``
     - After the replays, the first window whose first tile column is the
       ring front and that has a stage to issue goes, back to back
   * - ``--oldest-after N``
     - ``--issue-oldest`` takes only windows with *N* late stages committed
   * - ``--issue-front-first``
     - After that, the windows at the ring front go before the others, the
       oldest of those with the fewest evaluations in the loop first
   * - ``--search-entries N``
     - The segment search sees only the first *N* places of its scale's
       queue. A taken entry keeps its place until the head passes it, and a
       segment closes once the *N* places are filled.
   * - ``--queue-depth a,b,...``
     - Survivor storage of each scale, or one value for all
   * - ``--row-scan``
     - The dispatcher forms one segment at a time and reads the queue for
       it. Each row of the band is read from where its last scan stopped (from
       its first entry after the head moves to a new row) up to the first
       entry past the band, plus one read a row. Every segment is checked
       against the search of the whole queue.
   * - ``--scan-reads N``
     - Queue entries the row scan reads a cycle
   * - ``--tile-ring``
     - The ring is gated by tile, as in the table above
   * - ``--prefetch``
     - A lane takes its next segment into its ring, as in the table above
   * - ``--port-penalty N``
     - *N* cycles of strip deadline counted against a segment for every lane
       that is loading from its strip port
   * - ``--group-sweep G``
     - Segments from aligned groups of *G* window rows, as in "Group sweep"
       below

A frame fails with an error when a window issues after the ring has
overwritten one of its tiles, when a prefetched tile column overwrites a
column of the band before it, or when the row scan chooses other windows
than the search of the whole queue.

Runs
^^^^

Every run is ``kbcycle --full --loop 10 --table-read 6 --ring-columns 32``
with the options below, three frames of each scenario, made on 2026-12-22.
You can make them all, and the three of "Outside the limits", with ``make
-j4 cyclemodel-arrangement``. The first five runs keep the RTL's survivor storage and its 32
windows a segment, with the model's 28-row band. From run storage to run
scan each run adds to the one before, and runs scan-1 and lane-search-128
change run lane.

.. list-table::
   :header-rows: 1

   * - Run
     - Options
   * - present
     - ``--segment-windows 32 --queue-depth 512,64,64,64,64,64,64,64,64``
   * - oldest
     - present with ``--issue-oldest``
   * - search-32, search-64, search-128
     - present with ``--search-entries`` 32, 64 or 128
   * - storage
     - ``--segment-windows 64 --queue-depth 1024,1024,384,256,128,64,64,64,64``
   * - rows-32
     - storage with ``--band-rows 32 --segment-windows 128``
   * - tile
     - rows-32 with ``--tile-ring --issue-front-first``
   * - spread
     - tile with ``--port-penalty 16000``
   * - lane
     - spread with ``--issue-oldest --oldest-after 32 --prefetch``
   * - scan (recommended)
     - lane with ``--row-scan --scan-reads 2``
   * - scan-1
     - lane with ``--row-scan``
   * - lane-search-128
     - lane with ``--search-entries 128``

Each cell gives the first reason of a failure (overrun, tail or issue) or
PASS, the worst tail in lines after line 720 (15.8 lines are allowed) and
the overruns of the three frames.

.. list-table::
   :header-rows: 1

   * - Run
     - ``plan``
     - ``split-100``
     - ``split-248``
     - ``targets``
     - ``band-40``
     - Summary
   * - present
     - overrun, 306.4, 4,663
     - tail, 61.8, 0
     - overrun, 147.4, 3,874
     - overrun, 313.6, 4,663
     - overrun, 387.1, 3,285
     - 2 passed, 7 failed
   * - oldest
     - overrun, 355.3, 4,867
     - tail, 30.2, 0
     - overrun, 79.5, 1,785
     - overrun, 358.7, 4,867
     - overrun, 422.2, 3,326
     - 2, 7
   * - search-32
     - overrun, 557.5, 5,415
     - overrun, 204.5, 4,355
     - overrun, 182.0, 4,196
     - overrun, 566.4, 5,415
     - overrun, 483.1, 3,552
     - 2, 7
   * - search-64
     - overrun, 544.7, 5,276
     - overrun, 120.2, 2,845
     - overrun, 156.0, 3,983
     - overrun, 552.0, 5,276
     - overrun, 410.3, 3,310
     - 2, 7
   * - search-128
     - overrun, 547.7, 5,288
     - overrun, 89.6, 1,619
     - overrun, 146.9, 3,965
     - overrun, 551.7, 5,288
     - overrun, 405.1, 3,329
     - 2, 7
   * - storage
     - issue, 9.5, 0
     - tail, 24.6, 0
     - overrun, 124.0, 3,846
     - issue, 9.4, 0
     - overrun, 133.4, 2,771
     - 2, 7
   * - rows-32
     - issue, 10.0, 0
     - issue, 9.7, 0
     - overrun, 109.7, 3,893
     - issue, 9.0, 0
     - overrun, 72.0, 1,945
     - 2, 7
   * - tile
     - issue, 8.8, 0
     - PASS, 9.0, 0
     - overrun, 69.6, 2,721
     - issue, 9.9, 0
     - overrun, 56.5, 1,521
     - 3, 6
   * - spread
     - issue, 7.9, 0
     - PASS, 8.7, 0
     - overrun, 65.0, 1,806
     - issue, 7.9, 0
     - overrun, 27.7, 259
     - 3, 6
   * - lane
     - issue, 8.0, 0
     - PASS, 9.3, 0
     - tail, 31.0, 0
     - issue, 8.0, 0
     - tail, 19.3, 0
     - 3, 6
   * - scan
     - issue, 8.0, 0
     - PASS, 8.3, 0
     - tail, 31.0, 0
     - issue, 8.2, 0
     - overrun, 28.1, 333
     - 3, 6
   * - scan-1
     - issue, 9.2, 0
     - PASS, 8.5, 0
     - tail, 32.3, 0
     - issue, 8.7, 0
     - overrun, 117.0, 2,919
     - 3, 6
   * - lane-search-128
     - overrun, 268.7, 4,649
     - PASS, 8.1, 0
     - overrun, 36.0, 35
     - overrun, 275.5, 4,649
     - overrun, 182.9, 3,014
     - 3, 6

The useful issue of run scan is 60.3% on ``plan``, 61.4% on ``targets``,
65.3% on ``band-40``, 88.4% on ``split-100`` and 95.2% on ``split-248``, so
``plan``, ``targets`` and ``band-40`` also miss the 85% mark. Of the other
scenarios, ``band-40-split`` fails on its issue alone (83.8%, 9.0 lines),
``lower-third-split`` is 1.7 lines over the budget (17.5 lines, no overrun),
and the two scenarios that must be withheld are withheld. In the load
sweep, run scan carries sparse late work up to 3.595 late evaluations a
window (not at 4.004) and dense late work up to 1.408 (not at 2.054).

What the counters show
^^^^^^^^^^^^^^^^^^^^^^

Run present fails ``plan`` because its scales 1 to 8 have 64 survivor
entries each. A scale 1 window row of the plan cascade has about 148
survivors, so the queue fills before a second window row arrives, segments
close early and a frame needs 17,010 segments of 16.67 windows and 78.0
tiles each. The lanes are then held 131.8% of a frame time and load only in
74.0% of it. With six EBRs of survivor storage and 64 windows a segment (run
storage) ``plan`` takes 8,230 segments of 34.44 windows and ends 9.5 lines
after line 720 without an overrun.

A bounded search does not give multi-row segments on dense rows. A scale 0
window row of the plan cascade has about 211 survivors, so even the first
128 places of the queue lie within one row. With 128 places ``plan`` takes
23,729 segments of 11.95 windows and overruns (run search-128), and the
bound changes little from 32 to 128 places. It also loses ``plan`` with the
lane of run lane (run lane-search-128).

Oldest-first issue, back to back, takes one window of the ring front at a
time, so the front column finishes only after each of its windows has run
its own loop. On the dense scenarios this is worse than round-robin (run
oldest against present). On the worst split it keeps the lanes on one
window, and the table reads lost fall from 1.31% to 0.02% of issues, so the
arrangement uses it only for a window with 32 late stages committed.

The 32-row band shares a band among nine window rows, and ``plan`` takes
5,421 segments of 52.29 windows. With the tile-gated ring the lane waits for
columns in 20.3% of its held cycles on ``plan`` instead of 28.0%. The
strip ports limit the rest. With seven lanes on the ports of scales 0 and 1,
a segment waits about a quarter of its held time for its first window, and
spreading the loads over the ports (run spread) halves the tail of
``band-40``. The prefetch takes few tiles (5,708 a frame on ``band-40``),
because the last windows of a segment hold all four ring columns.

The row scan costs the dispatcher 36.3% of a frame time on ``plan`` at two
reads a cycle (85.3 cycles a segment), and 73.4% at one read a cycle. Most
reads are entries of the lower rows that earlier segments left behind, read
again each time the head moves to a new row. At one read a cycle the
dispatcher holds back ``band-40`` (117.0 lines), and at two it still costs
8.8 lines and 333 overruns against the search without dispatch time (run
lane).

RTL changes
^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Unit
     - Change
     - Storage and selects
   * - ``kb_late_band``
     - 32 rows in 8 row banks (row *g* mod 8), 16 words a bank. A 6 x 6
       block still lies in 36 banks, and a tile in 32. Rows of a tile outside
       the segment's 32 rows are not written.
     - 128 ``TRELLIS_DPR16X4`` instead of 96 (192 LUT sites more a lane).
       The row levels of a block are selected from 8 banks instead of 6.
   * - ``kb_late_lane``
     - Ring gate by tile row. A count of unfinished windows for every tile
       column and tile row of the segment (12 x 9) gives the front of each
       tile row. A window joins when its last tile has arrived, in the order
       of its last tile, not of arrival.
     - 108 counters of 7 bits, a compare per slot on the tile count
   * - ``kb_late_lane``
     - Window queue of 128, kept as one list for each last tile column
     - One EBR a lane, or four times the present queue in distributed RAM,
       and 12 list heads
   * - ``kb_late_lane``
     - Issue: the first tile column of each slot against *f*, the committed
       stage against 40, the oldest of the front slots with the fewest
       evaluations in the loop
     - 16 compares of 4 bits and 8 bits, a priority select over 16 slots
   * - ``kb_late_lane``
     - A second segment's band start, rows and tile count, and the ring
       column where it starts. ``band_loaded`` is raised once the band is
       fully requested.
     - About 40 flip-flops
   * - ``kb_segment_scheduler``
     - Survivors of all nine scales in six EBRs, each entry with the low 6
       bits of its window row (35 bits). A taken bit for every entry, the
       queue address of the first entry of every row held, and nine row
       cursors for the scan. The two EBRs of a scale hold the even and odd
       addresses, so the scan reads two entries a cycle.
     - 4 DP16KD more, 3,072 taken bits (48 ``TRELLIS_DPR16X4``), a row table
       of up to 64 rows for scales 0 and 1 and 32 for the others
   * - ``kb_segment_scheduler``
     - Descriptors of up to nine window rows and 128 windows. Dispatch by
       strip deadline with the port count, where the scheduler now picks a
       scale round-robin.
     - A 7-bit window count, 7 counters of loading lanes by port, a
       deadline compare over nine scales

The counts are estimates from the storage sizes. None of these units was
changed, synthesized or simulated for this study. The whole design would
use 194 of 208 EBRs (183 now, 4 for the scheduler and 7 for the window
queues).

Outside the limits
^^^^^^^^^^^^^^^^^^

A ring of five tile columns carries every scenario on its tail and
overruns. Three runs were made with ``--ring-columns 40``, in the same way
as those above: run ring-40 is run lane with the wider ring, run
scan-ring-40 is run scan with it, and run scan-ring-40-rows-28 is
scan-ring-40 with 28-row bands and 64 windows a segment.

.. list-table::
   :header-rows: 1

   * - Run
     - Band a lane
     - ``plan``
     - ``split-100``
     - ``split-248``
     - ``targets``
     - ``band-40``
     - Summary
   * - ring-40
     - 160 ``TRELLIS_DPR16X4``
     - issue, 7.9, 0
     - PASS, 8.2, 0
     - PASS, 10.7, 0
     - issue, 7.9, 0
     - issue, 7.9, 0
     - 5 passed, 4 failed
   * - scan-ring-40
     - 160 ``TRELLIS_DPR16X4``
     - issue, 7.9, 0
     - PASS, 8.3, 0
     - PASS, 10.9, 0
     - issue, 8.0, 0
     - issue, 10.4, 0
     - 5, 4
   * - scan-ring-40-rows-28
     - 140 ``TRELLIS_DPR16X4``
     - issue, 7.9, 0
     - PASS, 8.1, 0
     - PASS, 10.9, 0
     - issue, 7.9, 0
     - issue, 11.5, 0
     - 4, 5

Every failure in these three runs is the issue mark. In run
scan-ring-40-rows-28 ``band-40-split`` (82.4%) and ``lower-third-split``
(78.5%, 10.4 lines) also miss it, and its sweep carries sparse late work up
to 4.030 late evaluations a window and dense up to 2.049. A band of 28 rows
by 40 columns takes 7 row banks by 10 column banks, 140
``TRELLIS_DPR16X4``, which is 12 more a lane than the limit and 44 more than
the present band. Rows of a tile outside the 28 rows are not written, as in
the 32-row band.

Reference model profiles
^^^^^^^^^^^^^^^^^^^^^^^^

``make cyclemodel-profiles-arrangement`` feeds the reference model's load
profiles of the full-size frames (see "Reference model profiles") to the
cycle model with the options of run scan and the RTL loop, one frame each.
Set ``ARRANGE_PROFILE_RUN`` to another run's name (for example
``arr-scan-ring-40-rows-28``) to use its options. Every frame of the 3- and
5-average cascades and of the full cascade is carried, and on the uniform
and row scenes every frame that must be carried is. The two frames below
must be carried, and run scan carries neither:

.. list-table::
   :header-rows: 1

   * - Cascade and scene
     - Evaluations a window
     - Tail, run scan
     - Tail, run scan-ring-40-rows-28
     - Tail, the model's defaults
   * - 8-stage average, lower-third scene
     - 3.311
     - 49.4 lines
     - 38.0 lines
     - 21.2 lines
   * - Late cascade, lower-third scene
     - 2.864
     - 17.8 lines
     - 12.9 lines (carried)
     - 12.0 lines (carried)

None of them overruns. The summary lines are ``13 passed, 2 failed`` for
run scan and ``14 passed, 1 failed`` for the other two. The model's defaults
are ``make cyclemodel-profiles``, run on the same day.

Not modelled
^^^^^^^^^^^^

The model gives a lane every window of its segment at once, has no limit of
16 slots, and makes every loaded window a candidate for issue. The row scan
does not count reads of taken entries between untaken ones in a row. The
dispatcher hands over a segment at once, where the RTL sends one window a
cycle. The model orders dispatch by strip deadline in every run.

Group sweep
^^^^^^^^^^^

The group sweep is a segment rule that the scheduler can build without a
search of its queue. Window rows of a scale are taken in aligned groups of
*G* rows, rows *G* *g* to *G* *g* + *G* - 1, and a group shares the band
from row *G* *g*, which is 28 rows (seven tile rows) for *G* = 4 and 32 rows
(eight tile rows) for *G* = 8. The scheduler keeps the survivors of every
window row in a list of their own. A list is in ascending column order,
because the scanner produces a row from left to right, and the survivor
storage of a scale is the sum of its lists.

1. The head group of a scale is the group of its lowest window row that has
   a list. Its segment starts at the lowest column *x0* among the heads of
   the group's lists, with band start *b* = 8 ⌊*x0* / 8⌋.
2. The segment takes the windows up to column *b* + 72 from every list of
   the group, in ascending column order across the lists, up to the window
   limit. A segment cut at the limit therefore leaves a prefix of every
   list, and its windows lie in columns *b* to *b* + 95 and in the group's
   band.
3. The segment may be formed once the scanner has decided every window of
   the group's last row up to column *b* + 72, or earlier when the scale's
   storage is full or its strip is within 3 rows of an overrun. The rows of
   the group above the scanner's row are complete.
4. The dispatcher merges the lists at one window a cycle. The lane receives
   the windows in ascending column order and loads the tile rows from the
   first row of the segment's highest window to the last row of its lowest
   one, at most seven for *G* = 4 and eight for *G* = 8.

``--group-sweep G`` makes the cycle model use this rule instead of the queue
search. *G* must be a multiple of 4, and *G* + 23 must not exceed
``--band-rows``. It works with the lane and dispatch options above and is
refused with ``--binned-segments``, ``--row-scan`` and ``--search-entries``.
``--scan-reads N`` sets the windows the merge gives a cycle. A frame fails
with an error when a dispatched window lies outside its segment's columns or
its group's band, or when a segment's windows are not in ascending column
order. The model hands a segment over at once, as for the other rules, and
counts the merge as dispatcher time only.

The prefetch gate of the model was corrected with this option. A prefetched
segment now takes only the ring columns that the segment before it leaves
free, counted from its own first tile column, and the check runs when each
tile is granted. The gate used to follow the prefetched segment's own
windows, tile row by tile row, and so let a tile row that its first windows
do not cover load into a ring column that the segment before it still held.
Runs scan and scan-ring-40-rows-28 made again with the corrected gate give
the same figures as before.

Every run below is ``kbcycle --full --loop 10 --table-read 6`` with the lane
of run lane (``--ring-columns 32 --tile-ring --issue-front-first
--port-penalty 16000 --issue-oldest --oldest-after 32 --prefetch``) and the
options of its row, three frames of each scenario, made on 2026-12-22. You
can make the runs with seven lanes with ``make -j4 cyclemodel-sweep``, which
makes runs scan and scan-ring-40-rows-28 again with the same binary, and the
runs with fewer lanes with ``make -j4 cyclemodel-sweep-lanes``. The runs
with *G* = 4 use ``--band-rows 28`` and those with *G* = 8 ``--band-rows
32``.

.. list-table::
   :header-rows: 1

   * - Run
     - Options
   * - sweep-*G*-*N*
     - ``--group-sweep G --segment-windows N`` with the scheduler's present
       storage, ``--queue-depth 512,64,64,64,64,64,64,64,64``
   * - sweep-*G*-*N*-1024
     - The same with 1,024 entries for scale 0
   * - sweep-*G*-*N*-wide
     - The same with the six EBRs of run scan, ``--queue-depth
       1024,1024,384,256,128,64,64,64,64``
   * - sweep-*G*-128-wide-lanes-6, -lanes-5
     - sweep-*G*-128-wide with ``--lanes 6`` or ``--lanes 5`` and
       ``--port-a-lanes 3 --bus-0-lanes 3``

The cells give the first reason of a failure or PASS, the worst tail in
lines after line 720 (15.8 lines are allowed) and the overruns of the three
frames, as in "Runs" above.

.. list-table::
   :header-rows: 1

   * - Run
     - ``plan``
     - ``split-100``
     - ``split-248``
     - ``targets``
     - ``band-40``
     - Summary
   * - scan
     - issue, 8.0, 0
     - PASS, 8.3, 0
     - tail, 31.0, 0
     - issue, 8.2, 0
     - overrun, 28.1, 333
     - 3, 6
   * - sweep-4-64
     - overrun, 109.3, 3,130
     - PASS, 11.7, 0
     - overrun, 55.0, 205
     - overrun, 113.1, 3,275
     - overrun, 178.0, 3,035
     - 3, 6
   * - sweep-4-128
     - overrun, 110.6, 3,160
     - PASS, 11.7, 0
     - overrun, 55.0, 205
     - overrun, 114.0, 3,355
     - overrun, 174.5, 3,022
     - 3, 6
   * - sweep-8-64
     - overrun, 131.5, 3,889
     - tail, 36.3, 0
     - overrun, 39.4, 1
     - overrun, 134.2, 3,907
     - overrun, 199.5, 3,119
     - 2, 7
   * - sweep-8-128
     - overrun, 129.9, 3,848
     - tail, 36.3, 0
     - overrun, 39.4, 1
     - overrun, 136.1, 3,872
     - overrun, 197.5, 3,113
     - 2, 7
   * - sweep-4-64-1024
     - overrun, 103.9, 2,764
     - PASS, 11.7, 0
     - overrun, 56.0, 282
     - overrun, 105.1, 2,922
     - overrun, 155.2, 2,934
     - 3, 6
   * - sweep-4-128-1024
     - overrun, 102.2, 2,790
     - PASS, 11.7, 0
     - overrun, 56.0, 282
     - overrun, 106.3, 2,965
     - overrun, 151.3, 2,903
     - 3, 6
   * - sweep-8-64-1024
     - overrun, 99.5, 2,619
     - tail, 36.3, 0
     - overrun, 39.4, 1
     - overrun, 102.2, 2,763
     - overrun, 172.6, 3,034
     - 2, 7
   * - sweep-8-128-1024
     - overrun, 98.2, 2,467
     - tail, 36.3, 0
     - overrun, 39.4, 1
     - overrun, 101.8, 2,669
     - overrun, 168.4, 2,995
     - 2, 7
   * - sweep-4-64-wide
     - issue, 8.1, 0
     - PASS, 8.3, 0
     - overrun, 47.0, 394
     - issue, 8.1, 0
     - overrun, 28.4, 371
     - 3, 6
   * - sweep-4-128-wide
     - issue, 8.2, 0
     - PASS, 8.3, 0
     - overrun, 47.0, 394
     - issue, 8.2, 0
     - overrun, 18.1, 2
     - 3, 6
   * - sweep-8-64-wide
     - issue, 8.1, 0
     - PASS, 9.0, 0
     - tail, 22.3, 0
     - issue, 8.1, 0
     - overrun, 61.8, 2,220
     - 3, 6
   * - sweep-8-128-wide
     - issue, 8.1, 0
     - PASS, 9.0, 0
     - tail, 22.3, 0
     - issue, 8.1, 0
     - overrun, 51.4, 1,945
     - 3, 6
   * - sweep-4-128-wide-lanes-6
     - issue, 8.7, 0
     - tail, 31.0, 0
     - overrun, 142.0, 3,952
     - issue, 8.7, 0
     - overrun, 54.3, 1,868
     - 2, 7
   * - sweep-4-128-wide-lanes-5
     - issue, 9.3, 0
     - overrun, 135.1, 3,877
     - overrun, 288.6, 5,019
     - issue, 9.2, 0
     - overrun, 114.7, 2,635
     - 2, 7
   * - sweep-8-128-wide-lanes-6
     - issue, 8.5, 0
     - PASS, 12.0, 0
     - overrun, 105.3, 3,410
     - issue, 8.3, 0
     - overrun, 89.9, 2,525
     - 3, 6
   * - sweep-8-128-wide-lanes-5
     - issue, 9.0, 0
     - overrun, 77.4, 2,726
     - overrun, 243.7, 4,945
     - issue, 9.0, 0
     - overrun, 147.1, 2,903
     - 2, 7

With the scheduler's present storage the sweep carries neither ``plan`` nor
``targets``. The 64 entries of scales 1 to 8 hold less than one scale 1
window row of the plan cascade, as in run present, so segments close on a
full store. On ``plan`` sweep-4-128 takes 16,042 segments of 17.67 windows a
frame, the lanes are held 104.7% of a frame time and the strips overrun
3,160 times. With 1,024 entries for scale 0 the overruns fall only to 2,790,
because scales 1 to 8 still fill.

With the six EBRs both group sizes carry ``plan``, ``targets`` and
``split-100`` on their tails without an overrun, and neither carries
``band-40`` or ``split-248``. The window limit matters only on ``band-40``.
The figures below compare the two runs with 128 windows a segment and run
scan. Dispatcher is the share of a frame time that the row scan reads the
queue or the sweep merges the lists.

.. list-table::
   :header-rows: 1

   * - Scenario
     - Run
     - Useful issue
     - Tail, lines
     - Overruns
     - Segments a frame
     - Windows a segment
     - Dispatcher
   * - ``plan``
     - scan
     - 60.3%
     - 8.0
     - 0
     - 5,324
     - 53.24
     - 36.3%
   * -
     - sweep-4-128-wide
     - 53.0%
     - 8.2
     - 0
     - 6,311
     - 44.92
     - 22.7%
   * -
     - sweep-8-128-wide
     - 58.5%
     - 8.1
     - 0
     - 5,238
     - 54.12
     - 22.7%
   * - ``split-248``
     - scan
     - 95.2%
     - 31.0
     - 0
     - 4,325
     - 6.13
     - 4.8%
   * -
     - sweep-4-128-wide
     - 95.4%
     - 47.0
     - 394
     - 5,213
     - 5.09
     - 2.1%
   * -
     - sweep-8-128-wide
     - 95.2%
     - 22.3
     - 0
     - 3,595
     - 7.38
     - 2.1%
   * - ``band-40``
     - scan
     - 65.3%
     - 28.1
     - 333
     - 7,176
     - 38.14
     - 32.6%
   * -
     - sweep-4-128-wide
     - 63.4%
     - 18.1
     - 2
     - 7,158
     - 38.24
     - 21.9%
   * -
     - sweep-8-128-wide
     - 61.8%
     - 51.4
     - 1,945
     - 9,087
     - 30.13
     - 21.9%

A group of four rows makes more segments than the 32-row band of the queue
search, which holds up to nine window rows, so on the sparse worst split the
lanes load more bands and the strips overrun. A group of eight rows makes
fewer, and ``split-248`` ends 6.5 lines over the budget instead of 15.2. On
``band-40`` a dense group of eight rows holds more survivors than the 1,024
entries of scale 0 (the longest row list reached 456), so its segments close
on a full store before the group's last row is decided. Segments then hold
fewer windows, the scale 0 strip peaks at 106 rows against 65 with groups of
four, and the first overrun comes at line 472 instead of 620. The merge does
not limit either rule. At two windows a cycle sweep-4-128-wide ends
``band-40`` at 18.7 lines with one overrun.

Of the other scenarios, ``band-40-split`` fails on its issue alone in both
runs (80.5% and 83.2%), and ``lower-third-split`` ends at 21.3 lines with
groups of four and within the budget at 15.1 lines with groups of eight,
where it misses only the issue mark (79.7%). The scenarios that must be
withheld are withheld in every run. In the load sweep, sweep-4-128-wide
carries sparse late work up to 3.597 late evaluations a window (not at
3.974) and dense up to 2.052 (not at 2.766), and sweep-8-128-wide carries
sparse work up to 4.018 (not at 4.385) and dense up to 1.403 (not at 2.059).

With six lanes both group sizes still carry ``plan`` and ``targets``, and
groups of eight also ``split-100`` (12.0 lines). Five lanes carry ``plan``
and ``targets`` alone. The lanes were split three and the rest over table
ports A and B and lane buses 0 and 1.

RTL cost
""""""""

The sweep keeps the lane of run scan and changes the scheduler. With groups
of four the band needs only 28 rows, in 7 row banks by 8 column banks (112
``TRELLIS_DPR16X4``, 16 fewer than the 32-row band), and groups of eight
keep the 32-row band. The figures are estimates from the storage sizes, and
no RTL was changed.

.. list-table::
   :header-rows: 1

   * - Item
     - Change
     - Storage and logic
   * - Survivor storage
     - The row lists of a scale share its entries, so an entry that a
       segment frees must be reusable by any row. Each entry needs a next
       pointer, and each scale a free list.
     - The six EBRs of run scan, and three DP16KD of 1,024 x 18 for the
       10-bit pointers of 3,072 entries, so seven EBRs more than now
   * - Row table
     - Head and tail pointers of every window row with a list. With seven
       lanes and the six EBRs, the rows with a list peaked at 55 for scale 0
       and 44 for scale 1 (``split-248``, groups of four) and at 9 or fewer
       for scales 2 to 8 in the scenarios that must be carried. A withheld
       frame reached 20 for scale 2, and five lanes 84 for scale 1. A full
       row table must stall the scanner as a full store does, which the
       model does not do.
     - 64 rows for scales 0 and 1 and 16 for the others, 20 bits a row
   * - Merge
     - The heads of the group's four or eight lists are compared in every
       cycle, and the lowest that lies in the band goes to the lane. A pop
       must not wait for the RAM read of the row's next entry, so the head
       and the entry after it are kept in registers for every row of the
       group.
     - For *G* = 4, three 11-bit compares with their selects and four
       compares with *b* + 72, and 280 flip-flops of heads. For *G* = 8,
       seven compares, eight band compares and 560 flip-flops.
   * - Prefix counts
     - No count decides a segment. It may be formed from the lowest head
       column and the scanner's column in the group's last row, and the
       prefix taken from a row ends where its head pointer stops. The tile
       rows of the band are known before the merge from the rows whose head
       lies in the band.
     - A 7-bit window count against the limit, and the lowest head column
       of each scale's head group (nine minima of *G* columns)
   * - Descriptors
     - A segment is formed when it is dispatched, so the 16-entry
       descriptor queues of the scales are not needed.
     - None

The row scan of run scan needs instead a taken bit for each of the 3,072
entries (48 ``TRELLIS_DPR16X4``), nine row cursors and two queue reads a
cycle, and it keeps the dispatcher busy 36.3% of a frame time on ``plan``
against 22.7% for the merge. The next pointers could be avoided with a store
in arrival order that frees an entry only once every older entry is taken,
but the span from the oldest entry held to the newest peaked at 2,309 on
scale 0 and 1,893 on scale 1 (``band-40``, groups of four), more than the
1,024 entries, and the model does not bound the storage that way.

Neither group size carries all five scenarios. Groups of four with 128
windows a segment are the closer match to run scan. They carry ``plan``,
``targets`` and ``split-100`` as run scan does, miss ``band-40`` by 2.3
lines with 2 overruns instead of 12.3 lines with 333, and miss
``split-248`` by 31.2 lines with 394 overruns instead of 15.2 lines with
none. Groups of eight miss ``split-248`` by 6.5 lines without an overrun
but ``band-40`` by 35.6 lines with 1,945 overruns. On ``plan``,
``targets`` and ``band-40`` the useful issue stays below the 85% mark in
every run.

The model takes a scale's storage as the sum of its lists, loads the tile
rows of the windows that a segment took rather than those of the rows whose
head lay in the band, and hands a segment to its lane at once.
