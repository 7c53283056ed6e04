Hold buffers at the top
=======================

The routed top of the recorded runs of 21 December had 23,904 cells against
the plan's 15,000, and 4,082 of them were hold buffers (2,862 inserted at the
clock tree, 1,398 on global routes, some removed again by later repair). The
stages now report their hold misses by path group just ahead of each hold
repair (``flow/stages/hold_classes.tcl``, written to
``build/lcs_top/reports/hold_classes_cts.txt`` and ``..._route.txt``), and
``scripts/cell_classes.py`` counts a routed netlist's cells by the step that
added them.

Misses before repair
--------------------

On the old flow, ahead of the hold repair at the clock tree, 3,021 ends
missed the 3 ps margin:

.. list-table::
   :header-rows: 1

   * - Group
     - Ends
     - Deficit in all
     - Worst
   * - Scan enable port into scan enables
     - 2,023
     - 205,364 ps
     - 267.1 ps
   * - Registers into SRAM pins
     - 941
     - 8,117 ps
     - 21.8 ps
   * - Input ports into registers
     - 39
     - 489 ps
     - 13.8 ps
   * - Registers into scan inputs
     - 17
     - 33 ps
     - 4.8 ps
   * - Scan input into a partition
     - 1
     - 62 ps
     - 61.6 ps

No end ran from a partition's port into the top or from the top into a
partition's port: those registers sit on the balanced tree and their hold is
met. The worst path of the largest group shows its cause:

.. code-block:: text

   Startpoint: scan_en (input port clocked by core_clk)
   Endpoint: u_matrix_store.word_buffer[91]$_DFFE_PP_
      0.0    0.0   clock network delay (propagated)
      0.0    0.0 v input external delay
    ...
   197.3   data arrival time
   452.6 ^ u_matrix_store.word_buffer[91]$_DFFE_PP_/CLK
   -264.1   slack (VIOLATED)

Causes and fixes
----------------

* **Scan enable.** The functional constraints gave ``scan_en`` one delay for
  each clock, every one with ``-add_delay``. The timer then dropped their
  reference pins and took the enable at the clock's source, about 450 ps
  ahead of the core registers, so every scan enable needed up to 267 ps of
  buffers. With the first delay set without ``-add_delay`` the ends count from
  the mean arrival like every other port, and the group fell from 2,023 ends
  to 2. Sign-off never times this path, since ``scan_en`` is a constant in
  both of its modes, so only the flow's own repair was affected.
* **SRAM inputs.** An SRAM takes its inputs 50 ps after its clock, more than a
  register and a gate ahead of it take, and each SRAM is clocked through its
  wrapper's gate below the registers that drive it. On the top each SRAM's
  gate may now move up the tree, one level at a time up to three, while that
  raises the least of its margins: hold and setup at its inputs, setup from
  its outputs (``sram_clock_levels`` in ``flow/lcs_top/clock.tcl``). In the
  trial build the matrix macros went from hold -17.4 to -23.7 ps and setup
  107 to 166 ps to hold +27 to +47 ps and setup 183 to 255 ps, and the group
  vanished.
* **Padding on global routes.** With 15 ends missing on global routes, the
  repair there still inserted 651 buffers in the trial build, because it also
  pads ends that meet the margin (173 ends lay under 10 ps). The top now repairs only the
  misses there (``route_hold_missed_only``), and the repair on extracted
  wires after detailed routing mends what routing moves: 297 buffers.

The partition's own flow was left unchanged then, although its clock tree
showed the same SRAM group (328 ends) and the same padding on global routes
(752 buffers for 6 misses). Its count being near the planned 26,000 was given
as the reason, which is not a cause. Release 1.1 takes its misses to their
causes (runs/part-hold-buffers.rst).

Result
------

