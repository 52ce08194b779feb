Scalers and strip buffers
-------------------------

Eight scalers (``kb_scaler``, parameter ``SCALE`` from 1 to 8) build the
pyramid. Scaler *k* takes the ``pixel_t`` stream of scale *k* - 1 and
delivers the stream of scale *k* with the arithmetic of the section
"Lanczos-3 scalers" above, bit for bit. Four strip buffers
(``kb_strip_buffer``, parameter ``SCALE`` of 0, 1, 3 and 5) keep the recent
rows of the nine scales in block RAM and give the readers tiles of 4 rows by
8 columns. Every unit runs on the engine clock.

Scaler
~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``clk``, ``rst``
     - in
     - Engine clock and its synchronous reset
   * - ``frame_start``, ``frame_abort``, ``frame_config``
     - in
     - Frame control of the engine
   * - ``in_valid``, ``in_pixel``
     - in
     - Stream of scale *k* - 1, at most one pixel a cycle, no ready
   * - ``out_valid``, ``out_pixel``
     - out
     - Stream of scale *k*, at most one pixel a cycle, no ready
   * - ``frame_done``
     - out
     - High while the scaler holds no work of the current frame and has
       seen its last input pixel

The scaler reads ``frame_config.width`` and ``height`` of scales *k* - 1 and
*k* at ``frame_start``. The sizes of scale *k* must follow the integer rule of
the section "Scale sizes", because the scaler uses them as its output size.
Rows of its input are delimited by the ``first_column`` and ``last_column``
marks, and the frame ends with the pixel that carries ``last_row`` and
``last_column``. Every size from 1 x 1 upwards is handled, so a scale with a
side below 24 still delivers its rows to the next scaler. A scale with a zero
side delivers nothing.

Horizontal pass
^^^^^^^^^^^^^^^

The last six input samples of a row are held in a shift register. The first
sample of a row fills all six places, which gives the left-edge replication of
the clamped source index. Output column *i* is due when the input sample with
index *n*\ :sub:`i` + 3 arrives, so it is computed in the same cycle.

The scaler does not hold *n*\ :sub:`i` itself. It holds the lag, the number of
samples that the pending output still needs, with φ\ :sub:`i` and the 16-bit
fraction of *P*\ :sub:`i+1`. At ``first_column`` the lag is 3, because
*n*\ :sub:`0` = 0, and φ and the fraction are those of 13573 and 13573 +
92682. Each further sample lowers the lag by one, and the output is due when a
sample brings it to zero. The fraction then advances by 27146 (92682 - 65536)
and the lag becomes 1, or 2 when the fraction carries. Because *n* grows by 1 or
2 per output, at most one output is due per input sample. A down counter,
loaded with the output width at ``first_column``, stops the outputs of the row
and marks its last column.

The outputs whose last tap lies past the row end (*n*\ :sub:`i` + 3 > *N* - 1)
are at most two, since *n*\ :sub:`M-1` ≤ *N* - 2 for every *N*. Their excess
*e* = *n*\ :sub:`i` + 3 - (*N* - 1) is the lag left after the last sample for
the first of them, and one or two more for the second. The first is therefore
due when that lag is 1 or 2, and the second only when the lag is 1 and the
fraction does not carry, which gives it an excess of 2. The row end copies
the shift register into a flush register. One cycle later both outputs are
decided from the lag, and the flush register starts to move one place a cycle
towards the last sample, which it replicates. It holds in that first cycle
when the first excess is 1. The outputs are computed two and three cycles
after the last sample from the flush register taken one place on, which
gives the shift by *e*. The next row's first output needs its fourth sample,
so the flush never competes with it, even when rows follow each other without
a gap.

Vertical pass
^^^^^^^^^^^^^

The line buffer holds one 40-bit word per output column with the five
previous horizontal rows of that column, oldest in the low byte. When
horizontal row *r* streams past, the scaler reads the column word, takes its
five bytes and the new sample as the six taps, and writes the word back
shifted by one row with the new sample on top. Row 0 writes the new sample
into all five bytes, which gives the top-edge replication. Output row *j* is
produced while horizontal row *n*\ :sub:`j` + 3 streams past. A second lag,
with φ\ :sub:`j` and the fraction of *P*\ :sub:`j+1`, tracks *j* in the same
way, one step per horizontal row. It restarts at ``frame_start`` and at the
first row. Once this lag has gone below zero it stays there, so a row that
missed its output in a malformed frame never produces it later. A down counter
of the output rows that remain gives the last row and stops the outputs.

