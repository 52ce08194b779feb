Frame control and metadata
--------------------------

Three engine-side units turn a frame's raw detections into the records of
the embedded-data lines. The engine frame controller (``kb_engine_frame``)
opens and closes every frame and decides its flags. The grouping unit
(``kb_grouping``) merges the raw detections into groups and writes one
16-byte record per group into the record RAM. The record handoff
(``kb_record_handoff``) holds the record RAM, two buffers of 4,096 bytes, and
carries each finished frame to the output clock domain with its frame number,
flags, record count and CRC state. The video output reads the records from
there and judges the deadline.

Frame lifecycle
~~~~~~~~~~~~~~~

The controller takes the frame marks of the luma front end (``frame_mark_t``)
when ``mark_valid`` and its ``luma_ready`` output are both high. It drives
``luma_ready`` low to pause the luma stream, so pixels and marks wait in the
capture FIFO. In normal operation a frame goes through these steps:

1. A ``START`` mark is taken once the frame's sizes are there (below). The
   controller copies the frame's sizes and the engine settings input into
   ``frame_config``, with ``scan_enable`` set to the input's ``scan_enable``
   AND NOT ``load_request``, and keeps the mark's frame number. In the next cycle it pulses ``frame_start`` and holds
   ``luma_ready`` low for that one cycle, so every unit sees ``frame_start``
   before the frame's first pixel.
2. The frame runs. Detections reach the grouping unit as they are found.
3. An ``END`` mark with ``malformed`` clear is taken. The controller waits
   until every bit of ``unit_done`` is high and the grouping unit is idle,
   then pulses ``group_finish``.
4. The grouping unit writes the records and reports ``group_done``. The
   controller then commits the frame to the record handoff and pulses
   ``report_valid`` with the frame report. The frame is now handed off.

A frame is handed off at most once. A frame whose detections are not reported
is handed off as a withheld header (``WITHHELD`` and at least one reason
flag, record count 0, CRC state 0xFFFFFFFF). The table gives every case that
the controller decides. "Abort" means a ``frame_abort`` pulse, with
``luma_ready`` low in that cycle and the 64 cycles after it. Every unit must
then be idle and must ignore its inputs until the next ``frame_start``.

.. list-table::
   :header-rows: 1

   * - Event while the frame is open
     - Action
     - Flags handed off
   * - ``END`` mark, frame scanned, groups fit
     - Grouping finishes, records handed off
     - none
   * - Frame started with ``scan_enable`` low
     - No abort of its own. Handed off as soon as its ``END`` or ``ABORT``
       mark is taken, unless the next ``START`` comes first (below)
     - ``WITHHELD``, ``NO_MODEL``, and ``MALFORMED`` when its mark has
       ``malformed`` set
   * - Pulse on any bit of ``strip_overrun``
     - Abort at once. Handed off when its ``END`` or ``ABORT`` mark is taken
     - ``WITHHELD``, ``OVERRUN``
   * - 257th raw detection (``detection_limit`` rises)
     - Abort at once. Handed off at its ``END`` or ``ABORT`` mark
     - ``WITHHELD``, ``DETECTION_LIMIT``
   * - More groups than the embedded lines carry
     - Found by grouping after the ``END`` mark. Handed off at once
     - ``WITHHELD``, ``DETECTION_LIMIT``
   * - ``END`` mark with ``malformed`` set
     - Abort, then hand off
     - ``WITHHELD``, ``MALFORMED``
   * - ``ABORT`` mark with ``malformed`` set
     - Abort, then hand off
     - ``WITHHELD``, ``MALFORMED``
   * - ``ABORT`` mark with ``malformed`` clear (capture reset)
     - Abort, then hand off
     - ``WITHHELD``, ``ENGINE_ABORT``
   * - ``START`` mark whose sizes have not come 64 cycles after it
     - Taken unscanned. Handed off when its ``END`` or ``ABORT`` mark is taken
     - ``WITHHELD``, ``ENGINE_ABORT``, and ``MALFORMED`` when its mark has
       ``malformed`` set
   * - ``START`` mark before the frame is handed off
     - Abort, then take the new ``START``. The old frame is never handed off
     - none (the output marks it)
   * - Engine reset
     - The frame is lost. The controller waits for the next ``START``
     - none (the output marks it)

