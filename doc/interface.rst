Interface
=========

The coprocessor has four external interfaces: the sensor input, the video
output, the SPI register bus with its two side-band pins, and the 25 MHz
oscillator. Everything the host sees is reached through SPI registers and
the embedded-data lines of the video output. The derivations behind the
numbers in this document are in the specification.

Ports
-----

All ports are on fixed sites. The pin and bank plan, with the sites, is in
the specification's pin and bank plan and in the committed pin manifest.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Standard
     - Description
   * - ``sensor_pclk``
     - in
     - 1
     - LVCMOS18
     - Sensor pixel clock, 74.25 MHz, on the upper-left PLL's dedicated input
   * - ``sensor_data``
     - in
     - 10
     - LVCMOS18
     - Pixel data, sampled on the rising edge of ``sensor_pclk``
   * - ``sensor_lv``
     - in
     - 1
     - LVCMOS18
     - Line valid, active high
   * - ``sensor_fv``
     - in
     - 1
     - LVCMOS18
     - Frame valid, active high
   * - ``video_pclk``
     - out
     - 1
     - LVCMOS18
     - Forwarded output pixel clock. Its rising edge falls in the middle of
       each output data bit
   * - ``video_data``
     - out
     - 10
     - LVCMOS18
     - Output pixel data. Embedded-data bytes are in ``video_data[9:2]``
       with ``video_data[1:0]`` zero
   * - ``video_lv``
     - out
     - 1
     - LVCMOS18
     - Output line valid
   * - ``video_fv``
     - out
     - 1
     - LVCMOS18
     - Output frame valid
   * - ``spi_sck``
     - in
     - 1
     - LVCMOS33
     - SPI clock from the host, 25 MHz maximum, low when idle
   * - ``spi_cs_n``
     - in
     - 1
     - LVCMOS33
     - SPI chip select, active low
   * - ``spi_mosi``
     - in
     - 1
     - LVCMOS33
     - Host to coprocessor data
   * - ``spi_miso``
     - out
     - 1
     - LVCMOS33
     - Coprocessor to host data, high impedance while ``spi_cs_n`` is high
   * - ``irq_n``
     - out
     - 1
     - LVCMOS33
     - Interrupt, active low, push-pull
   * - ``sensor_reset_n``
     - out
     - 1
     - LVCMOS33
     - Sensor reset, active low, driven from ``CONTROL.SENSOR_RESET``
   * - ``osc_25m``
     - in
     - 1
     - LVCMOS33
     - 25 MHz oscillator, on the upper-right PLL's dedicated input

Video output timing
-------------------

Output frames follow the accepted input frames. An input frame start is
accepted at the first rising edge of ``sensor_lv`` with ``sensor_fv`` high,
provided that ``sensor_fv`` was low for at least ``FV_FILTER`` pixel clocks
before it rose. An input frame end is accepted when ``sensor_fv`` has been
low for ``FV_FILTER`` pixel clocks. A shorter high or low pulse of
``sensor_fv`` is ignored.

Output line *n* of a frame (counting from 1) is as follows, where *H* is
``HEIGHT`` and *G* is ``GAP``.

.. list-table::
   :header-rows: 1

   * - Output line
     - ``video_fv``
     - ``video_lv`` and ``video_data``
   * - 1 to *H*
     - high
     - Input line *n*, delayed by the passthrough delay *D*
   * - *H* + 1 to *H* + *G*
     - high
     - ``video_lv`` low
   * - *H* + *G* + 1 to *H* + *G* + 4
     - high
     - Embedded-data lines, ``WIDTH`` bytes each
   * - from *H* + *G* + 5
     - low
     - ``video_lv`` low

With the default geometry (*H* = 720, *G* = 20) the embedded-data lines are
lines 741 to 744 and ``video_fv`` falls at the start of line 745.

The passthrough delay *D* is the number of pixel clocks from an input sample
to the same sample on the output pins. It is constant within a frame and is
one of two adjacent values across frames, because the output takes up the
frame at a synchronized frame-start mark. Lines *H* + 1 to *H* + *G* + 4
start at multiples of the line period measured on the output side from the
frame's own video lines, counted from the start of output line 1, so every
output line starts at the position an input line would have. An embedded line
has ``video_lv`` high for ``WIDTH`` pixel clocks, aligned like a video line.

