ECO on the routed database
==========================

The release run left one hold miss in the scan modes and 24 slew misses,
and the flow had no way to fix them short of a new run.  Four trials on the
release run's ``5_2_route.odb`` decided the form of the ECO stage.

Earlier trials
--------------

#. The extracted parasitics were read with ``read_spef`` and the resizer run
   on them.  ``repair_design`` saw none of the slew misses (``EST-0027 no
   estimated parasitics. Using wire load models``), and ``repair_timing
   -hold`` found 684 endpoints on wire-load delays.  The resizer does not
   work from annotated parasitics.
#. With ``global_route -start_incremental``, and separately with a full
   global route, on the routed database, repair stopped on its first net:
   ``RSZ-0074 Failed to build tree from global routes ... found route to 1
   pins, expected 2``.  The guides of a routed database do not serve the
   resizer's parasitics estimate.
#. With placement estimates and a 20% slew margin, ``repair_design`` fixed
   14 slew misses and hold repair 9 endpoints, but the global route that
   followed gave every net new guides, and detailed routing worked through
   the whole block (127 violations at 30% of its first iteration).

Working form
------------

The resizer is left out.  ``flow/eco_scan.tcl`` reads the extracted
parasitics in one mode per session and lists the misses, and
``flow/eco.tcl`` makes the fixes by hand: HB delay cells ahead of each hold
endpoint (``insert_buffer -load_pins``), and a stronger size of each slew
net's driver (``swapMaster``).  Every placed cell is locked, so that
``detailed_placement`` moves only new and resized cells, and only the wires
of their nets are removed before ``global_route -end_incremental`` and
``detailed_route``.

