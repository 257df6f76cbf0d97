Floorplan, clocks and power
===========================

The block is one flat level on an L-shaped die, a 2:1 rectangle with the
top-right third of its width and half of its height notched out for the
register file.  The operand stream and the R rows leave through the two
notch edges, the rotation parameters through the bottom edge, and the issue,
TAP and scan pins through the left edge.  The eleven register-file macros
wrap the inside corner of the L, and the parameter unit and the rotation
lane fill the space below and to the left of that corner, where all nine
read paths meet.  Signals are routed on M1 to M7, and M8 and M9 carry only
power.

The scripts that build the floorplan are ``flow/floorplan.tcl``,
``flow/macros.tcl``, ``flow/tapcell.tcl``, ``flow/pins.tcl`` and
``flow/pdn.tcl``, with their settings in ``flow/config.mk``.  They find the
macros and ports by name and master, so the floorplan follows ``SLOTS``.
``scripts/check_floorplan.py`` holds a placed database to the rules below.

Outline
-------

The die is W by H with W = 2H, and the notch is W/3 wide and H/2 tall.  The
core is the L shrunk by the core margin m on every edge, the two notch edges
included, so its area is

.. code-block:: text

   A_core = (W - 2m)(H - 2m) - W H / 6

The margin is 2.16 um, which is 8 rows of 0.27 um and 40 sites of 0.054 um.
H is a multiple of 1.62 um, so that H/2 is a whole number of rows and W/3 a
whole number of sites, and every edge of the L lies on the row and site
grid.  ``flow/floorplan.tcl`` sizes H from the netlist at the specification's
54% of the core for cells and macros together, and takes it to the nearest
step, so that the die keeps within the outline at that utilization.  The
figures below are those of release 1.0 (``runs/release-1.0.rst``), whose
floorplan read the netlist with its scan flops swapped in.

=====================================  ====================
Quantity                               Release 1.0
=====================================  ====================
die W x H                              243.0 x 121.5 um
notch (W/3 x H/2)                      81.0 x 60.75 um
inside corner of the die               (162.0, 60.75) um
core margin m                          2.16 um
core of the L                          23,047.8 um2
standard cells at the floorplan (LEF)  9,871.5 um2
macros (nine 64x64, two 128x64)        2,668.5 um2
utilization at the floorplan           54.4%
utilization placed (taps, no fill)     56.6%
=====================================  ====================

Macros
------

A 64x64 macro is 8.36 by 28 um and a 128x64 macro 8.36 by 33.6 um, each with
all of its signal pins on the left edge (M4) and its supply pins as M4 bars
across its width.  Every macro stands upright.  The macros are placed in
mirrored pairs.  The left macro of a pair is mirrored about the y axis (MY),
so that its pins face the pins of the right one (R0) across a 7 um channel,
which holds the BIST collar, the BIST muxes and up to five hold buffers on
each input of both macros.  The channel opens downwards, towards the lane.

==========================  ===================================================
Macros                      Place
==========================  ===================================================
``u_matrix[0]`` to ``[3]``  two pairs under the notch's horizontal edge, the
                            first pair flush with the right core edge, 6 um
                            between pairs, their tops 4.32 um below the notch's
                            core edge to leave a band for the R output and the
                            R port buffers
``u_matrix[4]`` to ``[7]``  two pairs along the top core edge, the right pair
                            16 um left of the notch's core edge to leave a band
                            for the input unit beside the operand pins
``u_pivot``                 at the inside corner, R0, its right edge on the
                            notch's vertical core edge and its top level with
                            the lower pairs, pins towards the lane
``u_param[0]``, ``[1]``     one pair on the bottom core edge, its right edge
                            24 um left of the inside corner, beside the
                            ``rot_*`` pins
==========================  ===================================================

