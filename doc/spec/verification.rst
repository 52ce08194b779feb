Top-level verification
----------------------

The top-level testbench drives ``kb_top`` through its pins only and checks
what comes out of them against the reference model. It is a C++ program
around the Verilated design, built with ``KB_BEHAVIOURAL_PLL`` and
``--timing``. The testbench drives every input pin itself (``sensor_pclk``,
``osc_25m``, the SPI pins and the sensor bus), and the four internal clocks
come from the behavioural PLL models. The kernel advances time in
picoseconds to whichever comes first, the testbench's own next pin change or
the design's next delayed event, and evaluates the design there.

The same testbench also runs against a small C++ stand-in of the design
(``tb/top/mock_dut.cpp``), so that you can check the testbench without the
RTL and see it fail on planted faults. The stand-in takes a written
``WIDTH``, ``HEIGHT`` or ``FV_FILTER`` 2.35 µs after the word's last bit and a
written ``GAP``, ``BLACK_LEVEL`` or ``GAIN`` 0.2 µs after it.

Stimulus
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Pin or stream
     - Behaviour
   * - ``sensor_pclk``
     - 74.25 MHz, with a frequency error that wanders by up to 0.4 ppm a cycle
       within ±200 ppm. Data, ``sensor_lv`` and ``sensor_fv`` change on the
       falling edge
   * - ``osc_25m``
     - 25 MHz, wandering within ±50 ppm
   * - Short frames
     - ``sensor_fv`` rises 40 clocks before the first line. Lines of
       ``WIDTH`` clocks are separated by 64 clocks of blanking.
       ``sensor_fv`` falls 16 clocks after the last line and stays low for
       30 line periods. ``GAP`` is 20 and ``FV_FILTER`` is 256
   * - Stalls
     - 0 to 48 extra clocks of blanking after each line, 40 line periods of
       low ``sensor_fv`` plus 0 to 3,000 clocks. Drawn from the seed
   * - Full frames
     - 1650 x 750 clocks a frame, 370 clocks of line blanking, ``FV_FILTER``
       1650
   * - SPI
     - Mode 0 at 25 MHz. ``spi_cs_n`` falls 40 ns before the first rising
       edge of ``spi_sck`` and stays high for 100 ns between transfers. In
       the reset scenarios the transfer after a release uses the minimum
       figures of the interface, 20 ns and 80 ns. ``spi_cs_n`` rises 40 ns
       after the last rising edge
   * - Model load
     - The procedure of the interface: ``LOAD_REQUEST``, wait for
       ``ENGINE_IDLE``, ``STAGE_COUNT``, every ``STAGE_PARAM`` in one burst,
       the responses two stages (256 words) a burst, then clear
       ``LOAD_REQUEST`` and wait for ``MODEL_VALID``
   * - Interrupts
     - ``IRQ_ENABLE`` is written right after ``ENGINE_ENABLE``, with every
       bit unless the scenario table gives other bits.
       While ``irq_n`` is low the testbench reads ``EVENTS`` and writes back
       the enabled bits it read, then waits 2 µs before it looks at
       ``irq_n`` again

The frames are the committed scenes of ``tests/cases/``, mirrored and flipped
so that consecutive frames carry different detections. Mirroring and flipping
leave the luma sums as they were, so every scenario except ``normal5``,
``limit`` and ``tail256`` also changes ``BLACK_LEVEL`` or ``GAIN`` between
frames. In ``normal3``, ``malformed``, ``deadline`` and ``overrun`` the
scenario table gives the settings. In the other scenarios the testbench
writes them a quarter of the way into every accepted frame, for the next
one: ``BLACK_LEVEL`` 12 *k* and ``GAIN`` 272 for odd *k* and 240 for even *k*,
with *k* running from 1 to 6 and starting again, so each frame's luma
statistics differ from those of the five frames before it.
A 32-stage cascade takes 5.3 ms of SPI traffic and a 64-stage cascade 10.6 ms.

Checks
~~~~~~

The testbench applies the frame-valid rule of the interface to the pins it
drives, so it knows every accepted frame start, its frame number and its
lines. Every output frame is matched to the accepted input frame whose start
precedes its rising ``video_fv``, and the checks below run for each one. Each
group counts once as passed or failed, and the run ends with the line
``N passed, M failed``.

.. list-table::
   :header-rows: 1

   * - Group
     - Checked
   * - ``video``
     - Every sample of output lines 1 to *H* equals the input sample *D*
       pixel clocks earlier, with *D* the same for the whole frame and
       ``video_fv`` rising with the first line
   * - ``gap and embedded lines``
     - Exactly four embedded lines of ``WIDTH`` samples with
       ``video_data[1:0]`` zero, evenly spaced, the first starting
       (*H* + *G*) line periods after line 1, ``video_fv`` falling
       (*H* + *G* + 4) periods after line 1, and the period equal to the
       video line period (within the range of the video line periods when
       the blanking is irregular)
   * - ``payload``
     - The ``4 * WIDTH`` bytes against ``kb::build_payload`` for the frame's
       own number, flags and the model's records: header, CRC, records and
       zero padding, byte for byte
   * - ``registers``
     - ``FRAME_NUMBER``, ``FRAME_FLAGS`` and ``FRAME_RECORDS`` against the
       header, and for frames that are not withheld ``RAW_DETECTIONS``,
       ``EARLY_EVALUATIONS`` and ``LATE_EVALUATIONS`` against the model,
       read in one burst after the frame's ``video_fv`` falls. The same
       burst reads ``LUMA_SUM``, ``LUMA_SQUARES_LOW`` and
       ``LUMA_SQUARES_HIGH``, which must hold the statistics of the last
       input frame that ended with the configured geometry, at least 10 µs
       before the burst. A malformed frame leaves those of the frame before
       it
   * - ``luma reference``
     - The testbench computes the sum of *Y* and of *Y*\ :sup:`2` of every
       well-formed input frame from the samples it drove, with the luma rule
       of the arithmetic section and the frame's ``BLACK_LEVEL`` and
       ``GAIN``. The model's ``luma_sum`` and ``luma_squares`` must agree.
       Only a disagreement is reported
   * - ``irq_n against EVENTS and IRQ_ENABLE``
     - ``irq_n`` is low exactly while ``EVENTS & IRQ_ENABLE`` is not zero,
       judged wherever the expected bits are settled (below), once for the
       whole run
   * - ``irq_n from power-up to the first ID read``
     - ``irq_n`` is high at every evaluation of the design from the first one
       to the end of the first read that returns the correct ``ID``, because
       the control reset holds the pin high and ``IRQ_ENABLE`` is 0 after it.
       The design is evaluated at every edge of the behavioural PLLs' clocks,
       so every control clock is among the samples
   * - ``sensor_reset_n from power-up to the first ID read``
     - The same for ``sensor_reset_n``, because the control reset holds it
       high and ``CONTROL`` is 0 after it
   * - ``sensor_reset_n against CONTROL.SENSOR_RESET``
     - ``sensor_reset_n`` is low exactly while ``CONTROL.SENSOR_RESET`` is 1,
       over the whole run, and high from 1 µs after the oscillator stops in
       ``control_reset`` on, through the control reset and after it. It is
       not judged for 1 µs after the 32nd ``spi_sck`` edge of a ``CONTROL``
       word or after the oscillator stops
   * - ``EVENTS reads against the expected events``
     - Every read of ``EVENTS``, by a scenario or by the interrupt host,
       shows the expected value of each bit whose expectation is settled at
       that moment
   * - ``output``
     - Every accepted input frame reaches the output, no output frame
       appears without an accepted input frame before it, and no
       ``video_lv`` pulse appears outside ``video_fv``
   * - ``passthrough delay``
     - *D* takes at most two adjacent values over the run

The model decides ``NO_MODEL``, ``MALFORMED`` and ``DETECTION_LIMIT``. The
testbench adds the rest. ``PREVIOUS_LOST`` follows the interface definition:
a header must carry it when an accepted input frame that started after the
previous header's first embedded line got no header of its own, and must not
carry it otherwise. A scenario that disturbs the design opens a
window of input clocks, and frames whose output span touches it may be cut,
may be missing, or may carry the flags listed for that scenario. A withheld
frame must carry ``WITHHELD``, at least one reason and no records, with a
correct CRC. A frame outside every window must match the model exactly.

The testbench keeps its own copy of ``EVENTS`` and ``IRQ_ENABLE``. Each
change to it is known only to lie inside a time window, and a bit is
unknown inside its window. It settles at the end of the window, or stays
unknown if a window with a different outcome overlapped it. An ``EVENTS``
read settles every unknown bit to the value read.

