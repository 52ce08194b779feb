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
   * - Interrupts
     - ``IRQ_ENABLE`` is written right after ``ENGINE_ENABLE``, with every
       bit except ``OVERRUN`` unless the scenario table gives other bits.
       While ``irq_n`` is low the testbench reads ``EVENTS`` and writes back
       the enabled bits it read, then waits 2 µs before it looks at
       ``irq_n`` again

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
     - From power-up to the first correct ``ID``, and 1 µs from the
       oscillator stop in ``control_reset``
   * - ``EVENTS`` read
     - 0.1 µs before to 0.3 µs after the request edge of the word

``OVERRUN`` is never expected, because a late frame's header does not show
it, and no scenario enables it. ``WRITE_REFUSED`` is expected to stay 0,
because the testbench writes the model only while ``ENGINE_IDLE`` is 1.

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
       ``EVENTS.MALFORMED_INPUT``, the next frame reported normally.
       ``IRQ_ENABLE`` holds ``MALFORMED_INPUT`` and ``WITHHELD``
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
       both outcomes occur, and ``EVENTS.LATE`` is set. ``IRQ_ENABLE``
       holds ``LATE`` alone, so ``irq_n`` falls for the late frames only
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
       output held in reset, ``video_pclk`` low, ``CLOCK_LOSS`` within 2 µs
       of the stop, output resumes within two frame times of the release
       with a frame counter restarted at 0. A second ``CLOCK_LOSS`` is
       allowed from the restart until 5 µs after the release
   * - ``control_reset``
     - ``osc_25m`` stopped for 5 µs, so that the behavioural upper-right PLL
       loses lock, then ``ID`` read back to back at the minimum
       ``spi_cs_n`` timing. The interrupt host is off until the reset, so
       that ``HEADER_SENT`` holds ``irq_n`` low when the oscillator stops
     - Every read returns 0 or the correct ``ID``, registers at their reset
       values (``EVENTS`` and ``IRQ_ENABLE`` 0), frames withheld with
       ``NO_MODEL`` afterwards. ``irq_n`` is high from 1 µs after the stop,
       as the control section requires for the control reset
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
       ``WITHHELD`` alone
     - The model must give each scene those counts, or the scenario stops.
       The 257, 48-group and 398 scenes are withheld with ``WITHHELD`` and
       ``DETECTION_LIMIT`` alone and no records. The 256 scene gives one
       record with ``MEMBERS`` 256, the 47-group scenes fill all four
       embedded lines (47 is ⌊(4 · 192 - 16) / 16⌋), and the frames after
       the 257 and the 398 scenes are exact. ``irq_n`` falls once for each withheld
       frame. The flat scene gives ``LUMA_SUM`` 2,073,600 and the wide frame
       20,377,536 with ``LUMA_SQUARES_HIGH`` 1 (5,163,930,912 in all)

Running
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Action
   * - ``tb-selftest``
     - Builds the testbench against the stand-in design and runs
       ``normal3`` and ``fv_lead`` clean, then ``fv_lead`` with each of seven
       planted faults (a payload byte, a video pixel, a jump of the
       passthrough delay, a register read bit, a gap one line too long,
       ``LUMA_SUM`` one too high and ``irq_n`` stuck high). The clean runs
       must pass and every faulty one must fail (CI)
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
scenarios and options. ``--skew luma`` adds one to every expected
``LUMA_SUM``, ``--skew irq`` writes ``IRQ_ENABLE`` without ``HEADER_SENT``
while the testbench still expects it, and ``--skew limit`` expects the
frames that the model withholds with ``DETECTION_LIMIT`` to be reported. Each
must make its check fail, which shows that the check can fail.

Results
~~~~~~~

The table gives the CI scenarios as run on 2026-12-21 at 19:18 UTC with
``make -k -j4 tb-selftest tb-normal3 ... tb-control_reset tb-limit``, on the
RTL of commit 8a6c20c. Four scenarios ran at a time, one core each, so the
wall times are longer than on an idle machine. Every planted fault of
``make tb-selftest`` was caught in the same run.