The matrix macros are taken from ``u_matrix`` in index order, half of the
pairs (rounded up) going under the notch and the rest along the top edge.
The channel is sized from the wrapper's own logic.  A wrapper synthesizes
to about 315 cells and 30 um2, so a pair needs about 60 um2 of the 140 um2
of rows that a channel keeps.  A 64x64 macro has 142 inputs, and if each
took the five hold buffers of about 0.09 um2 that the macro's hold time
of 50 ps (the same at every corner) can need, a pair would add about
125 um2.  The channel is therefore full once hold is repaired, and the
remaining buffers sit at its mouth, which opens towards the lane.

``place_macro`` puts every macro's pins on M4 tracks; where that lifts a
macro past the top core edge it is moved down by one M4 pitch.  Rows end
1 um short of every macro, which is the halo kept free of cells, so each
channel keeps 5 um of rows.

Pins
----

Each pin is a 0.3 um stub on a routing track, reaching into the core from
its edge of the L.  Buses are placed in index order.

=====================  =====================  ======  ========  ===========
Ports                  Edge                   Layer   Pitch     Span
=====================  =====================  ======  ========  ===========
``opnd_*`` (70)        notch, vertical        M4      0.576 um  40 um,
                                                                centred
``rrow_*`` (71)        notch, horizontal      M5      0.672 um  47 um,
                                                                centred
``rot_*`` (55)         bottom, left of the    M5      0.672 um  36 um
                       parameter macros
``clk``, ``rst_n``     bottom, middle         M5      2.688 um
``op_*``, ``tap_*``,   left, in this order    M4      0.576 um  28 um,
scan and test (49)     from the top                             centred
=====================  =====================  ======  ========  ===========

Clocks
------

=======  ===========  =====================  ================================
Clock    Source pin   Period                 Registers
=======  ===========  =====================  ================================
clk      ``clk``      941 ps, 10 ns in scan  core, the eleven macros, and the
                                             TAP in test mode
tck      ``tap_tck``  20 ns                  TAP, through the test clock mux
=======  ===========  =====================  ================================

The ``clk`` and ``rst_n`` pins sit at the middle of the bottom edge, below
the rotation lane and between the parameter unit on the left and the macro
pairs on the right, so the tree's trunk reaches both halves of the L.  In
test mode the test clock mux feeds the TCK branch from ``clk``.

Each mode has its own constraint file in ``constraints/`` (``func``,
``bist``, ``tap``, ``shift``, ``capture``) with its clocks and case
analysis, and every mode then reads ``constraints/ports.sdc`` with the
derates, the port budgets and the bounds on the crossings.  In ``func``,
``bist`` and ``tap``, ``rst_n`` is asynchronous and bounded to one ``clk``
period with its hold cut; in ``shift`` and ``capture``, where scan drives it
past its synchronizer, it has the scan inputs' budget with setup and hold.
The TCK and core domains cross under a bound of one core cycle in each
direction.
Placement and repair read ``constraints/flow.sdc``, which holds
``test_mode`` at 0 and leaves ``scan_en`` free, so that shift paths are
repaired too.

Clock tree
----------

The tree is built by ``flow/cts.tcl`` from the clk pin at the middle of the
bottom edge, with a BUFx12 root and BUFx4 and BUFx8 buffers, in clusters of
at most 16 sinks within 30 um, and its wires estimated at M5's resistance,
since the tree is routed on M4 and above.  The builder gives every sink that
is not a register (the macros' clock pins, the four clock gates and the test
clock mux) a short tree of its own, which on this block arrived up to 170 ps
ahead of the registers' mean.  The flow therefore takes the macros' clock
pins off the clk net before the tree is built, and afterwards
``flow/clock_balance.tcl`` moves each clock gate, the mux and a BUFx8 for
each macro's two clock pins to a net of the register tree:

#. The delay below each moved pin is measured: from a gate's clock pin to
   the mean arrival at its registers, from the TCK input of the mux to the
   TAP's registers, and for a macro's buffer an estimate of 75 ps.
#. The net is chosen whose arrival, plus 0.3 ps/um of wire to the pin and
   the delay below, lies nearest the registers' mean arrival, within 90 um.
