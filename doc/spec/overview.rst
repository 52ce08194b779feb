The coprocessor sits between a monochrome global-shutter sensor and the
application processor. It receives 1280 x 720 video at 60 frames per second
(74.25 MHz pixel clock, 1650 x 750 clocks a frame), forwards it unchanged on
a second parallel port, and classifies every 24 x 24 window of nine pyramid
scales with a boosted soft cascade of up to 256 local-binary-pattern weak
classifiers that you load over SPI. Each frame's grouped detections leave as
four embedded-data lines in that frame's vertical blanking, before the next
frame's first active line. The device is an LFE5U-85F, speed grade 7, in the
CABGA554 package, with no external memory. The ports, registers and output
formats are in the interface document.

Data path
---------

Pixels are registered in the I/O cells on the capture clock, filtered and
checked against ``WIDTH`` and ``HEIGHT``, and written to two asynchronous
FIFOs. One carries the raw video, sample by sample, to the output clock
domain. The other carries the active pixels to the engine clock domain, where
the luma front end makes 8-bit scale 0.

Eight scalers make scales 1 to 8, each from the one above, with a separable
Lanczos-3 filter. Every scale is written to a strip buffer, a circular
buffer of its most recent rows, which scales 1 and 2, 3 and 4, and 5 to 8
share. Two early-stage scanners stream every ready
window row out of the strips, one window per engine cycle, and evaluate
stages 0 to 7 of every window with eight stage evaluators each. Scanner A
takes scale 0 and scanner B scales 1 to 8. The windows that pass stage 7 are
grouped into segments by window row and handed to four late-stage lanes.
Each lane copies the segment's 24-row by 96-column band into a local cache
and evaluates stages 8 and later, reading their responses from 31 shared
table RAMs. Raw detections from the scanners (when the cascade has 8 stages
or fewer) and from the lanes are grouped, and the frame's records are handed
to the output domain, which inserts them after the gap lines.

Evaluation is split by stage because early stages see nearly every window
and late stages few. A streaming stage evaluator needs no random access to
the strips and finishes one window per cycle whatever the windows' lifetimes,
while the few late survivors carry enough windows to keep a random-access
lane busy. The late side is sized for the worst stage split that still
averages five evaluations per window (see the rates section).

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Count
     - Clock
   * - Sensor receiver, capture FIFOs
     - 1
     - capture
   * - Luma front end and frame statistics
     - 1
     - engine
   * - Pyramid scaler
     - 8
     - engine
   * - Strip buffer
     - 9 scales, 7 tile ports
     - engine
   * - Strip read crossbar
     - 1
     - engine
   * - Early-stage scanner (8 stage evaluators each)
     - 2
     - engine
   * - Segment scheduler
     - 1
     - engine
   * - Late-stage lane
     - 7
     - engine
   * - Shared late-stage tables and arbiter
     - 1
     - engine
   * - Engine frame controller, grouping, metadata
     - 1
     - engine
   * - Record handoff
     - 1
     - engine, output
   * - Video output
     - 1
     - output
   * - Register file, model loader, clock monitor, resets
     - 1
     - control
   * - SPI slave
     - 1
     - SPI

The measured resources of each unit are in the README with the run that made
them.