The column counter of the line buffer restarts at every ``first_column``.
A read is issued as a horizontal sample leaves the filter and its write-back
follows two cycles later. A read in the cycle of a write-back to the same
column gets undefined data from the EBR, whose two ports are independent. In a
frame of the configured sizes this happens only at an output width of 1,
whose rows arrive two or more cycles apart, because at width 2 or more a
column comes back after three cycles at the earliest. For that case the
written word is forwarded into the register that takes the read data.
Synthesis is told to ignore the collision (``no_rw_check``), which saves the
logic that it would otherwise add to keep the old data.

Latency and rate
^^^^^^^^^^^^^^^^

Both passes use the six-tap filter ``kb_scaler_filter``. It has five register
stages: coefficient look-up, multiply, two adder levels and the clamp. Taps 1
and 4 are never positive and the others never negative, so the look-up returns
magnitudes (``kb_lanczos_pkg::MAGNITUDE``, with the signs in ``NEGATIVE``), and
each MULT18X18D forms the unsigned product of 2\ *s* + 1 and a magnitude. The
coefficients of a phase sum to 256, so

.. math::

   \sum_{j=-2}^{3} c_{\varphi, j}\,(2 s_j + 1) = 2 a + 256,\qquad
   o = \operatorname{clamp}\left(\left\lfloor \frac{2 a + 256}{512} \right\rfloor, 0, 255\right)

where *s*\ :sub:`j` are the six taps. This is the rounded result of the
section "Lanczos-3 scalers" with no adder for the rounding constant. The first
adder level sums the centre taps 2 and 3, the outer taps 0 and 5 and the
negative taps 1 and 4. The second subtracts the negative sum. With a largest
odd sample of 511, the widths follow from the coefficient table.

.. list-table::
   :header-rows: 1

   * - Sum
     - Largest magnitude sum over the phases
     - Largest value
     - Bits
   * - Centre taps
     - 314
     - 160,454
     - 18
   * - Outer taps
     - 13
     - 6,643
     - 13
   * - Negative taps
     - 70
     - 35,770
     - 16
   * - Total
     - 326 positive, 70 negative
     - -35,770 to 166,586
     - 19, signed

The filter derives these widths from the table when it is elaborated. Only
the forwarding multiplexer lies between the line buffer output and its
register, because the EBR clock-to-output delay takes half the cycle. An
output pixel appears exactly 14 cycles after the input sample that completes
it, that is sample *n*\ :sub:`i` + 3 of row *n*\ :sub:`j` + 3. The one or two
outputs past a row end appear 16 and 17 cycles after the row's last sample.

A scaler uses twelve MULT18X18D and a line buffer of two EBRs, or three for
scalers 1 and 2, whose rows are wider than 512 pixels. The eight scalers take
96 multipliers, 18 EBRs and about 7,700 LUT sites under ``synth_ecp5
-nowidelut``, of which the two coefficient look-ups are about a quarter.

No scaler ever stalls, and none needs to. Each pass emits at most one pixel
per input pixel, in a fixed cycle, and the row-end flush uses cycles in which
no other output of that pass can be due. Scaler 1 therefore keeps up with the
luma stream at one pixel per cycle, and each later scaler with the stream of
the scaler above it.

Frame end
^^^^^^^^^

Output rows whose last taps lie below the last input row
(*n*\ :sub:`j` + 3 > *H* - 1) can only be produced after the frame's last
input row. There are at most two of them, for the same reason as in the
horizontal pass. After the last row has passed the vertical stage, the scaler
waits 5 cycles and reads the line buffer column by column, one output pixel
per cycle, with the taps shifted by *e* and the last row replicated. A second
such row follows after another 5 cycles.

