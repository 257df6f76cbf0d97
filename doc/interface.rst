QRD slot interface
==================

The ``qrd`` block is seen by its neighbours through five interfaces: the
decoded op port from the issue stage, the operand stream and the R row port
to the vector register file, the rotation parameter port to the detection
slot, and the TAP.  Scan ports are added for production test.  Every
transfer on a valid/ready port completes at a rising edge of ``clk`` where
both valid and ready are high.  Every ready and valid output is driven from
a register, so no output depends combinationally on an input of the same
cycle.

Ports
-----

=================  =====  =====  ==========================================
Port               Dir    Width  Description
=================  =====  =====  ==========================================
clk                in     1      core clock, 941 ps to 10 ns
rst_n              in     1      core reset, active low, any length of at
                                 least 4 ``clk`` cycles
op_valid           in     1      decoded op offered
op_ready           out    1      op queue has space
op_code            in     16     decoded op (see Decoded ops)
opnd_valid         in     1      operand beat offered
opnd_ready         out    1      a slot is loading and can take a beat
opnd_data          in     64     two complex elements, or a configuration
opnd_tag           in     4      matrix tag; 15 marks a configuration beat
rrow_valid         out    1      R beat offered
rrow_ready         in     1      register file takes the R beat
rrow_data          out    64     two complex elements of an R row
rrow_tag           out    4      tag of the matrix
rrow_last          out    1      last beat of the matrix (row 7)
rot_valid          out    1      parameter beat offered
rot_ready          in     1      detection slot takes the beat
rot_data           out    48     c, Re(s), Im(s) of one rotation
rot_tag            out    4      tag of the matrix
rot_last           out    1      last rotation of the matrix
tap_tck            in     1      test clock, 20 ns, asynchronous to clk
tap_trst_n         in     1      TAP reset, active low, at least 4 TCK
                                 cycles with TCK running
tap_tms            in     1      test mode select, sampled on rising TCK
tap_tdi            in     1      test data in, sampled on rising TCK
tap_tdo            out    1      test data out, changes on falling TCK
test_mode          in     1      scan test mode, 0 in functional use
scan_en            in     1      scan shift enable, 0 in functional use
scan_in            in     12     scan chain inputs
scan_out           out    12     scan chain outputs
=================  =====  =====  ==========================================

``test_mode`` and ``scan_en`` must be held low in functional, BIST and TAP
use.  ``scan_out`` is low in functional use before the chains are stitched.

Element and word formats
------------------------

An element is complex, with a 16-bit two's-complement real part (I) and
imaginary part (Q) in Q1.15.  A 64-bit word holds two elements:

=======  ===================================
Bits     Field
=======  ===================================
15:0     I of the even (lower-numbered) column
31:16    Q of the even column
47:32    I of the odd column
63:48    Q of the odd column
=======  ===================================

A matrix has 16 rows and 8 columns.  Word ``w`` of a row holds columns
``2w`` and ``2w+1``.

Decoded ops
-----------

================  ====================================================
Bits of op_code   Field
================  ====================================================
15:12             opcode
11:4              reserved, must be 0
3:0               tag of the matrix
================  ====================================================

==============================  ========  ===================================
Op                              Name      Action
==============================  ========  ===================================
opcode 0x1, bits 11:4 zero,     START     triangularize the next matrix on
tag 0 to 14                               the operand stream under this tag
opcode 0x1, tag 15              (none)    dropped, op error flag set
any other opcode                (none)    dropped, op error flag set
any op with a bit of 11:4 set   (none)    dropped, op error flag set, whatever
                                          its opcode and tag
==============================  ========  ===================================

``op_ready`` is high while the op queue (four entries) has space, and it
is low while a BIST request is pending or BIST runs.  It never depends on
``op_code``.  An accepted op is checked at the head of the queue:

* An op with any of bits 11:4 set, an unknown opcode, or START with tag 15
  is dropped and sets the sticky op error flag.  The ops behind it go on
  as if it had not been sent.
* START whose tag is held by a matrix in flight waits at the queue head
  until that matrix retires, and the ops behind it wait too.
* Otherwise START takes a free slot as soon as one exists.  Slots are
  taken, loaded and their tags reported in the order of the START ops.

Up to SLOTS matrices are in flight at once, so with both outputs stalled
exactly SLOTS matrices are loaded and the next START waits.

A matrix is in flight from the cycle its START takes a slot until its last
R beat has entered the R output queue and its last parameter beat has
entered the parameter queue.

Bits 11:4 are kept for op variants of later issue stages.  A slot whose
IDCODE version (bits 31:28) is 1 or 2 implements none of them, so the chip
must not send it a variant.  A variant that reaches a slot of version 2 is
dropped like any op with a reserved bit set, while a slot of version 1
ignores bits 11:4 and would run it as a plain START.