Flags add up. A frame that overruns and then ends malformed is handed off
with ``WITHHELD``, ``OVERRUN`` and ``MALFORMED``. A frame takes at most one
abort for its reasons, and one more when the next ``START`` comes before its
handoff.

The rows on ``strip_overrun``, ``detection_limit`` and the ``ABORT`` mark with
``malformed`` clear apply to scanned frames only. A frame started with
``scan_enable`` low takes no abort of its own and none of ``OVERRUN``,
``DETECTION_LIMIT`` or ``ENGINE_ABORT``, because the scalers and strips keep
their timing through it with no reader, so a strip may overrun without harm.
It carries ``MALFORMED`` when its input was malformed, because that flag
describes the input and the reference model sets it together with
``NO_MODEL``.

A ``START`` mark is also preceded by an abort when the previous frame was
handed off but some bit of ``unit_done`` was low in the cycle before, which
can happen after a withheld frame. The controller reads ``unit_done`` through
a register, to keep it off the path to ``luma_ready``, so a ``START`` in the
first cycle after the last unit finishes is also preceded by an abort. Such a
``START`` is taken right after the abort whatever ``unit_done`` shows, so an
abort never repeats.

Frame sizes
~~~~~~~~~~~

A frame's scale sizes come from the capture domain, so the frame is
captured, scanned and output with one size. The sensor receiver takes *W*
and *H* with the eight smaller scale sizes worked out for them, all in one
``capture_config`` snapshot. At the frame start it sends the nine sizes to
the engine in a snapshot beside the luma stream (``mark_geometry``,
``tagged_geometry_t``), tagged with the low four bits of the frame number.
The controller holds a ``START`` mark until the tag equals the mark's frame
number. The compare goes through a register to keep it off the path to
``luma_ready``, so a ``START`` waits at least one cycle. The snapshot is
reset with the capture FIFO.

The sizes come a few cycles after the frame start, and in normal operation
before the ``START`` mark. They can fail to come only when the capture side
is reset between the start and the mark, or when the engine has fallen a
whole frame behind the sensor. A ``START`` mark that has waited 64 cycles is
then taken unscanned and the frame is withheld with ``ENGINE_ABORT``.

Model loads
~~~~~~~~~~~

``engine_idle`` is high while ``load_request`` is high and no scanned frame
is in progress. A scanned frame is one taken with ``scan_enable`` high. It
stops being in progress when it is handed off or when its abort has finished.
``engine_idle`` is a register, so it follows these conditions one cycle late,
and it is low during reset. A frame that is being scanned when
``load_request`` rises completes normally. Frames taken while
``load_request`` is high have ``scan_enable`` low and are handed off with
``NO_MODEL``, so scanning resumes at the first ``START`` taken after
``load_request`` falls.

Frame report
~~~~~~~~~~~~

Every commit is followed by one ``report_valid`` pulse with a
``frame_report_t``: the frame number, the flags handed off, the raw detection
count of the grouping unit (saturating at 65,535) and the sums of the
``early_count`` and ``late_count`` inputs. A frame that is never handed off
gives no report. The controller adds the counters one per cycle after the
commit, and ``report_valid`` comes *E* + *L* + 2 cycles after the commit
cycle, where *E* = 2 and *L* = 4 are the numbers of early and late counters.
``luma_ready`` is low meanwhile, so no ``frame_start`` can intervene. Every
unit must therefore hold its per-frame counters from its ``frame_done`` (or
from ``frame_abort``) until the next ``frame_start``, and clear them at
``frame_start``.

Grouping
~~~~~~~~

The grouping unit has 2 + ``LATE_LANES`` detection inputs (``window_t``,
valid and ready), six in the design: two scanners and four late lanes. Its
unit testbench builds it with nine. It takes one detection at a time. Its
ready is high for one input at a time, and only while the unit can take a
detection. The unit registers the valids, chooses the next input round robin
among those that were valid, and raises that input's ready in the next cycle
from a register, gated with ``rst``, ``frame_start`` and ``frame_abort`` in
one LUT. No input's valid therefore reaches a ready or the unit's control in
the same cycle, and an input must keep its valid high until the transfer.
Only reset, ``frame_start`` and ``frame_abort`` may withdraw a valid.