.. list-table::
   :header-rows: 1

   * - Change
     - Window
   * - ``HEADER_SENT``, and ``WITHHELD`` and ``LATE`` from the header's
       flags
     - 0.5 µs before to 1.5 µs after the first sample of line
       *H* + *G* + 1 on the pins
   * - ``HEADER_SENT``, ``WITHHELD`` and ``LATE`` may be set (an output
       frame cut by a reset)
     - From ``video_fv`` rising to 2 µs after it falls
   * - ``MALFORMED_INPUT``, for an input frame that ended with a line count
       or line length other than the configured geometry
     - 0.5 µs before to 2 µs after the accepted frame end
   * - ``MALFORMED_INPUT`` may be set (``control_reset``, while ``WIDTH``
       and ``HEIGHT`` are at their reset values)
     - From the oscillator stop to one frame time after the geometry is
       written again
   * - ``CLOCK_LOSS`` (``clock_stop``)
     - 2 µs from the sensor clock stop
   * - ``CLOCK_LOSS`` may be set again (the sensor PLL restart)
     - From the clock's return to 5 µs after the release of the domains
   * - ``FEATURE_REFUSED``, for a ``STAGE_PARAM`` word whose cells leave the
       window
     - 1 µs from the word's 32nd rising ``spi_sck`` edge
   * - Bits cleared by an ``EVENTS`` write, new ``IRQ_ENABLE``
     - 1 µs from the word's 32nd rising ``spi_sck`` edge
   * - Control reset: every bit of both registers 0, ``irq_n`` not judged
       inside the window
     - From power-up to the first correct ``ID`` (judged by its own check
       instead), and 1 µs from the oscillator stop in ``control_reset``
   * - ``OVERRUN``, for a frame that ``overrun`` scans with its heavy model
     - 0.5 µs before to 2 µs after the accepted frame end
   * - ``OVERRUN``, for any other frame whose header carries ``OVERRUN``
     - 0.5 µs before the accepted frame end to 1.5 µs after the first sample
       of line *H* + *G* + 1
   * - ``OVERRUN`` may be set (a frame whose header carries ``LATE``, whose
       output is cut, or which gets no output frame)
     - From 0.5 µs before the frame's accepted end (its start, if it has
       not ended when its output is judged) to 10 µs after the next accepted
       frame start
   * - ``WRITE_REFUSED``, for the ``STAGE_COUNT`` write that ``overrun`` makes
       while the engine scans
     - 1 µs from the word's 32nd rising ``spi_sck`` edge
   * - ``EVENTS`` read
     - 0.1 µs before to 0.3 µs after the request edge of the word

The engine hands an overrun frame off when it takes the frame's ``END``
mark, so its frame report, which raises ``OVERRUN``, follows the accepted
frame end and comes before the header that shows the flag. A header without
``OVERRUN`` means that the frame report had none, so the bit must not be
raised for that frame. A late header carries none of the engine's flags,
and a frame that gets no header may still have been reported, so after such
a frame the bit is unknown until the next ``EVENTS`` read. The engine reports
an overrun frame when it takes the frame's ``END`` or ``ABORT`` mark, and any
frame at the latest when it takes the next frame's ``START`` mark, which
bounds that window. ``OVERRUN`` is tracked this way in every scenario, and a
frame that the model scans is expected to overrun only in ``overrun``.
``WRITE_REFUSED`` is expected to stay 0 apart from the one refused write of
``overrun``, because the testbench otherwise writes the model only while
``ENGINE_IDLE`` is 1.

A time-out, a missing file, a model error or an output frame that never
appears ends the scenario with a failure.

