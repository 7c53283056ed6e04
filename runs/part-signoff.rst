Partition sign-off
==================

The partition was signed off with ``signoff run signoff/lcs_part.toml --out
build/signoff_part_full`` three times.

First run
---------

The first run judged the first routed partition (183.06 x 122.04 um, stock
grid). Timing, layout, DRC and LVS passed, at +33.0 ps of setup and +7.8 ps
of hold. Every check that runs the bench failed, because the partition's
bench, the top around it, instantiates a matrix macro that the partition's
design description did not list:

.. code-block:: text

   ERROR bench  error run: the bench does not build: %Error-MODMISSING: rtl/lib/lcs_sram_256x256.sv:45:3:
                Cannot find file containing module: 'fakeram7_256x256'

Bench, coverage, mutants, gate simulation, power and drop failed with it,
the goal on block cycles had no figure, and the record check found no row
for the partition. The macro was added to the design description, and the
bench then passed.

Second run
----------

The second run judged the partition on its final outline (177.39 x 118.26
um) with the wide supply straps, fed at the worst alignment of the bump
windows. It ended ``SIGNOFF FAIL``, with 26 checks passed and three failed:

.. code-block:: text

   FAIL  ir       fail drop/VSS: 0.63629 % (at most 0.5), 4.45 mV at clkbuf_leaf_2_core_clk (71.82, 88.56)
   FAIL  mutants  fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   ERROR record   error run: runs/signoff.csv has no row for lcs_part: run once with --record, and commit it

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off
     - Flow
   * - Setup slack (slow)
     - +26.5 ps
     - +22.2 ps
   * - Hold slack (fast)
     - +8.3 ps
     - +8.5 ps
   * - Clock latency, skew, slew
     - 223 ps, 26.1 ps, 30.1 ps
     - 211 to 239 ps
   * - Port skew
     - 11.8 ps
     -
   * - Utilization
     - 55.5%
     - 55.5%
   * - Power at the workload
     - 16.4 mW
     -
   * - Drop, VDD and VSS
     - 0.50% and 0.64%
     -
   * - Router violations, DRC violations
     - 0, 0
     - 0
   * - Block cycles
     - 8,514
     -

The workload draws 16.4 mW, about a quarter of the router's default
estimate, so the wide straps bring VDD just to the share of 0.5% and leave
VSS 0.14 points over it. Only 41 of 290,000 supply pins on VSS lie over
0.5%, between the windows west of the northern banks (x 26 to 107 um, y 44
to 100 um), and the median pin is at 0.23%. M6 straps at a 1.8 um pitch took
about 13% off the drop in the router's analysis but left three gcell edges
over capacity at a bank pair's pin channel and 12 ps less setup at the tree,
so they were not taken. The alignment of the windows was chosen at the
router's default activity, not at the workload's.

The surviving mutants are in the partition's memory test, peak exponent and
busy status, and the record needs a run with ``--record`` once the layout is
settled. Neither is a layout matter.

Third run
---------

The third run judged the partition with the SRAM pins joined by two single
cuts (``runs/sram-pin-vias.rst``), with every SRAM's current counted for the
drop (``runs/drop-count.rst``), and with the bench's new checks. It ended
``SIGNOFF OPEN``: 27 checks passed, and the drop and the record stand on the
pending list.

.. code-block:: text

   OPEN  ir      fail drop/VDD: 0.76486 % (at most 0.5), 5.35 mV at clkbuf_leaf_3_core_clk (26.19, 74.25)
                 fail drop/VSS: 0.86671 % (at most 0.5), 6.07 mV at clkbuf_leaf_11_core_clk (30.726, 44.28)
   OPEN  record  error run: runs/signoff.csv has no row for lcs_part: run once with --record, and commit it
   figures: power_mw=21.727 setup_slack_ns=0.031048 hold_slack_ns=0.007305 cell_area_um2=4177.9

Setup slack was +31.0 ps and hold +7.3 ps (the flow read +24.6 ps and +8.1
ps), DRC passed on its sample of windows, and the mutants now pass.
