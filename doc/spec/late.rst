Late stages
-----------

The late side evaluates the stages from 8 to the last stage for the windows
that pass stage 7 in a scanner. It has three units on the engine clock. The
segment scheduler (``kb_segment_scheduler``) takes the scanners' survivors,
groups the survivors of eight window rows at a time into segments of up to
96 columns and hands every segment to an idle lane. Each of the four lanes (``kb_late_lane``) copies its segment's band
of the strip into a local cache and evaluates the segment's windows one weak
classifier per cycle. The lanes read their responses from 31 shared table
RAMs (``kb_late_tables``), and the accepted windows go to grouping.

Area
~~~~

Synthesized alone with ``synth_ecp5 -nowidelut``, a lane takes 3,884 LUT
sites and three DP16KD, counting a ``CCU2C`` as two sites and a
``TRELLIS_DPR16X4`` as six (run record ``runs/late-lane-compact.md``),
against 4,102 LUT sites and two DP16KD before that change. Its
32-row band takes 2,564 of them, 128 ``TRELLIS_DPR16X4`` among them (run
record ``runs/late-band-32.md``). The segment scheduler takes 3,101 LUT sites,
seven DP16KD and one ``MULT18X18D`` (run record
``runs/late-scheduler-timing.md``), against 8,979 sites and six DP16KD for
the first group-sweep scheduler and 1,837 and two for the one-row scheduler
before it, and the late tables 2,895 LUT sites and 31 DP16KD (run record
``runs/late-tables-scheduler-area.md``). In the whole-design synthesis with
the first group-sweep scheduler the seven lanes took 28,781 LUT sites and
the scheduler 8,973, and the design packed to 83,013 of 83,640
``TRELLIS_COMB`` (99%) with 194 of 208 DP16KD. With the present scheduler
it packed to 76,346 (91%) with 195 DP16KD (commit 3c8e186, run record
``runs/pnr-3.md``), and with the smaller lane as well to 74,755 (89%) with
202 DP16KD (commit 977b090, run record ``runs/pnr-4.md``). That does not
route (review case E6). The band cannot move into six EBRs
a lane (see "Block RAM band"
below), and the tables are at the floor of their selects (see "Table area").

Segments
~~~~~~~~

The window rows of a scale are taken in aligned groups of eight. Group *g*
holds window rows 8 *g* to 8 *g* + 7 and shares the band from row
*T* = 8 *g*, so that every window of the group lies in a lane's 32-row band.
The scheduler keeps the survivors of each window row in a list of their
own, in ascending column order, because the scanner delivers a row from left
to right. A segment is built from the head group of a scale, which is the
group of its head row (the lowest window row with a waiting survivor, see
"Keep row"):

1. The segment starts at the lowest column *x*\ :sub:`0` among the heads of
   the group's lists, with the band start *b* = 8 ⌊*x*\ :sub:`0` / 8⌋.
2. It takes from every list of the group the windows with a column of at
   most *b* + 72, in ascending column order across the lists, up to 128
   windows. Of two windows in the same column, the one in the upper row goes
   first.
3. The band has *R* tile rows, decided from the heads before the first
   window leaves. With *o* the row offset from *T* of the lowest list whose
   head column is at most *b* + 72, *R* = ⌈(*o* + 24) / 4⌉, which is 6 for
   *o* = 0, 7 for *o* = 1 to 4 and 8 for *o* = 5 to 7. When the window limit
   cuts the segment before it reaches that list, the band has more tile rows
   than its windows need.

A segment cut at the limit leaves a prefix of every list, and the rest waits
for the next segment of the group. Every window of a segment lies in columns
*b* to *b* + 95 and rows *T* to *T* + 7, and the windows are in ascending
*x*. A segment holds only survivors that had arrived when the scheduler read
the scale's state at the visit that began the group read.

Let *L* be the group's last window row, 8 *g* + 7, or the scale's last
window row *h* - 24 when that is lower (*h* is the scale's height). A segment
of the head group may be formed when any of these holds:

* The scanner has moved past row *L*, that is the ``row_end`` of row *L* has
  arrived.
* The scanner is in row *L* and its newest survivor in that row has a column
  above *b* + 72, so every window of row *L* up to *b* + 72 has been decided.
* The scale's storage is full (see "Segment scheduler").
* The scale's strip is within 3 rows of an overrun:
  ``rows_written[k]`` + 3 ≥ *y*\ :sub:`0` + *D*, where *y*\ :sub:`0` is the
  scale's head row and *D* the strip depth (64 rows for scales 0 and 1, 32 for
  the others).