Scenarios
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Scenario
     - Stimulus
     - Scenario checks, beyond those of every frame
   * - ``normal3``
     - ``avg3`` on ``uniform_192x108``, 6 frames with stalls. Frame *k*
       (from 0) has ``BLACK_LEVEL`` 12 *k* and ``GAIN`` 272 for odd *k* and
       240 for even *k* (256 for *k* = 0), written in the middle of frame
       *k* - 1
     - Every frame reported with records
   * - ``normal5``
     - ``avg5`` on ``lowthird_256x144`` and ``row_256x144``, 6 frames with
       stalls
     - Every frame reported with records
   * - ``malformed``
     - A short line, a long line, 5 lines missing, 5 lines extra, each
       followed by a good frame. Each such pair has the ``BLACK_LEVEL`` and
       ``GAIN`` of frame *k* of ``normal3``, *k* = 1 to 4, written before it
     - ``MALFORMED`` withheld, ``LINE_COUNT``, ``LINE_PERIOD``,
       ``EVENTS.MALFORMED_INPUT``, the next frame reported normally.
       ``IRQ_ENABLE`` holds ``MALFORMED_INPUT``, ``WITHHELD`` and ``OVERRUN``
   * - ``reset_capture``, ``reset_engine``, ``reset_output``
     - ``CONTROL`` bit 4, 5 or 6 held for 20 µs, once at input line *H* / 2
       after an even number of headers and once at line *H* + 8 after an odd
       number. The release is followed by a read of ``ID`` and ``CONTROL``
       at the minimum ``spi_cs_n`` high time and setup. Luma settings change
       in every frame
     - Frames in flight may be cut (capture and output), or withheld with
       ``ENGINE_ABORT`` (capture and engine, with ``LATE`` or ``NO_MODEL``
       after an engine reset). ``STATUS`` shows the domain in reset, its
       registers read 0,
       ``video_pclk`` stops during an output reset, the first read after the
       release is correct, ``MODEL_VALID`` survives an engine reset, no stale
       video or records, three good frames after each release
   * - ``deadline``
     - ``avg5`` on ``lowthird_256x144`` and its mirror image. ``GAP`` is
       searched between 1 and
       20, then the line blanking at the last late ``GAP``, so that the
       engine's handoff lands on both sides of the start of line
       *H* + *G* + 1. Both sides are then repeated. ``BLACK_LEVEL`` rises by 4
       from frame to frame at unity ``GAIN``, which lowers every luma value by
       exactly 1 and leaves the scale 0 LBP codes as they were. ``EVENTS`` is
       read at line 4 of every frame, so that an ``OVERRUN`` hidden by the
       late header before it is settled
     - Every frame is either exact or withheld with ``LATE`` and no records,
       both outcomes occur, and ``EVENTS.LATE`` is set. ``IRQ_ENABLE``
       holds ``LATE`` and ``OVERRUN``, so ``irq_n`` falls for the late frames
       only
   * - ``overrun``
     - ``avg3`` on ``uniform_192x108`` for one frame. Then, for two frames,
       the same cascade with every threshold at -131,072 except the last at
       131,071, loaded as ``STAGE_COUNT`` and the ``STAGE_PARAM`` words alone,
       so that every window runs all 32 stages (24 late evaluations a
       window, against the sustained-load limits of 2.76 and 4.32 of the
       rates section). In the middle of the first of them ``STAGE_COUNT`` is
       written while the engine scans. Then ``avg3`` again for one frame.
       Luma settings change between frames as in ``normal3``, and
       ``IRQ_ENABLE`` holds ``OVERRUN`` and ``WRITE_REFUSED``
     - The two heavy frames are withheld with ``WITHHELD`` and ``OVERRUN``
       alone and no records, and ``irq_n`` falls inside each one's
       ``OVERRUN`` window. The refused write sets ``WRITE_REFUSED`` and leaves
       ``STAGE_COUNT`` and ``MODEL_VALID`` as they were. The frames before
       and after are exact, and ``irq_n`` falls exactly three times
   * - ``glitch``
     - At line *H* + 15: a one-clock ``sensor_fv`` pulse, one of
       ``FV_FILTER`` - 1 clocks, one of two line times, and one that holds
       three lines. Luma settings change in every frame
     - Pulses without lines change nothing. The frame with lines is
       refused, and the header of the frame before it, which is the next
       header sent, carries ``PREVIOUS_LOST``
   * - ``feature``
     - ``avg3`` with stage 3 at *X* = 20, *w* = 2, then a second load that
       writes only stage 3's correct parameter. Luma settings change in
       every frame
     - ``FEATURE_REFUSED``, ``MODEL_VALID`` stays 0, frames withheld with
       ``NO_MODEL``, then exact frames with the corrected model
   * - ``fv_lead``
     - ``sensor_fv`` rises 6 clocks before the first line, 3 frames. Luma
       settings change in every frame
     - Line 1 is passed through and every frame is exact
   * - ``load``
     - ``LOAD_REQUEST`` at line *H* / 2 of a frame, ``STAGE_COUNT`` 20 written
       as the only change, commit at line *H* / 2 two frames later. Luma
       settings change in every frame
     - The frame in flight is exact with the old model, the two frames
       started during the load are withheld with ``NO_MODEL``, the next one
       is exact with the new model
   * - ``clock_stop``
     - ``sensor_pclk`` stopped at line *H* / 2 for 200 µs, with ``ID`` and
       ``STATUS`` read every 10 µs, then restarted. Luma settings change in
       every frame
     - ``ID`` always correct, ``SENSOR_CLOCK_ACTIVE`` clears, capture and
       output held in reset, ``video_pclk`` low, ``CLOCK_LOSS`` within 2 µs
       of the stop, output resumes within two frame times of the release
       with a frame counter restarted at 0. A second ``CLOCK_LOSS`` is
       allowed from the restart until 5 µs after the release
   * - ``control_reset``
     - ``osc_25m`` stopped for 5 µs, so that the behavioural upper-right PLL
       loses lock, then ``ID`` read back to back at the minimum
       ``spi_cs_n`` timing. The interrupt host is off until the reset, so
       that ``HEADER_SENT`` holds ``irq_n`` low when the oscillator stops, and
       ``CONTROL.SENSOR_RESET`` is set 2 µs before the stop, so that
       ``sensor_reset_n`` is low then too. Luma settings change in every
       frame
     - Every read returns 0 or the correct ``ID``, registers at their reset
       values (``EVENTS`` and ``IRQ_ENABLE`` 0, ``BLACK_LEVEL`` 0, ``GAIN``
       256), frames withheld with ``NO_MODEL`` afterwards. ``irq_n`` and
       ``sensor_reset_n`` are high from 1 µs after the stop, as the control
       section requires for the control reset
   * - ``limit``
     - A nine-stage cascade that the testbench builds. Stage 0 passes a
       window whose top-left feature cell is brighter than the others,
       stages 1 to 4 demand flat cells around it, and stages 5 to 8 pass
       every window. A single bright pixel (raw 1000) on a flat field (raw
       400) gives one detection at scale 0, and pixels 15 or more apart give
       a few more at scales 1 to 3. Seven 192 x 108 scenes of such pixels, with 370
       clocks of line blanking: none, 265 at a pitch of 7 (256 raw
       detections in one group), 266 (257), 65 at a pitch of 15 across and
       16 down (47 groups from 106 detections), 66 (48 groups), 435 at a
       pitch of 6 (398 detections), and the 47-group scene again. Then one
       1280 x 64 frame with ``BLACK_LEVEL`` 64 and ``GAIN`` 700, a ramp in
       its first 128 columns and raw 900 elsewhere. ``IRQ_ENABLE`` holds
       ``WITHHELD`` and ``OVERRUN``
     - The model must give each scene those counts, or the scenario stops.
       The 257, 48-group and 398 scenes are withheld with ``WITHHELD`` and
       ``DETECTION_LIMIT`` alone and no records. The 256 scene gives one
       record with ``MEMBERS`` 256, the 47-group scenes fill all four
       embedded lines (47 is ⌊(4 · 192 - 16) / 16⌋), and the frames after
       the 257 and the 398 scenes are exact. ``irq_n`` falls once for each withheld
       frame. The flat scene gives ``LUMA_SUM`` 2,073,600 and the wide frame
       20,377,536 with ``LUMA_SQUARES_HIGH`` 1 (5,163,930,912 in all)
   * - ``portrait``
     - The first four stages of the ``limit`` cascade, so that about one
       evaluation a window is made. One frame at each of 48 x 48, 48 x 49,
       48 x 100, 48 x 300, 64 x 300, 96 x 200 and 160 x 100, with bright
       pixels 37 lines apart on alternate sides and one in the last window
       row. ``sensor_fv`` rises 10 clocks before the first line and falls 10
       clocks after the last, with 370 clocks of line blanking, 30 blank
       lines, ``FV_FILTER`` 100 and ``GAP`` 20. Every size but 48 x 48 and
       160 x 100 has a scale narrower than 24 and at least 24 tall (scale 2
       of 48 x 49 is 23 x 24)
     - The model must give each scene two or more records at no more than
       1.05 evaluations a window, or the scenario stops. Every frame is
       exact, with flags 0 and the model's records
   * - ``reset_embedded``
     - The first three stages of the ``limit`` cascade on two 128 x 64
       scenes of bright pixels, five in one row and nine in two rows, which
       alternate from frame to frame, so that the odd frames are held in
       record buffer 1. 100 clocks of line blanking, ``FV_FILTER`` 50,
       ``GAP`` 20, ``IRQ_ENABLE`` without ``HEADER_SENT``. ``CONTROL`` is
       written with ``ENGINE_RESET`` so that the word takes effect at byte
       46 of the first embedded line of frame 3 (buffer 1), and again of
       frame 6, the third commit after that reset (buffer 0). Each reset is
       cleared 3 µs after it is written
     - The model must give the scenes five and nine records, or the scenario
       stops. Frames 0 to 2 are exact. The two frames hit by a reset carry
       flags 0, their own records in the model's bytes, and a header CRC
       that matches the bytes sent. A later frame is exact, or, if it
       started before the engine left reset, withheld with ``WITHHELD``,
       ``LATE`` and ``ENGINE_ABORT`` alone
   * - ``size_write``
     - The first three stages of the ``limit`` cascade on crops of one
       128 x 64 scene of bright pixels at 96 x 56, 128 x 56, 128 x 64 and
       96 x 64, at the timing of ``portrait``. Each crop has records that the
       others lack, and the scale 0 window at (95, 36) is in 128 x 64 alone.
       ``WIDTH``, ``HEIGHT``, or both as two transfers with ``WIDTH`` first,
       are written so that the last bit of the last word lands 3.0, 2.6, 2.2,
       1.5, 1.0, 0.5 and 0.2 µs before a frame's first ``sensor_lv`` rise, at
       it, and 0.3 and 1.0 µs after it. Each point has three cases, in turn
       ``WIDTH`` up, ``HEIGHT`` up and both down, or both up, ``WIDTH`` down
       and ``HEIGHT`` down (30 cases, 39 frames). A word that lands 2.5 µs or
       more before a frame start applies to that frame, and a later one to
       the next, so a frame can have the new ``WIDTH`` with the old
       ``HEIGHT``. No word lands between 2.2 and 2.5 µs ahead, where the
       design's own lead lies, so the ``WIDTH`` word of the both-up case at
       0 µs is moved to 2.6 µs ahead
     - The model must give each size flags 0, two or more records, record
       bytes and early evaluations of its own, or the scenario stops. Each
       word lands from 2 ns before to 12 ns after its point, on the planned
       side of the start. The frames of each case, from the one its first
       word lands before to the one its last word takes effect in, are
       exact, with flags 0, the model's records and the model's
       ``RAW_DETECTIONS`` and ``EARLY_EVALUATIONS``
   * - ``setting_write``
     - The 128 x 64 crop of ``size_write`` at the same timing. ``GAP`` (20
       and 14), ``BLACK_LEVEL`` (0 and 24) or ``GAIN`` (256 and 320) is
       written alone so that the word lands 0.4 and 0.1 µs before a frame's
       first ``sensor_lv`` rise, at it, and 0.3, 1.0 and 2.2 µs after it
       (18 cases, 30 frames). A word 0.3 µs or more ahead applies to that
       frame, and one more than 0.1 µs (``GAP``) or 2 µs (``BLACK_LEVEL`` and
       ``GAIN``) after the rise applies to the next. A word in between may
       apply to either frame, so the frame it lands near is left open and
       belongs to that case alone. The open frame is first played with the
       new value in a forked copy of the simulation and is then judged at
       the value that came out exact
     - The model must give each luma setting, both values of every open
       frame included, a luma sum of its own, or the scenario stops. Each
       word lands as in ``size_write``, and the frames of each case are
       exact, with flags 0, the model's records, line *H* + *G* + 1 at the
       frame's own ``GAP`` and the luma registers of its own ``BLACK_LEVEL``
       and ``GAIN``. An open frame that mixes the two values or matches
       neither therefore fails. The log gives, for each landing point, the
       value that each open frame took
   * - ``size_lead`` (outside CI)
     - The 96 x 56 and 128 x 56 crops of ``size_write`` at the same timing.
       ``WIDTH`` is written 96 to 128 and back in turn, one trial frame each,
       to land at a chosen lead before the frame's first ``sensor_lv`` rise.
       Each trial frame is first played with the new width in a forked copy
       of the simulation and then sent with the width that came out exact.
       Each direction is tried 3.0 and 1.0 µs ahead, bisected to 16 ns, and
       both sides of the crossing are tried again
     - The write must take effect 3.0 µs ahead and not 1.0 µs ahead. Every
       frame is exact at the width it was sent with, so none is withheld or
       mixed. The lead of each direction, the smallest at which a write took
       with no miss at a larger one, is reported and must be below 2.5 µs
   * - ``tail256`` (outside CI)
     - A 1280 x 720 frame at the requirements' timing (1650 x 750 clocks,
       ``FV_FILTER`` 1650, ``GAP`` 20): a flat field at raw 400 with 256
       copies of the 24 x 24 centre windows of four scale 0 targets of
       ``row_256x144`` and ``uniform_192x108``, 40 to a row at a pitch of 32
       pixels, the bottom row on the last window row of the frame and the
       rows 32 lines apart. ``full`` (256 stages) with its last threshold
       raised to one above the best score of any other window, so that the
       placed windows are the only detections and each runs every stage. Two
       frames back to back, then one frame at a time with the rows 48, 64 and
       96 lines apart until the frame does not overrun, then a search of
       ``GAP`` for the crossing of the deadline, from 1 to 20 if the frame is
       in time at ``GAP`` 20 and from 20 to 63 if it is late
     - The model must give 256 raw detections in 256 records, or the
       scenario stops. Both frames with the rows 32 lines apart are exact
       with 256 records, and the first frame's ``video_fv`` falls before the
       second frame's first active line. The first spacing without
       ``OVERRUN`` is reported at ``GAP`` 20. The search reports the two
       ``GAP`` values around the crossing, which bound the records' margin
       at ``GAP`` 20 to within one line (1,666.7 engine cycles)

