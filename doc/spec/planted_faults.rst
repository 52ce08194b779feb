Planted faults
--------------

CI plants faults in copies of the design, its constraints and its flow
settings, and fails unless the check named for each fault fails. The faults
are listed in ``tests/cases/planted_faults.tsv``. Rows are added only by
``tools/plant_faults.py draw``, which picks the lines and the faults, and the
table is committed before any run. You edit a row by hand only to mark it
equivalent, to re-anchor it, or to point it at a stronger check.
``tools/plant_faults.py run`` plants each row in its own copy of the tree and
runs its check there. You run it with ``make faults``, and
``make faults-selftest`` exercises the anchor rule on every row. Both are in
the CI set.

Table
~~~~~

Each row holds one fault. The row keeps the text of its line as it was drawn,
so you can read the fault without the tool.

.. list-table::
   :header-rows: 1

   * - Column
     - Contents
   * - ``id``
     - ``F001`` upward, never reused
   * - ``group``
     - ``rtl`` for the design, ``flow`` for constraints and flow settings
   * - ``file``, ``module``, ``scope``
     - Where the line was drawn. ``scope`` is the header of the enclosing
       ``always`` block or function (``module`` outside them), the port name
       of a constraint, or the make target of a flow line
   * - ``anchor``
     - The line's tokens without comments, joined by single spaces
   * - ``names``
     - Each name on the line with its number of uses in the module (or file)
       when the row was drawn
   * - ``site``
     - Index of the faulted token in ``anchor``
   * - ``operator``, ``detail``
     - The fault, and the value chosen for it where the operator needs one
   * - ``original``, ``faulty``
     - The line before and after the fault, when drawn
   * - ``check``
     - The make target that must fail
   * - ``seed``
     - The seed of the draw that added the row
   * - ``status``, ``reason``
     - ``live``, or ``equivalent`` with the reason

Operators
~~~~~~~~~

The operators form a fixed list. A line is a candidate when at least one
operator applies to it.

.. list-table::
   :header-rows: 1

   * - Operator
     - Files
     - Fault
   * - ``invert-comparison``
     - RTL
     - ``==`` and ``!=`` swap, ``<`` becomes ``>=``, ``>`` becomes ``<=``
   * - ``bound-off-by-one``
     - RTL
     - ``<`` and ``<=`` swap, ``>`` and ``>=`` swap
   * - ``constant-off-by-one``
     - RTL
     - A literal gains one, or loses one at the top of its width.
       ``'0`` and ``'1`` swap
   * - ``swap-subtraction``
     - RTL
     - ``a - b`` becomes ``b - a`` (not inside a bit select)
   * - ``and-or``
     - RTL
     - ``&`` and ``|`` swap, ``&&`` and ``||`` swap
   * - ``drop-term``
     - RTL
     - One ``&&`` or ``||`` term of an ``if`` condition or of an assigned
       value is removed
   * - ``stick-at-zero``
     - RTL
     - An ``if`` condition becomes ``1'b0``, or an assigned value becomes
       ``'0``
   * - ``move-pin``
     - LPF
     - A ``LOCATE`` site moves to a free pin of the same bank
   * - ``change-io-type``
     - LPF
     - An ``IO_TYPE`` becomes another LVCMOS standard
   * - ``lower-frequency``
     - LPF
     - A ``FREQUENCY`` value drops by 10%
   * - ``drop-line``
     - LPF, flow
     - A constraint line, a Yosys command of a synthesis script in ``flow/``, or a
       single-line tool command of ``mk/flow.mk`` is removed
   * - ``change-option``
     - flow
     - ``--speed``, ``--package``, ``--85k``, ``--placer`` or ``-check``
       changes, or ``synth_ecp5`` gains an option such as ``-nobram``
   * - ``setting-off-by-one``
     - flow
     - A numeric make setting gains one