The fourth trial ran this on the release database, with the lists of func
and capture (the constraints of this commit, in which the TAP budgets count
from the pin, so capture showed the TAP's input paths as well):

::

   eco: HB4xp67_ASAP7_75t_L, HB2xp67_ASAP7_75t_L ahead of u_tap.state[12]$_DFF_P_/D (hold -40.8 ps)
   eco: HB2xp67_ASAP7_75t_L ahead of u_mbist.u_request_sync.first_stage$_DFF_P_/D (hold -11.5 ps)
   eco: _121839_ AO22x1_ASAP7_75t_L to AO22x2_ASAP7_75t_L for _056847_ (slew)
   eco: 37 cells added or resized, 70 nets routed again

.. list-table::
   :header-rows: 1

   * - Miss
     - Listed (func and capture)
     - Fix
   * - hold in capture
     - 20 endpoints, worst -42.0 ps
     - 29 HB cells
   * - slew over 310 ps (97% of the limit)
     - 53 pins on 8 nets, worst 359 ps
     - 8 drivers resized
   * - setup
     - none
     - 

Detailed routing then ran for 47 minutes on 8 threads (25.1 GB), from 129
violations after its first iteration to 61 at half of its third, and
stopped:

::

   [ERROR DRT-1231] Pin u_tap.dr_shift\[10\]$_DFFE_PP_/SE does not have access point

The pin belongs to a cell that was not changed: a delay cell legalized
beside it took the pin's only access point.  The stage now also removes the
wires of every cell within 1 um of a new or resized cell, so that the
router plans their access again, and on DRT-1231 it removes the wires of
the named pin's cell and routes again, three times at most.  That form was
not routed on this database, because a second detailed route does not fit
in memory beside the closing run's; it runs in the closing run's ECO stage
whenever that stage lists a miss.

In the closing run the stage listed 10 pins on 4 nets over 310 ps of slew
at SS (worst 347 ps), each net driven by an INVx1 into an output buffer.
Rather than resize and reroute them, the stage now first moves such a
driver to the SLVT flavour of the same cell, which keeps its footprint, pins
and wires, and times the net again on the extracted parasitics:

::

   eco: _089779_ INVx1_ASAP7_75t_L to INVx1_ASAP7_75t_SL for net572, slew 303.0 ps
   eco: _089782_ INVx1_ASAP7_75t_L to INVx1_ASAP7_75t_SL for net603, slew 301.5 ps
   eco: _089789_ INVx1_ASAP7_75t_L to INVx1_ASAP7_75t_SL for net563, slew 287.2 ps
   eco: _089776_ INVx1_ASAP7_75t_L to INVx1_ASAP7_75t_SL for net611, slew 273.3 ps
   eco: 4 drivers moved to a faster threshold voltage, no cell added or moved and no wire changed

The cost is the point of this record: on this block the router's
incremental mode still visits the whole die, so any ECO costs about as much
time and memory as half a detailed route.  Misses are therefore repaired
before detailed routing wherever the flow can see them (runs
``hold-trial``), and the ECO stage is the last resort.

Routed trial on release 1.0's database
--------------------------------------

The rerouting form was routed to the end on the routed database of
release 1.0, which is the closing run's.  That database has no hold
endpoint within the stage's 5 ps margin (the worst is +6.19 ps at FF), so
the trial raised the margin to 8 ps to give the stage work.  It used the
scan of commit ``c9ca1c8``, which passes the margin in ps.  The scans
listed 11 hold endpoints in func, tap, shift and capture and 9 in bist,
between +6.2 and +8.0 ps, and the same 10 slew pins as the release run.
The stage moved the same four drivers to SLVT and put an HB1 cell ahead of
ten endpoints:

::

   eco: HB1xp67_ASAP7_75t_L ahead of u_lane_math.g_product[7].u_mult.sum_high[3]$_DFF_P_/SI (hold 6.2 ps)
   eco: HB1xp67_ASAP7_75t_L ahead of u_param[0].u_ram.u_macro/wdata_in[1] (hold 6.5 ps)
   eco: 10 cells added or resized, 475 nets of them and their 280 neighbours routed again

The eleventh endpoint, ``u_lane_math.product_3[6][29]``, has +7.963 ps of
hold slack.  The list rounded it to 8.0 ps, the margin itself, so the
stage computed no need and printed a line with an empty cell list.  The
list now carries slack to 0.001 ps, so such an endpoint gets its cell,
and an endpoint exactly at the margin is reported and left alone.
Detailed routing took 1 h 15 min on 4 threads, 12 minutes of it in pin
access, with a peak of 26.4 GB.  The violations went from 806 after the
first iteration to 94, 83, 2, 1 and 0, and no pin lost its access point,
so the retry on DRT-1231 was not needed.  The whole stage took 1 h 30 min.
A first attempt beside release 1.0's own detailed route was stopped by
the kernel's out-of-memory killer at 25.8 GB, 30% into the router's first
iteration.

The fill stage and the GDS were then made by hand (``eco-trial-routed.png``
is its final layout, drawn by ``flow/layout_dump.py`` and
``flow/layout_image.py``), and ``signoff run
--only placement,routing,lvs,parasitics,slack,electrical`` passed all six
on the result:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - After the trial ECO
   * - hold WNS at FF, every mode
     - +6.19 ps
     - +7.59 ps
   * - hold WNS at SS, every mode
     - +18.46 ps
     - +22.96 ps
   * - setup WNS at SS, func
     - +16.62 ps
     - +16.62 ps
   * - worst slew at SS
     - 309.7 ps
     - 309.7 ps
   * - router violations, opens, shorts
     - 0, 0, 0
     - 0, 0, 0
   * - LVS (traced), nets open
     - 0 of 76,931
     - 0 of 76,941

The new worst hold endpoint, ``u_lane_math.tag_pipe[3][1]``, was not
listed; its neighbours' wires were routed again.  ``make views`` wrote
every view from the trial's final database.  An OpenROAD session that read
the trial's SPEF for both corners crashed with signal 11 at its first
timing query, while the same steps on the database before the ECO ran; the
cause was not found, and the flow has no such session after the ECO.  DRC,
IR and the function checks were not run on the trial, and its database is
not a release.

The conclusion stands: a rerouting ECO on this block costs about as much
time and memory as a detailed route, since the router's incremental mode
works through the whole die.  It now has one routed run to the end.
