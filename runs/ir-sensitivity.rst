Partition drop against the grid's metal
=======================================

The partition's drop stays at 0.76% (VDD) and 0.87% (VSS) of the supply
against the specification's 0.5% share (``runs/drop-count.rst``,
``runs/sram-pin-vias.rst``). This run asks how much of it the grid's layers
carry, and whether any grid that still routes can meet the share.

Layer sensitivity
-----------------

``make ir-sensitivity`` (``scripts/ir_sensitivity.tcl``) loads the routed
partition, gives every instance its power from the last whole sign-off run
with each SRAM's count added (21.73 mW), feeds each net at the three bump
windows of the worst alignment, and scales the resistance of chosen layers.
The router's own drop analysis reads the unchanged grid at 1.257% and 1.457%,
where sign-off reads 0.76% and 0.87%, so only the ratios to the first row are
used, and the last two columns scale sign-off's figures by them.

.. list-table::
   :header-rows: 1

   * - Case
     - VDD (router)
     - VSS (router)
     - Ratio
     - Estimate for sign-off
   * - Grid as built
     - 1.257%
     - 1.457%
     - 1.00, 1.00
     - 0.76%, 0.87%
   * - M1 to M4 and V1 to V4 of no resistance
     - 0.616%
     - 0.701%
     - 0.49, 0.48
     - 0.37%, 0.42%
   * - M5 and M6 of no resistance
     - 0.306%
     - 0.510%
     - 0.24, 0.35
     - 0.19%, 0.30%
   * - M6 at half its resistance
     - 0.992%
     - 1.091%
     - 0.79, 0.75
     - 0.60%, 0.65%
   * - M5 and M6 at half
     - 0.793%
     - 0.863%
     - 0.63, 0.59
     - 0.48%, 0.52%
   * - M5, M6 and V2 to V4 at half
     - 0.751%
     - 0.813%
     - 0.60, 0.56
     - 0.45%, 0.49%

The drop lies in spreading the current sideways from three windows, and no
single layer holds most of it. Halving M5 and M6 means twice their metal, and
at the present widths (0.6 um at a 2.7 um pitch on M5, 0.544 um on M6) that
leaves those layers almost no signal tracks. Even then the estimate only
reaches the share on VDD.

Grids tried through the flow
----------------------------

Three denser grids were taken from the floorplan through global routing in a
separate build (4 threads), with everything else as committed:

.. list-table::
   :header-rows: 1

   * - Grid
     - Global routing
     - Drop at placement (router, then sign-off's analysis program)
   * - As built: M5 0.6 um at 2.7 um, M6 0.544 um at 2.7 um
     - no overflow
     - 1.18%, 1.37%; 0.78%, 0.84%
   * - M5 and M6 both at 1.35 um
     - 2,245 tracks over, M3 2,082 of them
     - not read
   * - M5 0.984 um at 2.7 um, M6 at 1.35 um
     - 367 tracks over (M3, M5 and M6), tightest in the lane array
     - 0.63%, 0.76%; 0.45%, 0.46%
   * - The same, signals and clock kept to M5
     - 763 tracks over, tightest beside the chip buffer
     - same grid as above

Read as ratios to the first row, the third grid would give sign-off about
0.40 to 0.44% on VDD and 0.48% on VSS, the latter within 0.02% of the share.
It does not route, because the wide M5 straps take the vertical capacity that
M3 alone cannot make up near the chip buffer and in the lane array. The
placement figures leave out the clock tree and hold buffers, which are added
later in the flow.

Result
------

No grid that routes on this outline meets the 0.5% share. The partition
stays pending at 0.76% and 0.87%, and the rails with the top's 0.66% and
0.51% reach 1.78% and 1.73% at 1.25 times full load, within the 3% that the
requirements set. Meeting the share would take a change outside the grid:
the two buffer SRAMs on the west edge carry 9.5 of the 21.7 mW with their
counts, and the worst cells of both rails lie around them, far from the
nearest window of their net.

Not checked: the worst alignment was not searched again for the denser
grids, and none of them reached sign-off.
