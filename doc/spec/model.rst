Reference model
---------------

The reference model is a C++17 library in ``model/`` that computes, from the
raw 10-bit samples of one input frame, the same embedded-data payload as the
engine, byte for byte. It implements the luma front end, the scale sizes, the
Lanczos-3 scalers with the generated coefficient table, the window scan of
all nine scales, the local binary pattern features, the 18-bit scores,
grouping, the records, the header with its CRC and the zero padding of the
four embedded lines, as the interface and the pixel and detection arithmetic
sections define them. You link the library into the top-level testbench and
compare every frame that is not withheld. The library has no dependencies
and builds without warnings under ``-Wall -Wextra``. A 1280 x 720 frame with
the ``avg5`` cascade took 0.34 s at ``-O2`` (``kbmodel`` on
``uniform_1280x720``, 2026-12-21).

Library
~~~~~~~

You include ``model/include/kb_model.h`` and link
``build/model/libkbmodel.a``. Everything is in namespace ``kb``.

.. list-table::
   :header-rows: 1

   * - Function
     - Result
   * - ``run_frame(config, cascade, raw10, width, height, frame_number)``
     - ``FrameResult`` of one frame. ``cascade`` may be null
   * - ``withheld_header(frame_number, flags)``
     - The 16-byte header of a withheld frame. ``WITHHELD`` is added to
       ``flags``
   * - ``header_bytes(frame_number, flags, records)``
     - The 16-byte header for any flags and records, with its CRC
   * - ``build_payload(frame_number, flags, records, width)``
     - The ``4 * width`` payload bytes
   * - ``scale_sizes(width, height)``
     - The nine scale sizes
   * - ``read_pgm``, ``read_cascade``, ``write_pgm``, ``write_cascade``
     - File input and output. Errors throw ``kb::FormatError``

``Config`` holds the register values ``WIDTH``, ``HEIGHT``, ``BLACK_LEVEL``,
``GAIN``, ``GAP`` and ``CONTROL.ENGINE_ENABLE``. ``run_frame`` clamps them to
their register ranges, as a register write does. ``Cascade`` holds
``stage_count`` and exactly that many stages, each with ``x``, ``y``, ``w``,
``h``, ``threshold`` and 256 responses. A stage whose cells leave the window,
or a value outside its field, is an ``std::invalid_argument``, because the
loader would have refused it.

.. list-table::
   :header-rows: 1

   * - ``FrameResult`` field
     - Contents
   * - ``flags``
     - Header flags decided by the model
   * - ``records``
     - Group records in payload order, empty when withheld
   * - ``raw``
     - Raw detections (scale, x, y, score) in scan order: scale, then row,
       then column
   * - ``early_evaluations``, ``late_evaluations``
     - Evaluations of stages 0 to 7 and of stages 8 and later
   * - ``scales[k]``
     - Size, windows, windows that reach stage 8, early and late
       evaluations of scale *k*, and per window row the windows that reach
       stage 8 and the late evaluations
   * - ``luma_sum``, ``luma_squares``
     - Frame statistics of ``LUMA_SUM`` and ``LUMA_SQUARES``
   * - ``payload``
     - The ``4 * WIDTH`` bytes of the embedded lines
   * - ``scanned``
     - The cascade was run on the frame

The model decides three of the withheld cases. The timing cases (``LATE``,
``OVERRUN``) and those of resets and lost frames (``ENGINE_ABORT``,
``PREVIOUS_LOST``) depend on the hardware's timing, so the testbench adds
them itself and builds the expected header with ``withheld_header`` or
``header_bytes``.

.. list-table::
   :header-rows: 1

   * - Flags
     - When
     - Counts and statistics
   * - ``WITHHELD``, ``NO_MODEL``
     - No cascade, or ``engine_enable`` false
     - No evaluations. Luma statistics are computed
   * - ``WITHHELD``, ``MALFORMED``
     - Frame size differs from ``WIDTH`` x ``HEIGHT``
     - No evaluations, no luma statistics
   * - ``WITHHELD``, ``DETECTION_LIMIT``
     - More than 256 raw detections, or more groups than
       ``min(256, (4 * WIDTH - 16) / 16)``
     - Counts of the whole scan

