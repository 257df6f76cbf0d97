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

![routed layout](runs/release-1.2.png)

The picture is the final database of release 1.2 (cells coloured by
unit, macros grey, spare islands framed in black, the patched nets in
red): the L-shaped die with
the register file's notch at the top right, the matrix macros in mirrored
pairs wrapping the inside corner, and the parameter macros on the bottom
edge.

## Targets and results

**Release 1.2 is commit `60705ea`, the latest release signed off.**  It
drops ops with any of the reserved bits 11:4 set and reads IDCODE version
2 (0x2000_D001), made in metal alone on release 1.1's base layers with 19
spare cells and new wiring on M1 to M7.  One `make -j4 signoff THREADS=8
CPUS=7-14` from a clean checkout of that commit, into an empty build
folder, rebuilt release 1.1's base from `cb1d657` (equal to its
checksums), patched and routed it, and ended in **SIGNOFF PASS**:
`signoff run signoff/qrd.toml --record` passes 28 checks in all five modes at SS, TT and FF, with lock, antenna, rebuilt, levels, faults and record not applicable (lock because the clean checkout had no lock folder beside it; the same check passes on `main`), and every own check passed (record `runs/release-1.2.rst`, `runs/signoff.csv`).  No
cell was added, removed, resized or moved, 38 nets were rerouted, and 13
masks change (M1 to M7, V1 to V6).  The patched paths have +54.6 ps of
setup at SS and +47.7 ps of hold at FF.  Against release 1.1, hold at TT reads +6.9 ps for +7.0 and the wire length grew by 354 um (0.07%); every other figure is equal.

**Release 1.1 is commit `cb1d657`** (`runs/release-1.1.rst`), with the
spare cells on release 1.0's RTL.  The table below comes from release
1.2's run, except where a row names release 1.1: those figures belong to
the base layers, which release 1.2 keeps.  Release 1.2's figures beside
release 1.1's are in `runs/release-1.2.rst`.

**Release 1.0 is commit `bb98fc9`** (`runs/release-1.0.rst`), without
spare cells.  Releases 1.0 and 1.1 are rebuilt as described under "Building and
testing".

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 941 ps at SS, 0.63 V, 100 C, with OCV | setup +14.9 ps at SS in func, bist and tap; +355.3 ps in shift and capture at 10 ns; +54.6 ps through the patch | release 1.2 |
| Hold | no negative slack at SS and FF | +4.8 ps at SS, +6.9 ps at TT and +5.8 ps at FF in every mode; +47.7 ps at FF through the patch | release 1.2 |
| Scan | 12 chains within 8 flops, no hop over 80 um but across the notch | 12 chains of 676 to 677 stages, the TDO chain 676.5, the 67 spare flops included; longest hop 49.1 um; 9 lockup latches; chain check and shift simulation pass on release 1.2's final netlist | release 1.2 (own checks; chains as release 1.1) |
| Spare cells | about 70 islands, every functional cell within 25 um of each kind | 67 islands, 804 cells (1.0% of the placed cells), 19 used by release 1.2; the unused ones leave 43.7 um for buffers and 44.5 um for SLVT buffers (over the 25 um, see open items), 22.8 um at most for the other kinds | release 1.2 (spare check notes) |
| Throughput | at most 400 cycles per matrix | 369 | release 1.2 (bench) |
| Rotation loop | at most 20 cycles | 20 | release 1.2 (bench) |
| BIST time | within 3,000 core cycles | 2,565 on the final netlist | release 1.2 (own BIST simulation) |
| BIST fault report | macro and address of an injected fault | stuck-at 0 and 1, CFin and CFid each reported with their macro and address on the final netlist | release 1.2 (gatesim) |
| Size | about 73,000 cells at synthesis and 76,000 placed (corrected from 48,000 placed instances after the first synthesis) | **77,288 cells** placed in sign-off's count, 804 of them spares (73,542 at synthesis of release 1.2's RTL), 11 macros | release 1.2 |
| Outline | 2:1, top-right third by half notched, 54% at the start | 243.0 x 121.5 um die (29,524.5 um2, goal 29,620), 81.0 x 60.75 um notch; 54.4% at the floorplan; pins and outline equal to release 1.1's ([frozen]) | release 1.1 (floorplan); release 1.2 ([frozen]) |
| Utilization of the L | at most 70% placed | 57.1% placed (taps counted, fill aside); no cell placed or moved in release 1.2 | release 1.1 |
| SLVT share | at most 25% of cells | 0.22% (169 cells, 67 of them spare buffers); no cell swapped in release 1.2 | release 1.1 |
| Clock-pin slew | at most 60 ps at TT | 31.7 ps | release 1.2 |
| Port registers from the mean arrival | 5% of the period (47 ps) | 42.7 ps at SS | release 1.2 |
| Routing | M1 to M7, no overflow, clean | 38 patched nets routed with 0 violations and 0 at patched nets in the spliced database's rule check; routing check passes; nothing above M7 changed | release 1.2 |
| DRC, LVS | kit deck, no class beyond a stock block's | 0 judged violations (60,721 stock markers); lvs passes (traced) | release 1.2 |
| Static IR drop | at most 2.4% at the workload's power | 1.41% VDD at 70.3 mW (release 1.2); 1.22% VSS (release 1.1) | release 1.2 |
| Power | | 70.3 mW at TT on the workload; scan shift 7.18 mW with simulated random shift data | release 1.2 |
| Electrical | Liberty's slew and capacitance | 0 pins over (release 1.2); worst slew 299.8 ps at SS (limit 320) in release 1.1, on wiring release 1.2 keeps; release 1.2's run lists no worst slew outside the patched nets (83.0 ps) | release 1.2 / 1.1 |
| Coverage | 90% of lines and branches | 100% lines, 99.6% branches | release 1.2 |
| Mutants | 85% of all, 70% in control | 29 of 30, 20 of 20 | release 1.2 |

