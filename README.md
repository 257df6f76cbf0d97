# Musing-QRD: complex QR decomposition slot

`qrd` is the complex QR decomposition slot of a VLIW DSP core in the layer
processor of a 64-antenna radio unit.  It triangularizes 16x8 complex
channel matrices (16-bit I and Q) by sequential complex Givens rotations,
returns the rows of R to the vector register file, and forwards every
rotation's parameters to the neighbouring detection slot.  Eight matrices
are in flight, each in its own 64x64 register-file macro, beside a pivot
macro and a 256-entry parameter queue in two 128x64 macros.  The block is
one flat level in ASAP7 at 1.0625 GHz (941 ps at SS), with full scan,
March C- memory BIST on all 11 macros and an IEEE 1149.1-style TAP.

![routed layout](runs/release-1.3.png)

The picture is the final database of release 1.3 (cells coloured by unit,
macros grey, spare islands framed in black): the L-shaped die with the
register file's notch at the top right, the matrix macros in mirrored pairs
wrapping the inside corner, and the parameter macros on the bottom edge.

## Targets and results

**Release 1.3 is commit `673d14c`, the latest release signed off.**  It
is release 1.2's RTL laid out anew by the full flow, because the
constraints of scan shift and capture now time `rst_n` as a scan input
(40% of the 10 ns period at most, 0 at least, setup and hold checked),
where every earlier release cut its hold.  The layout was built by `make
-j4 final` of commit `976e62c` from an empty build folder in a clean
clone (1 h 34 min), and `make -j4 signoff THREADS=8` of `673d14c` then
ran in the same folder, where no flow stage's inputs had changed, and ended
in **SIGNOFF PASS** (a first sign-off run at `03ac8cc` failed on `frozen`
alone, because the Makefile did not build release 1.0's pin abstract): `signoff run signoff/qrd.toml --record` passes 29
checks in all five modes at SS, TT and FF, with antenna, rebuilt, levels,
faults and record not applicable, and every own check passed (record
`runs/release-1.3.rst`, `runs/signoff.csv`).  The hold from `rst_n` in
shift and capture is +39.3 ps at FF and +76.2 ps at SS on the final
layout, and was +23.3 ps at FF before any test-mode hold repair.  Function,
IDCODE (`0x2000_D001`), pins, pin order and outline are release 1.2's
(`[frozen]` against release 1.0's pins); every mask is new.

**Release 1.2 is commit `60705ea`** (`runs/release-1.2.rst`): ops with
any of the reserved bits 11:4 set are dropped and IDCODE reads version 2,
made in metal alone on release 1.1's base layers with 19 spare cells.
**Release 1.1 is commit `cb1d657`** (`runs/release-1.1.rst`), with the
spare cells on release 1.0's RTL.  **Release 1.0 is commit `bb98fc9`**
(`runs/release-1.0.rst`), without spare cells.  Each is rebuilt as
described under "Building and testing".

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 941 ps at SS, 0.63 V, 100 C, with OCV | setup +16.4 ps at SS in func, bist and tap (+156.5 at TT, +196.9 at FF); +336.0 ps in shift and capture at 10 ns | release 1.3 |
| Hold | no negative slack at SS and FF | +15.6 ps at SS, +10.5 ps at TT and +6.2 ps at FF in every mode; from `rst_n` in shift and capture +76.2 ps at SS and +39.3 ps at FF | release 1.3 (signoff; own reset-hold check) |
| Scan | 12 chains within 8 flops, no hop over 80 um but across the notch | 12 chains of 676 to 677 stages, the TDO chain 676.5, the 67 spare flops included; longest hop 53.9 um; 9 lockup latches; chain check and shift simulation pass on the final netlist | release 1.3 (own checks) |
| Spare cells | about 70 islands, every functional cell within 25 um of each kind | 67 islands, 804 cells (1.0% of the placed cells), none used; every kind within 22.9 um of every functional cell | release 1.3 (spare check) |
| Throughput | at most 400 cycles per matrix | 369 | release 1.3 (bench) |
| Rotation loop | at most 20 cycles | 20 | release 1.3 (bench) |
| BIST time | within 3,000 core cycles | 2,565 on the final netlist | release 1.3 (own BIST simulation) |
| BIST fault report | macro and address of an injected fault | stuck-at 0 and 1, CFin and CFid each reported with their macro and address on the final netlist | release 1.3 (gatesim) |
| Size | about 73,000 cells at synthesis and 76,000 placed (corrected from 48,000 placed instances after the first synthesis) | **77,150 cells** placed in sign-off's count, 804 of them spares (73,542 at synthesis), 11 macros | release 1.3 |
| Outline | 2:1, top-right third by half notched, 54% at the start | 243.0 x 121.5 um die (29,524.5 um2, goal 29,620), 81.0 x 60.75 um notch; 54.5% at the floorplan; pins, pin order and outline equal to release 1.0's ([frozen]) | release 1.3 |
| Utilization of the L | at most 70% placed | 57.1% placed (taps counted, fill aside) | release 1.3 |
| SLVT share | at most 25% of cells | 0.32% (247 cells, 67 of them spare buffers) | release 1.3 |
| Clock-pin slew | at most 60 ps at TT | 31.0 ps | release 1.3 |
| Port registers from the mean | 5% of the period (47 ps) | 45.8 ps at SS | release 1.3 |
| Routing | M1 to M7, no overflow, clean | 0 overflow, 0 violations after detailed routing and after the ECO's route; routing check passes | release 1.3 |
| DRC, LVS | kit deck, no class beyond a stock block's | 0 judged violations (60,965 stock markers); lvs passes (traced) | release 1.3 |
| Static IR drop | at most 2.4% at the workload's power | 1.41% VDD at 70.3 mW; 1.23% VSS (flow's IR stage) | release 1.3 |
| Power | | 70.3 mW at TT on the workload; scan shift 7.18 mW with simulated random shift data | release 1.3 |
| Electrical | Liberty's slew and capacitance | 0 pins over; worst slew 307.9 ps at SS (limit 320), worst load 17.0 fF at FF (limit 23.0) | release 1.3 |
| Coverage | 90% of lines and branches | 100% lines, 99.6% branches | release 1.3 |
| Mutants | 85% of all, 70% in control | 29 of 30, 20 of 20 | release 1.3 |

Release 1.2's figures beside release 1.3's, and the reason for each one
that moved by more than 2%, are in `runs/release-1.3.rst`.

## What is closed and what is open

Closed:

- The specification (`doc/specification.rst` and its chapters, with the
  integration notes) and the design review table (`doc/design_review.rst`),
  with the review of the first full pass and rows E1 and E2 of the review
  of the spare cells.
- The bit-exact reference model, the full RTL at `SLOTS` = 8 and the
  self-checking testbench, whose assertions are armed after the first reset
  in every run, random starts included; coverage and mutants pass and run
  in CI.  Every reset case of the specification has a run
  (`doc/verification.rst`).
- RTL frozen at commit `4dadaf6`, with one change after the freeze at
  commit `8dee439` whose reason is the first release run's rtl check: constant
  and unread registers left the RTL, and flops keep their RTL names.
  Releases 1.0 and 1.1 synthesize to the same netlist.
- Scan stitched by placement in 12 chains with lockup latches
  (`flow/scan_swap.tcl`, `flow/scan_stitch.tcl`); the clock tree with the
  gates, the test clock mux and the macros on taps of the register tree
  (`flow/clock_balance.tcl`); each register's clock branch is traced by one
  procedure (`flow/clock_branch.tcl`), which the clock balancing, the
  chain check and the spare check call.
- Spare cells for metal-only changes: 67 islands of 12 cells (804 cells)
  on an 18 um grid with islands at the closed ends of the macro channels,
  every functional cell within 22.8 um of each kind, the spare flops on the
  chains (`flow/spares.tcl`, `doc/physical.rst`, `runs/release-1.1.rst`).
- Shift timed through the clock gates that `scan_en` holds open: the flow
  reads the kit's Liberty with the clock gates' falling-only arc condition
  left out, as sign-off does, so the shift reports time every endpoint and
  the shift timing model has arcs on every scan and functional port
  (`runs/shift-timing.rst`), which `make check-liberty` holds.
- Outline derived at the specification's 54% (243.0 x 121.5 um), and a power
  grid fed from a chosen position of the bump array, with the flow's IR
  stage fed like sign-off's and reading the project's own simulated
  activity (`runs/ir-activity.rst`); the drop split by layer on release
  1.1's database (`make ir-split`, `runs/ir-split.rst`).
- Hold repaired in capture and shift as well as in the functional mode,
  after the tree and after global routing, with slew and capacitance
  repaired on the global route's parasitics by one sequence
  (`flow/grt_repair.tcl`); every mode is reported before detailed
  routing, which stops on a hold miss.
- An ECO stage on the routed database in the flow (`flow/eco*.tcl`):
  in release 1.1 it put two delay cells on scan hops and moved three
  drivers to SLVT, and only their nets and neighbours were routed again.
- Hand-off views from `make views`: GDS, LEF, Liberty of func, shift and
  capture at SS and FF, netlist, SPEF, a standalone SDC for each mode, pin
  orders for both neighbours and the chip, the scan chain tables and the
  spare table (`doc/integration.rst`); the TAP register map and test-mode
  setup (`doc/test.rst`).
- Release 1.0 at commit `bb98fc9` and release 1.1 at commit `cb1d657`:
  each one `make signoff` from an empty build folder, SIGNOFF PASS, with
  its record, views and own checks (`runs/release-1.0.rst`,
  `runs/release-1.1.rst`).
- Release 1.2 at commit `60705ea`: one `make signoff` from an empty build
  folder with release 1.1's base rebuilt, SIGNOFF PASS, with its record,
  mask list and patched paths (`runs/release-1.2.rst`); review rows E3 to
  E5 and F1 to F5 are closed.
- Release 1.3 at commit `673d14c`: release 1.2's RTL laid out anew by
  the full flow with `rst_n` timed as a scan input in shift and capture,
  one `make signoff` with its record, views and own checks
  (`runs/release-1.3.rst`).  The own reset-hold check times every endpoint
  that `rst_n` reaches in shift and capture at SS and FF and fails on a cut
  hold (`make check-reset-hold`, in CI on the placed database), and the
  timing models' arc check fails an input with setup and no hold arc but
  for a written reason; each was seen to fail on its bad input.
- The specification's accuracy section gives the largest errors that a
  search of 150 million pairs and a sample of 120,000 matrices found
  (`model/search_accuracy.py`), states that other legal inputs exceed them
  and lists such inputs (`model/accuracy_examples.py`); the model tests'
  limits are those figures rounded up, limits of the tests and not bounds
  of the unit.  The ports' documents state the zero-target
  result, the START-and-beat case, when `op_ready` falls for BIST, the fail
  data after a core reset, the power-up order of the two resets, TCK
  stopping in any state, the range of `clk` and the coupling faults that
  March C- misses within a word.
- Release 1.2's change, specified before the RTL (`doc/interface.rst`,
  Decoded ops and Ordering where requests meet; `doc/specification.rst`,
  Changes in release 1.2), in the model, the RTL and the bench.  The
  bench's new cases fail on release 1.1's RTL and pass on release 1.2's,
  with coverage and signoff's mutants as before, and 15 hand mutants of the
  new logic are all caught (`make mutants-new-logic`).