Note that both ``NO_MODEL`` and ``MALFORMED`` are set when both conditions
hold. The model's counts for a withheld frame need not match the engine's,
so you should compare ``RAW_DETECTIONS`` and the evaluation counters only
for frames that are not withheld.

Command-line tool
~~~~~~~~~~~~~~~~~

``build/model/kbmodel`` runs the model on PGM files and prints, for each
frame, one line followed by the payload in lines of 32 bytes in hexadecimal:

.. code-block:: text

   frame 0 flags 0x0000 records 16 raw 80 early 7400437 late 1050594
   payload 4b4201000000000000001000945043e483040a00180083040a00000500561600

.. list-table::
   :header-rows: 1

   * - Option
     - Meaning
   * - ``--cascade FILE``
     - Cascade to load. Without it every frame carries ``NO_MODEL``
   * - ``--width W``, ``--height H``
     - ``WIDTH`` and ``HEIGHT``. Each defaults to the size of the frame
   * - ``--black B``, ``--gain G``, ``--gap G``
     - ``BLACK_LEVEL`` (default 0), ``GAIN`` (256) and ``GAP`` (20)
   * - ``--engine-disable``
     - ``ENGINE_ENABLE`` is 0
   * - ``--frame-number N``
     - Frame number of the first frame, counted up per frame
   * - ``--raw``
     - Print each raw detection as ``raw scale x y score``
   * - ``--no-payload``
     - Leave out the payload lines
   * - ``--load-profile FILE.csv``
     - Write the late load per window row of every scanned frame

The load profile has one row per window row of every scale, with the columns
``frame``, ``scale``, ``row``, ``windows`` (windows in the row),
``late_windows`` (windows that reach stage 8) and ``late_evaluations``.

File formats
~~~~~~~~~~~~

A frame file is a binary PGM (``P5``) with maxval 1023 and 16-bit big-endian
samples, which are the raw sensor values. Several frames can follow each
other in one file. A sample above 1023, another maxval or a short file is an
error.

A cascade file is text. The first line is ``cascade T`` with *T* from 1 to
256, and *T* lines follow, one per stage in order:

.. code-block:: text

   stage t X Y w h threshold r0 r1 ... r255

*X* and *Y* are 0 to 23, *w* and *h* are 1 or 2 with *X* + 3 *w* ≤ 24 and
*Y* + 3 *h* ≤ 24, the threshold is an 18-bit signed decimal and the
responses are 9-bit signed decimals. Blank lines and lines that start with
``#`` are ignored. Any other deviation, including a missing or surplus stage,
is an error that names the file and line.

A target list (``.targets``) sits beside each generated frame. Each line
``target x y diameter scale`` gives a target's centre at full resolution, its
outer diameter and the scale at which it fills a window.

Generators
~~~~~~~~~~

``tools/gen_frames.cpp`` draws the test scenes. Every target is a bright disc
inside a dark ring, 20 pixels across at scale 0 and larger by the square root
of two per scale, so that it fills about 20 of the 24 pixels of a window at
its own scale. Backgrounds are value noise at three cell sizes with a
gradient and pixel noise. The generator uses integer arithmetic and a seeded
hash only, so its output is the same on every host.

.. list-table::
   :header-rows: 1

   * - Scene
     - Contents
   * - ``uniform_1280x720``
     - Texture everywhere, 16 targets at scales 0 to 6
   * - ``lowthird_1280x720``
     - Flat upper two thirds (raw 400). Stronger texture below with 14
       targets at scales 0 to 3 and 24 decoys (a disc alone, a ring alone,
       an inverted target)
   * - ``row12_1280x720``
     - Texture, 12 scale-0 targets in one row at row 360, 105 pixels apart
   * - ``uniform_192x108``, ``lowthird_256x144``, ``row_256x144``
     - Small versions for CI, committed in ``tests/cases/``

