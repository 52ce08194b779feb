Video input and output
----------------------

The sensor receiver (``kb_sensor_rx``) samples the sensor bus on the capture
clock, decides where frames start and end, checks every frame against
``WIDTH`` and ``HEIGHT`` and writes two FIFOs. The engine FIFO carries the
cropped pixels and the frame marks to the luma front end (``kb_luma_front``),
which turns them into the scale-0 stream of the engine. The passthrough FIFO
carries every sample of an accepted frame to the video output
(``kb_video_out``), which delays the frame by a fixed number of pixel clocks,
adds the gap and the four embedded-data lines and drives the output pins.
``kb_front`` connects the five units and is the block that the top level
instantiates.

This section uses *W*, *H*, *G* and *F* for ``WIDTH``, ``HEIGHT``, ``GAP`` and
``FV_FILTER``, and *P* for the input line period in pixel clocks (1,650 at
the default timing).

Sensor input
~~~~~~~~~~~~

The sensor pins are registered in the I/O cells (``IFS1P3DX``) and once more
in the fabric. All rules below apply to the samples in that order, one per
capture clock.

A frame start is accepted at the first sample with ``sensor_lv`` rising and
``sensor_fv`` high, provided that ``sensor_fv`` has been low for at least *F*
consecutive samples since the last accepted frame end (or since the capture
reset). A run of *F* low samples is remembered until the start is accepted,
so a high pulse of ``sensor_fv`` with no ``sensor_lv`` rise is ignored. A frame
end is accepted at the *F*-th consecutive low sample of ``sensor_fv`` after the
start, so a shorter low pulse inside a frame is ignored. The sample that ends
a frame also qualifies the next start. *W*, *H* and *F* are taken up when the
frame starts and hold until it ends, so a frame's end is judged with the *F*
taken at its start. The eight smaller scale sizes are taken with *W* and
*H* and sent to the engine with the frame's ``START`` (Frame control and
metadata, Frame sizes). Between frames the low run is compared with the
``FV_FILTER`` value in effect at each sample.

After a capture reset, ``capture_config`` reads zero until the first
snapshot from the control domain arrives, a few capture clocks after the
release. While ``FV_FILTER`` reads zero the receiver neither qualifies a
start nor accepts an end. The low run is counted from the release, so a
start is accepted only after ``sensor_fv`` has been low for *F* samples
after the release, however long it was low before the reset. A frame that is
in progress when the capture domain leaves reset is therefore never taken up
in its middle, and the frame number continues from 0 with the next whole
frame.

Inside an accepted frame every rising edge of ``sensor_lv`` starts a line,
whatever ``sensor_fv`` does. The frame is checked as follows.

.. list-table::
   :header-rows: 1

   * - Condition
     - Detected at
     - Engine FIFO
   * - Line *n* ≤ *H* has more than *W* samples
     - Its sample *W* + 1
     - ``ABORT`` with ``malformed`` set, nothing more for the frame
   * - Line *n* ≤ *H* has fewer than *W* samples
     - The falling edge of ``sensor_lv``
     - ``ABORT`` with ``malformed`` set, nothing more for the frame
   * - Line *H* + 1 starts
     - Its first sample
     - ``ABORT`` with ``malformed`` set, nothing more for the frame
   * - Fewer than *H* lines, or a line ≤ *H* still short when the end is accepted
     - The frame end
     - ``END`` with ``malformed`` set
   * - None of these
     - The frame end
     - ``END`` with ``malformed`` clear

Only the first *W* samples of lines 1 to *H* reach the engine. Frames are
numbered from 0 after the capture reset, and the number counts accepted
starts modulo 2\ :sup:`32`. At every accepted frame end the receiver updates
its report (``capture_report_t``) and toggles ``capture_report_toggle``.

.. list-table::
   :header-rows: 1

   * - Field
     - Contents
   * - ``line_count``
     - Lines started in the frame, every line counted, saturating at 2,047
   * - ``line_period``
     - Pixel clocks between the last two line starts of the frame, 0 for a
       frame of one line
   * - ``malformed``
     - The frame broke one of the rules above

The report holds its value from one toggle to the next, at least *F* + 1
pixel clocks.

Engine FIFO
~~~~~~~~~~~

The engine FIFO (``kb_video_fifo``, 1,024 words of 18 bits) is one block RAM
with Gray-coded pointers, two synchronizer flops and one decode register on
each side, and two output registers on the reading side. Each word is one of
the following.