- The metal-only flow of release 1.2 ("Floorplan, clocks and power",
  Metal-only change), which runs at release 1.2's commit `60705ea` and
  stays in the tree outside the build and CI: release 1.1's base rebuilt from its own commit and stopped on a
  checksum difference (`flow/base.mk`), the changed points from an
  equivalence run, the patch on spare cells found by query
  (`eco/patch.py`), the patched nets routed with every other net held
  (`eco/route.py`, `eco/splice.py`), the patched paths' slack (`make
  patch-timing`), the spare check with the patch's list of used cells, the
  mask list (`make mask-list`) and the comparison of the hand-off views
  with release 1.1's (`make compare-views`), each own check seen to fail
  once on a bad input.
- Release 1.1's loose ends: the hold loss of `scan_in[4]` after the ECO
  traced (`runs/release-1.1.rst`), one definition of the spare names, one
  module for the check scripts' report lines, the workload replay compared
  with the RTL at every clock edge, and the Liberty views no longer written
  twice.
- A `[frozen]` table in the sign-off configuration that holds the layout
  to release 1.0's pins, pin order and outline (release 1.2's held it to
  release 1.1's base layers as well), and a list of the worst paths of
  every mode for the release record (`make worst-paths`).
- The project's own checks, each seen to fail once on a bad input, run in
  `make signoff`: floorplan, chains, cells, spares (also on a copy without
  one island, where it must fail), the hold from `rst_n` in shift and
  capture (also with that hold cut, where it must fail), scan-shift power,
  the written SDC read back, the timing models' arcs (also on a capture
  model without a hold arc on `rst_n`, where it must fail), the pin orders
  against the LEF, the scan shift, four-state reset and BIST netlist
  simulations, and the hand mutants of release 1.2's logic.  Release 1.2's
  run also had the base checksum stop, the mask list and the view
  comparison, which a full layout does not need.

Open (each stands in `signoff/pending` with its figure and cause, or is
the next release's):

- Release 1.3 reads the same IDCODE as release 1.2 (`0x2000_D001`),
  because its RTL is release 1.2's: a die of either cannot tell the chip
  which layout it is.  Giving release 1.3 its own IDCODE is an RTL change
  that was not made with the constraint fix.
- Release 1.2's layout was never timed with the new `rst_n` constraint:
  rebuilding it takes about 6 hours, and release 1.3 replaces it.
- The placed size is 77,150 cells against the requirements' 48,000
  instances: the parameter unit and the lane are about twice their planned
  size, so the specification corrects the plan to about 76,000 placed cells
  (`runs/synth-trial.rst`).
- One mutant of signoff's draw survives (a reset value of the BIST address
  index, unobservable at the ports).  None of signoff's draw lands on
  release 1.2's reserved-bit and IDCODE logic, which the hand mutants
  cover instead.
- The register-file macros have only a typical timing view and no layout:
  paths through them are estimates and their GDS cells are empty.
- The parameter unit's errors have no bound derived for every input: the
  specification gives the largest errors found, and legal inputs exceed
  them and the model tests' limits (c 1.078, s 0.978 and r 1.102 LSB
  against limits of 1.05, 0.96 and 1.07; one matrix 6.20 LSB from R
  against the tests' 6 LSB; `accuracy_bound`).
- Known weaknesses: an OpenROAD timing session that read an ECO database's
  SPEF for both corners at once crashed with signal 11, cause not found
  (`runs/eco-trial.rst`; the flow has no such session).  With
  `op_code[11:4]` held low in capture, as `doc/test.rst` asks, the chip's
  scan patterns cannot test the faults of the reserved-bit gates that need
  a high bit.  The flow's ECO stage does not time its own result after its
  route (`eco_untimed`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | the specification (`specification.rst` and its chapters), the interface, the integration notes, the design review |
| `rtl/` | the SystemVerilog RTL, one module per file, top `qrd` |
| `model/` | the bit-exact reference model in Python and its tests |
| `tb/`, `tests/` | the self-checking testbench, generated cases, unit and BIST benches, and the scan, reset and BIST netlist simulations |
| `sim/` | behavioural models of the register-file macros and of the kit cells instantiated in the RTL, and the cell-model builder |
| `constraints/` | SDC by mode (func, bist, tap, shift, capture), the shared port constraints, the flow's and the views' |
| `flow/` | the Yosys and OpenROAD stages, scan swap and stitching, clock-tree balancing, routing, GDS and the hand-off views; `base.mk`, the rebuild of release 1.1's base for release 1.2, is not included by the Makefile and runs at `60705ea` |
| `eco/` | release 1.2's metal-only change: changed points, the spare-cell patch, the held routing and splice, the patched paths' timing, and release 1.1's checksums; not included by the Makefile, it runs at release 1.2's commit `60705ea`, except the wire reader `eco/wires.py`, which the layout pictures also use |
| `scripts/` | the floorplan, scan-chain, cell, spare, reset-hold and scan-power checks, the timing models' arc check, the mask and view comparisons of release 1.2, and their shared report lines |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `runs/` | the table of runs, a record of each run that decided something, and `signoff.csv` |

## Building and testing

The tools needed are Yosys (with its built-in `read_slang`), OpenROAD,
Verilator, Icarus Verilog, KLayout, Python 3 with pytest, the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`, and the
`signoff` command, which is the project's sign-off.  `build/` is where
every stage writes; it may be a link to a cache folder.