#. The delay from that net down to the registers is measured again as it
   stands, and the choice is repeated, three passes in all.

The registers below a pin or a net are found from each register's clock
branch, traced up through buffers and inverters to the clk port, a clock
gate or the test clock mux by ``flow/clock_branch.tcl``, the procedure from
which the chain check also takes its clock branches.  The builder's branch
for those pins then drives nothing and is removed.  The mux's clk input
cannot be timed in the flow's mode, where ``test_mode`` is 0, so its TCK
side stands in for the delay that the TCK branch adds in test mode.  Port budgets count from the registers' mean arrival, so the
constraints are read again once the tree is built, and setup and hold are
then repaired at both corners, with the kit's HB delay cells freed for hold.

Repair by mode and routing
--------------------------

Every repair before the tree, and the first one after it, reads the flow's
mode (``constraints/flow.sdc``), in which the TAP runs on TCK.  In shift
and capture the test clock mux puts the TAP on ``clk``, so paths from the
TAP into the core, and from the TAP's ports, which count from the ``clk``
pin in those modes, become ordinary paths with a hold check.  An OpenSTA
session cannot change its constraints (``read_sdc`` only adds), so
``flow/mode_hold.tcl`` repairs hold for each mode in ``HOLD_MODES``
(capture, then shift) in a session of its own, once after the tree on
placement estimates and once after global routing on its parasitics.

In shift, ``scan_en`` holds every clock gate open.  The kit's clock gate
cells have a falling-only clock arc whose condition is then true, and
OpenSTA drops the default arc, the only one with a rising edge, when a
conditional arc between the same pins is enabled.  The flow's run-time
copies of the kit's Liberty leave that condition out, as sign-off's do, so
that the registers behind the gates are timed and repaired in shift like
every other register.

Global routing (``flow/grt.tcl``) holds back capacity on each layer for pin
access and vias (0.5 on M2, 0.4 on M3, 0.3 on M4, 0.2 above), then repairs
slew and capacitance with 20% margins on the global route's parasitics,
because detailed routing lengthens nets, and then setup (10 ps margin) and
hold (10 ps margin).  After the test modes' hold buffers,
``flow/grt_final.tcl`` reads the functional constraints again, repairs what
the buffers broke with the same sequence (``flow/grt_repair.tcl``, with a
10% cap on hold buffers where the first pass allows 30%), and repairs
antennas.  Each mode is then reported on
``5_1_grt``, and a hold miss in any mode stops the flow before detailed
routing, which starts only from a global route without overflow.

ECO on the routed database
--------------------------

The last violations are fixed on the routed database by a scripted stage
that ``make`` runs every time, and that keeps the database unchanged when
it finds nothing:

#. ``flow/eco_extract.tcl`` extracts the routed parasitics.
#. ``flow/eco_scan.tcl`` reads them in each of the five modes, one session
   a mode, and lists every hold endpoint within 5 ps of a miss, every pin
   over 97% of the slew limit or over the capacitance limit, and every setup
   miss (``eco_MODE.tsv`` in the reports).
#. ``flow/eco.tcl`` first moves the driver of each slew net to the SLVT
   flavour of the same cell, which has the same footprint and pins, so no
   wire changes, and times the net again on the extracted parasitics.  If
   nothing else is left, the stage ends there.
#. Otherwise it locks every placed cell, puts the smallest HB delay cells
   that cover each hold miss ahead of its endpoint, and moves the driver of
   each net still over the limit less the margin, and of each capacitance
   net, to the size of its function at least twice as strong (or adds a
   buffer where there is none).  Only the new and resized cells are
   legalized.  The wires of every net on them, and on every cell within
   1 um of them, are removed, and the incremental global route and detailed
   routing route those nets again.  A pin left without an access point
   (DRT-1231) has its cell's wires removed and the router runs again, three
   times at most.  Setup misses are reported but not repaired here.

Scan chains
-----------

