Release 1.1
===========

Release 1.1 is commit ``cb1d657``.  It is a base-layer revision of release
1.0's RTL that adds 67 spare islands for metal-only changes and closes the
flow's open items, on release 1.0's outline, pins and bump position.  One
``make -j4 signoff THREADS=8 CPUS=7-14`` ran from a clean checkout of that
commit into an empty build folder, from synthesis to GDS, the hand-off
views, the project's own checks and ``signoff run signoff/qrd.toml
--record``, without a stop.  It ended **SIGNOFF PASS**: 29 checks
pass in all five modes at SS, TT and FF, and antenna, rebuilt, levels, faults and record do not apply.
``runs/signoff.csv`` is its record.  ``[frozen]``, which release 1.0 did
not have, now applies and passes.

::

   PASS  rtl          7 of 7 items passed, 1089 s
   PASS  gatesim      24 of 24 items passed, 1617 s
   PASS  ir           2 of 2 items passed, 1731 s
   PASS  drc          3 of 3 items passed, 1813 s
   PASS  mutants      2 of 2 items passed, 1954 s
   PASS  routing      6 of 6 items passed, 1992 s
   SIGNOFF PASS qrd: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every own check passed in the run: floorplan (23 of 23), chains (26 of 26), cells (4 of 4), spares (19 of
19) and the same check failing without an island, the scan shift, four-state
reset and BIST netlist simulations, the views (the written SDC of all five
modes read back with 16 figures equal, the timing models' arcs and the pin
orders) and the scan-shift power (7 of 7, 7.18 mW in shift against 67.95 mW
at full load).

Changes from release 1.0
------------------------

The RTL is release 1.0's, and synthesis gave the same netlist byte for
byte.  What changed is the flow:

* Spare islands, inserted after global placement by ``flow/spares.tcl``
  ("Floorplan, clocks and power", section "Spare cells").
* The run-time copies of the kit's Liberty leave out the clock gates'
  falling-only arc condition, so that shift is timed through the gates that
  ``scan_en`` holds open (``runs/shift-timing.rst``).  Every stage reads
  these copies, so the shift hold sessions differ from release 1.0's.
* The clock-gate trace is one procedure (``flow/clock_branch.tcl``) and the
  global-route repair one sequence (``flow/grt_repair.tcl``).  Neither
  changes a database (``runs/grt-repair.rst``).
* The IR stage and the scan-shift power check read the project's own
  simulated activity (``runs/ir-activity.rst``).
* ``[frozen]`` holds the outline, the pins and the pin order to release
  1.0's, and ``make worst-paths`` lists the worst paths.

Run
---

The run started at 23:17 and ended at 03:52, 4 h 35 min on this machine.
For most of its first two hours a trial build of the spares ran beside it
on other cores (below).

.. list-table::
   :header-rows: 1

   * - Stages
     - Time
   * - synthesis
     - 5 min
   * - floorplan, power grid and placement, with the spares
     - 8 min
   * - clock tree and the capture and shift hold sessions
     - 9 min
   * - global route, repair, mode sessions and reports
     - 24 min
   * - detailed route (8 threads, 25.9 GB at its peak)
     - 1 h 21 min
   * - extraction and ECO scans
     - 7 min
   * - ECO with its detailed route (43 min, 30.0 GB at its peak), fill and GDS
     - 54 min
   * - views, own checks and ``signoff``
     - 1 h 19 min

Every database up to the global route's capture session is equal byte for
byte to that of the trial build below, which ran with release 1.0's
Liberty copies.  The first to differ is the shift hold session after global
routing, the first session that times the registers behind the open clock
gates, which put in 15 hold buffers where the trial put 19.
Detailed routing went from 19,954 violations after its first iteration to
0 in 1 h 21 min.  The ECO stage then found two scan hops under the 5 ps
hold margin at FF, one of them a miss, and nine pins over 97% of the slew
limit at SS.  It moved three drivers to SLVT and put a delay cell ahead of
each hop, and only the nets of those cells and their neighbours within
1 um were routed again, clean after four passes (303, 60, 60 and then 0
violations):