``video_fv`` rises *D* pixel clocks after the accepted input frame start and
falls at the start of output line *H* + *G* + 5. Input lines beyond *H* of a
long frame are not passed through. Output timing never restarts during lines
*H* + 1 to *H* + *G* + 4. An input frame whose accepted start falls while the
output is still in lines *H* + 1 to *H* + *G* + 4 of the previous frame, or
in its last line of low ``video_fv``, is not passed through and gets no
header. The next header sent carries ``PREVIOUS_LOST``.

Embedded data
-------------

The four embedded lines carry ``4 * WIDTH`` bytes, byte *b* at line
*H* + *G* + 1 + ⌊*b* / ``WIDTH``⌋ and pixel *b* mod ``WIDTH``. The payload is
a 16-byte header followed by the group records, 16 bytes each. Bytes after
the payload are zero. Multi-byte fields are little-endian.

Header
~~~~~~

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
     - Contents
   * - 0 to 1
     - Magic
     - 0x4B, 0x42
   * - 2
     - Version
     - 0x01
   * - 3
     - Reserved
     - 0x00
   * - 4 to 7
     - Frame counter
     - The frame number (below)
   * - 8 to 9
     - Flags
     - Table below
   * - 10 to 11
     - Record count
     - Number of group records that follow, 0 when ``WITHHELD`` is set
   * - 12 to 15
     - CRC
     - CRC-32 of the record bytes in order followed by header bytes 0 to 11

The CRC is the CRC-32 of IEEE 802.3: polynomial 0x04C11DB7 in reflected form
(0xEDB88320), initial value 0xFFFFFFFF, bytes processed least significant bit
first, and the result complemented. For a header with no records it is the
CRC of the 12 header bytes alone. The records come first in the calculation
so that the output, which decides the flags and the record count at the start
of line *H* + *G* + 1, can finish the CRC over header bytes 0 to 11 while it
sends them, before the CRC bytes leave.

The frame number counts accepted input frame starts since the capture
domain's last reset, starting at 0, modulo 2\ :sup:`32`. Every header
carries the number of the input frame whose video it follows.

Flags
~~~~~

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Set when
   * - 0
     - ``WITHHELD``
     - The frame's detections are not reported. Set together with at least
       one of bits 1 to 5 or 7
   * - 1
     - ``LATE``
     - The engine's records for the frame had not arrived at the start of
       output line *H* + *G* + 1
   * - 2
     - ``OVERRUN``
     - A strip buffer overran during the frame
   * - 3
     - ``MALFORMED``
     - The input frame had a line count other than ``HEIGHT`` or a line
       length other than ``WIDTH``
   * - 4
     - ``DETECTION_LIMIT``
     - More than 256 raw detections occurred, or the groups did not fit the
       embedded lines
   * - 5
     - ``NO_MODEL``
     - The engine did not scan the frame, because ``ENGINE_ENABLE`` was 0,
       ``MODEL_VALID`` was 0 or ``LOAD_REQUEST`` was 1 at the frame start
   * - 6
     - ``PREVIOUS_LOST``
     - At least one input frame since the previous header was not passed
       through or got no header (a start refused during lines
       *H* + 1 to *H* + *G* + 4, a frame cut by a reset or by sensor clock
       loss). Does not withhold this frame
   * - 7
     - ``ENGINE_ABORT``
     - The engine's work on the frame was cut by an engine reset or by a
       capture reset, or the frame's sizes did not reach the engine
   * - 8 to 15
     - Reserved
     - 0

The engine sets ``OVERRUN``, ``MALFORMED``, ``DETECTION_LIMIT``,
``NO_MODEL`` and ``ENGINE_ABORT``. The output sets ``LATE``,
``PREVIOUS_LOST`` and, for a frame whose engine handoff never arrives,
``ENGINE_ABORT``. A frame is withheld whole. A withheld header has record
count 0 and is followed by no records.

Group record
~~~~~~~~~~~~