The flops are swapped for the kit's scan flops before placement
(``flow/scan_swap.tcl``): SDFHx1 for every rising-edge flop and SDFLx1 for
the falling-edge TDO flop, with SE on ``scan_en``.  The four flops of the
reset synchronizers stay plain.  The chains are stitched after global
placement (``flow/scan_stitch.tcl``), so the order follows the placement that
the timing-driven placer chose, and detailed placement and repair then see
the scan nets.

The order is one closed loop over the scan cells of the free ``clk``
branch.  It runs in stripes across the upper arm of the L from the top down
and then across the lower arm, 12 stripes to each arm and each stripe in the
opposite direction to the last, and it returns up a 6 um band along the left
edge.  Because each arm has an even number of stripes, the loop never runs
across the notch.  Each gated branch (``u_input.data_clk``, ``pivot_clk``,
``u_pass_queue.storage_clk``, ``u_r_output.storage_clk``) is snaked on its
own, across its longer side in an even number of 4 um stripes, so that it
ends one short side away from where it starts, and is spliced into the loop
where that adds the least wire.  The loop is opened next to the TDO flop, the
TCK branch's flops follow in nearest-neighbour order, and the TDO flop ends
the last chain.  The loop is then cut into 12 pieces of equal length.

A lockup latch (``scan_lockup_<chain>_<n>``) stands wherever consecutive
stages sit on different branches, which with this order happens only where
a gated branch or the TCK branch begins or ends.  A synchronizer's first
stage may feed only its second stage and the next scan input, so it never
ends a chain or launches into a lockup latch; where the order would do that,
it trades places with the cell before it.

Spare cells
-----------

Spare cells let a logic fix be made in metal alone, on the base layers of a
released layout.  They are placed in islands by ``flow/spares.tcl`` after
global placement and before scan stitching, so that legalization, the tree
and the chains see them like every other cell.  The islands do not count
toward the starting utilization, and the outline is that of release 1.0.

A fix in this block is usually a changed condition or select term, an
inverted or gated enable, or one more state bit.  Each island therefore
holds one cell of each of these kinds, at sizes that synthesis may use:

==========  =====================  ==============================================
Kind        Cell                   Use in a fix
==========  =====================  ==============================================
inv         INVx1                  inverted condition
buf         BUFx2                  isolation, a second load on a changed net
nand2       NAND2x1                gating term
nor2        NOR2x1                 gating term
xor2        XOR2x1                 compare, parity, conditional inversion
ao21        AO21x1                 select term of a mux or an enable
oa21        OA21x2                 select term of a mux or an enable
sdff        SDFHx1                 one more state bit, scanned
buf_slvt    BUFx2 (SLVT)           a patched net across 25 um at speed
hold1       HB1xp67                hold delay, about 11 ps at FF
hold2       HB2xp67                hold delay, about 17 ps at FF
tie         TIELOx1                drives every spare input of the island
==========  =====================  ==============================================

The delay cells are the kit's hold cells, which the flow already uses for
hold repair.  They are kept because a patch between two flops next to each
other can break the +6.2 ps of hold left at FF, and a metal-only change can
neither add nor resize a cell.  The SLVT buffer drives a patched net that
runs the whole reach and back (50 um, about 9 fF at 0.17 fF/um) within the
slew limit.

Every input of a spare gate is on the island's own TIELOx1, never on a rail,
so that a fix cuts it free in metal.  Gate outputs are left open.  The gates
and the tie cells are dont_touch, so no repair uses, resizes or removes
them.  The spare flip-flop has its D input on the tie cell and its clock pin
on ``clk`` before the tree is built, so the tree builder balances it with
the free branch, and it is stitched into the chains by placement.  It is
not dont_touch, because the tree builder stops on a flop that may not be
touched.  Cells are named ``spare_<island>_<kind>``.