| Command | What it does |
|---|---|
| `make ci` | the test command: the lock, design, bench, coverage and mutant checks of `signoff`, the model tests, the flow through placement with its timing reports and picture, the floorplan, scan-chain, cell and spare checks (the spare check also on a copy without one island, where it must fail), the reset-hold check on placement estimates (also with the hold from `rst_n` cut, where it must fail), and `signoff run --early` on the placed database |
| `make signoff` | the flow from synthesis to GDS, the layout picture, the hand-off views, the activity, the IR stage and release 1.0's pin abstract taken from release 1.1's commit; then the project's own checks (logged in `build/checks/`), `signoff run signoff/qrd.toml --record`, and last the worst paths (`make worst-paths`), which take no part in the verdict |
| `make check-reset-hold` | the hold from `rst_n` in shift and capture at SS and FF, one session each, on `CHECK_ODB` (with `RESET_HOLD_SPEF` its slack is judged, and `CHECK_PROPAGATED=1` propagates the clocks of a database with its tree); `make check-reset-hold-cut` must see it fail with that hold cut |
| `make base`, `patch`, `patch-timing`, `mask-list`, `compare-views` | release 1.2's metal-only flow, at its commit `60705ea` only (their makefiles are no longer included): release 1.1's base rebuilt and checked against its checksums, the patched release in `build/eco/7_final.*`, the patched paths' slack, the changed masks and the views against release 1.1's |
| `make synth`, `place`, `cts`, `grt`, `route`, `eco`, `final` | the flow up to one stage; each stage saves its own database under `build/flow/` |
| `make activity` | the switching activity for power as SAIF files in `build/flow/activity/`: the bench's workload run on the synthesized netlist and a random scan shift on the final one, each in Verilator (`doc/physical.rst`, Switching activity) |
| `make ir-split` | the static drop of each rail at its worst pin split by layer group, on the final database or on `IR_SPLIT_ODB` (`build/flow/reports/ir_split_6_final.txt`, `doc/physical.rst`, Where the drop was) |
| `make views` | LEF, Liberty of func, shift and capture at SS and FF, netlist, SPEF, a standalone SDC by mode, pin orders for both neighbours and the chip, the scan chain tables and the spare table in `build/views/` |
| `make worst-paths` | the three worst setup paths at SS in func, bist and tap and the three worst hold paths at FF in every mode, from the final database and its SPEF, each with its startpoint, endpoint, slack and stages (`build/flow/reports/worst_paths.tsv`); `make signoff` prints it |
| `make release-pins RELEASE_ODB=...` | writes `build/flow/release-1.0-pins.def`, the die, rows, macros and signal pins of a release's final database; `make signoff` takes release 1.0's, as release 1.1 committed it, into `build/release-1.0-pins.def` for the frozen check |
| `make check-views` | the written SDC read back beside the views alone, the timing models' arcs (`make check-liberty`, and `make check-liberty-hold-cut`, which must see it fail on a capture model with the hold from `rst_n` cut), and the pin orders against the LEF |
| `python3 -m pytest -q model` | the reference model's tests |
| `tests/unit/run.sh`, `tests/bist/run.sh` | unit benches of the arithmetic and of the BIST and TAP |

