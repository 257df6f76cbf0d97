Release 1.2
===========

Release 1.2 is commit ``60705ea``.  It is release 1.1 with one functional
change, made in metal alone: ops with any of the reserved bits 11:4 set are
dropped with the op error flag, and IDCODE reads version 2
(``0x2000_D001``).  Release 1.1's base layers, placed cells, fill, taps,
outline, pins and bump position are kept; 19 of its spare cells and new
wiring on M1 to M7 carry the change.  One ``make -j4 signoff THREADS=8
CPUS=7-14`` ran from a clean checkout of that commit into an empty build
folder: release 1.1's base rebuilt from ``cb1d657`` and checked against its
checksums, release 1.2's RTL synthesized, the changed points, the patch,
its routing and GDS, the views, the project's own checks and ``signoff run
signoff/qrd.toml --record``.

Run
---

The run started at 11:39 and ended at 17:47, 6 h 8 min on this machine:
the base from 11:40 to 15:06 (its detailed route 25 to 28 GB), the
changed points and the patch to 15:08, the patch's route to 16:04 (28 GB
at its peak), the final database, GDS, views and patched paths' timing to
about 16:20, the activity replay and IR stage to 16:50, the own checks to
17:10 and ``signoff`` to 17:47.  Beside it, a ``signoff run`` by hand on
its files (cores 0 to 6, from 16:34) passed every check that it reached,
routing included, and was stopped once the run's own sign-off had passed
them too; it takes no part in this record's verdict.

Sign-off
--------

``signoff run signoff/qrd.toml --record`` in the run ended **SIGNOFF
PASS**: 28 checks pass in all five modes at SS, TT and FF.  lock was not
applicable there because the clean checkout had no lock folder beside it;
``signoff run --only lock`` on ``main`` passes (2 of 2).  ``runs/signoff.csv``
is the run's record.

::

   PASS  frozen       4 of 4 items passed, 526 s
   PASS  equiv        6 of 6 items passed, 650 s
   PASS  bench        16 of 16 items passed, 661 s
   PASS  electrical   31 of 31 items passed, 686 s
   PASS  slack        90 of 90 items passed, 701 s
   PASS  lvs          7 of 7 items passed, 754 s
   PASS  rtl          7 of 7 items passed, 1407 s
   PASS  ir           2 of 2 items passed, 1742 s
   PASS  routing      6 of 6 items passed, 1974 s
   PASS  gatesim      24 of 24 items passed, 1984 s
   PASS  drc          3 of 3 items passed, 2108 s
   PASS  mutants      2 of 2 items passed, 2196 s
   SIGNOFF PASS qrd: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

``[frozen]`` with keep = base_layers, pins, pin_order and outline against
the rebuilt base: 0 cells added, removed, resized or moved, 38 nets
rerouted.  equiv passes against release 1.2's synthesized netlist, rtl and
gatesim against release 1.2's RTL, and the router's count on the final
database is 0.

Figures
-------

