The top's last hold repair on sign-off's extraction (R7)
========================================================

Finding R7 of the review record: release 1.1's top made its last hold repair
on the router's own extraction and aimed 10 ps past the +7 ps floor (17 ps),
because that extraction and sign-off's differ net by net on the clock tree.
That repair inserted 862 of the top's 1,144 hold buffers
(runs/top-hold-buffers.rst). Release 1.3 makes the repair read the routed
layout as sign-off extracts it and sets its margin to the floor plus a gap
measured between the two readings.

What changed
------------

* ``flow/stages/extract.tcl`` extracts a routed DEF in OpenROAD with the
  kit's rules and via resistance, the rules that sign-off uses; the hand-off
  SPEF comes from the same script (``flow/stages/handoff_spef.tcl``). The
  Makefile extracts the routed top into ``build/lcs_top/route_signoff.spef``
  ahead of its finishing stage, so the file exists in every clean build
  (finding L5), and the finishing stage is redone when the script changes.
* ``flow/lcs_top/eco.tcl`` reads that SPEF for the last setup and hold
  repair and prints how many drivers it leaves unannotated: 340 in the
  record run of de23fa2, all loadless (32 unconnected receive-data inputs,
  the open outputs of spare gates and clock gates, and unused full-adder
  carry outputs).
* The margin (``eco_hold_margin`` in ``flow/lcs_top/clock.tcl``) is 7 ps plus
  the gap, 2.03 ps, rounded up to 9.1 ps.
* ``make hold-gap`` measures the gap on a signed-off build: it extracts the
  final top with the same rules (``build/lcs_top/final_signoff.spef``), times
  it in the finishing stage's session (both corners, shift paths beside the
  functional ones, ``scripts/hold_gap.tcl``), writes every endpoint under
  40 ps at the fast corner, and sets each against the lesser of sign-off's
  ``func`` and ``shift`` slacks at FF (``scripts/hold_gap.py``). The gap is
  the most that the flow reads any endpoint above sign-off among those under
  20 ps on either side. It fails where an endpoint under 20 ps at sign-off is
  missing from the flow's file; ``make records-test`` shows it failing on
  that case, on a file without its header and without a sign-off file.
  ``make signoff`` runs it after both levels' sign-off.

The gap
-------

The first build of release 1.3 (951dba0, margin 9 ps from the provisional
allowance of 2 ps) and the record run of de23fa2 (margin 9.1 ps) gave the
same top, with the same 58 buffers of the last repair, and the same gap:

.. code-block:: text

   hold_gap: 2211 endpoints under 20 ps on either side, compared
   hold_gap: flow minus sign-off, ps: max +2.03, min -0.59, median +0.00, mean +0.00
   hold_gap: worst flow 9.28 ps, worst sign-off 9.29 ps
       +2.03  u_matrix_store.word_buffer[151]$_DFFE_PP_/SI: flow 20.82, sign-off 18.79
       +1.58  u_matrix_store.mat_valid$_DFFE_PP_/D: flow 14.54, sign-off 12.95
       +0.07  u_seq.stat_valid_q[2]$_DFF_P_/SI: flow 14.91, sign-off 14.85
   hold_gap: 74 endpoints of the flow's file have no hold slack at sign-off, mat_data[0] first
   hold_gap: gap 2.03 ps

With the same extraction the flow reads no endpoint more than 0.07 ps
above sign-off but two, and none more than 0.59 ps below it. The two that
differ by 1.6 and 2.0 ps are data and scan inputs of the matrix store's
registers. The 74 endpoints without a sign-off hold slack are 64 output
ports (``mat_data``) and 10 scan-enable pins (``spare_15_flop/SE`` and nine
of ``u_matrix_store.pack_entry``), which sign-off's ``sta.tsv`` does not list
as hold endpoints; the flow reads each of them at +13.2 ps or more, and no
endpoint under 20 ps at sign-off is missing from the flow's file. Sign-off reads
the top's worst hold at +9.29 ps (``core_clk``, FF) where the flow read
+9.28 ps; release 1.1 read +14.9 ps at sign-off where the flow read +16.5 ps.

Hold buffers by cause, before and after
---------------------------------------

Counted by ``scripts/cell_classes.py`` on the routed netlists (class
``hold``) and by stage from the router's log. Before: release 1.1's top on
its recorded layout (ac3dfc5, runs/top-hold-buffers.rst). After: the record
run of de23fa2.