Running
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Action
   * - ``tb-selftest``
     - Builds the testbench against the stand-in design and runs
       ``normal3`` and ``fv_lead`` clean, then ``fv_lead`` with each of eight
       planted faults (a payload byte, a video pixel, a jump of the
       passthrough delay, a register read bit, a gap one line too long,
       ``LUMA_SUM`` one too high, ``irq_n`` stuck high and ``irq_n`` low
       until the first ``ID`` read), ``normal3`` and ``fv_lead`` with a
       ninth (the luma registers one frame behind), and ``fv_lead`` with a
       tenth (``sensor_reset_n`` low until the first ``ID`` read) and an
       eleventh (``OVERRUN`` raised with a header that does not carry it).
       The clean runs must pass, and every faulty one must fail with at
       least one failed check (CI)
   * - ``tb-build``
     - Verilates ``kb_top`` from ``rtl/files.f`` with the testbench into
       ``build/tb/obj/tb_top``
   * - ``tb-normal3`` and the other scenario names
     - Runs one scenario, log in ``build/tb/run/`` (CI, in parallel)
   * - ``tb-full``
     - Two 1280 x 720 frames at ``avg5`` from ``make model-frames``
   * - ``tb-full60``
     - Sixty 1280 x 720 frames at ``avg5``
   * - ``tb-tail256``
     - The scenario ``tail256``, log in ``build/tb/tail/`` (in ``make full``)
   * - ``tb-size_lead``
     - The scenario ``size_lead``, log in ``build/tb/lead/`` (in ``make full``)
   * - ``tb-coverage``
     - Builds with ``--coverage-line``, runs every CI scenario and reports
       the line coverage of ``rtl/``, failing below 90%. A scenario counts
       towards coverage whether or not its checks pass, but one that writes
       no coverage data fails the target

You can run a scenario by hand with
``build/tb/obj/tb_top --scenario NAME --seed N``. ``--help`` lists the
scenarios and options. ``--skew luma`` adds one to every expected
``LUMA_SUM``, ``--skew irq`` writes ``IRQ_ENABLE`` without ``HEADER_SENT``
while the testbench still expects it, and ``--skew limit`` expects the
frames that the model withholds with ``DETECTION_LIMIT`` to be reported.
``--skew tail`` gives the first two frames of ``tail256`` only 21 lines of
vertical blanking, so that the next frame starts before the records have
left, and ends the scenario after that check. ``--skew size`` lets a size
word 0.9 µs ahead apply to its frame in ``size_write``, ``--skew setting``
lets every ``GAP``, ``BLACK_LEVEL`` or ``GAIN`` word that lands up to 2.2 µs
after the start apply to that frame in ``setting_write``, and ``--skew lead``
judges the lead of ``size_lead`` against 2.0 µs. Each must make its check
fail, which shows that the check can fail. On the RTL of 1783007,
``--skew setting`` fails the nine cases that land 0.3 µs or more after the
start (85 passed, 22 failed), because the design takes those words only until
shortly after it.

Results
~~~~~~~

The table gives the CI scenarios as run on 2026-12-22 at 07:05 UTC with
``make -k -j3 tb-selftest tb-normal3 ... tb-control_reset``, on the RTL of
commit 8e6ae0e, three scenarios at a time on three cores. Every planted
fault of ``make tb-selftest`` was caught in the same run.

.. list-table::
   :header-rows: 1

   * - Scenario
     - Passed
     - Failed
     - Simulated
     - Wall time
   * - ``normal3``
     - 34
     - 0
     - 9.8 ms
     - 39 s
   * - ``normal5``
     - 34
     - 0
     - 16.9 ms
     - 77 s
   * - ``malformed``
     - 53
     - 0
     - 10.8 ms
     - 42 s
   * - ``reset_capture``
     - 43
     - 0
     - 10.6 ms
     - 46 s
   * - ``reset_engine``
     - 41
     - 0
     - 10.2 ms
     - 44 s
   * - ``reset_output``
     - 45
     - 0
     - 11.1 ms
     - 56 s
   * - ``deadline``
     - 78
     - 0
     - 24.8 ms
     - 127 s
   * - ``glitch``
     - 48
     - 0
     - 10.6 ms
     - 55 s
   * - ``feature``
     - 27
     - 0
     - 8.3 ms
     - 43 s
   * - ``limit``
     - 51
     - 0
     - 11.4 ms
     - 56 s
   * - ``overrun``
     - 30
     - 0
     - 8.4 ms
     - 41 s
   * - ``fv_lead``
     - 22
     - 0
     - 7.8 ms
     - 36 s
   * - ``load``
     - 43
     - 0
     - 10.2 ms
     - 50 s
   * - ``clock_stop``
     - 32
     - 0
     - 10.6 ms
     - 55 s
   * - ``control_reset``
     - 35
     - 0
     - 10.2 ms
     - 56 s

The deadline sweep crossed at ``GAP`` 8 with line blanking of 83 and 84
clocks, and the repeats fell the same way (late, then in time). It crossed
at ``GAP`` 17 on the RTL of 36fe538, so the handoff of this scene now comes
about nine lines earlier. ``irq_n`` is judged over 77.7% to
99.9% of each scenario (least in ``clock_stop`` and ``reset_output``, whose
cut frames leave the header bits unknown until the next ``EVENTS`` read, and
in ``reset_engine``, whose late headers leave ``OVERRUN`` unknown until the
next frame starts). ``sensor_reset_n`` is judged over 99.9% to 100% of each
scenario. In ``overrun`` ``irq_n`` fell 0.37 µs after the accepted end of
each heavy frame. The run record of this run is ``runs/tb-top-gaps-2.md``,
and those of the earlier runs are ``runs/tb-top-gaps.md``,
``runs/tb-top-checks.md`` and ``runs/tb-first-integration.md``.

``make tb-tail256`` on the same RTL (50 passed, 4 failed, 261.9 ms
simulated in 1,259 s) finds that the design withholds the frame of 256
detections in 256 groups. With the rows 32, 48 and 64 lines apart the frame
is withheld with ``OVERRUN``, although it averages 2.7 to 3.0 evaluations a
window. With the rows 96 lines apart it is withheld with ``LATE``: it was late
at ``GAP`` 23 and in time at ``GAP`` 24, so at ``GAP`` 20 the records were
ready 5,000 to 6,667 engine cycles after the first cycle of line
*H* + *G* + 1. At ``GAP`` 20 the first frame's ``video_fv`` fell 133.1 µs
before the next frame's first active line.

``make tb-full`` on the RTL of f40a411, with the one-row late side, withheld
both 1280 x 720 frames at ``avg5`` with ``OVERRUN``. With the multi-row late
side (group sweep of eight window rows, 32-row bands) ``make tb-full`` on
cde85cd reported both frames byte for byte with the model (16 and 22
records, 15 passed, 0 failed), and ``make tb-full60`` on the RTL of 0c3367e
reported all sixty frames exactly, with every video, gap-line, register and
interrupt check (247 passed, 0 failed, 1,011.6 ms simulated in 4,695 s).

The line coverage of ``rtl/`` over the fifteen CI scenarios is 95.8% (3,709
of 3,871 lines with coverage points), from ``make -j4 tb-coverage`` on the
RTL of 281e996, with the multi-row late side. It was 94.8% (3,379 of 3,564)
on 63abaad with the one-row late side.

In the run of the table the fifteen scenarios took 14.2 minutes of core
time, three at a time, and 5.1 minutes of wall time with ``tb-selftest``. The
Verilator build of ``kb_top`` took about 2 minutes on four cores. A change to
the testbench alone does not verilate again and rebuilds in about 10 s.

Limits
~~~~~~

With irregular blanking the position of line *H* + *G* + 1 is only checked
against the range of video line periods, so a gap one line too long is
caught only by the scenarios with regular blanking. The testbench releases
its own capture reference when ``STATUS`` shows the capture domain out of
reset, which can be up to a few microseconds late after a clock stop or a
control reset. A frame start inside that time would be misjudged. The
behavioural PLLs have no jitter or phase error, and the SPI pins are
sampled with no delay, so no setup or hold margin is checked.

From power-up to the first correct ``ID``, ``irq_n`` and ``sensor_reset_n``
are judged against high by their own checks. After that ``irq_n`` is not
judged inside the windows of the table of changes, or while an expected bit
is unknown. ``EVENTS.OVERRUN`` is known only from the headers, so after a
late, cut or missing header it stays unknown until an ``EVENTS`` read after
the next frame's start, and an overrun in such a frame is not caught by the
bit. ``CONTROL.SENSOR_RESET`` is set only in ``control_reset``, and the
testbench's sensor does not react to ``sensor_reset_n``. In ``normal5``
frames two apart have the same luma statistics, and ``tail256`` repeats one
scene, so a register that kept an older frame's value is caught there only
when it kept the frame just before or a frame of another scene. Only
``limit`` has ``LUMA_SQUARES_HIGH`` other than 0.

Four-state run
~~~~~~~~~~~~~~

