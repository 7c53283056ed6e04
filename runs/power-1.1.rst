Power before and after release 1.1
==================================

Release 1.1 cut the partition's hold buffers and shrank both outlines. It
asks for the full-load, idle and half-antenna standard-cell power, the bank
duty and the rails' drop at 1.25 times full load, before and after, and that
none of them gets worse than release 1.0 by more than 1%.

Runs
----

* **Before:** ``make power`` on the recorded runs of 5635132, whose layouts
  release 1.0 (6039cbe) keeps, as committed in ``doc/power_figures.rst`` of
  6039cbe (two decimals).
* **First build:** ``make power`` in the clean ``make signoff --record`` of
  d288adf, whose layouts commit 0ce53cd kept (``doc/power_figures.rst`` of
  0ce53cd). It missed the idle and half-antenna aims.
* **After:** ``make power`` in the clean ``make signoff --record`` of
  ac3dfc5, which clusters the top's clock-tree leaves by up to 14 sinks
  (``build/power/cells/power.json``; ``doc/power_figures.rst`` of 8acfb35).
  The partition's layout is that of d288adf.
* **Classes:** ``scripts/cell_classes.py --power`` on the routed netlists
  with the power table of each level's sign-off run (``power/instances.tsv``,
  the workload window at the typical corner). For release 1.0 the tables come
  from ``signoff run signoff/lcs_part.toml --only power`` and
  ``signoff run signoff/lcs_top.toml --only ir`` on a clean rebuild of
  6039cbe, whose layouts equal the recorded ones; for the first build from
  the recorded runs of d288adf, and for release 1.1 from those of ac3dfc5.

The figures
-----------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - First build of 1.1
     - Release 1.1
     - Change from 1.0
     - Within 1%
   * - Full-load standard-cell power, whole design
     - 46.25 mW
     - 46.61 mW
     - 46.30 mW
     - +0.1%
     - yes
   * - of which the four partitions
     - 42.82 mW
     - 43.04 mW
     - 43.04 mW
     - +0.5%
     -
   * - of which the top's own cells
     - 3.43 mW
     - 3.57 mW
     - 3.26 mW
     - -5.0%
     -
   * - Half the antennas
     - 24.65 mW (53.3%)
     - 24.93 mW (53.5%)
     - 24.65 mW (53.3%)
     - 0.0%
     - yes
   * - Idle
     - 2.83 mW (6.1%)
     - 3.02 mW (6.5%)
     - 2.82 mW (6.1%)
     - -0.4%
     - yes
   * - of which the top's own cells in idle
     - 2.56 mW
     - 2.72 mW
     - 2.52 mW
     - -1.6%
     -
   * - Bank duty at full load
     - 5.46%
     - 5.46%
     - 5.46%
     - 0
     - yes
   * - VDD rail at 1.25 times full load
     - 1.846%
     - 1.722%
     - 1.727%
     - -6.4%
     - yes
   * - VSS rail at 1.25 times full load
     - 1.824%
     - 1.476%
     - 1.452%
     - -20.4%
     - yes

Every figure stays within the specification's limits (idle at most 15% and
half at most 60% of full load, 3% per rail, banks at most 8% of cycles). The
first build missed the release's own aim in two figures, the idle power by
6.6% and the half-antenna power by 1.1%. Release 1.1 meets it in every
figure: its half-antenna power equals release 1.0's at two decimals (24.655
mW in ``power.json``), and its idle power is 0.4% lower.

By class
--------

Standard-cell power at the workload in each level's sign-off power run, by
the step that added the cells (macros left out). The partition's layout is
the same in the first build and in release 1.1:

