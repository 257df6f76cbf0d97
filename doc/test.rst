Production test
===============

The slot is tested in production by full scan over the logic and by a
memory BIST over its 11 register-file macros, and both are reached from the
chip's tester without functional traffic.  Scan uses the ``test_mode``,
``scan_en``, ``scan_in`` and ``scan_out`` ports and the core clock pin.  The
memory BIST runs March C- at the functional clock rate and is started and
read through an IEEE 1149.1 TAP that the chip daisy-chains.  Every clock
gate, synchronizer and test clock mux sits behind a wrapper module, and the
lockup latches that stitching adds carry names of their own, so the stitched
netlist contains no unnamed test structure.

Scan
----

Every flop of the core and of the TCK domain is a scan flop, except the four
flops of the two reset synchronizers (``u_clk_reset.u_core_reset`` and
``u_clk_reset.u_tck_reset``).  The kit's scan flop (SDFHx1) has only an
inverting output, so a chain inverts at every stage, and no scan flop has an
asynchronous reset, which is why the design has none.  The flops are
stitched into 12 chains whose lengths differ by at most 8 flops, ordered by
placement, with no hop longer than 80 um except across the notch.

The TDO flop (``u_tap.tdo``) is clocked on the falling edge of the TCK
branch.  It ends its chain, and because it copies its predecessor half a
cycle after the rising edge, that chain shifts one stage fewer than it has
flops.  The scan shift simulation and the chain balance count it as half a
stage.