RTL lines come from every file under ``rtl/`` except the packages and
generated files. Declarations, port lists, module headers, assertions and
lines with system tasks are not drawn. Conditional compilation is followed as
synthesis of the image sees it (``SYNTHESIS`` defined, nothing else), so a
simulation-only branch is never drawn and a synthesis-only branch can be.
Only the value of a ``localparam`` or ``parameter`` line is drawn. The flow
group draws from ``constraints/kb_top.lpf``, ``mk/flow.mk`` and the Yosys
scripts of the synthesis (``flow/split.tcl``, ``flow/synth_unit.tcl``,
``flow/synth_top.tcl`` and ``flow/stitch.tcl``).

Drawing
~~~~~~~

You add rows with::

   make faults-draw FAULTS_SEED=1 FAULTS_RTL=4 FAULTS_FLOW=2

The draw adds rows until each group has the stated number of live rows, and
it never changes or removes a row. Each group has its own random sequence
from the seed. The sequence shuffles the candidate lines, skips lines already
in the table, and for each line picks an operator with equal chance, then one
of its sites, then a value where the operator needs one. The candidates come
from the current sources, so the same seed gives another draw once they
change. A line is passed over in three cases:

- its text repeats in the same scope, because no anchor can tell the copies
  apart,
- its anchor would land on another line once the line is deleted,
- the faulted RTL file does not elaborate (``read_slang`` and ``hierarchy
  -check`` with the modules it instantiates).

The check of a row is the quickest CI target that exercises its file. It is
a unit testbench for RTL (for example ``late-test`` for the late lanes and
the segment scheduler), ``tb-normal3`` for ``kb_top``, ``kb_engine`` and any
file without a unit testbench, ``control-manifest`` for the LPF, ``synth``
for the synthesis scripts, and for ``mk/flow.mk`` the CI target whose recipe
holds the line, or ``pack``. You can point a row at a stronger check by
editing ``check``. The fault itself stays as drawn.

Anchor rule
~~~~~~~~~~~

A row finds its line in this order.

1. An RTL row looks for its module by name under ``rtl/``, so the row
   follows a module into another file. If the module is gone, a line with
   exactly the anchor's tokens anywhere under ``rtl/`` is taken.
2. In that module (or in the whole LPF or flow file), a line whose tokens
   equal the anchor is taken. If several do, the one in the same scope is
   taken.
3. Otherwise the lines are scored by token alignment with the anchor
   (weight 0.8) and with the scope (weight 0.2). A name of the anchor that no
   longer occurs in the module may match a name that the anchor lacks and
   that is used as often as the lost name was, provided at most half of the
   anchor's names (or one) are gone. The best line is taken if it scores at
   least 0.75 and at least 0.04 above the next, and if the faulted token lies
   in an aligned, unchanged run of tokens where the operator still applies.
   The same operator is then applied there, so the fault follows a moved,
   re-indented, renamed or partly rewritten line.

When no line qualifies, the row is reported as not applied and the run
fails. If its logic was deleted, you remove the row. If the line was
rewritten beyond the rule, you update ``anchor``, ``names`` and ``site`` to
the new line and keep the operator. ``make faults-selftest`` checks, for
every row, that the fault lands on the same line after the line is moved and
re-indented and after its file is moved, and that it is not applied after the
line is deleted. It also renames one name of the line throughout the file
and reports whether the row follows. A rename that leaves two lines equally
good is reported and not followed, and landing on another line fails.

Running
~~~~~~~

``make faults`` copies the tree (without ``build/``, ``.git/`` and
``runs/``) into ``$(BUILD)/faults`` once per check and once per row, and runs
the check there with ``BUILD`` inside the copy. The unmodified copy must pass
every check that a row uses. A row's copy then starts from the build products
of that passing run, and the planted file is newer than all of them, so only
the stages that depend on it are redone (``--fresh`` builds every row from
scratch). The copies of caught rows and passing baselines are removed at the
end, and the others are kept for you to inspect (``--keep`` keeps all). Each
row gets one of these verdicts.

.. list-table::
   :header-rows: 1

   * - Verdict
     - Meaning
     - Counted as
   * - caught
     - The check failed with the fault planted
     - passed
   * - missed
     - The check passed with the fault planted
     - failed
   * - not applied
     - The anchor was not found, was ambiguous, or the fault left the line
       unchanged
     - failed
   * - does not build
     - The faulted RTL file does not elaborate
     - failed
   * - timed out
     - The check ran longer than ``FAULTS_TIMEOUT`` (300 s)
     - failed
   * - check broken
     - The check fails on the unmodified copy
     - failed

