Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second reading of the plan added two
cases.  Each row gives the failing case, its severity, the fix taken into
the specification, and the test or run that covers it.  The last table
says what has been run so far.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Issue ignored the lane: in column 0 eight slots asked for 2.8 lane
       cycles a cycle, the pass queue grew to 72 entries and a column
       change waited behind the backlog (424 to 390 cycles per matrix).
     - serious
     - a rotation with lane work issues only while fewer than eight passes
       are counted (see S2); the pass queue holds eight
     - bench run ``workload`` (``cycles_per_matrix`` at most 400); pass
       queue overflow assertion in the RTL
   * - R2
     - The parameter unit read the new pivot from the pivot macro and won
       its read port, costing the lane 40 to 75 cycles a matrix.
     - serious
     - the current ``r`` of each slot is held in its slot context; the
       pivot macro serves the lane alone
     - bench run ``workload``; assertion that the parameter unit never
       reads the pivot macro
   * - R3
     - With ``a = 0`` and ``b = (4096, 0)``, ``s = +1.0`` was stored as
       0x8000, which reads as -1.0.
     - serious
     - both parts of ``s`` are clamped to Q1.15 whatever the saturation
       setting, and the lane uses the clamped value
     - model tests of the corners; bench run ``corners``
   * - R4
     - Refusing an op by its tag made ``op_ready`` depend on ``op_code``
       in the same cycle, with 941 - 518 - 518 - 28 = -123 ps.
     - serious
     - every ready output is registered; ``op_ready`` depends on queue
       space only; a tag in flight waits at the queue head; tag 15 or an
       unknown opcode is dropped with a sticky flag
     - sign-off timing of the ``op_*`` and ``opnd_*`` budgets; bench run
       ``errors``
   * - R5
     - With synchronous reset, ``opnd_ready`` stayed high at the edge
       after ``rst_n`` fell, and the register file retired a lost beat.
     - serious
     - the reset is synchronized on assertion, and each ready and valid
       pin is ANDed with the synchronized reset (see S1)
     - bench reset runs (``rst_n`` asserted mid-cycle during transfers on
       every port); four-state reset simulation
   * - R6
     - One saturation setting for the block let a configuration beat for
       matrix B change matrix A in flight.
     - serious
     - the setting is copied into the slot context with a matrix's first
       beat
     - bench run ``config`` against the model
   * - R7
     - Multipliers of 1,100 to 1,400 cells put synthesis near 50,000 and
       placement near 60,000 instances.
     - serious
     - the parameter unit shares multipliers over its two-cycle interval;
       the lane uses three-multiplier complex products; the first
       synthesis sets ``SLOTS``
     - first synthesis, cells by unit in the run record
   * - R8
     - Four 64x64 macros did not fit along the notch's vertical edge with
       their pins facing the lane, and stacked channels were too narrow.
     - serious
     - matrix macros stand upright in mirrored pairs sharing a 7 um
       channel, two pairs under the notch and two along the top edge, the
       pivot macro at the inside corner, the 128x64 macros on the bottom
       edge
     - placement run with legal macros and no global-route overflow; the
       floorplan check in CI
   * - R9
     - At about 3.3 W/mm2 with three VDD bumps over the L, and with the
       macros' Liberty internal power counted on top of the specified
       figures, the drop read 3.4 to 10% against 2.4%.
     - serious
     - power reads a derived macro view without internal power and adds
       3 and 4 mW; full-width M8 and M9 straps under every bump, denser
       M5 to M7 straps over macros and lane, bump offset beside the inside
       corner; grid sized from a static IR run at the first placement
     - static IR run at the first placement in runs/; sign-off ir at 2.4%
   * - M1
     - For odd ``j``, the first R beat of row ``j`` carried a stale
       element below the diagonal.
     - minor
     - R row assembly puts zeros below the diagonal
     - bench comparison of every R beat with the model
   * - M2
     - The parameter unit and the lane met on a matrix macro's read port
       with no rule.
     - minor
     - the parameter unit wins, the lane loses the cycle
     - bench run ``workload``
   * - M3
     - Every configuration beat, and every beat before its op, was an
       error.
     - minor
     - tag 15 is exempt; ``opnd_ready`` is low while no slot is loading
     - bench run ``config`` (beats ahead of their op)
   * - M4
     - The loop bound left out loading and column changes.
     - minor
     - the floor is 1,960 / SLOTS cycles
     - bench run ``workload``
   * - M5
     - A BIST request during a continuous stream waited for ever.
     - minor
     - no START op is accepted once a BIST request is seen
     - bench run ``tap`` (BIST started during traffic)
   * - M6
     - A core reset after BIST cleared the fail data while the TAP still
       saw done for two TCK cycles.
     - minor
     - done is cleared by the reset, fail data only when the next run
       starts
     - bench runs ``tap`` (status captured at every TCK cycle across a core
       reset) and ``bist_fault`` (a core reset at every cycle of the done
       state's crossing to a capture)
   * - M7
     - With ``tap_trst_n`` held low and TCK stopped, a stale request could
       start BIST.
     - minor
     - BIST starts only on a request edge seen since the core reset ended
     - bench reset runs from random start states
   * - M8
     - The falling-edge TDO flop shifts half a stage, so its chain is one
       stage shorter than its flop count.
     - minor
     - the shift test and the chain balance count it as a half stage
     - the scan shift simulation through every chain
   * - M9
     - ``opnd_ready`` derived from ``opnd_tag`` left 161 ps.
     - minor
     - every ready output is registered
     - sign-off timing of the ``opnd_*`` budget
   * - M10
     - The plan's core size was taken for the 2:1 die.
     - minor
     - the die adds the core margin on every edge, the notch edges too
     - the floorplan check in CI

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - With the reset asserted asynchronously at the ready and valid
       gates, ``rst_n`` falling at an arbitrary time pulls ``opnd_ready``
       or ``rot_valid`` low inside a running neighbour's setup window, so
       its pointer and its valid flop may disagree.  Timing and zero-delay
       simulation cannot show it.
     - serious
     - the assertion of ``rst_n`` is synchronized too; the core flops and
       the ready and valid gates take the clocked reset, timed as an
       ordinary ``clk`` path; the minimum reset length includes the two
       synchronizer cycles
     - sign-off timing of the reset paths in every mode; bench reset runs
       with ``rst_n`` falling mid-cycle
   * - S2
     - Counting only the passes waiting in the pass queue let the
       scheduler issue eight more rotations while the parameter unit was
       busy, so 11 passes needed eight entries.
     - serious
     - a pass is counted from its rotation's issue until the lane takes
       it, and a rotation with lane work issues only while the count is
       below eight
     - pass queue overflow assertion; bench run ``workload``
       (``cycles_per_matrix``)

Review of the first full pass
-----------------------------

The release run was read against the specification once it had run to
sign-off.  Each row is a miss or a weakness that the review could show.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Static drop of 3.40% (VDD) and 2.75% (VSS) against 2.4%: only two
       bump rows fell on a 119.88 um die, and the worst point at the top
       macro row lay about 55 um from its nearest VDD bump.  M8 and M9
       carried 55% of the drop.
     - serious
     - the bump array's origin is chosen to give the left arm three rows;
       M9 straps widened to 4 um and M8 pairs set at a 6.25 um pitch
     - sign-off ir of the closing run; ``signoff run --only power,ir`` on
       the release database with the new grid (1.29% on each rail)
   * - C2
     - The placement-stage IR estimate read 1.97% where sign-off read
       3.40%, because it used other feed points and a vectorless activity.
     - moderate
     - the IR stage derives the feed points by query, stops when sign-off's
       differ, and reads the workload's activity
     - the IR stage on the release database within 5% of sign-off
   * - C3
     - Hold of -11.5 ps at FF in shift and capture on the TAP's request
       into the core: every repair read the functional constraints, in
       which that path is a crossing from TCK.
     - serious
     - hold repaired in capture and shift in sessions of their own after
       the tree and after global routing; the global-route report fails on
       a hold miss in any mode
     - run ``hold-trial``; sign-off slack of the closing run
   * - C4
     - 24 pins over the 320 ps slew limit at SS on nets that detailed
       routing lengthened after the last repair.
     - moderate
     - ``repair_design`` on the global route's parasitics with 20% slew
       and capacitance margins
     - run ``hold-trial`` (33 slew and 1 capacitance misses repaired at
       global route); sign-off electrical of the closing run
   * - C5
     - No ECO stage: the last violations could only be fixed by another
       full run.
     - moderate
     - a scripted ECO stage on the routed database that every ``make``
       runs and that leaves the database unchanged when it finds nothing
     - run ``eco-trial`` on the release database; the closing run's ECO
       stage
   * - C6
     - In shift and capture the TAP budgets counted from clk's mean
       arrival, where the specification counts them from the pin.
     - moderate
     - the test-mode branch of ``constraints/ports.sdc`` sets them against
       ``clk`` without a reference pin
     - sign-off sdc of the closing run
   * - C7
     - The rtl check left 237 registers and 582 macro inputs unproved where
       synthesis removed or merged 238 registers.
     - moderate
     - 64 constant and 11 unread registers leave the RTL; flops keep their
       RTL names through synthesis, so merged copies are proved by name
     - ``signoff run --only rtl`` on the new synthesis (8,273 of 8,277
       registers proved, 4 undecided multiplier bits on random runs); the
       closing run's rtl check
   * - C8
     - The outline started at 55.7% of the L, not the specification's 54%.
     - minor
     - H is derived from the netlist at 54% and taken to the nearest
       1.62 um step (121.5 um, 54.2%)
     - the floorplan check of the closing run; the outline goal
   * - C9
     - Scan-shift power was compared with a vectorless full load rather
       than the workload's sustained power, the basis of the IR budget.
     - minor
     - the scan-power check reads the workload's activity
     - the scan-power check of the closing run
   * - C10
     - The utilization of the L was computed in two scripts, and the clock
       gate trace in three.
     - minor
     - the cell check leaves utilization to the floorplan check; the gate
       trace is one procedure, which the clock balancing and the chain
       check call, and the placement report needs none since shift is timed
       through the open gates
     - the floorplan check of the closing run

Review of the spare cells and the metal-only change
---------------------------------------------------

The plan's section on the releases after release 1.0 (spare cells in
release 1.1, a functional change in metal alone in release 1.2) was
reviewed once against the requirements, the plan and release 1.0's files.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Spare flip-flops left off the scan chains fail the chain check of
       release 1.1, and a register made from one in release 1.2 is
       unscanned and unknown in test.
     - serious
     - spare flip-flops are scan flip-flops, stitched into the 12 chains
       by placement like every other flip-flop
     - the chain check and the scan shift simulation of release 1.1,
       chains within 8 flops
   * - E2
     - On a 25 um grid the farthest cell is already 25 um (Manhattan) from
       a grid point before any island moves off a macro, and a cell at the
       closed end of a top-edge channel is at least 28 um from an island
       at its mouth.
     - serious
     - about 70 islands on an 18 um grid, with islands beside the closed
       ends of the macro channels
     - the spare-reach check on release 1.1, seen to fail once with an
       island removed
   * - E3
     - A patch of a spare gate and 25 um of wire can break the +6.2 ps
       hold or the 309.7 ps slew, and the flow's ECO stage repairs with
       SLVT swaps and new delay cells, which change the base layers.
     - serious
     - each island has two hold delay cells and an SLVT buffer; release
       1.2 repairs with spare cells and wiring only, and routes the
       patched nets with every other net held
     - release 1.2's [frozen] check with ``base_layers`` kept, and its
       slack and electrical checks (``runs/release-1.2.rst``)
   * - E4
     - With the changed RTL as the design's RTL the base would be
       resynthesized from it, and a later change to the flow or the
       thread count rebuilds another base, so [frozen] would compare with
       a layout other than release 1.1's.
     - serious
     - the base rebuilds with release 1.1's RTL and flow, and the build
       stops when its final netlist or DEF differs from release 1.1's
       recorded checksums
     - the checksum comparison in release 1.2's build, seen to fail once
       on a changed base (``runs/release-1.2.rst``)
   * - E5
     - The difference of two resynthesized netlists has new gate and net
       names and thousands of changed gates, and none of its nets exists
       in the routed database.
     - moderate
     - an equivalence run of release 1.1's final netlist against the
       resynthesized RTL lists the changed registers and outputs, and the
       patch is the smallest logic on the final netlist that gives them
       their new inputs
     - signoff equiv against the resynthesized RTL of release 1.2
       (``runs/release-1.2.rst``)