A dropped op has no beats in this slot.  Beats that the register file
sends for it stay on the operand stream, where the slot of the next START
takes them under the stream's rules (see Operand stream).  While no slot
is loading they wait.  If the next START has the same tag, its
slot loads them as its own matrix and returns their R rows and parameters
under that tag, and its own 64 beats are then taken in the same way by
the START after it.  If the next START has another tag, they are
accepted and discarded while its slot loads, and set the sticky operand
error flag.  In both cases the results no longer match the ops that the
issue stage sent, so the recovery after an op error is a core reset.  The
reset clears both error flags, the op queue and every matrix in flight.
Beats that the register file still offers after it are taken by the next
START, so the register file must drop them as well.

Operand stream
--------------

A matrix is 64 beats, in row-major order: beat ``4r + w`` carries word
``w`` of row ``r``.  ``opnd_ready`` is high while a slot is loading.  A
slot is loading from the cycle its START takes it until its 64th beat has
been accepted, and the oldest loading slot takes the beats.  Beats may be
offered before their START op: they wait with ``opnd_valid`` high.

A beat with tag 15 is a configuration beat:

=========  ==================================================
Bits       Field
=========  ==================================================
1:0        input scaling shift, 0 to 3
4          saturation enable
others     reserved, ignored
=========  ==================================================

A configuration beat is accepted whenever ``opnd_ready`` is high, and is
never counted as a matrix beat.  The setting it writes applies to the next
matrix whose first beat is accepted after it.  The setting in force when a
matrix's first beat is accepted is kept with that matrix for its whole
life, so a configuration beat inside a matrix applies from the next matrix
on.  After reset the setting is shift 0, saturation off.

A matrix beat whose tag is not the tag of the oldest loading slot is
accepted and discarded, and sets the sticky operand error flag.  It is not
counted, so the loading slot still waits for its own 64 beats.

Input scaling divides each part by ``2^shift`` with rounding to nearest,
ties toward plus infinity, which can never overflow.

R rows
------

R row ``j`` (0 to 7) holds columns ``j`` to 7 of row ``j`` of the upper
triangular result.  It is sent as words ``floor(j/2)`` to 3 of the row, in
increasing word order, with every element below the diagonal zero.  A
matrix gives 20 beats:

=====  =====================  ===============
Row    Words sent             Beats
=====  =====================  ===============
0, 1   0, 1, 2, 3             4 each
2, 3   1, 2, 3                3 each
4, 5   2, 3                   2 each
6, 7   3                      1 each
=====  =====================  ===============

Rows of one matrix leave in order 0 to 7.  Rows of different matrices may
interleave, a whole row at a time, and a row is never split by another
matrix's beats.  ``rrow_tag`` carries the matrix tag on every beat, and
``rrow_last`` is high on the beat of row 7 only.  Row ``j`` leaves as soon
as column ``j`` is complete.  The R output queue holds eight beats.

Rotation parameters
-------------------

Every rotation gives one beat, 92 a matrix.  Within a matrix the rotations
come in column order, and within column ``j`` in target order ``j+1`` to
15.

==========  ===================================================
Bits        Field
==========  ===================================================
15:0        c, unsigned Q1.15 (0x8000 is 1.0)
31:16       Re(s), Q1.15, clamped to -1.0 to 1 - 2^-15
47:32       Im(s), Q1.15, clamped likewise
==========  ===================================================

``rot_last`` is high on the 92nd beat of a matrix.  Beats of different
matrices interleave in the order in which their rotations were issued.
The parameter queue holds 256 entries in two 128x64 macros, and a rotation
is issued only when its entry is reserved, so no beat is ever dropped.

Backpressure
------------

Low ``rrow_ready`` or ``rot_ready`` never loses or reorders a beat.  When
a queue fills, rotations stop issuing until it has room, and the loading
of further matrices continues only while slots are free.  Each output
port sends at full rate: while its ready stays high and its queue holds
beats, a beat is offered in every cycle, so the beats queued during a
stall leave back to back once it ends.

Resets
------

Both resets are synchronized to their own clock by two flops before they
act, on assertion as well as on release.  Every register of a domain that
has a reset then resets at the same clock edge, with two exceptions in
the BIST sequencer: the BIST state that the TAP reads steps back to idle
over two core cycles, and the fail data has no reset at all (see below).

=============  ========================  =================================
Reset          Minimum length            What it clears
=============  ========================  =================================
rst_n          4 ``clk`` cycles          all core state: op queue, slots,
                                         lane, output queues, error flags,
                                         BIST sequencer and BIST done flag
tap_trst_n     4 ``tap_tck`` cycles      TAP controller (to Test-Logic-
                                         Reset), instruction register
                                         (IDCODE), MBIST_CTRL
=============  ========================  =================================

