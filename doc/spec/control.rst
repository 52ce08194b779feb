Clocks, resets and control
--------------------------

The control domain runs the register file, the model loader, the sensor
clock monitor and the reset controller on a 50 MHz clock. Every other domain
reaches it through a crossing of a fixed kind, and each crossing is reset from
both ends at once. The SPI slave shifts on the host's clock and hands whole
words to the control domain, so the register bus keeps working while the
sensor clock is stopped or another domain is held in reset.

Clocks
~~~~~~

Two EHXPLLL make the four internal clocks. Both use CLKOP as feedback, so
CLKOP and CLKOS are in phase with the input.

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Settings
   * - Engine
     - 75 MHz
     - Upper-right PLL, CLKOP, from ``osc_25m`` on A24
     - CLKI_DIV 1, CLKFB_DIV 3, CLKOP_DIV 8
   * - Control
     - 50 MHz
     - Upper-right PLL, CLKOS
     - CLKOS_DIV 12
   * - Output pixel
     - 74.25 MHz
     - Upper-left PLL, CLKOP, from ``sensor_pclk`` on C2
     - CLKI_DIV 1, CLKFB_DIV 1, CLKOP_DIV 8
   * - Capture
     - 74.25 MHz
     - Upper-left PLL, CLKOS
     - CLKOS_DIV 8
   * - SPI
     - 25 MHz maximum
     - ``spi_sck`` on A12 (PCLKT0_0)
     - none

The upper-right PLL compares 25 MHz / 1 = 25 MHz at its phase detector and
runs its VCO at 25 MHz x 3 x 8 = 600 MHz, which gives 600 / 8 = 75 MHz and
600 / 12 = 50 MHz. The upper-left PLL compares 74.25 MHz and runs its VCO at
74.25 MHz x 1 x 8 = 594 MHz, which gives 74.25 MHz on both outputs. The
EHXPLLL limits used for the check are a phase detector input of 3.125 MHz to
400 MHz and a VCO of 400 MHz to 800 MHz, as given with the open-source ECP5
PLL calculator (``ecppll``), which finds the same dividers for both PLLs.
Every value above is inside those limits.

The engine and control clocks come from one PLL, but every path between them
crosses through a synchronizer or a snapshot, as between any other pair of
clocks. All other pairs of clocks are asynchronous.

Behavioural PLLs
~~~~~~~~~~~~~~~~

The PLL instances are inside ``kb_pll_engine`` and ``kb_pll_sensor``. When
``KB_BEHAVIOURAL_PLL`` is defined, each wrapper is a timing model that needs
a simulator with delay support (Verilator ``--timing``).

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Lock
     - Outputs while locked
   * - ``kb_pll_engine``
     - After 64 rising edges of ``osc_25m``
     - ``clk_engine`` at 3 times and ``clk_control`` at 2 times the measured
       input frequency, free-running from the last measured period
   * - ``kb_pll_sensor``
     - After 256 rising edges of ``sensor_pclk`` with ``pll_reset`` low
     - ``clk_output`` and ``clk_capture`` are ``sensor_pclk`` itself

Lock drops when ``pll_reset`` is high (sensor PLL only) or when no input edge
has arrived for two measured periods, and the outputs stay low while lock is
low. After a gap the edge count restarts from zero. The models take no account
of PLL jitter or phase error.

Resets
~~~~~~

Every domain has its own reset, asserted asynchronously and released after
three clocks of its own (four for control). ``kb_resets`` makes them all from
the control domain.

.. list-table::
   :header-rows: 1

   * - Domain
     - Asserted while
   * - Control
     - The upper-right PLL is unlocked, which includes power-up
   * - Capture
     - Control reset, ``CONTROL.CAPTURE_RESET``, or sensor clock loss
   * - Engine
     - Control reset or ``CONTROL.ENGINE_RESET``
   * - Output
     - Control reset, ``CONTROL.OUTPUT_RESET``, or sensor clock loss
   * - SPI
     - ``spi_cs_n`` high, or the control domain in reset at the falling edge
       of ``spi_cs_n``

