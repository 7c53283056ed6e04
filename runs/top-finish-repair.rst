Top finishing and the repair on routed wires
============================================

The first run of the top's finishing stage stopped at its checks:

.. code-block:: text

   GRT-1347 This repair removed the detailed wires of 4582 net(s) that it changed.
   Violations left: 14004 DeadEnd, 3421 Open, 1571 Min Area on M1, 597 Short on M1, ...
   finish: 19989 markers, 17474 wiring faults, 0 antenna violations

The top's repair script still held the placement repair (``repair_design``
and ``repair_timing -setup``), and the finishing stage ran it on the routed
database before any extraction. With no violation to repair it resized 5,272
cells and removed 2,845 buffers for area, which took the wires off 4,582 nets
that were never routed again.

The placement repair moved into the placement stage, and each level's
``eco.tcl`` became the repair on the routed database. It extracts the routed
wires, and only where setup or hold misses its margin does it repair in an
incremental global routing session, legalize and route again. On the top
both margins were met (setup +106.3 ps, hold +6.3 ps against 3 ps), so no
cell changed.

.. list-table::
   :header-rows: 1

   * - Run
     - Markers
     - Setup WNS, ``core_clk`` (slow)
     - Hold WNS (fast)
   * - Placement repair on the routed top
     - 19,989
     - not timed
     - not timed
   * - Repair on extracted wires only where needed
     - 0
     - +106.3 ps
     - +6.3 ps

The top's routed figures for each clock:

.. list-table::
   :header-rows: 1

   * - Clock
     - Setup WNS (slow)
     - Hold WNS (fast)
     - Register latency (slow)
     - Spread (slow)
   * - ``core_clk``
     - +106.3 ps
     - +6.3 ps
     - 429.7 to 456.1 ps
     - 26.4 ps
   * - ``dfe_clk``
     - +510.1 ps
     - +10.3 ps
     - 178.2 to 190.9 ps
     - 12.7 ps
   * - ``reg_clk``
     - +2,496.8 ps
     - +6.3 ps
     - 142.0 to 146.0 ps
     - 4.0 ps

The ``core_clk`` tree of the top is balanced against the partitions' own
insertion delay, which their slow views give as 193 to 260 ps. The top's
registers therefore sit about 440 ps down a tree of up to 13 levels, and the
early and late derates on that depth cost hold: repair at the tree added
2,862 hold buffers and global routing 1,398 more, and the top's cell area
grew from 3,018 um2 placed to 3,796 um2 routed. Global routing ended with no
overflow, though the tightest area, in the middle band near the east edge,
reached 100% of what detailed routing can fill.