A fix must reach its spare cells in 25 um (Manhattan), so that a patched net
stays short enough for the cells above.  On a square grid of pitch p the
farthest point of the core lies p from the nearest grid point, so the pitch
is 18 um, and the remaining 7 um cover legalization and the islands moved
off the macros.  Each arm of the L gets its own grid of three rows, 13
columns in the lower arm and 9 in the upper one.  A grid point on a macro,
its halo or a macro channel moves to the nearest free row, and is dropped
where that row already holds an island within half a pitch.  A channel that
ends on the core edge gets an island at that end, because a cell there can
be 28 um from an island at the channel's mouth.  Before any cell is
created, the script measures every row point against the islands and stops
where one lies farther than 21 um.

=====================================  ====================
Quantity                               Value
=====================================  ====================
grid islands, after moves and drops    63
islands at closed channel ends         4
islands                                67
cells per island                       12
spare cells                            804
farthest row point from an island      20.9 um
=====================================  ====================

The project's spare check (``scripts/check_spares.py``, ``make
check-spares``) holds every placed functional cell to an island of each kind
within 25 um, every spare input to its island's tie cell, every spare gate
output to no load, and every spare flop to ``clk`` through tree buffers
alone.  ``make check-spares-removed`` runs it on a copy of the database
without the island whose loss leaves a cell farthest from the others, where
it must fail.  ``make views`` writes the spare table from the final
database.

Metal-only change
-----------------

Release 1.2 was made on release 1.1's final database with spare cells and
wiring alone.  From release 1.3 on, ``make signoff`` lays out the RTL in
full, so the scripts of this section stay in the tree outside the build and
CI, and run as described here at release 1.2's commit ``60705ea``.  The base
is release 1.1's own tree, taken from commit
``cb1d657`` into ``build/base`` and built there by its own flow at 8
threads, since detailed routing repeats exactly only at a fixed thread
count (``flow/base.mk``).  The build stops when the rebuilt final netlist
or DEF differs from the checksums of release 1.1's release run
(``eco/release-1.1.sha256``).

The change is found, not written by hand.  An equivalence run of the base's
final netlist against the new RTL's synthesized netlist lists the registers
whose next state differs (``make build/eco/changed_points.txt``).  The
patch script ``eco/patch.py`` then maps the smallest logic that gives those
registers their new inputs onto the spares nearest the loads and pins:

==========================  =================================================
Change                      Patch on the base
==========================  =================================================
reserved op bits            a spare buffer on each of ``op_code[11:4]``, a
                            tree of four NOR2, two NAND2 and one NOR2, and an
                            OA21 (A2 left on the tie) between ``op_code[12]``'s
                            port buffer and the repeater that feeds the four
                            op queue entries
IDCODE version              an AO21 and a NAND2 with an OA21 on the D inputs
                            of bits 29 and 28 of the TAP's data register,
                            fed by two existing nets whose AND is the IDCODE
                            capture condition
==========================  =================================================

The reserved inputs reach the op queue under the decoded ops' 518 ps input
delay, so their tree is placed for speed.  Each pair of neighbouring pins
enters the buffer and the SLVT buffer of the island nearest to it, where
the pair's NOR gate sits too, and every later gate takes the free island
that keeps the wire from its inputs and on to the repeater shortest.  A
first trial that picked islands by the midpoint of a gate's inputs alone
zig-zagged between rows and missed setup by 54.5 ps.

The two TAP nets are found by value: the script evaluates every net of the
two registers' input cones over every pattern of their inputs, with the
Liberty functions of the cells, and takes the pair whose AND equals the
difference between the base's and the new netlist's next state.  It checks
every patched register's next state against the new netlist in the same
way, and stops unless the new logic reaches exactly the changed points.
Spare cells and tie nets that it uses lose dont_touch only while they are
rewired.