::

   eco: _089783_ INVx1_ASAP7_75t_L to INVx1_ASAP7_75t_SL for net604, slew 299.8 ps
   eco: _089789_ INVx1_ASAP7_75t_L to INVx1_ASAP7_75t_SL for net563, slew 290.6 ps
   eco: _089778_ INVx1_ASAP7_75t_L to INVx1_ASAP7_75t_SL for net561, slew 282.1 ps
   eco: HB1xp67_ASAP7_75t_L ahead of u_param[0].u_ram.u_collar.fail_addr[4]$_DFF_P_/SI (hold -5.9 ps)
   eco: HB1xp67_ASAP7_75t_L ahead of u_read_path.pivot_word[104]$_DFFE_PP_/SI (hold 2.1 ps)
   eco: 2 cells added or resized, 125 nets of them and their 62 neighbours routed again

This is the first release in which the ECO stage's rerouting form ran
inside the flow, and every check of the release ran on its result.

Figures
-------

Release 1.0's figures are those of ``runs/release-1.0.rst``.  Slack is the
worst over func, bist and tap, or over shift and capture.

=====================================  ================  ================
Figure                                 Release 1.0       Release 1.1
=====================================  ================  ================
setup, func/bist/tap, SS               +16.6 ps          +14.9 ps
setup, func/bist/tap, TT / FF          +129.3 / +181.7   +121.4 / +175.4
setup, shift/capture, SS               +368.5 ps         +355.3 ps
hold, every mode, SS                   +18.5 ps          +4.8 ps
hold, every mode, TT                   +10.0 ps          +7.0 ps
hold, every mode, FF                   +6.2 ps           +5.8 ps
worst slew, SS                         309.7 ps          299.8 ps
clock-pin slew, TT                     35.6 ps           31.7 ps
port registers from the mean, SS       37.8 ps           42.7 ps
static drop VDD / VSS                  1.41% / 1.22%     1.41% / 1.22%
power, workload at TT                  70.1 mW           70.3 mW
placed cells (sign-off's count)        76,222            77,288
cells at synthesis                     73,559            73,559
cell area                              10,253.7 um2      10,367.4 um2
wire length                            472,554 um        474,120 um
DRC judged / stock markers             0 / 60,499        0 / 60,712
LVS nets open                          0 of 76,931       0 of 77,327
=====================================  ================  ================

TNS is 0 everywhere, and setup counts the output budgets too.  These moved
by more than 2%:

* Setup at SS lost 1.7 ps on the same path as in release 1.0,
  ``u_param_unit.over_im_12[6]`` to ``u_param_unit.u_s_ri.sum_high[10]``.
  The spares and the different hold buffers moved its cells and wires.
  The shift and capture figures are 10 ns paths and keep 355 ps.
* Hold has a new worst path at SS and TT: ``scan_in[4]`` into the SI pin
  of ``u_lane_math.g_product[6].u_mult.carry[17]``, the first stage of
  chain 4, at +4.8 ps (SS), +7.0 ps (TT) and +5.8 ps (FF).  It is a port
  path under the scan ports' input delay, and the spares' extra stages
  moved this flop to the head of chain 4.  The ECO's scans on the routed
  database did not list it, so it stood above the 5 ps margin there.  It
  came out 0.39 ps lower at SS after the ECO, through a clock root net and
  two neighbouring nets that the ECO's route changed (see Hold of chain 4's
  first hop below).  The ECO
  margin is 5 ps in every corner, and release 1.0's +6.2 ps at FF was
  the margin that its layout happened to leave, not a target.  Its twin
  on chain 1 (``scan_in[1]`` into ``u_param[0].u_ram.u_collar.fail_addr[4]``)
  was a -5.9 ps miss before the ECO and got a delay cell.
* The worst slew fell by 3%, since the ECO moved three drivers to SLVT.
* The clock-pin slew fell by 11%, and the port registers' spread grew by
  13% to 42.7 ps, inside the 47.05 ps limit.  Both come from a tree built
  over 67 more flops, whose mean arrival at SS rose from 279.8 to 284.5 ps
  while the earliest port register (``u_pass_queue.entry[347]``) stayed
  at 241.8 ps.
* Cells rose by 1.4% and cell area by 1.1% (113.6 um2): the 804 spare
  cells (85 um2) and 262 more repair and tree buffers.

Spare islands
-------------

``flow/spares.tcl`` placed 67 islands of 12 cells, 804 spare cells: 63 on
the grid over the two arms, after three points moved off a macro or a
channel landed next to another island, and 4 at the closed ends of macro
channels.  Before any cell was created, the farthest row point lay 20.9 um
from an island.  The spare check on the final database (19 of 19) gives
each kind's farthest functional cell:

