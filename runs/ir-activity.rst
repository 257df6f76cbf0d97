Simulated activity for the IR stage and the scan-shift power check
==================================================================

Until this run the flow's IR stage and the scan-shift power check took
the workload's activity from a file that sign-off's power check writes in
its own format, and without that file the IR stage set 0.1 on every net.
In CI, which builds no final netlist, the drop was therefore always the
vectorless one.  The scan-shift power check could run only after
``signoff``, and set every flop toggling once a cycle instead of
simulating a shift.

Change
------

``make activity`` now writes two SAIF files from the project's own
simulations (``doc/physical.rst``, Switching activity).  The workload is
the bench run that sign-off's power check takes, run on the RTL and
replayed at the inputs of the synthesized netlist.  The shift is 2,000
cycles of random data through the final netlist's chains.  Both readers
use ``read_saif`` and stop when the file is missing or names less than 90%
of the database's pins.  The scan-shift power check no longer needs
sign-off's file, so it moved into the own checks that run before
``signoff`` in ``make signoff``.

The first attempt traced the workload bench directly, which stops
Verilator 5.046 with an internal error in the bench's process fork::

   %Error: Internal Error: tb/qrd_tb.sv:2467:7: ../V3Localize.cpp:210: AstVarRef not under function

The error stays with ``-fno-localize`` (which then crashes), ``-O0``,
``-fno-inline``, VCD instead of SAIF, and tracing switched off for all of
the bench's lines but its ``dut`` instance.  Switching tracing off for the
whole bench file builds, but then nothing below the bench is traced.
Hence the record and replay.

Runs
----

Both files were made from release 1.0's ``1_synth.v`` and ``6_final.v``
on three cores.  The workload on the RTL checked 41 matrices in 18,669
cycles (17,567.53 ns, which is also sign-off's ``workload_ns``) and
recorded 47,936 input changes.  The traced netlist build took about 20
minutes and the replay 252 s.  The IR stage was then run by ``make`` on
release 1.0's ``3_2_place.odb`` and the scan-shift power check on its
``6_final.odb``, both with placement parasitics at TT.

::

   activity: build/flow/activity/workload.saif, 93.3% of 267286 pins annotated

=====================================  ==============  ==============  ==============
Figure (release 1.0 database)          vectorless 0.1  sign-off file   own SAIF
=====================================  ==============  ==============  ==============
``report_power`` total at TT           22.8 mW         29.5 mW         29.5 mW
analysis total, specified macros       56.1 mW         63.1 mW         63.1 mW
static drop VDD                        1.43%           1.40%           1.40% (9.78 mV)
static drop VSS                        1.34%           1.18%           1.18% (8.28 mV)
=====================================  ==============  ==============  ==============

The vectorless and sign-off columns were run with the IR stage as it was
before the change.  The simulated activity gives the same power and drop
as sign-off's count, to 0.01 mW and 0.01 mV, because both count the same
run on netlists whose cells keep the names of synthesis.  Of the 17,903 pins
that it does not name on the placed database, 16,110 are the scan enable
and scan input pins of the flops, which synthesis leaves out because the
chains are stitched at placement.  The rest belong to buffers and ties
added after synthesis.  All of them take propagated activity.  Sign-off's own figures on the routed database, with
extracted parasitics, stay those of release 1.0: 70.1 mW and 1.41% /
1.22% (``release-1.0.rst``).

=====================================  ==================  ==================
Scan-shift power check (6_final.odb)   release 1.0         own SAIF
=====================================  ==================  ==================
full-load power at TT                  67.69 mW            67.71 mW
scan-shift power at TT                 35.59 mW            7.15 mW
shift against full load                53%                 11%
items passed                           5 of 5              7 of 7
=====================================  ==================  ==================

::

   ok    workload activity build/flow/activity/workload.saif, 92.2% of 270408 pins annotated
   note  full load: logic 32.71 mW, macros at their specified 35.00 mW, total 67.71 mW
   ok    shift activity build/flow/activity/shift.saif, 100.0% of 270408 pins annotated
   note  scan shift: macros idle, 1.42 mW of leakage from their views, total 7.15 mW
   ok    scan-shift power 7.15 mW is below full-load power 67.71 mW (11%)
   7 passed, 0 failed

Release 1.0's shift figure set every flop output toggling once a cycle and
propagated that through the logic.  Random shift data toggles each flop
about every second cycle, and the logic follows as simulated, which gives
a fifth of that figure.  The old figure stays an upper bound for a pattern
set that toggles every flop in every cycle, and it too was below full load.

Failures seen
-------------

Both readers were run once without their file.  The IR stage stopped::

   ERROR: no switching activity build/flow/activity/none.saif

and the scan-shift power check failed its first item::

   FAIL  database, Liberty, constraints and both activities readable (1 not: build/flow/activity/none.saif)
   0 passed, 1 failed

Given a shift file whose scope names no pin of the design, the check failed
in the shift session::

   FAIL  other_scope.saif names 0.0% of the pins (0 of 270408), less than 90%
   FAIL  shift power analysed
   4 passed, 2 failed

Not run
-------

The workload file was made again by ``make`` with the committed script
(15.6 minutes of builds and RTL run, 209 s of replay) and came out byte for
byte the same.  The shift file was made by ``tests/power/activity_sim.py``
directly and not again through ``make``.  A full ``make signoff`` and CI
were not run.  The workload simulation adds about 20 minutes to CI's flow,
which builds the IR report at placement.
