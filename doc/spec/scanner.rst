Strip read crossbar
-------------------

The crossbar (``kb_strip_crossbar``, engine clock) connects the seven strip
ports to six readers: scanner A, scanner B and the four late lanes
(``LATE_LANES``). Every response carries one whole tile (``tile_data_t``, 256
bits). Each scanner has its own return path. The lanes share one return bus.
The crossbar is written for up to seven lanes in groups of four
(``LANE_BUS_LANES``), lanes 0 to 3 on bus 0 and lanes 4 to 6 on bus 1, and
with four lanes bus 1 and group 1 are empty. A bus carries one tile a cycle,
so the crossbar accepts at most one request of each lane group in a cycle. A port serves one request per cycle. A port
that is marked in ``PORT_TWO_CYCLES`` serves one every second cycle, for a
strip that needs two cycles per tile. No port is marked, because every strip
buffer gives a tile every cycle.

Strip ports
~~~~~~~~~~~

A request is routed by its ``scale`` and by the low bit of its
``tile_column`` alone. Scales 0 to 4 are split by tile column parity, so a
scanner that fetches a row moves to the other port of its scale with every
tile column and leaves each port free in turn. Scales 1 and 2 share one pair
of ports and scales 3 and 4 another.

.. list-table::
   :header-rows: 1

   * - Port
     - Requests
     - Fixed reader
   * - 0
     - Scale 0, even tile columns
     - Scanner A
   * - 1
     - Scale 0, odd tile columns
     - Scanner A
   * - 2
     - Scales 1 and 2, even tile columns
     - Scanner B
   * - 3
     - Scales 1 and 2, odd tile columns
     - Scanner B
   * - 4
     - Scales 3 and 4, even tile columns
     - Scanner B
   * - 5
     - Scales 3 and 4, odd tile columns
     - Scanner B
   * - 6
     - Scales 5 to 8
     - Scanner B

Port 2 + *r* (*r* = ``tile_column[0]``) is read region *r* of the strip
buffer of scales 1 and 2, and port 4 + *r* read region *r* of the strip
buffer of scales 3 and 4. Both scales of a pair keep their rows in the same
banks, so the strip buffer picks the scale from the request and every port
has exactly one strip source (section "Strip buffers").

``STRIP_PORTS``, ``STRIP_LATENCY`` and ``PORT_TWO_CYCLES`` are in
``kb_pkg``. The strip buffers must agree with them. The crossbar takes ``PORT_TWO_CYCLES`` as the default of its parameter
``TWO_CYCLE_PORTS``.

The crossbar drives ``strip_request_valid[p]`` from registers, as the OR of
the registered scanner grant and the registered lane grants on the port. It
drives ``strip_request[p]`` from registers through one LUT level, which
picks the reader from the registered grant, and one eight-input select
(``kb_scanner_select``, four LUTs, two PFUMX and one L6MUX21 a bit). Inputs
0 to 6 of the select are lanes 0 to 6 and input 7 is the port's scanner.
Outside synthesis the select is a plain array index, and
``make scanner-select`` proves the two forms equal. The request is presented
for exactly one cycle, and the strip must take it, because the crossbar never
presents a request to a port marked in ``TWO_CYCLE_PORTS`` in the cycle
after the previous one. There is no ready on the strip side. The crossbar
samples ``strip_response[p]`` exactly ``STRIP_LATENCY`` (2) cycles after the
cycle in which the request was presented.

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Type
     - Description
   * - ``strip_request_valid[p]``
     - out
     - 1 bit
     - Request for port *p*, one cycle
   * - ``strip_request[p]``
     - out
     - ``tile_request_t``
     - Scale, tile row and tile column
   * - ``strip_response[p]``
     - in
     - ``tile_data_t``
     - The tile, ``STRIP_LATENCY`` cycles after the request

Reader ports
~~~~~~~~~~~~

Every reader port is a tile port as described in the engine connections. The
scanner ports are ``scanner_a_*`` and ``scanner_b_*`` and the late lanes use
the arrays ``lane_*[0:6]``.

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Type
     - Description
   * - ``*_request_valid``
     - in
     - 1 bit
     - The reader has a request
   * - ``*_request``
     - in
     - ``tile_request_t``
     - Scale, tile row and tile column
   * - ``*_request_ready``
     - out
     - 1 bit
     - The request is accepted in this cycle
   * - ``*_response_valid``
     - out
     - 1 bit
     - High exactly ``TILE_LATENCY`` (4) cycles after an accepted request
   * - ``*_response``
     - out
     - ``tile_data_t``
     - The tile, byte 8 *r* + *c* at row *r* and column *c* of the tile