.. list-table::
   :header-rows: 1

   * - Repair and what it mends
     - Release 1.1
     - Release 1.3
   * - Clock tree, 3 ps margin: ports into registers, scan links between
       clusters, ``scan_en`` into scan enables, partitions into the top
     - 228
     - 263
   * - Global route, 3 ps margin: the same on routed estimates
     - 54
     - 40
   * - Last repair on extracted wires: release 1.1 at 17 ps on the router's
       extraction, release 1.3 at 9.1 ps on sign-off's
     - 862
     - 58
   * - Total in the routed netlist
     - 1,144
     - 361

The top now holds 361 hold buffers, under half of release 1.1's 1,144 (the
aim was under 572). The last repair found 66 ends under 9.1 ps on sign-off's
extraction, against 949 ends under 17 ps in release 1.1, and mended them
with 58 buffers and 8 resized cells; its worst end before the repair was
``u_matrix_store.mat_data[61]/SI`` at +3.9 ps.

At the clock tree the misses before repair were, by class
(``build/lcs_top/reports/hold_classes_cts.txt``):

.. list-table::
   :header-rows: 1

   * - Class
     - Ends
     - Deficit in all
     - Worst
   * - Input ports into registers
     - 39
     - 565.2 ps
     - 17.0 ps
   * - Registers into scan inputs
     - 19
     - 62.1 ps
     - 8.7 ps
   * - ``scan_en`` into scan enables
     - 16
     - 432.9 ps
     - 84.4 ps
   * - Partitions into top registers
     - 2
     - 3.0 ps
     - 1.6 ps

The tree stage's first repair, on the spare flops' scan enables, took 10
of the 263: ``scan_en`` reaches the SE pin of a spare flop through the
port's buffer tree early, while the flop's clock leaf arrives late (worst
``spare_15_flop/SE`` at -81.4 ps before repair). The clock-tree count is
therefore 35 higher than release 1.1's, on a tree that now also clocks 24
spare flops and 24 spare clock gates. At global route 18 ends missed 3 ps
(14 from the partitions into the matrix store's dump registers, 3 from
ports, 1 scan link).

Release 1.1's class counts at the clock tree were not recorded for its last
layout, so the "before" side is given by stage only.

Flat margin at the ``core_clk`` inputs (f2fe590)
------------------------------------------------

Flat timing of the record run of de23fa2 read ``core_clk`` hold at +4.5 ps
at FF, from ``mat_ready`` into ``u_matrix_store.mat_valid``, under the +7 ps
floor, where the top's sign-off read the same end at +12.95 ps. Port budgets
count from the mean clock arrival at the registers; the flat session also
counts the partitions' registers, whose mean at FF is 3.5 to 13.8 ps before
the top's, so the mean over both levels (272.5 ps) lies 9.3 ps before the
top's own (281.8 ps) and the input's reference moves with it. No other
endpoint was under +7 ps flat.

From f2fe590 the last repair reads the minimum input delays of ``mat_ready``
and ``scan_in[0]`` to ``scan_in[26]`` (the inputs timed on ``core_clk``)
10 ps earlier than the constraints give them (``flow/lcs_top/eco.tcl``). The
constraints and sign-off are unchanged. Record run of f2fe590 against that
of de23fa2:

.. list-table::
   :header-rows: 1

   * - Figure
     - de23fa2
     - f2fe590
   * - Ends under the margin before the last repair
     - 66
     - 68
   * - Hold buffers of the last repair, cells resized
     - 58, 8
     - 59, 9
   * - Hold buffers in the routed top
     - 361
     - 362
   * - ``mat_ready`` hold at FF, top's sign-off
     - +12.95 ps (``mat_valid``)
     - +21.6 ps (``word_valid``, the least of its ends)
   * - Top hold at sign-off, worst
     - +9.288 ps
     - +9.288 ps
   * - Flat hold at FF, ``core_clk``
     - +4.5 ps (``mat_ready``)
     - +7.8 ps (a scan link into ``u_seq.peak_exp_q[0][3]``)
   * - Top setup at sign-off (SS)
     - +162.71 ps
     - +131.1 ps
   * - Hold gap (``make hold-gap``)
     - 2.03 ps
     - 0.07 ps

The new buffer on ``mat_ready``'s path into ``mat_valid`` is a BUFx2 of
32.7 ps at SS, so that path, the top's worst for setup, lost 31.6 ps and
stands at +131.1 ps, over the +110 ps floor (runs/worst-paths.rst). The two
ends that made the 2.03 ps gap (``u_matrix_store.word_buffer[151]`` and
``mat_valid``) took more hold in this repair and no longer lie under 20 ps,
so the gap of this run is 0.07 ps; the margin stays 9.1 ps, from the larger
gap of the first build.
