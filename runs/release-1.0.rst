Release 1.0
===========

Release 1.0 is commit ``bb98fc9``.  One ``make -j4 signoff THREADS=8`` ran
from a clean checkout of that commit into an empty build folder, from
synthesis to GDS, the hand-off views, the project's own checks and
``signoff run signoff/qrd.toml --record``, without a stop.  It ended
**SIGNOFF PASS**: 28 checks pass in all five modes at SS, TT and FF, and
frozen, antenna, rebuilt, levels, faults and record do not apply.
``runs/signoff.csv`` is its record, and it is byte for byte the record of
the closing run.

::

   PASS  slack        90 of 90 items passed, 717 s
   PASS  electrical   31 of 31 items passed, 714 s
   PASS  ir           2 of 2 items passed, 909 s
   PASS  routing      6 of 6 items passed, 1311 s
   PASS  drc          3 of 3 items passed, 1513 s
   PASS  gatesim      24 of 24 items passed, 1490 s
   SIGNOFF PASS qrd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check passed in the run: floorplan (23 of 23), chains (26 of
26), cells (4 of 4), the scan shift, four-state reset and BIST netlist
simulations, the views (11 of 11, each SDC read back with 16 figures equal)
and the scan-shift power check (5 of 5).

Run
---

The run started at 14:16 and ended at 17:19, 3 h 3 min on this machine.

.. list-table::
   :header-rows: 1

   * - Stages
     - Time
   * - synthesis
     - 6 min
   * - floorplan, power grid and placement
     - 7 min
   * - clock tree and the capture and shift hold sessions
     - 10 min
   * - global route, repair, mode sessions and reports
     - 18 min
   * - detailed route (8 threads, 25.6 GB at its peak)
     - 1 h 19 min
   * - extraction, ECO scans, ECO, fill and GDS
     - 7 min
   * - views, own checks and ``signoff``
     - 50 min

The flow repeats exactly at a fixed thread count, and the release commit
builds the same database as the closing run: the synthesized netlist, the
global-routed and routed databases, the ECO's database, the final netlist
and the final DEF are equal byte for byte to the closing run's.  The GDS
files differ only in the date fields of the library and structure
headers (172 records of 11,398,982).  Detailed routing went from 20,065
violations after its first iteration to 0, and the ECO stage made the same
four moves to SLVT as in the closing run:

::

   eco: _089779_ INVx1_ASAP7_75t_L to INVx1_ASAP7_75t_SL for net572, slew 303.0 ps
   eco: 4 drivers moved to a faster threshold voltage, no cell added or moved and no wire changed

Figures
-------

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - func, bist, tap
     - SS
     - +16.6
     - +18.5
   * - func, bist, tap
     - TT
     - +129.3
     - +10.0
   * - func, bist, tap
     - FF
     - +181.7
     - +6.2
   * - shift, capture
     - SS
     - +368.5
     - +18.5
   * - shift, capture
     - TT
     - +541.4
     - +10.0
   * - shift, capture
     - FF
     - +638.7
     - +6.2

Setup counts the output budgets too (``op_ready`` in func, ``tap_tdo`` in
shift and capture).  TNS is 0 everywhere.  The worst hold path is a scan
hop, ``u_param_unit.shift_a_pipe[0][32]`` to the SI pin of
``u_lane_math.g_product[7].u_mult.sum_high[3]`` at FF.

