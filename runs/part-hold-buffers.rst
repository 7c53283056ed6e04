Hold buffers in the partition
=============================

Release 1.0 routed each partition with 2,524 hold buffers (1,696 BUFx2 and
828 BUFx4, about 208 um2), against 22,169 cells from synthesis. The clock
tree stage inserted 1,746 of them for 794 ends under its 6 ps margin, and the
repair on global routes 752 more for 6 ends that missed by 3 ps in all. The
earlier record of the top's hold buffers left them because the partition was
near its planned 26,000 cells, which named no cause. This record takes each
group of misses to its cause.

Misses before repair
--------------------

``flow/stages/hold_classes.tcl`` reports the ends under the margin just ahead
of each hold repair (``build/lcs_part/reports/hold_classes_cts.txt``). At the
clock tree of release 1.0:

.. list-table::
   :header-rows: 1

   * - Group
     - Ends
     - Deficit in all
     - Worst
   * - Registers into scan inputs
     - 458
     - 2,169.6 ps
     - 23.4 ps
   * - Registers into SRAM pins
     - 328
     - 1,529.8 ps
     - 21.0 ps
   * - Input ports into registers
     - 8
     - 148.1 ps
     - 25.6 ps

Causes and fixes
----------------

* **Scan links.** The chains were stitched by location after the first
  global placement, before any tree existed. Flops behind different clock
  gates never share a leaf, so a chain crossed between gated clusters whose
  clocks arrive tens of picoseconds apart. The worst link, -17.4 ps at the
  slow corner, ran from ``g_bank[3].u_slice.total_i[31]`` (one gate and one
  buffer, 203.2 ps) into a ``g_bank[2]`` lane flop behind its gate and two
  buffer levels (256.0 ps). Once the tree is built, each chain now keeps its
  flops and visits them from the latest clock arrival at the slow corner to
  the earliest, in 5 ps bins, each bin in the serpentine order by location
  (``flow/scan/reorder.tcl``, ``scan_order_bin``). Every crossing between
  bins then launches later than it captures. The tree's 30 ps skew bound
  leaves 4 to 6 bins, so each chain changes bin only 4 to 6 times, and the
  chain table is written again for the checks that read it. Repair had put
  inverter pairs on some links that also serve functional loads, so a link
  is followed through buffers and inverters, and the new links join the
  flops' outputs directly.
* **SRAM inputs.** The SRAMs' clock pins sat within 3 to 13 ps of the
  registers' mean, so the top's cause, a late SRAM clock, was not the one
  here. An SRAM holds its inputs for 50 ps after its clock, 55 ps with the
  10% derate of its typical-only view, more than a register and a gate in
  front of it take. Delaying an SRAM's clock would make that worse, since the
  check is against the capturing clock. The cure is to clock each SRAM
  earlier, which spends setup at its inputs (at least +116 ps at SS before)
  and gives setup to its read data. Each SRAM's gate now moves up the tree a
  level at a time, up to a set number of levels (three in these trials, one
  in the release; see `Release 1.1 as recorded`_), while the least of its
  margins rises, and
  the margins now count hold from its outputs too: the first trial, which
  did not, moved the gates so far that 67 ends from SRAM outputs into
  registers missed instead. ``sram_clock_levels`` in
  ``flow/lcs_part/clock.tcl`` turns it on, as it was on the top.
* **Padding.** On global routes and on extracted wires the router's hold
  repair also pads ends that already meet the margin. Both repairs now mend
  only the ends under their margin, as the top's repair on global routes
  already did (the option comes from ``tools/layout_hooks.tcl``). The first
  trial that routed to the end still padded 495 buffers for 4 misses on
  extracted wires.
* **Ports.** The 8 port ends are single flops behind an input buffer, each
  clocked on the deepest leaves near the east pin edge. In the worst
  (``bist_start`` into ``u_bist.start_q``) the port's minimum delay of 0 ps
  counts from the register nearest the mean arrival (238.2 ps at SS), while
  the flop's clock arrives at 286.9 ps, 48.7 ps later. The plan's budget
  gives the top's launching register no clock-to-output time, so the
  partition pads these inputs itself, with about three buffers each.

The last repair on extracted wires aims at 9 ps and not 6 ps
(``eco_hold_margin``), because sign-off reads this level's hold about 1 ps
under the flow's extraction and the level must keep +7 ps.

Trials
------

The outline was made smaller in the same trials (runs/outline.rst), which is
where global routing first overflowed. Each trial ran from the clock tree
stage of the same synthesized netlist.

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
   * - Reorder on the 1.0 outline
     - Stopped in the reorder: a link ran through an inverter pair that
       repair had shared with functional loads
   * - Reorder and SRAM levels, 1.0 outline
     - 128 misses at the tree (67 from SRAM outputs); global routing one M4
       edge over
   * - Output hold counted for the SRAMs
     - 87 misses at the tree, SRAM groups gone; global routing one edge
       over
   * - 174.96 x 116.64 um, routability-driven placement
     - Two M4 edges over at the mouth of a bank pair's pin channel
   * - M4 keeps back a fifth
     - One edge at capacity, same place
   * - Placement density 0.55
     - Routed, 0 markers; 634 hold buffers, 495 of them padding on
       extracted wires
   * - Repair on extracted wires mends misses only, aims at 9 ps
     - Routed, 0 markers; 171 hold buffers

Result
------