=====================================  ================  ================
Figure                                 Release 1.1       Release 1.2
=====================================  ================  ================
setup, func/bist/tap, SS               +14.9 ps          +14.9 ps
setup, func/bist/tap, TT / FF          +121.4 / +175.4   +121.4 / +175.4
setup, shift/capture, SS               +355.3 ps         +355.3 ps
hold, every mode, SS                   +4.8 ps           +4.8 ps
hold, every mode, TT                   +7.0 ps           +6.9 ps
hold, every mode, FF                   +5.8 ps           +5.8 ps
worst slew, SS                         299.8 ps          see below
clock-pin slew, TT                     31.7 ps           31.7 ps
port registers from the mean, SS       42.7 ps           42.7 ps
static drop VDD                        1.41%             1.41%
power, workload at TT                  70.3 mW           70.3 mW
placed cells (sign-off's count)        77,288            77,288
cells at synthesis                     73,559            73,542
cell area                              10,367.4 um2      10,367.4 um2
wire length                            474,120 um        474,474 um
DRC judged / stock markers             0 / 60,712        0 / 60,721
=====================================  ================  ================

No figure moved by more than 2%.  Hold at TT reads +6.9 ps, as in the
rehearsal; release 1.1's record gives +7.0 ps.  The wire length grew by
354 um (0.07%), the patch's wires.  Cells at synthesis are release 1.2's
netlist (17 fewer cells than release 1.1's).  electrical passes with no
pin over its slew or capacitance limit; this run wrote no list of the
worst slew outside the patched nets, whose worst is 83.0 ps.  Every other
net, cell and wire is release 1.1's, whose worst slew was 299.8 ps at SS.

The change
----------

The specification's "Changes in release 1.2" gives the reason, a
functional change request: the issue stage's next revision carries op
variants in bits 11:4, which this slot must not run as a plain START.
``doc/interface.rst`` ("Decoded ops", "Ordering where requests meet")
states that a dropped op has no beats in this slot, what becomes of beats
sent for it, that the chip must not send variants to a slot of IDCODE
version 1 or 2, and that a core reset is the recovery after an op error.
``rtl/qrd_op_queue.sv`` stores the opcode's low bit as ``op_code[12] &
~reserved_set`` with ``reserved_set = |op_code[11:4]``, so a reserved op
decodes as an unknown opcode and is dropped with the op error flag; no
register is added.  ``rtl/qrd_tap.sv`` has IDCODE ``32'h2000_D001``.

Changed points
--------------

``signoff run --only equiv`` of the rebuilt base's final netlist against
release 1.2's synthesized netlist failed, as it must, on six registers and
nothing else (``build/eco/changed_points.txt``):

::

   FAIL  equiv        5 of 6 items passed, 130 s
           fail registers: 6 of 8121 registers' next states differ from the synthesised netlist: u_op_queue.entry[12], u_op_queue.entry[20], u_op_queue.entry[28], u_op_queue.entry[4], u_tap.dr_shift[28] and 1 more

   u_op_queue.entry[12]
   u_op_queue.entry[20]
   u_op_queue.entry[28]
   u_op_queue.entry[4]
   u_tap.dr_shift[28]
   u_tap.dr_shift[29]

The first four are the stored opcode's low bit in the four op queue
entries, the last two the IDCODE bits whose capture value changes.  The
seven scan lockup latches have no partner in a synthesized netlist, as in
every release.

The base
--------

``make base`` took ``cb1d657`` into ``build/base/tree`` by ``git
archive`` and ran that tree's own ``make final`` at 8 threads in a clean
environment, from 11:40 to 15:06.  Its final netlist and DEF equal the
checksums of release 1.1's release run:

::

   base check: 6_final.v equals release 1.1
   base check: 6_final.def equals release 1.1

Its detailed route started from 19,954 violations after the first pass,
as release 1.1's did, and ended with 0 at 13:52.  The ECO stage ran from
13:58 to 15:05, and its route went 303, 60, 60 and 0 violations, as in
release 1.1's run.

The patch
---------

``eco/patch.py`` used 19 spare cells in six islands.  It found the IDCODE
capture condition as the AND of the existing TAP nets ``_065275_`` and
``_065286_``, and checked every patched register's next state against the
new netlist over every input pattern of its cone:

::

   patch: IDCODE capture condition is _065275_ and _065286_, 2 pairs found
   patch: the new logic reaches the 6 changed points and no other register
   patch: u_op_queue.entry[12] equals the new netlist's next state over all 32768 patterns of its 15 inputs
   patch: u_op_queue.entry[20] equals the new netlist's next state over all 32768 patterns of its 15 inputs
   patch: u_op_queue.entry[28] equals the new netlist's next state over all 32768 patterns of its 15 inputs
   patch: u_op_queue.entry[4] equals the new netlist's next state over all 32768 patterns of its 15 inputs
   patch: u_tap.dr_shift[28] equals the new netlist's next state over all 2048 patterns of its 11 inputs
   patch: u_tap.dr_shift[29] equals the new netlist's next state over all 2048 patterns of its 11 inputs
   patch: 19 spare cells used, 38 nets to route

=================  ======  ========  ========================================
Cell               Island  Kind      Function
=================  ======  ========  ========================================
spare_38_nor2      38      nor2      op_code[4] nor op_code[5]
spare_38_buf       38      buf       input buffer of op_code[4]
spare_38_buf_slvt  38      buf_slvt  input buffer of op_code[5]
spare_39_nor2      39      nor2      op_code[6] nor op_code[7]
spare_39_buf       39      buf       input buffer of op_code[6]
spare_39_buf_slvt  39      buf_slvt  input buffer of op_code[7]
spare_25_nor2      25      nor2      op_code[8] nor op_code[9]
spare_25_buf       25      buf       input buffer of op_code[8]
spare_25_buf_slvt  25      buf_slvt  input buffer of op_code[9]
spare_47_nor2      47      nor2      op_code[10] nor op_code[11]
spare_47_buf       47      buf       input buffer of op_code[10]
spare_47_buf_slvt  47      buf_slvt  input buffer of op_code[11]
spare_39_nand2     39      nand2     any of op_code[7:4]
spare_25_nand2     25      nand2     any of op_code[11:8]
spare_26_nor2      26      nor2      none of op_code[11:4]
spare_26_oa21      26      oa21      op_code[12] and none of op_code[11:4]
spare_33_ao21      33      ao21      IDCODE bit 29 set in capture
spare_33_nand2     33      nand2     IDCODE capture condition, inverted
spare_33_oa21      33      oa21      IDCODE bit 28 cleared in capture
=================  ======  ========  ========================================

Each reserved port enters a spare buffer first; the OA21 sits between
``input464``, the port buffer of ``op_code[12]``, and ``wire1096``, the
repeater that feeds the four entries.  dont_touch was lifted on these
cells and their tie nets only while they were rewired.  The patched DEF
equals the rehearsal's byte for byte.

Routing
-------

The 38 patched nets, 19 of them new:

``_065217_``, ``_065218_``, ``_065275_``, ``_065286_``, ``net463``,
``op_code[4]`` to ``op_code[11]``, ``patch_clear_4_5``,
``patch_clear_6_7``, ``patch_clear_8_9``, ``patch_clear_10_11``,
``patch_idcode_28``, ``patch_idcode_29``, ``patch_idcode_capture_n``,
``patch_op_code_4`` to ``patch_op_code_12``, ``patch_reserved_clear``,
``patch_set_4_7``, ``patch_set_8_11``, and the tie nets of islands 25, 26,
33, 38, 39 and 47, which lost the inputs that the patch took.

``eco/route.py`` routed them at 8 threads with the other 77,306 nets read
as fixed wiring, from 15:08 to 16:04.  The router's count went 58 after its
first pass and 0 after its second.  ``eco/splice.py`` copied the 38 wires
into the patched database after finding every held net with the same
wires in the scratch database, and the router's rule check around the
patched nets of the spliced database found nothing:

::

   route: 77306 nets held as fixed wiring, 38 nets to route
   route: 38 nets routed in the scratch database
   splice: 77306 held nets have the same wires in the scratch database
   splice: 38 nets take their new wires, every other net is as in the patched database
   drc_check: 6 windows in 3 passes, 0 violations between a patched net and another

``eco/final.tcl`` only connects the supplies and checks the placement: no
cell is placed, buffered, resized, filled or repaired after the patch.

Patched paths
-------------

``make patch-timing`` timed the worst path through each patched net, one
mode and corner a session on the views' SPEF, as sign-off does
(``build/eco/patch_timing.tsv``).  The worst in each session:

=========================  ===========  ==========================================
Session                    Worst slack  Path
=========================  ===========  ==========================================
setup, SS, func            +54.6 ps     ``op_code[10]`` through the spare tree,
                                        ``patch_op_code_12`` and ``wire1096``
                                        into ``u_op_queue.entry[12]``
setup, SS, bist            +54.6 ps     the same path
setup, SS, tap             +54.6 ps     the same path
hold, FF, func             +47.7 ps     ``op_code[12]`` through ``input464``,
                                        ``net463`` and the OA21 into
                                        ``u_op_queue.entry[20]``
hold, FF, the other four   +47.7 ps     the same path
=========================  ===========  ==========================================

Through each patched net, the worst setup at SS and the worst hold at FF
over the modes:

============================  ==========  =========
Net                           Setup, SS   Hold, FF
============================  ==========  =========
``op_code[4]``                +69.3       +75.4
``op_code[5]``                +74.4       +73.4
``op_code[6]``                +86.4       +69.3
``op_code[7]``                +95.8       +64.6
``op_code[8]``                +101.3      +62.3
``op_code[9]``                +107.3      +59.6
``op_code[10]``               +54.6       +82.0
``op_code[11]``               +60.4       +79.2
``patch_op_code_4``           +69.3       +75.4
``patch_op_code_5``           +74.4       +73.4
``patch_op_code_6``           +86.4       +69.3
``patch_op_code_7``           +95.8       +64.6
``patch_op_code_8``           +101.3      +62.3
``patch_op_code_9``           +107.3      +59.6
``patch_op_code_10``          +54.6       +82.0
``patch_op_code_11``          +60.4       +79.2
``patch_clear_4_5``           +69.3       +73.4
``patch_clear_6_7``           +86.4       +64.6
``patch_clear_8_9``           +101.3      +59.6
``patch_clear_10_11``         +54.6       +79.2
``patch_set_4_7``             +69.3       +64.6
``patch_set_8_11``            +54.6       +59.6
``patch_reserved_clear``      +54.6       +59.6
``net463``                    +144.5      +47.7
``patch_op_code_12``          +54.6       +47.7
``_065217_``                  +713.6      +60.8
``_065218_``                  +719.3      +57.2
``_065275_``                  +19,625.3   +88.7
``_065286_``                  +19,650.5   +49.4
``patch_idcode_28``           +719.3      +57.2
``patch_idcode_29``           +713.6      +49.4
``patch_idcode_capture_n``    +19,689.7   +62.4
============================  ==========  =========

Slack is in ps.  The TAP nets' setup is against the TCK period.  The six
tie nets carry no timed path.  The worst slew on a patched net is 83.0 ps,
on ``patch_clear_10_11`` at SS.  No delay cell or SLVT repair was needed.
The rehearsal's route of the same patch gave +48.5 ps of setup and
+50.9 ps of hold; the wires differ, the cells are the same.

Masks
-----

``make mask-list`` compared the base's GDS with release 1.2's layer by
layer (``build/eco/mask_list.csv``).  Placed cells (170,476 in both) and
cell layouts (138) are unchanged, and so is every layer below M1 and from
V7 up.  Thirteen masks change, M1 to M7 and V1 to V6:

==========  ========  ==================  ==============
Layer       GDS       Shapes differing    XOR area, um2
==========  ========  ==================  ==============
M1          19/0      135                 0.053
V1          21/0      135                 0.044
M2          20/0      816                 1.787
V2          25/0      361                 0.117
M3          30/0      851                 3.270
V3          35/0      164                 0.071
M4          40/0      290                 4.063
V4          45/0      17                  0.010
M5          50/0      37                  1.246
V5          55/0      6                   0.005
M6          60/0      12                  3.038
V6          65/0      2                   0.002
M7          70/0      3                   0.010
==========  ========  ==================  ==============

The pin layers and labels of M1, M2, M4, M5 and M9 are unchanged.  M1 and
V1 change where the patch's wires reach the spare cells' pins.

Own checks
----------

Every own check of the run passed (``build/checks/summary.txt``, 17
lines): floorplan (23), chains (26), cells (4), spares with the patch's list
(20), the spare check without an island and with one used cell left off
(failing as they must), the scan shift, four-state reset and BIST netlist
simulations (6 runs, 2,565 cycles), the views (31 and 11), the scan-shift
power (7.18 mW against 67.87 mW at full load), the base checksum stop on a
changed DEF, the mask list (5) and its failure on a moved cell, the view
comparison (11 and 19) and its failure on a moved pin, and the 15 hand
mutants of the new logic (20).  The view comparison found the LEF, the pin
tables, the chain tables and the 785 unused spare rows equal to release
1.1's own views.  The unused spares leave a reach of 43.7 um for buffers
and 44.5 um for SLVT buffers, as in the rehearsal; the spare check
reports these as notes.

Layout
------

.. image:: release-1.2.png

The final database of the run, with the patched nets drawn in red: the
tree from the ``op_code[11:4]`` pins on the left edge through islands 38,
39, 25 and 47 to 26, and the IDCODE patch in island 33 beside the TAP.