Scaler *k* finishes at most 2 *W*\ :sub:`k` + 26 cycles after its last input
pixel. The chain finishes its frame at most
Σ (2 *W*\ :sub:`k` + 26) = 5,976 cycles after the last luma pixel at the
largest widths. At the default geometry, the unit testbench measured 4,078
cycles from the last luma pixel to the last scale 8 pixel (``make
scaler-test``, 2026-12-21). Both figures are well inside the 20-line gap of about 33,000
engine cycles, and the next frame starts at least 30 line times later.

Frame control
^^^^^^^^^^^^^

``frame_start`` clears every pipeline stage and row counter of the scaler in
the same cycle, and a pixel presented in that cycle is ignored.
``frame_abort`` clears the same state and stops the input until the next
``frame_start``. No output pixel follows the cycle of either pulse, and
``frame_done`` is high from the next cycle after an abort. A frame that
starts while the previous frame's flush is still running cuts that flush.
``rst`` has the effect of an abort.

A malformed input frame, with rows shorter or longer than the configured
width, gives undefined output pixels and marks. The scaler stops the flush
when the taps would need more than two clamped rows, so it never hangs, and
the next ``frame_start`` puts it back in order. The engine withholds such
frames anyway.

Strip buffers
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``clk``, ``rst``
     - in
     - Engine clock and its synchronous reset
   * - ``frame_start``, ``frame_abort``, ``frame_config``
     - in
     - Frame control of the engine
   * - ``pixel_valid[g]``, ``pixel[g]``
     - in
     - Stream of scale ``SCALE`` + *g*
   * - ``rows_written[g]``
     - out
     - Complete rows of scale ``SCALE`` + *g* in the current frame
   * - ``keep_row[reader][g]``
     - in
     - Lowest window row of scale ``SCALE`` + *g* that the reader still needs
   * - ``overrun``
     - out
     - A row overwrote a row still needed, held until the next ``frame_start``
   * - ``frame_done``
     - out
     - Every buffered scale has written its last row
   * - ``request_valid[p]``, ``request_ready[p]``, ``request[p]``
     - in, out, in
     - Tile request of port *p*
   * - ``response_valid[p]``, ``response[p]``
     - out
     - Tile data of port *p*

A strip buffer holds the scales ``SCALE`` to ``SCALE`` + ``MEMBERS`` - 1,
which are its members *g*. ``MEMBERS`` follows from ``SCALE`` unless you set
it.

.. list-table::
   :header-rows: 1

   * - Strip
     - Members
     - Ports
     - Crossbar ports
   * - 0
     - Scale 0
     - 2, even and odd tile columns
     - 0, 1
   * - 1
     - Scales 1 and 2
     - 2, even and odd tile columns
     - 2, 3
   * - 3
     - Scales 3 and 4
     - 2, even and odd tile columns
     - 4, 5
   * - 5
     - Scales 5 to 8
     - 1
     - 6

A strip of scales up to 4 has two ports, and port *r* serves the tile
columns whose low bit is *r*. The group strip of scales 5 to 8 has one port.
The parameter ``READERS`` (default 2) sets the number of keep rows per
scale.

Depths
^^^^^^

A window row needs 24 rows, so a strip of *D* rows lets the readers trail the
newest row by *D* - 24 rows. Scale *k* delivers a row every (√2)\ :sup:`k`
input line times on average, which gives the following slack.

.. list-table::
   :header-rows: 1

   * - Scale
     - Depth *D*
     - Slack in rows
     - Slack in input line times
   * - 0
     - 64
     - 40
     - 40
   * - 1
     - 64
     - 40
     - 57
   * - 2
     - 32
     - 8
     - 16
   * - 3
     - 32
     - 8
     - 23
   * - 4 to 8
     - 32
     - 8
     - 32 or more

Late-stage work is concentrated at scales 0 and 1, where 32 rows would leave
only 8 and 11 line times. The depths are those of ``kb_pkg::strip_rows`` and
the bank maps below are derived from it, so a change of depth changes the
maps.

Bank map
^^^^^^^^