The full scale is taken when the scheduler checks the band, a cycle before it
decides, and the other three conditions from the scale's state as the visit
that starts the group read found it (see "Dispatch").

Segment scheduler
~~~~~~~~~~~~~~~~~

Input 0 takes scanner A (scale 0) and input 1 scanner B (scales 1 to 8).
Each input must deliver the entries of a scale in row order, with one
``row_end`` for every window row, as the scanners do. Scanner B may
interleave its scales at any point. ``keep_row``, ``frame_done`` and the
segment rule rely on this order. A scale is complete when the ``row_end`` of
window row *h* - 24 arrives, or at ``frame_start`` when its width or *h* is
below 24, because the scanner skips a scale without windows.

Survivor storage
^^^^^^^^^^^^^^^^

The survivors are stored in three regions of 1,024 places, one for scale 0,
one for scale 1 and one shared by scales 2 to 8. A region is two DP16KD used
as 1,024 words of 34 bits, which hold the column (11 bits), the score after
stage 7 (12 bits, the width the scanner gives it), the place of the next
survivor of the same scale (10 bits) and a link flag for the free stack.

Each scale keeps one place open for its next survivor. A survivor is written
into the open place together with a pointer to a newly taken free place,
which becomes the open place. The survivors of a scale thus form one chain
in arrival order, and the list of window row *r* runs from its head to the
place that was open when the ``row_end`` of row *r* arrived. A segment reads
a list from its head by the pointers and frees each place as its window
leaves, so a scale fills by the number of its waiting survivors.

.. list-table::
   :header-rows: 1

   * - Scale
     - Places
     - Survivors at most
   * - 0
     - 1,024
     - 1,023
   * - 1
     - 1,024
     - 1,023
   * - 2
     - 384
     - 383
   * - 3
     - 256
     - 255
   * - 4
     - 128
     - 127
   * - 5 to 8
     - 64 each
     - 63 each

A scale is full when its waiting survivors and its open place fill its
places. A region takes a free place from a cache of one place, then from
the places not yet used in the frame, then from a stack threaded through the
pointers of the free places, whose link flag marks the bottom of the stack.
A freed place goes into the cache, or onto the stack when the cache is full.
The stack is read back into the empty cache while the dispatcher is not
working on a group of that region. A region's memory is written a cycle after
the survivor is taken or the place freed, and the stack is not read in that
cycle.

The row end of every window row goes into a row end table of 64 rows for
scales 0 and 1 and 16 rows for the others, which is the seventh DP16KD of
the scheduler. With each row end the scheduler also keeps one bit, set when
the row holds a survivor that no group read has taken in. The heads left by
earlier segments of the head group are kept for each scale and row of its
group in distributed RAM, together with the rows that the last group read
took in and which of them still hold survivors.

An input is not ready while the entry's scale is full, while its region has
no place in the cache and no unused place, or while its ring is full, which
is when the scanner's row is 62 rows (14 for scales 2 to 8) past the first
row *T* of the head group. The row end that fills the ring marks it full,
and the visit that moves the head group on clears the mark. These stalls do
not depend on the entry. Input 1 is also not ready while input 0 offers a
``row_end``, because the two share the row end table's write port.

Dispatch
^^^^^^^^

The scheduler visits the scales in turn, one a cycle, and every visit takes
three cycles. The first reads the scale's input state, head row, group state
and row-end bits. The second moves the head row past the rows of its head
group that hold no waiting survivor, up to the next group or the scanner's
row, and decides whether the head group may give a segment, which it may
when a row at or after the head row holds a waiting survivor and a condition
of "Segments" holds. The strip condition counts only when the head row stays
where it was, because it is judged from the head row before the move, and it
is judged again at the next visit otherwise. The third cycle may begin the
group read. The scheduler rates such a scale, as scanner B does, with

.. math::

   d_k = \min(64, \max(1, y_0 + D - w)) \cdot P_k

