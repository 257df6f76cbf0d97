Release 1.3
===========

Release 1.3 is commit ``673d14c``.  It is release 1.2's RTL laid out
anew by the full flow, because the constraints of scan shift and capture
now time ``rst_n`` as a scan input: 40% of the 10 ns period as its input
budget and 0 as its minimum, from the scan inputs' reference, with setup
and hold.  Before this change the shared port constraints cut the hold
from ``rst_n`` in every mode, so no run had repaired or reported a hold
race from ``rst_n`` in test mode.  In func, bist and tap ``rst_n`` stays
asynchronous, bounded to one period with its hold cut.  Function, IDCODE
(``0x2000_D001``), ports, outline, bump position and pin places are
release 1.2's.

Run
---

The layout was built by ``make -j4 final reports THREADS=8 CPUS=3-14`` of
commit ``976e62c`` (the constraint change) in a clean clone at
``/var/cache/qrd-r13/src`` with ``build`` linked to an empty folder, from
00:15 to 01:49.  Beside its detailed route, the clone at ``6b5a03b`` ran
the hand mutants of release 1.2's logic (``make mutants-new-logic
CPUS=0-2``, 01:05 to 01:19), whose inputs are the RTL and the bench
alone.  The clone then moved to ``03ac8cc`` and ran ``make -j4 signoff
THREADS=8 CPUS=0-14`` into the same build folder from 01:49 to 02:45, and
after one fix to the Makefile, at ``673d14c``, from 02:45 to 03:14
("Sign-off" below).  No input of a flow stage changed between these
commits: the RTL's two comment changes gave the same synthesized netlist
byte for byte, so synthesis ran again and every later stage stood.  The
folder ``shared`` beside the clone was a link to the project's lock
folder, so that sign-off's lock check ran.

=============================  ===========  ====================================
Stage                          Ended        Note
=============================  ===========  ====================================
synthesis                      00:18        73,528 cells in the flow's count
placement                      00:22
clock tree, test-mode hold     00:27        capture 27 hold buffers, shift 0
global route, repairs          00:35        capture 23 and shift 6 hold buffers
detailed route                 01:20        40 min, 19,937 violations after the
                                            first pass, 0 after the last; 25.6
                                            GB at its peak
ECO on the routed database     01:49        3 delay cells (HB1) on hold
                                            endpoints under the 5 ps margin;
                                            the 137 nets of these cells and of
                                            their 76 neighbours routed again,
                                            0 violations, 28.0 GB
final database, GDS            01:49
views, activity, IR            02:12        synthesis again first (the RTL's
                                            comments), same netlist
own checks                     02:24        13, all passing
``signoff run --record``       02:45        FAIL on ``frozen`` alone (below)
second ``make signoff``        03:14        own checks and ``signoff`` again:
                                            PASS
=============================  ===========  ====================================

Hold from ``rst_n`` in shift and capture
----------------------------------------

``make check-reset-hold`` times shift and capture at SS and FF, one
OpenROAD session each.  ``rst_n`` reaches 577 endpoints (the registers
with a reset, the core reset synchronizer's first stage, and the ready and
valid outputs); each has a hold check in both modes at both corners.  The
worst is the synchronizer's first stage, whose D is ``rst_n`` through its
port buffer alone:

=====================================================  ==========  ==========
Database and parasitics                                SS          FF
=====================================================  ==========  ==========
placed, placement estimates, ideal clocks              +49.0 ps    +33.2 ps
clock tree built, before the test-mode hold repair,    +25.3 ps    +23.3 ps
placement estimates, propagated clocks
final, SPEF, propagated clocks (judged, own check)     +76.2 ps    +39.3 ps
=====================================================  ==========  ==========

The first two rows were timed by hand with ``make check-reset-hold`` on
the run's databases (with ``CHECK_PROPAGATED=1`` for the second); the last
is the own check of ``make signoff``.  Shift and capture give the same
worst figures, because the worst
endpoint, the synchronizer's first stage, is on no chain and has no scan
mux.  The hold from ``rst_n`` was met before any test-mode hold
repair.  The figures before the change do not exist:
with the hold cut, the same check on the placed database finds 0 of the
577 endpoints with a hold check and fails, as it does with
``tests/reset/hold_cut.sdc`` added in every run of ``make
check-reset-hold-cut``.

The timing models of shift and capture have setup and hold arcs on
``rst_n`` against ``clk``; the func models have its setup arc alone, for
the written reason that ``scripts/check_liberty.py`` names.  The written
SDC of shift and capture carry ``set_input_delay -min 0`` on ``rst_n``.

Sign-off
--------

