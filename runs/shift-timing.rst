Shift timing through open clock gates
=====================================

In release 1.0 the flow's shift reports could not time the registers behind
the four clock gates, and the shift timing model had no arcs on the ports
that reach them.  The global-route report of shift counted them apart:

::

   mode shift: 1375 endpoints behind a clock gate held open are not timed by OpenSTA

The shift Liberty (``qrd_shift_ss.lib``, ``qrd_shift_ff.lib``) had arcs on
169 of its 249 pins, against 236 in the capture model.  ``scan_in[3]``,
``[6]`` and ``[11]``, ``scan_out[2]``, ``[5]`` and ``[10]`` and 61 of the 64
``opnd_data`` inputs had none.  Sign-off timed these registers, so its
shift figures were complete.

Cause
-----

The kit's ``ICGx*`` cells describe ``CLK`` to ``GCLK`` with three arcs: an
unconditional one with a rising and a falling edge, and two falling-only
ones, under ``(ENA) + (!ENA * SE)`` and ``(!ENA * !SE)``.  OpenSTA disables
an unconditional arc whenever a conditional arc between the same pins
evaluates to 1 under the constants.  In shift ``scan_en`` holds ``SE`` at
1, the first condition is true, and the rising edge is left with no arc, so
no clock reaches the registers behind the gate.  ``ENA`` held at 1 does the
same.  Later OpenSTA sources keep the unconditional arc when the
conditional one lacks one of its edges, and sign-off's timing reads the
kit's Liberty with that condition removed.  In a shift session on
``3_2_place`` the gate's arcs read:

::

   kit Liberty                           flow copy
   CLK -> GCLK combinational             CLK -> GCLK combinational
     Disabled by constant                  ^ -> ^ 520.47:701.57:180.46:220.03
     ^ -> ^ 520.47:701.57:180.46:220.03    v -> v 765.10:1023.89:459.99:562.67
     v -> v 765.10:1023.89:459.99:562.67

Fix
---

The Makefile writes its run-time copies of the kit's Liberty without the
``(ENA) + (!ENA * SE)`` condition on the falling-only arc, as sign-off
does.  The constraints stay as they were, so sign-off reads the same SDC.
The flow's report no longer counts endpoints behind a gate apart, and an
endpoint that it cannot time fails the report in every mode.

Two fixes in the constraints were set aside, since either changes the
SDC that sign-off reads, where clocks and case analysis on inner pins count
as exceptions, to make up for one Liberty attribute.  A
``-combinational`` generated clock on each ``GCLK`` pin was tried on
``5_1_grt`` with the kit's Liberty: that shift session had not finished
after 15 minutes on one thread, where the report without the clocks takes
3, and was stopped.  Case analysis on the scan flops' ``SE`` pins in place
of the ``scan_en`` port was not tried.

Runs
----

Every run was made on release 1.0's databases with the change in place.
The mended copies were newer than the stage databases, so ``make`` also
rebuilt synthesis to ``3_2_place`` with them (8 threads), and each of those
files came out equal to release 1.0's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - With the mended copy
   * - shift report on ``5_1_grt``, endpoints counted apart
     - 1,375
     - 0, every endpoint timed
   * - shift worst setup and hold on ``5_1_grt``
     - +342.1 ps (``tap_tdo``), +10.03 ps
     - +342.1 ps (``tap_tdo``), +10.03 ps
   * - worst hold at a register behind a gate, shift, ``5_1_grt``
     - not timed
     - +10.55 ps (``u_pass_queue.entry[437]``)
   * - shift Liberty, pins with arcs at SS and at FF
     - 169 of 249
     - 236 of 249, the capture model's set
   * - synthesis to ``3_2_place``
     - release 1.0
     - equal byte for byte
   * - ``signoff run --only lock,design,sdc,slack,crossings``
     - pass
     - pass, every item and figure equal (sdc 48 of 48, slack 90 of 90,
       crossings 14 of 14)

The pins without arcs are the supplies, ``tap_tck`` (no clock in test
mode), ``test_mode`` and ``scan_en`` (case analysis) and ``op_code[11:4]``
(read by nothing).  ``scan_out[11]`` moved from +683.1 to +688.0 ps in the
shift report, and no other listed path changed.  The port budgets count
from the mean clock arrival at the registers, which now takes in the 1,379
registers behind the gates as sign-off's does, and that is the likely
cause (the mean itself was not printed).  The same report with the kit's own Liberty fails, as
it should:

::

   Error: report.tcl, 68 mode shift: 1375 problems in check_setup

From the tree on, the shift hold sessions (``4_2_cts_shift``,
``5_0_grt_shift``) see the registers behind the gates as well.  Timed with
the mended copy on release 1.0's ``4_2_cts_capture``, the first of them
finds no endpoint under its 10 ps hold margin, where release 1.0's session
found one (``u_lane_math.product_3[7][27]/SI`` at +9.94 ps) and inserted a
buffer, so a rebuild will differ from release 1.0 from ``4_2_cts_shift``
on.  Why that endpoint moved was not traced.  The mended copy was not taken
through a full build, and release 1.0's views keep the shift model without
those arcs.

Clock-gate trace
----------------

With the report's own trace gone, the clock balancing and the chain check
take every register's clock branch from one procedure,
``flow/clock_branch.tcl``.  On release 1.0's ``3_2_place`` the clock tree
stage up to the end of its balancing (2 threads) printed the same 67 lines
(moved pins, taps, delays and arrivals) with the old and the new balancing,
and both equal the release run's ``4_1_cts`` log.  On the final database the
chain check passes 26 of 26 with the same output and chain tables as
before, and on a copy with ``u_r_output.entry[300]`` moved from its gate's
branch to the ``clk`` net both the old and the new check fail with two
missing lockup latches.

Liberty check
-------------

``make check-liberty`` (``scripts/check_liberty.py``) now fails a timing
model with a signal port that has no arc and no written reason.  It was run
on copies of release 1.0's six models and of the six written with the
mended copy, each beside its own ``qrd.lef``:

::

   FAIL  qrd_shift_ss.lib: 169 of 249 pins with arcs, 80 without, 67 of them with no reason: opnd_data[63:5,3:2] scan_in[11,6,3] scan_out[10,5,2]
   FAIL  qrd_shift_ff.lib: 169 of 249 pins with arcs, 80 without, 67 of them with no reason: opnd_data[63:5,3:2] scan_in[11,6,3] scan_out[10,5,2]
   29 passed, 2 failed

.. list-table::
   :header-rows: 1

   * - Models
     - ``func``
     - ``shift``
     - ``capture``
     - Result
   * - release 1.0
     - 237 of 249
     - 169 of 249
     - 236 of 249
     - 29 passed, 2 failed
   * - with the mended copy
     - 237 of 249
     - 236 of 249
     - 236 of 249
     - 31 passed, 0 failed

The figures are equal at SS and FF.  The 12 pins without arcs in ``func``
are the supplies, ``test_mode``, ``scan_en`` and ``op_code[11:4]``, and
``tap_tck`` joins them in ``shift`` and ``capture``.  The check was not run
on views written by a full build with the mended copy, since none has been
made.
