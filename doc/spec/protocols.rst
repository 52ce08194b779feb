Engine protocols
----------------

Two engine protocols decide correctness when requests meet: the ownership
of strip rows between the producer and the readers, and the arbitration of
the shared late tables between the late lanes. Each has a Murphi model in
``formal/``, checked by ``make model`` with the Debian package ``rumur``.
The models are small on purpose. They use the smallest sizes at which the
requests collide, and every rule below was found or confirmed at those
sizes. You can run them with ``make model``, which also runs every model
once with each of its planted bugs and fails unless each is caught.

Strip rows
~~~~~~~~~~

Every strip buffer is written by its producer, which never stalls. Its
readers are the scanner of its scale, which reads the rows of every window
row, and the late lanes, which load bands. Every reader states the lowest
row it still needs, and the strip keeps its rows from the minimum of those.
A producer write of row *w* with *w* at or above that minimum plus
``strip_rows(k)`` is an overrun, which withholds and aborts the frame.

The following rules are required. The model fails without each of the
first three (planted bugs 1 to 3).

.. list-table::
   :header-rows: 1

   * - Rule
     - Reason
   * - Row *y* stays held while a survivor or the row end of window row
       *y* is still in the scanner's stage pipeline
     - A survivor decided in the last columns of window row *y* reaches the
       survivor queue after the stream has moved to row *y* + 1. Until then
       neither the scanner's stream nor the survivor queue holds row *y*.
       In the RTL the scanner releases a row once its tiles have arrived
       (scanner chapter, "Keep rows"), and the scheduler holds it: its keep
       row never exceeds the number of row ends it has received, and a row's
       row end leaves the pipeline after its last survivor
   * - A lane holds the first row of its band until the data of its last
       tile read has arrived
     - A tile read is served ``TILE_LATENCY`` cycles after it is accepted.
       Releasing at acceptance lets the producer overwrite the row first
   * - After ``frame_abort`` a unit drops tile data until the next
       ``frame_start``
     - A read accepted before the abort still returns its data. A unit
       that has gone back to idle takes it as data it did not ask for
   * - No tile read is outstanding at a frame start
     - With this, a tile read needs no frame tag. Without it, a read
       accepted in frame *n* and served in frame *n* + 2 returns a row of
       the wrong frame (the first counterexample of the model)
   * - The scheduler may close a segment at any time
     - The scheduler's closing rules (complete rows, scanner past the band,
       full queue, strip within 3 rows of overrun) decide rates only. The
       model lets it close freely and ownership still holds
   * - Survivors and row ends of a scale enter the queue in window row order
     - The scheduler's hold is the head of its queue

The model checks that every row that a reader will still read, or that a
queued survivor will still load, is at or above the strip's minimum (no row
overwritten while held), that a read never names a row not yet written or
already released, that every reader gets the row of the current frame that
it asked for, that the minimum never moves back within a frame, that queue
entries and row ends arrive in order, and that a complete frame is always
reachable (no deadlock). A frame that overruns is withheld, so data read
after the overrun is not checked.

The model has a strip of 3 rows, windows 2 rows high and 1 column wide, 5
rows a frame, a band of 2 window rows, 2 lanes, a stage pipeline of 2
entries and a queue of 2. Units take steps in any order, without a clock.
It leaves out the tile columns, the scaler and more than one scale, because
scales do not share strips. Its run took 203,683 states and a few seconds.

A related deadlock was found in the cycle model, not in Murphi. When a
scanner stalls on a full survivor queue while the head segment waits for
the window rows that the stalled scanner has not finished, neither moves.
The scheduler therefore closes a segment when its queue is full.

Late tables
~~~~~~~~~~~

Stage *s* of a window reads table RAM (*s* - 8) mod 31. Port A of every
table RAM serves lanes 0 and 1 and port B lanes 2 and 3, one read a port a
cycle. A lane issues one stage a cycle. With fewer windows ready than the
loop latency, it may issue the next stage of a window before the previous
threshold is known. The following rules are required.