where *y*\ :sub:`0` is the scale's head row, *w* is ``rows_written[k]`` and
*P*\ :sub:`k` is 8, 11, 16, 23, 32, 45, 64, 91 and 128 for scales 0 to 8.
The lowest *d*\ :sub:`k` of a round wins, and a lower scale wins a tie. The
choice is made again every nine cycles, and the group read of the chosen
scale begins in the third cycle of its next visit when a lane is idle and no
longer loading a band. That visit must have read the scale after the
dispatcher left it, and a ``row_end`` of the scale taken during the first two
cycles of the visit defers the group read to the following visit. A scale
whose group is being merged is rated as well once a head of the group has
passed the band or the window limit has cut the segment, so that the next
segment of the group is already chosen when the dispatcher leaves. Its
*y*\ :sub:`0` is then the head row that the group read began with.

The dispatcher first reads the row ends of the group from row *T* - 1 (nine
cycles), then the first entry of each row and the entry after it. It then
takes *b* and the band of every head, decides *R* and whether the group may
close, and sends the first window about 25 cycles after the group read
began. The lane is taken a cycle before the decision. When the group may not
close, which happens only when the scanner is in row *L*, the scale is tried
again only when a survivor of row *L* arrives beyond that *b* + 72, when
another condition of "Segments" holds, or when the head group changes. A
segment goes to the lowest lane that is idle and no longer loading a band.
An idle lane has an empty window queue of 128 windows, so it takes the whole
segment without holding the transfer.

The windows are merged at one a cycle. The order of the rows' heads is kept
from one cycle to the next, and only the row that has just given a window is
compared with the others. The row that goes next is held in a register, the
row after it is found from the kept order, and the compare of the new head
only chooses between the two. A row taken in two consecutive cycles makes
the merge wait a cycle, because the entry after its new head is still being
read. Each window goes out as ``window_t`` with its scale, column, row *T* +
*o* and score, together with ``lane_band_top`` = *T* and ``lane_band_rows`` =
*R*, and the last window of the segment is marked with ``lane_last``. Only
one segment is sent at a time.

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
   * - ``rows_written``
     - in
     - ``row_t [SCALES]``
     - Complete rows of each scale's strip
   * - ``lane_valid``, ``lane_ready``
     - out, in
     - 7 bits each
     - Transfer to lane *l*
   * - ``lane_window``, ``lane_last``
     - out
     - ``window_t``, 1 bit
     - Window for the lanes, last window of its segment
   * - ``lane_band_top``, ``lane_band_rows``
     - out
     - ``row_t``, 4 bits
     - Band top *T* and tile rows *R* of the segment, with every window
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

The late side needs a window row of scale *k* until every survivor of that
row has been sent and its lane's band loaded. ``keep_row[k]`` is the lowest
of:

* the scale's head row, which is the row of its oldest waiting survivor, or
  the row that the scanner is producing when no survivor waits,
* for every segment of scale *k* that a lane is still loading, the head row
  that the scale had when its group read began.

A lane term is a window row and not the band top *T*, because the band rows
above the segment's first window row are loaded but read by no window. The
two terms must be of the same kind: a lane term of *T* with a queued term of
the survivor's row would let ``keep_row`` fall at a dispatch, and the strip
would flag an overrun of rows that no window needs.

The head row never passes a waiting survivor or the scanner's row and never
falls. A lane stops counting in the cycle in which it has received its last
window and its ``band_loaded`` is high. ``keep_row[k]`` is set at every
visit of scale *k* and holds between visits, so it follows the lanes with a
lag of at most 10 cycles and the head row with a lag of at most 12 cycles,
and it is never higher than the true value. ``keep_row`` is 0 from
``frame_start`` until the scale's first visit. It is all ones after reset,
after ``frame_abort``, during a frame with ``scan_enable`` low and, for the
whole frame, for a scale with a side below 24, so that the late side holds
no strip rows then.

The head row of a scale never falls, so a scale's lane terms rise with the
order of its dispatches and none is above the head row. The lowest lane term
is therefore the one of the oldest lane still loading a segment of the
scale, and ``keep_row[k]`` is that term when there is one and the head row
otherwise.

Late lane
~~~~~~~~~