::

   ok    67 spare islands, 804 spare cells, 76484 functional cells
   ok    spare inv: within 25 um of every functional cell (farthest 22.8 um, _066317_; 0 beyond)
   ok    spare tie: within 25 um of every functional cell (farthest 22.5 um, _066310_; 0 beyond)
   ok    spare sdff: within 25 um of every functional cell (farthest 22.0 um, _066310_; 0 beyond)
   ok    every spare input on its island's tie cell, flops' scan and clock pins aside (0 not)
   ok    no spare gate output drives a net (0 do)
   ok    every spare flop on the free clk branch, no clock gate or mux on the way (0 not)

Without island 00 in the lower-left corner, the island whose loss hurts
most, a cell lies 31.2 um from the next island and every kind fails
(``make check-spares-removed``, which passes when the check fails).  Run by
hand once on the placed database, the check also failed on a spare flop
moved to ``u_input.data_clk``, a NAND input moved to ``scan_en`` and an
inverter output driving ``scan_en``.

The spare table (``build/views/qrd_spares.csv``) holds 804 rows; its first
island is:

::

   island,x_um,y_um,cell,kind,master
   00,11.12,12.10,spare_00_ao21,ao21,AO21x1_ASAP7_75t_L
   00,11.12,12.10,spare_00_buf,buf,BUFx2_ASAP7_75t_L
   00,11.12,12.10,spare_00_buf_slvt,buf_slvt,BUFx2_ASAP7_75t_SL
   00,11.12,12.10,spare_00_hold1,hold1,HB1xp67_ASAP7_75t_L
   00,11.12,12.10,spare_00_hold2,hold2,HB2xp67_ASAP7_75t_L
   00,11.12,12.10,spare_00_inv,inv,INVx1_ASAP7_75t_L
   00,11.12,12.10,spare_00_nand2,nand2,NAND2x1_ASAP7_75t_L
   00,11.12,12.10,spare_00_nor2,nor2,NOR2x1_ASAP7_75t_L
   00,11.12,12.10,spare_00_oa21,oa21,OA21x2_ASAP7_75t_L
   00,11.12,12.10,spare_00_sdff,sdff,SDFHx1_ASAP7_75t_L
   00,11.12,12.10,spare_00_tie,tie,TIELOx1_ASAP7_75t_L
   00,11.12,12.10,spare_00_xor2,xor2,XOR2x1_ASAP7_75t_L

The 67 spare flops went into the chains by placement, five or six to a
chain:

==========  =====================  =====================
Chain       Release 1.0 stages     Release 1.1 stages
==========  =====================  =====================
0, 1        672                    677
2 to 8      671                    677
9, 10       671                    676
11          671.5                  676.5
==========  =====================  =====================

The chains differ by one stage, there are nine lockup latches as before, and
the longest hop is 49.1 um (49.5 um in release 1.0), from
``spare_37_sdff`` into ``u_matrix[3].u_ram.u_collar.write_q`` on chain 11.
The scan shift simulation passed on all 12 chains of the final netlist.

Outline and pins
----------------

The pin tables that ``make views`` wrote from both releases' final
databases (``qrd_pins.csv``, ``qrd_pins_chip.csv``, ``qrd_pins_detect.csv``
and ``qrd_pins_regfile.csv``: every signal pin with its direction, layer,
edge and centre) are equal byte for byte.  ``signoff``'s ``[frozen]``
check, against ``signoff/release-1.0-pins.def`` written from release 1.0's
final database, passed its pins, pin order and outline items in the run.
The bump position is not in the database: ``BUMP_*`` in ``flow/config.mk``
and the ``[power]`` sources in ``signoff/qrd.toml`` are those of
``bb98fc9``.

Worst paths
-----------

``make worst-paths`` ran at the end of the run on the final database and
its extracted SPEF, one session for each mode and corner.  The three
worst paths are the same in func, bist and tap for setup, and the same in
every mode for hold.  Stages are the cells with an output on the data
path, the launching register or the port's buffer included.