A release is named by its commit, never by a tag.  A release is rebuilt
from a fresh clone with its build folder linked to an empty folder, at
`673d14c` for release 1.3, `cb1d657` for release 1.1 or `bb98fc9` for
release 1.0:

    git checkout 673d14c
    ln -sfn /path/to/empty/folder build
    make -j4 signoff THREADS=8

Release 1.3's `make signoff` takes release 1.0's pin abstract from
`cb1d657` in the repository's history, so the clone must hold that
history.  Its layout took 1 h 34 min on this machine: 40 min in detailed
routing (25.6 GB at its peak, so only one fits this machine at a time) and
21 min in the ECO's route (28.0 GB); the views, the activity replay, the IR
stage, the own checks and `signoff` took 56 min more in the first sign-off run (01:49 to 02:45), 7 of them for a synthesis that gave the same netlist.

Release 1.2 is built the same way from its own commit, `60705ea`; its
`make signoff` takes release 1.1's tree from the repository's history by
itself, so the clone must hold that history.  It took 6 h 8 min on this machine (11:39 to 17:47): 3 h 26 min
for the base, 55 min for the patch's route (28 GB at its peak), and the
rest in the views, the activity replay, the own checks and `signoff`.

A stage is redone when the content of its inputs changes.  `make -j4
signoff THREADS=8` took 4 h 35 min for release 1.1: 1 h 21 min in
detailed routing (25.9 GB at its peak, so only one fits this machine at a
time), 54 min in the ECO with its own detailed route (30.0 GB), and 1 h
19 min in the views, the own checks and `signoff`.  The activity
simulations and the IR stage run beside the flow under `make -j4`.