``*_request_ready`` is decided in the cycle of the request, from the
request itself. You must therefore drive ``*_request_valid`` and
``*_request`` from registers, or through little logic after them, and must
not make ``*_request_valid`` depend on ``*_request_ready``. A reader can keep
its request or withdraw it while it is not accepted. A scanner must request
only its own ports (scale 0 for scanner A, scales 1 to 8 for scanner B),
because its requests for other ports are never accepted. A request with a
scale above 8 is never accepted either.

Every lane of a group receives its group's bus on ``lane_response``, so
``lane_response[l]`` also shows the tiles of the other lanes of the group.
Only the lane whose request was accepted sees ``lane_response_valid``. A lane
must take ``lane_response`` only in a cycle in which its own
``lane_response_valid`` is high.

While ``rst`` is high the crossbar accepts no request, presents no strip
request and drops the responses of requests accepted before the reset.

Timing
~~~~~~

A request accepted in cycle *a* moves through the crossbar as follows.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - *a*
     - The port is arbitrated and ``*_request_ready`` is high
   * - *a* + 1
     - ``strip_request`` is presented through the select from its registers
   * - *a* + 3
     - The strip delivers the tile and the crossbar selects it for the reader
   * - *a* + 4
     - ``*_response_valid`` and ``*_response`` leave their registers

The port number of each scanner's request and of each bus's request is
carried in registers to cycle *a* + 3, so the path from the strip data to a
response register is one eight-input select with a registered select. A
bus's port number is formed in cycle *a* + 1 from the registered grant.

Arbitration
~~~~~~~~~~~

In every cycle the crossbar serves the scanners first and then at most one
lane of each group. Group 0 is lanes 0 to 3 and group 1 is lanes 4 to 6, if
there are any. A
lane requests port *p* when its ``lane_request_valid`` is high and the scale
and tile column of its request select *p*, whether or not the port is free.

1. A port that is marked in ``TWO_CYCLE_PORTS`` and took a request in the
   previous cycle accepts nothing.
2. Otherwise the scanner that owns the port wins if it requests it.
3. A lane request is a candidate when rules 1 and 2 leave its port free and
   the lane's group may take the port. A group may take a port that it owns,
   and a port that no lane of the other group requests in this cycle.
4. Each group keeps its lanes in a service order and accepts the candidate
   that comes first in it. The accepted lane then moves to the end of the
   order, and the other lanes keep their places, whether or not they
   requested. After reset the order is by ascending lane number.

Every port has an owner group, which is group 0 after reset. The owner of
port *p* changes for the next cycle when a lane of the other group requests
*p* and either no lane of the owner group requests *p*, or a request of the
owner group was accepted on *p* in the previous cycle. A port that both
groups want therefore stays with its owner until the owner is served there,
and passes to the other group two cycles after that first service.

Two lanes are never accepted on one port, because a port that both groups
request may be taken only by its owner. The owner lets each group search
without waiting for the other group's choice, which keeps the ready path
short. A group that wants a port held by the other group gets it once the
other group has been served there.

A lane moves ahead of another lane in the service order only when the other
lane is accepted. A lane that waits is therefore passed only by lanes that
were ahead of it, and each of them goes behind it when it is accepted. In a
cycle in which the waiting lane is a candidate, the group accepts either that
lane or a candidate ahead of it. A lane can thus be passed in at most as
many of its candidate cycles as its group has other lanes, 3 with four lanes
in group 0. Cycles in
which the lane is not a candidate do not count, whatever the scanners and the
other lanes do in them.

This bound holds for any traffic, also when a lane withdraws or changes its
request. For every lane, count the cycles in which it requests, is a
candidate by rules 1 to 3 and is not accepted, and clear the count when the
lane is accepted and during reset. The count must never exceed the number
of other lanes in the lane's group, 3 for lanes 0 to 3.

The wait in cycles depends on the scanners, because a scanner always wins
its own ports (rule 2). A scanner that requests a port in every cycle keeps
every lane off that port for as long as it does so. The scanners fetch 7
tiles per 8 columns on average, but nothing bounds the gap between two cycles
in which a port is free of its scanner. The bound in cycles below assumes the
following:

