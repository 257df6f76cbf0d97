Split of the static drop by layer
=================================

The split of the drop by layer group had been measured once, outside the
flow, on the first release run's database, and release 1.0's worst points
(VDD 1.41% at ``u_matrix[1]``, VSS 1.22% at its clock buffer) were never
split.  Nothing in the repository could repeat it for release 1.1.

Change
------

``make ir-split`` runs ``flow/ir_split.tcl`` on the final database, or on
the one that ``IR_SPLIT_ODB`` names (``doc/physical.rst``, Where the drop
was).  The IR stage's setup moved from ``flow/ir.tcl`` into
``flow/ir_setup.tcl``, which both scripts source, so the split reads the
same corner, activity, macro power and feed points as the stage.  The
stage keeps its report, its check of the sign-off feed points and its
analysis.  Its feed-point files are now named after the database
(``feed_3_2_place_VDD.loc``), so that a split of another database cannot
overwrite them.  The split reads each layer's base resistance back from
the parasitics estimator after ``setRC.tcl`` and the M8 and M9 settings,
raises one group at a time by 10% and restores it, and stops when the
database or the activity is missing or a layer has no resistance.

Runs
----

All runs used release 1.0's databases (``bb98fc9``), the workload activity
made for its netlist, one thread each on one core, and placement
parasitics at TT.

``make ir`` on ``3_2_place.odb`` before and after the refactor of
``flow/ir.tcl`` gave byte-identical ``ir_VDD.csv``, ``ir_VSS.csv``,
``power_sources.toml`` and report (9.78 mV and 8.28 mV, as in
``ir-activity.rst``), and the same feed-point files.

``make ir-split`` on ``6_final.odb`` took 8 min at 2.3 GB, and on
``3_2_place.odb`` 6 min at 1.8 GB.  Each makes 16 analyses, a base and one
for each of the seven groups on each rail.

::

   activity: build/flow/activity/workload.saif, 92.2% of 270408 pins annotated
   VDD: worst instance u_matrix\[1\].u_ram.u_macro (VDD at 236.6600, 40.2240), drop 9.91 mV, 1.42% of 0.70 V
   VSS: worst instance clkbuf_macro_u_matrix_1_u_ram_u_macro (VSS at 229.8240, 51.8400), drop 8.55 mV, 1.22% of 0.70 V

===============================  =========  =========  =========  =========  ==============
Part (mV)                        final VDD  final VSS  placed     placed     first release
                                                       VDD        VSS        run, VDD
===============================  =========  =========  =========  =========  ==============
M9                               2.17       1.25       2.11       1.40       5.4
V8                               0.25       0.26       0.25       0.28       0.8
M8                               2.04       2.61       2.00       2.74       6.6
V7                               0.11       0.07       0.11       0.06       0.2
M7                               0.38       0.29       0.37       0.29       1.4
M5 and M6 with V5 and V6         3.16       1.24       3.15       1.82       3.2
rails (M1 to M4, V1 to V4)       1.59       2.60       1.58       1.40       3.9
sum of the parts                 9.70       8.32       9.57       7.99       21.7
drop at the worst pin            9.91       8.55       9.78       8.28       22.6
===============================  =========  =========  =========  =========  ==============

On the final database the worst pins are those of sign-off's run of
release 1.0, the macro ``u_matrix[1]`` for VDD and its clock buffer for
VSS, at 1.42% and 1.22% against sign-off's 1.41% and 1.22% with extracted
parasitics.  On the placed database both rails are worst at the macro's
pin, and the drops equal those of the IR stage.  The parts add up to 97%
to 98% of the drop.  The rest is the curvature over the 10% step, as in
the first measurement (21.7 of 22.6 mV).

Against the first release run, M8 and M9 together fell from 12.0 mV to
4.2 mV on VDD, which is what the new bump position and top straps were
for.  M5 and M6 gave 3.2 mV in both and are now the largest part of the
VDD drop at the macro, whose M4 supply bars the M5 straps feed.  At the
VSS clock buffer M8 and the rails are the largest parts.  The first run's
column is at another instance and on another grid.

Failures seen
-------------

Each input was taken away once through ``make``, and the script stopped
with status 1 before any analysis, which failed the target::

   $ make -o build/flow/activity/workload.saif -o build/flow/none.odb ir-split \
       IR_SPLIT_ODB=build/flow/none.odb THREADS=1 CPUS=5
   ERROR: no database build/flow/none.odb
   make: *** [Makefile:295: ir-split] Error 1

   $ make -o build/flow/activity/none.saif -o build/flow/6_final.odb ir-split \
       WORKLOAD_ACTIVITY=build/flow/activity/none.saif THREADS=1 CPUS=5
   ERROR: no switching activity build/flow/activity/none.saif
   make: *** [Makefile:295: ir-split] Error 1

Not run
-------

Release 1.1's database does not exist yet, so its split is still to be
made and recorded.  ``make`` was given ``-o`` for the copied databases and
activity so that it did not rebuild them, and a clean ``make ir-split``
from synthesis was not run.  The split was not compared with sign-off's
own drop analysis layer by layer, since sign-off reports the drop at its worst point alone.

Release 1.1
-----------

``make ir-split`` of commit ``543a11c`` ran on release 1.1's final
database (commit ``cb1d657``) with that run's workload activity, on two
cores in 12 minutes.  Its report, ``ir_split_6_final.txt``:

::

   VDD: worst instance u_matrix\[1\].u_ram.u_macro (VDD at 236.6600, 40.2240), drop 9.92 mV, 1.42% of 0.70 V
   M9                                2.16     0.309
   V8                                0.24     0.034
   M8                                2.03     0.290
   V7                                0.10     0.014
   M7                                0.37     0.053
   M5 and M6 with V5 and V6          3.15     0.450
   rails (M1 to M4, V1 to V4)        1.58     0.226
   sum of the groups                 9.63     1.376

   VSS: worst instance clkbuf_macro_u_matrix_1_u_ram_u_macro (VSS at 229.8240, 51.8400), drop 8.56 mV, 1.22% of 0.70 V
   M9                                1.25     0.179
   V8                                0.26     0.037
   M8                                2.62     0.374
   V7                                0.06     0.009
   M7                                0.29     0.041
   M5 and M6 with V5 and V6          1.24     0.177
   rails (M1 to M4, V1 to V4)        2.60     0.371
   sum of the groups                 8.32     1.189

The worst pins are those of release 1.0 and every part is within 0.01 mV
of release 1.0's, since the grid and the bumps did not change and the
spares add little current.  Sign-off gives 1.41% and 1.22% on the same
pins.  M8 and M9 together carry 4.2 mV of the 9.9 mV on VDD, and M5 and M6
are the largest single part.
