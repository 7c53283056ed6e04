Partition routing and finishing
===============================

The partition was routed from the clock tree stage on M2 to M6, clocks on M4
to M6, with a quarter of every layer's capacity kept back for detailed
routing. Timing was judged at global routing before detailed routing
started.

Global routing needed four extra rounds to clear its first overflow and ended
with none:

.. code-block:: text

   GRT-9038 Overflow of the first routes: 4343 tracks on 2326 gcell edges
   GRT-9038 Overflow: 1 tracks on 1 gcell edges, 0 edges short of tracks.
   Total          2170946        322734           14.87%             0 /  0 /  0
   GRT-9011 Tightest area (132.2, 23.9) (134.5, 26.2) um: 97% of what detailed routing can fill

At 15% of the tracks the partition has room to spare, so the adjustments were
left at the stock 0.25. The tightest area is the pin channel of the southern
bank pair. Repair on the global routes added 817 hold buffers, and detailed
routing ended with no marker and no antenna violation (the kit has no antenna
rules).

The finishing stage extracted the routed wires, found both margins met and
made no repair, filled every row with plain fillers of each threshold, and
wrote the database, DEF, netlist and SPEF. The GDS was merged by KLayout.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (slow)
     - Hold WNS (fast)
     - Register clock latency (slow)
     - Cell area
     - Utilization
   * - Placement (ideal clock)
     - +10.4 ps
     -
     -
     - 3,913 um2
     - 50.5%
   * - Clock tree
     - +21.8 ps
     - +6.4 ps
     - 217.0 to 243.3 ps
     - 4,220 um2
     - 51.9%
   * - Global routing
     - +23.3 ps
     - +8.6 ps
     - 218.0 to 248.2 ps
     - 4,288 um2
     - 52.2%
   * - Routed and extracted
     - +32.0 ps
     - +8.6 ps
     - 201.0 to 228.4 ps
     - 4,288 um2
     - 52.2%

Cell area includes the 3,639 taps and leaves fillers out. Setup at the fast
corner is +265.5 ps and hold at the slow corner +24.7 ps.

The routed utilization is 52.2%, under the 56% that the requirements set for
a partition. The outline was sized for 4,500 um2 of cells at synthesis and
15% growth, and the netlist came to 3,913 um2 placed and 4,288 um2 routed.
``runs/outline.rst`` records the smaller outline that followed. The
router also reports two pairs of banks that abut where two bank pairs meet
(banks 1 and 2 in the south, and their twins in the north), with
obstructions that touch (DRT-9957). Sign-off's macro,
routing and DRC checks passed with them.