Band cache
^^^^^^^^^^

The band cache (``kb_late_band``, inside the lane) holds 32 rows by 32
columns of the segment's band, so that one segment can hold windows of up to
nine consecutive window rows. It is a ring of four tile columns, and the
segment's band of up to 96 columns passes through it while the lane works.
The band is stored in 64 banks of distributed RAM, each 16 words of 8 bits
(128 ``TRELLIS_DPR16X4``).

Band rows are counted from the segment's band top *T*, a multiple of 4, so
band row *g* (0 to 31) is row *T* + *g* of the scale. Band columns are
counted from the band start *b*, a multiple of 8, so band column *c* is
column *b* + *c*. Row bank *i* (0 to 7) holds the band rows with *g* mod 8 =
*i*, and column bank *j* (0 to 7) the band columns with *c* mod 8 = *j*.
Band pixel (*g*, *c*) is at address 4 (⌊*c* / 8⌋ mod 4) + ⌊*g* / 8⌋ of its
bank. Tile column *k* of the band (band columns 8 *k* to 8 *k* + 7) therefore
lands in ring column *k* mod 4 and overwrites tile column *k* - 4. Any 6 x 6
block lies in 36 different banks, and a tile writes 32 different banks in one
cycle.

A tile is written in the cycle it arrives, one tile a cycle. Tile row *t*
fills row banks 4 (*t* mod 2) to 4 (*t* mod 2) + 3 at word 4 (*k* mod 4) +
⌊*t* / 2⌋. Writes are ignored while ``rst`` is high.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Description
   * - ``write_valid``
     - 1
     - Write the tile in this cycle
   * - ``write_column``
     - 4
     - Tile column *k* of the band (0 to 11). Only *k* mod 4 addresses the
       ring
   * - ``write_tile_row``
     - 3
     - Tile row *t* (0 to 7), band rows 4 *t* to 4 *t* + 3
   * - ``write_tile``
     - 256
     - The tile of 4 rows by 8 columns. Pixel (*r*, *p*) is at bits
       8 (8 *r* + *p*) + 7 to 8 (8 *r* + *p*), with *r* counted from the top
       and *p* from the left, and is band pixel (4 *t* + *r*, 8 *k* + *p*)

A weak classifier's block starts at band row *o* + *fy* and band column
*x* + *fx*. Here *o* (0 to 8) is the window's row offset from *T*, *x* (0 to
72) its column offset from *b*, and (*fx*, *fy*) and (*w*, *h*) are the
stage's feature position (0 to 23) and cell size (1 or 2). The block is
3 *w* columns by 3 *h* rows of nine cells. Because the feature never leaves
the window (*fx* + 3 *w* ≤ 24 and *fy* + 3 *h* ≤ 24), the block lies in band
rows 0 to 31 and band columns 0 to 95. The window's offsets are given one
cycle before the feature.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Cycle
     - Description
   * - ``read_offset``
     - 7
     - *n* - 1
     - Window column offset *x* from *b*
   * - ``read_row``
     - 4
     - *n* - 1
     - Window row offset *o* from *T* (0 to 8)
   * - ``read_x``, ``read_y``
     - 5 each
     - *n*
     - Feature position *fx* and *fy*
   * - ``read_w2``, ``read_h2``
     - 1 each
     - *n*
     - Cell width 2 and cell height 2
   * - ``pattern``
     - 8
     - *n* + 3, not registered
     - Local binary pattern of the block

The pattern is the one given in the detection arithmetic (section
"Feature"). Each of the nine cell sums is the sum of its *w* x *h* pixels,
the eight border cells are compared with the center using "greater than",
and the results are weighted 1, 2, 4, 8, 16, 32, 64 and 128 in raster order,
from the top-left cell, with the center skipped.

A read returns the pattern of whatever the banks hold, so the lane must read
a block only when all its tiles have been written and none has been
overwritten by the ring. Reads and writes may happen in the same cycle. The
banks are read in cycle *n* + 1, so a read sees every tile written up to
cycle *n*, and a bank written in cycle *n* + 1 gives either its old or its
new word. The lane must not write a tile that the read needs in that cycle.