Let edge ``k`` be the first rising edge of ``clk`` that samples ``rst_n``
low, and edge ``m`` the first that samples it high again (one edge later
when the change falls inside the synchronizer's setup window).  Every
ready and valid output goes low right after edge ``k+1``, every core
register resets at edge ``k+2``, and no ready or valid output rises before
edge ``m+2``.  A transfer that completes at edge ``k+1`` or earlier
completes normally on both sides, so a neighbour never sees a beat
accepted or offered by logic that is in reset.  The TAP reset behaves the
same way in TCK cycles.

A core reset alone ends any matrix in flight and empties both output
queues, and a BIST run in progress is abandoned.  The TAP is not affected,
and reads the BIST state as idle once the change has crossed.  A BIST
request standing at the TAP when the core reset ends does not start BIST;
the request must fall and rise again.

A TAP reset alone clears MBIST_CTRL, which lowers the BIST request.  A
BIST run in progress completes, and its result can be read after the TAP
reset ends.

Memory BIST and TAP
-------------------

The TAP follows the IEEE 1149.1 state machine.  The instruction register
is 4 bits, captures ``0b0001`` and resets to IDCODE.  TDI is sampled and
TMS acts on the rising edge of ``tap_tck``, and TDO changes on the falling
edge.  TDO is low when no register is shifting.

============  ======  =============  =========================================
Instruction   Code    Data register  Contents
============  ======  =============  =========================================
IDCODE        0x1     32 bits        ``0x2000_D001``, version 2 in bits 31:28
MBIST_CTRL    0x8     1 bit          bit 0: BIST request, a level
MBIST_STATUS  0x9     32 bits        captured status, see below; shifting in
                                     writes nothing
BYPASS        0xF     1 bit          captures 0
(others)              1 bit          bypass
============  ======  =============  =========================================

MBIST_CTRL captures its current value and updates on Update-DR.  It is
cleared by a TAP reset and also whenever the controller enters
Test-Logic-Reset through TMS.

MBIST_STATUS:

=======  ================================================================
Bits     Field
=======  ================================================================
1:0      BIST state: 00 idle, 01 waiting, 11 running, 10 done
2        op error (sticky since core reset)
3        operand error (sticky since core reset)
19:4     fail flag of macro ``m`` in bit ``4 + m``
23:20    first failing macro
30:24    first failing address
31       any failure
=======  ================================================================

Bits 31:4 read as zero unless the state reads done.  The macro numbers
are: ``u_matrix[s]`` is ``s`` (0 to SLOTS-1), ``u_pivot`` is SLOTS, and
``u_param[b]`` is SLOTS+1+b.  The first failing macro and address are
those of the first miscompare in time; where several macros miscompare in
the same cycle, the lowest macro number is reported.

A rising edge of the request, seen by the core since its own reset ended,
makes the state waiting.  Let edge r be the first rising edge of ``clk``
that samples the request high (one edge later when it changes in the
synchronizer's setup window).  ``op_ready`` goes low right after edge r+2,
and no START takes a slot after edge r+2.  From then no START op is
accepted or leaves the op queue.  BIST starts once every slot is idle and both output queues are
empty.  It runs March C- over every macro at once, with a solid and then a
checkerboard background, and takes 2,560 core cycles.  While it runs,
``op_ready`` and ``opnd_ready`` are low.  The state is then done until the
next request edge or core reset.  The matrix macros hold test data
afterwards, which the next loads overwrite.

A request edge seen while BIST is waiting or running is ignored.  A state
change crosses to the TAP in at most two TCK cycles plus two core cycles.
The state changes one bit at a time, so a capture in the cycle of a change
reads the old or the new state.  Between done and waiting it passes
through idle, and a core reset walks it back from running through waiting
to idle over two core cycles, so a capture never reads done falsely.  When a core reset ends a done state, the state reads done no
longer than the fail data stays valid: the fail data is cleared only when
the next BIST run starts.

Ordering where requests meet
----------------------------

===========================================  =================================
Case                                         Outcome
===========================================  =================================
START and its first beat in the same cycle   START accepted; the beat is
                                             accepted only if a slot is
                                             already loading, and then goes
                                             to the oldest loading slot;
                                             otherwise it waits
two matrices loading                         the older slot takes the beats
configuration beat inside a matrix           accepted, applies to the next
                                             matrix
R rows of two matrices ready together        order is free, a whole row at
                                             a time
parameter entries of two matrices            in issue order
BIST request while matrices are in flight    they complete, then BIST runs
BIST request edge during a core reset        ignored
TAP reset during BIST                        BIST completes
core reset during BIST                       BIST abandoned, state idle
op with a reserved bit set, then START,      op dropped with the op error
no beats sent for the op                     flag, START runs as if the op
                                             had not been sent
dropped op's beats sent, next START has      START's slot loads them as its
the same tag                                 matrix, its own beats go to the
                                             following START
dropped op's beats sent, next START has      beats discarded with the operand
another tag                                  error flag, START loads its own
===========================================  =================================