.. list-table::
   :header-rows: 1

   * - Modes
     - Check
     - Startpoint
     - Endpoint
     - Slack (ps)
     - Stages
   * - func, bist, tap
     - setup, SS
     - ``u_param_unit.over_im_12[6]``
     - ``u_param_unit.u_s_ri.sum_high[10]``
     - +14.9
     - 15
   * - func, bist, tap
     - setup, SS
     - ``u_param_unit.over_re_12[9]``
     - ``u_param_unit.u_s_rr.sum_high[22]``
     - +20.4
     - 17
   * - func, bist, tap
     - setup, SS
     - ``u_param_unit.over_im_12[6]``
     - ``u_param_unit.u_s_ii.sum_high[21]``
     - +24.5
     - 14
   * - every mode
     - hold, FF
     - ``scan_in[4]``
     - ``u_lane_math.g_product[6].u_mult.carry[17]`` (SI)
     - +5.8
     - 2
   * - every mode
     - hold, FF
     - ``u_param_unit.total_zero_pipe[0][10]``
     - ``u_param_unit.shift_s_pipe[0][46]`` (SI)
     - +7.1
     - 1
   * - every mode
     - hold, FF
     - ``u_param_unit.r_im_14[23]``
     - ``u_param_unit.shift_a_pipe[0][52]`` (SI)
     - +7.2
     - 1

Hold of chain 4's first hop
---------------------------