A block is put in order with small selects. In each direction the even and
the odd banks form two rings of four, and each ring is turned so that its
three places hold the block's cells in that direction. A place of double
cells adds the same place of both rings. For single cells each place takes
one ring only, which puts the second cell in place 2 and the third in place
1, and the pattern bits are put back in raster order last. The banks are
read and the column rings turned in cycle *n* + 1. In cycle *n* + 2 the cells
of every row bank are summed across and the row rings are turned. In cycle
*n* + 3 the cells are summed down, the center is picked from the nine sums
and every cell is compared with it.

Band load
^^^^^^^^^

The scheduler sends a segment's windows in ascending column order, with the
window rows mixed. Every window comes with the segment's band top *T*
(``entry_band_top``, a multiple of 4) and the number of tile rows *R*
(``entry_band_rows``, 6 to 8) that the band needs. The lane takes *b*, *T*
and *R* from the first window of a segment and ignores the values that come
with the later windows. A window at column *x* and row *y* then has the column
offset *c* = *x* - *b* and the row offset *o* = *y* - *T*.

The lane drops a window and sets ``entry_error`` when any of these holds:

* *T* is not a multiple of 4, or *R* is below 6 or above 8. Every window of
  the segment is then dropped.
* *o* is below 0, or *o* + 24 is above 4 *R*. The largest offset is therefore
  0, 4 or 8 for *R* of 6, 7 or 8.
* *c* is below 0 or above 72.
* *x* is below the column of the last window of the segment that the lane
  took into its queue.

A dropped window is not evaluated or counted and adds no tile column to the
load. Its ``entry_last`` still ends the segment, and a segment whose windows
are all dropped loads nothing. The first window sets *b*, *T* and *R* even
when it is dropped.

The first window of a segment starts the load. The lane requests the tiles
column by column from tile column *b* / 8, and in each column tile rows
*T* / 4 to *T* / 4 + *R* - 1 in that order, which it writes as band tile rows
0 to *R* - 1. It loads only the tile columns that the windows taken into the
queue need, ⌈(*x*\ :sub:`last` - *b* + 24) / 8⌉ of them with *x*\
:sub:`last` the column of the last of them, at most 12. A segment therefore
costs at most 12 *R* tiles, which is 72, 84 or 96. The lane writes a whole
tile in the cycle it arrives and issues a new request in every cycle that the
crossbar accepts one and the ring has room. A window joins the issue slots
once every tile row of its last tile column is written, so evaluation starts
while the band is still loading.

A window at column offset *c* uses tile columns ⌊*c* / 8⌋ to
⌊(*c* + 23) / 8⌋, three or four of them. Tile column *k* overwrites tile
column *k* - 4 in the ring, so the lane requests its first tile only when
*k* < *f* + 4, where *f* is the first tile column of the oldest window of the
segment that is not finished: the lowest of the windows in the slots, or,
with every slot free, the window at the front of the queue, or, with the
queue empty too, the last window taken into the queue. The windows of a
segment are taken in ascending *x* and fill the slots in that order, so *f*
never falls while the segment lasts, and a value of *f* that lags by a few
cycles only delays a request. A window with four tile columns fills the ring,
which therefore always has room for the window at *f*. Evaluations still in
flight for a finished window may read a column that a new tile has
overwritten, and they are discarded by their epoch as before.

A window reaches the queue's front register three cycles after it is taken
(see "Issue"), and on its way there it is seen by none of the terms above.
The lane therefore holds *f* while the queue holds a window and its front
register is empty. Without this hold, the second of two windows taken in
consecutive cycles lets *f* pass the first.

With dense windows the ring holds the windows of at most nine consecutive
column offsets (those whose first tile column is *f*, and the aligned one
after them) before the oldest must finish, in every row of the band. With
windows further apart it holds one window with four tile columns, or two with
three. The cost in issue rate is measured with the cycle model's ring option
(rates chapter). ``make late-ring`` checks the ring rule with a testbench of
its own, which tracks every window's evaluations and fails when a tile column
is requested or written while the window it replaces is unfinished.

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
     - Read the slot's column and row offsets, stage and epoch, and address
       the stage parameter RAM with the slot's next stage, or with the stage
       that a replay takes from the replay queue
   * - 2
     - Split *s* - 8 into table RAM and slot, and add the block position to
       the window's column and row offsets
   * - 3
     - Address the 64 banks, read them and turn the column rings
   * - 4
     - Sum each row bank's cells across and turn the row rings
   * - 5
     - Sum down the cells, pick the center and compare every cell with it,
       put the pattern in raster order, drop evaluations of a finished
       window, register the table request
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
margin, and a window with no result yet takes its starting score. The lane
takes the new score whenever an evaluation of the same slot is in cycle 9,
without waiting for its outcome, because when that evaluation is lost or no
longer current, the one behind it is not current either.