The reset synchronizers power up asserted, so a request that is already
high at configuration still resets the domain. The hold requests are set
asynchronously by the control reset, so a domain whose clock has stopped is
still reset at once.

Both ends of every crossing have their own reset. It is asserted whenever
either domain is reset, and the receiving end is released first. The sending
end is released only after the receiving end's release has been seen in the
control domain through a two-flop synchronizer, and never sooner than five
control cycles after the request ends. A receiver therefore never sees a
stale toggle, Gray pointer or held word from a sender that was reset alone.

Crossings
~~~~~~~~~

The crossing resets come out of ``kb_resets`` as ``rst_<from>_<to>_<end>``.
A snapshot is a request toggle with held data, answered by an acknowledge
toggle. The receiver copies the whole word in one cycle, two synchronizer
stages after the toggle arrives, and pulses ``*_update`` in the same cycle.
Bounds are for the routed delay from the launching flop to the first
receiving flop.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Method
     - Reset ends
     - Routed-delay bound
   * - Capture to engine
     - Asynchronous FIFO, Gray pointers (capture area), frame sizes snapshot
     - ``rst_capture_engine_write``, ``rst_capture_engine_read``
     - 10 ns on each pointer bit and the toggles, 13 ns on the held sizes
   * - Capture to output
     - Asynchronous FIFO, Gray pointers (capture area)
     - ``rst_capture_output_write``, ``rst_capture_output_read``
     - 10 ns on each pointer bit
   * - Engine to output
     - Ping-pong RAM and frame handoff (output area)
     - ``rst_engine_output_send``, ``rst_engine_output_receive``
     - 10 ns on the toggles
   * - Control to engine
     - ``engine_setting`` snapshot, ``load_request`` two-flop level, loader
       FIFO of 8 words with Gray pointers
     - ``rst_control_engine_send``, ``rst_control_engine_receive``
     - 13 ns on the held data and the FIFO words, 10 ns on the toggles, the
       level and each pointer bit
   * - Control to capture
     - ``capture_config`` snapshot
     - ``rst_control_capture_send``, ``rst_control_capture_receive``
     - 13 ns on the held data, 10 ns on the toggles
   * - Control to output
     - ``output_config`` snapshot
     - ``rst_control_output_send``, ``rst_control_output_receive``
     - 13 ns on the held data, 10 ns on the toggles
   * - Engine to control
     - Frame report and luma snapshots, ``engine_idle`` two-flop level
     - ``rst_engine_control_send``, ``rst_engine_control_receive``
     - 20 ns on the held data, 10 ns on the toggles and the level
   * - Capture to control
     - Capture report snapshot
     - ``rst_capture_control_send``, ``rst_capture_control_receive``
     - 20 ns on the held data, 10 ns on the toggles
   * - Output to control
     - Header report snapshot
     - ``rst_output_control_send``, ``rst_output_control_receive``
     - 20 ns on the held data, 10 ns on the toggles
   * - SPI to control
     - Write toggle with held address and data, read-request toggle with held
       address
     - SPI clear, control reset
     - 30 ns on the held words, 10 ns on the toggles
   * - Control to SPI
     - Read data held in the control domain, sampled by the SPI slave
     - control reset
     - 100 ns
   * - Raw sensor clock to control
     - Divide-by-8 counter bit, two-flop synchronizer
     - control reset
     - 10 ns
   * - Reset controller
     - Hold flops drive the asynchronous set of each reset synchronizer
     - control reset
     - 20 ns

The held-data bounds are one period of the receiving clock, because the
receiver copies the data at least two of its cycles after the toggle left the
sender. The SPI bounds follow from the word timing below.