.. list-table::
   :header-rows: 1

   * - Bits 17:16
     - Word
     - Bits 15:0
   * - 0
     - Pixel
     - ``first_column``, ``last_column``, ``first_row``, ``last_row`` in bits
       15 to 12, the 10-bit sample in bits 9:0
   * - 1
     - Start, low half
     - Frame number bits 15:0
   * - 2
     - Start, high half
     - Frame number bits 31:16. The ``START`` mark is made from this word
   * - 3
     - End
     - Bit 1 set for ``ABORT``, bit 0 ``malformed``

The two start words are written ahead of the first pixel, so the write port
runs two words behind the sensor until the next horizontal blanking. The
write port is a four-word queue. If the FIFO stays full long enough for the
queue to overflow, the rest of the frame is dropped and an ``ABORT`` with
``malformed`` clear is written as soon as there is room. This only happens
when the engine breaks the pause budget below.

The engine reads one word per cycle while it does not pause, and writes
arrive at most one per capture clock. The level therefore cannot grow within
a valid line as long as the capture clock is no faster than the engine
clock. With the engine clock at 75 MHz and an oscillator tolerance of
±100 ppm (assumed), the sensor clock may be up to 74.99 MHz, which is 1.0 %
above its nominal 74.25 MHz. Above that the FIFO still absorbs a line, since
a 1,280-pixel line raises the level by 1,280 (1 − *f*\ :sub:`engine` /
*f*\ :sub:`capture`) words, but the engine loses its cycle margin.

The write side sees the read pointer up to four capture clocks late, and the
queue holds four words, so about 1,010 words are usable. You can therefore
hold ``luma_ready`` low for up to 1,000 engine cycles at a time, provided the
FIFO has emptied since the last pause. The FIFO empties during each
horizontal blanking, which gives the engine 374 cycles per line.

Luma front end
~~~~~~~~~~~~~~

The luma front end applies the black level and gain of the arithmetic section
in a four-stage pipeline with one multiplier, and keeps the frame statistics
with a second one.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``black_level``, ``gain``
     - in
     - The frame's settings. They must hold their values from the cycle after
       the frame's ``START`` mark is taken until its ``END`` or ``ABORT``
       mark is taken
   * - ``ready``
     - in
     - The engine takes the item in the output register
   * - ``pixel_valid``, ``pixel``
     - out
     - A scale-0 pixel (``pixel_t``). ``pixel_valid`` is high only in a cycle
       with ``ready`` high, so the units below see every pixel once and
       never look at ``ready``
   * - ``mark_valid``, ``mark``
     - out
     - A frame mark (``frame_mark_t``). It is taken in a cycle where
       ``mark_valid`` and ``ready`` are both high. ``mark_valid`` does not
       depend on ``ready``
   * - ``luma_report``, ``luma_report_toggle``
     - out
     - Sum of *Y* and sum of *Y*\ :sup:`2` of the last frame taken with an
       ``END`` mark and ``malformed`` clear, and a toggle per update

The whole pipeline advances only in cycles with ``ready`` high, so an item
waits in the output register until it is taken, and a word is read from the
FIFO four cycles before it can be taken. Pixels and marks never share a
cycle. After the ``START`` word the front end reads nothing more until the
``START`` mark has been taken, so the first pixel of a frame is read, and
takes its settings, no earlier than the cycle after the mark is taken.
``mark.frame_number`` of ``END`` and ``ABORT`` is the number of the frame's
``START``.

When the capture side is reset during a frame (``START`` taken, no ``END``
or ``ABORT`` yet), the front end makes an ``ABORT`` mark with ``malformed``
clear as soon as it sees the FIFO reset through its two synchronizer flops.
It reads nothing until that mark is in the pipeline.

Passthrough FIFO and delay
~~~~~~~~~~~~~~~~~~~~~~~~~~

From the accepted frame start to the accepted frame end, inclusive, the
receiver writes every sample of the frame to the passthrough FIFO
(``kb_video_fifo``, 512 words of 29 bits, one block RAM). A word holds the
10-bit sample, ``sensor_lv``, a start bit, an end bit and a 16-bit side
field. The side field of the first four words carries the frame number (low
half, then high half), *W* and *H*, so the output uses the same geometry as
the capture side. Bit 15 of the *W* word is set when, since the last frame
it wrote, the receiver accepted a start while the passthrough crossing was in
reset. Such a frame is not passed through, and the output counts it as lost.

