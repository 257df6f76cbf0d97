Shared repair sequence of the global-route stages
=================================================

Commit ``c97381e`` moved the repair that ``flow/grt.tcl`` and
``flow/grt_final.tcl`` each wrote out into one proc,
``repair_global_route`` in ``flow/grt_repair.tcl``.  The two stages pass
their congestion report's name and their cap on hold buffers (30% and
10%), and keep every command, argument and order as before.

The build folder started as a copy of release 1.0's stage databases and
stamps.  ``make build/flow/5_0_grt.odb THREADS=3 CPUS=4-6`` then reran
only the ``grt`` stage from release 1.0's ``4_2_cts_shift.odb``, because
its script content had changed, and ``make build/flow/5_1_grt.odb
THREADS=2 CPUS=4-5`` reran only ``grt_final``.  The shift and capture
hold sessions in between were not rerun, because their inputs were equal.

.. list-table::
   :header-rows: 1

   * - Database
     - Release 1.0 (8 threads)
     - This run
     - Run time
   * - ``5_0_grt.odb``
     - 73,181,282 bytes
     - byte-equal (``cmp``), SHA-256 ``9bc916ab...``
     - 8 min 21 s at 3 threads
   * - ``5_1_grt.odb``
     - 73,211,664 bytes
     - byte-equal (``cmp``)
     - 7 min 19 s at 2 threads

Both logs equal the release's line for line, apart from the thread count
and run times.  The last lines of ``5_1_grt``:

::

   [INFO RSZ-0032] Inserted 2 hold buffers.
   Total cells:                   76222
   wns max 0.00
   wns min 0.00
   Total          2908654        811716           27.91%             0 /  0 /  0

The stages after ``5_1_grt`` were not rerun, since their inputs are
unchanged.  The run also shows that the global-route stages give the same
database at 2, 3 and 8 threads.