The patched nets are routed in a scratch database read from a run-time
copy of the patched DEF in which every other net's wiring is FIXED
(``eco/route.py``).  The router reads such a net as fixed, so it neither
rips up nor reroutes it, while its wires stay ordinary net shapes whose
corners the router's rule checks see.  The release 1.2 rehearsal had held
the other nets as special nets instead, whose shapes the router does not
hold its corners to: it reported no violation and left 10 corner spacings
on M2 and M3 (``runs/patch-trial.rst``).  The patched nets' wires alone
are then copied into the patched database (``eco/splice.py``), on M2 to
M7, which stops unless every other net's wires in the scratch database are
equal to the patched database's.  Last the router's rule check
(``drt::check_drc``) runs in windows around the patched nets of the
spliced database, three times with windows of different margins, since a
violation across a check tile's edge can go unseen in one pass
(``eco/drc_check.py``); the stage stops on any violation between a patched
net and another net.  On the rehearsal's database that check found the
same 10 corner spacings as sign-off's routing check.  No cell is added, moved,
resized or swapped, and no later stage places, buffers, fills or repairs.
``[frozen]`` in the sign-off configuration keeps the base layers, pins, pin
order and outline against the rebuilt base, and ``make mask-list`` lists
the mask layers that differ between the two releases' GDS.

Power grid
----------

=======  ==========  =========  ===========  ==================================
Layer    Width       Spacing    Pitch        Pattern
=======  ==========  =========  ===========  ==================================
M1, M2   0.018 um               0.54 um      rails on the rows
M5       0.12 um     0.072 um   5.4 um       vertical, 2.7 um over the macros'
                                             columns and over the 60 um left of
                                             the inside corner
M6       0.288 um    0.096 um   5.4 um       horizontal, 2.7 um over the
                                             macros' rows and below the notch
M7       0.544 um    0.48 um    10.8 um      vertical
M8       2.0 um      1.125 um   6.25 um      horizontal over the whole L
M9       4.0 um      1.0 um     10 um        vertical over the whole L
=======  ==========  =========  ===========  ==================================

The core M5 straps cross the macros and land on their M4 supply bars.  The
V6 arrays between M6 and M7 use a cut pitch of 0.078 um and the V8 arrays
between M8 and M9 one of 0.114 um, because the default arrays break the
cut spacing rules.  M8 and M9 carry no signals.  M8 is held to 2.0 um by
the LEF's maximum width, so it gains its metal from a finer pitch, while
M9 straps are twice as wide.  Both pitches divide the bump pitch, so the
pattern repeats under every bump: a VDD strap left of (below) the bump's
centre and a VSS strap right of (above) it.

The bumps stand at a 50 um pitch with VDD and VSS alternating in both
directions.  The block places the array with a VDD bump at (5.0, 9.5) um
from the die's lower-left corner.  On the 243.0 x 121.5 um die this gives
the left arm three bump rows (y = 9.5, 59.5 and 109.5 um) and the right arm
two, so no band wider than 12 um lies beyond the outer rows.  The columns
(x = 5, 55, 105, 155 and 205 um) put the top macro row between a VDD bump
at x = 105 um and a VSS bump at x = 155 um, each about 25 um from the
macros' clock buffers, and the right arm's macro row between
the two rows of the column at x = 205 um.  A bump feeds the block where its
centre lies over the L, which gives seven of each.

=====  ====================================================================
Net    Bump centres (um)
=====  ====================================================================
VDD    (5, 9.5), (5, 109.5), (55, 59.5), (105, 9.5), (105, 109.5),
       (155, 59.5), (205, 9.5)
VSS    (5, 59.5), (55, 9.5), (55, 109.5), (105, 59.5), (155, 9.5),
       (155, 109.5), (205, 59.5)
=====  ====================================================================

A bump feeds every M9 strap of its net whose centre line lies under its
16 um pad, at points 2 um apart along the strap.  The IR stage derives
these points from the database and writes them as the ``[power]``
sources of the sign-off configuration (``power_sources.toml`` in the
reports), and it stops when the configuration lists other points, so both
analyses feed the grid at the same places.  The flow gives M8 and M9 the
sheet resistance of M7 (0.4 ohm a square), which is what sign-off uses,
because the platform gives them none.

