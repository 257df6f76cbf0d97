QRD slot specification
======================

The ``qrd`` block is the complex QR decomposition slot of a VLIW DSP core in
the layer processor of a 64-antenna radio unit.  It triangularizes 16x8
complex channel matrices with 16-bit I and Q parts by sequential complex
Givens rotations, returns the rows of the upper triangular factor R to the
vector register file, and forwards the parameters of every rotation to the
neighbouring detection slot, which applies them to received symbols.

The block is one flat level in ASAP7 with a single core clock ``clk`` at
941 ps (1.0625 GHz) at the SS corner, 0.63 V and 100 C.  It holds about
73,000 synthesized and 76,000 placed cells and ``SLOTS + 3`` two-port
register-file macros (11 at ``SLOTS`` = 8).  Production test is built in: full
scan with 12 chains, memory BIST that runs March C- on every macro at core
speed, and an IEEE 1149.1-style TAP that the chip daisy-chains.

The specification has seven chapters besides this one.  The port-level
behaviour is given in "QRD slot interface", the number formats and the
bit-exact arithmetic in "Arithmetic", the units, pipeline and scheduling in
"Core", scan, BIST and TAP in "Production test", the floorplan, clock tree
and power grid in "Floorplan, clocks and power", the test plan in
"Verification", and the views and facts that chip integration needs in
"Integration notes".  The reference model in ``model/qrd_model.py`` is part of
the specification: the RTL equals it bit for bit.

Operation
---------

A START op from the issue stage names a tag (0 to 14).  The op queue
allocates a free slot to it, and the slot's matrix macro is loaded from the
operand stream, 64 beats of two elements each.  Any other op, and every op
with a reserved bit set, is dropped and sets the op error flag.  Once loaded, the slot
triangularizes its matrix column by column.  For column ``j`` the pivot is
row ``j`` and the targets are rows ``j+1`` to 15, in increasing order.  A
matrix needs 92 rotations and 364 element-pair updates.

Each rotation ``(j, i)`` has two parts.  The parameter unit takes the
pivot element ``a`` and the target element ``b`` and forms

.. code-block:: text

   rho = sqrt(|a|^2 + |b|^2)
   c   = |a| / rho                    (real)
   s   = (a / |a|) conj(b) / rho
   r   = (a / |a|) rho                (the new pivot)

Its parameter word ``(c, s)`` goes to the parameter queue, and ``r``
replaces the slot's current pivot element.  The rotation lane then applies
the rotation to the remaining elements ``k > j`` of the pivot row ``p``
and the target row ``t``:

.. code-block:: text

   p' = c p + s t
   t' = c t - conj(s) p

If ``a`` is zero, ``a / |a|`` is taken as 1.  If ``a`` and ``b`` are both
zero the rotation is the identity (``c = 1``, ``s = 0``).  Both parts of
``s`` are clamped to the Q1.15 range whatever the saturation setting,
because ``s`` reaches +1.0 when ``a`` is zero and ``b`` is real and
positive.  The lane uses the clamped ``s``.

When column ``j`` is complete, R row ``j`` leaves on the R port with the
final ``r`` in element ``j`` and zeros below the diagonal.  A slot retires
when its row 7 and its 92nd parameter word have entered their output
queues, and its tag may then be used again.

Units
-----

==========================  ==================================================
Unit                        Job
==========================  ==================================================
op queue and scheduler      accepts START ops, allocates slots, issues at most
                            one rotation every second cycle from slots whose
                            loop has closed and whose credits allow
slot contexts               state, tag, column, target row, loop timer,
                            scaling and saturation setting, current pivot
                            element ``r``
input unit                  accepts operand beats, applies configuration
                            beats, scales, writes the slot's matrix macro
memory read and write       64-bit fan-in from nine macros, element select,
paths                       BIST muxes at every macro port
parameter unit              squares, two reciprocal square-root pipelines,
                            multipliers for ``c``, ``s`` and ``r``, writeback
                            of ``r`` into the slot context
pass queue                  eight lane passes waiting (slot, row, column,
                            ``c``, ``s``)
