Release 1.2 rehearsal
=====================

Release 1.2 is a metal-only change on release 1.1.  Its flow was tried on
release 1.1's final database as the release run of commit ``cb1d657`` left
it, in place of a rebuilt base: ``build/base/tree/build/flow`` was a link
to that run's build folder, and ``make base`` passed its checksum
comparison there (``base check: 6_final.v equals release 1.1``, and the
same for the DEF).  The rest was the committed flow, ``make -j4 signoff
CPUS=0-6 THREADS=4`` at commit ``de96d58`` up to the views, the patched
paths' timing and the hand mutants.  The make stopped twice on faults that
it found (below), so the activity, the IR stage, the own checks and
``signoff run`` were then started by hand with the same settings.  This is
not a release run: the base was not rebuilt, the steps did not all come
from one make, and the patch was routed on one thread.

Changed points
--------------

The equivalence run of the base's final netlist against release 1.2's
synthesized netlist (``build/eco/changed_points.txt``) failed, as expected,
on six registers and nothing else:

::

   FAIL  equiv        5 of 6 items passed, 246 s
           fail registers: 6 of 8121 registers' next states differ from the synthesised netlist
   differs registers u_op_queue.entry[12]
   differs registers u_op_queue.entry[20]
   differs registers u_op_queue.entry[28]
   differs registers u_op_queue.entry[4]
   differs registers u_tap.dr_shift[28]
   differs registers u_tap.dr_shift[29]

The first four are bit 4 of the four op queue entries, the stored opcode's
low bit.  The last two are the IDCODE bits whose capture value changes.
The scan lockup latches have no partner in the synthesized netlist, as in
every release.

The patch
---------

``eco/patch.py`` used 19 spare cells in six islands and gave 38 nets new
wiring, of which 19 are new nets:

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

The OA21 sits between ``input464``, the port buffer of ``op_code[12]``,
and ``wire1096``, the repeater that feeds the four entries.  The IDCODE
capture condition is the AND of the existing nets ``_065275_`` and
``_065286_``, found among the TAP's nets by value.  The script checked each
patched register against the new netlist over every input pattern of its
cone (15 inputs for the op queue entries, 11 for the TAP bits) and found
that the new logic reaches the six changed points and no other register.

Routing
-------

``eco/route.py`` held 77,306 nets as special wires and routed the 38
patched nets on M2 to M7.  The detailed route ended with 0 violations
of its own after four iterations (93, 4, 1 and 1 before), in about 8
minutes.  It ran on one thread, because make passed no thread count to the
script; the count is now pinned at 8 (``PATCH_THREADS``), since the
router's result depends on it.  ``eco/splice.py`` copied
the 38 wires into the patched database and compared each copy with its
source step by step.

The first attempts found faults of the scripts, fixed before this run:

* The copy wrote the router's patch rectangles at the origin, because the
  binding's ``getRect`` cannot return its offsets, and the comparison then
  read only the path shapes.  Sign-off's LVS reported them as 93 wires of
  the database missing from the GDS.  The offsets are now read from the
  wire's data, held nets keep their patch rectangles as special wires, and
  the comparison decodes every step.
* The first island choice picked each gate's island by the midpoint of its
  inputs.  The tree then ran between rows (island 38 to 48 and back, 37 um
  each way) and missed setup at SS by 54.5 ps from ``op_code[6]`` into
  ``u_op_queue.entry[12]``:

  ::

     834.0 ^ op_code[6] (in)
     874.6 ^ spare_39_buf/Y (BUFx2_ASAP7_75t_L)
     918.8 v spare_25_nor2/Y (NOR2x1_ASAP7_75t_L)
     976.2 ^ spare_38_nand2/Y (NAND2x1_ASAP7_75t_L)
    1040.0 v spare_48_nor2/Y (NOR2x1_ASAP7_75t_L)
    1099.1 v spare_38_oa21/Y (OA21x2_ASAP7_75t_L)
    1167.6 v wire1096/Y (BUFx16f_ASAP7_75t_L)
    1221.1 v u_op_queue.entry[12]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
     -54.5   slack (VIOLATED)

  Each pin pair now enters the island nearest to it, where its NOR gate
  sits, and each later gate takes the island on the way to ``wire1096``.
  The same path then has +48.5 ps.
* The IR stage stopped because release 1.2's synthesized netlist, on which
  the workload was replayed, names only 66.9% of the patched database's
  pins (the limit is 90%): resynthesis renames every gate.  The workload
  is now replayed on the final netlist (100.0% annotated), and scan_out,
  which the RTL ties low, is left out of the replay's output comparison.
