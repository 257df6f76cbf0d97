Runs
====

The RTL was frozen at commit ``4dadaf6``, the RTL of the release run.  Its
last two changes before the freeze came from a failing test (``rrow_last``
and ``rot_last`` unknown after reset) and a report (a -86.6 ps path in the
parameter unit).  One change followed the freeze, at commit ``8dee439``,
with the release run's rtl check as its reason: 64 constant and 11 unread
registers left the RTL, and synthesis keeps the RTL's register names
(``doc/design_review.rst``, C7).

Each row is one run of the flow that decided something.  Timing is at SS
for setup and at SS and FF for hold, with 5% derates and 28 ps and 8 ps
of uncertainty, from placement parasitics with ideal clocks until the
clock tree is built.  Area is the standard-cell area without taps.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - ``synth-trial`` (speed script)
     - ``9c5aee0``
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 87,376
     - 13,048
   * - ``synth-trial`` (area script)
     - ``9c5aee0``
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 120,714
     - 16,263
   * - ``synth-trial`` (restructured multipliers)
     - ``49d2fc0``
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 72,913
     - 11,823
   * - ``place-trial``
     - ``a0d924e``
     - detailed placement
     - 0 (func, bist, tap, shift, capture)
     - 0
     - -16.3
     - not routed
     - not routed
     - 74,306
     - 9,358

   * - ``scan-trial`` (stripes alone)
     - flow before ``67e9f7d``
     - global placement, stitched
     - 
     - 
     - 
     - 
     - 
     - 332 lockups
     - 
   * - ``scan-trial`` (scan_en timed at 941 ps)
     - flow before ``67e9f7d``
     - detailed placement, stopped
     - -1,288.8 (SE pins)
     - -3,357,858
     - 
     - 
     - 
     - 
     - 
   * - ``cts-trial`` (builder alone)
     - flow before ``67e9f7d``
     - clock tree
     - 0
     - 0
     - 0 (1,748 hold buffers)
     - 
     - 
     - 
     - 
   * - ``cts-trial`` (own taps)
     - ``67e9f7d``
     - clock tree
     - 0
     - 0
     - 0 (75 hold buffers)
     - 
     - 
     - 
     - 
   * - ``route-trial``
     - ``67e9f7d``
     - detailed route, stopped in the second iteration
     - 0 (global route)
     - 0
     - 0
     - 0
     - 19,612 after the first iteration
     - 
     - 13,030

   * - ``release`` (make signoff, clean checkout)
     - ``557bd67`` (flow), ``4dadaf6`` (RTL)
     - GDS and signoff: FAIL
     - +12.2 (func, SS)
     - 0
     - -11.5 (shift, capture at FF); +3.5 (func, FF)
     - 0
     - 0 routed, 0 judged by the deck
     - 76,074
     - 10,236

   * - ``hold-trial``
     - ``c4f60e0`` (flow), ``3fe5ec4`` (RTL)
     - global route
     - +10.3 (func, SS)
     - 0
     - +10.0 (capture); -104.8 before capture repair
     - 0
     - not routed
     - 76,147
     - 
   * - ``eco-trial`` (release database)
     - ``c4f60e0``
     - ECO detailed route, stopped by DRT-1231
     - 
     - 
     - -42.0 (capture) listed, 29 delay cells
     - 
     - 61 at half of the third iteration
     - +37 added or resized
     - 
   * - ``closing`` (make signoff, clean checkout)
     - ``c536b8c`` (flow), ``8dee439`` (RTL)
     - GDS and signoff (verdict in ``closing.rst``)
     - +16.6 (func, SS)
     - 0
     - +6.2 (every mode, FF)
     - 0
     - 0 routed, 0 judged by the deck
     - 76,222
     - 10,254
   * - ``eco-trial`` (release 1.0 database, 8 ps hold margin)
     - ``bb98fc9`` with the ECO scan of ``c9ca1c8``
     - ECO detailed route to the end; six sign-off checks
     - +16.6 (func, SS)
     - 0
     - +7.6 (every mode, FF)
     - 0
     - 0 routed
     - +10 delay cells, 4 drivers to SLVT
     - 
   * - ``release-1.0`` (make signoff, clean checkout, empty build)
     - ``bb98fc9``
     - GDS and signoff: PASS
     - +16.6 (func, SS)
     - 0
     - +6.2 (every mode, FF)
     - 0
     - 0 routed, 0 judged by the deck
     - 76,222
     - 10,254
   * - ``ir-activity`` (release 1.0 databases, simulated activity)
     - ``bb98fc9`` (databases), the commit of ``ir-activity.rst`` (scripts)
     - IR stage at placement and scan-shift power check: 1.40% / 1.18%,
       7 of 7
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``ir-split`` (release 1.0 databases, drop split by layer group)
     - ``bb98fc9`` (databases), the commit of ``ir-split.rst`` (scripts)
     - drop split on the final database: VDD 9.91 mV, parts 9.70 mV;
       VSS 8.55 mV, parts 8.32 mV
     - 
     - 
     - 
     - 
     - 
     - 
     - 

   * - ``grt-repair`` (``5_0_grt`` and ``5_1_grt`` from release 1.0's
       databases)
     - ``c97381e``
     - global route
     - 0 (flow mode)
     - 0
     - 0
     - 0
     - not routed
     - 76,222, byte-equal to release 1.0
     - 
   * - spare trial (scratch build, recorded in ``release-1.1.rst``)
     - ``747a436``
     - routed, no ECO; 16 sign-off checks pass
     - +10.4 (func, global route)
     - 0
     - -0.3 (scan hop, FF, routed)
     - 0
     - 0 routed, 0 judged by the deck
     - 
     - 
   * - ``release-1.1`` (make signoff, clean checkout, empty build)
     - ``cb1d657``
     - GDS and signoff: PASS
     - +14.9 (func, SS)
     - 0
     - +4.8 (every mode, SS); +5.8 (FF)
     - 0
     - 0 routed, 0 judged by the deck
     - 77,288
     - 10,367
   * - release 1.2 rehearsal (patch on release 1.1's own database)
     - ``de96d58``
     - patched GDS and signoff: FAIL on routing and DRC (10 corner spacings at patched nets)
     - +14.9 (func, SS); +48.5 through the patch
     - 0
     - +4.8 (every mode, SS); +5.8 (FF); +50.9 through the patch (FF)
     - 0
     - 10 corner spacings (routing check), 2 judged by the deck
     - 77,288, none added or moved
     - 10,367
   * - corner spacing fix trial (fixed-wiring route of the rehearsal's patch, in ``patch-trial.rst``)
     - ``60705ea`` (scripts by hand, 7 threads)
     - signoff --only routing, drc, frozen: PASS
     - 
     - 
     - 
     - 
     - 0 routed, 0 at patched nets (own window check), 0 judged by the deck
     - 77,288, none added or moved
     - 
   * - ``release-1.2`` (make signoff, clean checkout, empty build, base rebuilt)
     - ``60705ea``
     - GDS and signoff: PASS
     - +14.9 (func, SS); +54.6 through the patch
     - 0
     - +4.8 (every mode, SS); +5.8 (FF); +47.7 through the patch (FF)
     - 0
     - 0 routed, 0 judged by the deck
     - 77,288, none added or moved
     - 10,367
   * - ``release-1.3`` (make final of ``976e62c``, then make signoff, clean clone, empty build)
     - ``673d14c``
     - GDS and signoff: PASS
     - +16.4 (func, SS)
     - 0
     - +15.6 (every mode, SS); +6.2 (FF); from ``rst_n`` in shift and capture +76.2 (SS), +39.3 (FF)
     - 0
     - 0 routed, 0 judged by the deck
     - 77,150
     - 10,352

The records are ``synth-trial.rst``, ``place-trial.rst``,
``scan-trial.rst``, ``cts-trial.rst``, ``route-trial.rst``,
``release.rst``, ``hold-trial.rst``, ``eco-trial.rst``, ``closing.rst``,
``release-1.0.rst``, ``grt-repair.rst``, ``shift-timing.rst``,
``ir-activity.rst``, ``ir-split.rst``, ``release-1.1.rst``,
``patch-trial.rst``, ``release-1.2.rst`` and ``release-1.3.rst``;
``release.png``, ``release-1.0.png``, ``release-1.1.png`` and
``release-1.3.png`` are the final layouts (the closing run's layout is the
same as release 1.0's), and
``eco-trial-routed.png`` is the layout of the routed ECO trial and
``patch-trial.png`` and ``release-1.2.png`` those of the release 1.2
rehearsal and release run with their patched nets.  ``signoff.csv``
holds the main figures of release 1.3's ``make signoff`` as ``signoff run
--record`` wrote them, and sign-off's record check compares later runs
with it.