rotation lane               one pivot and one target element per cycle, ten
                            real multipliers, rounding and saturation,
                            writeback
R output                    row assembly and an 8-beat R queue in flops
parameter output            256-entry queue over two 128x64 macros and the
                            output register
memory BIST                 March C- sequencer and one collar for each macro
TAP                         controller, instruction register, bypass, BIST
                            control and status registers
clock, reset and test       reset synchronizers, clock gates, test clock
wrappers                    mux, lockup latches
==========================  ==================================================

``SLOTS`` is the sizing parameter, and every other size follows from it.
The plan was to set it once, after the first synthesis, to bring the block
nearest 48,000 placed instances.  That synthesis (``runs/synth-trial.rst``)
gave 71,800 to 74,100 cells for any ``SLOTS`` from 6 to 10, because the
parameter unit and the lane came out near twice their estimate and one slot
costs only about 576 cells.  No ``SLOTS`` reaches the plan's size, so the
planned size was corrected instead: about 73,000 cells at synthesis and
about 76,000 placed, taps, fill and decap cells aside, which allows for the
buffers, clock tree and repair that placement adds in this kit.

``SLOTS`` = 6 would have come nearest the old figure, 1,150 cells (1.6%)
below 8 slots.  The cycle-accurate run of the RTL ("Core", Throughput) gave
398 cycles per matrix at 6 slots, which leaves 0.5% of the 400-cycle target
for port stalls and later changes, and 367 cycles at 8 slots.  ``SLOTS`` is
therefore 8, which also keeps the 11 macros and the floorplan of four
matrix pairs.

Memories
--------

=================  ===================  ======  ==================================
Instance           Macro                Count   Contents
=================  ===================  ======  ==================================
``u_matrix[s]``    fakeregfile_64x64    SLOTS   matrix of slot ``s``, address
                                                ``4 x row + word``
``u_pivot``        fakeregfile_64x64    1       current pivot row of every slot,
                                                address ``4 x slot + word``
``u_param[b]``     fakeregfile_128x64   2       parameter queue, entry ``e`` in
                                                bank ``e mod 2``, address
                                                ``floor(e / 2)``
=================  ===================  ======  ==================================

A parameter entry holds the 48-bit parameter word, the tag and the last
flag.  The pivot macro uses ``4 x SLOTS`` words, 40 at most.  Every macro
is reached through a wrapper that holds its BIST mux and collar, so the
functional logic never names a macro pin.  The macros' Liberty views are
typical only, so every figure that rests on their timing or power is an
estimate.

The rotation loop
-----------------

The loop runs from the macro read of a rotation's pivot and target
elements to the new pivot being usable by the same matrix's next rotation,
the registered writeback included.  It is 20 cycles (``LOOP_CYCLES`` in
``rtl/qrd_pkg.sv``), so a slot issues at most one rotation every 20
cycles.  The schedule by cycle is given in "Core".

Throughput
----------

The lane needs 364 cycles of element work per matrix, and the target of
400 cycles per matrix sustained leaves 9% for bubbles.  A slot holds a
matrix for at least 64 + 92 x 20 + 56 = 1,960 cycles (loading, the loops
and the column changes), so the loop alone allows one matrix every
1,960 / SLOTS cycles, 245 at 8 slots.  Input loading (64 beats), R output
(20 beats) and parameter output (92 beats) each need less than a quarter
of the interval.

Clocks
------

=======  =========  ============  ============================================
Clock    SDC name   Source port   Period
=======  =========  ============  ============================================
core     clk        clk           941 ps to 10 ns functional and BIST
                                  (timed at 941 ps), 10 ns in scan shift
                                  and capture
TAP      tck        tap_tck       20 ns, asynchronous to clk
=======  =========  ============  ============================================

In test mode (``test_mode`` high) a test clock mux feeds the TCK branch
from ``clk``, so the TAP flops join the scan chains.  TCK-to-core control
crosses through two-stage synchronizers of level signals, and status
returns the same way, with the BIST fail data qualified by the
synchronized done state.