The specification allows 3% of static drop at 1.25 times the larger of the
full-load and scan-shift power, which is 2.4% (16.8 mV at 0.70 V) at the
power itself.  The larger of the two is the workload's.  The macros count
with the specification's 3 mW for each 64x64 and 4 mW for each 128x64
macro.  Their Liberty views also charge a fixed energy on every clock
edge, so power analysis reads a copy of each view with its internal power
removed (``flow/macro_view.py``, written to ``build/flow/macros/`` by
``make macro-views``).

Switching activity
------------------

The IR stage and the scan-shift power check read switching activity from
the project's own simulations, which ``make activity`` runs in Verilator
(``tests/power/activity_sim.py``) and writes as SAIF files to
``build/flow/activity/``.

=================  =====================  ==================================================
File               Netlist                Stimulus
=================  =====================  ==================================================
``workload.saif``  synthesized            the testbench's workload run, which is also the
                   (``1_synth.v``)        sign-off power check's run (the ``[power]`` table
                                          names none, so the run named workload), with
                                          ``clk`` at 941 ps, over the whole run (18,669
                                          cycles, 17.57 us)
``shift.saif``     final (``6_final.v``)  2,000 cycles of random data shifted through all
                                          12 chains at 10 ns, from a random start state
=================  =====================  ==================================================

The workload runs on the RTL, and every change at the block's inputs is
recorded with its time and replayed on the netlist, where the activity is
dumped.  The replay is needed because Verilator 5.046 stops with an
internal error (V3Localize) when it traces the testbench itself.  The
netlist's outputs are not compared in the replay, since the testbench has
already checked the RTL's run and sign-off's equivalence check ties the
netlist to the RTL.  The workload activity exists before placement, so the
IR stage at placement can use it.

Both readers use ``read_saif`` with the scope ``activity_dump/bench/dut``
and stop when the file is missing or names less than 90% of the database's
pins (``ACTIVITY_MIN_ANNOTATED``).  A pin that the file does not name, such
as a buffer, tie cell or clock tree cell added after synthesis, takes the
activity that OpenSTA propagates from the annotated pins through each
cell's function.  Most of these pins on the placed database are the scan
enable and scan input pins of the flops, which the chains add at
placement.

On release 1.0's placed database the workload activity names 93.3% of the
pins, and the IR stage gives the same power (63.1 mW with the macros) and
drop (1.40% on VDD, 1.18% on VSS) as with sign-off's own count of the same
run (``runs/ir-activity.rst``).

Where the drop was
------------------

``make ir-split`` splits the static drop of each rail at its worst supply
pin by layer group (``flow/ir_split.tcl``).  It runs on the final database
by default, since that is the layout that is released, and
``IR_SPLIT_ODB`` names another.  The script takes the IR stage's own setup
(``flow/ir_setup.tcl``): the typical corner, the workload activity, the
specified macro power, placement parasitics and the same feed points.  It
reads every layer's resistance from the flow's settings, which are the
platform's ``setRC.tcl`` and ``M8_RESISTANCE`` and ``M9_RESISTANCE``.  Each
group's resistance is then raised by 10% in turn, and ten times the change
of the worst pin's drop is that group's part.  With the currents fixed the
drop scales with all resistances together, so the parts add up to the
drop, short of the curvature over the 10% step.  The report
(``ir_split_6_final.txt`` in the reports) gives each part in mV and as a
share of the 0.70 V supply, with the sum of the parts against the drop.

Because the script uses placement parasitics for the logic's power, its
drop on the final database is close to sign-off's but not the same.  The
figures below are those of release 1.0's final database
(``runs/ir-split.rst``).  Its worst points are those that sign-off found,
at 1.42% and 1.22% against sign-off's 1.41% and 1.22%.

==============================  ======================  ======================
Part                            VDD, ``u_matrix[1]``    VSS, the clock buffer
                                macro                   of ``u_matrix[1]``