Issue
^^^^^

A lane has 16 slots and a queue of 128 windows, so it takes a whole segment
without holding the scheduler's transfer. The queue is a DP16KD of its own,
and with the parameter RAM and the output queue (see "Counting and output") a
lane has three DP16KD. A queue word holds the
window's last tile column, its column in the tile, its row offset and its
starting score (29 bits). The RAM is read one word ahead into a front and a
next register, and the fill decides on the front register. A window taken
into an empty queue in cycle *n* is written in that cycle, read in cycle
*n* + 1 and in the front register in cycle *n* + 3, which is the first cycle
in which it can fill a slot. The lane fills at most one slot a cycle, and
windows behind the front keep that rate.

A slot holds a window's column and row offsets in the band, its starting
score, its score after its last result, its next stage to issue, an epoch
bit and a replay flag. The starting score and the result have separate
registers, because a fill and a commit can write different slots in the
same cycle. In every cycle the lane chooses at most one slot:

1. The slot that lost a table read earliest among those waiting for a
   replay, if the lane's turn at the tables will come 6 cycles later (the
   choice-to-request delay). Lost slots wait in a 16-entry queue in the
   order of their losses, each with the stage it lost.
2. Otherwise the next slot after the last one issued that has a stage left
   to issue and no replay pending, round-robin.

A slot issues stage after stage without waiting for results, up to the
last stage of the cascade. With 10 or more windows in the slots the
round-robin leaves each window one evaluation in flight, and with fewer it
issues successive stages of the same window back to back (speculative
issue). The lane stops issuing
while its output queue holds 22 or more of its 32 windows, so accepted
windows can never overflow it.

Results are checked in stage order, because evaluations of one window reach
cycle 9 in the order they were issued. A result counts only when its epoch
bit matches the slot's. In cycle 9:

* A lost table read flips the epoch and sets the replay flag, and the replay
  issues the lost stage again. The later stages of that window in flight no
  longer match and are discarded.
* A won read adds the response to the score. When the score is below the
  stage's threshold the window is rejected, and when the stage is the last
  one the window is accepted. Either frees the slot and flips the epoch, so
  the window's speculative evaluations are discarded.

Cycle 5 drops an evaluation whose epoch no longer matches before it reaches
the tables. A slot that is chosen in the cycle in which its window finishes
or starts a replay does not issue.

Counting and output
^^^^^^^^^^^^^^^^^^^

``evaluation_committed`` is high for one cycle for every won read that is
committed. A window rejected after stage *s* therefore counts *s* + 1 - 8
late evaluations and an accepted one the stage count less 8. A window that
the lane drops counts none, and neither do replays and discarded speculative
evaluations. The scheduler adds the lanes' pulses into
``late_evaluations``.

An accepted window leaves on the detection port as ``window_t`` with its
scale, *x* = *b* + *c* and *y* = *T* + *o* from its column offset *c* and row
offset *o*, and the score after the last stage.

The output queue keeps the low 36 bits of each window (the score, *y* and the
low 8 bits of *x*) in a DP16KD and the other 7 in distributed RAM. The block
RAM is read at the head that the next cycle will have, and a window written
to that place in the same cycle is taken from a register instead, so
``detection`` shows the window at the head in every cycle, also while
``detection_valid`` is low, as it did with the whole queue in distributed
RAM. The queue works out its next head, count, valid and bypass both for a
window taken and for one held, and ``detection_ready`` picks between them in
``kb_scanner_pick``, one LUT4 a bit, so the ready from grouping reaches the
queue's registers and the block RAM's read address through one LUT.
``detection_valid`` is a register. Simulation assertions compare the picked
state with the plain form in every cycle.

