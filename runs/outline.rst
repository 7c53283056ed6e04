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
