Spare cells
===========

Release 1.3 puts spare cells into both levels, so that a later fix can be
made in the metal layers alone (plan, "Release 1.3: base-layer revision with
spare cells"). This record gives where they stand, what they are, how they
are clocked and chained, and what the checks read of them. Figures are from
the record run of de23fa2 (``make signoff SIGNOFF_FLAGS=--record`` in a fresh
clone with an empty build) unless another run is named; the first build of
release 1.3 (951dba0 with the spare-class scripts of 74d1571, built in the
working checkout) gave the same partition and the same spare placement at
the top. The record run of f2fe590, which changed only the top's last
hold repair (one hold buffer more), gave the same spares at both levels; its
top holds 20,563 cells, so the top's share stays 1.40%.

Where
-----

``flow/stages/spares.tcl`` adds the clusters in the placement stage, ahead
of the first global placement and after the floorplan stage's scan swap,
which therefore never sees a spare. The grid pitch is 35 um at both levels
(``spare_pitch`` in ``flow/LEVEL/setup.tcl``): a site in a square cell of
pitch p lies at most p / sqrt(2) from its centre, and 35 / sqrt(2) = 24.7 um,
within the 25 um reach. Each grid point takes the free place nearest to it
within its own square. A row piece narrower than 25 um (``spare_channel``)
is a pin channel, where the cluster stands on the centre line at mid-depth,
one a channel, clear of the pin faces; macro halos hold no rows, so no
cluster stands in one.

.. list-table::
   :header-rows: 1

   * - Level
     - Grid
     - Clusters
     - Spare cells
     - Farthest site from a cluster
   * - ``lcs_part`` (174.96 x 116.64 um)
     - 5 x 4 squares of 34.99 x 29.16 um over the die
     - 20
     - 240 of 24,903 cells, 0.96%
     - 24.04 um (at most 25)
   * - ``lcs_top`` (487.08 x 243.54 um)
     - four regions of its standard-cell area: the band east of the
       partitions (359.82 to 487.08 x 84 to 159.54 um, 4 x 2), the matrix
       macros' channels south and north of it (50 x 84 um each, 2 x 2), and
       the channel between the partition rows (359.82 x 9.9 um, 8 x 1)
     - 24
     - 288 of 20,562 cells, 1.40%
     - 24.58 um (at most 25)

One 35 um grid over the whole top die gave 30 clusters, 1.7% of the top's
cells, over the 1.5% bound, because most of its grid squares hold only the
rows beside the macros and partitions; the regions keep the reach and give
24. The project's floorplan check (``scripts/check_floorplan.py``) reads the
placed and routed DEF of each level and checks every cluster complete and
fixed (``spare clusters``), the exact distance of every standard-cell site
to its nearest cluster centre (``spare reach``) and the share (``spare
share``). It fails on the cases ``part_spare_far`` (a cluster moved away,
reach over 25 um), ``part_spare_incomplete`` (a cluster without its flop)
and ``part_spare_share`` (a bound of 0.5%) of ``tests/checks/run.sh``
(``tests/cases/make_floorplan_cases.py``).

.. image:: ../doc/images/lcs_part_spares.png
   :width: 800
   :alt: The partition's 20 spare clusters on the routed layout

The partition's spare clusters on its routed layout (``make picture-spares``,
drawn by ``flow/stages/spares_image.tcl``): gates in cyan, the flop and clock
gate in red and magenta. The clusters on the two long horizontal lines stand
on the centre lines of the bank channels, the others on their grid points.

What
----

Each cluster holds 12 cells, named ``spare_NN_FUNCTION`` at the level's
root: two ``INVx1``, a ``BUFx2`` and a ``BUFx4``, ``NAND2x1``, ``NOR2x1``,
``AOI21x1``, ``OAI21x1``, ``XOR2x2``, one scan flop ``SDFHx1``, one clock gate
``ICGx1`` and the tie cell ``TIELOx1``, all RVT, so no spare adds to the SLVT
share. The plan's section "Release 1.3: base-layer revision with spare
cells" gives the mix's table and the reason for each cell, from the
netlists' most used cells and release 1.2's change.

How they are wired
------------------

* A gate's inputs are tied through the cluster's ``TIELOx1``, and its output
  is open. Gates, tie cells and tie nets are don't-touch, which keeps them
  out of repair. Repair reports once a stage that it left the tie cells'
  fanout as it is (RSZ-9918), which is intended.
* The flop and clock gate stay free of don't-touch, since the tree builder
  stops on a don't-touch sink. After the first global placement
  ``clock_spares`` hangs them on the root net of the clock that most of the
  20 nearest flops use, so the tree builder gives them a leaf of that
  domain: at the top 18 clusters on ``core_clk``, 5 on ``dfe_clk`` and 1 on
  ``reg_clk``, and every partition cluster on ``core_clk`` (spare map of the
  hand-off views).
* The flop's D is tied low, its SE is on ``scan_en``, and the scan stitcher,
  which runs next, chains it by location into its domain's chain (for
  example chain 28 of the top, on ``dfe_clk``, ends on ``spare_02_flop``).
  The flop is never behind the spare clock gate.
* The clock gate's enable is tied low, its test enable is on ``scan_en``,
  which ``clock_spares`` connects itself since the swap ran before the
  spares existed, and its output is open.

Checks
------

Settled on the partition's placed layout before either level was routed:
the early, structure, equivalence, RTL and crossings checks of the sign-off
command passed on it with the spares in, with no ``[[allow]]`` entry, and
the placement stage's constraint report stayed empty. Both levels' whole
sign-off runs pass with no ``[[allow]]`` entry naming a spare. The project's
own checks with the spares in:

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - Routed utilization (floorplan check), spares' area
     - 56.4%, spares 30.0 um2 (0.15% of the core)
     - 81.5% with macros, spares 36.0 um2 (0.03% of the core)
   * - Cell count (netlist check), of which spares
     - 24,903, of which 240
     - 20,562, of which 288
   * - SLVT share, of which spares
     - 13.7%, no spare SLVT
     - 11.3%, no spare SLVT
   * - Flops behind clock gates, of which spares
     - 97.4% (4,844 of 4,972), 0 of 20 spare flops gated
     - 93.8% (4,581 of 4,882), 0 of 24 spare flops gated
   * - Power of the spares in sign-off's power run (power figures)
     - 0.033 mW, 0.35% of the standard cells
     - 0.036 mW, 1.00% of the top's own standard cells

The spare flops are ungated and count against the gating figure; both levels
keep it over 92%. Scan shift simulation (``make scan-sim``) shifts through
every chain of both routed netlists, spare flops included, and the four-state
reset simulation and equivalence of the routed netlists pass with them
(equivalence with ``scan_en`` held low, where a spare flop only reloads its
tied-low D).

Hand-off
--------

``make views`` writes ``LEVEL.spares.csv`` into each level's hand-off folder
(``flow/stages/spare_map.tcl``): name, cell, lower-left corner in um,
orientation and clock. The integration notes ("Metal-only fixes") say how a
fix uses them.
