Late stages
-----------

The late side evaluates stages 8 to *T* - 1 for the windows that pass stage
7 in a scanner. It has three units on the engine clock. The segment
scheduler (``kb_segment_scheduler``) takes the scanners' survivors, groups
each window row's survivors into segments and hands every segment to a free
lane. Each of the seven lanes (``kb_late_lane``) copies its segment's band
of the strip into a local cache and evaluates the segment's windows one weak
classifier per cycle. The lanes read their responses from 31 shared table
RAMs (``kb_late_tables``), and the accepted windows go to grouping.

Area
~~~~

A lane is below the 4,800 LUTs that the plan gives it. Synthesized alone with
``synth_ecp5 -nowidelut``, a lane takes 2,817 ``LUT4``, 291 ``CCU2C``, 149
``TRELLIS_DPR16X4`` and one DP16KD, which is 4,293 LUT sites when a ``CCU2C``
counts as two and a ``TRELLIS_DPR16X4`` as six (run record
``runs/late-ring-band.md``). The late tables take 2,895 LUT sites and 31
DP16KD, and the scheduler 1,837 LUT sites and 2 DP16KD, synthesized the same
way (run record ``runs/late-tables-scheduler-area.md``). Two thirds of a lane's ``LUT4`` are its band
cache: the select of a tile's rows on writes and the selects that put a
block's pixels in order on reads, beside 96 ``TRELLIS_DPR16X4``. Seven lanes
with the previous band of 288 ``TRELLIS_DPR16X4`` did not fit the LFE5U-85F
beside the rest of the design. With this lane the whole design packs to
76,069 of 83,640 ``TRELLIS_COMB`` (run record ``runs/full-synth-3.md``). The band cannot move into six EBRs a lane (see "Block RAM
band" below), and the tables are at the floor of their selects (see "Table
area"). The late-side study in the rates section found no arrangement of
fewer or wider lanes that still carries the worst split, so you should treat
the lane count and the band storage as open.

Segments
~~~~~~~~

A segment is a run of survivors of one window row of one scale whose
windows fit a 96-column band. The scheduler builds segments in the order the
survivors arrive, separately for every scale:

1. A survivor at column *x* that starts a segment sets the band start
   *b* = 8 ⌊*x* / 8⌋.
2. A later survivor of the same scale joins the open segment when it is in
   the same window row, its column is at most *b* + 72 and the segment holds
   fewer than 32 windows. Otherwise the open segment is closed and the
   survivor starts a new one.
3. The ``row_end`` entry of a scale closes that scale's open segment.

Every window of a segment therefore lies in columns *b* to *b* + 95, and the
windows are in ascending *x*. A scale-0 window row of 1,257 windows gives at
most 18 segments when no segment is cut at 32 windows.

Segment scheduler
~~~~~~~~~~~~~~~~~

Input 0 takes scanner A (scale 0) and input 1 scanner B (scales 1 to 8). The
survivors are written to a queue per scale, scale 0 in one EBR of 512
entries and scales 1 to 8 in 64-entry regions of a second EBR. A closed
segment leaves a descriptor (window row and window count) in a 16-entry
queue of its scale. An input is not ready while the window queue or the
descriptor queue of the entry's scale is full, whatever the entry is, so
that the segment rule stays off the ready path. Scanner B may interleave its
scales at any point, because every scale has its own open segment. The open
segments of scales 1 to 8 are kept in distributed RAM, read at the scale of
the entry on input 1.

Each input must deliver the entries of a scale in row order, with one
``row_end`` for every window row, as the scanners do. ``keep_row`` and
``frame_done`` rely on it. A scale is complete when the ``row_end`` of window
row *h* - 24 arrives (*h* is the scale's height), or at ``frame_start`` when
*h* is below 24.

The dispatcher picks a scale with a closed segment round-robin and the lowest
lane that is idle and not loading a band. It then sends the segment's windows
to that lane at one a cycle as ``window_t`` with the scale and window row of
the segment, and marks the last one with ``lane_last``. A lane that is not
ready holds the transfer. Only one segment is sent at a time.

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Type
     - Description
   * - ``frame_start``, ``frame_abort``, ``frame_config``
     - in
     - as in the engine connections
     - Frame control
   * - ``frame_done``
     - out
     - 1 bit
     - High while the late side holds no work of the frame and every window
       row of every scale has ended
   * - ``survivor_valid``, ``survivor_ready``, ``survivor``
     - in, out, in
     - 2 x ``survivor_t``
     - Survivors and row ends of scanner A (0) and scanner B (1)
   * - ``lane_valid``, ``lane_ready``
     - out, in
     - 7 bits each
     - Transfer to lane *l*
   * - ``lane_window``, ``lane_last``
     - out
     - ``window_t``, 1 bit
     - Window for the lanes, last window of its segment
   * - ``lane_idle``, ``lane_band_loaded``, ``lane_committed``
     - in
     - 7 bits each
     - Lane status and committed evaluations
   * - ``keep_row``
     - out
     - ``row_t [SCALES]``
     - Lowest window row of each scale that the late side still needs
   * - ``late_evaluations``
     - out
     - 32 bits
     - Late evaluations of the frame, final when ``frame_done`` is high,
       cleared by ``frame_start``

Keep row
~~~~~~~~

The late side needs a window row of scale *k* until every segment of that row
has loaded its band. ``keep_row[k]`` is the lowest of:

* the number of ``row_end`` entries of scale *k* received in the frame (the
  row the scanner is still producing),
* the row of the oldest segment of scale *k* that waits for a lane,
* the row of every segment of scale *k* that a lane is still loading.

A lane stops counting when it has received its last window and its band
holds every column those windows need. The lane minimum is gathered by a
sweep that visits one lane a cycle and also takes in every dispatch, so
``keep_row`` lags the lanes by at most 10 cycles and is never higher than the
true value. ``keep_row`` is 0 from ``frame_start`` until the first sweep
ends. It is all ones after reset, after ``frame_abort`` and during a frame
with ``scan_enable`` low, so that the late side holds no strip rows then.

Because the segments of a scale are dispatched in row order, and a row has
no segment before the row above it has ended, a dispatch is never below a
lane or dispatch already taken into the sweep, and the queued term is never
below either. The sweep therefore compares only the visited lane's row with
the lowest row of its scale so far, and the queued term is used only for a
scale that the sweep did not see. The result equals the lowest of the three
terms for every input in row order.

Late lane
~~~~~~~~~

Band cache
^^^^^^^^^^

The band cache (``kb_late_band``, inside the lane) holds 24 rows by 32
columns of the segment's band in 48 banks of distributed RAM, each 16 words of
8 bits (96 ``TRELLIS_DPR16X4``). It is a ring of four tile columns, so the
segment's band of up to 96 columns passes through it while the lane works.
Band rows are counted from the first row of the segment's first tile row, so
band row *g* is row 4 ⌊*y* / 4⌋ + *g* of the scale, and band columns from
*b*. Row bank *i* holds the rows with *g* mod 6 = *i*, and column bank *j*
the band columns *c* with *c* mod 8 = *j*. Any 6 x 6 block then lies in 36
different banks, and a tile writes 32 different banks in one cycle. Band
pixel (*g*, *c*) is at address 4 (⌊*c* / 8⌋ mod 4) + (⌊*g* / 6⌋ mod 4) of
its bank, so tile column *k* of the band lands in ring column *k* mod 4.

A block is put in order with small selects. The four even and the four odd
column banks form two rings, and each ring is turned so that its first bank
holds the block's first column of that parity. A cell two columns wide
is then the sum of the same place in both rings, and cells one column wide
take the rings in turn from the parity of the block's first column. Row banks
three apart form a row group, and the block's three levels lie one in each
group, in an order set by the block's first row. A level of single rows is
the bank of its group that lies in the block, and a level of double rows pairs
the group's odd bank with the even bank next to it. Every cell is compared
with the center in group order, and the pattern bits are put in cell order
last. The center's rows are taken apart a cycle early, so that its sum is
ready with the others.

Band load
^^^^^^^^^

The first window of a segment starts the load. The lane requests the tiles
column by column, from tile column *b* / 8, each column from tile row
⌊*y* / 4⌋ down: 6 tile rows when *y* is a multiple of 4 and 7 otherwise.
It loads only the tile columns that the received windows need, ⌈(*x*\
:sub:`last` - *b* + 24) / 8⌉ of them, at most 12, so a segment costs at most
84 tiles. The lane writes a whole tile in the cycle it arrives and issues a
new request in every cycle that the crossbar accepts one and the ring has
room. A window joins the issue slots as soon as its last tile column is
written, so evaluation starts while the band is still loading.

A window at offset *o* from *b* uses tile columns ⌊*o* / 8⌋ to
⌊(*o* + 23) / 8⌋, three or four of them. Tile column *k* overwrites tile
column *k* - 4 in the ring, so the lane requests its first tile only when
*k* < *f* + 4, where *f* is the first tile column of the oldest window of the
segment that is not finished: the lowest of the windows in the slots, or,
with every slot free, the window at the front of the queue, or, with the
queue empty too, the last window received. The windows of a segment arrive in
ascending *x* and fill the slots in that order, so *f* never falls while the
segment lasts, and a value of *f* that lags by a few cycles only delays a
request. A window with four tile columns fills the ring, which therefore
always has room for the window at *f*. Evaluations still in flight for a
finished window may read a column that a new tile has overwritten, and they
are discarded by their epoch as before.

With dense windows the ring holds the windows of at most nine consecutive
offsets (those whose first tile column is *f*, and the aligned one after
them) before the oldest must finish. With windows further apart it holds one
window with four tile columns, or two with three. The cost in issue rate is
measured with the cycle model's ring option (rates chapter). ``make
late-ring`` checks the ring rule with a testbench of its own, which tracks
every window's evaluations and fails when a tile column is requested or
written while the window it replaces is unfinished.

Pipeline
^^^^^^^^

An evaluation takes these steps, one cycle each, counted from the cycle in
which the lane chooses its slot.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
   * - 0
     - Choose a slot
   * - 1
     - Read the slot's window, stage and epoch, and address the stage
       parameter RAM with the slot's next stage, or with the stage that a
       replay takes from the replay queue
   * - 2
     - Split *s* - 8 into table RAM and slot, and add the block position to
       the window offset
   * - 3
     - Look up the 48 bank addresses, read the banks, turn the column rings
   * - 4
     - Sum each row across the cells, take each row group's rows and the
       center's rows
   * - 5
     - Sum down the cells, compare them with the center, put the pattern in
       cell order, drop evaluations of a finished window, register the table
       request
   * - 6 to 8
     - Table request and read (``LATE_TABLE_LATENCY`` = 3). In cycle 7 the
       slot's starting score is read, and in cycle 8 its score and the margin
       to the threshold
   * - 9
     - Add the response to the score, threshold check, commit or replay,
       update the slot

A result is committed at the end of cycle 9, so a window can be chosen for
its next stage without speculation 10 cycles after the previous one. The
loop latency is 10 cycles and the table request leaves 6 cycles after the
choice. In the terms of the cycle model this is ``--loop 10 --table-read 6``.

The threshold check compares the 9-bit response with the margin (threshold
less score) registered in cycle 8, so the score select and the add stay out
of the commit cycle. A score never leaves 18 bits, because 256 responses of
9 bits sum to less than 2\ :sup:`17` in magnitude, so the comparison is
exact. When the same slot commits in cycle 8, its new score is taken for the
margin, and a window with no result yet takes its starting score.

Issue
^^^^^

A lane has 16 slots and a queue of 32 windows. A slot holds a window's
offset in the band, its starting score, its score after its last result, its
next stage to issue, an epoch bit and a replay flag. The starting score and
the result have separate registers, because a fill and a commit can write
different slots in the same cycle. In every cycle the lane chooses at most
one slot:

1. The slot that lost a table read earliest among those waiting for a
   replay, if the lane's turn at the tables will come 6 cycles later (the
   choice-to-request delay). Lost slots wait in a 16-entry queue in the
   order of their losses, each with the stage it lost.
2. Otherwise the next slot after the last one issued that has a stage left
   to issue and no replay pending, round-robin.

A slot issues stage after stage without waiting for results, up to stage
*T* - 1. With 10 or more windows in the slots the round-robin leaves each
window one evaluation in flight, and with fewer it issues successive stages
of the same window back to back (speculative issue). The lane stops issuing
while its output queue holds 22 or more of its 32 windows, so accepted
windows can never overflow it.

Results are checked in stage order, because evaluations of one window reach
cycle 9 in the order they were issued. A result counts only when its epoch
bit matches the slot's. In cycle 9:

* A lost table read flips the epoch and sets the replay flag, and the replay
  issues the lost stage again. The later stages of that window in flight no
  longer match and are discarded.
* A won read adds the response to the score. When the score is below the
  stage's threshold the window is rejected, and when the stage is *T* - 1 the
  window is accepted. Either frees the slot and flips the epoch, so the
  window's speculative evaluations are discarded.

Cycle 5 drops an evaluation whose epoch no longer matches before it reaches
the tables. A slot that is chosen in the cycle in which its window finishes
or starts a replay does not issue.

Counting and output
^^^^^^^^^^^^^^^^^^^

``evaluation_committed`` is high for one cycle for every won read that is
committed. A window rejected after stage *t* therefore counts *t* + 1 - 8
late evaluations and an accepted one *T* - 8. Replays and discarded
speculative evaluations are not counted. The scheduler adds the seven lanes'
pulses into ``late_evaluations``.

An accepted window leaves on the detection port as ``window_t`` with its
scale, *x* = *b* + offset, *y* and the score after stage *T* - 1.

Frame control
^^^^^^^^^^^^^

The lane takes *T* from ``frame_config.stage_count`` at ``frame_start``.
``frame_abort`` empties the slots, the window queue and the output queue at
once. The lane then refuses windows for 17 cycles and until its outstanding
tiles have arrived, and is idle within 64 cycles.

When *T* ≤ 8 the scanners accept or reject every window themselves and send
no survivors, so the scheduler normally gives the lanes nothing. A window
that still reaches a lane in such a frame is dropped in the cycle it is
taken. The lane takes such windows at one a cycle (``entry_ready`` is high
except during the hold after ``frame_abort``) and starts no segment. It
requests no tile, reads no table, commits no evaluation and detects no
window. ``idle`` and ``band_loaded`` stay as they are with no segment, so
the lane holds no strip rows for these windows.

Model writes
^^^^^^^^^^^^

``MODEL_PARAM`` writes for stages 8 to 255 go into the lane's parameter RAM
(one DP16KD, addresses 8 to 255 of its lower half). Its upper half is free for
the field upgrade's verifier weights.

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Type
     - Description
   * - ``frame_start``, ``frame_abort``, ``frame_config``
     - in
     - as in the engine connections
     - Frame control
   * - ``idle``
     - out
     - 1 bit
     - No segment, no accepted window waiting, not draining
   * - ``band_loaded``
     - out
     - 1 bit
     - Idle, or the last window received and its columns loaded
   * - ``entry_valid``, ``entry_ready``, ``entry_window``, ``entry_last``
     - in, out, in, in
     - ``window_t``
     - Windows of a segment from the scheduler
   * - ``tile_request_*``, ``tile_response_*``
     - out, in
     - tile port
     - To the crossbar
   * - ``table_request_valid``, ``table_request_ram``, ``table_request_address``
     - out
     - 1, 5 and 11 bits
     - Table read, from a register
   * - ``table_response_won``, ``table_response``
     - in
     - 1 bit, 9 bits
     - ``LATE_TABLE_LATENCY`` cycles after the request
   * - ``table_turn``
     - in
     - 2 bits
     - The tables' turn counter of the lane's port
   * - ``model_write_valid``, ``model_write``
     - in
     - 1 bit, ``model_write_t``
     - Loader broadcast
   * - ``detection_valid``, ``detection_ready``, ``detection``
     - out, in, out
     - ``window_t``
     - Accepted windows, to grouping
   * - ``evaluation_committed``
     - out
     - 1 bit
     - One committed late evaluation

Late tables
~~~~~~~~~~~

Stage *s* (8 to 255) has its 256 responses in table RAM (*s* - 8) mod 31 at
slot ⌊(*s* - 8) / 31⌋, address 256 x slot + pattern. Consecutive stages are
in different RAMs. Each RAM is one DP16KD of 2048 x 9. Port A serves lanes 0
to 3 and port B lanes 4 to 6, one read per port per cycle.

Arbitration
^^^^^^^^^^^

Each port group has a turn counter that advances every cycle from reset:
0 to 3 for port A and 0 to 2 for port B. The lane whose position in its
group equals the counter holds the turn. Among the lanes of a group that
request the same RAM in a cycle, the first one counted from the turn holder
wins and the others lose. The turn counters are outputs (``lane_turn``), and
a lane issues a replay only when its request will meet its own turn. A
replayed evaluation therefore always wins, so an evaluation loses at most
once. A lane starts a pending replay within 4 cycles of its loss when it has
only one, and within 17 turns of its port (68 cycles on port A) in the worst
case of all 16 slots replaying.

A lane learns the outcome with the data: ``response_valid`` and
``response_won`` arrive ``LATE_TABLE_LATENCY`` (3) cycles after the request.
The RAM outputs are registered before the return select, because the EBR's
clock-to-output delay leaves too little of the cycle for a 31-way select.
Every lane has its own copy of these registers, and a copy that the lane did
not read is cleared by the flip-flop's reset, so a lane's select is an OR of
31 registers. The response of a lost read is zero.

Model writes
^^^^^^^^^^^^

A ``MODEL_RESPONSE_PAIR`` write for stage 8 or above writes pattern 2 *i*
through port A and 2 *i* + 1 through port B of its RAM in the cycle after it
arrives. The tables take one write every cycle. The loader must send them
only while every lane is idle, because a write takes both ports of every RAM
and a read in the write cycle loses.

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Type
     - Description
   * - ``request_valid``, ``request_ram``, ``request_address``
     - in
     - 7 x (1, 5 and 11 bits)
     - Lane reads. RAM numbers above 30 are not allowed
   * - ``response_valid``, ``response_won``, ``response``
     - out
     - 7 x (1, 1 and 9 bits)
     - Read outcome and data, 3 cycles after the request, data zero after a
       lost read
   * - ``lane_turn``
     - out
     - 7 x 2 bits
     - Turn counter of each lane's port
   * - ``model_write_valid``, ``model_write``
     - in
     - 1 bit, ``model_write_t``
     - Loader broadcast

Rates and worst cases
~~~~~~~~~~~~~~~~~~~~~

A cascade that averages five evaluations per window and passes a share *p*
of windows to stage 8 leaves at most 4 - 7 *p* late evaluations per window,
and at most 248 *p*. The worst split is at *p* = 4/255, with 3.9 late
evaluations per window, or 395 million a second at 101.4 million windows a
second. Seven lanes issuing on 85% of the cycles at 75 MHz give 446 million.

A lane issues in every cycle in which a slot has a stage left to issue,
except while a pending replay waits for its turn, while its output queue is
full, and in the cycle after a slot was chosen for its last stage or a
replay, when no other slot can go. It does not issue while a segment's first
tile columns load (at least 3 tile columns of 6 or 7 tiles, plus
``TILE_LATENCY``) or after its last window finishes. In the lane
testbench (``make late-test`` on 2026-12-21, seed 1, one table read in four
lost at random) the lane issued in 30,210 of the 35,757 cycles with windows
in its slots, on segments of which 31 of 40 need more than four tile columns.
That run is not a realistic load. The issue share under load comes from the
cycle model and the full-length runs.

With fewer than 10 windows in its slots a lane issues speculatively, and a
rejection wastes up to 9 issued evaluations of that window. The cycle model
assumes a loop of 8 cycles with the table read at 4. The RTL loop of 10 with
the request at 6 costs the following, from ``kbcycle --full`` and ``kbcycle
--full --loop 10 --table-read 6`` with 64-row strips, run on 2026-12-21.
Note that the cycle model has 28-row bands and segments of up to five window
rows, which this RTL does not have (see "Block RAM band").

.. list-table::
   :header-rows: 1

   * - Scenario
     - Useful issue, loop 8 and read 4
     - Useful issue, loop 10 and read 6
     - Tail in lines, loop 8 and read 4
     - Tail in lines, loop 10 and read 6
   * - Plan cascade
     - 70.3%
     - 66.7%
     - 8.0
     - 8.0
   * - Worst split, 4/255 run every stage
     - 92.8%
     - 91.5%
     - 10.0
     - 11.6
   * - 40% of lines at the worst split, the rest plan cascade
     - 86.5%
     - 84.4%
     - 8.5
     - 8.6
   * - Lower third at the worst split, the rest plan cascade
     - 84.5%
     - 82.1%
     - 9.3
     - 9.4

Every scenario that is carried with the cycle model's loop is also carried
with the RTL loop, and the withheld ones stay withheld. The 40% band at the
worst split now misses the 85% issue mark, as the lower-third split already
did. The load sweep carries sparse late work up to 4.00 late evaluations a
window over 64 lines (4.32 with the model's loop), which still covers the
3.9 of the worst split. Dense late work is carried up to 2.77 as before.
These figures come from the cycle model without the lanes' bus limit. With
the limit (``kbcycle --full --loop 10 --table-read 6``, run record
``runs/late-side-study.md``) dense late work is carried at 2.05 late
evaluations a window and not at 2.76 (tail 20.0 lines); the sparse figures
do not change.

Block RAM band
~~~~~~~~~~~~~~

The band stays in distributed RAM, because no block RAM layout with six
EBRs a lane gives one evaluation a cycle while the band loads at the lane's
tile rate (one 32-pixel tile every two cycles). You can check this from the
port widths. An EBR delivers at most 36 bits a cycle, either one 36-bit read
(``PDPW16KD``) or two reads of at most 18 bits (``DP16KD``). A stage with
2-pixel cells needs 6 adjacent pixels of each of its rows, and a stage with
2-row cells uses 6 rows, so the largest block is 288 bits against 216 from
six EBRs. Words of 4 aligned pixels make it worse, because 6 pixels from a
column *c* with *c* mod 4 = 3 lie in three words.

Storing sums instead of pixels moves the limit to the write side. A row of
a block can come from one word only if every pixel is stored more than once
(3 pixels from *c* for 1-pixel cells and the pair sums at *c*, *c* + 2 and
*c* + 4 for 2-pixel cells need 42 bits together), and each EBR then has more
writes to take than its one write port, or in true dual-port mode the writes
take the ports that the reads need.

.. list-table::
   :header-rows: 1

   * - Layout
     - EBRs a lane
     - Evaluations a cycle
     - Limit
   * - Six row banks (row mod 6) of aligned 4-pixel words
     - 6
     - 1 cycle for 1-pixel cells with *c* mod 4 < 2, otherwise 2 or 3
       (about 1.9 cycles an evaluation for uniform positions and widths)
     - Read width
   * - Six row banks in true dual-port mode, pixel pairs and pair sums at
       every column (960 words of 18 bits)
     - 6
     - 1 after the load
     - 480 write cycles a band on the read ports, with no evaluation
   * - Twelve banks (row mod 6, and ⌊*c* / 4⌋ mod 2 of 4-pixel words stored
       at every even column)
     - 12
     - 1, with one write a cycle per EBR during the load
     - 7 x 13 + 33 = 124 EBRs for the late side
   * - Distributed RAM, this design
     - 0
     - 1
     - 96 ``TRELLIS_DPR16X4`` a lane for 24 rows in a ring of four tile
       columns, 112 for 28 rows

The 28-row band and segments of up to five window rows, which the cycle
model uses, are not in this RTL. In distributed RAM they would raise a lane
from 96 to 112 ``TRELLIS_DPR16X4``, so they wait for a decision on the band
storage.

Table area
~~~~~~~~~~

The tables cannot come down to 1,500 LUTs while every lane may read every
RAM in every cycle. Mapped to ``LUT4`` without wide muxes (``synth_ecp5
-nowidelut``), a 4:1 select takes 3 LUTs a bit and a 3:1 select 2, so the
62 RAM ports' 11-bit addresses take 31 x 11 x (3 + 2) = 1,705 LUTs. A lane's
response is an OR of 31 cleared registers (see "Late tables"), which is 10
LUTs a bit or 630 for seven lanes. The 217 grants, the select bits, the port
enables and the write enable add about 450, so the selects alone come to
about 2,800 ``LUT4``.

.. list-table::
   :header-rows: 1

   * - Version
     - ``LUT4``
     - ``CCU2C``
     - Flip-flops
     - DP16KD
   * - 1, response select from 31 shared registers, binary address select
     - 3,978
     - 9
     - 771
     - 31
   * - 2, response registers for every lane, address select on decoded grants
     - 2,877
     - 9
     - 2,320
     - 31

Both figures come from ``yosys -p "read_slang --top kb_late_tables ...;
synth_ecp5 -nowidelut -top kb_late_tables; stat"``. Version 2 trades 1,549
flip-flops for 1,101 ``LUT4``, and it reads no more RAM ports than version 1.
It misses the 2,800 ``LUT4`` target by 77. The count moves by up to 350
``LUT4`` with small logic changes elsewhere in the unit, such as the reset of
the return flags, because the mapper trades LUTs for depth on the path from
the grants to the RAM addresses. An AND-OR address select of the same grants
came to 3,903.

Strip depth
~~~~~~~~~~~

The strip depth (``strip_rows``) stays at 64 rows for scales 0 and 1. The strip buffer needs a
power of two of 4-row bands, and with 48 rows it stops at "no bank map for
scale 0". Under Verilator with ``-Wno-fatal`` the build went on and ``make
strip-test pyramid-test`` failed (strip 0: 7 of 63 checks, strip 1: 5 of 63,
pyramid: 3 of 65), on 2026-12-21. The cycle model (``kbcycle --full
--strip-rows 48,48,32,32,32,32,32,32,32``) carries and withholds the same
scenarios at 48 rows as at 64, with peaks of at most 34 rows on scales 0 and
1 in the carried ones. With the RTL loop the worst split peaks at 36 rows on
scale 1 (one frame of ``--scenario split-248 --loop 10 --table-read 6``).