The four-state run simulates ``kb_top`` in Icarus Verilog 13 with
``-g2012`` and the behavioural PLLs, so that a flop that no reset reaches
shows up as X on the pins. The bench (``tb/fourstate/tb_fourstate.sv``)
starts ``osc_25m`` at 25 MHz and ``sensor_pclk`` at 74.25 MHz at time zero
and holds the sensor bus low and ``spi_cs_n`` high. It waits until every
domain has left reset as ``kb_resets`` releases it, which takes about
1.01 ms for capture and output because of the sensor PLL restart time, and
fails if one is still in reset after 3 ms. It then runs 4,000 control cycles
with one SPI read of ``ID`` in the middle, which must return 0x4B420001.

Each pin is sampled 50 ps after every edge of its own domain's clock. Where
the documents state a value during reset, the bench checks it.

.. list-table::
   :header-rows: 1

   * - Pins
     - Sampled at
     - During reset
     - After reset
   * - ``irq_n``, ``sensor_reset_n``
     - Rising edges of the control clock
     - High
     - Neither X nor Z
   * - ``spi_miso``
     - Rising edges of the control clock while ``spi_cs_n`` is high, every
       edge of ``spi_sck`` and ``spi_cs_n`` while it is low
     - Z while ``spi_cs_n`` is high
     - 0 or 1 while ``spi_cs_n`` is low
   * - ``video_pclk``, ``video_fv``, ``video_lv``, ``video_data``
     - Both edges of the output pixel clock
     - ``video_pclk`` low
     - Neither X nor Z

The bench prints each reset release, the check count before the ``ID``
read and the read value as it runs, and ends with a line that begins with
``PASS`` or ``FAIL``. It exits with status 1 on a failure.

You run it with ``make fourstate``, which checks that the ``iverilog`` on
``PATH`` is version 13 and writes its logs to ``build/fourstate/``. The
target is outside CI, because ``kb_top`` does not yet elaborate in Icarus 13
and the target fails.

Icarus 13 still rejects the following constructs of the design. An
assertion inside Icarus stops elaboration at the first one it meets in a
module, so the list is complete only for the constructs that the
elaboration reached.

.. list-table::
   :header-rows: 1

   * - Construct
     - Where
   * - Unpacked array parameter
     - ``kb_lanczos_pkg::MAGNITUDE``
   * - Assignment pattern with member names (``'{kind: ...}``)
     - ``kb_late_lane``, ``kb_segment_scheduler``
   * - Bit select of a function result
     - ``kb_late_tables``
   * - Member of an element of an unpacked array of structs
     - ``kb_late_lane``, ``kb_segment_scheduler``
   * - Copy of a whole unpacked array in a procedure
     - ``kb_late_band``
   * - Element of a packed multidimensional array indexed by a loop
       variable, with a further select
     - ``kb_late_band``, ``kb_late_tables``
   * - Struct member written by index in a constant function, packed struct
       array parameter
     - ``kb_late_band`` (``TILE_TABLE``, ``ROW_TABLE``, ``GROUP_TABLE``)
   * - Array whose first element is continuously assigned and whose others
       are assigned in a process
     - ``kb_scanner`` (``score``, ``count``, ``alive``, ``tags``)

Note that Icarus 13 accepts a parameter of a packed struct array type but
reads its elements as zero, so the tables of ``kb_late_band`` must be read
through a net or rewritten before a run can be trusted.

A rewrite for Icarus must keep the cell counts of its unit under
``synth_ecp5 -nowidelut``. Yosys maps a unit's logic in the order in which
``read_slang`` created its cells and wires, so a form that only renames or
reorders them can move the LUT4 count of a unit by several percent in either
direction. You therefore check a rewrite first by comparing the unit's RTLIL
after ``proc; opt_clean``, without the source attributes, with that of the
base, and then by synthesis. The rewrites in the design use forms that give
the same RTLIL:

- a concatenation, or a cast of one to the struct type, for an assignment
  pattern,
- a bit range of the element for a member of an unpacked struct array
  element, and of the struct for a member of a struct parameter or a member
  array indexed by a loop variable, with the layout given in a comment,
- a size cast for a select of a function result or of the low bits of an
  element,
- a cast to the enum type for a conditional of two enum values,
- ``if (1)`` around a named generate block,
- a packed array with element 0 first (``[0:N-1]``) for an unpacked array
  that is copied whole, with ``ASCRANGE`` waived for Verilator,
- an unpacked array declared ``[1:0]`` for a packed one whose element is
  picked by a signal before a bit is selected,
- a flat vector for a packed array parameter, and
- the statements written out where a loop variable indexes a packed array
  before a further select.

A local copy of an element, a function that takes the element as an
argument and a shift all give different RTLIL. In the late tables, the
coefficient table and the scanner's chains every form tried that Icarus
accepts changed the count, so they keep the constructs listed above.

The SPI slave's shift state, ``spi_miso``, toggles and held words are
cleared only by an edge of their clear or of the control reset. Both are
high from time zero and ``spi_sck`` does not run before the first transfer,
so in a four-state simulation these flops would stay X and every read would
return 0. The device starts them at their reset values. The slave sets the
same values in an ``initial`` block between ``pragma translate_off`` and
``pragma translate_on``, which Verilator and Icarus run and ``read_slang``
leaves out. Declared initial values are not used, because they change the
mapping of ``kb_control`` (1,288 LUT4 against 1,265).

With the engine replaced by an idle stand-in, the rest of ``kb_top``
elaborates and the bench passes: 121,247 checks, no failure, and ``ID``
reads 0x4B420001.

Crossbar, strip and late lane unit tests
----------------------------------------

Crossbar
~~~~~~~~

The crossbar test runs ``kb_strip_crossbar`` under Verilator with traffic on
both scanner ports and every lane port. The harness reports ``LATE_LANES``
from ``kb_pkg``, and the test forms the lane groups, their service orders and
both bounds from that count, group 0 being lanes 0 to 3 and group 1 lanes 4
to 7. A reference port map, written from the table of "Strip ports", routes
a request by its scale and the low bit of its tile column. The test answers a
strip request only when the port's region holds the tile (scale 0 on ports 0
and 1, scales 1 and 2 on ports 2 and 3, scales 3 and 4 on ports 4 and 5,
each by parity, and scales 5 to 8 on port 6), with a tile made from the
strip, the region and the request. A request presented on any other port
gets noise, so a response is right only when its request reached the region
that holds it and the tile came back to the reader that asked.

A reference arbiter, written from the crossbar's "Arbitration" subsection,
gives the expected ``*_request_ready`` of every reader in every cycle. It
applies rules 1 to 3, the port owners, and rule 4 with a service order for
each group that starts ascending after reset. The strip requests and the
responses are checked against the reference's grants, and the invariants
(one lane of a group and one request on a port accepted in a cycle, ready
only for a port the reader may take, a response exactly ``TILE_LATENCY``
cycles after its request, the tile on every lane of the bus) are checked
from the outputs alone.

Three directed cases run before the random phases and check the port map by
name.

.. list-table::
   :header-rows: 1

   * - Case
     - Stimulus
     - Checks
   * - Map sweep
     - Scanner A, scanner B and a lane each ask alone for every scale from
       0 to 15 with an even and an odd tile column
     - The request is accepted exactly when its reader may take the port
       (scale 0 for scanner A, 1 to 8 for scanner B, 0 to 8 for a lane). The
       next cycle shows it on that port and no other, and 4 cycles after
       acceptance the reader gets the tile of the right strip and region
   * - Scanner A walk
     - Scanner A asks for tile columns 0 to 159 of a row, one a cycle, while
       lanes 0 and 1 keep asking for scale 0 at random columns
     - Scanner A is accepted in every cycle, and column *u* goes to port
       *u* mod 2. No lane is accepted on scanner A's port, and lanes are
       accepted on the other one
   * - Scale pairs
     - For each of scales 0 to 4, eight times: the scale's scanner and a
       lane on the two parities, both on one parity, two lanes of one group
       on the two parities and, with two groups, one lane of each group on
       the two parities
     - A scanner and a lane on different parities are accepted in the same
       cycle. On the same parity the scanner wins and the lane follows in the
       next free cycle of the port. Two lanes of one group are accepted in
       consecutive cycles, because the bus carries one tile a cycle, and two
       lanes of different groups in the same cycle. Every tile comes back
       from its own port

The test also holds the crossbar to the two bounds of that subsection. A
monitor counts, for every lane, the cycles in which the lane is a candidate
by rules 1 to 3 and is not accepted, and clears the count when the lane is
accepted and during reset. The monitor follows the port owners from the
crossbar's own grants rather than from the reference, so that a wrong grant
cannot hide in the reference's state. In every phase the count must never
exceed the number of other lanes in the group, 3 with four lanes. In the two
timed phases below, every lane request is also timed from its first cycle
to its acceptance.