Every bank is one EBR with one write port and one read port. A region is one
port's share of a strip. In a strip of two ports, region *r* holds the tile
columns *u* with *u* mod 2 = *r*, at region column ⌊*u* / 2⌋, and a request
gives its tile column in scale coordinates. The members of a strip lie side by
side in each region, and the ``scale`` field of the request selects the
member's offset: scale 2 starts at slot 57 of strip 1, scale 4 at slot 29 of
strip 3, and scales 6, 7 and 8 at slots 28, 48 and 62 of strip 5. Scale 2
keeps 32 rows in a strip of 64, so two of its region columns share one slot.
Region column *v* of scale 2 takes slot 57 + ⌊*v* / 2⌋ and the bands
8 (*v* mod 2) to 8 (*v* mod 2) + 7 of it.

Below, *t* is the slot in the region and *n* the band of pixel row *y*,
⌊*y* / 4⌋ mod (*D* / 4) for the strip depth *D*, or
⌊*y* / 4⌋ mod 8 + 8 (*v* mod 2) for scale 2. The bits of a tile are numbered
as in the response, so byte 8 *r* + *c* is the pixel in row *r* and column
*c* of the tile.

The banks are arranged by lanes. Lane *l* of width *w* holds bits *w* *l* to
*w* *l* + *w* - 1 of every tile of the region, and its bank is 512 x 32,
1024 x 16 or 2048 x 8 for a *w* of 32, 16 or 8. A 32-bit lane is word
*q* = 2 *r* + *h* of the tile, the four pixels of half *h* of tile row *r*
with the leftmost pixel in the low byte, and a narrower lane is a part of a
word. Every lane has its own bank, so a tile is one read of every bank of its
region, and each response bit comes from one bank or from one of two.

When the own banks can hold the whole region, slot *t* of band *n* is at
address 2\ :sup:`k` *n* + *t*, where 2\ :sup:`k` is the number of slots
rounded up to a power of two. Otherwise the slots are cut into spans of *T*
slots, numbered 0 to *S* from the left, and the lanes of word
*q* have the shared span *s* = *q* mod *S*. The own bank of a lane holds every
span but *s*, span *k* in block *k* and the last span *S* in block *s*. Span
*s* of the lane is in a shared bank, in block *s*. A shared bank serves *S*
lanes, which have different shared spans, the same part of their word and the
same ⌊*q* / *S*\ ⌋. In both kinds of bank the address is

.. math::

   \text{address} = \frac{D}{4}\,T\,b + T\,n + (t \bmod T)

where *b* is the block. In a cycle that reads span *k* < *S*, the lanes with
*s* = *k* take their bits from their shared banks, which no other lane reads
in that cycle, and every other lane takes them from its own bank. The select
is one LUT per response bit, and its control is registered from the span of
the request. A word of span *k* is written to the own banks of its lanes, or
to their shared banks when *k* is their shared span.

Each strip takes the layout with the fewest banks over lanes of 32, 16 and 8
bits and an *S* of 2, 4 or 8. On a tie it takes a layout without shared banks.
A region that gives a tile every cycle needs at least eight banks, because a
bank reads at most 36 bits a cycle and a tile has 256.

.. list-table::
   :header-rows: 1

   * - Strip
     - Scales
     - Depth
     - Slots a region
     - Lane width
     - Spans
     - Banks
     - EBRs
   * - 0
     - 0
     - 64
     - 80
     - 16
     - 5 of 16 slots, *S* = 4
     - 2 x (16 + 4)
     - 40
   * - 1
     - 1, 2
     - 64
     - 57 + 20
     - 16
     - 5 of 16 slots, *S* = 4
     - 2 x (16 + 4)
     - 40
   * - 3
     - 3, 4
     - 32
     - 29 + 20
     - 32
     - none
     - 2 x 8
     - 16
   * - 5
     - 5 to 8
     - 32
     - 28 + 20 + 14 + 10
     - 32
     - 9 of 8 slots, *S* = 8
     - 8 + 1
     - 9
   * - Total
     -
     -
     -
     -
     -
     -
     - 105

Strips 0 and 5 fill their banks exactly, with 20 and 9 EBRs of data in a
region, and strip 1 holds 19.25 in 20. Strip 3 holds 6.1 EBRs of data in a
region of 8, the least a full tile rate allows. Every region gives a tile
every cycle.