The 67 spare flops (``spare_<island>_sdff``, see "Floorplan, clocks and
power", section "Spare cells") are scan flops on the free ``clk`` branch with
their D input tied low.  They are stitched by placement like every other
flop, so a register that a metal-only change makes from one is already on a
chain.  In capture each loads 0, and in shift it passes the chain's data
like any other stage.

In test mode the block behaves as a single clock domain:

* The test clock mux (``u_clk_reset.u_tck_mux``) feeds the TCK branch from
  ``clk``, so the TAP flops shift and capture with the core.
* Both reset synchronizers are bypassed, so ``rst_n`` and ``tap_trst_n``
  reach the flops directly and are controlled by the test patterns.
* Every clock gate passes the clock while ``scan_en`` is high.

Clock gates
-----------

A clock gate is the kit's integrated gate ICGx1_ASAP7_75t_L, instantiated
through ``qrd_clock_gate``.  The cell latches ``enable | scan_en`` while the
clock is low and passes the clock while the latch is set.  The test enable
is the ``scan_en`` port, so a gated register shifts with its chain whatever
its functional enable, and in capture the functional enable decides as it
does in use.

Lockup latches
--------------

A lockup latch is the kit's DLLx1_ASAP7_75t_L.  The chains are stitched in
the placed database, so the stitching script inserts each latch as a kit cell
named ``scan_lockup_<chain>_<n>``.  It is inserted wherever a chain passes from one clock
branch to another: between the core clock and the TCK branch, and between
separately gated root branches of the core clock.  The latch is clocked by
the branch of the flop that launches into it and is transparent while that
clock is low, so the next flop receives the launched bit half a cycle late
and the skew between the two branches can never cause a hold failure in
shift.  The latch is not a chain stage.

Scan chain tables
-----------------

``make views`` writes two tables of the chains from the final database,
traced by the chain check itself (``scripts/check_scan.py DATABASE
--chains FILE --segments FILE``), so the tables follow the check's own
trace.  Positions count from 1 at the stage next to ``scan_in`` to the
stage that drives ``scan_out``, and lockup latches take no position.

``qrd_scan_chains.csv`` has one row a chain:

======================  =======================================================
Column                  Meaning
======================  =======================================================
``chain``               k, from ``scan_in[k]`` to ``scan_out[k]``
``scan_in``,            the chain's ports
``scan_out``
``stages``              shift length, the falling-edge stage counted as half
``scan_cells``          scan flops on the chain
``lockup_latches``      lockup latches on the chain
``segments``            runs of stages on one clock branch
``inversion``           ``even`` when a bit reaches ``scan_out`` as it was
                        shifted in, ``odd`` when it arrives inverted, counting
                        every QN output and every inverter on the scan path
``falling_edge_stage``  the falling-edge TDO flop, on the chain that ends with it
``lockup_cells``        the lockup latches, from ``scan_in`` on
``problem``             empty, or why the trace stopped
======================  =======================================================

``qrd_scan_segments.csv`` has one row a segment, numbered from 0 at
``scan_in``, with its clock branch, first and last position, number of
stages, first and last cell, and the lockup latch that follows it.  The
clock branch is ``port clk`` for the ungated core clock, ``clock gate
NAME`` for the flops behind one clock gate, and ``test clock mux`` for the
TCK branch, which ``clk`` drives in test mode.  A lockup latch is clocked by
the branch of the segment before it.

On release 1.3's final database, with the 67 spare flops on the free
``clk`` branch, the chains are:

=============  ======  =========  =======  ===================================================
Chain          Stages  Inversion  Latches  Clock branches from ``scan_in``
=============  ======  =========  =======  ===================================================
0, 1, 2, 4,    677     odd        0        ``clk``
7, 8
9              676     even       0        ``clk``
3              677     odd        2        ``clk``, ``u_r_output.u_storage_gate``, ``clk``
5              677     odd        1        ``clk``, ``u_pass_queue.u_storage_gate``
6              677     odd        1        ``u_pass_queue.u_storage_gate``, ``clk``
10             676     even       1        ``clk``, ``u_pivot_gate``
11             676.5   odd        4        ``u_pivot_gate``, ``clk``, ``u_input.u_data_gate``,
                                           ``clk``, test clock mux (ends in ``u_tap.tdo``)
=============  ======  =========  =======  ===================================================

Each chain is five or six stages longer than in release 1.0, whose chains
had 671 to 672 stages.  Release 1.3's placement is new, so its chains
differ from release 1.1's, which release 1.2 kept: there chain 2 crossed
into ``u_r_output.u_storage_gate`` and chain 3 began on it, with one
latch each.  Nine lockup latches stand in both.

Memory BIST
-----------

The BIST consists of one sequencer (``u_mbist``) and one collar in every
memory wrapper (``u_collar``).  The sequencer broadcasts one command a cycle
(``qrd_pkg::bist_cmd_t``) to all collars at once.  Each collar registers the
command, drives its macro through the BIST mux, compares the read data and
keeps a sticky fail flag.  The BIST mux selects the test side while
``bist_cmd.active`` is high, and that bit is a register of the sequencer
(``u_mbist.bist_active``), which is the point where the timing modes hold
the BIST select.

Algorithm
~~~~~~~~~

The sequencer runs March C- over addresses 0 to 127 with one operation per
cycle, first with a solid background and then with a checkerboard.  In the
checkerboard, bit ``b`` of address ``a`` holds the written value
``d ^ a[0] ^ b[0]``, where ``d`` is the value of the march element.

=======  ==========  ==========  ======
Element  Order       Operations  Cycles
=======  ==========  ==========  ======
M0       ascending   w0          128
M1       ascending   r0, w1      256
M2       ascending   r1, w0      256
M3       descending  r0, w1      256
M4       descending  r1, w0      256
M5       ascending   r0          128
=======  ==========  ==========  ======

One background takes 10 x 128 = 1,280 cycles, and both take 2,560.  The
64-word macros ignore commands for addresses 64 to 127, so they see the same
march on their own address range in 1,280 active cycles.  March C- detects
all unlinked stuck-at, transition, address decoder and coupling faults
(inversion, idempotent and state coupling), as summarized in
"Fault Enhancement for Memory Testing", section VI, "March algorithm", with
one exception: within one word, an idempotent coupling fault between two
bits of equal parity that forces the aggressor's new value is not detected,
because both backgrounds write such bits alike.  More backgrounds would not
fit the 3,000-cycle limit.

Collar pipeline
~~~~~~~~~~~~~~~

A command registered by the sequencer at edge ``k`` is handled as follows:

=========  ==========================================================
Edge       Action
=========  ==========================================================
k          sequencer registers the command
k+1        collar registers the operation, address and data pattern
k+2        macro performs the read or write
k+3        collar compares the read data and registers the miscompare
k+4        sequencer captures the first failure
=========  ==========================================================

The sequencer therefore keeps ``bist_cmd.active`` high for three cycles
after the last command, and a run takes 2,564 cycles from the first edge of
``active`` to done.  A macro reads while its collar compares the previous
read, and no read and write of one address ever fall on the same edge.

Fail data
~~~~~~~~~

Each collar sets its fail flag on every miscompare and reports the address
of the miscompare for that cycle.  The sequencer records the first failing
macro and address in time, and the lowest macro number when several macros
miscompare in the same cycle.  The macro numbers are those of the interface
specification: ``u_matrix[s]`` is ``s``, ``u_pivot`` is SLOTS and
``u_param[b]`` is SLOTS+1+b.  For a coupling fault the reported address is
the victim's, because March C- finds the fault when it reads the victim.

The fail flags and the first-failure fields have no reset.  They are cleared
only at the edge where a run starts, and they never change while the state
reads done.  They are kept through a core reset but read as zero, because
the state is then idle.

Sequencer states
~~~~~~~~~~~~~~~~

=======  ====  ==============================================================
State    Code  Meaning
=======  ====  ==============================================================
idle     00    after a core reset
waiting  01    a request edge was seen, the core finishes its matrices
running  11    the march runs
done     10    the result is held until the next request edge or core reset
=======  ====  ==============================================================

A rising edge of the synchronized request, seen since the core reset ended,
moves idle or done to waiting.  The previous value of the request is reset
to 1, so a request that stands high through a core reset starts nothing.  A
request edge while waiting or running is ignored.  ``bist_hold`` is high
while waiting and running, and the core then accepts no START op and
allocates no slot.  The run starts at the first edge where ``core_idle`` is
high while waiting, that is when every slot is idle and both output queues
are empty.

The state sent to the TAP (``u_mbist.status_state``) follows the sequencer's
state one bit at a time and reads done only while the sequencer is done.
From done to waiting it passes through idle, and on a core reset during a
run it returns from running through waiting to idle in two cycles.  Its
synchronizer can therefore never read a false done from a change of both
bits.  It lags the sequencer's state by one core cycle, or two from done to
running.

TAP
---

The TAP controller follows the IEEE 1149.1 state machine, with the state
codes suggested there.  TMS and TDI are sampled on the rising edge of TCK.
Capture, shift and update all act on the rising edge that leaves the
Capture, Shift and Update states.  TDO is driven by a falling-edge flop from
bit 0 of the shifting register in Shift-DR and Shift-IR, and is low in every
other state.  All data registers share one 32-bit shift register.

Instructions
~~~~~~~~~~~~

============  ====  ======  ==================================================
Instruction   Code  Length  Capture and update
============  ====  ======  ==================================================
IDCODE        0x1   32      captures ``0x2000_D001``
MBIST_CTRL    0x8   1       captures the request, Update-DR writes it
MBIST_STATUS  0x9   32      captures the status word, shifting writes nothing
BYPASS        0xF   1       captures 0
others              1       as BYPASS
============  ====  ======  ==================================================

The instruction register is 4 bits and captures ``0001``.  The
Test-Logic-Reset state, reached by ``tap_trst_n`` or by five TCK cycles with
TMS high, loads IDCODE and clears MBIST_CTRL.  Clearing the request never
stops a run, it only lowers the level.

Every register shifts least significant bit first: TDI enters at the top bit
and bit 0 leaves on TDO.  An instruction is therefore scanned in as bits 0
to 3, and the captured ``0001`` leaves as 1, 0, 0, 0.  The 1-bit registers
shift through bit 0 alone.

IDCODE register
~~~~~~~~~~~~~~~

=======  ======  ======================================
Bits     Value   Field
=======  ======  ======================================
31:28    0x2     version
27:12    0x000D  part number
11:1     0x000   manufacturer identity
0        1       fixed by IEEE 1149.1
=======  ======  ======================================

Release 1.2, the metal-only change on release 1.1, reads version 2
(``0x2000_D001``).  Releases 1.0 and 1.1 read version 1
(``0x1000_D001``).

MBIST_CTRL register
~~~~~~~~~~~~~~~~~~~

=====  ==================================================================
Bit    Field
=====  ==================================================================
0      BIST request, a level.  Capture-DR loads its current value and
       Update-DR writes the bit shifted in.  A rising edge starts a run.
=====  ==================================================================

Status register
~~~~~~~~~~~~~~~

=======  ================================================================
Bits     Field
=======  ================================================================
1:0      BIST state, as in the sequencer states above
2        op error, sticky since core reset
3        operand error, sticky since core reset
19:4     fail flag of macro ``m`` in bit ``4 + m``
23:20    first failing macro
30:24    first failing address
31       any failure
=======  ================================================================

Bits 31:4 read as zero unless the state reads done.  With no failure, bits
30:20 also read zero in done.  Bits 19:15 are always zero, because the block
has 11 macros:

==========  ===============  ==========  =============
Macro m     Instance         Addresses   Fail flag bit
==========  ===============  ==========  =============
0 to 7      ``u_matrix[m]``  0 to 63     4 + m
8           ``u_pivot``      0 to 63     12
9           ``u_param[0]``   0 to 127    13
10          ``u_param[1]``   0 to 127    14
==========  ===============  ==========  =============

A clean run reads ``0x0000_0002`` with bits 3:2 masked.  A run whose first
miscompare was in ``u_matrix[5]`` at address 42 reads ``0xAA50_0202``, with
further fail flags set for any other failing macro.

TCK and core boundary
---------------------

The TCK domain and the core exchange three groups of signals:

=====================  =================  ==========  ========================
Signal                 From               To          Crossing
=====================  =================  ==========  ========================
MBIST_CTRL request     ``u_tap``          core        two-flop synchronizer
                                                      ``u_mbist.u_request_sync``
state, op error,       ``u_mbist``, core  TCK         two-flop synchronizer
operand error          registers                      ``u_tap.u_status_sync``
fail flags, first      collars,           TCK         qualified: captured only
macro, address         ``u_mbist``                    when the synchronized
                                                      state reads done
=====================  =================  ==========  ========================

The state and the error flags are levels.  A state change reaches the TAP in
at most two TCK cycles plus two core cycles, and a capture in that window may
read the old or the new state.  The fail data are held for as long as the
core is done, and the TAP's capture mux selects them only from the output of
the state synchronizer, so they are never sampled while they change.

A run clears the fail data when it starts, which takes a request edge, and a
request edge takes an Update-DR of MBIST_CTRL.  Reading MBIST_STATUS after
that needs an instruction scan, at least 11 TCK cycles, while the TAP sees
the state leave done within two TCK cycles plus three core cycles.  A
capture can therefore never read done together with cleared or partial fail
data.

Resets
~~~~~~

Each domain has its own reset synchronizer of two plain flops, which
synchronizes both assertion and release, so every register of a domain
resets at the same edge of its own clock.

===========================  ==============================================
Event                        Outcome
===========================  ==============================================
core reset while running     run abandoned, BIST mux back to functional,
                             state reads idle after the crossing
core reset in done           state reads idle, fail data kept but masked
standing request after a     no run until the request falls and rises again
core reset
request edge during a core   ignored
reset
TAP reset while running      request cleared, run completes, the result can
                             be read once the TAP reset ends
TAP reset in done            state and fail data unchanged
===========================  ==============================================

Test-mode setup
---------------

The chip's DFT owner sets the block's test pins as follows:

==========  =========  =======  ===============  ==========================================
Mode        test_mode  scan_en  clk              TAP pins
==========  =========  =======  ===============  ==========================================
functional  0          0        941 ps to 10 ns  ``tap_trst_n`` low, or the chip's TAP reset
BIST        0          0        941 ps to 10 ns  TCK at most 50 MHz
scan shift  1          1        10 ns            ``tap_trst_n`` held high, ``tap_tck``
                                                 unused
scan        1          0        10 ns            ``tap_trst_n`` as the pattern sets it,
capture                                          ``tap_tck`` unused, functional inputs
                                                 held (subsection "Scan" below)
==========  =========  =======  ===============  ==========================================

In functional use the chip must hold ``test_mode`` and ``scan_en`` low at
all times, because the timing models and constraints of the functional
modes take both as constants.  ``tap_trst_n`` is the chip's TAP reset when
the block's TAP is on the chip's chain, and is held low otherwise.  The TAP
reset acts through a synchronizer clocked by ``tap_tck``, at the third
rising edge that samples ``tap_trst_n`` low, so after power-up ``tap_tck``
must run for at least 4 cycles with ``tap_trst_n`` low before ``rst_n`` is
released.  Until the TAP reset acts, the TAP runs from its power-up state,
which can write MBIST_CTRL and so start a BIST run once the core is out of
reset.  The TAP then rests in Test-Logic-Reset with MBIST_CTRL at 0 and
``tap_tdo`` low.  ``tap_tck`` may stop low in any state; the TAP keeps its
state and carries on when the clock runs again.  Without the reset cycles
the TAP keeps its power-up state and ``tap_tdo`` is at an unknown level.

Functional and BIST
~~~~~~~~~~~~~~~~~~~

After power-up the TAP is reset as above while ``rst_n`` is low; ``rst_n``
is held low for at least 4 ``clk`` cycles and released only after the TAP
reset.  A BIST run through the TAP then takes these steps:

#. Go from Test-Logic-Reset to Run-Test/Idle.  A 32-bit DR scan now reads
   IDCODE (``0x2000_D001``, or ``0x1000_D001`` before release 1.2), which
   locates the block on the chip's chain.
#. Scan 0x8 into the instruction register and 1 into MBIST_CTRL.  If the
   request was already 1, scan 0 first so that the core sees an edge.
#. Scan 0x9 into the instruction register and repeat 32-bit data scans of
   MBIST_STATUS until bits 1:0 read 10.  With the core idle, the run ends
   2,564 ``clk`` cycles (2.41 us at 941 ps) after it starts, and the state
   reaches the TAP within two TCK cycles and two ``clk`` cycles more, so at
   941 ps a first scan 3 us after the update reads done.  A state of 01 means the core
   still has matrices in flight, and the run starts once they are done.
#. Bit 31 clear means that all 11 macros passed.  Otherwise bits 14:4 name
   every failing macro, bits 23:20 the macro of the first miscompare and
   bits 30:24 its address.

A further run needs a new request edge, that is 0 and then 1 scanned into
MBIST_CTRL.  The matrix macros hold test data after a run, which the next
matrix loads overwrite.

Scan
~~~~

``test_mode`` changes only while ``clk`` and ``tap_tck`` are low, because
the test clock mux is a plain AND-OR gate that would pass a glitch into the
TCK branch.  ``scan_en`` changes within its budget like any scan input.  No reset is needed before a scan load, because
the chains reach every flop except the four of the reset synchronizers,
which the bypass keeps from driving anything in test mode.  In shift, as
many ``clk`` cycles as the longest chain has stages (677 from release 1.1
on, 672 in release 1.0) load and unload every chain, and a shorter chain takes as many
leading filler bits as it has fewer stages, the TDO chain counting one stage
fewer than it has flops.  In capture, ``rst_n`` and
``tap_trst_n`` act on the core and the TAP at the capturing edge, since
both synchronizers are bypassed.  Both are therefore timed as scan inputs
in shift and capture, with 40% of the period as their budget and a minimum
of 0, setup and hold checked (integration notes, Constraints).

In capture every flop loads its functional input, so the functional
inputs must be held through the capture cycle:

==========================================  ===================================
Pins                                        Held during capture
==========================================  ===================================
``op_code[11:4]``                           low, as the issue stage drives them
``op_valid``, ``op_code[15:12]``,           at the levels that the pattern sets
``op_code[3:0]``, ``opnd_valid``,
``opnd_data``, ``opnd_tag``,
``rrow_ready``, ``rot_ready``
==========================================  ===================================

Release 1.1 did not read ``op_code[11:4]``.  From release 1.2 on, a high
bit among them turns a START into an op that the queue drops, so they
join the held inputs.  The final netlist of release 1.2 differs from
release 1.1's, and the chip's scan patterns must be generated again from
release 1.2's netlist.

Shift power at TT is 7.15 mW, against 67.71 mW for the workload at full
load, both on release 1.0's final database (``make check-scan-power``,
``runs/ir-activity.rst``), so the workload sets the static drop budget.
The shift activity comes from 2,000 cycles of random data shifted through
every chain of the final netlist at 10 ns, from a random start state, so
each scan flop toggles about every second cycle.  A pattern set that
toggles every flop in every cycle draws more, and an estimate that set
every flop output toggling once a cycle gave 35.6 mW, still below full
load.