The "after" column is the routed top of the clean ``make signoff`` of commit
5635132, whose whole sign-off runs were recorded (runs/signoff-record.rst).
Between the trials above and that commit the RTL gained the acknowledged
crossings (62 more registers, 131 more synthesized cells), and the top keeps
a buffer on every port, since sign-off's electrical check had found
``reg_rst_n`` unbuffered (483 more cells in the trial).

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (recorded run of 21 Dec, 6f715e9)
     - After (recorded run of 5635132)
   * - Cells of the top
     - 23,904
     - 20,966
   * - Synthesis
     - 13,360
     - 13,499
   * - Clock tree
     - 881
     - 1,017
   * - Hold buffers
     - 4,082
     - 671
   * - The router's crosstalk repair on nets over and into the partitions
     - 3,219
     - 3,250
   * - Other repair
     - 2,063
     - 2,224
   * - Port and scan buffers
     - 299
     - 305
   * - Hold misses ahead of the repair at the clock tree
     - 3,021 ends
     - 101 ends
   * - Sign-off setup and hold, worst of all modes and corners
     - +113.4 ps, +5.6 ps
     - +122.5 ps, +9.0 ps
   * - ``core_clk`` registers of the top at SS (flat timing)
     - 384.0 to 405.6 ps, spread 21.6 ps
     - 437.3 to 461.9 ps, spread 24.6 ps
   * - ``core_clk`` registers of both levels at SS (flat timing)
     - spread 36.5 ps
     - 421.3 to 461.9 ps, spread 40.6 ps
   * - Idle standard-cell power of the whole design (``make power``)
     - 2.89 mW, 6.3% of full load
     - 2.83 mW, 6.1% of full load

In the recorded build the ends that missed hold on global routes were 71 (35
of them from a partition's port into a top register and 34 into scan inputs),
and the repair there added 154 buffers; the repair on extracted wires added
295. Flat timing passes in both modes at both corners, with ``core_clk`` setup
+24.6 ps and hold +8.1 ps across the levels. The top's registers now sit about
50 ps later than before, and the partitions' registers 12 to 24 ps earlier than
the top's on average, which the sign-off ``clocks`` check and flat timing
accept.

What was not changed
--------------------

The router's crosstalk repair puts about 3,200 buffers on nets that run over
or into the hardened partitions, and they stay. No analysis here can judge
them. The partition's abstract blocks M1 to M6, so neither level's
parasitics hold the coupling between the top's M7 nets and the partition's
own wires, and the kit's Liberty holds no noise data. Crosstalk is therefore
not analysed. In the recorded run of 5635132 the 3,250 such buffers drew
0.105 mW (``scripts/cell_classes.py --power``).

Release 1.1
-----------

Release 1.1 made the last repair on extracted wires mend only the ends under
its margin at this level too; padding the others had cost 295 buffers. Its
margin was first set to 9 and then 11 ps, since the level must keep +7 ps at
sign-off. The recorded run of e079f32 then read +4.4 ps at FF on a scan link
between two gated clusters of ``u_seq`` (``stat_cycles_q[0][2]`` into
``stat_cycles_q[1][0]``), which the flow's extraction read at +11.6 ps:
sign-off put the launch clock 11 ps and the capture clock 19 ps later than
the flow did. The margin is now 17 ps, 10 ps past the floor (c6993bb). That
repair mends 949 ends and inserts 970 buffers, the most of any hold repair
in the design: on the flow's extraction of the e079f32 layout 757 ends of
the top lay under 17 ps at FF, and 1 under 11 ps.

The gap comes from the two extractions. The flow times the routed top on
the router's own extraction, sign-off on OpenROAD's, and the two give the
same wires different capacitance net by net. On the recorded run of ac3dfc5,
comparing ``build/lcs_top/final.spef`` with sign-off's
``parasitics/SS.spef`` net by net, sign-off gives the 81 nets of the
``core_clk`` tree 0.73 to 1.19 times the flow's capacitance (median 0.96,
sums within 2%), and the 663 nets behind the clock gates 0.59 to 1.17 times
(median 0.80). A launch and a capture branch of the tree can therefore
differ by some picoseconds between the two readings, in either direction.
On the first build of release 1.1 (d288adf) sign-off read the top's hold at
+8.8 ps where the flow read +16.3 ps; on ac3dfc5, whose tree has larger leaf
clusters, it reads +14.9 ps where the flow reads +16.5 ps. The flow keeps
the router's extraction, and the 17 ps margin stays.

The top's setup repair aims at 115 ps, past the level's floor of +110 ps.
On the release 1.1 layout (ac3dfc5) the top holds, by
``scripts/cell_classes.py``, 1,144 hold buffers (228 at the clock tree, 54
on global routes, 862 on extracted wires, from the router's log) and 2,876
buffers of the router's crosstalk repair, which drew 0.091 mW at the
workload in sign-off's power run. On the first build (d288adf) they were
1,221 (202, 49 and 970) and 2,924 (0.092 mW). runs/part-hold-buffers.rst
gives the partition's.
