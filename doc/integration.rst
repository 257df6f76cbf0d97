Integration notes
=================

The ``qrd`` slot is delivered to the chip as one flat hard block in ASAP7.
Its die is an L, a 243.0 by 121.5 um rectangle with the top-right
81.0 by 60.75 um notched out for the vector register file.  The inside
corner lies at (162.0, 60.75) um from the block's lower-left corner.  The
block routes its signals on M1 to M7 and its supply on M8 and M9, and the
chip reaches its supply from bumps placed directly over it.  Every port sits
on an edge of the L: the operand stream on the notch's vertical edge, the R
rows on its horizontal edge, the rotation parameters, ``clk`` and ``rst_n``
on the bottom edge, and the decoded ops, TAP, scan and test pins on the
left edge.

Views
-----

The layout comes from the flow's final stage, and ``make views`` writes
every other view from the final database (``build/flow/6_final.odb``, or
the database named by ``VIEWS_ODB``) into ``build/views``.  Each view is
written by an OpenROAD session of its own, and the rules are in
``flow/views.mk``.  ``make check-views`` then reads the constraints back
beside the views alone and checks the pin orders against the abstract.
It also fails a timing model with a signal port that has no arc, unless
the port is a supply, is held by the mode's case analysis or is
``tap_tck`` with ``test_mode`` held at 1, and an input with a setup arc but
no hold arc, unless it is ``rst_n`` with ``test_mode`` held at 0
(``scripts/check_liberty.py``).

===============================  ==============================================  ===============================
File                             Contents                                        Made by
===============================  ==============================================  ===============================
``build/flow/6_final.gds``       layout, merged with the kit's cell layouts      ``make final``
``qrd.lef``                      abstract: pins, and a blockage over the L on    ``make views``,
                                 M1 to M9                                        ``flow/views.tcl`` (lef)
``qrd_MODE_CORNER.lib``          timing model of ``func``, ``shift`` or          ``make views``,
                                 ``capture`` at ``ss`` (0.63 V, 100 C) or        ``flow/views.tcl`` (liberty)
                                 ``ff`` (0.77 V, 0 C)
``qrd.v``                        flat netlist without physical-only cells        ``make views``,
                                                                                 ``flow/views.tcl`` (netlist)
``qrd.spef``                     parasitics extracted with the kit's             ``make views``,
                                 ``rcx_patterns.rules``                          ``flow/views.tcl`` (spef)
``sdc/qrd_MODE.sdc``             constraints of each of the five modes, as       ``make views``,
                                 resolved on the extracted layout                ``flow/views.tcl`` (sdc)
``sdc/qrd_MODE.slack``           mean ``clk`` arrival, reference register and    ``make views``,
                                 slack of the session that wrote the SDC         ``flow/views.tcl`` (sdc)
``sdc/qrd_MODE.readback``        the same slack, read back beside the views      ``make check-sdc``,
                                                                                 ``scripts/check_sdc.tcl``
``qrd_pins.csv``                 every signal pin with direction, layer, edge    ``make views``,
                                 and centre in um                                ``flow/views.tcl`` (pins)
``qrd_pins_regfile.csv``, .tcl   pin order for the register file                 ``make views``,
                                                                                 ``scripts/pin_order.py``
``qrd_pins_detect.csv``, .tcl    pin order for the detection slot                ``make views``,
                                                                                 ``scripts/pin_order.py``
``qrd_pins_chip.csv``            the left-edge pins, ``clk`` and ``rst_n``       ``make views``,
                                                                                 ``scripts/pin_order.py``
``qrd_scan_chains.csv``          one row a scan chain                            ``make views``,
                                                                                 ``scripts/check_scan.py``
``qrd_scan_segments.csv``        one row a clock-branch segment of a chain       ``make views``,
                                                                                 ``scripts/check_scan.py``
``qrd_spares.csv``               one row a spare cell: island, island centre     ``make views``,
                                 in um, cell name, kind and cell                 ``scripts/check_spares.py``
===============================  ==============================================  ===============================