Resets
------

The block has no asynchronous-reset flops, because ASAP7 has no scan flop
with one.  Each reset input is synchronized to its own clock by two plain
flops on assertion as well as on release, and every register of the
domain that has a reset takes it synchronously from the synchronizer
output.  Each ready and valid output is the AND of its register and the
synchronized reset.  A reset therefore acts at one clock edge of its own
domain, timed as an ordinary path of that clock, and a neighbour that
keeps running sees a clean end of traffic: every transfer completes before
that edge, and none after it until the reset has ended.

============  =========================  =======================================
Reset         Minimum length             Reason
============  =========================  =======================================
rst_n         4 ``clk`` cycles           two synchronizer stages, the edge at
                                         which every register resets, and one
                                         cycle of margin for an assertion that
                                         falls in a setup window
tap_trst_n    4 ``tap_tck`` cycles,      the same, in the TCK domain
              TCK running
============  =========================  =======================================

What each reset does alone is stated in "QRD slot interface".  In test
mode the synchronizers are bypassed, so that scan controls both resets.

Modes
-----

=========  ========================  ==========================================
Mode       Clocks                    Held by case analysis
=========  ========================  ==========================================
func       clk 941 ps, tck 20 ns     test_mode 0, scan_en 0, BIST select 0
bist       clk 941 ps, tck 20 ns     test_mode 0, scan_en 0, BIST select 1
tap        clk 941 ps, tck 20 ns     test_mode 0, scan_en 0, every memory
                                     path live
shift      clk 10 ns                 test_mode 1, scan_en 1
capture    clk 10 ns                 test_mode 1, scan_en 0
=========  ========================  ==========================================

Timing is signed off at SS (0.63 V, 100 C) for setup and at SS and FF for
hold, with 5% OCV on cells and nets, 10% on the macros, whose views are
typical only, and 28 ps setup and 8 ps hold uncertainty.

Port budgets
------------

==================  ==================================  ====================
Interface           Ports                               Budget, in and out
==================  ==================================  ====================
decoded ops         op_valid, op_ready, op_code         518 ps
operand stream      opnd_valid, opnd_ready,             376 ps
                    opnd_data, opnd_tag
R rows              rrow_*                              376 ps
rotation            rot_*                               470 ps
parameters
TAP                 tap_*                               40% of TCK, against
                                                        the TCK pin
scan                test_mode, scan_en, scan_in,        40% of the clock
                    scan_out                            period
==================  ==================================  ====================

A budget is the delay outside the block, counted from the mean arrival of
the clock at the block's registers.  Each interface's figure applies to
all of its pins, so a ready output carries its interface's output budget.
Every input is driven by BUFx4_ASAP7_75t_L and every output drives 10 fF.

Changes in release 1.2
----------------------

Release 1.2 is a functional change made after masks.  It is built in metal
and via layers up to M7 on the base layers of release 1.1, with spare
cells, so the pins, the outline and the LEF stay those of release 1.1.

==================  ==========================================================
Change              Behaviour from release 1.2
==================  ==========================================================
reserved op bits    Bits 11:4 of a decoded op must be zero.  An op with any
                    of them set is dropped at the queue head and sets the
                    sticky op error flag, whatever its opcode and tag.
                    Release 1.1 ignored these bits.
IDCODE version      IDCODE reads ``0x2000_D001`` instead of ``0x1000_D001``.
==================  ==========================================================

The issue stage's next revision carries op variants in bits 11:4.  A
variant that this slot does not implement must not run as a plain START,
which is what release 1.1 would do with it.  The new IDCODE version lets
test and software tell the metal revision apart.  The chip must not send a
variant to a slot of version 1 or 2, because neither implements one.

A dropped op has no operand beats in this slot, so beats sent for it are
loaded by the next START of the same tag or discarded as operand errors,
and the recovery after an op error is a core reset.  "QRD slot interface"
gives these outcomes in Decoded ops and in Ordering where requests meet.
Because ``op_code[11:4]`` are now read, they are live inputs with timing
arcs, which the issue stage drives low.