The output leaves a start word at the head of the FIFO until the level seen
by its reading side is at least 8 words (``PASSTHROUGH_FILL``), and from then
reads one word per output clock until the frame's end word. The capture and
output clocks are two outputs of the same PLL, so the level stays constant
within the frame. The reading side sees writes four output clocks late
(two synchronizer flops, the pointer decode and the fill compare), so the
level never falls below four words and the FIFO holds at most about 12 words
of a frame.

The passthrough delay *D* is 16 pixel clocks, from the capture clock edge
that registers a sample in the input I/O cell to the output clock edge that
puts the same sample on the output pins. The testbench measures it for every
frame, and it was 16 in every frame at nine output clock phases from 0 to
13.4 ns (``front_tb +scenario=normal +phase=N``, 2026-12-21). In a frame whose
start word crosses the synchronizer one clock later, *D* is 17.

Output frame
~~~~~~~~~~~~

The output runs a line timeline that starts at the first sample of a frame
(output line 1). Lines 1 to *L* start at the rising edges of ``sensor_lv`` in
the passthrough stream, where *L* is *H*, or the number of lines of a frame
that ends with fewer than *H* lines. Let *T* be the number of output clocks
from the start of line 1 to the start of line *L*. The line period of the
frame is

   *P* = round(*T* / (*L* − 1)),

rounded half up to a whole clock. Line *n* > *L* starts *(n − 1) P* output
clocks after the start of line 1. *P* keeps its last value when a frame has
fewer than two lines (1,650 after reset). The output finds *P* with a
restoring divider in 30 output clocks, after the start of line *H* or after
the end word of a short frame.

With regular blanking every video line period equals *P*, and line
*H* + *G* + 1 starts exactly (*H* + *G*) *P* clocks after line 1. One short or
long line in an otherwise regular frame moves the lines after it, but not
*P* (the change must stay below (*L* − 1) / 2 clocks), so the embedded lines
stay on the grid of line 1. With irregular blanking *P* lies between the
shortest and the longest video line period of the frame, and so does the
position of line *H* + *G* + 1 divided by *H* + *G*. The rounding moves the
grid by at most (*L* − 1) / 2 clocks against the last video line.

A short frame keeps the same grid. Its lines *L* + 1 to *H* carry no video,
and grid positions that have passed when *P* is known are counted without a
line start. The end of a short frame is accepted *F* samples after
``sensor_fv`` falls, so a grid position can only pass in this way when *F*
exceeds the time left to it. If even the position of line *H* + *G* + 1 has
passed, that line starts at the next grid position, one or more periods late.
This needs *F* above about (*G* + 1) *P*.

.. list-table::
   :header-rows: 1

   * - Output line
     - ``video_fv``
     - ``video_lv`` and ``video_data``
   * - 1 to *H*
     - high
     - The samples of input line *n*, delayed by *D*
   * - *H* + 1 to *H* + *G*
     - high
     - ``video_lv`` low
   * - *H* + *G* + 1 to *H* + *G* + 4
     - high
     - *W* embedded bytes from the start of the line, in bits 9:2
   * - *H* + *G* + 5
     - low
     - ``video_lv`` low

After line *H* + *G* + 5 the output is idle until the next start. Input lines
beyond *H* are not passed through. The samples of line *H* are passed until
its ``sensor_lv`` falls, even where the rounding of *P* starts line *H* + 1
before that, but never into line *H* + *G* + 1. *G* is taken up at the output
frame start.

A start word that reaches the head of the FIFO while the output is in lines
*H* + 1 to *H* + *G* + 5 is refused. The output reads and drops that frame's
words without touching its timeline, and the next header sent carries
``PREVIOUS_LOST``. A start word that arrives while the output is still in
lines 2 to *H* of a frame whose stream has ended cuts that frame (it gets no
header, and the next header carries ``PREVIOUS_LOST``) and starts the new
one.

Start the next frame after output line *H* + *G* + 5 has ended, that is more
than *G* + 6 line periods after the start of input line *H*. An earlier start
is refused, and its ``START`` mark still ends the engine's work on the frame
before it, so that frame is withheld with ``LATE`` if the engine had not
handed it off yet.

Deadline and header
~~~~~~~~~~~~~~~~~~~