* The scanner of port *p* leaves it free in at least one of every *F*
  consecutive cycles. Such a cycle is a free cycle of *p*.
* Every port takes a tile every cycle (no port is marked in
  ``TWO_CYCLE_PORTS``).
* Every lane keeps its request until it is accepted, as the late lanes do.

Take a lane of group *g* that requests *p* from cycle *t*, with
*n*\ :sub:`g` lanes in its group and *n*\ :sub:`h` in the other group *h*.
Group *h* can keep *p* from the lane only while *h* owns *p* and requests
it. The lanes of *h* on *p* are then candidates in every free cycle, so *h*
is served on *p* within *n*\ :sub:`h` free cycles, that is within
*n*\ :sub:`h` *F* cycles. The port passes to group *g* two cycles after
that service, and the next free cycle follows within *F* cycles, so the
lane's first candidate cycle comes at most (*n*\ :sub:`h` + 1) *F* cycles
after *t*. Group *g* then keeps *p* until it is served there, which happens
only in a candidate cycle of the lane. After each of the at most
*n*\ :sub:`g` - 1 candidate cycles that the lane loses, *h* may take *p*
once more, and the next candidate cycle comes at most
(*n*\ :sub:`h` + 1) *F* + 2 cycles later. The lane is therefore accepted
by cycle

.. math::

   t + n_g (n_h + 1) F + 2 (n_g - 1)

.. list-table::
   :header-rows: 1

   * - Lanes
     - Candidate cycles passed, at most
     - Wait in cycles, at most
     - Wait for *F* = 8
   * - 0 to 3
     - 3
     - 16 *F* + 6
     - 134
   * - 4 to 6
     - 2
     - 15 *F* + 4
     - 124

When no lane of the other group requests *p*, every free cycle is a candidate
cycle of the lane, and the lane is accepted in one of its first 4 free cycles
in group 0 (3 in group 1). In review case D1 (scanner A on port 0 in 7 of 8
cycles, lane 0 alone on port 0, lanes 2 and 3 on port 2) only lanes 2 and 3
can pass lane 0, at most once each, so lane 0 is accepted in one of its
first 3 free cycles of port 0, within 24 cycles.

A scanner is not limited by the crossbar. It limits itself, because it
fetches at most two column groups ahead of its evaluators (see the scanner
schedule), which is 7 tiles per 8 columns.

Consecutive column groups of a row lie at adjacent tile columns, so they go
to the two ports of their scale in turn. A scanner that streams a row
therefore requests each of the two ports in about 7 of every 16 cycles, and
a lane that waits for one of them finds it free in about half of the cycles.
The bound above still takes *F* = 8, because the 7 requests of a group can
come in consecutive cycles.

Bandwidth
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Reader
     - Ports
     - Peak tiles a cycle
     - Need at 1280 x 720, 60 frames a second
   * - Scanner A
     - 0, 1
     - 0.875 on the port of the current tile column
     - 697 x 160 column groups of 7 tiles a frame, 0.62 tile a cycle on
       average
   * - Scanner B
     - 2 to 6
     - 0.875 on the port of the current scale and tile column
     - 0.60 tile a cycle on average
   * - Each lane group
     - 0 to 6
     - 1 for the group, through its bus
     - Set by the lanes' band loads

A late lane takes whole tiles (256 bits), the same as the scanners. A half
tile a cycle would not carry the band loads, because a port reads a whole
tile for every request. The lanes load a 32-row band for a group of eight
window rows, at most 12 tile columns of 6 to 8 tiles a segment. In the cycle
model with the built arrangement and a tile a cycle (late stages chapter),
the plan cascade takes 5,203 segments of 85.0 tiles a frame, 0.35 tile a
cycle, and the 40% band (``band-40``) 0.54 over the frame and at most 1.34
within its heavy rows. Half tiles would double those requests, to 2.68 a
cycle in the band, more than one bus can return. These figures are for seven
lanes.

The four lanes share one bus, which gives them at most one tile a cycle. The
need comes in bursts, because every lane that takes a segment loads its first
tile columns at once. With seven lanes on one bus the top-level ``deadline``
scenario missed its deadline, so seven lanes had two buses. With four lanes
on one bus it passes (``runs/late-four-lanes.md``).