The scales of a pair share their banks because they share their ports. A
port reads one tile a cycle, of one scale or the other, so one set of banks
serves both. With a strip of its own and two ports, each of scales 2, 3 and 4
would need 16 EBRs for its 5, 3.6 and 2.5 EBRs of data, and the strips would
take 129 EBRs instead of 105. The pairs cost one write port for two scales,
which the queues of the section "Writing and row count" share.

A read and a write of the same bank address in one cycle give an undefined
read word. They can only meet in a row that is not complete yet or no longer
kept, whose bytes are undefined anyway (section "Tile port"). The banks are
therefore built without the logic that would return the old word, by the
Yosys memory attribute ``no_rw_check``.

Tile port
^^^^^^^^^

A request is accepted in every cycle in which ``request_valid`` is high and
the strip is out of reset. ``request_ready`` is low only during ``rst``. The
tile arrives with ``response_valid`` exactly 2 cycles after the cycle of the
accepted request. The banks read in the first cycle, and in the second each
lane is taken from its own or its shared bank into the response register. The
crossbar adds 2 stages to reach ``kb_pkg::TILE_LATENCY``. Byte 8 *r* + *c* of
the response is the pixel at row 4 ``tile_row`` + *r* and column 8
``tile_column`` + *c*. Bytes outside the scale, rows that are not written yet
and rows already overwritten are undefined, and so is a tile column of the
other port's parity. Responses to requests accepted before a ``frame_abort`` are
still delivered on time.

Writing and row count
^^^^^^^^^^^^^^^^^^^^^

Each scale's pixels are gathered into a word register, one byte a pixel, and
the word moves on in the cycle after its last pixel. The last word of a row
moves on even when it is partial, and its bytes past the row end hold pixels
of the previous word. The words of all buffered scales pass through a queue of
1 entry per scale (4 in a strip of several scales, held in distributed RAM), a
round-robin choice of one word per cycle and one stage that works out the
region, span, block and address. ``rows_written`` counts up in the cycle in
which the row's last word is written, so every row below ``rows_written`` can
be read in that cycle. In strip 0 this is 4 cycles after the row's last
pixel, and in the other strips it is later by the wait in the queue. Pixels of
a scale beyond its largest width are not written, which keeps the scales of a
strip apart. ``frame_start`` clears the counts,
and ``frame_abort`` clears them and stops writing until the next
``frame_start``. A pixel presented with ``frame_start`` is ignored.

The write rate of a scale is at most one word per four pixels, plus the
partial word at a row end. Round robin serves each non-empty queue at least
once every ``MEMBERS`` cycles (four in the group), so the queues do not
overflow for the
streams that the scalers deliver. An overflow is still reported as an overrun.

Overrun
^^^^^^^

The strip keeps the rows of each scale from the minimum of its ``keep_row``
over the readers. When the first pixel of row *w* arrives and *w* ≥ that
minimum + ``strip_rows`` of the scale (32 for scale 2 in strip 1), the strip
sets ``overrun``, and the row is written anyway. ``overrun`` stays high until the
next ``frame_start``. The frame controller withholds the frame with
``OVERRUN`` and aborts it. A reader must set its keep row to 0, or to the
first row it needs, from ``frame_start`` on, because a keep row left over from
the previous frame would hide an overrun.

Verification
~~~~~~~~~~~~

The unit testbenches in ``tb/unit/scaler`` and ``tb/unit/strip`` check these
rules against their own reference models. ``make scaler-test`` runs the chain
of eight scalers on a full-size frame with sensor line timing, on corner sizes
from 48 x 48 upwards and on random sizes, with aborts, a reset and a frame
start during the flush. It compares every pixel and mark of every scale and
the 14-cycle latency of every output that needs no bottom clamping. ``make
strip-test`` runs each strip with random widths, heights, pixel gaps, keep
rows and tile requests and compares every held byte of every tile, the
2-cycle latency, the row count, the overrun rule and the frame control.
``make scaler-planted`` and ``make strip-planted`` build each testbench
against a copy of the RTL with a planted bug and pass only if the testbench
fails.