The output decides once per frame, in the first clock of line *H* + *G* + 1,
which is two output clocks before the first embedded byte reaches the pins.
The handoff is accepted when ``handoff_valid`` is high in that clock,
``handoff_frame`` equals the frame number and the handoff has not already
been answered. The testbench shows that a handoff raised in that clock is
accepted and one raised a clock later is late. The handoff ports are the
output side of ``kb_record_handoff``.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Timing
   * - ``handoff_valid`` and its fields
     - in
     - Held from the request until the clock after ``answer_valid``.
       ``handoff_valid`` must then be low for at least one clock before the
       next handoff
   * - ``answer_valid``, ``answer_accept``
     - out
     - One-clock pulse. ``answer_accept`` is 1 in the deadline clock of an
       accepted frame and 0 for a late answer
   * - ``record_address``
     - out
     - Combinational. Byte index of the next record byte, presented one clock
       before the byte is needed
   * - ``record_byte``
     - in
     - The byte at the ``record_address`` of the previous clock

A handoff that cannot be accepted any more is answered late at once. That is
every handoff whose frame number differs from the frame on the timeline, or
that arrives after the deadline clock, or that arrives while no frame is on
the timeline. The records of an accepted handoff are read during lines
*H* + *G* + 1 to *H* + *G* + 4, and the handoff module keeps that buffer until
it sees the next accepted handoff.

The header is assembled as follows.

.. list-table::
   :header-rows: 1

   * - Case
     - Flags
     - Record count and CRC start
   * - Accepted, ``WITHHELD`` clear, count within the limit
     - ``handoff_flags`` bits 7:0
     - ``handoff_count``, ``handoff_crc``
   * - Accepted, ``WITHHELD`` set
     - ``handoff_flags`` bits 7:0
     - 0, 0xFFFFFFFF
   * - Accepted, ``WITHHELD`` clear, count above the limit
     - ``handoff_flags`` bits 7:0, ``WITHHELD``, ``DETECTION_LIMIT``
     - 0, 0xFFFFFFFF
   * - Not accepted
     - ``WITHHELD``, ``LATE``, and ``ENGINE_ABORT`` if the engine-to-output
       crossing was in reset between the frame start and the deadline
     - 0, 0xFFFFFFFF

A frame whose handoff never arrives because of an engine reset therefore
carries both ``LATE`` and ``ENGINE_ABORT``.

In every case ``PREVIOUS_LOST`` is added when at least one accepted input
frame since the last header was not passed through or got no header, and
flag bits 15:8 are 0. The output counts these frames as lost:

* a start refused during lines *H* + 1 to *H* + *G* + 5,
* a frame cut by a later start word or by a capture reset in lines 1 to *H*,
* a frame whose loss is marked in bit 15 of the next passed frame's *W* word,
* a frame on the timeline, or waiting for its fill, whose 16 header bytes
  had not all left when an output reset or a clock loss asserted.

No frame is lost before the first accepted start, so the first header after
power-up has ``PREVIOUS_LOST`` clear. Note that a start word still in the
passthrough FIFO's synchronizers when an output reset asserts (about five
output clocks after the accepted start) is not counted.

The record limit is the smaller of 256 and ⌊*W* / 4⌋ − 1. The CRC register
starts from the value in the table, takes header bytes 0 to 11 one per clock
as they are sent, and is
complemented into bytes 12 to 15. Record byte *i* is sent as payload byte
16 + *i*, and the rest of the four lines is zero. In the deadline clock the
output updates its ``header_report_t`` (frame number, flags, record count)
and toggles ``header_report_toggle``.

Resets
~~~~~~

Each FIFO has one reset per side. The reset controller asserts both at once
whenever either domain is reset and must release the reading side no later
than the writing side, so that no word is accepted that the reading side
cannot see. Both sides clear their pointers and synchronizers, so neither
side can see a stale Gray pointer. The units observe a crossing reset through
two synchronizer flops, so their reaction starts two clocks after it asserts.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Frame in flight
     - Other domains
   * - Capture
     - Numbering restarts at 0. The engine gets an ``ABORT`` mark with
       ``malformed`` clear. If the output is in lines 1 to *H*, ``video_fv``
       and ``video_lv`` fall at once, the frame gets no header and the next
       header carries ``PREVIOUS_LOST``. In later lines the output finishes
       the frame and sends its header
     - The receiver waits for *F* low samples of ``sensor_fv`` before the
       next start
   * - Engine
     - The engine FIFO is emptied, and the receiver sends the engine nothing
       more of the frame. The luma front end restarts at the next ``START``
       word. The output sends the frame's header with ``WITHHELD``, ``LATE``
       and ``ENGINE_ABORT``
     - Capture and output go on. The passthrough is not affected
   * - Output
     - ``video_fv``, ``video_lv`` and ``video_data`` go low at once, and the
       frame gets no header. The receiver stops writing the frame to the
       passthrough FIFO and resumes at the next accepted start
     - Capture and engine go on. ``video_pclk`` is held low

