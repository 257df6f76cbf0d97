Integration notes
=================

The ``qrd`` slot is delivered to the chip as one flat hard block in ASAP7.
Its die is an L, a 239.76 by 119.88 um rectangle with the top-right
79.92 by 59.94 um notched out for the vector register file.  The inside
corner lies at (159.84, 59.94) um from the block's lower-left corner.  The
block routes its signals on M1 to M7 and its supply on M8 and M9, and the
chip reaches its supply from bumps placed directly over it.  Every port sits
on an edge of the L: the operand stream on the notch's vertical edge, the R
rows on its horizontal edge, the rotation parameters, ``clk`` and ``rst_n``
on the bottom edge, and the decoded ops, TAP, scan and test pins on the
left edge.

Views
-----

The layout comes from the flow's final stage, and ``make views`` writes the
other views from the final database (``build/flow/6_final.odb``) into
``build/views``.  The script is ``flow/views.tcl``, run once for each view
and corner, and the rules are in ``flow/views.mk``.  The database can be
named with ``VIEWS_ODB``, and further timing modes with
``VIEWS_TIMING_MODES`` (``func`` alone by default).

==========================  =====================================================
File                        Contents
==========================  =====================================================
``build/flow/6_final.gds``  layout, merged with the kit's cell layouts
``qrd.lef``                 abstract: pins, and a blockage over the L on M1 to M9
``qrd_func_ss.lib``         timing model in functional mode, SS, 0.63 V, 100 C
``qrd_func_ff.lib``         timing model in functional mode, FF, 0.77 V, 0 C
``qrd.v``                   flat netlist without physical-only cells
``qrd.spef``                parasitics extracted with the kit's
                            ``rcx_patterns.rules``
``sdc/qrd_MODE.sdc``        constraints of each mode as written by ``write_sdc``
``sdc/source/*.sdc``        the constraints as written by hand, one file a mode
                            and the shared ``ports.sdc``
``qrd_pins.csv``            port, direction, layer, edge and pin centre in um,
                            each edge's pins in increasing x or y
==========================  =====================================================

The kit has no layout for the register-file macros, so their cells in the
GDS are empty, and the chip supplies the macros' layout when it merges the
block.

The LEF's ``SIZE`` is the bounding box, but its blockage covers only the L,
on every routing layer up to M9, and the notch is free on every layer.  The
kit's technology LEF defines no ``OVERLAP`` layer to carry the L as an
overlap shape.  The chip's placement must therefore let the register file
overlap the block's bounding box inside the notch.  The supply pins
``VDD`` and ``VSS`` are the block's M9 straps.

Each timing model is written in an OpenROAD session that has only its own
corner loaded, because with both corners loaded the fast model takes the slow
corner's clock-to-output.  The models use propagated clocks, the extracted
parasitics and the functional constraints without the board-side driving
cell, since ``write_timing_model`` would otherwise fold that cell's delay
into every arc from an input (``constraints/views.sdc``).  ``clk`` and
``tap_tck`` carry the block's clock insertion delay as minimum and maximum
clock tree path arcs, which the chip's clock tree must balance.  Inputs carry
setup and hold against their clock, and outputs carry clock-to-output tables
over load.  ``test_mode``, ``scan_en`` and the scan ports have no arcs in
functional mode.  The register-file macros have a typical view only, so the
figures of every path through a macro are estimates at both corners.

The netlist leaves out the tap, fill and decoupling cells, because they
have no signal pin and no function and the kit ships no simulation model of
them.  It serves simulation, equivalence checking and chip-level timing with
``qrd.spef``, whose net names it matches.  The kit has a single RC corner,
and the one SPEF serves both timing corners.

The written SDC files resolve each port budget to a register of the block
(``-reference_pin``), and they read on their own.  ``sdc/source/ports.sdc``
sources the sign-off command's ``sdc.tcl``, which picks that register.
Both sets assume a ``BUFx4_ASAP7_75t_L`` driving every input and 10 fF on
every output.

Clocks and resets
-----------------

==============  ======================  ====================================
Pin             Use                     Rule
==============  ======================  ====================================
``clk``         core clock              941 ps in use and in BIST, 10 ns in
                                        scan shift and capture
``tap_tck``     TAP clock               20 ns (50 MHz) at the fastest,
                                        asynchronous to ``clk``
``rst_n``       core reset, active low  at least 4 ``clk`` cycles
``tap_trst_n``  TAP reset, active low   at least 4 ``tap_tck`` cycles with
                                        ``tap_tck`` running
==============  ======================  ====================================

Both resets may be asserted and released at any time.  Each is synchronized
to its own clock by two flops, on assertion as well as release, and no ready
or valid output is high while the logic behind it is in reset.  In test mode
both synchronizers are bypassed and the test clock mux feeds the TAP from
``clk``.  The exact edges are given in "QRD slot interface", section
"Resets".

Port budgets are measured against the mean clock arrival at the block's
registers, not against the ``clk`` pin.  The chip's budget for an interface
therefore includes the skew between its clock and that arrival.  The TAP
pins alone are budgeted against the ``tap_tck`` pin.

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
IDCODE                     ``0x1000_D001``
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
IDCODE        0x1   32      captures ``0x1000_D001``
MBIST_CTRL    0x8   1       bit 0 is the BIST request, a level, written on
                            Update-DR
MBIST_STATUS  0x9   32      captures the BIST status, and shifting in
                            writes nothing
BYPASS        0xF   1       captures 0
others              1       bypass
============  ====  ======  ===============================================

The status fields, the macro numbers and the steps of a BIST run are given
in "Production test", sections "Status register" and "Test-mode setup".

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
                                        sets them
functional, BIST    0          0
==================  =========  =======  ==============================================

The kit's scan flop has only an inverting output.  Every stage of a chain
therefore inverts its data, and the patterns must allow for the parity of
each chain.  Lockup latches do not invert and are not stages.  The chain
that holds the falling-edge TDO flop ends with it and shifts one stage
fewer than it has flops.  Every clock gate passes the clock while ``scan_en`` is
high.  The scan and test pins are budgeted at 40% of the clock period
outside the block.

Power
-----

The block has one supply, ``VDD`` at 0.70 V nominal, with ``VSS``.  It is
fed by bumps at a 50 um pitch that alternate between ``VDD`` and ``VSS`` in
both directions, and the array is aligned to the inside corner.  In the
block's coordinates the bump columns lie at x = 134.84 + 50k um and the rows
at y = 34.94 + 50k um.  A ``VDD`` bump stands left of the corner and a
``VSS`` bump right of it, both 25 um below the notch.  A bump feeds the
block where its centre lies over the L:

=====  ====================================================================
Net    Bump centres (um)
=====  ====================================================================
VDD    (34.84, 34.94), (84.84, 84.94), (134.84, 34.94), (234.84, 34.94)
VSS    (34.84, 84.94), (84.84, 34.94), (134.84, 84.94), (184.84, 34.94)
=====  ====================================================================

Each bump lands on the M9 straps of its own net under its 16 um pad.  The
pad of the ``VDD`` bump at (234.84, 34.94) overhangs the block's right edge
by 3.08 um, and the static drop of the block depends on it.