Ready stays low during reset and in the cycles of ``frame_start`` and
``frame_abort``, and in the two cycles after them. Once an input's ready has
been high, it stays low for that input for the next two cycles. A detection
that reaches an idle unit is taken two cycles after its valid rises. While a
pass runs, ready is low and the producers wait. The unit works out a cycle
ahead whether it can take a detection, and in the last cycle of a pass ready
is high for an input that was valid two cycles earlier, so a waiting
detection is taken at once. Between an abort and the next ``frame_start``,
and after the 256th detection, detections are taken and dropped, so no
producer waits for a pass.

Each detection is stored at the next index *i* and then compared with the
stored detections before the next one is taken. Each of the two block RAMs
(512 x 36) holds the entries of one index parity in four regions of 128
words. The unit keeps these values:

.. list-table::
   :header-rows: 1

   * - Value
     - Storage
     - Contents
   * - Key word
     - Block RAM, one bank per index parity
     - Scale, full-resolution *X* and *Y*, and in its top byte lane the
       stored rank (see below)
   * - Window word
     - Block RAM, same bank
     - Window column *x* and row *y*
   * - Order word
     - Block RAM, same bank
     - In its low byte lane the index of the detection at each rank, and
       above it the score of the detection with the word's index
   * - Group table
     - Block RAM, same bank
     - Per label: member count, best member and its score
   * - Label
     - Distributed RAM, 256 x 8
     - Index of a member of the detection's group, shared by the whole group
   * - Block summary
     - Distributed RAM, 16 x 36
     - Per block of 16 indices: lowest and highest (scale, *Y*) of its
       detections, and a rank offset
   * - Linked labels
     - Two lists of four labels
     - Labels linked in the current pass, and those to be renamed in the
       next one

The order word is written one byte lane at a time, so the order table and the
scores share the region. No block RAM read that meets a write at its own
address is used, so the block RAMs are synthesized without a read-during-write
bypass.

*X* and *Y* are computed on arrival in one multiplier, as *x* shifted left
by ⌊*k* / 2⌋ times 92,682 and rounded. For *k* = 7 the product is reduced by
*x*, because *S*\ :sub:`7` = 741,455 is one less than 8 · 92,682. For even
scales the multiplier takes 65,536 in place of 92,682, so only the shift
remains. Because *S*\ :sub:`k` ≥ 65,536, *X* grows strictly with *x* and *Y*
with *y* within one scale, so the key (scale, *Y*, *X*) orders detections
exactly as (scale, *y*, *x*).

The pass of detection *i* reads two stored detections per cycle, one from
each bank. For each stored detection *j* it does three things:

* It renames *j*'s label to the first label of the pending list if the label
  is one of the others in that list, and writes the label back.
* It adds one to *j*'s rank if *i*'s key is lower, and otherwise adds one to
  *i*'s rank. A key equal to *j*'s counts as lower for *j*. The rank is
  written back into *j*'s key word through the block RAM's write port, which
  a pass does not otherwise use.
* It tests the link rule of the detection arithmetic with *j*'s renamed label.
  If they are linked and the label is not yet in the linked list, the label
  is added. The first linked label of the pass becomes *i*'s label.

At the end of the pass, *i*'s label is the first linked label, or *i* if
nothing was linked, and the linked list becomes the pending list. The next
pass therefore renames every member of the merged groups while it compares,
and the labels always give exactly the connected components of the
detections stored so far. If a pass links more than four different labels,
the list keeps the first four and the pass is run again before *i* is
stored. The rerun renames the listed labels to the first, counts no ranks
and starts its list with *i*'s label, so each rerun merges at least three
more groups. Because every side is even, the link test compares the overlap
area with (*Z*\ :sub:`a` / 2)\ :sup:`2` + (*Z*\ :sub:`b` / 2)\ :sup:`2`,
which is exact. It uses one multiplier (MULT18X18D) per bank for the overlap
area, so the unit has three multipliers in all.