The first ``make signoff``, of commit ``03ac8cc``, ended **SIGNOFF FAIL**
on one check: ``frozen`` found no ``build/release-1.0-pins.def``, because
the Makefile set the file's name after the ``signoff`` rule, whose
prerequisites make reads as it meets them, so nothing built it.  Every
other check passed (28) and every own check passed.  Commit ``673d14c``
sets the name first; its ``make signoff`` in the same folder took the file from release 1.1's commit, found everything else up
to date, ran the own checks and ``signoff`` again, and ended **SIGNOFF
PASS**:

::

   PASS  routing      6 of 6 items passed, 766 s
   PASS  rtl          7 of 7 items passed, 813 s
   PASS  constrained  40 of 40 items passed, 830 s
   PASS  exceptions   3 of 3 items passed, 830 s
   PASS  clocks       34 of 34 items passed, 830 s
   PASS  power        4 of 4 items passed, 832 s
   PASS  sdc          48 of 48 items passed, 832 s
   PASS  ir           2 of 2 items passed, 1002 s
   PASS  drc          3 of 3 items passed, 1080 s
   PASS  gatesim      24 of 24 items passed, 1096 s
   PASS  mutants      2 of 2 items passed, 1150 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS qrd: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Figures
-------

=====================================  ================  ================
Figure                                 Release 1.2       Release 1.3
=====================================  ================  ================
setup, func/bist/tap, SS               +14.9 ps          +16.4 ps
setup, func/bist/tap, TT / FF          +121.4 / +175.4   +156.5 / +196.9
setup, shift/capture, SS               +355.3 ps         +336.0 ps
hold, every mode, SS                   +4.8 ps           +15.6 ps
hold, every mode, TT                   +6.9 ps           +10.5 ps
hold, every mode, FF                   +5.8 ps           +6.2 ps
hold from ``rst_n``, shift/capture     not timed         +76.2 / +39.3 ps
(SS / FF)
worst slew, SS                         299.8 ps (1.1)    307.9 ps
clock-pin slew, TT                     31.7 ps           31.0 ps
port registers from the mean, SS       42.7 ps           45.8 ps
static drop VDD                        1.41%             1.41%
power, workload at TT                  70.3 mW           70.3 mW
placed cells (sign-off's count)        77,288            77,150
cells at synthesis                     73,542            73,542
cell area                              10,367.4 um2      10,352.3 um2
wire length                            474,474 um        475,128 um
DRC judged / stock markers             0 / 60,721        0 / 60,965
=====================================  ================  ================

Every cell is placed anew, so the paths that bind moved: the worst setup
path at SS is now in the rotation lane's multiplier
(``u_lane_math.c_1[14]`` into ``g_product[1].u_mult.sum_high[28]``, 13
stages), and the worst hold at FF inside the parameter unit's pipeline
(``norm_s_pipe[2][27]`` into ``[49]``).  The setup slack at TT and FF and
the hold slack at SS grew by more than 2% of their figure; each is within
2% of the period.  The port registers' spread from the mean grew by
3.1 ps and is 1.2 ps inside its 47 ps limit (``u_pass_queue.entry[417]``,
46 ps early at SS).  The placed cells are 138 fewer (0.18%); the cells
at synthesis are the same netlist's, so the difference is in what the
repairs of a new placement added.  Worst slew
is 307.9 ps at SS at ``output574/A`` (limit 320), and the worst load
17.0 fF at FF (limit 23.0).

Own checks
----------

Every own check passed in both runs (``build/checks/summary.txt``, 13
lines): floorplan (54.5% at the start, 57.1% placed), chains (12 chains
of 676 to 677 stages, 9 lockup latches, longest hop 53.9 um), cells (247
SLVT of 77,150, 0.32%), spares (67 islands, 804 cells, every kind within
22.9 um of every functional cell) and the spare check failing without an
island, the reset-hold check (17) and its failure with the hold cut (4
failures, as it must), the scan shift, four-state reset and BIST netlist
simulations (6 BIST runs, 2,565 cycles), the views (SDC read back 11,
models' arcs 43, the hold-cut model failing on ``rst_n``), the scan-shift
power (7.18 mW against 67.88 mW at full load) and the 15 hand mutants of
release 1.2's logic, all caught.

Layout
------

.. image:: release-1.3.png

``runs/release-1.3.png`` is ``build/flow/reports/6_final.png`` of the run:
cells coloured by unit, macros grey, spare islands framed in black.

What stays open
---------------

- Release 1.3 reads the same IDCODE as release 1.2, so the chip cannot
  tell the two layouts apart over the TAP (``signoff/pending``,
  ``idcode_release``).
- Release 1.2's layout was never timed with the new constraint
  (``release_1_2_hold``); its rebuild takes about 6 hours.
- The other rows of ``signoff/pending`` stand as before, with the figures
  of this run.
