Routing trial
=============

The placement of the flow of commit ``67e9f7d`` (RTL of ``4dadaf6``) was
taken through global and detailed routing on seven pinned cores, beside
the release run, to find the route stage's problems ahead of it.

Global route
------------

With the capacity held back at 0.5 on M2, 0.4 on M3, 0.3 on M4 and 0.2
above, global routing left no overflow, and repair at the global-route
parasitics met setup and hold in the flow's mode with 10 ps of margin:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              363692        185752           51.07%             0 /  0 /  0
   M3              555020        259472           46.75%             0 /  0 /  0
   M4              504282        168054           33.33%             0 /  0 /  0
   M5              562942        103066           18.31%             0 /  0 /  0
   M6              394945         79706           20.18%             0 /  0 /  0
   M7              447790         16706            3.73%             0 /  0 /  0
   Total          2828671        812756           28.73%             0 /  0 /  0
   wns max -22.02          (before repair)
   wns max 0.00 / wns min 0.00   (after repair)

The kit has no antenna diode cell, so ``repair_antennas`` can only reroute:

::

   [WARNING GRT-0246] No diode with LEF class CORE ANTENNACELL found.

Detailed route
--------------

The first start stopped at once, because this OpenROAD takes the routing
layers only from ``set_routing_layers``:

::

   [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.

Started again without those options, pin access and the first iteration took
35 minutes and left 19,612 violations, and the second iteration was half way
after 16 minutes at 23 GB.  The release run's detailed route had started
by then and had grown to the same size, so the machine's 47 GB was
exhausted and this trial was stopped to keep the release run alive:

::

   Mem:              47          46           0           0           0           0
   openroad.bin ... -threads 7 flow/route.tcl        24,056,692 kB
   openroad.bin ... -threads 8 -log build/flow/logs/5_2_route.log   23,921,712 kB

Only one detailed route of this block fits the machine at a time.  The
trial's figures stop at the second iteration; the routed figures are the
release run's.