``tools/gen_cascade.cpp`` tunes a cascade on these scenes. The background
windows of ``uniform_1280x720`` are the reference, every ninth window of
``lowthird_1280x720`` is further background, and the windows on each
target's centre and one pixel beside it (five per target) in all six scenes
are the targets. For each stage the generator tries random features in
rounds of 16 (up to 2 rounds in stages 0 to 7, 16 in stages 0 and 1 of
``late``, until one reaches the wanted rejection), builds each response table from the smoothed pattern frequencies of targets
and of the live background, and keeps the feature that best reaches the
wanted rejection while leaving the weakest target furthest above the
threshold. The threshold is the quantile of the live reference scores that
rejects the wanted share, lowered to the weakest target's score, so every
target window passes every stage. The wanted share per stage spreads the
remaining evaluation budget over the remaining stages. Pattern 0, which every
feature of a flat area gives, gets response -256 in stage 0 (and in stage 1
of ``late``), so that a flat area costs one or two evaluations.

The ``late`` cascade is made differently. Stage 0 passes every window, stage
1 passes 2.8% of them (only the targets' centre windows are protected
there), stages 2 to 7 pass everything, and the late stages reject so that the
survivors of stage 7 run about 97.5 late stages on average. The last
background window of the reference scene is rejected at stage 225.

.. list-table::
   :header-rows: 1

   * - Cascade
     - Stages
     - Tuned for, on ``uniform_1280x720``
   * - ``avg3``
     - 32
     - 3.0 evaluations per window
   * - ``avg5``
     - 64
     - 5.0 evaluations per window
   * - ``avg8``
     - 96
     - 8.0 evaluations per window, beyond the engine's rate
   * - ``late``
     - 256
     - 2.8% reaching stage 8, about 2.8 late evaluations per window
   * - ``full``
     - 256
     - 5.0 evaluations per window. Target windows pass all 256 stages

Make targets
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Action
   * - ``model-test``
     - Builds and runs the unit tests (CI)
   * - ``model-cases-check``
     - Regenerates the small scenes and all cascades under
       ``build/model/cases/``, compares them byte for byte with
       ``tests/cases/``, and runs every committed cascade on the small
       scenes (CI)
   * - ``model-frames``
     - Generates the full-size scenes into ``build/model/frames/``
   * - ``model-scenes``
     - Runs every committed cascade on every scene and prints the table
       below with its checks
   * - ``model-regen``
     - Copies a fresh generation into ``tests/cases/``. You run it by hand
       after changing a generator, and commit the result with it

The cascades are tuned on the full-size scenes, so ``model-cases-check``
generates those too. From an empty build folder it took 30 s with
``make -j2 model-test model-cases-check`` (2026-12-21). Its scene check
fails a frame that is withheld or has fewer than 3 raw detections or 2
groups, and ``model-scenes`` also fails a cascade whose average on
``uniform_1280x720`` is more than 0.05 from its tuning (0.1 for ``late``,
whose late evaluations per window are checked too).

Tuning results
~~~~~~~~~~~~~~

The table was made by ``make model-scenes`` on 2026-12-21. The full-size
scenes are named without their size. *Early* and *Late* are evaluations per
window, *Reach stage 8* is the share of windows that evaluate stage 8, and
*Peak row late* is the largest number of late evaluations per window in any
window row of scale 0. A group count above the number of targets comes from
decoys. On the small scenes every cascade gives exactly one group per
target. Every one of the 12 targets of
``row12_1280x720`` is detected on 3 window rows with every cascade
(``kbmodel --raw``, 2026-12-21).