Figures of the last trial's build (commit 43b91fe), with the misses at the
clock tree from ``hold_classes_cts.txt`` and the counts from
``scripts/cell_classes.py`` on the routed netlist. The sign-off figures of
the recorded run are in runs/signoff-record.rst.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - After
   * - Hold misses at the clock tree
     - 794 ends, 3,848 ps in all
     - 57 ends, 414 ps in all
   * - Registers into scan inputs
     - 458
     - 40 (worst 12.7 ps)
   * - Registers into SRAM pins
     - 328
     - 0
   * - Scan enable into scan enables
     - 0
     - 9 (worst 8.3 ps)
   * - Input ports into registers
     - 8
     - 8 (worst 46.9 ps)
   * - Hold buffers inserted at the clock tree
     - 1,771
     - 100
   * - Hold buffers inserted on global routes
     - 753
     - 39
   * - Hold buffers inserted on extracted wires
     - 0
     - 32
   * - Hold buffers in the routed partition
     - 2,524
     - 171
   * - Cells of the routed partition
     - 26,909
     - 24,632
   * - Cell area, taps included
     - 4,281.1 um2
     - 4,104.9 um2
   * - Flow's setup and hold on extracted wires
     - +24.6 ps, +8.1 ps
     - +36.4 ps, +9.2 ps

The 2 and 11 buffers that the setup repairs at the tree and on global routes
insert come from their own hold step, which keeps the hold that a resized
cell would lose. The SRAMs' hold margins at the slow and fast corners went
from -18.4 to +0.4 ps to +32.5 to +47.2 ps, and their setup margins from
+116.1 to +324.6 ps to +77.4 to +287.4 ps. Bank 0 spent the most, 106 ps of
its 183.5 ps.

Not done
--------

The port flops were not moved onto earlier leaves, and the reorder bins were
not tuned: 40 scan links still miss by up to 12.7 ps at the tree, within a
bin, where the capture can be up to 5 ps later than the launch.

Release 1.1 as recorded
-----------------------

The recorded run of 1624a23 showed what the three levels cost elsewhere. The
SRAMs' gates hung on nets high in the tree, whose longer wires made every
register of the partition later: 257.6 ps on average at the tree stage at
SS, against 220.9 ps with no move (a trial with ``sram_clock_levels`` left
out, which came to 1,062 hold buffers). The top balances its own registers
against the partitions' insertion delay, so it clocked them later as well,
and its tree drew 2.474 mW at the workload against 2.250 mW in release 1.0.
Trials with one and two levels, each from a clean build of the flow:

.. list-table::
   :header-rows: 1

   * - SRAM levels
     - Registers' mean clock at SS (finished)
     - Hold buffers
     - Cells
     - Flow's setup, hold
   * - none
     - 216.3 ps
     - 1,062
     - 25,502
     - +34.8 ps, +9.1 ps
   * - one
     - 217.3 ps
     - 176
     - 24,596
     - +39.9 ps, +9.1 ps
   * - two
     - 234.2 ps
     - 201
     - 24,655
     - +19.2 ps, +9.2 ps
   * - three (1624a23)
     - 247.2 ps
     - 228
     - 24,689
     - +35.7 ps, +9.3 ps

One level is enough: it keeps the registers where they were and leaves the
fewest hold buffers, because the registers' own inputs lose less margin when
the tree above them is not slowed. Commit d288adf takes it. With one level the
ten SRAMs of a partition moved one level up, and their margins at the tree
stage (least over their pins, hold at FF against the 6 ps margin and setup at
SS against the 5 ps margin, from ``build/lcs_part/cts.log``) went:

.. list-table::
   :header-rows: 1

   * - SRAM
     - Hold before, after
     - Setup before, after
   * - ``g_bank[0]``
     - -16.8, +8.0 ps
     - +183.5, +169.0 ps
   * - ``g_bank[1]``
     - -13.8, +16.3 ps
     - +228.6, +232.1 ps
   * - ``g_bank[2]``
     - -7.0, +15.9 ps
     - +173.3, +220.3 ps
   * - ``g_bank[3]``
     - -13.2, +15.3 ps
     - +250.2, +235.3 ps
   * - ``g_bank[4]``
     - -7.6, +20.7 ps
     - +257.3, +221.0 ps
   * - ``g_bank[5]``
     - -12.9, +10.7 ps
     - +238.6, +237.7 ps
   * - ``g_bank[6]``
     - -16.3, +14.1 ps
     - +270.9, +236.9 ps
   * - ``g_bank[7]``
     - -20.0, +13.4 ps
     - +321.2, +314.7 ps
   * - ``u_block_buffer``
     - -13.2, +14.4 ps
     - +120.6, +128.8 ps
   * - ``u_chip_buffer``
     - -0.8, +29.2 ps
     - +237.3, +198.8 ps

The move spent at most 38.5 ps of setup (``u_chip_buffer``); ``g_bank[2]``
gained 47.0 ps, since its least setup margin lies on its read data. The
least left is +128.8 ps (``u_block_buffer``).

Misses before each hold repair of the release build
(``hold_classes_cts.txt`` and ``hold_classes_route.txt``), and the buffers
each repair inserted (the router's log):

.. list-table::
   :header-rows: 1

   * - Repair
     - Ends under the margin
     - Buffers
   * - At the clock tree (6 ps)
     - 63: registers into scan inputs 54 (177.9 ps in all, worst 15.4
       ps), input ports into registers 8 (157.6 ps, worst 37.0 ps), scan
       into scan 1
     - 126
   * - On global routes (6 ps, misses only)
     - 21: registers into scan inputs 13, input ports 6, registers into
       registers 2
     - 31
   * - On extracted wires (9 ps, misses only)
     - 24
     - 19
   * - In the routed partition
     -
     - 176

The remaining classes are the scan links within a reorder bin (a capture up
to 5 ps later than its launch), the eight input-port flops of the plan's
budget, and the few ends that routing takes under the margin. No register
into an SRAM pin misses. The partition's figures at sign-off are in the
README.