.. list-table::
   :header-rows: 1

   * - Scenario
     - Passed
     - Failed
     - Simulated
     - Wall time
   * - ``normal3``
     - 31
     - 0
     - 9.8 ms
     - 72 s
   * - ``normal5``
     - 27
     - 4
     - 16.9 ms
     - 129 s
   * - ``malformed``
     - 50
     - 0
     - 10.8 ms
     - 86 s
   * - ``reset_capture``
     - 40
     - 0
     - 10.6 ms
     - 79 s
   * - ``reset_engine``
     - 38
     - 0
     - 10.2 ms
     - 75 s
   * - ``reset_output``
     - 42
     - 0
     - 11.1 ms
     - 76 s
   * - ``deadline``
     - 67
     - 0
     - 23.1 ms
     - 146 s
   * - ``glitch``
     - 45
     - 0
     - 10.6 ms
     - 74 s
   * - ``feature``
     - 24
     - 0
     - 8.3 ms
     - 56 s
   * - ``limit``
     - 48
     - 0
     - 11.4 ms
     - 72 s
   * - ``fv_lead``
     - 19
     - 0
     - 7.8 ms
     - 44 s
   * - ``load``
     - 40
     - 0
     - 10.2 ms
     - 59 s
   * - ``clock_stop``
     - 29
     - 0
     - 10.6 ms
     - 60 s
   * - ``control_reset``
     - 31
     - 1
     - 10.2 ms
     - 61 s

``normal5`` fails on every ``row_256x144`` frame, which is withheld with
``OVERRUN``, although the scene's late load is 0.90 evaluations a window
over 64 lines. ``control_reset`` fails because ``irq_n`` stays low for
6.6 µs of the control reset (from 7,495.6 to 7,502.1 µs, the oscillator
having stopped at 7,494.6 µs), where the control section has it high. The
flop that drives ``irq_n`` has a synchronous reset, and the control clock
stops while the upper-right PLL is unlocked, so the pin holds its last value
until the clock returns. ``sensor_reset_n`` is made the same way. The deadline
sweep crossed at ``GAP`` 15 with line blanking of 70 and 71 clocks, and the
repeats fell the other way round (in time, then late), so the crossing moves
by a clock between runs. After the clock stop the capture and output domains
left reset 1.01 ms after the clock returned and the output resumed 1.43 ms
after it, with the behavioural lock and the restart time of 50,000 control
cycles. The run record of the checks added in this run is
``runs/tb-top-checks.md``, and that of the earlier runs is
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

In the run above the fourteen scenarios took 18 minutes of core time, four
at a time, and 5.1 minutes of wall time with ``tb-selftest``. The ``limit``
scenario adds 11.4 ms of simulated time, about a minute of one core. The
Verilator build of ``kb_top`` took 15 minutes on two cores. A change to the
testbench alone does not verilate again and rebuilds in about 15 s.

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

``irq_n`` is not judged from power-up to the first correct ``ID``, because
simulation starts every flop at 0, where the device starts it at its reset
value. It is not judged either inside the windows of the table of changes,
or while an expected bit is unknown. It is judged over 78% to 99.9% of each
scenario (least in ``clock_stop`` and ``reset_output``, whose cut frames
leave the header bits unknown until the next ``EVENTS`` read).
``OVERRUN`` is never enabled, because the testbench cannot tell it from the
pins. In ``normal3``, ``deadline`` and ``malformed`` every frame has the
same luma statistics, because the variants only mirror and flip one scene, so
a register that kept an older frame's value would pass there. The
``limit`` scenario's consecutive frames differ, and only there is
``LUMA_SQUARES_HIGH`` other than 0.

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

The table gives the run of 2026-12-22 on the netlist of commit 36fe538,
``make -k -j3 tb-netlist tb-netlist-swapped`` on four shared cores.
``deadline`` matches the RTL exactly. ``normal3`` fails on the netlist,
because its first frame after the model load is withheld with ``OVERRUN``
where the RTL reports 4 records. Its other five frames are exact, and 678 of
the 679 recorded video lines equal the RTL's, the exception being frame 1's
first embedded line. The cause has not been found. The starting state of the
flip-flops is the only difference the models add, but starting the engine
units' set flip-flops at 0, as the RTL run does, in two groups did not remove
the failure. The target fails until the cause is found.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Wall time
   * - Netlist build, Verilator
     - 238 MB of C++, 4.9 GB at most
     - 14 min alone, 17 min beside a second build
   * - ``normal3``, netlist
     - 29 passed, 2 failed (frame 1 payload, and the scenario check that
       every frame carries records)
     - 21 min for 9.8 ms
   * - ``deadline``, netlist
     - 67 passed, 0 failed, lines and video equal to the RTL's
     - 51 min for 23.0 ms
   * - ``normal3``, join with scalers 1 and 2 exchanged
     - 24 passed, 7 failed, video differs (caught)
     - 24 min after its own build
   * - ``tb-netlist`` and ``tb-netlist-swapped`` together, from the joined
       netlist
     - ``tb-netlist`` fails on ``normal3``
     - 1 h 08 min

The netlist simulates about 17 times slower than the RTL. ``tb-netlist``
alone takes about 70 minutes on four cores from a current synthesis, most of
it in ``deadline``. The run record is ``runs/netlist-smoke.md``.