The scan tables are described in "Production test", section "Scan chain
tables".

The spare table lists the 12 cells of every spare island (kinds ``inv``,
``buf``, ``nand2``, ``nor2``, ``xor2``, ``ao21``, ``oa21``, ``sdff``,
``buf_slvt``, ``hold1``, ``hold2`` and ``tie``).  It is the starting point of
a metal-only change, and the islands are described in "Floorplan, clocks and
power", section "Spare cells".

Abstract and layout
~~~~~~~~~~~~~~~~~~~

The kit has no layout for the register-file macros, so their cells in the
GDS are empty, and the chip supplies the macros' layout when it merges the
block.

The LEF's ``SIZE`` is the bounding box, but its blockage covers only the L,
on every routing layer up to M9, and the notch is free on every layer.  The
kit's technology LEF defines no ``OVERLAP`` layer to carry the L as an
overlap shape.  The chip's placement must therefore let the register file
overlap the block's bounding box inside the notch.  The supply pins
``VDD`` and ``VSS`` are the block's M9 straps.

Timing models
~~~~~~~~~~~~~

The functional model (``func``) serves functional use and BIST, and the
``shift`` and ``capture`` models have ``clk`` at 10 ns with the TAP clocked
from ``clk``.  Each model is written in an OpenROAD session that has only
its own corner loaded, because with both corners loaded the fast model takes
the slow corner's clock-to-output.  The models use propagated clocks, the
extracted parasitics and the mode's constraints without the board-side
driving cell (``constraints/views.sdc``), since ``write_timing_model`` would
otherwise fold that cell's delay into every arc from an input.

``clk``, and in ``func`` also ``tap_tck``, carry the block's clock insertion
delay as minimum and maximum clock tree path arcs, which the chip's clock
tree must balance.  Inputs carry setup and hold against their clock, and
outputs carry clock-to-output tables over load.  No model has arcs on
``test_mode`` and ``scan_en``, because every mode holds them by case
analysis.  From release 1.2 on, ``op_code[11:4]`` carry arcs like the rest
of ``op_code`` (section "Release 1.2").  In ``shift`` and
``capture`` the reset synchronizers are bypassed, so ``rst_n`` reaches the
final gates of the ready and valid outputs directly and these outputs carry
a combinational arc from ``rst_n``, and ``rst_n`` carries setup and hold
against ``clk`` into the registers; in ``func`` it carries setup alone,
since its hold is cut there (section "Constraints").

