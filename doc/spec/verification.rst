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
RTL and see it fail on planted faults.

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

The frames are the committed scenes of ``tests/cases/``, mirrored and flipped
so that consecutive frames carry different detections. A 32-stage cascade
takes 5.3 ms of SPI traffic and a 64-stage cascade 10.6 ms.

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
       read in one burst after the frame's ``video_fv`` falls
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
     - ``avg3`` on ``uniform_192x108``, 6 frames with stalls
     - Every frame reported with records
   * - ``normal5``
     - ``avg5`` on ``lowthird_256x144`` and ``row_256x144``, 6 frames with
       stalls
     - Every frame reported with records
   * - ``malformed``
     - A short line, a long line, 5 lines missing, 5 lines extra, each
       followed by a good frame
     - ``MALFORMED`` withheld, ``LINE_COUNT``, ``LINE_PERIOD``,
       ``EVENTS.MALFORMED_INPUT``, the next frame reported normally
   * - ``reset_capture``, ``reset_engine``, ``reset_output``
     - ``CONTROL`` bit 4, 5 or 6 held for 20 µs, once at input line *H* / 2
       after an even number of headers and once at line *H* + 8 after an odd
       number. The release is followed by a read of ``ID`` and ``CONTROL``
       at the minimum ``spi_cs_n`` high time and setup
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
       *H* + *G* + 1. Both sides are then repeated
     - Every frame is either exact or withheld with ``LATE`` and no records,
       both outcomes occur, and ``EVENTS.LATE`` is set
   * - ``glitch``
     - At line *H* + 15: a one-clock ``sensor_fv`` pulse, one of
       ``FV_FILTER`` - 1 clocks, one of two line times, and one that holds
       three lines
     - Pulses without lines change nothing. The frame with lines is
       refused, and the header of the frame before it, which is the next
       header sent, carries ``PREVIOUS_LOST``
   * - ``feature``
     - ``avg3`` with stage 3 at *X* = 20, *w* = 2, then a second load that
       writes only stage 3's correct parameter
     - ``FEATURE_REFUSED``, ``MODEL_VALID`` stays 0, frames withheld with
       ``NO_MODEL``, then exact frames with the corrected model
   * - ``fv_lead``
     - ``sensor_fv`` rises 6 clocks before the first line, 3 frames
     - Line 1 is passed through and every frame is exact
   * - ``load``
     - ``LOAD_REQUEST`` at line *H* / 2 of a frame, ``STAGE_COUNT`` 20 written
       as the only change, commit at line *H* / 2 two frames later
     - The frame in flight is exact with the old model, the two frames
       started during the load are withheld with ``NO_MODEL``, the next one
       is exact with the new model
   * - ``clock_stop``
     - ``sensor_pclk`` stopped at line *H* / 2 for 200 µs, with ``ID`` and
       ``STATUS`` read every 10 µs, then restarted
     - ``ID`` always correct, ``SENSOR_CLOCK_ACTIVE`` clears, capture and
       output held in reset, ``video_pclk`` low, ``CLOCK_LOSS``, output
       resumes within two frame times of the release with a frame counter
       restarted at 0
   * - ``control_reset``
     - ``osc_25m`` stopped for 5 µs, so that the behavioural upper-right PLL
       loses lock, then ``ID`` read back to back at the minimum
       ``spi_cs_n`` timing
     - Every read returns 0 or the correct ``ID``, registers at their reset
       values, frames withheld with ``NO_MODEL`` afterwards

Running
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Action
   * - ``tb-selftest``
     - Builds the testbench against the stand-in design and runs
       ``normal3`` and ``fv_lead`` clean, then ``fv_lead`` with each of five
       planted faults (a payload byte, a video pixel, a jump of the
       passthrough delay, a register read bit and a gap one line too long).
       The clean runs must pass and every faulty one must fail (CI)
   * - ``tb-build``
     - Verilates ``kb_top`` from ``rtl/files.f`` with the testbench into
       ``build/tb/obj/tb_top``
   * - ``tb-normal3`` and the other scenario names
     - Runs one scenario, log in ``build/tb/run/`` (CI, in parallel)
   * - ``tb-full``
     - Two 1280 x 720 frames at ``avg5`` from ``make model-frames``
   * - ``tb-full60``
     - Sixty 1280 x 720 frames at ``avg5``
   * - ``tb-coverage``
     - Builds with ``--coverage-line``, runs every CI scenario and reports
       the line coverage of ``rtl/``, failing below 90%. A scenario counts
       towards coverage whether or not its checks pass, but one that writes
       no coverage data fails the target