The price is one return select for each 256-bit return path: 256 LUTs for
scanner A's two ports and 1,024 LUTs each for scanner B and the lane bus,
2,304 LUTs in all (3,328 with the second bus of seven lanes). A LUT4 can pass at most two of its inputs as data, so a
select of five or more ports takes at least three LUTs a bit, and a select
of seven takes four.

Size and timing
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Measure
     - Value
   * - LUT4 (``synth_ecp5 -nowidelut``)
     - 4,224 with seven lanes: 3,328 in the return selects, 560 in the
       request selects and the rest in the arbitration. With four lanes and
       the parity ports the crossbar takes 2,829 in the whole design
       (``runs/strip-ports-parity.md``)
   * - PFUMX, L6MUX21
     - 1,816 and 908
   * - Flip-flops
     - 1,351
   * - CCU2C, distributed RAM, EBR, multipliers
     - 0
   * - Fmax out of context, ``-nowidelut`` netlist
     - 113.33 MHz
   * - Fmax out of context, ``make scanner-ooc``
     - 110.88 MHz

The other rows of the table are for seven lanes. The slowest path ran from a
lane's request through the port decode and the candidate search of the
service order into ``held_lane``, eight LUT levels
(``runs/crossbar-late-fixes.md``). With four lanes and the parity ports the
crossbar with both scanners places at 96.52 MHz out of context, and its
slowest path runs from scanner A's request through the port decode into
``held_lane``, 9 LUT levels (``runs/strip-ports-parity.md``).

Cell sums and local binary pattern
----------------------------------

The pattern of a weak classifier is formed in two places: in the stage
evaluators of the scanners, from the cell sums they build out of the column
stream, and in the band of every late lane, from the 6 x 6 block it reads.
Both follow the same rule. The nine cell sums *c*\ :sub:`u,v` (*u* the cell
column, *v* the cell row, each 0 to 2) are taken in raster order, element
3 *v* + *u*, and bit *k* of the pattern is set when border cell *k* is
greater than the centre cell (element 4). Bits 0 to 7 therefore compare
elements 0, 1, 2, 3, 5, 6, 7 and 8.

Early-stage scanners
--------------------

Each scanner (``kb_scanner``, engine clock) streams window rows of its
scales and evaluates stages 0 to 7 for every window, one window column a
cycle. You instantiate scanner A with ``FIRST_SCALE`` = ``LAST_SCALE`` = 0
and scanner B with ``FIRST_SCALE`` = 1 and ``LAST_SCALE`` = 8.

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Type
     - Description
   * - ``clk``, ``rst``
     - in
     - 1 bit
     - Engine clock and reset
   * - ``frame_start``, ``frame_abort``, ``frame_config``
     - in
     - as in the engine connections
     - Frame control
   * - ``frame_done``
     - out
     - 1 bit
     - High while the scanner holds no work of the current frame
   * - ``early_evaluations``
     - out
     - 32 bits
     - Early evaluations of the current frame, final when ``frame_done`` is
       high, cleared by ``frame_start``
   * - ``rows_written``
     - in
     - ``row_t [SCALES]``
     - Complete rows of each scale in the current frame
   * - ``keep_row``
     - out
     - ``row_t [SCALES]``
     - Lowest row the scanner still needs, all ones for a scale it does not
       need
   * - ``request_*``, ``response_*``
     - out, in
     - tile port
     - To the crossbar
   * - ``model_write_valid``, ``model_write``
     - in
     - 1 bit, ``model_write_t``
     - Loader broadcast
   * - ``survivor_valid``, ``survivor_ready``, ``survivor``
     - out, in, out
     - ``survivor_t``
     - Survivors of stage 7 and row ends, to the segment scheduler
   * - ``detection_valid``, ``detection_ready``, ``detection``
     - out, in, out
     - ``window_t``
     - Raw detections when *T* ≤ 8, to grouping

Schedule
~~~~~~~~

A scanner works on one window row at a time. Window row *y* of scale *k* is
ready when ``rows_written[k]`` ≥ *y* + 24. Scanner A takes the rows of scale 0
in order. Scanner B takes, among its scales with a ready row, the one whose
strip would overrun first. For scale *k* it rates

.. math::

   d_k = \min(64, \max(1, y_k + R_k - w_k)) \cdot P_k