The lost-frame flag of the output and the copy of the pending state that
feeds it are the only flops of the output domain without a reset. They
start clear at configuration. In every output clock during an output reset
the flag takes in whether a frame was pending in the clock before the reset
asserted, so a cut frame is still reported when the reset came with a
stopped clock (sensor clock loss). The reset is held for at least three
output clocks after the clock returns. An output reset that cuts no frame
leaves the flag unchanged.

The forwarded clock is held low by driving the ``D1`` input of its
``ODDRX1F`` from a register that is cleared asynchronously by the output
reset, while the ``ODDRX1F`` keeps its clock. With a stopped output clock
the ``ODDRX1F`` cannot take up the low input, so ``video_pclk`` stays at its
last level until the clock returns. The behavioural model and the testbench
show it low during a loss. What the device does with its PLL output stopped
has not been measured.

Input timing budget
~~~~~~~~~~~~~~~~~~~

The capture clock comes from the upper-left PLL, which compensates the clock
tree, so the input register clocks at the phase of ``sensor_pclk`` at the pin
plus the PLL phase setting. The PLL runs its VCO at 594 MHz, and
``CLKOS_CPHASE`` 9 with ``CLKOS_DIV`` 8 delays ``CLKOS`` by two VCO periods,
which centres the sampling edge in the data window. The figures marked (A)
are assumed and must be replaced by the sensor's data sheet and the device's
I/O timing before release.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Clock period
     - 13.47 ns
   * - Sensor launch edge
     - Falling edge of ``sensor_pclk`` (A)
   * - Sensor clock-to-out, minimum and maximum
     - 1.0 ns, 5.0 ns (A)
   * - Board skew between ``sensor_pclk`` and data
     - ±0.3 ns (A)
   * - PLL static phase error
     - ±0.3 ns (A)
   * - Input register setup and hold
     - 0.5 ns, 0.5 ns (A)
   * - Capture clock delay, 2 × 1.684 ns
     - 3.37 ns
   * - Setup slack, 13.47 / 2 + 3.37 − 5.0 − 0.3 − 0.3 − 0.5
     - 4.00 ns
   * - Hold slack, 13.47 / 2 − 3.37 + 1.0 − 0.3 − 0.3 − 0.5
     - 3.27 ns

The delay is set in whole VCO periods. One period less would leave 2.32 ns of
setup slack, and one more 1.58 ns of hold slack.

Output timing budget
~~~~~~~~~~~~~~~~~~~~

The data, ``video_lv`` and ``video_fv`` leave from output registers in the
I/O cells (``OFS1P3DX``) on the rising edge of the output clock.
``video_pclk`` is forwarded by an ``ODDRX1F`` that drives 0 in the first half
of the period and 1 in the second, so it rises on the falling edge of the
output clock, in the middle of each data bit. Both paths go through the same
kind of I/O cell, so their clock-to-pad delays track.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Half period
     - 6.73 ns
   * - Output clock duty-cycle error
     - ±0.3 ns (A)
   * - Skew between ``video_pclk`` and data at the pins
     - ±0.5 ns (A)
   * - Board skew
     - ±0.2 ns (A)
   * - Processor setup and hold
     - 1.5 ns, 1.0 ns (A)
   * - Setup slack, 6.73 − 0.3 − 0.5 − 0.2 − 1.5
     - 4.2 ns
   * - Hold slack, 6.73 − 0.3 − 0.5 − 0.2 − 1.0
     - 4.7 ns

Clock crossings
~~~~~~~~~~~~~~~

The only paths between clock domains in these units are the Gray pointers of
the two FIFOs, the crossing resets observed through two flops, and the FIFO
RAM itself, whose data is written at least three reading clocks before its
pointer can be seen. The routed-delay bound of each Gray pointer bit is in
the Crossings table under Clocks, resets and control.