.. list-table::
   :header-rows: 1

   * - Phase
     - Traffic
     - Added checks
   * - Light, heavy and medium load
     - Requests on every port, kept, replaced or withdrawn at random
     -
   * - Lanes on scale 0 beside scanner A
     - Most lane requests on ports 0 and 1, held until accepted
     -
   * - Lanes on one port
     - Most lane requests on port 4 (scales 3 and 4, even tile columns),
       held until accepted
     -
   * - Scanners free each port once in 8 cycles
     - Each scanner stays on one of its own ports for at most 7 cycles in a
       row. Every lane holds its request until it is accepted, and half of
       the new requests go to port 0 and a fifth to port 2. No request goes
       to a port marked in ``TWO_CYCLE_PORTS``
     - The scanners leave each port free once in every *F* = 8 cycles, and
       every lane is accepted within *n*\ :sub:`g` (*n*\ :sub:`h` + 1) *F*
       + 2 (*n*\ :sub:`g` - 1) cycles of its first request, 38 with four
       lanes in group 0 and none in group 1
   * - Review case D1
     - Scanner A on port 0 in 7 of every 8 cycles, lane 0 on port 0 holding
       its request, lanes 2 and 3 on port 2 in every cycle, lane 1 idle,
       scanner B and any lanes from 4 on ports 3 and 4. It needs at least
       four lanes
     - Lane 0 is accepted in one of its first 3 free cycles of port 0 and
       within 24 cycles of its request
   * - Short resets, reset in mid-traffic
     - Resets of 1 to 3 cycles at random, and a reset under heavy load
     -

The timed phases start with no request in flight. A run fails unless every
rule was exercised, among them a lane passed in as many candidate cycles as
its group has other lanes, a candidate served ahead of a lower-numbered one,
a lane without a request keeping its place ahead of the served one, both
parities of one scale taken in one cycle and a scanner and a lane on one
scale taken in one cycle. The rules of the port owners and of two groups
served in a cycle are required only when group 1 has lanes.
The test prints the most candidate cycles passed for each lane after every
phase, and the longest waits after the timed ones. You can run one seed by
hand with ``build/scanner/crossbar/crossbar_test SEED CYCLES``, where
*CYCLES* is the length of a full phase.

.. list-table::
   :header-rows: 1

   * - Target
     - Action
   * - ``crossbar-test``
     - Seed 1 with 20,000 cycles a phase, once as built, once with ports
       5 and 6 taking two cycles a tile, and once each with 2 and 7 lanes
       (CI). The lane counts are set in a copy of ``kb_pkg`` under
       ``build/``
   * - ``crossbar-planted``
     - Builds the test on a copy of the crossbar for each row of
       ``tb/unit/crossbar/planted.txt`` and requires every run to fail.
       ``scanner-planted`` runs it too, with the scanner faults of
       ``tb/unit/scanner/planted.txt``
   * - ``scanner-full``
     - Seeds 2 to 4 with 400,000 cycles a phase, and seed 5 with the
       two-cycle ports

The planted faults on the service order are a group whose order never
changes (``served-stays``), a group that takes its last candidate in the
order instead of the first (``last-candidate``) and group 1's order reset
to descending lane numbers (``order-reset-reversed``). A row whose last
field is ``crossbar_lanes7`` builds the test with 7 lanes in a copy of
``kb_pkg``. The faults of the port owners and of group 1 use it, because
with four lanes group 1 is empty and its logic cannot be seen.

The faults of the port map are listed below.

.. list-table::
   :header-rows: 1

   * - Row
     - Fault
   * - ``lane-parity-ignored``
     - A lane request goes to the even port of its scale whatever its tile
       column
   * - ``scanner-a-parity-ignored``
     - Scanner A's requests all go to port 0
   * - ``scale-2-ports-swapped``
     - Scale 2 takes port 3 for even tile columns and port 2 for odd ones
   * - ``scale-4-own-port``
     - Scale 4 goes to port 6 instead of sharing ports 4 and 5 with scale 3
   * - ``scanner-a-return-swapped``
     - Scanner A takes its tile from the other port of the pair
   * - ``bus-return-other-region``
     - The lane bus takes the tile of port 3 for a request served on port 2
   * - ``scanner-a-one-port``
     - Scanner A owns port 0 only, so its odd tile columns are refused
   * - ``scanner-a-holds-pair``
     - A request of scanner A keeps the lanes off both scale 0 ports
   * - ``bus-idle-after-grant``
     - A group accepts no lane in the cycle after it accepted one
   * - ``group-1-yields-everywhere``
     - Group 1 takes no port while group 0 requests any port (7 lanes)

Every port has one strip source (section "Strip ports"), so the crossbar
has no select between two strips. The select between the two scales of a
pair strip is in the strip buffer and is planted there (``member-select``
under "Strip buffers").

Strip buffers
~~~~~~~~~~~~~

``make strip-test`` builds ``tb/unit/strip/tb_strip.cpp`` once for each
strip buffer of the engine, with its default members: strip 0 (scale 0),
strip 1 (scales 1 and 2), strip 3 (scales 3 and 4) and strip 5 (scales 5
to 8). The testbench checks the member and port counts of the build at
compile time. It writes random frames with random widths, heights and pixel
gaps, moves the keep rows behind the writer and compares every held byte of
every tile it reads, 2 cycles after the request. Each scale keeps its own
``strip_rows`` depth, so scale 2 is held to 32 rows in the 64-row strip 1.

Strips 0, 1 and 3 have two ports. Port *r* is asked only for tile columns
whose low bit is *r*, and every byte must come from that tile column in
scale coordinates. A frame that reads tiles must read both regions. A strip
that placed a tile in the other region, or read the wrong member's slots,
returns bytes of another tile and fails the comparison.

The overrun frame runs once for each member alone, with the keep rows held
at 0, and requires ``overrun`` exactly with the first pixel of the row at the
member's depth. Row counts must never run ahead of the writer, and a row is
counted exactly 4 cycles after its last pixel in strip 0 and no sooner in the
others, where the write queue adds a wait. ``make pyramid-test`` runs the
scaler chain into the four strips with a reader on each of the 7 ports,
port *p* < 6 on the parity *p* mod 2 of its pair of scales.

``make strip-directed`` runs the strip-row directed tests with scale 2 in
strip 1, read through crossbar ports 2 and 3, and scale 1 idle.

``make strip-planted`` builds the testbench on a copy of the strip buffer
for each planted fault and requires every run to end with failures.

.. list-table::
   :header-rows: 1

   * - Fault
     - Strip
     - Planted bug
   * - ``shared-span``
     - 5
     - A lane reads its last span from the span's own block instead of the
       shared bank's block
   * - ``region-bit``
     - 0
     - A tile is written to the region of bit 1 of its tile column
   * - ``member-select``
     - 1
     - A request of scale 2 reads the slots of scale 1
   * - ``fold-band``
     - 1
     - The folded bands of scale 2 are picked by bit 2 of the tile column
       instead of bit 1
   * - ``member-depth``
     - 1
     - The overrun rule holds scale 2 to the 64 rows of the strip instead
       of its own 32

Each row of a planted-fault table gives one whole line of the RTL, without
its indentation, the faulty line that replaces it, the test and what the
fault does. Before it builds anything, ``tb/unit/scanner/planted.sh`` checks
that every row's line is found exactly once in a source of its test, and it
exits with a failure otherwise. When you change a line that a row names,
you must update the row as well.

Late lane
~~~~~~~~~

The late testbenches take the port and turn of a lane from ``LATE_LANES``
and ``LATE_PORT_A_LANES`` in ``kb_pkg``, as the late tables do. Port A holds
lanes 0 to ``LATE_PORT_A_LANES`` - 1 and port B the others, and a lane's
position on its port is its number less that of the port's first lane. The
turn counter of a port counts from 0 to one less than the lanes on the port.
With four lanes that gives the following.

.. list-table::
   :header-rows: 1

   * - Testbench
     - Lane
     - Port, position
     - Turn counter
   * - ``tb_late_lane.sv``
     - 1
     - A, 1
     - 0 to 1
   * - ``tb_late_lane_lockstep.sv``, ``tb_late_ring.sv``
     - 3 (the last lane)
     - B, 1
     - 0 to 1
   * - ``tb_late_tables.sv``, ``tb_late_directed.sv``
     - 0 to 3
     - A for 0 and 1, B for 2 and 3
     - 0 to 1 on each port

``tb_late_lane.sv`` requires every replay to reach the tables on the lane's
turn and to start within 17 turns of the port after its loss, which is 34
cycles with two lanes a port.

The lockstep testbench (``make late-test``) runs ``kb_late_lane`` beside its
previous form and compares every output in every cycle, for segments
whose windows need at most four tile columns, where the ring does not
change the lane's timing. The previous form is kept as it was, except in
frames with a stage count *T* of 8 or less. There it follows the lane's
"Frame control" subsection, so a window is dropped in the cycle it is taken
and starts no segment. A run passes only if it took windows in such frames.

The ring testbench (``make late-ring``) checks the same rule on its own.
While *T* ≤ 8, from 64 cycles after any ``frame_abort``, the lane must
present no tile request and hold ``idle`` and ``band_loaded`` high, so that
the segment scheduler keeps no strip row for it. Each check fails at most
once a segment. The checks of commits, table reads and detections are the
same as in other frames. The testbench draws a cascade of 8 stages or less
once in every 16 frames, also when a restart after an abort took the frame
that was due, and a run without a segment in such a frame fails.
``late-planted`` builds the ring testbench on a lane that keeps such windows
(``entry_take`` without the stage-count term) and requires it to fail.