where *y*\ :sub:`k` is the next window row to fetch, *R*\ :sub:`k` is
``strip_rows(k)``, *w*\ :sub:`k` is ``rows_written[k]`` and *P*\ :sub:`k` is
8, 11, 16, 23, 32, 45, 64, 91 and 128 for scales 0 to 8 (eight times the
line times per row). The lowest *d*\ :sub:`k` wins, and the lower scale wins
a tie. The rating and the choice take six pipeline cycles, so a choice is
used only seven cycles or more after the previous row start.

A row is fetched in column groups of 8 columns by 28 rows, seven tile
requests of tile rows ⌊*y* / 4⌋ to ⌊*y* / 4⌋ + 6 at one tile column. The
group is then sent to the evaluators one column a cycle, and the last group
of a row sends only the columns below the scale's width. Rows follow each
other with no gap, so the row overhead is zero cycles and a row of width *W*
takes exactly *W* column cycles. A group needs 7 tile cycles on a port that
gives a tile every cycle, which keeps up with 8 columns. On a two-cycle port
it would need 14. The groups of a row alternate between the two ports of
their scale, by the parity of their tile column.

The scanner holds at most three groups: one sending columns, one complete
and waiting, and one in flight. It starts a new group when no group is
waiting, or when one is waiting and the group being sent has at most
``TILE_LATENCY`` + 1 columns left, because the new group's first tile then
cannot arrive before the waiting group has moved on. It also starts a group
only while its output queue holds at most 448 entries.

.. list-table::
   :header-rows: 1

   * - Scanner
     - Columns a frame (1280 x 720)
     - Column cycles
     - Busy share of 720 line times
   * - A
     - 697 rows x 1,280
     - 892,160
     - 74.3% (76.8% of each line time while rows arrive)
   * - B
     - 846,561 over scales 1 to 8
     - 846,561
     - 70.5%

Keep rows
~~~~~~~~~

``keep_row[k]`` is the lowest window row of scale *k* whose tiles have not
all arrived. It starts at 0 at ``frame_start`` and goes up by one when the
last tile of a row arrives. After the last window row, and while the scanner
does not scan a frame, it is all ones. Rows that a tile carries above the
window row are read but never used, so the strip may overwrite them.

Evaluator pipeline
~~~~~~~~~~~~~~~~~~

The fetch keeps 24 of the 28 rows of a column group. The *y* mod 4 rows of
the last tile that the window uses take the places of the rows of the first
tile above the window, so window row *j* is row (*j* + *y* mod 4) mod 24 of
the column. Every stage evaluator (``kb_stage_evaluator``) receives this
column. The feature of stage *t* needs the six column rows from
*s* = *Y*\ :sub:`t` + (*y* mod 4) on, counted modulo 24. The evaluator takes
them in two steps, eight rows from row 3 ⌊*s* / 3⌋ on and then six of those
from row *s* mod 3 on. Eight blocks of three rows cover the column exactly,
so the first step is one eight-input select a bit. The scanner stores
*Y*\ :sub:`t` as ⌊*Y*\ :sub:`t` / 3⌋ and *Y*\ :sub:`t` mod 3 when the
parameter is written.

Instead of the 6 x 6 pixel block the evaluator keeps the cell-row sums of
the last five columns. When *w* = 2 each of them includes the column before,
so it is already the sum of a two-column cell. These hold every cell sum that
the block would give. A border cell is greater than the centre exactly when
its sum with the inverted centre carries out of 10 bits, and that carry is
the pattern bit.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - 0
     - Column leaves the fetch register
   * - 1
     - Eight rows selected from the feature's first block of three rows
   * - 2
     - Six rows selected
   * - 3
     - Cell-row sums of the column (one or two rows each)
   * - 4
     - Cell-row sums, with the previous column's added when *w* = 2, shifted
       into the five-column history (valid columns only)
   * - 5
     - Eight border cells and the inverted centre (one or two columns each)
   * - 6
     - Pattern, one carry a border cell
   * - 7
     - Pattern written to a 32-entry LUT RAM ring (valid columns only)
   * - 8
     - Pattern of the window whose last column left in cycle 0
   * - 10
     - Response from the stage table (two cycles), 0 for a stage at or
       above *T*
   * - 11 to 18
     - Stages 0 to 7 added and compared, one a cycle
   * - 19
     - Queue entry written