You can run a scenario by hand with
``build/tb/obj/tb_top --scenario NAME --seed N``. ``--help`` lists the
scenarios and options.

Results
~~~~~~~

The table gives the CI scenarios as run on 2026-12-21 at 10:33 UTC with
``make -k -j2 tb-normal3 ... tb-control_reset``, on the RTL of the working
tree at that time. Each scenario ran on one core. Every planted fault of
``make tb-selftest`` was caught in the same session.

.. list-table::
   :header-rows: 1

   * - Scenario
     - Passed
     - Failed
     - Simulated
     - Wall time
   * - ``normal3``
     - 29
     - 0
     - 9.8 ms
     - 52 s
   * - ``normal5``
     - 25
     - 4
     - 16.9 ms
     - 90 s
   * - ``malformed``
     - 48
     - 0
     - 10.8 ms
     - 51 s
   * - ``reset_capture``
     - 38
     - 0
     - 10.6 ms
     - 51 s
   * - ``reset_engine``
     - 36
     - 0
     - 10.2 ms
     - 46 s
   * - ``reset_output``
     - 40
     - 0
     - 11.1 ms
     - 57 s
   * - ``deadline``
     - 61
     - 0
     - 22.3 ms
     - 111 s
   * - ``glitch``
     - 43
     - 0
     - 10.6 ms
     - 53 s
   * - ``feature``
     - 22
     - 0
     - 8.3 ms
     - 41 s
   * - ``fv_lead``
     - 17
     - 0
     - 7.8 ms
     - 38 s
   * - ``load``
     - 38
     - 0
     - 10.2 ms
     - 47 s
   * - ``clock_stop``
     - 27
     - 0
     - 10.6 ms
     - 49 s
   * - ``control_reset``
     - 29
     - 0
     - 9.7 ms
     - 44 s

``normal5`` fails on every ``row_256x144`` frame, which is withheld with
``OVERRUN`` or ``LATE``, although the scene's late load is 0.90 evaluations
a window over 64 lines. The deadline sweep crossed at ``GAP`` 15 with line
blanking of 64 and 65 clocks (320 and 321 clocks a line), and both sides
repeated. After the clock stop the capture and output domains left reset
1.01 ms after the clock returned and the output resumed 1.43 ms after it,
with the behavioural lock and the restart time of 50,000 control cycles. The
run record of these results and of the earlier runs is
``runs/tb-first-integration.md``.

``make tb-full`` on the RTL of 10:45 UTC ran two 1280 x 720 frames at
``avg5`` in 171 s. Video, line timing, registers and the passthrough delay
(16 clocks) were exact, but ``uniform_1280x720`` was withheld with
``OVERRUN`` and ``lowthird_1280x720`` with ``LATE``, so the target fails.
``tb-full60`` has not been run.

The line coverage of ``rtl/`` over the CI scenarios was 95.8% (3,221 of
3,361 lines with coverage points), from ``make -j2 tb-coverage`` on the RTL
of 10:56 UTC, with the same pass and fail counts as the table. The least
covered files are the behavioural PLL models (68% and 74%),
``kb_strip_buffer`` (80%), ``kb_engine_frame`` (87%) and
``kb_clock_monitor`` (89%).

The scenarios take about 12 minutes of one core in all, and the Verilator
build about 5.5 minutes on two, so the set needs about 8.5 minutes on four
cores.

Limits
~~~~~~

With irregular blanking the position of line *H* + *G* + 1 is only checked
against the range of video line periods, so a gap one line too long is
caught only by the scenarios with regular blanking. The testbench releases
its own capture reference when ``STATUS`` shows the capture domain out of
reset, which can be up to a few microseconds late after a clock stop or a
control reset. A frame start inside that time would be misjudged. The
behavioural PLLs have no jitter or phase error, and the SPI pins are
sampled with no delay, so no setup or hold margin is checked. No scenario
reaches ``DETECTION_LIMIT``, and the luma registers and ``irq_n`` are not
checked.