A pass skips a block of 16 stored detections when the block's (scale, *Y*)
range lies wholly outside the range of keys that can link with *i*. The
link rule needs the larger side to be at most √3 times the smaller, so only
neighbouring scales link, and scales 8 to 15 share one side. The range runs
from scale *k* - 1 (7 for *k* ≥ 8) and *Y* - *Z* up to scale *k* + 1 (15
for *k* ≥ 7) and *Y* + *Z*, with *k*, *Y* and *Z* those of *i*. A block
below the range adds its count to *i*'s rank, and a block above it adds one
to the block's rank offset instead of to each of its ranks. A stored rank
is the rank less the offset of its block when it was stored, so the rank
of any detection is its stored rank plus its block's offset. A skipped block
keeps its labels, so no block is skipped in the pass after one that merged
groups or in a rerun. A skipped block takes one cycle and a visited block
eight.

When the controller pulses ``group_finish``, the unit finishes the pass in
progress and then runs three steps:

1. Sweep. In index order, one detection per cycle, the pending list is
   applied to the label, and the order table entry at the detection's rank
   (stored rank plus block offset) is written with its index, so the table
   lists the detections in record order.
2. Group pass. In record order, each detection is added to its label's entry
   in the group table: the member count, and the best member, which is
   replaced only by a strictly higher score. Because the pass runs in record
   order, a tie in score goes to the lowest (scale, *y*, *x*) as required.
   The number of groups is counted here. A group table entry was cleared
   when the detection with its index arrived.
3. Record pass. In record order, each detection that is its group's best
   member gives one record, written four bytes a cycle into the record RAM
   and into the CRC. If the number of groups exceeds
   min(256, ⌊``WIDTH`` / 4⌋ - 1), which is ⌊(4 ``WIDTH`` - 16) / 16⌋ capped
   at 256, this pass is skipped and the frame is flagged
   ``DETECTION_LIMIT`` with no records.

The record pass waits for ``buffer_ready`` of the record handoff before its
first write. The result depends only on the set of detections: labels are
internal names, the ranks are a sort by key, and the group pass order is the
record order.

Grouping cycles
~~~~~~~~~~~~~~~

The cycle counts below follow from the state sequence of ``kb_grouping``.
The last column was measured by the grouping testbench (``make meta-test``)
with 256 detections that form 256 groups, all offered at once, which is the
worst case for the finish. The testbench spreads them over its nine inputs
at random, so they arrive nearly, but not exactly, in raster order, and its
closing line (``tail:``) gives the total and the cycles after
``group_finish``. The arrival figure is the total less those cycles, which
include the end of the last pass. The order, and with it the total, follows
the testbench's random draws, which move with the cycle count of every case
before it. With the same draws the total is 2 cycles above that of a unit
that raises ready in the cycle a valid rises, and over six draws it ranges
from 14,463 to 17,626 cycles (``runs/detection-ready-path.md``).

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles for *n* detections in *g* groups
     - *n* = *g* = 256
   * - Arrival and pass of detection *i* (0 to *n* - 1)
     - 10 + *w* + *b*, where the pass visits *w* of the ⌈*i* / 2⌉ words
       and skips *b* blocks, so at most ⌈*i* / 2⌉ + 10 (5 for *i* = 0),
       three more when the unit was idle, and ⌈*i* / 2⌉ + 6 for each rerun
     - 13,705 in all
   * - Sweep
     - *n* + 4
     - 260
   * - Group pass
     - 5 *n* + 1
     - 1,281
   * - Record pass
     - 5 *n* + 4 *g* + 1, plus cycles with ``buffer_ready`` low
     - 2,305
   * - Total from the first detection to ``group_done``
     -
     - 17,626 (measured), 3,921 of them after ``group_finish``

A detection therefore holds the producers for at most ⌈*i* / 2⌉ + 10
cycles, 138 for the 256th, unless its pass runs again. The same testbench at
full length (``make meta-full``, 400 frames) gives 15,143 cycles for the
same burst in another arrival order.

Everything up to the sweep is done while detections arrive. In a frame whose
detections are spread over its rows, only the finish remains after the
``END`` mark, about 3,850 cycles for 256 detections in 256 groups. If all
256 detections come in one burst at the end of the frame, grouping needs
about 14,500 to 17,600 cycles of the engine's tail budget of about 33,000
cycles, as long as they arrive in about raster order. A burst in which every pair could
link by scale and row skips no block and needs the full ⌈*i* / 2⌉ + 10 for
each pass. The testbench measures 22,790 cycles (``band:``) for 256
isolated scale-0 windows in five rows 5 pixels apart. The scaler flush and
the last window rows overlap the arrival passes, because the detections
come out of those rows.

