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

![routed layout](runs/release-1.0.png)

The picture is the final database of release 1.0 (cells coloured by
unit, macros grey): the L-shaped die with the register file's notch at
the top right, the matrix macros in mirrored pairs wrapping the inside
corner, and the parameter macros on the bottom edge.

## Targets and results

**Release 1.0 is commit `bb98fc9`.**  One `make -j4 signoff THREADS=8`
from a clean checkout of that commit, into an empty build folder, ran to
GDS, the hand-off views and the project's own checks, and ended in
**SIGNOFF PASS**: `signoff run signoff/qrd.toml --record` passes 28 checks
in all five modes at SS, TT and FF, with 6 not applicable, and every own
check passed (record `runs/release-1.0.rst`, `runs/signoff.csv`).  The
figures below come from that run.  It rebuilt the closing run's database
byte for byte (`runs/closing.rst`).

Commits after the release change no RTL and no database of the release.
Four touch the ECO stage: `c9ca1c8` passes the scan's hold margin in ps
as `find_timing_paths` expects (it was scaled to seconds, so only hold
misses were listed), `acf55b9` and `a8f7dec` list slack to 0.001 ps and
report an endpoint exactly at the margin, and `26846a5` reads the kit's
slew limit from one setting.  On the release
database the worst hold is +6.19 ps, beyond the 5 ps margin, and the func
scan lists the same 10 pins, so the stage would make the same four moves.
`bad3714` and `16e9606` add reset sweeps to the testbench, which pass on
the RTL and on the release netlists (`doc/verification.rst`).  The rest
are documents and `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 941 ps at SS, 0.63 V, 100 C, with OCV | setup +16.6 ps at SS in func, bist and tap; +368.5 ps in shift and capture at 10 ns | release 1.0 |
| Hold | no negative slack at SS and FF | +6.2 ps at FF and +18.5 ps at SS in every mode | release 1.0 |
| Scan | 12 chains within 8 flops, no hop over 80 um but across the notch | 12 chains of 671 to 672 stages, the TDO chain 671.5; longest hop 49.5 um; 9 lockup latches; shift simulation passes on all 12 | release 1.0 |
| Throughput | at most 400 cycles per matrix | 369 | release 1.0 (bench) |
| Rotation loop | at most 20 cycles | 20 | release 1.0 (bench) |
| BIST time | within 3,000 core cycles | 2,565 on the final netlist | release 1.0 (own BIST simulation) |
| BIST fault report | macro and address of an injected fault | stuck-at 0 and 1, CFin and CFid each reported with their macro and address on the final netlist | release 1.0 |
| Size | about 73,000 cells at synthesis and 76,000 placed (corrected from 48,000 placed instances after the first synthesis) | **76,222 cells** placed (73,559 at synthesis), 11 macros, 93,572 taps, fill and decap cells | release 1.0 |
| Outline | 2:1, top-right third by half notched, 54% at the start | 243.0 x 121.5 um die (29,524.5 um2, goal 29,620), 81.0 x 60.75 um notch; 54.4% at the floorplan | release 1.0 |
| Utilization of the L | at most 70% placed | 56.6% placed (taps counted, fill aside) | release 1.0 |
| SLVT share | at most 25% of cells | 0.23% (172 cells) | release 1.0 |
| Clock-pin slew | at most 60 ps at TT | 35.6 ps | release 1.0 |
| Port registers from the mean arrival | 5% of the period (47 ps) | 37.8 ps at SS | release 1.0 |
| Routing | M1 to M7, no overflow, clean | no overflow at global route; 0 violations after detailed route, nothing above M7 | release 1.0 |
| DRC, LVS | kit deck, no class beyond a stock block's | 0 judged violations; 0 shorts, 0 opens (traced) | release 1.0 |
| Static IR drop | at most 2.4% at the workload's power | 1.41% VDD, 1.22% VSS at 70.1 mW | release 1.0 |
| Power | | 70.1 mW at TT on the workload, 36.6 mW of it the macros; scan shift 35.6 mW (53%) | release 1.0 |
| Electrical | Liberty's slew and capacitance | 0 pins over; worst slew 309.7 ps at SS (limit 320) | release 1.0 |
| Coverage | 90% of lines and branches | 100% lines, 99.6% branches | release 1.0 |
| Mutants | 85% of all, 70% in control | 29 of 30, 20 of 20 | release 1.0 |

## What is closed and what is open

Closed:

- The specification (`doc/specification.rst` and its chapters, with the
  integration notes) and the design review table (`doc/design_review.rst`),
  with the review of the first full pass.
- The bit-exact reference model, the full RTL at `SLOTS` = 8 and the
  self-checking testbench, whose assertions are armed after the first reset
  in every run, random starts included; coverage and mutants pass and run
  in CI.  Every reset case of the specification has a run
  (`doc/verification.rst`).
- RTL frozen at commit `4dadaf6`, with one change after the freeze at
  commit `8dee439` whose reason is the first release run's rtl check: constant
  and unread registers left the RTL, and flops keep their RTL names.
- Scan stitched by placement in 12 chains with lockup latches
  (`flow/scan_swap.tcl`, `flow/scan_stitch.tcl`); the clock tree with the
  gates, the test clock mux and the macros on taps of the register tree
  (`flow/clock_balance.tcl`); each register's clock branch is traced by one
  procedure (`flow/clock_branch.tcl`), which the clock balancing and the
  chain check both call.
- Shift timed through the clock gates that `scan_en` holds open: the flow
  reads the kit's Liberty with the clock gates' falling-only arc condition
  left out, as sign-off does, so the shift reports time every endpoint and
  the shift timing model has arcs on every scan and functional port
  (`runs/shift-timing.rst`).
- Outline derived at the specification's 54% (243.0 x 121.5 um), and a power
  grid fed from a chosen position of the bump array, with the flow's IR
  stage fed like sign-off's.
- Hold repaired in capture and shift as well as in the functional mode,
  after the tree and after global routing, with slew and capacitance
  repaired on the global route's parasitics (`runs/hold-trial.rst`); every
  mode is reported before detailed routing, which stops on a hold miss.
- An ECO stage on the routed database in the flow (`flow/eco*.tcl`,
  `runs/eco-trial.rst`).
- Hand-off views from `make views`: GDS, LEF, Liberty of func, shift and
  capture at SS and FF, netlist, SPEF, a standalone SDC for each mode, pin
  orders for both neighbours and the chip, and the scan chain tables
  (`doc/integration.rst`); the TAP register map and test-mode setup
  (`doc/test.rst`).
- Release 1.0 at commit `bb98fc9`: one `make signoff` from an empty build
  folder, SIGNOFF PASS, with its record, views and own checks
  (`runs/release-1.0.rst`).
- A `[frozen]` table in the sign-off configuration that holds later
  releases to release 1.0's outline, pins and pin order
  (`signoff/release-1.0-pins.def`, `doc/integration.rst`), and a list of
  the worst paths of every mode for the release record (`make
  worst-paths`).
- The project's own checks, each seen to fail once on a bad input, run in
  `make signoff`: floorplan, chains, cells, scan-shift power, the written
  SDC read back, the pin orders against the LEF, and the scan shift,
  four-state reset and BIST netlist simulations.

Open (each stands in `signoff/pending` with its figure and cause):

- The placed size is 76,222 cells against the requirements' 48,000
  instances: the parameter unit and the lane are about twice their planned
  size, so the specification corrects the plan to about 76,000 placed cells
  (`runs/synth-trial.rst`).
- The ECO stage's rerouting form (delay cells, their neighbours unrouted,
  a retry on DRT-1231) has been routed to the end in one trial only, on
  release 1.0's database at a raised 8 ps hold margin: clean, and six
  sign-off checks pass on it, but it took 1 h 30 min and 26.4 GB, and an
  OpenROAD timing session that read its SPEF crashed, cause not found
  (`runs/eco-trial.rst`).  Release 1.0 needed only the wiring-free form.
- One mutant survives (a reset value of the BIST address index,
  unobservable at the ports).
- The register-file macros have only a typical timing view and no layout:
  paths through them are estimates and their GDS cells are empty.
- The drop's split by layer was measured on the release database only.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | the specification (`specification.rst` and its chapters), the interface, the integration notes, the design review |
| `rtl/` | the SystemVerilog RTL, one module per file, top `qrd` |
| `model/` | the bit-exact reference model in Python and its tests |
| `tb/`, `tests/` | the self-checking testbench, generated cases, unit and BIST benches, and the scan, reset and BIST netlist simulations |
| `sim/` | behavioural models of the register-file macros and of the kit cells instantiated in the RTL, and the cell-model builder |
| `constraints/` | SDC by mode (func, bist, tap, shift, capture), the shared port constraints, the flow's and the views' |
| `flow/` | the Yosys and OpenROAD stages, scan swap and stitching, clock-tree balancing, routing, GDS and the hand-off views |
| `scripts/` | the floorplan, scan-chain, cell and scan-power checks |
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
| `make signoff` | the flow from synthesis to GDS, the layout picture and hand-off views, the project's own checks (floorplan, chains, cells, spares, scan-shift power, scan shift, four-state reset and BIST netlist simulations, views, logged in `build/checks/`), `signoff run signoff/qrd.toml --record`, and last the worst paths (`make worst-paths`), which take no part in the verdict |
| `make synth`, `place`, `cts`, `grt`, `route`, `eco`, `final` | the flow up to one stage; each stage saves its own database under `build/flow/` |
| `make activity` | the switching activity for power as SAIF files in `build/flow/activity/`: the bench's workload run on the synthesized netlist and a random scan shift on the final one, each in Verilator (`doc/physical.rst`, Switching activity) |
| `make ir-split` | the static drop of each rail at its worst pin split by layer group, on the final database or on `IR_SPLIT_ODB` (`build/flow/reports/ir_split_6_final.txt`, `doc/physical.rst`, Where the drop was) |
| `make views` | LEF, Liberty of func, shift and capture at SS and FF, netlist, SPEF, a standalone SDC by mode, pin orders for both neighbours and the chip, and the scan chain tables in `build/views/` |
| `make worst-paths` | the three worst setup paths at SS in func, bist and tap and the three worst hold paths at FF in every mode, from the final database and its SPEF, each with its startpoint, endpoint, slack and stages (`build/flow/reports/worst_paths.tsv`); `make signoff` prints it |
| `make release-pins RELEASE_ODB=...` | rewrites `signoff/release-1.0-pins.def`, the die, rows, macros and signal pins of release 1.0's final database, which the sign-off frozen check holds later releases to |
| `make check-views` | the written SDC read back beside the views alone, and the pin orders against the LEF |
| `python3 -m pytest -q model` | the reference model's tests |
| `tests/unit/run.sh`, `tests/bist/run.sh` | unit benches of the arithmetic and of the BIST and TAP |

A release is named by its commit, never by a tag.  Release 1.0 is rebuilt
from a fresh clone with its build folder linked to an empty folder:

    git checkout bb98fc9
    ln -sfn /path/to/empty/folder build
    make -j4 signoff THREADS=8

A stage is redone when the content of its inputs changes.  `make -j4
signoff THREADS=8` took 3 h 3 min for release 1.0, 1 h 19 min of it in
detailed routing (25.6 GB at its peak, so only one fits this machine at a
time) and 50 min in the views, the own checks and `signoff`.  The stages after detailed routing are
independent sessions and may run side by side (`make -j4 signoff`).
