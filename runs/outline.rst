Outlines sized for the routed partition
=======================================

The first routed partition filled 52.2% of its 183.06 x 122.04 um outline,
against the 56% that the requirements set, and the project's floorplan check
failed on it (``50.5% placed, routed at most 53.1%, band 52.4 to 57.0%``).
The outline had been sized for 4,500 um2 of cells at synthesis and 15% growth,
while the netlist came to 3,911 um2 placed and about 4,280 um2 routed, the
taps of a smaller core included.

The partition was sized again for 56% of the routed area at 1.5:1, in whole
sites and rows. An outline of 177.012 x 117.99 um (437 rows) routed with two
markers where the edge rails' via stacks pushed the first M5 strap 0.023 um
past the die's bottom and top edges, since an odd row count ends in the other
net's rail. With 438 rows (177.39 x 118.26 um) that was gone. Global routing
then left one gcell edge a track over at the mouth of a bank pair's pin
channel, and M2 and M3 keep back 0.15 of their capacity in place of 0.25.

The top follows the partitions. The cluster is 2 x 177.39 + 9.9 um wide and
2 x 118.26 + 9.9 um tall, and the die is 493.56 x 246.78 um at 2:1. The
channels are asked at 9.9 um because the mirrored northern pair moves up onto
the tracks when it is placed: asked at 10 um it landed 10.032 um away, over
the limit of 10 um. The bump grid keeps its 10 x 5 bumps.

.. list-table::
   :header-rows: 1

   * - Outline
     - Partition utilization (routed)
     - Partition setup, hold
     - Top die
     - Top setup, hold (``core_clk``)
   * - 183.06 x 122.04 um
     - 52.2%
     - +15.3 ps, +9.4 ps
     - 510.03 x 254.88 um
     - +91.3 ps, +6.3 ps
   * - 177.39 x 118.26 um
     - 55.5%
     - +22.2 ps, +8.5 ps
     - 493.56 x 246.78 um
     - +111.6 ps, +6.1 ps

Both rows use the wide supply straps of ``runs/part-ir-grid.rst``. The die is
6.3% smaller. The plan and the design review still give the old outlines
(about 183 x 122 um and 510 x 255 um) and need the new ones.

Release 1.1: the outline after the hold cut
-------------------------------------------

Cutting the partition's hold buffers (runs/part-hold-buffers.rst) took its
routed cells from 4,281.1 to about 4,105 um2, and the 1.0 outline from 55.6%
to below the band of 55 to 57%. The outline was derived again at 56% from
the routed area of the trial that cut them:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Macros
     - 7,373.5 um2
   * - Routed cells, taps included
     - 4,104.9 um2
   * - Core at 56%
     - 20,497 um2
   * - 1.5:1 rectangle
     - 175.34 x 116.89 um
   * - Whole row pairs (0.54 um) and sites, nearest below
     - 174.96 x 116.64 um (432 rows), 20,406.3 um2, 56.25%
   * - Nearest above
     - 175.77 x 117.18 um (434 rows), 20,596.7 um2, 55.73%

At 1.5:1 the width for a whole number of row pairs is always a whole number
of sites (1.5 x 0.54 um = 15 x 0.054 um), so only the row count was chosen. The smaller
one lies nearer 56% and was taken.

The top follows at 2:1. The die is 2 x 116.64 + 10.26 = 243.54 um tall, the
channel asked at 9.9 um as before, and 487.08 um wide, 118,623.5 um2 against
121,800.7 um2. The top region east of the cluster is 127.26 um wide, of which
the matrix columns take 116.5 um. The die is therefore bound by the
partitions' outline and the channel, through the 2:1 ratio, and not by the
top's macros. The bump grid keeps its 10 x 5 bumps.

The lane band between the partition's bank rows is 1.6 um lower on the new
outline, and global routing left one or two M4 edges a track over their
adjusted capacity at the mouth of a bank pair's pin channel, with tracks
still free. Placement spreads cells for routability and at 0.55 density, and
M4 keeps back a fifth of its capacity, since it holds no straps in the
partition and carries the banks' pin wires. Global routing then had no
overflow.

.. list-table::
   :header-rows: 1

   * - Outline
     - Partition utilization (routed)
     - Partition setup, hold (flow)
     - Top die
     - Top setup, hold (flow, ``core_clk``)
   * - 177.39 x 118.26 um (release 1.0)
     - 55.6%
     - +24.6 ps, +8.1 ps
     - 493.56 x 246.78 um
     - +114.8 ps, +9.3 ps
   * - 174.96 x 116.64 um (commit 43b91fe)
     - 56.2%
     - +36.4 ps, +9.2 ps
     - 487.08 x 243.54 um
     - +165.2 ps, +9.1 ps
   * - 174.96 x 116.64 um (first build of release 1.1, d288adf)
     - 56.2%
     - +39.9 ps, +9.1 ps
     - 487.08 x 243.54 um
     - +164.8 ps, +16.3 ps
   * - 174.96 x 116.64 um (release 1.1 layouts, ac3dfc5)
     - 56.2%
     - +39.9 ps, +9.1 ps
     - 487.08 x 243.54 um
     - +153.0 ps, +16.5 ps

On the first top trial of the new outline, with setup repair aimed at 5 ps,
the worst top path came to +106.4 ps (``u_seq.overrun_count`` into the
enable of a clock gate clocked 107 ps ahead of it), under the level's floor
of +110 ps. The top's setup repair now aims at 115 ps. In the recorded
sign-off runs of d288adf the partition reads +46.1 ps and +8.4 ps and the
top +162.4 ps and +8.8 ps, and in those of ac3dfc5, whose top tree has
larger leaf clusters, the top reads +156.5 ps and +14.9 ps with the
partition unchanged (runs/signoff-record.rst); the top's flow hold of +16.3
and +16.5 ps comes from its last hold repair at 17 ps
(runs/top-hold-buffers.rst).