Records
~~~~~~~

Record *r* (0 to count - 1) occupies bytes 16 *r* to 16 *r* + 15 of its
buffer, in the layout of the group record in the interface description. The
grouping unit writes it as four 32-bit words, one a cycle, each holding the
bytes of four consecutive addresses with the lowest address in bits 7 to 0.
The output side reads the buffer a byte at a time. Bytes at
and above 16 times the record count are left as they were and are undefined.

The CRC state handed off is the CRC-32 register (reflected, polynomial
0xEDB88320) after the record bytes in address order, starting from
0xFFFFFFFF, not complemented. With no records it is 0xFFFFFFFF. The output
continues the same register over header bytes 0 to 11 and complements the
result. The grouping unit advances the register with ``kb_crc32``, set to
four bytes a cycle (``BYTES`` = 4), and the output with a byte function of
its own:

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``clk``, ``rst``
     - in
     - Clock, synchronous reset. Reset sets ``state`` to 0xFFFFFFFF
   * - ``load``, ``load_value[31:0]``
     - in
     - Set ``state`` to ``load_value`` at the next edge. Wins over ``update``
   * - ``update``, ``data[8 BYTES - 1:0]``
     - in
     - Advance ``state`` by ``BYTES`` bytes at the next edge, the byte in
       bits 7 to 0 first
   * - ``state[31:0]``
     - out
     - Register state, not complemented

Record handoff
~~~~~~~~~~~~~~

The record handoff has one port group in each clock domain. The output side
sees one handoff at a time and answers each one exactly once. A handoff names
its frame, and the output decides from that number alone whether the records
belong to the frame whose embedded lines it is about to send.

.. list-table:: Output side (``output_clk``)
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``handoff_valid``
     - out
     - A handoff is waiting for its answer
   * - ``handoff_frame``
     - out
     - ``frame_number_t``, frame of the handoff
   * - ``handoff_flags``
     - out
     - ``frame_flags_t``, the engine's flags for the frame
   * - ``handoff_count[15:0]``
     - out
     - Number of records, 0 to 256
   * - ``handoff_crc[31:0]``
     - out
     - CRC register state after the records, not complemented
   * - ``record_address[11:0]``
     - in
     - Byte address in the accepted buffer
   * - ``record_byte[7:0]``
     - out
     - Byte at ``record_address`` of the previous cycle
   * - ``answer_valid``
     - in
     - One-cycle answer to the waiting handoff
   * - ``answer_accept``
     - in
     - With ``answer_valid``: 1 accepted, 0 late

The output-side timing, counted in ``output_clk`` cycles, is as follows.

* ``handoff_valid`` rises on the third or fourth ``output_clk`` edge after
  the ``engine_clk`` edge that commits the frame. The four fields are valid from that cycle and stay
  constant while ``handoff_valid`` is high.
* An answer is taken in a cycle with ``answer_valid`` and ``handoff_valid``
  both high. ``handoff_valid`` is low from the next cycle. ``answer_valid``
  while ``handoff_valid`` is low is ignored.
* ``record_byte`` in cycle *t* + 1 is the byte at ``record_address`` of cycle
  *t* in the buffer of the most recently accepted handoff. An accept in cycle
  *a* makes reads from cycle *a* + 1 on return the new buffer. Before the
  first accept after a reset the byte is undefined.
* The accepted buffer is not written again until the output has accepted a
  later handoff, or until a reset. The output can therefore read it during
  the whole of the frame's embedded lines.

The output must answer every handoff. It accepts a handoff only in the first
cycle of line *H* + *G* + 1 of the frame named by ``handoff_frame``, and
answers late at once any handoff whose frame has already been decided or
will never be sent. A handoff that arrives later than that first cycle is
therefore answered late and its records are never read. Because the engine
waits for the answer before it commits another frame, an unanswered handoff
holds the engine's later frames back and they miss their deadlines. It never
leaks records into another frame.