==============================  ======================  ======================
M9                              2.17 mV (0.31%)         1.25 mV (0.18%)
V8                              0.25 mV (0.04%)         0.26 mV (0.04%)
M8                              2.04 mV (0.29%)         2.61 mV (0.37%)
V7                              0.11 mV (0.02%)         0.07 mV (0.01%)
M7                              0.38 mV (0.05%)         0.29 mV (0.04%)
M5 and M6 with V5 and V6        3.16 mV (0.45%)         1.24 mV (0.18%)
rails (M1 to M4, V1 to V4)      1.59 mV (0.23%)         2.60 mV (0.37%)
sum of the parts                9.70 mV (1.39%)         8.32 mV (1.19%)
drop at the pin                 9.91 mV (1.42%)         8.55 mV (1.22%)
==============================  ======================  ======================

The grid itself was chosen from the same split, measured once outside the
flow on the first release run's database, with the old grid and bump
position.  There the
worst instance was the clock buffer of ``u_matrix[5]`` at the top macro
row, with 22.6 mV, and M8 and M9 carried 12.0 mV of it (5.4 mV M9, 6.6 mV
M8) because the current travelled up to 55 um sideways from only two bump
rows.  The fix therefore went to the bump position and the top straps, not
to the lower grid.  Feeding only three points a bump, as that run's
configuration did, added another 5.6 mV against feeding every strap under
the pad.  In release 1.0 the top straps carry 4.2 mV of the VDD drop, and
the largest part is M5 and M6, which feed the macro's M4 supply bars.

Results at placement
--------------------

The figures come from ``make place reports`` on the full RTL with
``SLOTS`` = 8, with placement parasitics and ideal clocks.  Power and drop
are estimates: they use a vectorless activity of 0.1 on every net, and the
macros' views are typical only.

=================================  =================  ====================
Figure                             Target             At placement
=================================  =================  ====================
cells after synthesis              about 46,000       73,370
placed cells, taps aside           about 48,000       74,306 (4,381 taps)
utilization of the L's core        54% at the start   53.2%, 54.2% placed
SLVT share of the cells            25% at most        0.09%
setup WNS at SS, every mode        0 ps               0 ps (10 ps margin
                                                      in repair)
hold WNS before hold repair        0 ps               -16 ps
power at TT (estimate)                                55 mW, 33 mW of it
                                                      the macros
static drop VDD / VSS (estimate)   2.4%               1.84% / 1.97%
=================================  =================  ====================

Hold is repaired after the clock tree is built, so its figure here only
shows the size of that work.  The cell count is half again the plan's,
because the parameter unit (30,974 cells) and the rotation lane (16,430)
each came out near twice their estimate.  The power and drop in this table
rest on the vectorless activity, which the IR stage no longer uses.

Results of the closing run
--------------------------

The figures come from the closing run in ``runs/``: one ``make signoff``
from a clean checkout, with extracted parasitics and propagated clocks, 5%
derates, at SS and FF (and TT where the specification asks for it).  Paths
through the register files rest on their typical-only views.

=================================  =================  ======================
Figure                             Target             Closing run
=================================  =================  ======================
cells after synthesis              about 46,000       73,559
placed cells, fill aside           about 48,000       76,222
utilization of the L's core        54% at the start   54.4%, 56.6% placed
SLVT share of the cells            25% at most        0.23%
setup WNS, func/bist/tap at SS     0 ps               +16.6 ps
setup WNS, shift/capture at SS     0 ps               +368.5 ps
hold WNS, every mode, at FF        0 ps               +6.2 ps
hold WNS, every mode, at SS        0 ps               +18.5 ps
worst slew at SS                   320 ps             309.7 ps
clock-pin slew at TT               60 ps              35.6 ps
port registers from the mean       47 ps              37.8 ps at SS
global-route overflow              0                  0
detailed-route violations          0                  0
power at TT on the workload                           70.1 mW (36.6 macros)
scan-shift power at TT             below full load    35.6 mW
static drop VDD / VSS              2.4%               1.41% / 1.22%
=================================  =================  ======================

The worst VDD point is the macro ``u_matrix[1]`` in the right arm and the
worst VSS point its clock buffer, both between the two bump rows of that
arm.  In the release run, on the old grid and the old bump position, the
drop was 3.40% and 2.75%, worst at the top macro row.
