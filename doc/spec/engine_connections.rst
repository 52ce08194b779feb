Engine connections
------------------

The engine units exchange the types of ``rtl/pkg/kb_pkg.sv``. Every stream
below is a valid and ready pair unless it says otherwise. A transfer takes
place in a cycle where both are high.

Frame control
~~~~~~~~~~~~~

The engine frame controller (``kb_engine_frame``) owns the frame. It reads
the luma stream's frame marks, captures the per-frame configuration
(``frame_config_t``) and gives every engine unit three signals:

.. list-table::
   :header-rows: 1

   * - Signal
     - Meaning
   * - ``frame_start``
     - One-cycle pulse before the first pixel of a frame. ``frame_config``
       is valid from this cycle until the next ``frame_start``
   * - ``frame_abort``
     - One-cycle pulse. Every unit drops the frame's work and is idle within
       64 cycles. ``frame_abort`` and ``frame_start`` never share a cycle
   * - ``frame_config``
     - ``frame_config_t``, the frame's scale sizes from the capture side,
       stage count and luma settings

Each unit answers with ``frame_done``, high while it holds no work of the
current frame and has seen the frame's last input. The controller hands the
frame off when the capture side has ended the frame and every unit's
``frame_done`` is high.

A frame with ``scan_enable`` low is passed through the scalers and strips,
which keep their timing, but the scanners and lanes ignore it, and its header
carries ``NO_MODEL``.

Scale streams
~~~~~~~~~~~~~

The luma front end and each scaler deliver their scale as a stream of
``pixel_t`` in raster order, with no ready (a producer never stalls). The
marks ``first_column``, ``last_column``, ``first_row`` and ``last_row`` give
the position. Scale *k* feeds scaler *k* + 1 and the strip buffer that holds
scale *k*.

Strip buffers and tiles
~~~~~~~~~~~~~~~~~~~~~~~

The strip buffers keep the last ``strip_rows(k)`` rows of every scale *k* and
report ``rows_written[k]``, the number of complete rows of the current frame.
Window row *y* is ready when ``rows_written[k]`` ≥ *y* + 24.

Readers fetch tiles of 4 rows by 8 columns, aligned to multiples of 4 rows
and 8 columns (``tile_request_t``). A reader port has ``request_valid``,
``request_ready`` and ``request`` and returns ``tile_data_t`` exactly
``TILE_LATENCY`` cycles after the accepted request, in order, with
``response_valid``. Byte 8 *r* + *c* of the tile is the pixel at row
4 ``tile_row`` + *r* and column 8 ``tile_column`` + *c*. Bytes outside the
scale are undefined.

Every reader states the lowest window row it still needs. The strip buffer
keeps rows from the minimum of those. Writing row *w* when *w* ≥ that
minimum + ``strip_rows(k)`` is an overrun. The strip buffer reports it, the
frame is withheld with ``OVERRUN`` and aborted, and the row is written anyway.

Survivors and detections
~~~~~~~~~~~~~~~~~~~~~~~~

A scanner emits ``survivor_t`` for every window that passes stage 7, in the
order it classifies them, followed by a ``row_end`` entry when a window row of
a scale is complete. When *T* ≤ 8 the scanner's accepted windows are raw
detections instead and go to grouping. Late lanes send their accepted windows
to grouping as ``window_t``. Grouping accepts raw detections from all of them
in any order. A producer must keep ``detection_valid`` high until grouping
takes the detection, and only reset, ``frame_start`` and ``frame_abort`` may
withdraw it, because grouping raises ready from the valids of the cycle
before (see Grouping in the metadata chapter).

Model writes
~~~~~~~~~~~~

The loader's engine side presents ``model_write_t`` with a valid and no ready.
It sends writes only while the engine is idle, and every unit that holds a
copy of the addressed stage takes the write in the same cycle.