Each record describes one group of overlapping raw detections by its best
member. Records are sorted by the best member's scale, then *y*, then *x*,
ascending.

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
     - Contents
   * - 0 to 1
     - ``X``
     - Best member's left edge at full resolution, unsigned
   * - 2 to 3
     - ``Y``
     - Best member's top edge at full resolution, unsigned
   * - 4 to 5
     - ``SIZE``
     - Best member's side at full resolution, unsigned
   * - 6 to 7
     - ``x``
     - Best member's window column at its scale, unsigned
   * - 8 to 9
     - ``y``
     - Best member's window row at its scale, unsigned
   * - 10
     - ``SCALE``
     - Best member's scale, 0 to 8
   * - 11 to 12
     - ``MEMBERS``
     - Number of raw detections in the group, 1 to 256
   * - 13 to 15
     - ``SCORE``
     - Best member's final score, 18-bit signed, sign-extended to 24 bits

The number of records is at most 256 and at most
⌊(4 * ``WIDTH`` - 16) / 16⌋. A frame with more groups than that is withheld
with ``DETECTION_LIMIT``.

SPI protocol
------------

The bus is SPI mode 0 (``spi_sck`` low when idle, data sampled on the rising
edge and changed on the falling edge), most significant bit first, at up to
25 MHz. A transfer starts with the falling edge of ``spi_cs_n`` and ends with
its rising edge.

.. list-table::
   :header-rows: 1

   * - Transfer
     - Bytes from the host
     - Bytes to the host
   * - Write
     - 0x02, address[15:8], address[7:0], then 4 bytes per word
     - none (``spi_miso`` driven 0)
   * - Read
     - 0x03, address[15:8], address[7:0], one dummy byte, then 4 bytes per
       word (any value)
     - After the dummy byte, 4 bytes per word

The address is a word address. Each further word of a transfer goes to the
next address, wrapping from 0xFFFF to 0x0000. A word is written when its 32nd bit has been received. A word
cut short by ``spi_cs_n`` rising is discarded. A transfer with any other
command byte is ignored until ``spi_cs_n`` rises.

``spi_cs_n`` clears the slave's bit counter and shift state asynchronously
while it is high, so the first ``spi_sck`` rising edge after ``spi_cs_n``
falls must come at least 20 ns later, and ``spi_cs_n`` must stay high for at
least 80 ns between transfers. While the control domain is in reset the slave
is held cleared and reads return 0. The slave works with ``spi_sck`` stopped
between transfers and needs no free-running clock.

Registers
---------

Registers are 32 bits wide. Unlisted addresses read 0 and ignore writes.
"W1C" bits are cleared by writing 1. Reserved bits read 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x0000
     - ``ID``
     - RO
     - 0x4B420001
     - Design identifier and version
   * - 0x0001
     - ``CONTROL``
     - RW
     - 0
     - Control bits, below
   * - 0x0002
     - ``STATUS``
     - RO
     - see below
     - Status bits, below
   * - 0x0003
     - ``EVENTS``
     - W1C
     - 0
     - Sticky event bits, below
   * - 0x0004
     - ``IRQ_ENABLE``
     - RW
     - 0
     - ``irq_n`` is low while ``EVENTS & IRQ_ENABLE`` is not zero. Bits 7:0
       enable the ``EVENTS`` bits of the same number. Bits 31:8 are reserved
   * - 0x0008
     - ``WIDTH``
     - RW
     - 1280
     - Active pixels per line, 48 to 1280
   * - 0x0009
     - ``HEIGHT``
     - RW
     - 720
     - Active lines per frame, 48 to 720
   * - 0x000A
     - ``GAP``
     - RW
     - 20
     - Output gap lines *G*, 1 to 63
   * - 0x000B
     - ``BLACK_LEVEL``
     - RW
     - 0
     - Black level, 10 bits
   * - 0x000C
     - ``GAIN``
     - RW
     - 256
     - Digital gain, 12 bits unsigned with 8 fractional bits
   * - 0x000D
     - ``STAGE_COUNT``
     - RW, model
     - 8
     - Cascade length *T*, 1 to 256
   * - 0x000E
     - ``FV_FILTER``
     - RW
     - 1650
     - Frame-valid filter time in pixel clocks, 16 to 4095
   * - 0x0010
     - ``FRAME_NUMBER``
     - RO
     - 0
     - Frame counter of the last header sent
   * - 0x0011
     - ``FRAME_FLAGS``
     - RO
     - 0
     - Flags of the last header sent
   * - 0x0012
     - ``FRAME_RECORDS``
     - RO
     - 0
     - Record count of the last header sent
   * - 0x0013
     - ``RAW_DETECTIONS``
     - RO
     - 0
     - Raw detections of the last frame the engine finished
   * - 0x0014
     - ``EARLY_EVALUATIONS``
     - RO
     - 0
     - Weak-classifier evaluations of stages 0 to 7 in that frame
   * - 0x0015
     - ``LATE_EVALUATIONS``
     - RO
     - 0
     - Weak-classifier evaluations of stages 8 to 255 in that frame
   * - 0x0016
     - ``LUMA_SUM``
     - RO
     - 0
     - Sum of the 8-bit luma of the last complete frame
   * - 0x0017
     - ``LUMA_SQUARES_LOW``
     - RO
     - 0
     - Bits 31:0 of the sum of squared luma of that frame
   * - 0x0018
     - ``LUMA_SQUARES_HIGH``
     - RO
     - 0
     - Bits 35:32 of that sum
   * - 0x0019
     - ``LINE_PERIOD``
     - RO
     - 0
     - Pixel clocks between the last two line starts of the input
   * - 0x001A
     - ``LINE_COUNT``
     - RO
     - 0
     - Lines of the last input frame
   * - 0x0400 + *t*
     - ``STAGE_PARAM[t]``
     - WO, model
     - 0
     - Stage *t* (0 to 255) feature and threshold, below
   * - 0x8000 + 128 *t* + *i*
     - ``RESPONSE[t][2i, 2i+1]``
     - WO, model
     - 0
     - Responses of stage *t* for patterns 2 *i* (bits 8:0) and 2 *i* + 1
       (bits 24:16), 9-bit signed

