Verification
============

The block is verified at its ports by the self-checking testbench
``tb/qrd_tb.sv``, which instantiates ``qrd`` as ``dut`` with the default
``SLOTS``.  The bench knows the design only through "QRD slot interface"
and the reference model.  It never looks inside the design, so the same
runs serve the RTL and the netlists.

Expected results come from the reference model.  The script
``tests/cases/gen_cases.py`` calls ``triangularize`` of
``model/qrd_model.py`` on every case and writes the input words, the
setting, the 20 R beats and the 92 parameter words of each case to
``tests/cases/*.hex``, which the bench reads with ``$readmemh``.  A
manifest and a trailer word in every file let the bench fail at once on a
missing, short or stale file.  The script must be run again whenever the
model changes.

Every R beat and every parameter beat is compared bit for bit with the
model, together with ``rrow_last``, ``rot_last`` and the tag.  Beats are
matched to matrices by tag, so rows and rotations of different matrices
may interleave as the specification allows, while the order inside a
matrix is checked exactly.

Case groups
-----------

==========  =====  ==========================================================
Group       Cases  Contents
==========  =====  ==========================================================
workload    16     random channel matrices (0.2 of full scale), shift 2,
                   saturation on
corners     21     zero pivot, zero pivot with a real positive target
                   (``s`` is +1.0 and must read 0x7FFF), a tiny pivot in
                   phase with a large target, zero columns, a single
                   non-zero target, full scale of both signs with and
                   without saturation, all zeros, identical rows, unit
                   elements, rounding ties of the input scaling
config      17     one matrix at the reset setting, then matrices large
                   enough that saturation changes the result, over every
                   shift and saturation setting
general     24     random matrices of three magnitudes with random settings
==========  =====  ==========================================================

The script checks itself that the two zero-pivot cases and the in-phase
case give ``Re(s)`` = 0x7FFF in their first rotation.

Bench structure
---------------

The core clock period comes from ``+period_ns`` and ``tap_tck`` runs at
20 ns from an unrelated phase.  Inputs change 10% of a period after the
rising edge of ``clk`` and outputs are sampled at the edge.  The op and
operand drivers hold ``op_valid`` and ``opnd_valid`` until the transfer
and drive random values on ``op_code`` and ``opnd_data`` while invalid.
Configuration beats carry random reserved bits.  A START op carries zero
in bits 11:4, because from release 1.2 any of them set drops the op, and
the ``reserved_ops`` run sets them on purpose.

The following checks run in every run, at every edge:

* From the fourth ``clk`` edge after ``rst_n`` falls to the second edge
  after it rises, ``op_ready``, ``opnd_ready``, ``rrow_valid`` and
  ``rot_valid`` are low.  From the fourth ``tap_tck`` edge after
  ``tap_trst_n`` falls, ``tap_tdo`` is low.
* ``opnd_ready`` is low whenever every START accepted since the last core
  reset has its 64 matrix beats.
* ``tap_tdo`` is low outside Shift-DR and Shift-IR, every IR scan
  captures 0001, and MBIST_STATUS bits 31:4 are zero outside the done
  state and equal the expected fail data in it (zero on clean macros).
* An R row is never split by a beat of another matrix.
* A watchdog fails the run after 8,000 cycles without an output beat
  while matrices are outstanding, and after 200,000 cycles in all
  (600,000 in ``reset_cross`` and ``bist_fault``, which run one BIST for
  each reset offset).  Every wait of a run has its own limit too.

When a core reset has acted, every matrix in flight is dropped from the
expected results and the driver queues are emptied.  Beats transferred
before that edge must still match the model.  Outputs are judged only
after the first reset has acted.

The immediate assertions of the RTL hold their conditions only while the
synchronized core reset is high.  From a random start that output is
itself random until the synchronizer has been flushed, so the assertions
could fire on state that no reset has cleared yet.  The bench therefore
switches them off with ``$assertoff`` at time 0 and on with ``$asserton``
once ``rst_n`` has been sampled low at four ``clk`` edges, ``tap_trst_n``
at four ``tap_tck`` edges, and both are high again.  It prints the time as
``assertions armed at``.  Every run, those from a random start included,
checks the assertions from then on.

Runs
----

Each run is selected by ``+test=NAME`` and repeats exactly for a given
``+seed``.  A run ends with ``BENCH PASS``, or prints the failing beat
(matrix, tag, case, row and word or column and target row, expected and
received values) and ``BENCH FAIL``.

============  ===============================================================
Run           What it checks
============  ===============================================================
workload      One matrix alone, then 40 matrices back to back with both
              outputs always ready.  Prints ``FIGURE loop_cycles`` and
              ``FIGURE cycles_per_matrix`` and fails above 20 and 400.
backpressure  14 matrices with random gaps on the inputs, first with both
              outputs stalled: exactly ``SLOTS`` matrices load, since none
              can retire.  Then ``rrow_ready`` and ``rot_ready`` random at
              50%, ``rot_ready`` low for 3,000 cycles (the parameter queue
              fills), ``rrow_ready`` low for 1,500 cycles, each stall
              followed by a drain at full rate, then sparse readiness.  No
              beat lost, repeated or reordered.
corners       Every corner case against the model, ``rot_ready`` at 80%.
config        Beats offered 200 cycles before their START are not accepted.
              Then batches in which the next matrix's setting is written in
              the middle of the current matrix, sometimes after a decoy
              setting, with matrices in flight and beats ahead of their op.
errors        START with tag 15 and opcodes 0x0, 0x2 and 0xF are dropped and
              set the op error flag.  START ops whose tags are in flight
              wait, and their results follow the earlier matrix of the
              same tag.  Matrix beats with a wrong tag, one of them the
              tag of the younger loading slot, are discarded and set the
              operand error flag.  Flags are read through MBIST_STATUS
              bits 2 and 3, stay set while traffic goes on, and clear at a
              core reset.  The run then continues with every case of
              ``reserved_ops``.
tap           IDCODE after the TAP reset without an IR scan and after one,
              BYPASS and five unused codes, MBIST_CTRL write and read-back,
              MBIST_STATUS at rest.  Scans that pause in Pause-DR and
              Pause-IR, a scan from Capture-DR through Exit1-DR to
              Update-DR, and Test-Logic-Reset by five TMS-high steps from
              every controller state (see below).  BIST on an idle core (``FIGURE
              bist_cycles``, at most 3,000, then done without failure).
              BIST requested during a stream of 14 matrices: no START is
              accepted from the first capture that reads waiting, no port
              transfers while captures read running, and every matrix
              matches the model afterwards.
reset_core    Five core resets of 4 to 12 cycles, each asserted inside a
              cycle whose coming edge transfers on a chosen port (op,
              operand, R, parameter, op).  New traffic is offered from the
              first cycle after the reset ends and must match the model.
              The flags and BIST state read as cleared afterwards.  Then
              two core resets of 4 cycles in the middle of an IDCODE and
              a BYPASS scan, with matrices in flight.  Each scan must shift
              exactly as without the reset.
reset_tap     Three TAP resets in the middle of a status scan during
              traffic, each followed by an IDCODE scan beginning in the
              first TCK cycle after the reset; the traffic is unaffected
              and MBIST_CTRL reads 0.  Four TAP resets of 4 TCK cycles,
              each falling inside a cycle whose coming edge transfers on
              the op, operand, R and parameter port in turn, with the
              traffic matching the model throughout.  A TAP reset during
              BIST, which must still complete and read done.
reset_min     Every flop and macro word starts at a random value
              (``+verilator+rand+reset+2``) with both resets high, and
              both resets are then asserted together at their minimum
              length.  Then from random start states (traffic with stalls,
              dropped ops, a pending BIST request, a random instruction or
              TAP state): a core reset alone, a TAP reset alone, and both
              together, each at its minimum length.  Two seeds.
reset_cross   A core reset at each cycle offset around the BIST request
              crossing, a TAP reset and both resets together at each TCK
              offset around Update-DR, and a standing request with TCK
              stopped and ``tap_trst_n`` low across a core reset.  A TAP
              reset at each TCK offset around the end of a BIST run, and
              both resets together at each cycle offset around it.  Each
              reset alone and both together at each offset of the op error
              flag's crossing.
reserved_ops  The cases of release 1.2, which also end the ``errors`` run.
              Ops with each of bits 11:4 set alone and with all eight set,
              each as START, as an unknown opcode and as START with tag
              15, are dropped and set the op error flag.  They are sent
              at a full op queue and back to back with a valid START,
              and the ops behind them run and match the model.  A dropped
              op's 64 beats are streamed ahead of the next START's, once
              with that START on the same tag, whose slot must return
              the dropped op's matrix, and once on another tag, where
              they must be discarded with the operand error flag and the
              START's own matrix returned.  IDCODE reads ``0x2000_D001``
              through the TAP.
bist_fault    Idempotent coupling faults in ``u_pivot``, ``u_matrix[2]``
              and ``u_param[1]`` at once, set through the macro models'
              plusargs.  BIST must report the three fail flags, the
              any-failure bit and the first failure in time (see below).
              Then 56 more runs, each followed by a core reset that falls
              at one cycle offset (and a random fraction) from a status
              capture, from 2 cycles after it to 53 before.  Every capture
              reads either done with the full fail data or idle with bits
              31:4 zero (see below).
============  ===============================================================

The runs and their plusargs are:

.. code-block:: text

   +test=workload
   +test=backpressure
   +test=corners
   +test=config
   +test=errors
   +test=tap
   +test=reset_core
   +test=reset_tap
   +test=reset_min +seed=1 +verilator+rand+reset+2
   +test=reset_min +seed=2 +verilator+rand+reset+2
   +test=reset_cross
   +test=bist_fault +fault_macro=u_pivot +fault_kind=cfid +fault_edge=fall
       +fault_value=0 +fault_addr=45 +fault_bit=5 +fault_aggr_addr=50
       +fault2_macro=u_matrix[2] +fault2_kind=cfid +fault2_value=1 +fault2_addr=52
       +fault2_bit=9 +fault2_aggr_addr=60 +fault2_aggr_bit=30
       +fault3_macro=u_param[1] +fault3_kind=cfid +fault3_value=1 +fault3_addr=112
       +fault3_bit=40 +fault3_aggr_addr=120

The last entry is one line in ``design.json``.  Sign-off takes twelve
runs at most, so ``reserved_ops`` is not in the list.  Its cases run at
the end of ``errors``, and ``+test=reserved_ops`` runs them alone for a
quick check.

The figures below come from the bench check of ``signoff run
signoff/qrd.toml --only lock,design,bench,coverage,mutants`` on the RTL and
bench of commit ``6a9a84f``, where every run passed, and for
``reserved_ops`` from the unmutated build of the new-logic mutant check
(see "Mutants").  Seconds are the CPU time that Verilator reports for the
run.

=================  ========  =======  =======
Run                Matrices  Cycles   Seconds
=================  ========  =======  =======
workload           41        18,669   0.18
backpressure       14        10,998   0.10
corners            21        9,449    0.09
config             17        9,859    0.09
errors             82        135,093  1.12
tap                16        51,813   0.45
reset_core         17        29,376   0.28
reset_tap          27        17,226   0.16
reset_min, seed 1  14        20,931   0.18
reset_min, seed 2  10        21,186   0.20
reset_cross        17        469,089  4.06
bist_fault         0         318,826  3.57
reserved_ops       71        119,493  1.17
=================  ========  =======  =======

The twelve runs of ``design.json`` take 10.5 s together.  Matrices are
those checked against the model.  A core reset flushed 79 more in
``reset_core``, and 10 and 13 more in the two ``reset_min`` runs.

Throughput and loop length
--------------------------

In the workload run the first matrix is sent alone with both outputs
ready.  Inside a column its parameter beats leave at the rate at which
the slot issues rotations.  The loop is taken as the mean spacing of the
15 parameter beats of column 0, rounded up, and printed as ``FIGURE
loop_cycles``.  The mean is used because a delay in the output path can
shorten a single gap without changing the loop.

Then 40 matrices are sent back to back.  A matrix completes at the later
of its last R beat and its last parameter beat.  The interval is taken
over 24 matrices, from the 8th to the 32nd completion of the stream, so
that slots are full and loading continues past the end of the window:

.. code-block:: text

   cycles_per_matrix = ceil((t[32] - t[8]) / 24)

``FIGURE steady_start_ns`` and ``FIGURE steady_end_ns`` give the same
window in simulation time, which bounds the activity window for power.

Drain after a stall
-------------------

The port alone cannot tell how many beats a queue holds, so the bench
counts the beats that must be queued.  Every rotation of a column has been
issued once the first beat of that column's R row has left, and an R row is
queued once the last rotation of its column has left on the parameter port.
Three hundred cycles before a stall ends, the bench takes the count of such
beats not yet sent.  When ready rises and stays high, valid must be high at
every edge until that many beats have left.  A stall that leaves fewer than
64 parameter beats or 4 R beats known to be queued fails the run, because
the check would then be too weak.

In the stall at the start of the run, ``rrow_ready`` and ``rot_ready`` stay
low while 14 matrices are offered.  A matrix cannot retire with both outputs
stalled, because its 20 R beats do not fit into the R output queue, so
exactly ``SLOTS`` matrices must be loaded within a bounded time, and no
beat of the next matrix may be accepted in the 500 cycles after that.

TAP paths
---------

The ``tap`` run ends with scans that leave the usual Shift, Exit1, Update
path:

* IDCODE read with a pause of three cycles after 12 bits, and with a
  pause entered from Capture-DR before the first bit.
* BYPASS and then MBIST_CTRL loaded into the instruction register across
  Pause-IR, every such scan capturing 0001.  BYPASS is checked by a
  12-bit scan.
* MBIST_CTRL written across Pause-DR with two bits shifted, of which the
  second is kept, then read back.  A scan from Capture-DR through Exit1-DR
  to Update-DR must leave MBIST_CTRL as it was.
* Test-Logic-Reset from Pause-DR, which passes Update-DR on the way with
  MBIST_CTRL at 1, must still clear it.
* Each of the 16 states is reached from Run-Test/Idle with BYPASS in the
  instruction register and TDI high (so every pass through Shift-IR and
  Update-IR loads BYPASS again), followed by five TMS-high steps.  The next
  DR scan must read IDCODE.

TDO is checked to be low in every state other than Shift-DR and Shift-IR
throughout.  The MBIST_CTRL writes start one more BIST run, which must end
in done without failure.

Fault set of bist_fault
-----------------------

The bench reads the fault plusargs of the macro models (up to three faults,
``fault_``, ``fault2_`` and ``fault3_``) and runs March C- itself on each
victim cell and its aggressor, in the order given in "Production test".  The
expected fail flags are those of the faulty macros, and the first failure is
the one read earliest, with the lower macro number first in the same cycle.
The faults are chosen so that the first failure says the most:

=============  =============================  =========  ======================
Macro          Fault                          First      Operation that reads
                                              read       it (of 2,560)
=============  =============================  =========  ======================
u_param[1]     CFid rise, victim 112 bit 40,  M3         670
               value 1, aggressor 120
u_matrix[2]    CFid rise, victim 52 bit 9,    M3         790
               value 1, aggressor 60 bit 30
u_pivot        CFid fall, victim 45 bit 5,    M4         1,060
               value 0, aggressor 50
=============  =============================  =========  ======================

BIST must therefore report flags 2, ``SLOTS`` and ``SLOTS`` + 2, and
``u_param[1]`` at address 112, whose address bit 4 is set.  Because both
coupling faults in the matrix and parameter macros are first read in the
descending element M3, a matrix collar that tested addresses 64 to 127
instead of 0 to 63 would read its victim at operation 662 and be reported
first.  No traffic is sent in this run, because a matrix or parameter macro
with a fault can be used by any matrix.

Reset and crossing cases
------------------------

In ``reset_cross`` the cycle count L from the rising TCK edge into
Update-DR to ``op_ready`` falling is measured first on an idle core.  A
core reset of 4 cycles then starts L + k + 1 cycles (and a random
fraction of a cycle) after that edge, for k = -13 to 1.  BIST must run for k of -12 or less, where the reset has
ended before the request reaches the core.  It must not run for k of 1,
where the request had been seen before the reset.  Offsets in between may
go either way, but a BIST that starts must finish.

The TAP reset starts k + 2 TCK cycles (and a fraction) after the edge
into Update-DR, for k = -6 to 1.  At k = -6 the reset acts before Update-DR and BIST must not
run.  From k = -2 the request stands for at least two TCK cycles and
BIST must run and complete.

In the last case MBIST_CTRL is left at 1 after a BIST run, TCK is stopped
and ``tap_trst_n`` held low, and the core is reset.  ``op_ready`` must
stay high for 3,000 cycles while two matrices are processed.  After the
TAP reset, MBIST_STATUS must read idle, and a fresh request must run BIST.

Both resets together start as the TAP reset above, with ``rst_n`` falling
later in the same TCK cycle, for k = -6 to 1.  At k = -6 BIST must not
run.  At the other offsets it can run only where the core reset ended
before the request arrived, and it must then finish and read done.  Where
it does not run the status must read idle, and MBIST_CTRL must read 0 in
every case.

Six BIST runs follow, each with a TAP reset of 4 TCK cycles falling k TCK
cycles (and a fraction) from the cycle in which the run ends, for k = -3
to 2.  The run must take exactly as many cycles as without the reset, and
the status must read done with clean fail data afterwards.

Both resets together are then placed at every cycle around the end of a
run.  ``rst_n`` falls for 4 cycles at k cycles (and a fraction) after the
edge at which ``op_ready`` rises at the end of the run, for k = -4 to 46,
which spans the two TCK and two core cycles that the done state takes to
cross.  ``tap_trst_n`` falls for 4 TCK cycles at a random point of the TCK
cycle that contains the fall of ``rst_n``, before or after it.  From k = 0
the run must have ended at that edge.  Whether the run was abandoned or had
ended, ``op_ready`` must be high after the resets, MBIST_CTRL must read 0,
and the status must read idle with both error flags clear.  Each following
run must take exactly as many cycles as the first, the last one must read
done, and a matrix sent after every fourth offset must match the model.

The op error flag reaches the TAP through the status synchronizer.  A
dropped op sets it, and a TAP reset of 4 TCK cycles falls k TCK cycles
(and a fraction) after the op is offered, for k = -4 to 2.  The flag is
core state, so it must read set afterwards.  A core reset of 4 cycles then
follows each of 47 dropped ops, starting k cycles after the cycle of the
op's transfer, for k = 0 to 46.  This spans the two TCK cycles that the
flag takes to cross, and the flag must read cleared afterwards.  Both resets
together follow at the same 47 offsets, with ``tap_trst_n`` placed as
around the end of a run.  The op must still transfer, and the flag must read
cleared.  A last dropped op must set it again, and two matrices after it
must match the model.

In ``bist_fault`` a core reset alone ends the done state at every cycle of
its crossing to a status capture.  After each of 56 runs, three status
captures follow 37 TCK cycles apart, and ``rst_n`` falls for 4 cycles k
cycles (and a fraction) before the second capture, for k = -2 to 53.  The
first capture must read done and the third idle.  The second must read done
for k below 0, and idle from k = 51, because from the fall of ``rst_n`` the
reset acts within 4 cycles, the state walks back within 2 more, and the
change crosses within two TCK and two core cycles.  In between it may read
either state, and bits 31:4 must hold the full fail data in done and zero
in idle, so a capture of done with cleared or partial fail data fails.  Each
run must hold ``op_ready`` low exactly as long as the first.  On the RTL the
second capture first reads idle at k = 45 or 46.

The reset cases of the specification are covered by the runs below.  A
random start means both random flop values at power-up and a random
traffic and TAP state, and every reset of a crossing case has its minimum
length and is placed in each ``clk`` or ``tap_tck`` cycle of the transfer.
Every run passed in ``signoff run --only lock,design,bench`` on the RTL,
and again by hand from eight random starts (``+verilator+rand+reset+2``)
and from all ones, with the assertions armed as described in "Bench
structure".  With the bench of commit ``a219a56``, ``signoff run --only
lock,design,bench,gatesim`` on the synthesized and final netlists of
release 1.0 passed every run from its four starts.

=======================================================  ===========  ============
Case                                                     Run          Result
=======================================================  ===========  ============
core reset alone during an op transfer                   reset_core   pass
core reset alone during an operand transfer              reset_core   pass
core reset alone during an R transfer                    reset_core   pass
core reset alone during a parameter transfer             reset_core   pass
core reset alone during a TAP scan                       reset_core,  pass
                                                         bist_fault
TAP reset alone during a transfer on each core port      reset_tap    pass
TAP reset alone during a TAP scan                        reset_tap    pass
ops and beats offered from the first cycle after rst_n   reset_core   pass
TAP access in the first TCK cycle after tap_trst_n       reset_tap,   pass
                                                         reset_min
core reset alone at its minimum from a random start      reset_min    pass
TAP reset alone at its minimum from a random start       reset_min    pass
both resets at their minimum from a random start         reset_min    pass
core reset in each cycle of the request's crossing       reset_cross  pass
TAP reset in each cycle of the request's crossing        reset_cross  pass
both resets in each cycle of the request's crossing      reset_cross  pass
core reset in each cycle of the BIST state's crossing    bist_fault   pass
TAP reset in each cycle of the done state's crossing     reset_cross  pass
both resets in each cycle of the BIST state's crossing   reset_cross  pass
core reset in each cycle of the op error crossing        reset_cross  pass
TAP reset in each cycle of the op error crossing         reset_cross  pass
both resets in each cycle of the op error crossing       reset_cross  pass
=======================================================  ===========  ============

Limits of the bench
-------------------

The BIST state's crossing is swept around the end of a run, where the fail
data becomes valid.  A core reset alone in the middle of a run, whose state
walks back to idle over two core cycles, is not placed against a capture in
this bench.  The BIST testbench of "Production test" resets a run at a
random point and checks the state that crosses.  While both resets act
together the TAP is itself in reset, so those sweeps judge the state read
after the resets, and captures inside a crossing come from the single-reset
sweeps.  The operand error flag crosses through the same synchronizer as the
op error flag and is not swept on its own.

The ``bist_fault`` run relies on the fault plusargs of the project's own
macro models, so a netlist simulation must use those models.  Stuck-at
and inversion coupling faults are left to the BIST testbench of
"Production test".  Scan is exercised by its own shift
simulation (see "Netlist simulations"), and the bench holds ``test_mode``
and ``scan_en`` low.

Coverage
--------

The coverage check (``signoff run --only coverage``) counts the twelve runs
together on the RTL and is part of ``make ci``.  On commit ``bad3714`` it
reached 100% of lines (1,067 of 1,067) and 99.6% of branches (481 of 483)
against a bar of 90%.  One branch not reached is in the BIST status
register, which steps its Gray-coded state through running when the
sequencer goes from waiting straight to done; the sequencer never does so
in a run.  The other is the test-mode side of the reset synchronizer's
bypass, which the bench never selects.

Netlist simulations
-------------------

Three simulations of the project's own run on a netlist given as their
argument, on the final netlist in ``make signoff``.  Each builds its cell
models from the kit's Liberty functions (``sim/cell_models.py``) with the
clock gate, lockup latch and test clock mux cells of ``sim/`` and the macro
models, and each fails when it cannot build or run.

=====================  ==========================================================
Script                 What it checks
=====================  ==========================================================
``tests/scan/``        With ``test_mode`` and ``scan_en`` high and the clock at
``scan_sim.py``        10 ns, a separate random stream enters each of the 12
                       ``scan_in`` ports.  Each chain's length and inversion
                       parity are found by search and must equal the stitcher's
                       report, a 0011 flush must come out right, and every scan
                       flop of the netlist must be on a chain.  ``scan_out`` is
                       sampled 1 ns before each rising and each falling edge,
                       which tells the chain that ends on the falling-edge TDO
                       flop (N stages and N + 1 inversions, changing at the
                       falling edge) as N + 0.5.
``tests/reset/``       Icarus, in four states, from flops at X.  Every input is
``reset_sim.sh``       driven, both resets are held for their minimum and
                       released together, and every control output (the ready
                       and valid ports, ``rrow_last``, ``rot_last`` and
                       ``tap_tdo``) must be known from then on, with ready and
                       valid low while the core is in reset.
``tests/bist/``        The clean macros, a stuck-at 0 and a stuck-at 1 fault,
``top_sim.sh``         and an inversion and an idempotent coupling fault, each
                       in a different macro.  BIST is started through the TAP
                       pins, and MBIST_STATUS must report the injected macro and
                       address.  The BIST length is measured at the port as the
                       core cycles with ``op_ready`` low and must be within
                       3,000.
=====================  ==========================================================

Each was seen to fail on a bad input: the scan simulation on a netlist with
one scan input moved to the previous cell's net (chain 3 read 667 stages
against 668, one flop off every chain), the reset simulation on the first
netlists, where ``rrow_last`` and ``rot_last`` came from unreset storage,
and the BIST simulation on a netlist whose matrix 3 collar compare was
tied off, where the stuck-at fault went unreported.

Database checks
---------------

Three scripts read the placed or final database.  Each prints one line for
each item and fails when the database, a view or a report section is
missing.

=============================  ===================================================
Script                         What it checks
=============================  ===================================================
``scripts/check_scan.py``      Traces the 12 chains through the database from each
                               ``scan_in`` port to its ``scan_out`` port: lengths
                               within 8 stages (the TDO flop counting 0.5), every
                               sequential cell on exactly one chain except the four
                               reset synchronizer flops, no hop over 80 um except
                               across the notch, every scan enable on ``scan_en``,
                               and a lockup latch exactly where consecutive stages
                               sit on different clock branches (traced by
                               ``flow/clock_branch.tcl``, as in the clock tree
                               stage), clocked by the launching branch.
``scripts/check_cells.py``     The SLVT share of the standard cells, by count and by
                               area, at most 25%, and the utilization of the L's
                               core with and without taps and fill.
``scripts/``                   Scan-shift power at 10 ns against full-load power
``check_scan_power.tcl``       at 941 ps, at TT, each in an OpenROAD session of
                               its own and each with the simulated activity of
                               ``make activity``; the check passes when shift is
                               below full load.
=============================  ===================================================

The chain check failed as it should on the placed database before
stitching, on copies with one scan input reconnected, one cell moved by
100 um, a lockup removed and an extra lockup added, on a copy whose lockup
was clocked by the capturing branch, and on a copy of release 1.0's final
database with one register of a gated branch moved to the clk net.  The
cell check failed on a copy with every third cell swapped to SLVT (33.2%),
and the power check with the macros' power set to zero and without its
shift activity file.

Mutants
-------

The mutant check (``signoff run --only mutants``) on the RTL and bench of
commit ``6a9a84f`` caught 29 of the 30 mutants drawn over all modules and
all 20 drawn in control logic, against bars of 26 and 14.  The survivor
inverts one bit of the reset value of the BIST sequencer's address index.
The index is loaded again when a run starts and is read only while the run
issues, so that reset value is never seen at a port, and no test can catch
the change.

None of those 50 mutants lies in the logic that release 1.2 added, so
``tests/mutants/new_logic.py`` places hand mutants there: on the OR of
``op_code[11:4]`` and the AND on ``op_code[12]`` in ``qrd_op_queue.sv``,
and on the two IDCODE bits that changed in ``qrd_tap.sv``.  The script
holds the mutants as a table of file, original text, mutated text and
description.  For each one it copies ``rtl/`` to
``build/mutants/new_logic/``, replaces the text in the copy, builds the
bench with Verilator as the bench check of sign-off does (``--binary
--timing``, the files of ``design.json``, ``-O1``) and runs
``reserved_ops`` and ``errors`` with ``+period_ns=0.941`` last.  A run
fails when its last line is not ``BENCH PASS``, when it prints ``BENCH
FAIL`` or an error, or when it runs past 60 s.  A mutant counts as caught
only when both runs fail, because ``errors`` is the run of
``design.json`` that carries the cases.  The unmutated copy is built and
run first and must pass.  The script fails on a survivor, on a mutant that
only one run catches, on a build that fails, and on an original text that
is not found exactly once.  With three builds at a time, each on one CPU,
it took 18 to 34 minutes in the runs recorded here.

===================================  =========================================
Mutant                               First failure in both runs
===================================  =========================================
OR stuck at 0                        ``opnd_ready`` high with no slot loading,
                                     because an op with a reserved bit set
                                     took a slot as a START
each of the eight OR inputs dropped  as above, at the case of that bit
AND on ``op_code[12]`` removed       as above
AND on ``op_code[12]`` made an OR    as above, and ``errors`` fails earlier,
                                     where opcode 0x0 now takes a slot
OR stuck at 1                        watchdog, since every START is dropped
inversion dropped at the AND         watchdog or STARTs outstanding, since
                                     every START is dropped
IDCODE bit 29 cleared (0x0000_D001)  IDCODE read 0000d001
IDCODE bit 28 set (0x3000_D001)      IDCODE read 3000d001
===================================  =========================================

On the RTL and bench of commit ``6a9a84f`` every one of the 15 mutants
was caught by both runs.  The check was seen to fail with
``--equivalent``, which adds the OR written as ``op_code[11:4] != 8'h00``.
That mutant changes no behaviour and survived both runs, so the script
reported 15 of 16 caught and exited with status 1.