To return to functional use, ``scan_en`` and then ``test_mode`` are lowered
with the clocks low, and both resets are applied as after power-up, because
scan leaves every flop and the TAP in the last pattern's state.

Verification
------------

The BIST, the TAP and the clock and reset wrappers are checked by a
testbench of their own (``tests/bist/run.sh``), which builds all 11 memory
wrappers at SLOTS = 8 with the sequencer, the TAP and ``qrd_clock_reset``,
runs a TCK of 20 ns against a core clock of 941 ps, and reaches the BIST
only through the TAP pins.  Every run is done in Verilator from a random
start state and in Icarus in four states.

=================  =========================================================
Run                Checks
=================  =========================================================
clean              IDCODE, IR capture, BYPASS and an unused code, error
                   flags, waiting while the core is busy, masked fail data
                   while running, 2,564 active cycles, 1,280 and 2,560
                   operations on a 64-word and a 128-word macro, a second
                   run, functional access through every wrapper before and
                   after BIST, clock gate, lockup latch and test-mode bypass
stuck-at           sa0 in ``u_matrix[5]``, sa1 in ``u_param[1]`` at an
                   address above 63
coupling           CFin rising and falling, CFid across words and within one
                   word, in the pivot, matrix and parameter macros
same cycle         one fault at one address of both parameter macros,
                   reported as macro 9 with both flags
