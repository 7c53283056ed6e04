The rails' drop on the release 1.1 outlines
===========================================

Release 1.1 asks that no power figure get worse than release 1.0 by more than
1%, the rails' drop at 1.25 times full load among them. That figure is 1.25
times the sum of the two levels' worst static drops from their sign-off runs
(``make power-ir``). In release 1.0 it was 1.846% for VDD and 1.824% for VSS.

First reading
-------------

The recorded sign-off runs of e079f32, the first layouts on the 1.1 outlines,
read:

.. list-table::
   :header-rows: 1

   * - Level
     - VDD, release 1.0
     - VDD, e079f32
     - VSS, release 1.0
     - VSS, e079f32
   * - ``lcs_part``
     - 0.764%
     - 0.888%
     - 0.866%
     - 0.790%
   * - ``lcs_top``
     - 0.713%
     - 0.915%
     - 0.594%
     - 0.478%
   * - Rails at 1.25 times
     - 1.846%
     - 2.254%
     - 1.824%
     - 1.585%

Every figure is within its level's 1.0% share and the sum within the
specification's 3%, but VDD rose by 22%.

The top: one load node a partition
----------------------------------

The top's sign-off drop run takes each partition as one instance with its
own sign-off run's power, and the solver puts that instance's current on one
node of its supply pins (the partition's full-width M6 straps). The node
voltages of its runs show it. ``scripts/ir_nodes.py`` splits each run's
``ir/VDD.voltage.csv`` into the top's own cells and those nodes; the runs
are ``signoff run signoff/lcs_top.toml --only ir`` on clean rebuilds of
6039cbe (release 1.0) and e079f32, each in a clone of its own:

.. list-table::
   :header-rows: 1

   * - VDD drop
     - Release 1.0
     - e079f32
   * - The top's own cells, worst
     - 0.713%
     - 0.770%
   * - ``u_part0`` node
     - 0.486% at (131.087, 59.144)
     - 0.915% at (129.842, 58.229)
   * - ``u_part1`` node
     - 0.541% at (318.377, 59.144)
     - 0.310% at (314.702, 58.229)
   * - ``u_part2`` node
     - 0.463% at (131.087, 187.311)
     - 0.881% at (129.842, 184.962)
   * - ``u_part3`` node
     - 0.520% at (318.377, 187.311)
     - 0.289% at (314.702, 184.962)

The four partitions are the same layout and draw nearly the same power, yet
their nodes read 0.29% to 0.92% in the same run: each partition's 31 mA
enters the top's grid at its one node, and the figure depends on where that
node falls against the top's straps. The top's M7 pairs repeated every
10.8 um, with the VDD straps at x = 2.64 + 10.8 k um. On the 1.1 outline the
nodes of ``u_part0`` and ``u_part2`` lie 2.4 um of M6 from the nearest VDD
strap and read 0.88% to 0.92%, those of ``u_part1`` and ``u_part3`` 1.1 um
and 0.29% to 0.31%. On 1.0's outline the nodes lay 1.2 um and 2.5 um away and
read 0.46% to 0.54%, so the distance alone does not set the figure; the
node's place along the M6 pin and against the bumps counts as well. In the
chip the partition's current enters at every crossing of the top's M7 with
its M6 straps, so one node a partition overstates the drop there. The
sign-off check passes, so nothing is pending against it.

Attempt: M7 pairs every 5.4 um
------------------------------

Laying the top's M7 pairs at half the pitch halves the farthest run of M6
from any node to its net's strap, doubles the crossings with the partitions'
pins and the M7 metal that spreads the current from the bumps. It costs M7 tracks, the only layer the top has over the
partitions; the top still routed with no violation, and sign-off's slack,
electrical, grid and routing checks passed on it (setup +126.5 ps, hold
+10.5 ps). The feed points were made again by ``make feeds`` on that layout.
The trial's drop run read:

.. list-table::
   :header-rows: 1

   * - VDD drop, top
     - M7 at 10.8 um (e079f32 with the hold margin of c6993bb)
     - M7 at 5.4 um
   * - The top's own cells, worst
     - 0.770%
     - 0.643% at ``clkbuf_leaf_28_core_clk`` (407.700, 179.010)
   * - Partition nodes
     - 0.289% to 0.915%
     - 0.225% to 0.435%
   * - VSS, worst
     - 0.478%
     - 0.496%

Commit 1624a23 takes it. The top's VDD drop is then below release 1.0's
0.713%, and its worst lies in the top's own clock tree in the east region
again, as in release 1.0.

The partition
-------------

The partition's drop run feeds each net only where the bump squares fall on
it, at the alignment of the bump grid that gives the worst drop of the two
nets (``make feeds``, ``flow/stages/feeds.tcl``). On 1.0's outline that
alignment was worst for VSS (0.866%, VDD 0.764% at the same alignment); on
the 1.1 outline the search lands on one that is worst for VDD (0.888%, VSS
0.790%). The worse net of the two rose from 0.866% to 0.888%, 2.5%. Its
worst cells lie on the west edge around the block and chip buffers, as in
release 1.0. Denser partition grids were tried for release 1.0 and none that
routed on the outline cut the drop by much (runs/ir-sensitivity.rst); none
was tried again here.

Result
------

Commit 1624a23 took the M7 pairs at 5.4 um. Its recorded run read the top at
0.643% and 0.496%, and the VDD rail at 1.25 x (0.888 + 0.643) = 1.914%, still
3.7% above release 1.0. Commit d288adf then moved each partition SRAM's clock
one tree level up instead of three (runs/part-hold-buffers.rst), which made
the top's own clock tree smaller and its leaf buffers fewer near the worst
cell. The recorded runs of d288adf read:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1 (d288adf)
     - Change
   * - Partition VDD, VSS
     - 0.764%, 0.866%
     - 0.886%, 0.806%
     -
   * - Top VDD, VSS
     - 0.713%, 0.594%
     - 0.491%, 0.375%
     -
   * - VDD rail at 1.25 times
     - 1.846%
     - 1.25 x (0.886 + 0.491) = 1.721%
     - -6.8%
   * - VSS rail at 1.25 times
     - 1.824%
     - 1.25 x (0.806 + 0.375) = 1.476%
     - -19.1%

Both rails are lower than in release 1.0, and each level is within its 1.0%
share. The top's worst cells were then leaf buffers of its own clock tree
(``clkbuf_leaf_66_core_clk`` at (364.716, 137.97) for VDD and
``clkbuf_leaf_9_core_clk`` at (219.186, 118.8) for VSS), and the partition's
worst VDD node lies at its block buffer on the west edge. The partition's own
figure rose with the worst alignment that its outline gives, and is not
improved here.

Commit ac3dfc5, release 1.1's layout, lets the top's leaf buffers drive up
to 14 sinks, for power (runs/power-1.1.rst). Its recorded runs read the top
at 0.495% (VDD) and 0.356% (VSS), with the partition unchanged, so the rails
at 1.25 times reach 1.25 x (0.886 + 0.495) = 1.727% and 1.25 x (0.806 +
0.356) = 1.452%, -6.4% and -20.4% against release 1.0. The top's worst
cells now lie in the top region east of the cluster, at a buffer behind a
clock gate of the matrix store (``clkbuf_0_u_matrix_store__1551_`` at
(406.404, 78.57)) for VDD and at ``clkbuf_leaf_15_core_clk`` (408.348,
78.84) for VSS. The partitions' load nodes read 0.224% to 0.435% on VDD and
0.178% to 0.251% on VSS (``scripts/ir_nodes.py`` on the top's ``ir``
folder).