Frame control
^^^^^^^^^^^^^

The lane takes the stage count from ``frame_config.stage_count`` at
``frame_start``. ``frame_abort`` empties the slots, the window queue with its
front and next registers, and the output queue at once. The lane then
refuses windows for 17 cycles and until its outstanding tiles have arrived,
and is idle within 64 cycles.

When the stage count is 8 or less the scanners accept or reject every window
themselves and send no survivors, so the scheduler normally gives the lanes
nothing. A window that still reaches a lane in such a frame is dropped in
the cycle it is taken, and it does not set ``entry_error``. The lane takes
such windows at one a cycle (``entry_ready`` is high except during the hold
after ``frame_abort``) and starts no segment. It requests no tile, reads no
table, commits no evaluation and detects no window. ``idle`` and
``band_loaded`` stay as they are with no segment, so the lane holds no strip
rows for these windows. A window of the previous frame that is still in the
queue at a ``frame_start`` with a stage count of 8 or less is dropped at the
front of the queue once its tile columns are loaded.

``entry_error`` is cleared by reset and by ``frame_start``. Once a window has
been dropped under the rules of "Band load", it stays set until the next
``frame_start``.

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
     - Idle, or the last window received and the tile columns of the
       windows taken loaded
   * - ``entry_valid``, ``entry_ready``, ``entry_window``, ``entry_last``
     - in, out, in, in
     - 1 bit, 1 bit, ``window_t``, 1 bit
     - Windows of a segment from the scheduler, in ascending *x*, and the
       last window of the segment. ``entry_ready`` does not look at the
       reset, so it can be high in reset, where the scheduler's
       ``entry_valid`` is low and a window taken changes nothing
   * - ``entry_band_top``
     - in
     - ``row_t``
     - Band top *T* of the segment, a multiple of 4, with every window
   * - ``entry_band_rows``
     - in
     - 4 bits
     - Tile rows *R* of the segment's band, 6 to 8, with every window
   * - ``entry_error``
     - out
     - 1 bit
     - A window was dropped under the rules of "Band load" since the last
       ``frame_start``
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
in different RAMs. Each RAM is one DP16KD of 2048 x 9. Port A serves the
first ``LATE_PORT_A_LANES`` lanes (half of ``LATE_LANES``, rounded up) and
port B the others, one read per port per cycle. With four lanes, port A
serves lanes 0 and 1 and port B lanes 2 and 3.

Arbitration
^^^^^^^^^^^

Each port group has a turn counter that advances every cycle from reset and
counts from 0 to one less than the lanes on its port, 0 to 1 for each port
with four lanes. The lane whose position in its
group equals the counter holds the turn. Among the lanes of a group that
request the same RAM in a cycle, the first one counted from the turn holder
wins and the others lose. The turn counters are outputs (``lane_turn``), and
a lane issues a replay only when its request will meet its own turn. A
replayed evaluation therefore always wins, so an evaluation loses at most
once. A lane starts a pending replay within one turn of its port (as many
cycles as the port has lanes) of its loss when it has only one, and within
17 turns of its port (34 cycles with two lanes a port) in the worst case of
all 16 slots replaying.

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
second. Four lanes issuing on 85% of the cycles at 75 MHz give 255 million,
so the worst split is not carried and such a frame is withheld (README known
issue 2). Seven lanes gave 446 million, but the design with them did not
route.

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
     - 128 ``TRELLIS_DPR16X4`` a lane for 32 rows in a ring of four tile
       columns

Table area
~~~~~~~~~~

The figures of this section are for seven lanes, four on port A and three on
port B, except the last row of the table. The tables cannot come down to
1,500 LUTs while every lane may read every RAM in every cycle. Mapped to ``LUT4`` without wide muxes (``synth_ecp5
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
   * - 3, as 2 with four lanes, two a port, and a chain of 2:1 address selects
     - 1,393
     - 9
     - 1,338
     - 31

The first two figures come from ``yosys -p "read_slang --top kb_late_tables ...;
synth_ecp5 -nowidelut -top kb_late_tables; stat"``, and the third from the
whole-design ``make synth`` of 7a4f4ec (``tools/unit_breakdown.py``,
``runs/late-four-lanes.md``). Version 2 trades 1,549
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