Release 1.0's figures, and the reason for each one that moved by more
than 2%, are in `runs/release-1.1.rst`.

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
- Release 1.2's change, specified before the RTL (`doc/interface.rst`,
  Decoded ops and Ordering where requests meet; `doc/specification.rst`,
  Changes in release 1.2), in the model, the RTL and the bench.  The
  bench's new cases fail on release 1.1's RTL and pass on release 1.2's,
  with coverage and signoff's mutants as before, and 15 hand mutants of the
  new logic are all caught (`make mutants-new-logic`).
- The metal-only flow of release 1.2 (`doc/physical.rst`, Metal-only
  change): release 1.1's base rebuilt from its own commit and stopped on a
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
- A `[frozen]` table in the sign-off configuration that holds release 1.2
  to release 1.1's base layers, pins, pin order and outline, and a list of
  the worst paths of every mode for the release record (`make
  worst-paths`).
- The project's own checks, each seen to fail once on a bad input, run in
  `make signoff`: floorplan, chains, cells, spares (also on a copy without
  one island and with one used cell left off the patch's list, where it
  must fail), scan-shift power, the written SDC read back, the timing
  models' arcs, the pin orders against the LEF, the scan shift, four-state
  reset and BIST netlist simulations, the base checksum stop, the mask list
  and the view comparison.

Open (each stands in `signoff/pending` with its figure and cause, or is
the next release's):

- Release 1.2's weaknesses (each in `signoff/pending`): the unused spare
  buffers and SLVT buffers now leave functional cells up to 43.7 and
  44.5 um away, over the 25 um target, since the islands beside the
  `op_code` pins gave theirs; the run lists no worst slew outside the
  patched nets; and signoff's lock check was not applicable in the clean
  checkout (it passes on `main`).
- The placed size is 77,288 cells against the requirements' 48,000
  instances: the parameter unit and the lane are about twice their planned
  size, so the specification corrects the plan to about 76,000 placed cells
  (`runs/synth-trial.rst`).
- One mutant of signoff's draw survives (a reset value of the BIST address
  index, unobservable at the ports).  None of signoff's draw lands on
  release 1.2's new logic, which the hand mutants cover instead.
- The register-file macros have only a typical timing view and no layout:
  paths through them are estimates and their GDS cells are empty.
- Known weaknesses: an OpenROAD timing session that read an ECO database's
  SPEF for both corners at once crashed with signal 11, cause not found
  (`runs/eco-trial.rst`; the flow has no such session).  With
  `op_code[11:4]` held low in capture, as `doc/test.rst` asks, the chip's
  scan patterns cannot test the faults of the reserved-bit gates that need
  a high bit.  The release 1.1 ECO stage does not time its own result after
  its route.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | the specification (`specification.rst` and its chapters), the interface, the integration notes, the design review |
