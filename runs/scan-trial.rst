Scan stitching trials
=====================

Three runs of the global-placement stage with the chains stitched in it,
on the RTL of commit ``baa7d3a`` (8,017 flops, 73,314 cells),
decided how the chains are ordered and how ``scan_en`` is constrained in
the flow.

Order by stripes alone
----------------------

The first order ran every scan cell along the loop of stripes, whatever
its clock branch.  The chains balanced and the hops stayed short, but the
four gated branches lie in clusters that the stripes cross many times:

::

   scan chain  4:  668.0 stages, 79 lockup latches, longest hop  32.6 um
   scan chain  5:  668.0 stages, 48 lockup latches, longest hop  30.5 um
   scan chain  6:  668.0 stages, 53 lockup latches, longest hop  34.6 um
   scan cells 8013, lockup latches 332

The branches and their spans on the placement were:

::

   clk 6572 x 2.169..224.907 y 2.67..116.954
   u_input.data_clk 148 x 143.827..176.061 y 52.032..110.856
   u_pass_queue.storage_clk 488 x 58.992..106.077 y 2.67..17.176
   u_r_output.storage_clk 483 x 184.517..221.691 y 2.67..22.203
   pivot_clk 256 x 140.706..157.955 y 55.791..84.872
   tck_clk 66 x 163.26..181.813 y 51.164..57.432

Gated branches spliced in whole
-------------------------------

Each gated branch is now snaked on its own across its longer side and
spliced into the loop where it adds the least wire, so a chain changes
branch only where a branch begins or ends:

::

   u_input.data_clk: 148 scan cells in 8 stripes, spliced in after u_mbist.request$_DFF_P_
   u_pass_queue.storage_clk: 488 scan cells in 4 stripes, spliced in after u_param_unit.out_s\[5\]$_SDFF_PP0_
   scan chain  7:  668.0 stages,  0 lockup latches, longest hop  74.7 um
   scan chain 11:  667.5 stages,  3 lockup latches, longest hop  39.5 um
   scan cells 8013, lockup latches 9

======================  ================  ================
Figure                  Stripes alone     Branches spliced
======================  ================  ================
lockup latches          332               9
chain lengths           667 to 668        667 to 668
longest hop             74.7 um           74.7 um
======================  ================  ================

The longest hop, 74.7 um on chain 7, crosses the row of four macros along
the top edge, where a stripe finds no flops between the macro columns.  It
is under the 80 um limit, but detailed placement can move its ends, so the
chain check is run again on the final database.

scan_en at the functional period
--------------------------------

With ``scan_en`` free in the flow's constraints, its fanout to 8,013 scan
enables was timed at 941 ps, and placement repair started at:

::

   0* | ... |  -1288.763 |   -12755.0 | -3357858.2 |   6409 | u_r_output.entry\[300\]$_DFFE_PP_/SE

``scan_en`` changes only in test mode, where the clock runs at 10 ns and the
shift and capture modes time it, so the flow's constraints now leave it out
of setup with a false path from the port.  Its hold stays, so that its
buffer tree is repaired for hold like the scan inputs.

Splices of either parity
------------------------

On the netlist of commit ``4dadaf6`` the one-way snakes left hops of 73.3
and 80.0 um: the stripes jumped the gap that the parameter queue's gated
branch leaves along the bottom edge, and the macro row's lanes ran across
the macros.  Each snake now tries lanes either way, of either parity and
from either end, and long hops inside a snake or at its ends cost extra.
The release run's stitching (flow of commit ``dc4978e``) gave:

::

   macro row: 826 scan cells in 23 lanes, spliced in after u_lane_math.g_product\[6\].u_mult.sum\[21\]$_DFF_P_
   scan chain  6:  671.0 stages,  1 lockup latches, longest hop  73.3 um
   scan chain 11:  671.5 stages,  5 lockup latches, longest hop  57.5 um

The macro row no longer crosses the macros.  The 73.3 um hop is one of the
three gaps of the parameter queue's branch, which a single splice cannot
fill all of; it stays under the 80 um limit, and the chain check measures it
again on the final database.
