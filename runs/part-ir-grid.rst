Partition supply grid against its drop share
============================================

The partition's share of the static drop is 0.5% of the supply, with the
partition fed only where the top's bump squares (20 um, on the 50 um bump
grid, VDD and VSS in a checkerboard) fall on its M6 straps, at the grid's
worst alignment. Sign-off's drop check needs the workload's activity, which
the partition's bench could not give at the time, so the grid was judged with
the router's own drop analysis at its default activity (about 60 mW at the
typical corner). The figures are therefore relative, and the sign-off figure
is still to be read.

``flow/stages/feeds.tcl`` (``make feeds``) shifts the bump grid over the
partition in steps of 12.5 um, 100 um in x and 50 um in y, feeds both nets
at the windows that fall on the partition, and keeps the shift that drops
most. It writes those feed points for the ``[power]`` table of the sign-off
configuration.

Stock grid
----------

With the grid as first built (M5 straps 0.12 um and M6 straps 0.288 um wide,
each at a 5.4 um pitch), the worst shift dropped 11.8%, and the median cell
sat 5.8% down, so the drop lies in spreading the current sideways between the
windows, not in a few hot spots:

.. code-block:: text

   feeds: grid shifted by 0.0, 37.5 um: worst drop 11.83%
   feeds: worst alignment 0.0, 37.5 um, 11.83% at the default activity

Fed over every strap, as sign-off feeds a block that has no feed points, the
same grid dropped 1.31%, with its worst cells in the pin channels between
facing banks.

Wider and denser straps
-----------------------

M6 straps are at most 0.544 um wide, so the grid gained metal by width on M5
and by pitch on both layers. Each variant was first built on the placed
partition and fed at the windows of one shift:

.. list-table::
   :header-rows: 1

   * - M5 straps
     - M6 straps
     - Drop at the windows
     - Global routing
   * - 0.12 um at 5.4 um
     - 0.288 um at 5.4 um
     - 6.5 to 6.9%
     - no overflow
   * - 0.984 um at 5.4 um
     - 0.544 um at 5.4 um
     - 1.9 to 2.0%
     - not run
   * - 0.6 um at 2.7 um
     - 0.544 um at 2.7 um
     - 1.17%
     - 53 tracks over
   * - 0.6 um at 1.8 um
     - 0.544 um at 1.8 um
     - 0.78%
     - 3,617 tracks over
   * - 0.6 um at 2.7 um, rails joined by two via columns
     - 0.544 um at 2.7 um
     - 1.24 to 1.27%
     - no overflow with 0.2 on M2 and M3

The pitch of 1.8 um took M3 capacity from 519,000 to 238,000 tracks, because
each rail joins each wide M5 strap through a via stack as wide as the strap.
Limiting those joints to two via columns (``add_pdn_connect -max_columns 2``)
gave most of the M3 tracks back at little cost in drop. The partition now
uses the last row of the table.

.. list-table::
   :header-rows: 1

   * - Partition
     - Worst drop at the windows
     - Setup WNS (slow)
     - Hold WNS (fast)
     - Router markers
   * - Stock grid
     - 11.83% at shift (0, 37.5)
     - +32.0 ps
     - +8.6 ps
     - 0
   * - Wide straps at 2.7 um
     - 1.90% at shift (50, 37.5)
     - +15.3 ps
     - +9.4 ps
     - 0
   * - Wide straps, outline of 177.39 x 118.26 um
     - 2.23% at shift (37.5, 37.5)
     - +22.2 ps
     - +8.5 ps
     - 0

The first two rows come from different netlists (the RTL changed between the
two runs), so the loss in setup is not all the grid's. On the smaller outline
(``runs/outline.rst``) only three windows of each net fall on the partition at
the worst shift, so the drop rose again a little. Even the stronger grid
misses the 0.5% share by about four times at the default activity, and the
densest grid tried (1.8 um pitch) still dropped 0.78% and overflowed. Either the workload power is far
below the default estimate, or the share and the feeding model of the plan
need another look, for example by counting the top's M7 straps over the
partition as feeds along each bump column (1.5% on the stock grid, against
11.8% at the windows).