Other figures: die 243.0 x 121.5 um (29,524.5 um2) with an 81.0 x 60.75
um notch; 54.4% of the L at the floorplan (9,871.5 um2 of cells with
their scan flops and 2,668.5 um2 of macros on 23,047.8 um2 of core) and
56.6% placed, fill aside;
73,559 cells at synthesis (8,059 flops) and 68,002 in sign-off's count,
buffers and ties aside; static drop 1.41% on VDD (9.86 mV at
``u_matrix[1]``) and 1.22% on VSS, at 70.1 mW on the workload at TT;
worst slew 309.7 ps at SS, 0 pins over; clock-pin slew 35.6 ps at TT;
port registers within 37.8 ps of their mean at SS (limit 47.05 ps); DRC 0
judged violations (60,499 markers in 17 stock-block rule classes, the deck
on 65 of the die's 325 windows); LVS traced, 0 shorts and 0 of 76,931 nets
open; 0 router violations and nothing above M7; rtl 8,277 of 8,281
registers and 1,588 of 1,588 macro inputs proved; coverage 100% of lines
and 99.6% of branches; 29 of 30 mutants and 20 of 20 in control; BIST in
2,565 core cycles on the final netlist with every injected fault reported.

Worst paths
-----------

``make worst-paths`` (``scripts/worst_paths.tcl``, added after the
release) was run on release 1.0's final database and its extracted
``qrd.spef``, one OpenROAD session for each mode and corner, 4 min at three
sessions in parallel.  Its worst slacks agree with the figures above:
+16.6 ps for setup at SS in func, bist and tap, and +6.2 ps for hold at FF
in every mode.  Stages are the cells with an output on the data path,
counting the launching register.

.. list-table::
   :header-rows: 1

   * - Modes
     - Check
     - Startpoint
     - Endpoint
     - Slack (ps)
     - Stages
   * - func, bist, tap
     - setup, SS
     - ``u_param_unit.over_im_12[6]``
     - ``u_param_unit.u_s_ri.sum_high[10]``
     - +16.6
     - 15
   * - func, bist, tap
     - setup, SS
     - ``u_read_path.pu_in_valid``
     - ``u_param_unit.u_square_im.carry[17]``
     - +18.8
     - 19
   * - func, tap
     - setup, SS
     - ``opnd_tag[3]``
     - ``u_slot[2].u_context.sat``
     - +19.8
     - 14
   * - bist
     - setup, SS
     - ``u_param_unit.over_re_12[9]``
     - ``u_param_unit.u_s_rr.sum_high[22]``
     - +20.6
     - 17
   * - every mode
     - hold, FF
     - ``u_param_unit.shift_a_pipe[0][32]``
     - ``u_lane_math.g_product[7].u_mult.sum_high[3]`` (SI)
     - +6.2
     - 1
   * - every mode
     - hold, FF
     - ``u_matrix[7].u_ram.u_collar.expect_odd_q``
     - ``u_matrix[6].u_ram.u_collar.write_q`` (SI)
     - +6.4
     - 1
   * - every mode
     - hold, FF
     - ``u_param_fifo.bank_wr_data[6]``
     - ``u_param_fifo.bank_wr_data[5]`` (SI)
     - +6.4
     - 1

The three worst hold paths are scan hops from a flop's QN straight into
the next flop's SI.  They are the same in every mode, func included, where
``scan_en`` is held at 0.

Frozen outline and pins
-----------------------

``signoff/release-1.0-pins.def`` was written from release 1.0's final
database by ``make release-pins`` (commit ``8abdcd8``), and
``signoff run signoff/qrd.toml --only frozen`` was run against it twice.
On release 1.0's own ``6_final.odb`` it passed, and on a scratch copy in
which ``op_code[0]`` was moved 2.88 um down the left edge it failed:

::

   PASS  frozen       3 of 3 items passed, 123 s

   FAIL  frozen       1 of 3 items passed, 114 s
           fail pins: 1 changes: op_code[0] (was M4 0.0 73.392 0.3 73.416, is M4 0.0 70.512 0.3 70.536)
           fail pin_order: 3 changes: op_code[0] (was left edge after op_code[1], is left edge after op_code[6]), ...

The start holds no standard cells, so the check's figures count the whole
design as added (76,222 cells, 76,923 nets rerouted).  The bump position
is not in the database and was compared in git: ``BUMP_*`` in
``flow/config.mk`` and the ``[power]`` sources in ``signoff/qrd.toml`` are
those of ``bb98fc9``.

Views
-----

``make views`` ran inside the run on its final database and wrote
``build/views/``: ``qrd.lef``, ``qrd.v``, ``qrd.spef``, Liberty of func,
shift and capture at SS and FF (``qrd_MODE_CORNER.lib``), a standalone SDC
of each mode with its slack and read-back (``sdc/``), the pin orders
(``qrd_pins.csv``, ``qrd_pins_regfile.csv`` and ``.tcl``,
``qrd_pins_detect.csv`` and ``.tcl``, ``qrd_pins_chip.csv``) and the scan
tables (``qrd_scan_chains.csv``, ``qrd_scan_segments.csv``).  The GDS is
``build/flow/6_final.gds``.

Not checked
-----------

Antennas (the kit has no antenna rules in sign-off), DRC on the 260
windows that the deck did not draw, and the register files' layout, which
the kit does not have.  The register files' timing is typical only.