Review of the change of release 1.2
-----------------------------------

The plan's section on the change of release 1.2 was reviewed once against
the requirements, the implemented RTL of the op queue and the TAP, the
constraints, the spare insertion and ECO scripts, and the sign-off
configuration with the description of the sign-off logic checks.  Every
row is covered by release 1.2's release run (``runs/release-1.2.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - A START variant with tag 3 is dropped, but the register file still
       streams its 64 beats.  The next START on tag 3 loads them and
       returns their R rows and parameters under tag 3.  Under another
       tag they are discarded as a second operand error that points away
       from the cause.
     - serious
     - the specification states that a dropped op has no beats in this
       slot and what becomes of beats sent for it, that the chip must not
       send variants to a slot of IDCODE version 1 or 2, and that a core
       reset is the recovery after an op error
     - the bench's release 1.2 cases, which end the ``errors`` run (and run
       alone as ``reserved_ops``): each reserved bit alone and all
       eight, with START, an unknown opcode and tag 15, at a full op queue
       and back to back with a valid START, the dropped op's 64 beats on
       the next START's tag and on another, IDCODE through the TAP
   * - F2
     - Wiring ``op_code[11:4]`` straight into spare NOR and NAND gates
       fails the sign-off port-buffer item on all eight ports, since in
       release 1.1 they had no loads and needed no buffer.
     - serious
     - each reserved port first enters a spare inverter or buffer, the
       AND on ``op_code[12]`` sits after that port's existing buffer, and
       the setup estimate counts the extra stage
     - signoff's electrical check on release 1.2
   * - F3
     - The plan made ``rtl/`` release 1.2's and also rebuilt the base with
       release 1.1's RTL.  Built from ``rtl/``, the base differs from
       release 1.1 and the checksum stop ends every build.  Built another
       way, rtl and gatesim would judge the wrong netlist.
     - serious
     - the base is built from release 1.1's own tree, taken from commit
       ``cb1d657`` into the build; ``rtl/``, the bench and the sign-off
       configuration are release 1.2's, and files.synth is release 1.2's
       resynthesized netlist
     - the base checksum comparison in release 1.2's build, and signoff's
       rtl, equiv and gatesim on release 1.2
   * - F4
     - Every spare gate, tie cell and tie net is dont_touch, so OpenDB
       refuses to rewire them and the patch script stops.  Once patched,
       the spare check fails on the used cells, whose inputs leave the tie
       and whose outputs drive nets.
     - serious
     - the patch lifts dont_touch only on the cells and tie nets that it
       uses and sets it again; the spare check takes the used cells from
       the patch, holds only the unused ones to its rules and reports the
       reach they leave
     - the spare check on release 1.2, and again with one used cell left
       off the patch's list, where it must fail
   * - F5
     - The chip's scan patterns come from release 1.1's netlist, in which
       ``op_code[11:4]`` are unused and the IDCODE differs, so good
       release 1.2 dies fail them.  Release 1.1's views had no arcs on
       those pins, so the chip may have left them undriven, and a
       floating pin drops STARTs.
     - serious
     - the hand-off states that ``op_code[11:4]`` are live inputs, driven
       low by the current issue stage and timed with the new arcs, and
       that scan patterns must be generated again from the changed
       netlist; "Production test" names these pins as held in capture
     - "Integration notes" and "Production test" of release 1.2, and the
       timing models' arc check