In ``shift`` every clock gate is held open by ``scan_en``, and the flops
behind the gates (on ``scan_in[3]``, ``[6]`` and ``[11]``, ``scan_out[2]``,
``[5]`` and ``[10]`` and most ``opnd_data`` inputs) are timed through the
open gates like every other flop.  With the kit's own Liberty, OpenSTA
passes no rising clock edge through a gate held open, so the flow reads a
copy with one arc condition of the clock gate cells left out ("Floorplan,
clocks and power", section "Repair by mode and routing").  A chip that
times the block's netlist flat in shift needs the same copy, or it will
find those flops unclocked.  The register-file macros have a typical view
only, so the figures of every path through a macro are estimates at both
corners.

Netlist and parasitics
~~~~~~~~~~~~~~~~~~~~~~

The netlist leaves out the tap, fill and decoupling cells, because they
have no signal pin and no function and the kit ships no simulation model of
them.  It serves simulation, equivalence checking and chip-level timing with
``qrd.spef``, whose net names it matches.  The kit has a single RC corner,
and the one SPEF serves both timing corners.

Constraints
~~~~~~~~~~~

The files in ``sdc/`` are written by OpenSTA's ``write_sdc`` after each
mode's constraints are read with the routed database and its parasitics.
They stand alone: they name only ports, pins and cells of ``qrd.v`` and the
kit's Liberty, source no script, and carry propagated clocks, uncertainty,
derating, case analysis, exceptions, port budgets, the
``BUFx4_ASAP7_75t_L`` driving every input and the 10 fF on every output.
The constraints in ``constraints/`` pick their reference register through
the sign-off installation's procedures, which chip integration does not
need.  ``make check-sdc`` reads each written file in a fresh session with
only the kit's LEF and Liberty, ``qrd.v`` and ``qrd.spef``, and requires
the worst and total setup and hold slack, and the worst slack from the
inputs and to the outputs, at both corners, to equal those of the writing
session within 0.001 ps.

In ``func``, ``bist`` and ``tap`` every port budget other than the TAP's is
written with ``-reference_pin`` on the clock pin of one register of the block, the one
whose ``clk`` arrival is nearest the mean arrival of all its registers at
both corners.  The register is named in each ``.slack`` file together with
that mean arrival (279.8 ps at SS and 159.4 ps at FF in ``func`` on the
closing run's database).  An input budget therefore counts from the ``clk`` edge
at the pin delayed by the mean arrival: the input must settle within the
budget after that point and may change no earlier than that point, since the
minimum budget is 0.  An output budget is the time left for the path outside
before the next such point.  The chip's figure for an interface thus
includes the skew between its own clock and the block's mean arrival.  The
scan and test pins and ``rst_n`` count from the same point in ``shift``
and ``capture``, at 40% of the 10 ns period.  The timing models carry the block's clock
latency inside their arcs, which refer to the ``clk`` pin, so chip-level
timing with them needs no reference register.

The TAP budgets count from the pin: from the ``tap_tck`` edge at its pin in
``func``, ``bist`` and ``tap`` (8 ns of the 20 ns period), and from the
``clk`` edge at its pin in ``shift`` and ``capture`` (4 ns), where the TAP
runs on ``clk``.  ``rst_n`` follows the mode:

- ``func``, ``bist`` and ``tap``: asynchronous, into the core reset
  synchronizer.  It is bounded to one ``clk`` period from the pin into the
  block whatever the clock latency, and has no hold requirement.
- ``shift`` and ``capture``: the synchronizer is bypassed and ``rst_n``
  acts on every register with a reset at the capturing edge, so it is a
  scan input: it settles within 40% of the period after the reference
  point and changes no earlier than that point, with setup and hold checked
  as for ``scan_in``.  The written SDC of both modes and their timing models
  carry both.

Pin orders
~~~~~~~~~~

``scripts/pin_order.py`` writes the pin orders from the final database, one
row a pin:

=======================  ======================================================
Column                   Meaning
=======================  ======================================================
``port``, ``direction``  the block's port and its direction
``edge``                 ``notch_vertical``, ``notch_horizontal``, ``bottom``
                         or ``left``
``layer``                pin layer
``order``                1 to n along the edge, bottom to top or left to right
``offset_um``            pin centre along the edge, from the inside corner on
                         the notch edges and from the die's lower-left corner
                         on the others
``x_um``, ``y_um``       pin centre in the block's coordinates
``width_um``             pin width along the edge
``depth_um``             pin depth into the block
``neighbour_edge``       the neighbour's facing edge (``left`` and ``bottom``
                         for the register file, ``top`` for the detection
                         slot)
``neighbour_direction``  the direction of the neighbour's pin
=======================  ======================================================

The register-file table holds ``opnd_*`` on the notch's vertical edge and
``rrow_*`` on its horizontal edge, the detection-slot table holds ``rot_*``
on the bottom edge, and the chip table holds the issue, TAP, scan and test
pins on the left edge with ``clk`` and ``rst_n`` on the bottom edge.  The
neighbours' ``.tcl`` files mirror each pin onto the facing edge of the
neighbour's own die with OpenROAD's ``place_pin``, on the block's layer and
with its size.  They take the register file's lower-left corner to sit on
the block's inside corner and the detection slot's left edge under the
block's left edge, and ``shift_x`` and ``shift_y`` at their head move the
pins where the chip places the neighbour otherwise.

``make check-pin-order`` (``scripts/check_pin_order.py``) reads
``qrd.lef`` and the three tables, and fails unless every signal pin of the
abstract is listed exactly once, on its specified edge and in its table,
with the abstract's direction, layer, centre and size, the order rises with
the position along each edge, and each ``place_pin`` command puts its pin
at the table's mirrored position.

Clocks and resets
-----------------

==============  ======================  ====================================
Pin             Use                     Rule
==============  ======================  ====================================
``clk``         core clock              941 ps to 10 ns in use and in
                                        BIST, 10 ns in scan shift and
                                        capture
``tap_tck``     TAP clock               20 ns (50 MHz) at the fastest,
                                        asynchronous to ``clk``; may stop
                                        low in any state
``rst_n``       core reset, active low  at least 4 ``clk`` cycles
``tap_trst_n``  TAP reset, active low   at least 4 ``tap_tck`` cycles with
                                        ``tap_tck`` running
==============  ======================  ====================================

Both resets may be asserted and released at any time, except at power-up:
``tap_tck`` then runs for at least 4 cycles with ``tap_trst_n`` low before
``rst_n`` is released, because the TAP's power-up state can otherwise write
MBIST_CTRL and start a BIST run ("Production test", Test-mode setup).  Each
is synchronized to its own clock by two flops, on assertion as well as
release, and no ready or valid output is high while the logic behind it is
in reset.  In test mode
both synchronizers are bypassed and the test clock mux feeds the TAP from
``clk``.  The exact edges are given in "QRD slot interface", section
"Resets".

Port budgets count from the mean clock arrival at the block's registers,
except those of the TAP pins, as given in section "Constraints".

TAP
---

The TAP follows the IEEE 1149.1 state machine and joins the chip's TAP
daisy chain with ``tap_tdi`` from the previous device and ``tap_tdo`` to the
next one.  ``tap_tck``, ``tap_tms`` and ``tap_trst_n`` are shared with the
other devices of the chain.  The block has no boundary-scan register.

=========================  ===============================================
Property                   Value
=========================  ===============================================
instruction register       4 bits, captures ``0b0001``
instruction after reset    IDCODE
IDCODE                     ``0x2000_D001`` in release 1.2, and
                           ``0x1000_D001`` in releases 1.0 and 1.1
TMS and TDI                sampled on the rising edge of ``tap_tck``
TDO                        changes on the falling edge of ``tap_tck``,
                           driven low while no register shifts
pin budget                 40% of the ``tap_tck`` period outside the block
=========================  ===============================================

TDO is driven low rather than released while no register shifts, and it
cannot share a wire with another device's TDO.

============  ====  ======  ===============================================
Instruction   Code  Length  Data register
============  ====  ======  ===============================================
IDCODE        0x1   32      captures ``0x2000_D001`` (release 1.2)
MBIST_CTRL    0x8   1       bit 0 is the BIST request, a level, written on
                            Update-DR
MBIST_STATUS  0x9   32      captures the BIST status, and shifting in
                            writes nothing
BYPASS        0xF   1       captures 0
others              1       bypass
============  ====  ======  ===============================================

Every register shifts least significant bit first.  The fields of each data
register, the macro numbers and the steps of a BIST run are given in
"Production test", sections "TAP" and "Test-mode setup".

In functional use the chip must hold ``test_mode`` and ``scan_en`` low.
``tap_trst_n`` is the chip's TAP reset, or is held low where the chip does
not use the block's TAP, and after power-up ``tap_tck`` must run for at
least 4 cycles with ``tap_trst_n`` low, because the TAP reset acts through
a synchronizer on ``tap_tck``.

Scan
----

The block has 12 scan chains from ``scan_in[k]`` to ``scan_out[k]``, all
clocked from the ``clk`` pin at 10 ns.  The TAP flops join the chains in
test mode, and only the four flops of the two reset synchronizers stay off
them.

==================  =========  =======  ==============================================
Phase               test_mode  scan_en  Other pins
==================  =========  =======  ==============================================
shift               1          1        ``rst_n`` and ``tap_trst_n`` held high,
                                        ``tap_tck`` unused
capture             1          0        ``rst_n`` and ``tap_trst_n`` as the pattern
                                        sets them, ``op_code[11:4]`` held low,
                                        other functional inputs held at the
                                        pattern's levels
functional, BIST    0          0
==================  =========  =======  ==============================================

The kit's scan flop has only an inverting output.  Every stage of a chain
therefore inverts its data, and the patterns must allow for the parity of
each chain, which ``qrd_scan_chains.csv`` gives with each chain's length,
clock branches and lockup latches.  Lockup latches do not invert and are not stages.  The chain
that holds the falling-edge TDO flop ends with it and shifts one stage
fewer than it has flops.  Every clock gate passes the clock while ``scan_en`` is
high.  The scan and test pins are budgeted at 40% of the clock period
outside the block.

Power
-----

The block has one supply, ``VDD`` at 0.70 V nominal, with ``VSS``.  It is
fed by bumps of the chip's 50 um array, which alternate between ``VDD`` and
``VSS`` in both directions.  The block must be placed so that a ``VDD`` bump
centre falls 5.0 um right of and 9.5 um above its lower-left die corner.
The bump columns then lie at x = 5 + 50k um and the rows at y = 9.5 + 50k um,
which gives the left arm three bump rows and puts the top macro row between
a ``VDD`` and a ``VSS`` column.  A bump feeds the block where its centre lies
over the L:

=====  ====================================================================
Net    Bump centres (um)
=====  ====================================================================
VDD    (5, 9.5), (5, 109.5), (55, 59.5), (105, 9.5), (105, 109.5),
       (155, 59.5), (205, 9.5)
VSS    (5, 59.5), (55, 9.5), (55, 109.5), (105, 59.5), (155, 9.5),
       (155, 109.5), (205, 59.5)
=====  ====================================================================

Each bump feeds every M9 strap of its own net under its 16 um pad; the two
pads of the left column overhang the block's left edge by 3 um.  The block's
static drop holds for this position and these feed points only, and at any
other offset the grid must be analysed again.  It is the block's own share
of the drop: the bumps' and the package's share adds to it at chip level.

Releases
--------

A release is named by its commit.  Release 1.0 is commit ``bb98fc9``, and
release 1.1 adds spare cells to the same RTL without changing what the
chip sees of the block: the outline, the signal pins with their edge,
layer, order and place, the bump position and the views' names stay those
of release 1.0.

Release 1.0's die, rows, macros and signal pins were written from its final
database by ``scripts/release_pins.tcl`` (``make release-pins
RELEASE_ODB=...``) and committed with release 1.1 as
``signoff/release-1.0-pins.def``.  ``make signoff`` takes that file from
release 1.1's commit into ``build/release-1.0-pins.def``, and the sign-off
configuration's ``[frozen]`` table compares the final database with it,
keeping ``pins``,
``pin_order`` and ``outline`` (die and core), in releases 1.1 and 1.3.
Because the file holds no standard cells, the check's figures of added
cells and rerouted nets count the whole design, and only its three items
are judged.  In release 1.2 the table compared the patched database with
release 1.1's rebuilt final database and kept ``base_layers`` as well.

The bump position is not in the database.  It is set by ``BUMP_ORIGIN``
(5.0, 9.5 um), ``BUMP_PITCH`` (50 um) and ``BUMP_SIZE`` (16 um) in
``flow/config.mk`` and by the ``[power]`` feed points of the sign-off
configuration, which the IR stage derives again from the database and
stops on when they differ.  A later release keeps the position when
``git diff bb98fc9 -- flow/config.mk signoff/qrd.toml`` changes neither the
three settings nor the ``[power]`` sources.

Release 1.2
~~~~~~~~~~~

Release 1.2 is a functional change made in metal alone, with spare cells,
on the final database of release 1.1 (commit ``cb1d657``), which the build
rebuilds from that commit.  Every cell keeps its place and orientation,
the ports and the outline stay those of release 1.1, and only metal and
via layers up to M7 change.  The chip sees two changes:

=================  ================================  ====================================
Item               Releases 1.0 and 1.1              Release 1.2
=================  ================================  ====================================
IDCODE             ``0x1000_D001`` (version 1)       ``0x2000_D001`` (version 2)
``op_code[11:4]``  read by nothing, no arcs in the   live inputs, with arcs in every
                   timing models                     timing model
=================  ================================  ====================================

An op with any of ``op_code[11:4]`` set is dropped and sets the op error
flag, whatever its opcode ("QRD slot interface", section "Decoded ops").
The current issue stage drives these bits low, and the chip must connect
them to it.  Release 1.1's models had no arcs on them, so a chip may have
left them undriven, and a floating bit can drop STARTs.  They are timed
with the 518 ps budget of the decoded ops like the rest of ``op_code``,
and ``make check-liberty`` fails a model without arcs on them.

The final netlist changed, since spare cells now check the reserved bits
and give the IDCODE its new version.  The chip's scan patterns must
therefore be generated again from release 1.2's netlist (``qrd.v``), and
patterns made from release 1.1's netlist fail good release 1.2 dies.
"Production test", section "Test-mode setup", names the inputs held
during capture, ``op_code[11:4]`` among them.

The LEF, the pins, the pin orders, the chain tables and the spare table's
rows of unused cells are as in release 1.1.  ``make compare-views`` has
release 1.1's own scripts write these views from the rebuilt base,
compares each with release 1.2's and writes one line a file to
``build/views/compare_release_1.1.txt``.  It fails when any differs.  The
pin-order scripts may differ only in their first line, which names the
database that they were written from, and the cells that the change used
are listed apart.  In the rehearsal of release 1.2 on release 1.1's own
final database (``runs/patch-trial.rst``) every file was equal, and 785 of
the 804 spare rows were unused and equal, and so they were in release
1.2's release run (``runs/release-1.2.rst``, Own checks).

Changed masks
^^^^^^^^^^^^^

The list of changed masks comes from ``make mask-list``, which compares
the GDS of releases 1.1 and 1.2 layer by layer
(``scripts/compare_masks.py``) and fails on a change outside metal and via
up to M7 or in the placed cells.  In the rehearsal of release 1.2
(``runs/patch-trial.rst``) the placed cells, fill and taps and every layer
below M1 and above M7 were unchanged, and these 13 masks changed.  The
release run changed the same 13, with the shape counts of its own route
(``runs/release-1.2.rst``, Masks).

==========  ====  ============  ============  ==============
GDS layer   Mask  Shapes (1.1)  Shapes (1.2)  XOR area (um2)
==========  ====  ============  ============  ==============
19/0        M1       1,216,811     1,216,830           0.050
20/0        M2       1,116,313     1,116,622           2.740
21/0        V1       2,303,107     2,303,126           0.041
25/0        V2         483,641       483,832           0.140
30/0        M3         876,738       877,223           3.755
35/0        V3         125,107       125,234           0.080
40/0        M4         215,948       216,173           3.357
45/0        V4          58,121        58,134           0.016
50/0        M5          65,635        65,672           0.311
55/0        V5          14,410        14,420           0.011
60/0        M6          16,772        16,792           2.668
65/0        V6          42,428        42,430           0.002
70/0        M7           4,120         4,123           1.192
==========  ====  ============  ============  ==============

Release 1.3
~~~~~~~~~~~

Release 1.3 is release 1.2's RTL laid out anew by the full flow, because
the constraints of ``shift`` and ``capture`` now time ``rst_n`` as a scan
input with setup and hold (section "Constraints"), which the earlier
layouts were never repaired or checked for.  Its function, IDCODE
(``0x2000_D001``), ports, outline and pin places are release 1.2's, and
``[frozen]`` holds the pins, pin order and outline to release 1.0's.  Every
mask is new, the final netlist differs, and the chip's scan patterns must
be generated again from release 1.3's ``qrd.v``.  The spare table lists
fresh islands with no cell used.  The written SDC and the timing models of
``shift`` and ``capture`` carry the hold requirement on ``rst_n``, which
the chip's scan timing must meet: ``rst_n`` may change no earlier than the
reference point of the scan inputs.