Equivalent rows are listed with their reason and not run. The run also notes
when the table differs from its committed version. The run ends with
``N passed, M failed`` and exits non-zero unless every live row is caught.
Two rows run at a time (``FAULTS_JOBS``), each with ``make -j2``. Note that
``caught`` only means that the check failed. The runner does not tell a
testbench failure from a testbench build failure, but the elaboration step
screens out faults that do not compile. A make fragment that misses a
dependency shows up as a missed row, because the stale product hides the
fault.

Equivalent faults
~~~~~~~~~~~~~~~~~

When you show a fault to be equivalent, you set its ``status`` to
``equivalent``, give the reason, and run ``make faults-draw`` with the same
settings. The row stays listed, and the draw adds a replacement because the
group is one live row short.

Result
~~~~~~

The table was drawn with ``make faults-draw FAULTS_SEED=1 FAULTS_RTL=4
FAULTS_FLOW=2``. F007 and F008 were added by the same command after F002 and
F007 were shown equivalent, by reading the code. F007 was removed later,
because a rewrite of ``kb_late_lane`` deleted its line. F002 is now also
proven equivalent by ``make faults-equivalence`` (outside CI, about 7
minutes). It plants the row into a copy of ``kb_scaler.sv`` with
``tools/plant_faults.py plant``, so the fault follows its line as in a run,
and proves the copy equal to the design with Yosys (``equiv_make``,
``equiv_simple``, ``equiv_struct`` and ``equiv_induct``, memories mapped to
flip-flops) for every ``SCALE`` from 1 to 8. The same proof of a copy whose
write takes ``stored[t]`` instead of ``stored[t+1]`` must fail, and does
(32 unproven cells at ``SCALE`` 8).

F001 and F004 left the table when the segment scheduler was rewritten for
the group sweep, because their logic (the rows-done count and the dispatch
start of the one-row scheduler) no longer exists. The same draw command then
added F009 and F010. F009 was shown equivalent by reading the code:
``next_has_fv`` is written on every clock after the output reset, and in the
first clock ``frame_active`` is still 0 from the same reset, so neither
output reads the reset value that the fault changes. ``front-unit`` passed
with it planted. The draw then added F011. The results below are from
``make faults-selftest faults`` on 2026-12-22, two rows at a time. The
self-test passed all eight rows.

.. list-table::
   :header-rows: 1

   * - Row
     - Operator
     - Line
     - Check
     - Result
   * - F002
     - ``constant-off-by-one``
     - ``kb_scaler``, line-buffer word
     - ``scaler-test``
     - equivalent
   * - F003
     - ``invert-comparison``
     - ``kb_registers``, clamp
     - ``control-unit``
     - caught
   * - F005
     - ``drop-line``
     - LPF, ``sensor_data[9]`` site
     - ``control-manifest``
     - caught
   * - F006
     - ``change-io-type``
     - LPF, ``sensor_pclk`` standard
     - ``control-manifest``
     - caught
   * - F008
     - ``stick-at-zero``
     - ``kb_luma_front``, square
     - ``front-unit``
     - caught
   * - F009
     - ``constant-off-by-one``
     - ``kb_video_out``, reset of ``next_has_fv``
     - ``front-unit``
     - equivalent
   * - F010
     - ``invert-comparison``
     - ``kb_video_out``, grid due
     - ``front-unit``
     - caught
   * - F011
     - ``drop-term``
     - ``kb_scaler``, first column and row
     - ``scaler-test``
     - caught

No row falls on ``mk/flow.mk`` or a synthesis script yet. Note that their
checks (``synth`` and ``pack``) need a full synthesis of ``kb_top``. A
``pack`` baseline run by ``tools/plant_faults.py run`` on a scratch table was
still synthesizing after 20 min 50 s on 2026-12-21, so such a row will not
finish within ``FAULTS_TIMEOUT`` until a quicker check of the flow settings
exists.
