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

![routed layout](runs/release.png)

The picture is the final database of the release run (cells coloured by
unit, macros grey): the L-shaped die with the register file's notch at
the top right, the matrix macros in mirrored pairs wrapping the inside
corner, and the parameter macros on the bottom edge.

## Targets and results

The block is **not signed off**.  The figures below are from the release
run: one `make signoff` from a clean checkout to GDS and through `signoff`
in all five modes, with every flow, constraint and RTL file equal to those
of commit `557bd67` (record `runs/release.rst`).  Its verdict is **SIGNOFF
FAIL**: 23 checks pass, and slack (one hold endpoint in the scan modes),
electrical (24 slew pins), sdc (TAP budgets in the scan modes), rtl (proof
of 237 registers) and ir fail.  In the run itself ir could not start,
because its feed points lay off the M9 straps; `signoff run --only
power,ir` on the same database, with the points moved onto the straps,
measures 3.40% against 2.4%.  Each miss has its row in `signoff/pending`.
The RTL is frozen at commit `4dadaf6`.  Later commits change only
documents, `signoff/`, the floorplan check and the placement timing
report, none of which feeds a layout stage.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 941 ps at SS, 0.63 V, 100 C, with OCV | setup +12.2 ps at SS in func, bist and tap; +464.7 ps in shift and capture at 10 ns | release |
| Hold | no negative slack at SS and FF | +3.5 ps at FF in func, bist and tap; **-11.5 ps** at FF in shift and capture on one endpoint (TAP request into the core) | release |
| Scan | 12 chains within 8 flops, no hop over 80 um but across the notch | 12 chains of 671 to 672 stages, the TDO chain 671.5; longest hop 73.3 um; 9 lockup latches; shift simulation passes on all 12 | release |
| Throughput | at most 400 cycles per matrix | 369 | release (bench) |
| Rotation loop | at most 20 cycles | 20 | release (bench) |
| BIST time | within 3,000 core cycles | 2,565 on the final netlist | release (own BIST simulation) |
| BIST fault report | macro and address of an injected fault | stuck-at 0 and 1, CFin and CFid each reported with their macro and address on the final netlist | release |
| Size | about 48,000 placed instances | **76,074 cells** placed (73,124 at synthesis), 11 macros, 86,994 fill and decap cells | release |
| Utilization of the L | at most 70% placed | 55.7% at the floorplan, 57.6% placed (taps and fill aside) | release |
| Outline | 2:1, top-right third by half notched | 239.76 x 119.88 um die, 79.92 x 59.94 um notch | release |
| SLVT share | at most 25% of cells | 0.58% (443 cells) | release |
| Clock-pin slew | at most 60 ps at TT | 30 ps | release |
| Port registers from the mean arrival | 5% of the period (47 ps) | 32 ps at SS | release |
| Routing | M1 to M7, no overflow, clean | no overflow at global route; 0 violations after detailed route, nothing above M7 | release |
| DRC, LVS | kit deck, no class beyond a stock block's | 0 judged violations; 0 shorts, 0 opens (traced) | release |
| Static IR drop | at most 2.4% at the workload's power | **3.40% VDD, 2.75% VSS**, worst at the top macro row, at 70.2 mW | release (`--only power,ir`) |
| Power | | 70.2 mW at TT on the workload, 36.6 mW of it the macros; scan shift 35.6 mW | release |
| Electrical | Liberty's slew and capacitance | **24 pins over 320 ps at SS** (worst 359 ps) | release |
| Coverage | 90% of lines and branches | 99.8% lines, 99.4% branches | release |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | release |

## What is closed and what is open

Closed:

- The specification (`doc/specification.rst` and its chapters, with the
  integration notes) and the design review table (`doc/design_review.rst`).
- The bit-exact reference model, the full RTL at `SLOTS` = 8 and the
  self-checking testbench; coverage and mutants pass and run in CI.
