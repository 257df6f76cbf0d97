Release run: the first full sign-off
====================================

``make signoff CPUS=0-7 THREADS=8`` ran in a fresh clone of the repository
with an empty ``build/``, from synthesis to GDS, the hand-off views, the
project's own checks and ``signoff run signoff/qrd.toml --record``.  The
clone started at commit ``dc4978e`` and took two later commits before the
stages that they touch ran: ``07af58e`` (the detailed-route options) before
routing, and ``babee66`` (an unread-input and a crossing entry in
``signoff/qrd.toml``) before ``signoff``.  Every flow, constraint and RTL
file of the run equals that of commit ``557bd67``; the RTL is that of
``4dadaf6``.

=======================  ==========  ==========================================
Stage                    Finished    Figures
=======================  ==========  ==========================================
synthesis                03:21       73,124 cells, 8,059 flops, 11 macros
placement                03:31       setup met with 10 ps margin (flow mode)
clock tree               03:36       gates and macros within -16 / +29 ps of
                                     the registers' mean; 603 hold buffers
global route             03:42       no overflow, 28.7% of the capacity;
                                     setup and hold met, 48 hold buffers
detailed route           05:19       1 h 29 min on 8 threads, peak 24.3 GB;
                                     473 mm of wire, 790,317 vias, 0
                                     violations
fill, GDS, views         05:21       86,994 fill and decap cells
own checks               05:45       six of seven pass (below)
signoff                  06:15       FAIL: 23 passed, 5 failed
=======================  ==========  ==========================================

The layout picture is ``release.png``.

Verdict
-------

::

   SIGNOFF FAIL qrd (not signed off): 23 passed; failed: rtl, ir, slack, electrical, sdc;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

Lock, design, bench, coverage, mutants, gatesim, size, equiv, structure,
crossings, placement, macros, grid, routing, power, drc, lvs, corners,
parasitics, clocks, constrained, exceptions and goals passed.  The failures:

* **slack**: one endpoint misses hold in the scan modes, every other check
  of every mode and corner passes:

  ::

     fail hold/capture/FF: -0.011488 ns (at least 0), u_tap.bist_request$_SDFFE_PP0P_/QN to u_mbist.u_request_sync.first_stage$_DFF_P_/D; 1 of 17271 endpoints miss

  In the functional modes this path is a crossing from TCK, and the flow's
  mode, which all repair reads, times it so.  In test mode the TAP runs on
  clk behind the test clock mux and the path is an ordinary one.
* **electrical**: 24 pins over Liberty's 320 ps slew at SS, worst
  ``_122615_/A1`` at 359 ps, on nets that routing lengthened after the last
  repair.
* **sdc**: in shift and capture, ``constraints/ports.sdc`` sets the TAP
  ports against clk's mean arrival, while the specification counts the TAP
  budget from the pin:

  ::

     fail input_delay/capture tap_tdi, tap_tms, tap_trst_n: [0.2814, 4.281] ns against the pin edge at SS (min at most 0, max at least 4)

* **rtl**: all 127 outputs, every register's clock and reset are proved
  equal to the RTL, but 237 registers' next states and 582 macro inputs are
  not, and 238 registers of the RTL have no partner in the netlist, which
  synthesis removed or merged.  ``equiv`` against the synthesized netlist and
  ``gatesim`` on the final netlist both pass.
* **ir** could not run: the feed points of the configuration lay between the
  M9 straps (``power.sources: ['M9', 28.84, 28.94] lies on no wire of VDD``).
  The points were moved onto each bump's own strap in commit ``22eb729``, and
  ``signoff run --only power,ir`` on this run's database then measured:

  ::

     fail drop/VDD: 3.3989 % (at most 2.4), 23.8 mV at clkbuf_macro_u_matrix_5_u_ram_u_macro (130.626, 115.29)
     fail drop/VSS: 2.7451 % (at most 2.4), 19.2 mV at clkbuf_macro_u_matrix_7_u_ram_u_macro (100.926, 115.56)

  The worst drop lies along the top macro row, about 30 um beyond the bump
  row at y = 84.94 um.  The placement estimate of 1.97% had fed every M9
  strap under each pad, the wrong pair among them, and a vectorless 54.7 mW.

Figures
-------

=========================  ==========  ==========  ==========
Mode, corner               Setup (ps)  Hold (ps)   TNS
=========================  ==========  ==========  ==========
func, bist, tap at SS      +12.2       +4.6        0
func, bist, tap at TT      +104.7      +5.2        0
func, bist, tap at FF      +148.8      +3.5        0
shift, capture at SS       +464.7      -2.3        -2.3 hold
shift, capture at TT       +607.0      -6.1        -6.1 hold
shift, capture at FF       +687.0      -11.5       -11.5 hold
=========================  ==========  ==========  ==========

Clock-pin slew at TT is 30 ps at most (limit 60), and the port registers lie
within 32 ps of the mean arrival at SS (limit 47 ps).  DRC: 0 violations
judged; 52,928 markers in 16 rules that stock blocks also break were not
judged, and the deck ran on 58 of the die's 288 windows.  LVS (traced, since
the kit has no LVS deck): 0 shorts, 0 of 76,785 nets open.  Power on the
workload run at TT: 70.2 mW, 36.6 mW of it the macros.

Own checks
----------

::

   own check check-floorplan: FAIL (build/checks/check-floorplan.log)
   own check check-scan: pass
   own check check-cells: pass
   own check check-scan-power: pass
   own check sim-scan: pass
   own check sim-reset: pass
   own check sim-bist: pass

The floorplan check counted the fill and decap cells into the placed
utilization (92.6% against 70%).  It now leaves them out (commit
``babee66``); run again on this database it passes at 58.1%.  The other
figures:

* chains: 12 of 671 to 672 stages, the TDO chain 671.5, 9 lockup latches,
  longest hop 73.3 um, every sequential cell but the four synchronizer
  flops on a chain;
* scan shift simulation: all 12 chains shift with the expected length and
  parity, 8,055 of 8,055 scan flops;
* four-state reset simulation: no control output unknown after reset;
* BIST netlist simulation: clean, stuck-at 0 (macro 3, address 29), stuck-at
  1 (macro 8, address 0), CFin (macro 10, address 77) and CFid (macro 6,
  address 50) reported as injected, each in 2,565 core cycles;
* SLVT: 443 of 76,074 cells (0.58%);
* scan-shift power 35.6 mW against a vectorless full load of 61.3 mW.

ECO trials on the routed database
---------------------------------

The slack and electrical misses call for repair on the routed database in
capture mode, with the routed cells locked and only the new cells' nets
routed again.  Three scratch runs on this run's ``5_2_route.odb``:

#. With the extracted parasitics read, repair_design saw none of the slew
   misses (``EST-0027 no estimated parasitics. Using wire load models``), and
   hold repair found 684 endpoints on wire-load delays.
#. With ``global_route -start_incremental`` and, separately, a full global
   route on the routed database, repair stopped on the first net:
   ``RSZ-0074 Failed to build tree from global routes ... found route to 1
   pins, expected 2``.
#. With placement estimates and a 20% slew margin, repair_design fixed 14
   slew violations (18 buffers, 3 cells resized) and hold repair 9
   endpoints with 9 buffers, and the wires of 53 nets were removed.  The
   global route that followed gave every net new guides, and detailed
   routing then worked through the whole block (127 violations at 30% of
   its first iteration, after six minutes); it was stopped so that CI could
   run, with no database saved.

None of these is in the flow yet, and no sign-off has been run on an ECO
database, so the misses above stand.