nextpnr times paths only within one clock net. After routing it prints the
longest path from each clock to each other clock as a ``Max delay`` line, and
``tools/pnr_report.py`` fails a seed when that path is longer than the
smallest bound of the crossings between the two clocks, when a pair of clocks
has no bound in this table, or when a pair is not reported. A pair that
passes has every crossing within its bound. The CS_N clear of the SPI slave
(``armed`` to the slave's flops) is held to 15 ns there, measured from the
``armed`` flop's clock pin, and the control reset that ``armed`` samples is
held to 100 ns, because that sample may see a change anyway. Paths from and
to pins are budgeted in the pin plan and are not judged there.

Signals to the other areas
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Domain
     - Meaning
   * - ``engine_setting``, ``engine_setting_update``
     - engine
     - ``STAGE_COUNT``, ``BLACK_LEVEL``, ``GAIN`` and ``scan_enable``.
       Changes in one cycle, flagged by the update pulse. Resets to all zero,
       so ``scan_enable`` is low until the first snapshot
   * - ``load_request``
     - engine
     - High from the host's ``LOAD_REQUEST`` until the host clears it and
       the loader is empty
   * - ``engine_idle``
     - engine, input
     - High while the engine has stopped for a load
   * - ``model_write_valid``, ``model_write``
     - engine
     - One ``model_write_t`` per valid cycle, only while ``engine_idle`` is
       high
   * - ``engine_report_valid``, ``engine_report``
     - engine, input
     - ``frame_report_t`` of each frame the engine hands off or aborts
   * - ``luma_report_toggle``, ``luma_report``
     - engine, input
     - ``luma_report_t`` of each complete frame
   * - ``capture_config``, ``capture_config_update``
     - capture
     - The nine scale sizes, scale 0 being ``WIDTH`` and ``HEIGHT``, and
       ``FV_FILTER``. Sent only once the scale sizes of the written size
       are worked out
   * - ``capture_report_toggle``, ``capture_report``
     - capture, input
     - ``capture_report_t`` at each accepted frame end
   * - ``output_config``, ``output_config_update``
     - output
     - ``WIDTH``, ``HEIGHT`` and ``GAP``. ``previous_lost`` is driven 0
   * - ``header_report_toggle``, ``header_report``
     - output, input
     - ``header_report_t`` of each header sent

``scan_enable`` is ``ENGINE_ENABLE`` and ``MODEL_VALID`` and not
``load_request``. The engine frame controller takes ``engine_setting`` at
each frame start, and the frame's scale sizes from the capture side, which
took them with the frame's size (Frame control and metadata, Frame sizes).
A write of ``WIDTH`` or ``HEIGHT`` reaches the capture domain about 2.3 µs
after the SPI word ends (2.29 to 2.31 µs before a frame start in ``make
tb-size_lead``), because the scale sizes are worked out first (11 control
cycles to square each side and 12 for each of the eight smaller scales), and
a write of ``FV_FILTER`` that follows it waits as well. A frame that starts
in that time uses the previous configuration in every domain. The capture
takes the sizes and ``FV_FILTER`` one capture clock after the input I/O cell
samples the frame's first ``sensor_lv`` rise, so a write that ends after the
rise never reaches that frame.

A write of ``GAP``, ``BLACK_LEVEL`` or ``GAIN`` is first used in its domain
more than 140 ns after the SPI word ends. That is five control cycles from
the write toggle to the snapshot's request and three cycles of the receiving
clock, and each crossing can add up to one cycle. A snapshot of another
setting that is still in flight adds up to about 0.1 µs. The output takes
``GAP`` when it takes up the frame, 15 pixel clocks after the I/O cell samples
the rise, or 16 when the start word crosses one clock later (the passthrough
delay *D* of 16 or 17). The sample comes at most one clock after the rise,
so the output takes ``GAP`` at most 0.23 µs after it, and a ``GAP`` write that
ends more than 0.09 µs after the rise is used from the next frame.

The engine frame controller takes ``BLACK_LEVEL`` and ``GAIN`` with the
frame's ``START`` mark. The capture writes the mark's second word to the
engine FIFO 5 capture clocks after the I/O cell samples the rise. When the
engine has handed off and reported the frame before, the controller takes
the mark 10 or 11 engine cycles later, at most 0.23 µs after the rise. A
mark that arrives while the report is summed waits up to 7 cycles more, and
a frame still open in the engine holds the mark back by one abort, 65 cycles
more. An abort that an
``END`` mark or a withheld reason starts just before the ``START`` comes
first, so two aborts hold the mark back by 130 cycles (1.73 µs) in all
(Frame control and metadata, Frame lifecycle). The frame controller's unit
bench measures these holds as 1, 66 and 131 cycles from the mark's arrival
to its take, and no mark in that bench waits longer than 131 cycles. The
mark is then taken at most 1.97 µs after the rise, and a write that ends more than 1.83 µs after
the rise is used from the next frame.

The 1.83 µs holds while each frame starts after output line *H* + *G* + 5 of
the frame before it (Video input and output, Output frame). The previous
frame then leaves at least
(*G* + 5) line periods of blanking, more than 290 engine cycles at the
smallest ``WIDTH``, in which the engine drains any part of the luma stream
that the aborts held up. No stream is waiting ahead of the ``START`` mark
when it arrives. A frame that starts during lines 2 to *H* of a short
frame's output can find the stream still held up by that frame's own
aborts, and its mark can be taken later.

The frame report is a one-cycle valid pulse. The other three reports are
held in a register, and their toggle flips in the cycle that the register
changes, which ``kb_control`` turns into a pulse in the sending domain. A
toggle that moves while the crossing is in reset is not taken for a report.
Each crossing keeps the latest offer in one buffer slot, so a report offered
while the previous one is in flight replaces any report still waiting behind
it. A round trip takes about 10 cycles of the slower clock. The control domain
raises the events from each report in the cycle that the registers change.

.. list-table::
   :header-rows: 1

   * - Report
     - Registers
     - Events
   * - Frame report
     - ``RAW_DETECTIONS``, ``EARLY_EVALUATIONS``, ``LATE_EVALUATIONS``
     - ``OVERRUN`` when flag ``OVERRUN`` is set
   * - Luma report
     - ``LUMA_SUM``, ``LUMA_SQUARES_LOW``, ``LUMA_SQUARES_HIGH``
     - none
   * - Capture report
     - ``LINE_PERIOD``, ``LINE_COUNT``
     - ``MALFORMED_INPUT`` when ``malformed`` is set
   * - Header report
     - ``FRAME_NUMBER``, ``FRAME_FLAGS``, ``FRAME_RECORDS``
     - ``HEADER_SENT``, and ``WITHHELD`` and ``LATE`` from the flags

The control domain does not track lost frames. The output domain keeps its
own record through its reset and sets ``PREVIOUS_LOST`` only when a frame was
refused or cut, as the video input and output section describes, so a reset
that cuts no frame does not set it.

Reset of one domain
~~~~~~~~~~~~~~~~~~~

A reset held through ``CONTROL`` resets its domain and both ends of every
crossing that touches it. Registers behind a crossing in reset read their
reset values, because the control end of that crossing is reset too.

.. list-table::
   :header-rows: 1

   * - Reset
     - Frame in flight
     - Next header
     - Status registers
   * - Capture
     - Cut in the engine and the output. The frame counter restarts at 0 after
       the release, and capture waits for ``sensor_fv`` to be low for
       ``FV_FILTER`` clocks before it accepts a start
     - ``PREVIOUS_LOST`` when the output was in lines 1 to *H* of the frame.
       A frame the engine was scanning is withheld with ``ENGINE_ABORT``
     - ``LINE_PERIOD`` and ``LINE_COUNT`` read 0, ``CAPTURE_IN_RESET`` is 1
   * - Engine
     - The engine's work and the loader FIFO are dropped. Video passes
       through. ``engine_setting`` reads zero until the control domain
       resends it, and the frame sizes come with the next frame start
     - ``WITHHELD``, ``LATE`` and ``ENGINE_ABORT`` for each frame whose
       handoff never arrives
     - ``RAW_DETECTIONS``, ``EARLY_EVALUATIONS``, ``LATE_EVALUATIONS``, the
       luma registers and ``ENGINE_IDLE`` read 0, ``ENGINE_IN_RESET`` is 1.
       ``MODEL_VALID`` is kept unless a load was in progress
   * - Output
     - The output stops, ``video_pclk`` stays low, and the engine's pending
       handoff is dropped. Output restarts with the next accepted frame start
     - ``PREVIOUS_LOST`` when the reset cut a frame before its header
     - ``FRAME_NUMBER``, ``FRAME_FLAGS`` and ``FRAME_RECORDS`` read 0,
       ``OUTPUT_IN_RESET`` is 1
   * - Control
     - Every domain is reset, and ``CONTROL`` returns to 0, so the engine
       stays stopped until you set ``ENGINE_ENABLE``
     - No header until the domains run again
     - Every register returns to its reset value, ``MODEL_VALID`` is 0

The forwarded clock's ``ODDRX1F`` is fed low while the output domain is in
reset, so ``video_pclk`` stays low.

Sensor clock loss and resume
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The monitor divides the raw ``sensor_pclk`` by 8 and synchronizes the counter's
top bit into the control domain. ``STATUS.SENSOR_CLOCK_ACTIVE`` is 1 while an
edge of that bit has been seen within the last 32 control cycles, so a clock
between about 6.25 MHz and 200 MHz counts as active.
``STATUS.SENSOR_PLL_LOCK`` is the upper-left PLL's lock through a two-flop
synchronizer.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Action
   * - Loss
     - At most 0.75 µs after the last sensor clock edge, or when lock drops
     - ``EVENTS.CLOCK_LOSS`` is set, the capture and output domains are held
       in reset, the upper-left PLL's RST is asserted. ``video_pclk`` stops
       low and the frame in flight is lost
   * - Clock returns
     - t\ :sub:`0`
     - The monitor sees it within 0.2 µs
   * - PLL restart
     - t\ :sub:`0` + 1 ms
     - RST is released after 50,000 control cycles of continuous activity
   * - Lock
     - t\ :sub:`0` + 1 ms + T\ :sub:`lock`
     - Lock must be held for 64 control cycles. Without lock after 20 ms the
       PLL is reset again and the restart repeats
   * - Release
     - Lock + about 0.2 µs
     - Capture and output leave reset, receiving ends first
   * - Resume
     - Release + at most one frame (16.7 ms) + ``FV_FILTER``
     - Capture accepts the next frame start, and output resumes with that
       frame. Its header carries ``PREVIOUS_LOST`` when the loss cut a frame

T\ :sub:`lock` is an assumed figure of at most 15 ms. It has not been taken
from a data sheet. With it, output resumes at most
1 + 15 + 16.7 = 32.7 ms after the clock returns, inside the two frames
(33.3 ms) that the requirements allow, with 0.6 ms to spare. A longer lock
time misses that bound by the difference. The register bus works throughout,
and no register read depends on the sensor clock.

The behavioural testbench runs this sequence with a restart time of 500
control cycles and the behavioural lock of 256 input clocks. The capture and
output domains left reset 14.9 µs after the clock returned
(``make control-unit``).

SPI slave
~~~~~~~~~

The slave is clocked by ``spi_sck`` and works only while ``spi_cs_n`` is low.
The falling edge of ``spi_cs_n`` clocks one flop (``armed``) that samples
whether the control domain is out of reset. While ``spi_cs_n`` is high or
``armed`` is low, the bit counter, phase, shift register, address and
transmit register are cleared asynchronously, and ``spi_miso`` is held at 0.
The write and read toggles and their held words are outside this clear, so a
rising ``spi_cs_n`` never looks like a new word. They are reset with the
control domain.

.. list-table::
   :header-rows: 1

   * - Bits from CS_N
     - Write transfer
     - Read transfer
   * - 0 to 7
     - Command 0x02
     - Command 0x03
   * - 8 to 23
     - Word address
     - Word address. At the rising edge of bit 23 the slave asks the control
       domain for that word
   * - 24 to 31
     - First data word begins
     - Dummy byte. At the rising edge of bit 31 the first word is loaded and
       the next address is requested
   * - Each further 32
     - The word is written at its 32nd rising edge, then the address advances
     - The next word is loaded at the 32nd rising edge, and the one after it
       is requested

``spi_miso`` changes on the falling edge of ``spi_sck`` and is driven only
while ``spi_cs_n`` is low. It is 0 during writes and during the command,
address and dummy bytes of a read.

The control domain sees a word toggle after two synchronizer stages, takes
the held word one cycle later, and has a read answer ready in its own
register at most 7 control cycles (140 ns) after the request edge. The first
word of a read is needed 8 SCK periods (320 ns at 25 MHz) after its request
and every later word 32 periods after its request, so the host never waits.
A new write word can arrive only 32 SCK periods (1.28 µs) after the previous
one, well after the control domain has taken it.

The timing that the host must meet is in the pin plan. The CS_N-to-SCK setup
of 20 ns covers the ``armed`` flop's clock-to-output time, one LUT and the
routing of the clear to every flop of the slave, which must be at most
15 ns from the ``spi_cs_n`` pin, plus 5 ns for the flops' recovery time. The
80 ns minimum CS_N high time is four control cycles. It covers the
asynchronous clear and lets the control domain take a write word that ended
just before CS_N rose.

A transfer that starts while the control domain is in reset is ignored whole
and reads return 0. A transfer whose CS_N falls within a few nanoseconds of
the end of the control reset samples a changing signal in ``armed``, so it is
either served whole or ignored whole.

Register file and model load
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Writes are applied in the control cycle after the word is taken, and reads
are answered from a register in the next cycle. ``EVENTS`` is cleared with a
mask, and in the same cycle the new events are ORed in, so a new event wins
over a clear. ``irq_n`` and ``sensor_reset_n`` come from flops and are high
during the control reset.

A model write (``STAGE_COUNT``, ``STAGE_PARAM``, ``RESPONSE``) is accepted
only while ``LOAD_REQUEST`` is 1, the synchronized ``ENGINE_IDLE`` is 1 and
the loader FIFO has room. Otherwise it is refused, ``EVENTS.WRITE_REFUSED`` is
set, and ``STAGE_COUNT`` keeps its value. A ``STAGE_PARAM`` write whose cells
leave the window is refused with ``EVENTS.FEATURE_REFUSED`` and sends
nothing. An accepted write enters the loader FIFO one cycle later and reaches
``model_write`` about five engine cycles after that.

.. list-table::
   :header-rows: 1

   * - Write
     - ``model_write.kind``
     - ``stage``
     - ``pair``
     - ``data``
   * - ``STAGE_COUNT``
     - ``MODEL_STAGE_COUNT``
     - 13
     - 13
     - Value clamped to 1 to 256
   * - ``STAGE_PARAM[t]``
     - ``MODEL_PARAM``
     - *t*
     - *t* mod 128
     - The register word
   * - ``RESPONSE[t][2i, 2i+1]``
     - ``MODEL_RESPONSE_PAIR``
     - *t*
     - *i*
     - The register word

Receivers must ignore ``pair`` for ``MODEL_PARAM`` and both ``stage`` and
``pair`` for ``MODEL_STAGE_COUNT``.

Setting ``LOAD_REQUEST`` clears ``MODEL_VALID`` and the load's failure flag
in the same cycle. A refused model write or an engine reset (the
``ENGINE_RESET`` bit or the engine in reset) while the load is open sets the
failure flag. Clearing ``LOAD_REQUEST`` starts the commit. ``load_request``
to the engine stays high until the loader FIFO is empty as seen from the
control side, which is after the engine has taken every write. Then
``MODEL_VALID`` is set if the failure flag is clear. Setting
``LOAD_REQUEST`` again before the commit ends starts a new load.