Registers marked "model" are accepted only while ``STATUS.ENGINE_IDLE`` is 1.
Write-only locations read 0. A change of ``WIDTH``, ``HEIGHT``, ``GAP``,
``BLACK_LEVEL``, ``GAIN`` or ``FV_FILTER`` takes effect at a frame start,
and each frame is captured, scanned and output with one value of each
setting. A write takes effect in a frame when it ends at least 2.5 µs
(``WIDTH``, ``HEIGHT``, ``FV_FILTER``) or 0.3 µs (``GAP``, ``BLACK_LEVEL``,
``GAIN``) before the frame's first ``sensor_lv`` rise. It takes effect in
the next frame when it ends after that rise (``WIDTH``, ``HEIGHT``,
``FV_FILTER``), more than 0.1 µs after it (``GAP``) or more than 2 µs after
it (``BLACK_LEVEL``, ``GAIN``). In between it takes effect in either frame.
The 2 µs bound holds while every frame starts after output line
*H* + *G* + 5 of the frame before it (Video output timing). A write of
``WIDTH`` or ``HEIGHT`` that ends less than 2.3 µs after another one waits
for the first to be worked out, so it needs up to 4.5 µs. A value outside
its range is clamped to the range when it is written.

``CONTROL``
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Meaning
   * - 0
     - ``ENGINE_ENABLE``
     - Scan frames. While 0 every header carries ``WITHHELD`` and ``NO_MODEL``
   * - 1
     - ``LOAD_REQUEST``
     - Stop scanning at the next frame boundary to load a model. Clearing it
       commits the model
   * - 4
     - ``CAPTURE_RESET``
     - Hold the capture domain in reset while 1
   * - 5
     - ``ENGINE_RESET``
     - Hold the engine domain in reset while 1
   * - 6
     - ``OUTPUT_RESET``
     - Hold the output domain in reset while 1
   * - 8
     - ``SENSOR_RESET``
     - Drive ``sensor_reset_n`` low while 1

``STATUS``
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Meaning
   * - 0
     - ``ENGINE_IDLE``
     - The engine has stopped for a model load. Model writes are accepted
   * - 1
     - ``MODEL_VALID``
     - A complete model has been committed with no refused write
   * - 3
     - ``SENSOR_PLL_LOCK``
     - The upper-left PLL is locked
   * - 4
     - ``SENSOR_CLOCK_ACTIVE``
     - The activity monitor sees ``sensor_pclk`` toggling
   * - 5
     - ``CAPTURE_IN_RESET``
     - The capture domain is in reset
   * - 6
     - ``ENGINE_IN_RESET``
     - The engine domain is in reset
   * - 7
     - ``OUTPUT_IN_RESET``
     - The output domain is in reset