resets             core reset of 4 cycles at a random point of a run,
                   standing request, core reset in done, request edge
                   during a core reset, TAP reset during a run,
                   Test-Logic-Reset by TMS
=================  =========================================================

Two further runs expect a wrong address and a clean result from a faulty
macro, and must fail.  The monitors of the testbench also check that the
state sent to the TAP never changes both bits in one cycle and that the TCK
side never reads done when the core has not been done within its
synchronizer delay.

``tests/bist/top_sim.sh`` runs BIST on the whole block through its ports,
on the RTL or, given a netlist, on the netlist with cell models taken from
the kit's Liberty.  It injects a stuck-at fault into a matrix macro and into
the pivot macro, an inversion coupling fault into a parameter macro and an
idempotent coupling fault into a matrix macro, and checks that each is
reported with its macro and address and that clean macros pass.

Fault injection
~~~~~~~~~~~~~~~

The macro models ``sim/fakeregfile_64x64.sv`` and
``sim/fakeregfile_128x64.sv`` are clean unless a plusarg names them.

=======================  ===================================================
Plusarg                  Meaning
=======================  ===================================================
``+fault_macro=TEXT``    every model whose instance path contains TEXT (for
                         example ``u_matrix[3]``, ``u_pivot``, ``u_param``)
``+fault_kind=KIND``     ``sa0``, ``sa1``, ``cfin`` or ``cfid``
``+fault_addr=N``        victim address
``+fault_bit=N``         victim bit
``+fault_aggr_addr=N``   aggressor address (coupling faults)
``+fault_aggr_bit=N``    aggressor bit, default the victim bit
``+fault_edge=EDGE``     aggressor transition ``rise`` (default) or ``fall``
``+fault_value=V``       value that a CFid forces, default 1
``+fault2_...``          a second fault, with the same plusargs as above
                         (``+fault2_macro``, ``+fault2_kind`` and so on)
``+fault3_...``          a third fault, likewise
=======================  ===================================================

A stuck-at fault acts on every read of the victim cell.  A coupling fault
acts after a write that makes the aggressor cell take the given transition,
and inverts (CFin) or sets (CFid) the victim cell.  A model that gets an
unknown kind or an address out of its range stops the simulation.