.. list-table::
   :header-rows: 1

   * - Rule
     - Reason
   * - A lane that loses a table read replays from that stage and drops
       the later stages of the same window already in its loop
     - Otherwise a later stage commits before the replayed one (planted
       bug 1)
   * - A rejection drops the later stages of its window already in the loop
     - Otherwise they commit into a finished window or into the next window
       in the same slot (planted bug 2)
   * - The lane on turn wins every contest on its port, and the turn moves
       to the next lane of the port every cycle. A lane issues a replay only
       in the cycle whose table read lands on its turn, and then before any
       other window
     - A replay then cannot lose again. A replay issued off its turn can
       lose to the same lane again (planted bug 3)
   * - A window waiting for its replay turn issues nothing else
     - Its later stages would commit before the replayed one

The model checks in every cycle that thresholds are decided in stage order
and each stage exactly once, that a finished window has decided exactly the
stages up to its rejection (or all of them), that no window loses two table
reads in a row, and that a window ready to issue is passed over at most once
in a row by its own lane. Together these bound the time from a loss to the
replayed read at one turn of the port (as many cycles as the port has
lanes, 2 with four lanes) plus the loop.

The model has 2 lanes on one port, 2 windows a lane, 3 late stages, 2 table
RAMs and a loop of 3 cycles with the table read 2 cycles after issue. At
most one new window arrives in a cycle, at any lane and with any rejection
stage. Its run took 1,446,048 states and about 135 s on two threads. The
following are left out:

* Port B and its lanes, which behave like port A.
* A lane with at least as many windows ready as the loop latency, where it
  never speculates. With 2 windows and a 3-cycle loop the model lane may
  always speculate, which covers every interleaving of speculative and
  ordinary issue but not the mode switch itself.
* Two arrivals in one cycle. A run with them took 587 s for 1,962,760
  states and found no error, but it is over the time limit and is not part
  of ``make model``.

The arbitration rule was changed once. The first version gave priority to
earlier losers through a list of lanes kept for every RAM port. That model
reported an error after 764 s, whose trace was not kept. In the cycle model
the same rule let another window of the loser's lane take its place, and a
window lost up to 10 reads in a row. The rotating turn above, which the lane
RTL also uses, replaced it, and with it no window lost twice in a row in
any cycle model scenario.

Directed tests
~~~~~~~~~~~~~~

Each counterexample becomes a directed test for the RTL testbenches. The
table below gives the set-ups as written for the one-row late side. With the
multi-row scheduler, ``band_release``, ``abort_in_flight`` and
``full_queue`` changed their set-ups and figures, as the run record
``runs/directed-tests.md`` gives in "Multi-row segments". The
late-table tests run in ``tb/unit/late/tb_late_directed.sv``, which holds
every lane with the real tables and a tile port for each lane that answers
every request after ``TILE_LATENCY`` cycles. The strip-row tests run in
``tb/unit/strip/tb_strip_rows.sv``, which holds strip 2 (32 rows) with the
crossbar, scanner B, the scheduler, the lanes and the tables. There
the producer writes a row only when no reader would lose a row it holds,
except the row a test starts on purpose. A gate between the scanner and the
scheduler can hold one chosen entry at the scanner's output, as a scheduler
that is not ready would. The frame control follows the frame controller, so
an overrun aborts the frame at once and the next ``frame_start`` comes 66
cycles after the abort.

Both testbenches compare every survivor, detection, band row and evaluation
count with their own reference of the cascade. A strip-row test also fails
whenever a lane raises ``band_loaded`` before the data of every tile that
its windows need has arrived. Every test checks that its set-up happened and
fails if it did not. You can run them with ``make late-directed`` and ``make
strip-directed``, which are CI checks. ``make late-directed-planted`` and
``make strip-directed-planted`` build each test against a copy of the RTL
with the fault that its counterexample needs and pass only when the test
fails. The results below are from seed 1 on 2026-12-21. The late-table
tests were run again with four lanes on 2026-12-23, which changed only the
figures of ``segment_starts``.