Status
------

The figures are from the closing run of ``runs/`` (``make signoff`` from a
clean checkout, RTL of commit ``8dee439``; the verdict and what stays open
are in the README and ``signoff/pending``).

======  ==================================================================
Id      Status
======  ==================================================================
R1      workload run passes at 369 cycles per matrix on the RTL and on the
        final netlist; the pass count assertion never fired
R2      workload run passes; the assertion that only the lane reads the
        pivot macro never fired
R3      model tests and the corners run pass (Re(s) reads 0x7FFF)
R4      errors run passes; the op and operand budgets are met at every
        corner of the routed block (setup +16.6 ps at SS in func)
R5      reset runs pass; the four-state reset simulation passes on the
        final netlist
R6      config run passes
R7      closed by the synthesis record: the count stays 56 to 61% over the
        plan at every SLOTS, and the plan's size is corrected
R8      global route without overflow (27.9% of the capacity) and
        detailed route with 0 violations around the planned macros
R9      sign-off ir at the workload's 70.1 mW gives 1.41% (VDD) and 1.22%
        (VSS) against 2.4%; scan-shift power 35.6 mW is 53% of full load
M1-M5   pass in the bench runs named above
M6      tap and bist_fault runs pass (status captured at every TCK cycle,
        core reset at every cycle of the done state's crossing)
M7      reset_cross run passes
M8      12 chains of 671 to 672 stages, longest hop 49.5 um, 9 lockup
        latches; the shift simulation passes on all chains
M9      the ``opnd_*`` budgets are met at every corner of the routed
        block, whose worst setup slack in func is +16.6 ps at SS
M10     the floorplan check passes on the final database (56.6% of the
        L used, fill aside)
S1      reset runs pass; the reset paths meet their bounds at sign-off
S2      pass count assertion never fired; workload run passes
C1      1.41% / 1.22% in the closing run
C2      the flow's IR stage read within 5% of sign-off on the release
        database; the closing run's own placement estimate was not compared
C3      hold +6.2 ps at FF in every mode of the closing run
C4      0 pins over the slew limit, worst 309.7 ps at SS; the ECO stage
        moved 4 drivers to SLVT on the way
C5      the ECO stage ran in the closing run; its rerouting form has not
        been routed to the end (open, ``signoff/pending``)
C6      sdc passes in the closing run
C7      rtl proves 8,277 of 8,281 registers and every macro input; 4
        multiplier bits rest on random runs
C8      54.4% at the floorplan, die 29,524.5 um2 against the goal of 29,620
C9      scan-shift power 35.6 mW against the workload's 67.7 mW
C10     the chain check passes 26 of 26 on release 1.0's database with the
        shared trace and writes the same chain tables
E1      release 1.1: the chain check passes 26 of 26 with the 67 spare
        flops on the chains (676 to 677 stages), and the scan shift
        simulation passes on all 12 chains of the final netlist
E2      release 1.1: the spare check passes 19 of 19, farthest functional
        cell 22.8 um from an island, and fails every kind (31.2 um) with
        the corner island removed
E3      release 1.2: [frozen] passes with base_layers, pins, pin_order
        and outline against the rebuilt base (0 cells added, removed,
        resized or moved, 38 nets rerouted); patched paths +54.6 ps setup
        at SS and +47.7 ps hold at FF; slack and electrical pass with
        release 1.1's figures (setup +14.9 ps SS, hold +4.8 / +6.9 / +5.8 ps)
E4      release 1.2: the base rebuilt from ``cb1d657`` equals release
        1.1's checksums (netlist and DEF), and the stop fails on a changed
        DEF in the same run
E5      release 1.2: equiv of the base against the resynthesized netlist
        gives exactly the 6 changed registers; equiv of the patched
        release passes
F1      release 1.2: bench 16/16 with the reserved-op cases in the
        ``errors`` run; release 1.1's RTL fails them (``doc/verification.rst``)
F2      release 1.2: electrical passes (31 of 31), port buffers included;
        each reserved port enters a spare buffer
F3      release 1.2: base checksums equal; rtl, equiv and gatesim pass on
        release 1.2's RTL and netlist
F4      release 1.2: the spare check passes with the patch's used list (20)
        and fails with one used cell left off, as it must
F5      release 1.2: "Integration notes" and "Production test" give the
        hand-off; check-views passes the timing models' arcs with the new
        ``op_code[11:4]`` arcs, and the view comparison finds the LEF,
        pins, chains and unused spares equal to release 1.1's
======  ==================================================================