The late-table directed tests (``make late-directed``) run every lane with
the real tables. With seven lanes they ran lanes 0 to 3 on port A and kept
port B silent, and ``segment_starts`` made the four lanes of port A read the
stage 8 RAM in one cycle, so that three lost. With two lanes a port only one
lane of a port can lose such a contest. ``segment_starts`` therefore starts
a segment on every lane in the same cycle, so that both ports contend at
once, and it requires ``LATE_LANES`` - 2 lost first reads in each of its 4
rounds (2 with four lanes). Every loser must replay on the first turn of its
own port at least 7 cycles after the lost read's response, and win.
``lost_read`` still uses lanes 0 and 1, which are both on port A, and
``rejection`` lane 0.

Unit test results
~~~~~~~~~~~~~~~~~

The runs of the parity port map below are on the RTL of commit 6f35c27,
with four lanes in ``kb_pkg``.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``make crossbar-test``
     - 4,783,935 passed, 0 failed as built, 4,538,079 with two-cycle ports,
       3,909,152 with 2 lanes and 5,262,765 with 7 lanes, 0 failed in each.
       With four lanes at most 3 candidate cycles passed, the longest wait
       of the timed phase 31 cycles (bound 38), and lane 0 of case D1
       accepted within 7 cycles
   * - ``crossbar_test 2 400000``
     - 95,013,482 passed, 0 failed
   * - ``make scanner-planted`` on d71eae8
     - 21 of 21 crossbar rows and 5 of 5 scanner rows caught, with
       ``owner-ignored``, ``owner-kept``, ``order-reset-reversed`` and
       ``group-1-yields-everywhere`` built with 7 lanes, because with four
       lanes group 1 is empty
   * - ``make strip-test``, ``make strip-full``
     - 71, 98, 98 and 150 passed for strips 0, 1, 3 and 5, and 351, 413,
       413 and 500 in the full run, 0 failed
   * - ``make strip-planted``
     - 5 of 5 faults caught
   * - ``make pyramid-test``, ``make strip-directed``
     - 65 passed, 0 failed, and all five directed tests pass

On the RTL of commit 7a4f4ec, with the old port map, the same crossbar test
gives 3,734,232 passed and 832,670 failed, and every directed case fails.
Strip 0 gives 62 passed and 9 failed, because port 1 is asked for odd tile
columns below 80, which the old map keeps in the region of port 0. Strips 1 and 3 do not build, since their
strip buffers have one member and one port, and strip 5 passes. With 8 lanes
in a copy of ``kb_pkg`` the crossbar of 6f35c27 gives 5,307,374 passed and
140,539 failed. Lane 7 then shares input 7 of the request select with the
port's scanner, and the select of "Strip ports" has inputs for lanes 0 to 6
only, so 8 lanes are not run in CI.

The runs below are on the RTL of commit 1f5d088 unless the row names
another. The previous crossbar and
lane are the files of commit 47c48e5, built with the same testbenches.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``make crossbar-test``
     - 5,141,898 passed, 0 failed, and 4,780,333 passed, 0 failed with
       two-cycle ports. At most 3 and 2 candidate cycles passed, longest
       waits 63 (group 0) and 49 (group 1) cycles in the timed phase, lane
       0 of case D1 accepted within 7 cycles in its first free cycle
   * - ``make scanner-planted`` on 3fc56ef
     - 11 of 11 crossbar faults and 5 of 5 scanner faults caught.
       ``served-stays`` and ``last-candidate`` fail both bounds and the
       reference comparison, ``order-reset-reversed`` the reference
       comparison only. With ``lane-valid-ignored`` a lane's ready is high
       without its request in 2,627 cycles
   * - Crossbar test on the previous crossbar
     - 4,662,904 passed, 236,603 failed. 9,075 cycles over the bound in
       candidate cycles (up to 12 in group 0 and 6 in group 1 outside case
       D1). Case D1 fails, with lane 0 served once in 10,000 cycles and
       passed in 1,248 free cycles of port 0. The waits of the timed phase
       (at most 82 cycles) stay within the bound in cycles
   * - ``make late-test``
     - Every run passes. The lockstep run gives 3 passed, 0 failed, with no
       mismatch in 300,196 cycles and 430 windows taken with *T* ≤ 8
   * - ``make late-ring``
     - 544,254 passed, 0 failed, 40 of 600 segments with *T* ≤ 8
   * - ``make late-directed``
     - 49, 13 and 365 passed, 0 failed
   * - ``make late-planted``
     - Every planted fault caught, the kept windows with 27,088 failures of
       82,611 checks
   * - Lockstep and ring tests on the previous lane
     - The lockstep run mismatches in 182,137 cycles from cycle 43,443, in
       the first frame with *T* = 8. The ring run gives 617,615 passed and
       156 failed, 52 each in tile order, ``idle`` and ``band_loaded``, one
       in each segment with *T* ≤ 8, and no other failure

Unit test results with four lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The runs below are on the RTL of commit 7a4f4ec (``LATE_LANES`` 4), with
the late and frame testbenches as described above.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``make late-test``
     - Every run passes. The lane run gives 1,461 passed, 0 failed, with no
       replay off its turn and the longest wait from a loss to its replay 3
       cycles (bound 34). The lockstep run gives 4 passed, 0 failed, with
       no mismatch in 300,055 cycles and 453 windows taken with *T* ≤ 8.
       The tables run gives 292,197 passed, 0 failed
   * - ``make late-ring``
     - 1,415,514 passed, 0 failed, 37 of 600 segments with *T* ≤ 8
   * - ``make late-directed``
     - 88, 14 and 1,826 passed, 0 failed. ``segment_starts`` lost 2 first
       reads in each round and 256 reads in all, each replayed on its turn
   * - ``make late-planted``
     - Every planted fault caught. The kept windows fail 6 times each in
       tile order, ``idle`` and ``band_loaded``, once in each of the 6
       segments with *T* ≤ 8
   * - ``make late-directed-planted``
     - Every planted fault caught, with 8, 3 and 512 failures
   * - ``make meta-test``
     - Every unit passes. The frame testbench sums 4 late counters (34
       passed, 0 failed)

Netlist smoke test
~~~~~~~~~~~~~~~~~~

``make tb-netlist`` runs the top-level testbench on the netlist that
``make synth`` joins from the unit netlists (``build/flow/kb_top.json``), so
that a fault of the unit-by-unit synthesis or of the join shows up as a
failing scenario. Yosys writes the netlist as Verilog (``splitnets``, then
``write_verilog -noattr``), and Verilator builds it with the testbench
sources of ``tb/top`` and the cell models below. The testbench drives and
reads the pins only, so every check of the RTL runs keeps its meaning on the
netlist.

The target runs ``normal3`` and ``deadline`` on the netlist and on the RTL.
Both builds use ``tb/netlist/recording_dut.cpp`` in place of
``tb/top/verilated_dut.cpp``. It is the same Verilated design under test,
and it also writes every output line, sampled on the rising edge of
``video_pclk``, to the file named by ``KB_VIDEO_RECORD``. A scenario passes
when the netlist run ends with ``N passed, 0 failed``, its ``PASS`` and
``FAIL`` lines equal those of the RTL run, and the two video records are the
same byte for byte, embedded lines included.

``tb/netlist/compare_lines.py`` compares the lines. It reduces the line of
the ``irq_n`` power-up check to its verdict and to the level of ``irq_n``
over time, high from the first sample to the first correct ``ID`` read or
low from one time to another, and leaves out the number of samples. The
testbench samples ``irq_n`` at every time slot of the simulation, and the
two builds have different time slots with the same pin levels. A power-up
line in any other form fails the comparison.

.. list-table::
   :header-rows: 1

   * - Cells
     - Model
     - Behaviour
   * - ``LUT4``, ``PFUMX``, ``L6MUX21``, ``CCU2C``, ``TRELLIS_FF``,
       ``TRELLIS_DPR16X4``
     - ``ecp5/common_sim.vh`` and ``ecp5/ccu2c_sim.vh`` under
       ``yosys-config --datdir``, read where Yosys installs them
     - The Yosys models. Every flip-flop starts at its ``REGSET`` value,
       which is how Yosys models the state after configuration
   * - ``$_TBUF_`` (``spi_miso``)
     - ``simcells.v`` under the same directory
     - The Yosys model
   * - ``EHXPLLL``
     - ``tb/netlist/ehxplll.sv``
     - The behaviour of the two PLL wrappers under ``KB_BEHAVIOURAL_PLL``.
       Lock comes after ``LOCK_CYCLES`` rising input edges, which the make
       fragment sets for each instance from the wrapper's own constant (64
       for the upper-right PLL, 256 for the upper-left), and drops on ``RST``
       when ``PLLRST_ENA`` is enabled or after two periods without an edge.
       An output at the input frequency is the input gated by lock. Any
       other output runs from the measured input period at
       ``CLKFB_DIV`` x ``CLKOP_DIV`` / (``CLKI_DIV`` x its divider) times
       the input frequency
   * - ``DP16KD``
     - ``tb/netlist/dp16kd.sv``
     - Widths 1, 2, 4, 9 and 18 on each port, and 36 (written through port A
       with byte enables on ``ADA[3:0]``, read through port B, low half on
       ``DOA``). The three write modes, both reset modes, ``CSDECODE`` and
       ``INITVAL``. A read that meets a write of the other port in the same
       cycle returns the old data
   * - ``MULT18X18D``
     - ``tb/netlist/mult18x18d.sv``
     - The 36-bit product of the two 18-bit inputs, each signed when its
       ``SIGNEDA`` or ``SIGNEDB`` is 1
   * - ``ODDRX1F``
     - ``tb/netlist/oddrx1f.sv``
     - ``D0`` and ``D1`` are registered on the rising edge of ``SCLK`` and
       ``D1`` is retimed to the falling edge, so ``Q`` gives ``D0`` in the
       high half and ``D1`` in the low half of the next cycle