.. list-table::
   :header-rows: 1

   * - Cascade
     - Scene
     - Average
     - Early
     - Late
     - Reach stage 8
     - Peak row late
     - Raw
     - Groups
   * - avg3
     - uniform
     - 3.001
     - 2.920
     - 0.080
     - 2.98 %
     - 0.17
     - 84
     - 16
   * - avg3
     - lowthird
     - 1.617
     - 1.590
     - 0.027
     - 0.88 %
     - 0.17
     - 111
     - 22
   * - avg3
     - row12
     - 3.153
     - 3.062
     - 0.091
     - 3.36 %
     - 1.00
     - 73
     - 12
   * - avg3
     - uniform_192x108
     - 2.975
     - 2.840
     - 0.135
     - 3.21 %
     - 0.79
     - 25
     - 4
   * - avg3
     - lowthird_256x144
     - 1.495
     - 1.449
     - 0.046
     - 0.88 %
     - 0.88
     - 26
     - 4
   * - avg3
     - row_256x144
     - 3.163
     - 3.028
     - 0.135
     - 3.88 %
     - 2.51
     - 36
     - 6
   * - avg5
     - uniform
     - 5.001
     - 4.380
     - 0.622
     - 14.65 %
     - 1.03
     - 80
     - 16
   * - avg5
     - lowthird
     - 2.191
     - 2.018
     - 0.173
     - 3.95 %
     - 0.80
     - 102
     - 22
   * - avg5
     - row12
     - 5.254
     - 4.563
     - 0.691
     - 16.05 %
     - 2.58
     - 68
     - 12
   * - avg5
     - uniform_192x108
     - 5.045
     - 4.321
     - 0.725
     - 13.86 %
     - 1.98
     - 23
     - 4
   * - avg5
     - lowthird_256x144
     - 2.045
     - 1.839
     - 0.207
     - 3.72 %
     - 2.27
     - 25
     - 4
   * - avg5
     - row_256x144
     - 5.366
     - 4.575
     - 0.792
     - 16.42 %
     - 5.81
     - 36
     - 6
   * - avg8
     - uniform
     - 8.001
     - 5.447
     - 2.554
     - 34.48 %
     - 3.76
     - 80
     - 16
   * - avg8
     - lowthird
     - 3.311
     - 2.483
     - 0.829
     - 10.73 %
     - 9.35
     - 85
     - 18
   * - avg8
     - row12
     - 8.351
     - 5.666
     - 2.685
     - 36.67 %
     - 6.93
     - 64
     - 12
   * - avg8
     - uniform_192x108
     - 8.292
     - 5.326
     - 2.966
     - 33.90 %
     - 6.92
     - 23
     - 4
   * - avg8
     - lowthird_256x144
     - 4.217
     - 2.742
     - 1.475
     - 14.61 %
     - 6.39
     - 24
     - 4
   * - avg8
     - row_256x144
     - 8.727
     - 5.647
     - 3.081
     - 37.70 %
     - 13.52
     - 33
     - 6
   * - late
     - uniform
     - 4.977
     - 2.172
     - 2.805
     - 2.87 %
     - 4.93
     - 76
     - 16
   * - late
     - lowthird
     - 2.864
     - 2.052
     - 0.812
     - 0.87 %
     - 4.19
     - 84
     - 17
   * - late
     - row12
     - 5.408
     - 2.192
     - 3.216
     - 3.19 %
     - 12.08
     - 72
     - 12
   * - late
     - uniform_192x108
     - 5.692
     - 2.223
     - 3.470
     - 3.71 %
     - 8.63
     - 22
     - 4
   * - late
     - lowthird_256x144
     - 3.291
     - 2.066
     - 1.226
     - 1.09 %
     - 11.90
     - 24
     - 4
   * - late
     - row_256x144
     - 6.477
     - 2.236
     - 4.241
     - 3.93 %
     - 29.50
     - 36
     - 6
   * - full
     - uniform
     - 5.010
     - 4.186
     - 0.824
     - 16.70 %
     - 2.00
     - 80
     - 16
   * - full
     - lowthird
     - 2.451
     - 2.102
     - 0.349
     - 6.26 %
     - 5.49
     - 73
     - 15
   * - full
     - row12
     - 5.162
     - 4.315
     - 0.847
     - 17.31 %
     - 9.21
     - 61
     - 12
   * - full
     - uniform_192x108
     - 4.766
     - 3.835
     - 0.931
     - 13.38 %
     - 6.15
     - 20
     - 4
   * - full
     - lowthird_256x144
     - 3.544
     - 2.597
     - 0.946
     - 12.86 %
     - 10.27
     - 21
     - 4
   * - full
     - row_256x144
     - 5.311
     - 4.266
     - 1.046
     - 17.05 %
     - 22.97
     - 31
     - 6

No frame in the table is withheld by the model.