* The BIST simulation's benches still expected IDCODE ``0x1000_D001`` and
  failed all five runs that read it, reading ``0x2000_D001`` from the
  patched netlist.  The scan simulation looked for a stitching report
  beside the patched netlist; it now reads the base's.

Patched paths
-------------

``make patch-timing`` times the worst path through each patched net, one
mode and corner a session on the views' SPEF, as sign-off does:

=========================  =====================  =============================
Check                      Worst slack            Path
=========================  =====================  =============================
setup, SS, func/bist/tap   +48.5 ps               ``op_code[10]`` through the
                                                  tree and ``wire1096`` into
                                                  ``u_op_queue.entry[12]``
hold, FF, every mode       +50.9 ps               ``u_tap.state[7]`` through
                                                  ``_065286_`` into
                                                  ``u_tap.dr_shift[29]``
worst slew on a patched    82.4 ps (FF session)   ``patch_clear_10_11``
net
=========================  =====================  =============================

No delay cell or SLVT repair was needed.  The SLVT buffers serve as the
second input buffer of each island nearest the pins.

Sign-off
--------

``signoff run signoff/qrd.toml`` (no ``--record``) ended **SIGNOFF FAIL**:
28 checks pass, routing and drc fail, and antenna, rebuilt, levels and
faults do not apply.  ``[frozen]`` passes with keep = base_layers, pins,
pin_order and outline against the base: 0 cells added, removed, resized
or moved, and 38 nets rerouted.  equiv passes against release 1.2's
synthesized netlist, and rtl and gatesim against release 1.2's RTL.

::

   PASS  frozen       4 of 4 items passed, 354 s
   PASS  lvs          7 of 7 items passed, 538 s
   PASS  equiv        6 of 6 items passed, 708 s
   PASS  electrical   31 of 31 items passed, 1840 s
   PASS  slack        90 of 90 items passed, 1845 s
   FAIL  routing      5 of 7 items passed, 3029 s
           fail rules/Corner_Spacing/M2: 4 in violations.txt: _031670_ and patch_op_code_4 at 10.110 70.263 um, ...
           fail rules/Corner_Spacing/M3: 6 in violations.txt: _025716_ and op_code[11] at 7.119 90.894 um, ...
   PASS  rtl          7 of 7 items passed, 3276 s
   PASS  gatesim      24 of 24 items passed, 4156 s
   FAIL  drc          3 of 5 items passed, 4288 s
           fail rule/M2.S.6: 1 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (10.11, 70.26)
           fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (21.91, 70.27)
   SIGNOFF FAIL qrd (not signed off): 28 passed; failed: routing, drc

All ten corner spacings lie between a patched net and a held neighbour
(``_065275_`` and ``_065312_``, ``op_code[6]`` and ``_030229_``, and so on),
and the deck finds two of them in the windows it ran.  The router reported
none: it does not hold a corner of its own wire to a special net's shape,
and the held nets were special nets in the scratch database.  The fix to
try is to leave the held nets as ordinary routing in the scratch database,
so that the router's checks see them as its own, and stop it after the
passes in which it does not touch routed nets (``-droute_end_iter 3``),
failing if any held net changed.  A trial of it on this patch had
reported 114 violations after its first pass, with the held nets now
visible to the router's checks, and had not ended when this record was
written; it is not judged.

Every own check passed: floorplan (23), chains (26), cells (4), spares with
the patch's list (20), the spare check without an island and with one used
cell left off the list (both fail as required), the scan shift (12 chains,
8,122 flops), four-state reset and BIST simulations (6 runs, 2,565 cycles),
the views (31), scan-shift power (7.18 mW against 67.87 mW), the base
checksum stop on a changed DEF, the mask list, the mask comparison on a
moved cell (fails as required), the view comparison and its moved-pin
case, and the 15 hand mutants.

The unused spares leave a reach of 43.7 to 45.3 um for buffers, SLVT
buffers and NOR2 gates (the four islands beside the pins gave theirs) and
27.4 um for NAND2; every other kind stays within 22.8 um.

Figures against release 1.1
---------------------------

==========================  ================  ================
Figure                      release 1.1       rehearsal
==========================  ================  ================
setup, SS, func/bist/tap    +14.9 ps          +14.9 ps
hold, SS / TT / FF          +4.8 / +7.0 /     +4.8 / +6.9 /
                            +5.8 ps           +5.8 ps