.. list-table::
   :header-rows: 1

   * - Class
     - Partition, 1.0
     - Partition, 1.1
     - Top, 1.0
     - Top, first build
     - Top, 1.1
   * - Synthesis (with the clock gates)
     - 5.888 mW
     - 6.001 mW
     - 0.910 mW
     - 0.908 mW
     - 0.921 mW
   * - Clock trees
     - 3.053 mW
     - 3.090 mW
     - 2.250 mW
     - 2.401 mW
     - 2.094 mW
   * - Hold repair
     - 0.090 mW (2,524 cells)
     - 0.014 mW (176)
     - 0.011 mW (671)
     - 0.013 mW (1,221)
     - 0.013 mW (1,144)
   * - The router's crosstalk repair
     - 0.000 mW
     - 0.002 mW
     - 0.105 mW (3,250)
     - 0.092 mW (2,924)
     - 0.091 mW (2,876)
   * - Repair of slew, load and setup
     - 0.143 mW
     - 0.112 mW
     - 0.075 mW
     - 0.078 mW
     - 0.073 mW
   * - Ports and scan ends
     - 0.003 mW
     - 0.004 mW
     - 0.016 mW
     - 0.017 mW
     - 0.016 mW
   * - All cells
     - 9.179 mW
     - 9.224 mW
     - 3.367 mW
     - 3.508 mW
     - 3.208 mW

What the hold cut saved, and what the trees would allow
-------------------------------------------------------

The hold cut saved 0.076 mW in each partition, 0.30 mW over the four, which
is 0.6% of the design's full-load standard-cell power. The hold buffers sit
on data paths that toggle little, so removing 2,348 of them saves little
power; their gain is area.

The clock trees draw 3.09 of the partition's 9.22 mW and 2.09 of the top's
3.21 mW, so they are where power is: 14.45 of the design's 40.1 mW in the
sign-off runs' tables. A tenth off every tree would save about 1.4 mW, five
times the hold cut.

The top's tree is what moved in the first build. It drew 0.15 mW more than
in release 1.0, and in idle, where the partitions are gated and the top's
tree runs on, that was most of the rise. Its ``core_clk`` leaf level had 90
buffers (34 BUFx12, 47 BUFx8, 9 BUFx4) against 73 in release 1.0 (28, 22
and 23), drawing 1.306 mW against 1.143 mW, while the registers and gates
behind them were nearly the same (414 gates and 137 registers against 411
and 137). Its leaves held 7 loads or fewer in 72 of 90 cases (36 held
exactly 7), where 33 of release 1.0's 73 held 10 to 15
(``clkbuf_leaf_*_core_clk`` drivers and their loads in the routed
netlists). Of the 74 buffers that drive only sinks, 34 held exactly 7, and
28 of those spanned 13 um or less (half-perimeter of their sinks, median 9
um, in the routed DEF), so the tree builder's cluster size, not the
clusters' span, bounded them.

The cure
--------

The tree stage takes a level's cluster size, and the top asks for up to 14
sinks a leaf buffer, twice the bound that held its clusters (ac3dfc5). In
the recorded run of ac3dfc5 the leaf level has 64 buffers (30 BUFx12, 13
BUFx8, 21 BUFx4) drawing 1.131 mW, over 411 gates and 137 registers; the
top's tree has 847 cells against 1,013 and draws 2.094 mW against 2.401 mW,
less than release 1.0's 2.250 mW. The tree is also shorter: the top's
registers are clocked at 393.3 ps on average at SS, against 428.1 ps, and
the partitions' registers 1.3 to 8.4 ps after them (flat timing). The same
size in the partition was tried on a probe and left out: the partition's
setup in the flow fell from +39.9 to +19.2 ps, under its sign-off floor of
+30 ps (sign-off was not run on that probe).

What the cure cost elsewhere, from the same recorded runs: the top's setup
went from +162.4 to +156.5 ps, its hold from +8.8 to +14.9 ps, its clock
skew from 18.1 to 23.5 ps and its port skew from 7.4 to 9.2 ps; the top's
drop reads 0.495% and 0.356% (0.491% and 0.375%). The top has 20,836 cells,
318 fewer.

An earlier step of this release had cost more: with the partition's SRAM
clocks moved up to three tree levels, the partition's registers came 37 ps
later, the top delayed its own registers to match, and its tree drew 2.474
mW. Moving them one level (d288adf) took that back to 2.401 mW
(runs/part-hold-buffers.rst).
