Top placement against the routed partition's views
===================================================

The top was placed again once its partitions' views came from the routed
partition. The new views are written with the shift enable free, so that
they hold the scan arcs of both modes, and the top's case analysis picks the
mode. Placement, which times shift paths with the functional ones, then
failed by a wide margin at four ends:

.. code-block:: text

   place: setup core_clk wns -362.2 tns -1264.0 failing_ends 4

The four ends were the partitions' ``scan_en`` pins. Inside a partition the
enable fans out to every scan flop and clock gate through a buffer tree, and
the view's setup arc at the pin carries that tree. Against the functional
period of 888.9 ps and the port's 100 ps input delay the path cannot meet,
and it need not: the enable is held at 0 in the functional mode and switches
only in the shift mode at 100 MHz.

The placement, clock tree, routing and finishing stages now keep the enable
free for hold repair but set no setup check on paths from it. The shift
mode's own setup is left to sign-off, at 10 ns.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS, ``core_clk`` (placement)
     - Failing ends
   * - Shift enable timed for setup
     - -362.2 ps
     - 4
   * - Shift enable without a setup check
     - +98.9 ps
     - 0