.. list-table::
   :header-rows: 1

   * - Test
     - Set-up
     - Pass condition
     - Target and result
   * - Survivor in the last column
     - A survivor in the last window column of row *y* of a 32-row scale,
       with the producer starting row *y* + 32 while that survivor is still
       in the scanner's stage pipeline
     - ``OVERRUN`` is set, or the lane that loads row *y* gets the rows of
       this frame. Never a band with a newer row
     - ``strip-directed``, ``last_column``: passed. The survivor at *x* = 24,
       *y* = 8 was held at the scanner's output from cycle 5,799. Row 40
       started at cycle 6,366 with the scanner's keep row at 16 and the late
       keep row at 8, and set ``OVERRUN``
   * - Band release on data
     - A lane's last band tile accepted in the cycle before the producer
       would overwrite the band's first row
     - The overwrite is flagged as an overrun, or comes after the tile has
       arrived
     - ``strip-directed``, ``band_release``: passed. Lane 1 loaded row 8 in
       36 tiles, the last accepted at cycle 6,520. Row 40 started at cycle
       6,521 with the scanner's keep row at 17 and the late keep row at 8,
       and set ``OVERRUN``
   * - Abort with reads in flight
     - ``frame_abort`` with a tile read in flight for a scanner and for two
       lanes
     - No unit takes the data. The next frame's first segment loads the
       rows of the next frame
     - ``strip-directed``, ``abort_in_flight``: passed. The abort came with
       one read in flight for scanner B and one each for lanes 0 and 1,
       whose tiles arrived after it. The scanner stayed done and the lanes
       idle. The next frame's first segment (row 0, lane 0) loaded 168 band
       rows of the next frame, and its 1,025 detections matched
   * - Frame start after an abort
     - An overrun in the last rows of a frame, followed at once by the next
       frame start
     - No tile read is outstanding at ``frame_start``. Detections of the
       next frame match the reference model
     - ``strip-directed``, ``abort_restart``: passed. Row 55, the last,
       overran at cycle 26,342 with all seven lanes busy and three scanner
       reads in flight. No read was outstanding at the ``frame_start`` 66
       cycles later, and the next frame's 1,353 detections and 75,768 late
       evaluations matched. The reference is the testbench's own, because
       the top-level testbench cannot place an overrun or see tile reads
   * - Full survivor queue
     - A queue filled while its head segment covers a window row that the
       scanner has not finished
     - The segment closes and the scanner resumes. The frame completes
     - ``strip-directed``, ``full_queue``: passed. With grouping not ready,
       the scale 2 queue held 64 windows of row 1 and the scheduler refused
       survivors for 200 cycles, with only the end of row 0 taken. After
       grouping was ready again the head segment of row 1 left and the
       frame completed with all 885 detections
   * - Lost read behind a speculative stage
     - Two lanes of port A issue the same stage in one cycle, each with its
       next stage already issued
     - The loser's next stage is dropped and reissued after the replay.
       Scores match the reference model
     - ``late-directed``, ``lost_read``: passed. Lanes 0 and 1 read stage 8
       at cycle 4,169 and stage 9 in the next cycle. Lane 0 lost, committed
       nothing until its replay at cycle 4,180 won, and read stage 9 again
       at cycle 4,182. Both scores and counts matched
   * - Rejection behind speculative stages
     - A window rejected at stage *s* with stages *s* + 1 and *s* + 2 in
       the loop
     - Neither later stage changes a score or counts in
       ``LATE_EVALUATIONS``
     - ``late-directed``, ``rejection``: passed. A window was rejected at
       stage 12 with stages 13 and 14 read before the outcome and 15 and 16
       still in the loop, and a second window entered the lane in the
       rejection cycle. The lane committed 21 evaluations (5 and 16), and
       the second window's score matched
   * - Segment starts on all lanes
     - Every lane starts a segment in the same cycle, so all read the
       stage 8 RAM on both ports
     - Every lost read wins with its replay, on its lane's next turn. The
       frame completes
     - ``late-directed``, ``segment_starts``: passed. In each of 4 rounds
       all four lanes read table RAM 0 in one cycle and one lane of each
       port lost. Each of the 256 lost reads was replayed on the first turn
       of its lane at least 7 cycles after the lost read's response (one
       cycle to choose the slot and six to the request), and won