``EVENTS``
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Set when
   * - 0
     - ``HEADER_SENT``
     - A header has been sent
   * - 1
     - ``WITHHELD``
     - A header with ``WITHHELD`` has been sent
   * - 2
     - ``WRITE_REFUSED``
     - A model write was refused because the engine was not idle
   * - 3
     - ``FEATURE_REFUSED``
     - A ``STAGE_PARAM`` write was refused because its cells leave the window
   * - 4
     - ``MALFORMED_INPUT``
     - An input frame was malformed
   * - 5
     - ``CLOCK_LOSS``
     - The sensor clock stopped or its PLL lost lock while capture and output
       were running. Not set at power-up
   * - 6
     - ``OVERRUN``
     - A strip buffer overran
   * - 7
     - ``LATE``
     - A header was sent with ``LATE``

``STAGE_PARAM``
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 17:0
     - ``THRESHOLD``
     - Rejection threshold, 18-bit signed
   * - 22:18
     - ``X``
     - Feature column in the window, 0 to 23
   * - 27:23
     - ``Y``
     - Feature row in the window, 0 to 23
   * - 28
     - ``W2``
     - Cell width is 2 when set, 1 when clear
   * - 29
     - ``H2``
     - Cell height is 2 when set, 1 when clear

A ``STAGE_PARAM`` write with ``X`` + 3 *w* > 24 or ``Y`` + 3 *h* > 24 is
refused, sets ``EVENTS.FEATURE_REFUSED`` and makes the load fail. A write
refused with ``WRITE_REFUSED`` is not checked for ``FEATURE_REFUSED``.

Model load
----------

1. Set ``CONTROL.LOAD_REQUEST``. ``STATUS.MODEL_VALID`` clears at once.
2. Wait for ``STATUS.ENGINE_IDLE``. The engine finishes or aborts the frame
   it is scanning, and scans no frame while ``LOAD_REQUEST`` is 1. Those
   frames are passed through with ``WITHHELD`` and ``NO_MODEL``.
3. Write ``STAGE_COUNT``, every ``STAGE_PARAM`` and every ``RESPONSE`` that
   the cascade uses. The engine keeps the values of locations that are not
   written.
4. Clear ``CONTROL.LOAD_REQUEST``. If no write was refused and the engine was
   not reset since step 1, ``STATUS.MODEL_VALID`` is set. Scanning resumes at
   the next accepted frame start.

A model write while ``STATUS.ENGINE_IDLE`` is 0 is refused and sets
``EVENTS.WRITE_REFUSED``. If it falls between steps 1 and 4 the load fails.
Model memory is write-only and survives an engine reset, but a load that
spans an engine reset fails.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Host write of ``EVENTS`` in the same control cycle as a new event on a
       bit it clears
     - The bit stays set. The new event wins
   * - Register write during an engine status update (``RAW_DETECTIONS``,
       ``EARLY_EVALUATIONS``, ``LATE_EVALUATIONS``, frame registers)
     - These are read-only. A read returns either the old or the new frame's
       value, never a mix, because each group of frame registers is updated
       in one control cycle from one snapshot
   * - Model write while the engine runs
     - Refused, ``WRITE_REFUSED`` set, model memory unchanged
   * - ``LOAD_REQUEST`` set during a frame's scan
     - That frame completes normally. ``ENGINE_IDLE`` is set after its work
       is handed off or aborted
   * - Two raw detections in one group
     - Both are counted in ``MEMBERS``. The record shows the one with the
       higher score, on a tie the lower scale, then lower *y*, then lower *x*
   * - Engine handoff arriving in the same output cycle as the start of
       line *H* + *G* + 1
     - The output decides once per frame, in the first cycle of line
       *H* + *G* + 1. A handoff whose synchronized request is visible in that
       cycle is accepted. One seen later is answered late, and its records
       are never sent
   * - Accepted input frame start during output lines *H* + 1 to *H* + *G* + 4
     - The new frame is not passed through and gets no header
   * - SPI transfer while ``CONTROL.*_RESET`` holds a domain in reset
     - Served. Registers behind the domain in reset read their reset value
   * - Host clears ``LOAD_REQUEST`` while a write is in the loader
     - The write completes first. ``MODEL_VALID`` is decided after it