| `rtl/` | the SystemVerilog RTL, one module per file, top `qrd` |
| `model/` | the bit-exact reference model in Python and its tests |
| `tb/`, `tests/` | the self-checking testbench, generated cases, unit and BIST benches, and the scan, reset and BIST netlist simulations |
| `sim/` | behavioural models of the register-file macros and of the kit cells instantiated in the RTL, and the cell-model builder |
| `constraints/` | SDC by mode (func, bist, tap, shift, capture), the shared port constraints, the flow's and the views' |
| `flow/` | the Yosys and OpenROAD stages, scan swap and stitching, clock-tree balancing, routing, GDS and the hand-off views, and the rebuild of release 1.1's base (`base.mk`) |
| `eco/` | release 1.2's metal-only change: changed points, the spare-cell patch, the held routing and splice, the patched paths' timing, and release 1.1's checksums |
| `scripts/` | the floorplan, scan-chain, cell, spare and scan-power checks, the mask and view comparisons, and their shared report lines |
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
| `make ci` | the test command: the lock, design, bench, coverage and mutant checks of `signoff`, the model tests, the flow through placement with its timing reports and picture, the floorplan, scan-chain, cell and spare checks (the spare check also on a copy without one island, where it must fail), and `signoff run --early` on the placed database |
| `make signoff` | release 1.2: release 1.1's base rebuilt from `cb1d657` and checked against its checksums, the new RTL synthesized, the changed points, the patch, its routing and GDS, the layout picture with the patched nets, the hand-off views, the activity, the IR stage and the patched paths' slack; then the project's own checks (logged in `build/checks/`), `signoff run signoff/qrd.toml --record`, and last the worst paths (`make worst-paths`), which take no part in the verdict |
| `make base` | release 1.1's final database in `build/base/tree/build/flow/`, built by that commit's own flow at 8 threads; the build stops when its netlist or DEF differs from `eco/release-1.1.sha256` (`make check-base-changed` shows the stop on a changed DEF) |
| `make patch`, `make patch-timing` | the patched release in `build/eco/7_final.*`, and the worst setup (SS) and hold (FF) through each patched net in every mode (`build/eco/patch_timing.tsv`) |
| `make mask-list`, `make compare-views` | the mask layers that differ between the base's GDS and release 1.2's (`build/eco/mask_list.csv`), and the LEF, pins, chain tables and unused spares against release 1.1's own views (`build/views/compare_release_1.1.txt`) |
| `make synth`, `place`, `cts`, `grt`, `route`, `eco`, `final` | the flow up to one stage; each stage saves its own database under `build/flow/` |
| `make activity` | the switching activity for power as SAIF files in `build/flow/activity/`: the bench's workload run on the synthesized netlist and a random scan shift on the final one, each in Verilator (`doc/physical.rst`, Switching activity) |
| `make ir-split` | the static drop of each rail at its worst pin split by layer group, on the final database or on `IR_SPLIT_ODB` (`build/flow/reports/ir_split_6_final.txt`, `doc/physical.rst`, Where the drop was) |
| `make views` | LEF, Liberty of func, shift and capture at SS and FF, netlist, SPEF, a standalone SDC by mode, pin orders for both neighbours and the chip, the scan chain tables and the spare table in `build/views/` |
| `make worst-paths` | the three worst setup paths at SS in func, bist and tap and the three worst hold paths at FF in every mode, from the final database and its SPEF, each with its startpoint, endpoint, slack and stages (`build/flow/reports/worst_paths.tsv`); `make signoff` prints it |
| `make release-pins RELEASE_ODB=...` | writes `build/release-1.0-pins.def`, the die, rows, macros and signal pins of release 1.0's final database, which release 1.1's frozen check compared with (release 1.2's compares with the rebuilt base) |
| `make check-views` | the written SDC read back beside the views alone, the timing models' arcs (`make check-liberty`), and the pin orders against the LEF |
| `python3 -m pytest -q model` | the reference model's tests |
| `tests/unit/run.sh`, `tests/bist/run.sh` | unit benches of the arithmetic and of the BIST and TAP |

A release is named by its commit, never by a tag.  A release is rebuilt
from a fresh clone with its build folder linked to an empty folder, at
`cb1d657` for release 1.1 or `bb98fc9` for release 1.0:

    git checkout cb1d657
    ln -sfn /path/to/empty/folder build
    make -j4 signoff THREADS=8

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