.. list-table:: Engine side (``engine_clk``)
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``buffer_ready``
     - out
     - The fill buffer may be written
   * - ``record_write``, ``record_write_address[9:0]``, ``record_write_word[31:0]``
     - in
     - Write one word (bytes 4 *a* to 4 *a* + 3, the first in bits 7 to 0) of
       the fill buffer. Ignored while ``buffer_ready`` is low
   * - ``commit_valid``, ``commit_ready``
     - in, out
     - Hand off the fill buffer. ``commit_ready`` is ``buffer_ready`` and no
       handoff waiting for its answer
   * - ``commit_frame``, ``commit_flags``, ``commit_count[15:0]``, ``commit_crc[31:0]``
     - in
     - Fields of the handoff, taken with the commit
   * - ``answer_seen``, ``answer_seen_frame``, ``answer_seen_accept``
     - out
     - One-cycle pulse when the answer to the waiting handoff arrives

Each buffer is free, waiting (handed off, no answer yet) or held (accepted).
A commit makes the fill buffer waiting and moves the fill pointer to the
other buffer. A late answer frees the waiting buffer. An accept holds it and
frees the other buffer if that one was held. While the fill buffer is held
and has not been written since the last commit, the fill pointer moves to
the other buffer as soon as that one is free. An answer is applied only when
a handoff is waiting and the answer carries its frame number. Any other
answer is dropped.

On the engine side, the answer is applied and ``answer_seen`` pulses on the
third or fourth ``engine_clk`` edge after the ``output_clk`` edge that takes
the answer, and ``commit_ready`` can rise from that edge.

The request and the answer cross as toggles through two-flop synchronizers.
The handoff fields are registers in the engine domain that are constant from
the commit until the answer arrives, and the output samples them in the cycle
after its synchronizer shows the new toggle, at least two ``output_clk``
periods after they changed. The answer fields cross the same way in the other
direction. The routed delay of each field path, less that of its toggle,
must stay below two periods of the receiving clock: 26.9 ns into the output
domain and 26.6 ns into the engine domain.

Resets
~~~~~~

``engine_rst`` clears the fill state, the buffer states, the waiting handoff
and the request toggle. ``output_rst`` clears ``handoff_valid``, the answer
toggle and both synchronizers. The reset controller must assert both
whenever the engine or the output domain is reset, and release the output
side no later than the engine side. A reset of one side alone would let the
other side see a stale toggle, which is the fault that the frame number and
the joint reset together rule out. While ``engine_rst`` is high,
``buffer_ready`` and ``commit_ready`` are low. While ``output_rst`` is high,
``handoff_valid`` is low and answers are ignored.

The buffer that the output reads records from is cleared only by
``read_rst``, the output domain's own reset. An engine reset alone asserts
``output_rst`` but leaves the output running, so a frame whose header has
left is still followed by its own records.

An engine reset loses the frame in progress and any handoff that has not been
answered. The output then finds no handoff for that frame and sends a
withheld header with ``ENGINE_ABORT``. An output reset loses any waiting
handoff in the same way.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Two raw detections in one group
     - One record. ``MEMBERS`` counts both, and the record shows the member
       with the higher score, on a tie the lower scale, then *y*, then *x*
   * - Two raw detections with equal scale, *x* and *y* (not produced by the
       engine)
     - Both are stored and linked, and the one that arrived first ranks first
   * - Two detection inputs valid in the same cycle
     - One is taken, round robin. The other waits
   * - Detection input valid in the cycle of ``frame_start``
     - Waits three cycles and is taken as part of the new frame
   * - ``handoff_valid`` rises in the first cycle of line *H* + *G* + 1
     - Accepted if the output's decision in that cycle sees it, else
       answered late. The engine learns which from ``answer_seen_accept``
   * - Answer arrives for a frame other than the waiting one
     - Dropped by the engine side
   * - ``START`` mark while the grouping unit writes records
     - Abort. The partly written buffer stays the fill buffer and is
       rewritten by the next frame
   * - ``load_request`` rises in the cycle a ``START`` mark is taken
     - The new frame has ``scan_enable`` low
   * - ``strip_overrun`` in the cycle an ``END`` mark is taken
     - The frame is withheld with ``OVERRUN`` and aborted before handoff