- **RTL freeze** at commit `4dadaf6`.  The last two changes each came from a
  report or a test: reset on `rrow_last` and `rot_last` (the four-state
  reset simulation found them unknown) and the split s-sum adder of the
  parameter unit (a -86.6 ps placement path).  Any later RTL change needs a
  reason from a report, a review finding or a failing test.
- Scan: flops swapped to scan flops before placement and stitched in 12
  chains by placement after global placement, with lockup latches where a
  chain changes clock branch (`flow/scan_swap.tcl`, `flow/scan_stitch.tcl`).
- Clock tree with the clock gates, the test clock mux and the macros moved
  to taps of the register tree by measured arrival
  (`flow/clock_balance.tcl`); global and detailed routing on M2 to M7, fill,
  GDS and the hand-off views (`make views`).
- The project's own checks and simulations, each seen to fail on a bad
  input, run in `make signoff`: floorplan, chains, cells, scan-shift power,
  scan shift, four-state reset and BIST netlist simulations.

Open (each stands in `signoff/pending` with its figure and cause):

- Hold of -11.5 ps at FF in shift and capture on `u_tap.bist_request` to the
  core's request synchronizer: a crossing in the functional modes, which all
  of the flow's repair reads.  Repair on the routed database in capture mode
  has been tried (`runs/release.rst`) but is not in the flow.
- 24 pins over Liberty's slew at SS after routing; the same ECO would repair
  them.
- TAP port budgets in shift and capture count from clk's mean arrival instead
  of the pin (`constraints/ports.sdc`); changing it reruns the flow.
- The rtl check leaves 237 registers unproved where synthesis removed or
  merged 238 registers; equiv and gatesim pass.
- Static IR drop of 3.40% (VDD) and 2.75% (VSS) against 2.4%, worst at the
  top macro row, about 30 um beyond the nearest bump row.  The figure comes
  from a separate `--only power,ir` run on the release database, after the
  feed points were moved onto the straps; the placement-stage estimate of
  1.97% had fed every strap under the pads.
- The placed size is 76,074 cells against the plan's 48,000 instances: the
  parameter unit and the lane are about twice their planned size
  (`runs/synth-trial.rst`).
- One mutant survives (a reset value of the BIST address index, unobservable
  at the ports), and the RTL's immediate assertions are left out of the
  random-start runs (`doc/verification.rst`).
- The register-file macros have only a typical timing view and no layout:
  paths through them are estimates and their GDS cells are empty.
- In shift, the placement report leaves 1,375 endpoints behind clock gates
  held open by `scan_en` to sign-off, because OpenSTA passes no edge through
  such a gate.
- The utilization of the L is computed twice, by the floorplan check and the
  cell check, with and without taps.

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
| `make ci` | the test command: the lock, design, bench, coverage and mutant checks of `signoff`, the model tests, the flow through placement with its reports, the floorplan, scan-chain and cell checks, and `signoff run --early` on the placed database |
| `make signoff` | the flow from synthesis to GDS, the layout picture and hand-off views, the project's own checks (floorplan, chains, cells, scan-shift power, scan shift, four-state reset and BIST netlist simulations, logged in `build/checks/`), and then `signoff run signoff/qrd.toml --record` |
| `make synth`, `place`, `cts`, `grt`, `route`, `final` | the flow up to one stage; each stage saves its own database under `build/flow/` |
| `make views` | LEF, Liberty at SS and FF, netlist, SPEF, SDC by mode and the pin table in `build/views/` |
| `python3 -m pytest -q model` | the reference model's tests |
| `tests/unit/run.sh`, `tests/bist/run.sh` | unit benches of the arithmetic and of the BIST and TAP |

A stage is redone when the content of its inputs changes.  `make signoff`
takes about three hours on eight cores, an hour and a half of it in
detailed routing (24 GB at its peak, so only one fits this machine at a
time) and half an hour in `signoff`.