Yosys ships ``DP16KD``, ``MULT18X18D``, ``ODDRX1F`` and ``EHXPLLL`` as black
boxes only, which is why the project has its own models of them. A model
stops the simulation with ``$fatal`` at a setting it does not cover (output
registers of ``DP16KD`` or ``MULT18X18D``, dynamic phase, ``CLKOS2``), and
Verilator refuses a cell type that has no model.

The netlist differs from the RTL run in two places that the testbench can
see. Every flip-flop starts at its ``REGSET`` value where the RTL run starts
it at 0, and ``video_pclk`` starts one output clock later after the output
reset, because the ``ODDRX1F`` registers its inputs.

The starting value of ``sensor_pll_reset`` in the clock monitor also changes
the number of time slots before the first ``ID`` read. The RTL run starts it
at 0 until the first edge of the control clock applies the control reset
(2.59 µs), so the behavioural sensor PLL counts ``sensor_pclk`` edges, and
its stall poll adds a time slot 1 ps before 137 of the 191 rising edges
between 0.047 and 2.592 µs. In the netlist the flip-flop starts at 1 and
holds the PLL model in reset. The power-up check of ``irq_n`` therefore
takes 3,147 samples on the RTL and 3,010 on the netlist over the same
7.206 µs, and the two runs have the same time slots apart from those 137.

.. list-table::
   :header-rows: 1

   * - Target
     - Action
   * - ``tb-netlist``
     - Writes and builds the netlist, builds the RTL with the recording
       testbench, runs ``normal3`` and ``deadline`` on both and compares
       them, logs in ``build/netlist/joined/run/`` (outside CI)
   * - ``tb-netlist-build``
     - The netlist build alone, ``build/netlist/joined/obj/tb_top``
   * - ``tb-netlist-swapped``
     - Joins the unit netlists again with those of scalers 1 and 2
       exchanged (``tb/netlist/swap_units.py``), builds that netlist and
       runs ``normal3`` on it. It fails unless the run fails or differs
       from the RTL's

``NETLIST_JSON`` and ``NETLIST_DIR`` select another netlist and build
folder, and ``NETLIST_SCENARIOS`` other scenarios. Run the target with
``SYNTH_JOBS=4`` when the synthesis must be redone and only four cores are
free.

The table gives the run of 2026-12-22 on the netlist of commit 8e6ae0e,
with the multi-row late side, ``make tb-netlist-build``, then
``make -j2 tb-netlist`` and ``make tb-netlist-swapped`` on four shared
cores. Both scenarios pass on the netlist, with their ``PASS`` and
``FAIL`` lines and their video equal to the RTL's.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Wall time
   * - Netlist build, Verilator
     - 123,018 cells, 231 MB of C++, 5.2 GB at most
     - 12 min
   * - ``normal3``, netlist
     - 32 passed, 0 failed, lines and 6 frames of video equal to the RTL's
     - 18 min for 9.8 ms
   * - ``deadline``, netlist
     - 76 passed, 0 failed, lines and 17 frames of video equal to the
       RTL's
     - 44 min for 24.8 ms
   * - ``normal3``, join with scalers 1 and 2 exchanged
     - 25 passed, 7 failed, every frame withheld with ``LATE``, video
       differs (caught)
     - 18 min after its own build of 10 min

The netlist simulates about 21 times slower than the RTL. ``tb-netlist``
takes about an hour on four cores from a current synthesis, most of it in
``deadline``. The run record is ``runs/netlist-smoke.md``.

Netlist state machines
~~~~~~~~~~~~~~~~~~~~~~

The ``fsm`` pass of ``synth_ecp5`` extracts a register as a state machine
when it is loaded only with constants and read only through comparisons
with constants, and recodes it one-hot. Yosys does not extract a register
with an initial value. A register without a reset then starts at 0 on the
device, which after recoding is none of the machine's states, so the
machine's outputs no longer follow what the register held at power-up.
Stopping the recoding alone (``fsm_encoding`` set to ``none`` on the
machine) does not avoid this, because ``fsm_map`` still decodes only the
extracted states. Such a register must therefore get a reset in the RTL.

``make synth`` ends with ``tools/fsm_check.py``, which reads the log of the
top level and of every engine unit and fails when a machine was extracted
with no reset state. It takes the reset state from the lines of
``fsm_extract`` (``found reset state: ... (from async reset)`` or
``(guessed from mux tree)``) and checks it against the ``<RESET STATE>``
mark that ``fsm_info`` prints. It knows every line that the ``fsm`` pass and
its sub-passes write, and fails on any other line in that part of a log, on
a missing log or ``fsm`` pass, and on an ``fsm_encoding`` attribute that
makes Yosys ignore an initial value. A failure names the unit and the
register, as here for the one-row lane of commit 1f5d088:

.. code-block:: text

   fsm_check: FAIL, kb_late_lane: state register tile_rows extracted with no reset state ($dff, recoded one-hot)

Note that Yosys takes a constant at the root of the register's next-state
selection for a synchronous reset. A register whose first-priority
assignment loads a constant therefore passes the check whether or not that
condition is a reset.

``make synth-fsm-check`` (in CI, about 6 s) runs the registers of
``tests/cases/fsm_reset/fsm_cases.sv`` through ``flow/split.tcl`` and
``flow/synth_one.sh`` and then through the check.

.. list-table::
   :header-rows: 1

   * - Case
     - Register
     - Required result
   * - ``fsm_unreset``
     - ``rows``, loaded with 6 or 7, no reset
     - Fails, naming ``fsm_unreset`` and ``rows``
   * - ``fsm_reset``
     - The same with a synchronous reset to 6
     - Passes, reset state 3'110
   * - ``fsm_initial``
     - The same with the initial value 6
     - Passes, not extracted
   * - ``fsm_forced``
     - The same with the initial value 6 and ``fsm_encoding`` set to
       ``auto``
     - Fails, because Yosys ignores the initial value, naming
       ``fsm_forced.rows``
   * - Damaged log
     - The log of ``fsm_reset`` with an unknown line after
       ``Extracting FSM``
     - Fails, naming the line

On the design of commit 8e6ae0e the check passes. It lists six machines,
each with a reset state, and the netlist is the same as without the check.

.. list-table::
   :header-rows: 1

   * - Unit
     - Register
     - Reset state
   * - ``kb_top``
     - ``control.spi.phase``
     - 3'000, asynchronous
   * - ``kb_top``
     - ``control.monitor.state``
     - 2'01, synchronous
   * - ``kb_top``
     - ``front.video.read_state``, ``front.video.grid_state``
     - 2'00, asynchronous
   * - ``kb_segment_scheduler``
     - ``state``
     - 3'000, synchronous
   * - ``kb_grouping``
     - ``state``
     - 5'00000, synchronous

Detection handshake levels
~~~~~~~~~~~~~~~~~~~~~~~~~~

Grouping's ready and the sources' use of it cross three units, and the
mapper sees neither end of that path, because each unit is synthesized
alone. ``make ready-levels`` (in CI) synthesizes ``kb_grouping``,
``kb_late_lane`` and ``kb_scanner_output`` alone with ``synth_ecp5
-nowidelut`` and counts the LUT levels between their ports and registers
with ``tools/lut_levels.py``. A LUT4 and a distributed RAM read count one
level each, and a carry cell fails the check. The check fails when any of
these paths has more than one level:

.. list-table::
   :header-rows: 1

   * - Unit
     - Path
   * - ``kb_grouping``
     - Any register or input to ``detection_ready``
   * - ``kb_grouping``
     - ``detection_valid`` to any register. ``detection_valid`` must not
       reach ``detection_ready`` at all
   * - ``kb_late_lane``
     - ``detection_ready`` to any register or block RAM input, and any
       register to ``detection_valid``
   * - ``kb_scanner_output``
     - ``detection_ready`` to any register or block RAM input

So ``detection_ready`` reaches a source's register through two LUTs from
grouping's registers. In the engine the scanner output is synthesized
inside ``kb_scanner``, so its standalone netlist stands in for that part.
On the RTL of commit 2bf100f (``make -i ready-levels``) the check fails in
every unit: 8 levels from grouping's registers to its ready, 11 from
``detection_valid`` into grouping's registers, 6 levels and 2 carry cells
from ready to a lane register, and 4 levels and 5 carry cells from ready into
the scanner output.