worst slew, SS              299.8 ps          299.8 ps
clock-pin slew              31.7 ps           31.7 ps
port registers spread       42.7 ps           42.7 ps
static drop VDD / VSS       1.41% / 1.22%     1.41% / 1.22%
                                              (IR stage: 1.42%
                                              / 1.22%)
power, workload             70.3 mW           70.3 mW
wire length                 474,120 um        474,485 um
placed cells, cell area     77,288,           77,288,
                            10,367 um2        10,367 um2
==========================  ================  ================

No figure moved by more than 2%, and the record check passed its 20
items.  The worst paths are release 1.1's; the patch's own paths have
+48.5 ps (setup) and +50.9 ps (hold).

Corner spacing fix
------------------

The fix was tried on this rehearsal's patched database
(``build/eco/7_1_patch.odb``) after the record above, on cores 0 to 14 of
the same machine, in the session before release 1.2's release run.

*The check.*  ``eco/drc_check.py`` runs the router's rule check
(``drt::check_drc``) in windows around the patched nets of a spliced
database and lists each violation between a patched net and another net.
On this rehearsal's spliced database (``7_2_route.odb``) it found the 10
corner spacings of sign-off's routing check, the same nets at the same
places, in 6 windows and 3 passes.  With the windows of one margin alone it
had found 7 of them; two more passes with other margins found 2 more, since
a violation across a check tile's edge can go unseen, and the tenth came
once a fault in the windows was mended (a via's shape had been read after
the path iterator had moved on, which put one corner of some windows at the
origin).  The same check on the scratch database, where the held nets were
special nets, found none of the 10: the router's checks do not hold a
corner to a special net's shape.

*Keep-outs (not adopted).*  Three trials routed again with obstructions
from the violations found, the other nets still special:

* the violation's box grown by 20 nm on each side: the router's count went
  95, 10, 8, 3, 3 and then stayed at 2 for four iterations; stopped;
* a square of 10 nm to each side of the held net's corner: 5 violations
  over three iterations, stopped;
* a square of 3 nm, with the router stopped after 16 iterations: it left a
  short between the held net ``_021798_`` and the patched net
  ``_065275_``, away from any keep-out, and a spacing to the keep-out at
  the output pin of ``spare_38_buf``.  Several held corners lie beside the
  output pins of the spare cells, so a keep-out there takes their pin
  access.

*Fixed wiring (adopted, commit* ``60705ea`` *).*  The scratch database is
read from a run-time copy of the patched DEF in which every other net's
wiring is ``FIXED``.  The router reads such a net as fixed and does not
rip it up or reroute it, while its wires are ordinary net shapes whose
corners its checks see.  The copy's 77,306 held nets read back with
geometry equal to the patched database's, shape by shape (55 s).
``eco/splice.py`` now stops unless every held net comes out of the scratch
database with the same wires.  The router then takes pin access for every
cell and walks the whole die.  At 7 threads its first pass took about 22
minutes after 8 of pin access and left 58 violations, and its second pass
ended with 0; the route took 57 minutes in all.  ``eco/splice.py`` found
all 77,306 held nets with the same wires in the scratch database, and
``eco/drc_check.py`` found 0 violations between a patched net and another
in the spliced database (6 windows, 3 passes).  With ``eco/final.tcl`` and the GDS
written from it, ``signoff run signoff/qrd.toml --only routing,frozen,drc
-D final=<trial>`` passed all three:

::

   PASS  frozen       4 of 4 items passed, 357 s
   PASS  routing      6 of 6 items passed, 1490 s
   PASS  drc          3 of 3 items passed, 3137 s
           note: the deck ran on 65 of the die's 325 windows; --seed draws others
           note: 60721 markers lie in 17 rules that stock blocks break too, and are not judged

This trial ran the scripts by hand at 7 threads, not the make stage at its
pinned 8, so its wires are not those of a release run, and the deck ran on
its default draw of windows only.

What was not done
-----------------

The base was release 1.1's own build folder, not a rebuild, so the
checksum stop saw the release run's files.  A rebuild of the base ran
beside the rehearsal, ``make base CPUS=7-14`` in a fresh clone of
``main``.  Its detailed route was stopped once, when the process that had
started it ended, and ``make base`` resumed it from the saved stages.  It
ended equal to release 1.1, about 3 h 12 min of running between 04:33 and
09:15:

::

   base check: 6_final.v equals release 1.1
   base check: 6_final.def equals release 1.1

Every stage database up to the global route was also byte-equal to the
release run's.  Release 1.2's release run, one ``make signoff`` from a
clean checkout with the base rebuilt, has not been made.
