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
* **After:** ``make power`` in the clean ``make signoff --record`` of d288adf
  (``build/power/cells/power.json``; ``doc/power_figures.rst`` of this
  release).
* **Classes:** ``scripts/cell_classes.py --power`` on the routed netlists
  with the power table of each level's sign-off run (``power/instances.tsv``,
  the workload window at the typical corner). For release 1.0 the tables come
  from ``signoff run signoff/lcs_part.toml --only power`` and
  ``signoff run signoff/lcs_top.toml --only ir`` on a clean rebuild of
  6039cbe, whose layouts equal the recorded ones; for release 1.1 from the
  recorded runs of d288adf.

The figures
-----------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
     - Change
     - Within 1%
   * - Full-load standard-cell power, whole design
     - 46.25 mW
     - 46.61 mW
     - +0.8%
     - yes
   * - of which the four partitions
     - 42.82 mW
     - 43.04 mW
     - +0.5%
     -
   * - of which the top's own cells
     - 3.43 mW
     - 3.57 mW
     - +4.1%
     -
   * - Half the antennas
     - 24.65 mW (53.3%)
     - 24.93 mW (53.5%)
     - +1.1%
     - no
   * - Idle
     - 2.83 mW (6.1%)
     - 3.02 mW (6.5%)
     - +6.6%
     - no
   * - of which the top's own cells in idle
     - 2.56 mW
     - 2.72 mW
     - +6.3%
     -
   * - Bank duty at full load
     - 5.46%
     - 5.46%
     - 0
     - yes
   * - VDD rail at 1.25 times full load
     - 1.846%
     - 1.722%
     - -6.7%
     - yes
   * - VSS rail at 1.25 times full load
     - 1.824%
     - 1.476%
     - -19.1%
     - yes

Every figure stays within the specification's limits (idle at most 15% and
half at most 60% of full load, 3% per rail, banks at most 8% of cycles). Two
miss the release's own aim: the idle power, by 6.6%, and the half-antenna
power, by 1.1%.

By class
--------

Standard-cell power at the workload in each level's sign-off power run, by
the step that added the cells (macros left out):

.. list-table::
   :header-rows: 1

   * - Class
     - Partition, 1.0
     - Partition, 1.1
     - Top, 1.0
     - Top, 1.1
   * - Synthesis (with the clock gates)
     - 5.888 mW
     - 6.001 mW
     - 0.910 mW
     - 0.908 mW
   * - Clock trees
     - 3.053 mW
     - 3.090 mW
     - 2.250 mW
     - 2.401 mW
   * - Hold repair
     - 0.090 mW (2,524 cells)
     - 0.014 mW (176)
     - 0.011 mW (671)
     - 0.013 mW (1,221)
   * - The router's crosstalk repair
     - 0.000 mW
     - 0.002 mW
     - 0.105 mW (3,250)
     - 0.092 mW (2,924)
   * - Repair of slew, load and setup
     - 0.143 mW
     - 0.112 mW
     - 0.075 mW
     - 0.078 mW
   * - Ports and scan ends
     - 0.003 mW
     - 0.004 mW
     - 0.016 mW
     - 0.017 mW
   * - All cells
     - 9.179 mW
     - 9.224 mW
     - 3.367 mW
     - 3.508 mW

What the hold cut saved, and what the trees would allow
-------------------------------------------------------

The hold cut saved 0.076 mW in each partition, 0.30 mW over the four, which
is 0.6% of the design's full-load standard-cell power. The hold buffers sit
on data paths that toggle little, so removing 2,348 of them saves little
power; their gain is area.

The clock trees draw 3.09 of the partition's 9.22 mW and 2.40 of the top's
3.51 mW, so they are where power is: 14.76 of the design's 40.4 mW in the
sign-off runs' tables. A tenth off every tree would save about 1.5 mW, five
times the hold cut.

The top's tree is what moved. It draws 0.15 mW more than in release 1.0,
and in idle, where the partitions are gated and the top's tree runs on,
that is most of the rise. The tree's cells: its ``core_clk`` leaf level
has 90 buffers (34 BUFx12, 47 BUFx8, 9 BUFx4) against 73 in release 1.0
(28, 22 and 23), drawing 1.306 mW against 1.143 mW, while the registers and
gates behind them are nearly the same (414 gates and 137 registers against
411 and 137). Its leaves hold 7 loads or fewer in 72 of 90 cases (36 hold exactly 7),
where 33 of release 1.0's 73 held 10 to 15 (``clkbuf_leaf_*_core_clk``
drivers and their loads in the routed netlists). The tree builder clusters the loads by place,
so the gates of the top region sat farther apart on the 1.1 placement; that
was read from the routed netlists and not traced further. Fewer, larger
leaf clusters at the top are the lever that the figures point to; none was
tried in this release.

An earlier step of this release had cost more: with the partition's SRAM
clocks moved up to three tree levels, the partition's registers came 37 ps
later, the top delayed its own registers to match, and its tree drew 2.474
mW. Moving them one level (d288adf) took that back to 2.401 mW
(runs/part-hold-buffers.rst).