The pattern of window *x* is complete at column *x* + *X* + 3 *w* - 1. It
is held for 24 - *X* - 3 *w* valid columns, so every stage delivers the
pattern of window *x* when column *x* + 23 passes. The delay counts valid
columns, so gaps in the column stream do not move it.

A column leaves the fetch 19 cycles before the queue entry of the window
that it completes. Columns 0 to 22 of a row complete no window.

Tables and thresholds
~~~~~~~~~~~~~~~~~~~~~

Stages 2 *i* and 2 *i* + 1 share one DP16KD in 1024 x 18 mode. Word
128 *b* + *j* holds the responses of patterns 2 *j* (bits 8:0) and
2 *j* + 1 (bits 17:9) of stage 2 *i* + *b*, so a ``MODEL_RESPONSE_PAIR``
write is one word. Port A reads stage 2 *i* and takes the writes, port B
reads stage 2 *i* + 1. A ``MODEL_PARAM`` write for stage *t* < 8 sets the
stage's parameter register, with *Y* split into blocks of three rows and the
threshold saturated to 13 bits. Writes for stages 8 and above and
``MODEL_STAGE_COUNT`` are ignored, and the stage count is taken from
``frame_config`` at ``frame_start``. A write that arrives while a frame is
scanned corrupts the responses read in that cycle, which the loader never
allows. Parameters and tables are not reset.

Stage *t* is evaluated when the window passed every earlier stage and
*t* < min(*T*, 8). The score is the 18-bit sum of the responses so far, and
the window is rejected when it is below the stage's threshold.

The sum of at most eight 9-bit responses lies between -2,048 and 2,040, so
the scanner adds in 12 bits, compares with the threshold saturated to 13
bits and sign-extends the score to 18 bits in the queue entry. The scores and
decisions are those of 18-bit arithmetic. A stage at or above *T* reads 0
from its table, and a rejected window adds 0, so a score passes through the
later stages unchanged.

Output
~~~~~~

Each window row produces, in order, its surviving windows by ascending *x*
and then one ``row_end`` entry. A survivor carries ``row_end`` = 0, the
scale, *x*, *y* and the score after stage 7. A ``row_end`` entry carries
the scale and *y* of the row, with *x* and score 0. When *T* > 8 both go to
the survivor port. When *T* ≤ 8 the windows that pass stage *T* - 1 go to
the detection port as ``window_t`` with their score after stage *T* - 1, the
survivor port carries only the ``row_end`` entries, and no survivors are
sent. Scanner B interleaves its scales by row, and within a scale the order
is the order above.

Entries wait in a 512-entry queue in one EBR (row starts, windows and row
ends, 31 bits). Every entry passes through a fabric register before it is
decoded for the output ports. The queue works out its next read, count, head
and row-end phase both for a detection taken and for one held, and
``detection_ready`` picks between them in ``kb_scanner_pick``, so the ready
from grouping reaches the queue's registers and the EBR's clock enable
through one LUT. A simulation assertion compares the picked state with the
plain handshake in every cycle. When the queue holds more than 448 entries the
scanner starts no new column group, and it resumes when the queue drains.

A stall of the survivor or detection port costs the scanner one cycle of its
schedule for every cycle that the queue stays full. In the full-size runs of
``make scanner-full`` (2026-12-21), with rows arriving at the sensor's rate
and no stalls, scanner A kept at least 41 of its 64 strip rows free at every
row write and scanner B at least 8 of 32 on scale 2, its tightest scale.
Scanner A can therefore lose about 40 line times to stalls before scale 0
overruns, and scanner B about 16 (8 rows of scale 2). Scanner A has 387 spare
cycles in each line time to make up lost time. Scanner B finished 7,991 cycles
after the last row of its scales was written, well inside the 20-line gap. The
segment scheduler must accept survivors at their average rate, and only
stalls that the queue absorbs are free.

Evaluation count
~~~~~~~~~~~~~~~~

Every window adds the number of early stages it was evaluated at to
``early_evaluations``: *t* + 1 when it is rejected after stage *t*, and
min(*T*, 8) when it passes stage 7 or is accepted. The frame controller adds
the counts of both scanners.

Frame control
~~~~~~~~~~~~~