The hold path from ``scan_in[4]`` into the SI pin of
``u_lane_math.g_product[6].u_mult.carry[17]`` was timed in shift, one
corner a session as ``make worst-paths`` reads them, on the routed database
before the ECO (``5_2_route.odb`` with ``5_2_route.spef``) and on the final
one (``6_final.odb`` with the views' ``qrd.spef``).  The final sessions
give sign-off's figures.  The hop had +5.21 ps at SS and +6.17 ps at FF
before the ECO, so the ECO took 0.39 and 0.33 ps from it.  The same
sessions on ``5_3_eco.odb``, extracted as the ECO stage extracts, and on
``6_final.odb`` extracted the same way give the final figures to 0.1 fs,
so fill and the views' extraction add nothing.  Each session ran through
``make tcl`` on the release build folder, read the corner's Liberty, the
database, its SPEF, ``constraints/shift.sdc`` and ``constraints/ports.sdc``
with propagated clocks, and reported:

::

   report_checks -path_delay min -from [get_ports {scan_in[4]}] -format full_clock_expanded \
     -fields {slew cap input_pins fanout} -digits 4

The hop is a port buffer at the left edge (``input551``) and 125 um of
wire on M3 to M6 (``net550``) to the flop near the lane.  Its input delay of
0 ps is referenced to the clock pin of the register nearest the mean clock
arrival, and the report shows that pin as the launch.  At SS:

::

   before the ECO
   264.8656 ^ u_param_unit.norm_a_pipe[0][170]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   321.4424 v u_lane_math.g_product[6].u_mult.carry[17]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
   300.7399 ^ u_lane_math.g_product[6].u_mult.carry[17]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     5.2074   slack (MET)

   final
   264.6470 ^ u_param_unit.u_newton.u_error_mult.sum_high[23]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   321.0727 v u_lane_math.g_product[6].u_mult.carry[17]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
   300.7482 ^ u_lane_math.g_product[6].u_mult.carry[17]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     4.8167   slack (MET)

=======================================  =========  ========  =========  ========
Term (ps, fF)                            SS before  SS after  FF before  FF after
=======================================  =========  ========  =========  ========
mean clock arrival at the registers      284.62     284.44    167.53     167.32
clock at ``clkbuf_1_0_0_clk_regs/A``     77.41      77.14     45.65      45.35
launch, clock at the reference register  264.87     264.65    156.55     156.34
``input551`` delay                       41.04      40.92     19.11      19.06
``net550`` wire capacitance              15.93      15.82     15.93      15.82
``net550`` wire delay                    14.74      14.70     14.23      14.19
slew at the SI pin                       68.05      67.79     52.37      52.21
data arrival                             321.44     321.07    190.38     190.08
clock at the flop                        300.74     300.75    172.52     172.53
library hold time                        7.50       7.51      3.70       3.72
slack                                    +5.21      +4.82     +6.17      +5.83
=======================================  =========  ========  =========  ========

Two terms moved, the launch and the data wire, and neither through a change
on the hop itself.  ``net550`` and the port's net kept every wire, and the
flop's clock moved by 0.01 ps.

The launch moved 0.22 ps earlier at both corners.  The ECO unrouted 125
signal nets, but the wires of 143 nets differ between ``5_2_route.odb`` and
``5_3_eco.odb``.  Among them are 17 clock nets, which the ECO never
unroutes and which its detailed route changed while it cleared its
violations.  One is ``clknet_0_clk_regs``, the root net from
``clkbuf_0_clk_regs`` to the buffers of both halves of the tree, whose wire
delay to ``clkbuf_1_0_0_clk_regs`` fell from 2.39 to 2.03 ps at SS.  The
registers of that half get their clock about 0.27 ps earlier and the mean
arrival fell by 0.18 ps (0.21 ps at FF), so the port budgets took another
register as reference, 0.22 ps earlier than the last.  Chain 4's first flop
sits on the other half, behind ``clkbuf_1_1_0_clk_regs``, so its capture
did not move.

The port buffer and the wire became 0.15 ps faster at SS (0.09 ps at FF).
The ECO routed again the nets ``net547`` and ``net548``, the hops of
``scan_in[1]`` and ``scan_in[2]`` from the port buffers beside
``input551`` into the two new delay cells, and both pass ``net550``
closely.  The extracted capacitance of ``net550`` fell by 0.11 fF, all of
it in the part to ground.

The ECO's scan reads both corners in one session, which picks the
reference register across both, and there the hop had +5.41 ps at SS and
+6.36 ps at FF on the routed database, 0.41 ps above the margin, so it was
not listed.  The ECO stage times nothing after its own route.  The hop
remains at +4.8 ps at SS, inside the 5 ps ECO margin and above the 0 ps
that sign-off requires.

Views written twice
-------------------

``make views`` wrote the six Liberty views from 02:33 to 02:34 and the
five SDC views from 02:36 to 02:38, and ``make check-views``, among the own
checks of ``make signoff``, wrote all eleven again from 03:04 to 03:08.  The
settings are the same in both makes (``make -p`` gives equal
``VIEWS_ODB``, ``LIBS_SS``, ``LIBS_FF`` and ``VIEW_INPUTS`` with and
without ``CHECK_ODB`` and ``FLOORPLAN_ODB``).  The cause is a stamp input.
The stamp of a Liberty or SDC view hashes ``build/views/qrd.spef``, but its
rule depends only on ``VIEWS_ODB``, so under ``make -j4`` of a clean build
the stamps were written while the SPEF was still being extracted, and
``flow/stamp.sh`` recorded its name without its content.  The next make
found the SPEF, the stamps changed, and the views were older than their
stamps.  The run's stamps show it: those of the LEF, netlist, SPEF and pin
views, which do not read the SPEF, carry 02:31, and the eleven others
03:03.  The stamp of ``qrd_func_ss.lib``, recomputed with the build's
arguments, begins with ``c063c1e6`` without the SPEF and with
``7e46e795`` with it, as the one that the run left does.  On a clone of ``cb1d657`` whose view sessions
only copied the run's views, ``make -j4`` of the eleven views and then the
same make with the own checks' variables repeated it:

::

   Prerequisite 'build/views/stamps/liberty_func_ss' is newer than target 'build/views/qrd_func_ss.lib'.
   Must remake target 'build/views/qrd_func_ss.lib'.

The first writing was overwritten, but the run's listing gives each file
the size of the second, and a third writing of ``qrd_shift_ss.lib`` from
the run's database and SPEF is equal byte for byte to the one kept.  The
smallest fix, not applied, makes the stamp wait for the view's further
inputs, and on the clone the second make then wrote nothing:

::

   --- a/flow/views.mk
   +++ b/flow/views.mk
   @@ define view_rule
   -$(VIEWS_STAMPS)/$(1): $(VIEWS_ODB) FORCE
   +$(VIEWS_STAMPS)/$(1): $(VIEWS_ODB) $(6) FORCE
            @flow/stamp.sh $$@ $(VIEW_INPUTS) $(2) "$(3)" $(4) $(6)

Trial build
-----------

Before the release run, the spares were built once in a scratch build at
commit ``747a436`` (the spares and the shared global-route repair, with
release 1.0's Liberty copies).  Global routing had no overflow and every
mode's report passed.  Detailed routing ended clean in 81 min at 25.8 GB.
Its ECO stage, which found a -0.3 ps hold miss on a scan hop, was stopped so
that it would not run beside the release's detailed route, and the routed
database went to fill and GDS without it.  ``signoff run --only`` passed
16 checks on it: lock, design, size, equiv, rtl, structure, crossings,
frozen, placement, macros, grid, routing, lvs, drc, clocks and sdc.  So the
spares needed no entry in the sign-off configuration.

Not checked
-----------

Antennas (the kit has no antenna rules in sign-off), DRC on the windows
that the deck did not draw, and the register files' layout, which the kit
does not have.  The register files' timing is typical only.
