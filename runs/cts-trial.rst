Clock tree trials
=================

Three runs of the clock-tree stage on the scan-stitched placement decided how
the clock gates, the test clock mux and the macros join the tree.  All three
build the register tree the same way (BUFx12 root, BUFx4 and BUFx8, clusters
of 16 sinks within 30 um, wires estimated at M5) and then repair setup and
hold at SS and FF in the flow's mode.

Builder alone
-------------

The macros' clock pins were hung on the nearest leaf after the tree, and the
tree builder gave the four clock gates and the mux a tree of their own:

::

   [INFO CTS-0011]  Clock net "clk" for macros has 5 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 6579 sinks.
    136.16         network latency u_slot[6].u_context.pivot[31]$_DFFE_PP_/CLK
            430.89 network latency u_matrix[3].u_ram.u_macro/rclk
            294.74 skew
   [INFO RSZ-0032] Inserted 1748 hold buffers.

The gated branches arrived about 170 ps ahead of the registers' mean of
309 ps, and each macro, with 50 fF of clock pins on one leaf, 85 to 115 ps
behind it.

The builder's branch moved whole
--------------------------------

Moving the head of the builder's branch for the gates to one tap of the
register tree put its mean on target (301 against 309 ps), but the gated
branches under it differ by more than 300 ps among themselves:

::

    146.44         network latency u_read_path.target_word[5]$_DFFE_PP_/CLK
            458.55 network latency u_input.write_data[56]$_DFFE_PP_/CLK
   [INFO RSZ-0032] Inserted 1472 hold buffers.

Each pin to its own tap
-----------------------

``flow/clock_balance.tcl`` now moves each gate, the mux's clk input and a
BUFx8 for each macro to its own tap, chosen over three measured passes.  On
the placement of the flow of commit ``67e9f7d`` (RTL of ``4dadaf6``):

::

   u_pass_queue.u_storage_gate.u_icg/CLK: registers below at 324.0 ps, target 305.8 ps
   u_pivot_gate.u_icg/CLK: registers below at 313.8 ps, target 305.8 ps
   u_r_output.u_storage_gate.u_icg/CLK: registers below at 329.9 ps, target 305.8 ps
   u_clk_reset.u_tck_mux.u_mux/A1: registers below at 289.6 ps in test mode (tap plus the TCK branch), target 305.8 ps
   clkbuf_macro_u_param_0_u_ram_u_macro/A: registers below at 307.8 ps, target 305.8 ps
   clkbuf_macro_u_matrix_0_u_ram_u_macro/A: registers below at 334.9 ps, target 305.8 ps
   [INFO RSZ-0032] Inserted 75 hold buffers.

==============================  =============  ============  ============
Figure                          Builder alone  Branch moved  Own taps
==============================  =============  ============  ============
latency spread at the sinks     136 to 431 ps  146 to 458 ps see below
gates and macros from the mean  -170 / +115    -160 / +150   -16 / +29
hold buffers after the tree     1,748          1,472         75
setup WNS after repair          0              0             0
==============================  =============  ============  ============

The taps come in steps of a tree level, about 40 ps, so a pin can be placed
only as near the target as the levels around it allow.  The residue of up
to 29 ps is left to timing repair.  The mux's clk side is not timed in the
flow's mode, so its figure is the tap's arrival plus the delay that the TCK
side measures; the scan modes at sign-off time it directly.