At ``frame_start`` a scanner clears its rows, queue, pipeline and count and
captures the scale sizes, ``stage_count`` and ``scan_enable``. A scale whose
width or height is below 24 has no window rows. ``rows_written`` must count
the new frame's rows from the cycle after ``frame_start``, because the
scanner rates its scales from then on. With ``scan_enable`` low the
scanner fetches nothing, sends nothing and keeps ``frame_done`` high.
``frame_abort`` empties the queue and the pipeline in the same cycle and
drops tiles that are still in flight, so ``frame_done`` is high in the next
cycle. During ``rst`` the scanner requests no tile, sends nothing and ignores
model writes.

``frame_done`` is high when the scanner is not scanning, or when every window
row of its scales has been fetched, the pipeline is empty and the queue has
been sent.

Resources and timing
~~~~~~~~~~~~~~~~~~~~

Each scanner was synthesized alone with ``synth_ecp5 -nowidelut``, as in the
whole-design flow, and placed and timed at 100 MHz out of context inside
``tb/unit/scanner/scanner_timing.sv``, which registers its inputs
(2026-12-21). A LUT site counts a CCU2C as two and a DPR16X4 as six.

.. list-table::
   :header-rows: 1

   * - Unit
     - LUT4
     - CCU2C
     - DPR16X4
     - FF
     - DP16KD
     - LUT sites
     - Fmax
   * - ``kb_scanner``, scanner A
     - 5,132
     - 799
     - 32
     - 8,336
     - 5
     - 6,922
     - 114.39 MHz
   * - ``kb_scanner``, scanner B
     - 5,550
     - 955
     - 32
     - 8,875
     - 5
     - 7,652
     - 120.95 MHz

The fetch receives ``request_ready`` late in the cycle, after the round trip
through the crossbar. It therefore works out its next request, its counters
and its row starts for a request that is taken and for one that waits, and
``request_ready`` picks between them in ``kb_scanner_pick``, one LUT4 a bit.
The conditions for the next group or row start are registered for both
outcomes and picked by the registered ready. ``request_ready`` thus reaches a
flip-flop of the fetch through at most two LUTs. The six tile slots load on
``load_tiles``, a registered copy of the transfer, so that their 1,536
enables do not draw the transfer's LUT away from the counters. Simulation
assertions compare these registers and starts with the state in every
cycle. On 5cbdcab scanner A takes 5,304 LUT4 and 8,390 FF at 118.98 MHz and
scanner B 5,737 LUT4 and 8,900 FF at 118.22 MHz out of context.

Each of the eight evaluators takes 650 LUT sites, 352 of them for the row
selects. The slowest scanner path runs from one stage's ``alive`` register
through the score adder and the threshold comparison to the next stage's
(8.74 ns in scanner A).

The crossbar alone and with both scanners was synthesized with the default
mapping and placed by ``make scanner-ooc`` (2026-12-21), with the two lane
buses but before the scanners took their present form (run record
``runs/crossbar-lane-groups.md``).

.. list-table::
   :header-rows: 1

   * - Unit
     - LUT4
     - Fmax
   * - ``kb_strip_crossbar``
     - 4,360
     - 107.04 MHz
   * - Crossbar and both scanners together
     - 17,518
     - 102.10 MHz

The slowest crossbar path alone then ran from a lane's request through the
arbiter into a group's start register (9.28 ns). With the service order of
"Arbitration", ``make scanner-ooc`` on 1f5d088 (``-nowidelut``) gives the
crossbar 110.88 MHz and the crossbar with both scanners 92.65 MHz
(``runs/crossbar-late-fixes.md``). The crossbar now forms each scanner's
ready from the request directly rather than as the OR of its grants, two LUT
levels for scanner B and three for scanner A. On 5cbdcab ``make scanner-ooc``
gives the crossbar 112.12 MHz (4,227 LUT4) and the crossbar with both
scanners 105.04 MHz (15,058 LUT4), whose slowest path runs from a lane's
request into ``held_lane`` (``runs/engine-ready-path.md``). With four lanes
on one bus (7a4f4ec) the crossbar with both scanners gives 95.30 MHz, and
with the ports split by tile column parity 96.52 MHz, on a path from scanner
A's request through the port decode and the candidate search of bus 0 into
``held_lane`` (``runs/strip-ports-parity.md``). A reader must still act on
``*_request_ready`` with little logic after it.
