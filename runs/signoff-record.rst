Recorded sign-off runs
======================

Release 1.2: clean make signoff with the record
-----------------------------------------------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12 THREADS=8`` ran in a
fresh clone of commit 1a5f142, beside the folder that holds the locked
limits, with an empty build. It rebuilt both levels of release 1.1 from the
RTL to GDS, signed them off, ran release 1.1's project checks, then made the
patched copy, ran the group-exponent ECO on the routed top, signed the ECO'd
top off as ``lcs_top_eco`` and ran the project's checks on it, all with
``--record``. It took 91 minutes, with only short timing queries beside it,
and every step passed:

.. code-block:: text

   SIGNOFF PASS lcs_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lcs_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS lcs_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

   PASS  lock    2 of 2 items passed                                                (lcs_top_eco)
   PASS  frozen  placement, pins, pin_order, outline, ports: 0 changes               (lcs_top_eco)
   PASS  goals   cells_moved 0 (at most 0); cells_resized 0 (at most 0); cells_added 203 (at most 233);
                 nets_rerouted 285 (at most 320); bench_block_cycles 8514; die_area_um2 1.1862e+05
   PASS  ir      drop/VDD 0.49543 % (at most 1), 3.47 mV at clkbuf_0_u_matrix_store__1551_ (406.404, 78.57)
                 drop/VSS 0.35571 % (at most 1), 2.49 mV at clkbuf_leaf_15_core_clk (408.348, 78.84)
   N/A   record  19, 20 and 20 figures were written to runs/signoff.csv, not compared

Release 1.1's two runs gave the figures of its own record run of ac3dfc5
(below) again: ``runs/signoff.csv`` kept their rows unchanged and gained the
20 of ``lcs_top_eco``, and ``doc/power_figures.rst`` came out byte for byte
as committed.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lcs_part``
     - ``lcs_top`` (1.1)
     - ``lcs_top_eco`` (1.2)
   * - Setup slack, worst mode and corner
     - +46.1 ps
     - +156.5 ps
     - +155.2 ps
   * - Hold slack, worst mode and corner
     - +8.4 ps
     - +14.9 ps
     - +13.7 ps
   * - Clock latency, skew, slew
     - 218.8 ps, 22.6 ps, 24.9 ps
     - 399.7 ps, 23.5 ps, 32.3 ps
     - 400.2 ps, 29.4 ps, 43.5 ps
   * - Port skew
     - 12.2 ps
     - 9.2 ps
     - 9.0 ps
   * - Cells placed
     - 24,596
     - 20,836
     - 21,039
   * - Power at the workload, SRAM counts included
     - 21.74 mW
     - 91.38 mW with the four partitions
     - 91.40 mW with the four partitions
   * - Static drop, VDD and VSS (share 1.0% each)
     - 0.886% and 0.806%
     - 0.495% and 0.356%
     - 0.495% and 0.356%
   * - Lines, branches covered; mutants caught, all and control logic
     - 98.8%, 98.3%; 28 of 30, 18 of 20
     - 99.3%, 99.2%; 27 of 30, 17 of 20
     - 99.3%, 99.2%; 27 of 30, 17 of 20
   * - Block cycles
     - 8,514
     - 8,514
     - 8,514

The project's checks of the ECO'd top in the same run (``make signoff-eco``),
after release 1.1's, which passed as in its own record:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-final-eco``
     - pass: six chains traced, chain 26 of 794 flops as its table says, SLVT
       9.2%, flops behind gates 94.3%
   * - ``equiv-final-eco``
     - the ECO'd netlist equivalent to the patched RTL (5 s)
   * - ``scan-sim-eco``, ``xcheck-eco``
     - pass (37 and 3 cases), each with its faulty cases failing as they
       should
   * - ``flat-timing-eco``
     - pass in both modes at both corners; ``core_clk`` setup +39.9 ps, hold
       +9.1 ps; registers of both levels 379.4 to 411.1 ps at SS
   * - ``power-eco``
     - power-sram, power-cells, power-ir and power-mbist passed (idle 6.1%,
       half 53.3%, bank duty 5.46%, rails at 1.25 times 1.727% VDD and
       1.452% VSS)
   * - ``mbist-final-eco``
     - pass: each macro type's fault read exactly its ``BIST_RESULT`` bit,
       and the good case 000
   * - ``views-eco``
     - pass: every hand-off SDC plain, and all 24 read-backs within 0.01 ps
       of the sign-off runs (188 s)
   * - ``header-netlist-eco``
     - pass: the patched bench failed on release 1.1's netlists on 12 and 15
       group-exponent errors and nothing else
   * - ``power-figures-eco``, ``worst-paths``
     - wrote ``doc/power_figures_eco.rst`` and ``runs/worst-paths.rst``

``make records-test`` then passed its 17 cases on the same build. The
generated files were committed as a8817fc, which is release 1.2.

Release run of 1.2
~~~~~~~~~~~~~~~~~~

With those files committed (a8817fc), ``make signoff SIGNOFF_FLAGS=--release
SIGNOFF_JOBS=12 THREADS=8`` ran in the project's own checkout with a8817fc
checked out, nothing uncommitted, and ``build/`` pointing to an empty folder.
It took 94 minutes, with a CI trial from a fresh clone on the machine for 15
of them, and ended with exit 0:

.. code-block:: text

   signoff run signoff/lcs_part.toml -j 12 --release
   PASS  lock    3 of 3 items passed
   PASS  record  21 of 21 items passed
   SIGNOFF PASS lcs_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff run signoff/lcs_top.toml -j 12 --release
   PASS  lock    3 of 3 items passed
   PASS  levels  1 of 1 items passed
   PASS  record  22 of 22 items passed
   SIGNOFF PASS lcs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff run signoff/lcs_top_eco.toml -j 12 --release
   PASS  lock    2 of 2 items passed
   PASS  frozen  5 of 5 items passed
   PASS  levels  1 of 1 items passed
   PASS  goals   6 of 6 items passed
   PASS  record  22 of 22 items passed
   SIGNOFF PASS lcs_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

   floorplan: PASS, 0 checks failed                 (check-final and check-final-eco)
   netlist: PASS, 0 checks failed                   (check-final and check-final-eco)
   equivalence: PASS                                (both levels of 1.1, and the ECO'd top)
   37 passed, 0 failed                              (scan-sim and scan-sim-eco, with their faulty cases)
   3 passed, 0 failed                               (xcheck and xcheck-eco, with their faulty case)
   flat timing: PASS                                (14 s and 20 s)
   VDD at 1.25 times  1.25 x (0.886 + 0.495) = 1.727% (at most 3%)  ok   (both tops)
   VSS at 1.25 times  1.25 x (0.806 + 0.356) = 1.452% (at most 3%)  ok   (both tops)
   mbist: routed netlists: PASS, 0 checks failed    (power-mbist and mbist-final, both tops)
   views-check: PASS, 178 s and 194 s
   2 passed, 0 failed                               (header-netlist-eco)

Every figure equals that of the recorded run. Afterwards ``git status``
showed no file changed: ``runs/signoff.csv``, ``doc/power_figures.rst``,
``doc/power_figures_eco.rst`` and ``runs/worst-paths.rst`` came out byte for
byte as committed.

Release 1.1: clean make signoff with the record
-----------------------------------------------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12 THREADS=8`` ran in a
fresh clone of commit ac3dfc5, beside the folder that holds the locked
limits, with an empty build. Commit ac3dfc5 lets the top's clock-tree leaf
buffers drive up to 14 sinks (runs/power-1.1.rst); the partition's layout
is that of d288adf (below), and its figures came out the same. The run
rebuilt both levels from the RTL to GDS, ran the sign-off command on each
with ``--record`` in the default folders, and then every project check. It
took 51 minutes, with nothing else on the machine, and every step passed:

.. code-block:: text

   SIGNOFF PASS lcs_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lcs_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

   PASS  lock    3 of 3 items passed
   N/A   record  19 figures were written to runs/signoff.csv, not compared      (lcs_part; 20 for lcs_top)
   PASS  ir      drop/VDD 0.88629 % (at most 1), 6.2 mV at u_block_buffer.u_mem (8.36, 58.224)             lcs_part
                 drop/VSS 0.80557 % (at most 1), 5.64 mV at clkbuf_leaf_6_core_clk (26.46, 82.08)
   PASS  ir      drop/VDD 0.49529 % (at most 1), 3.47 mV at clkbuf_0_u_matrix_store__1551_ (406.404, 78.57)  lcs_top
                 drop/VSS 0.35571 % (at most 1), 2.49 mV at clkbuf_leaf_15_core_clk (408.348, 78.84)
   PASS  goals   die_area_um2 20407 (at most 20979); bench_block_cycles 8514 (at most 9000)             lcs_part
   PASS  goals   bench_block_cycles 8514 (at most 9000); die_area_um2 1.1862e+05 (at most 1.218e+05)   lcs_top

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lcs_part``
     - ``lcs_top``
   * - Setup slack, worst mode and corner
     - +46.1 ps
     - +156.5 ps
   * - Hold slack, worst mode and corner
     - +8.4 ps
     - +14.9 ps
   * - Clock latency, skew, slew at the slow corner
     - 218.8 ps, 22.6 ps, 24.9 ps
     - 399.7 ps, 23.5 ps, 32.3 ps
   * - Port skew
     - 12.2 ps
     - 9.2 ps
   * - Cells placed, utilization
     - 24,596, 56.2%
     - 20,836, 81.5% with the partitions and SRAMs
   * - Power at the workload, SRAM counts included
     - 21.74 mW
     - 91.38 mW with the four partitions
   * - Static drop, VDD and VSS (share 1.0% each)
     - 0.886% and 0.806%
     - 0.495% and 0.356%
   * - Lines, branches covered
     - 98.8%, 98.3%
     - 99.3%, 99.2%
   * - Mutants caught, all and control logic
     - 28 of 30, 18 of 20
     - 27 of 30, 17 of 20
   * - Router markers, DRC markers judged
     - 0, 0
     - 0, 0
   * - Block cycles
     - 8,514
     - 8,514

The project's checks in the same run, in ``make signoff`` order:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-final``
     - pass: utilization 56.2%, channels 9.912 um, SLVT 11.7% and 9.3%,
       flops behind gates 97.8% and 94.3%
   * - ``equiv-final``
     - both routed netlists equivalent to the RTL (6 s and 4 s)
   * - ``scan-sim``, ``xcheck``
     - pass (37 and 3 cases), each with its faulty cases failing as they
       should
   * - ``flat-timing``
     - pass in both modes at both corners; ``core_clk`` setup +39.9 ps, hold
       +9.1 ps; registers of both levels 379.2 to 411.1 ps at SS
   * - ``power``
     - power-sram, power-cells, power-ir and power-mbist passed (idle 6.1%,
       half 53.3%, rails at 1.25 times 1.727% VDD and 1.452% VSS)
   * - ``mbist-final``
     - pass: each macro type's fault read exactly its ``BIST_RESULT`` bit,
       and the good case 000
   * - ``views``
     - pass: every hand-off SDC plain, and all 24 read-backs within 0.01 ps
       of the sign-off runs (182 s)
   * - ``power-figures``, ``worst-paths``
     - wrote ``doc/power_figures.rst`` and ``runs/worst-paths.rst``

``make drop-maps picture`` then drew the README's images, and ``make
records-test`` passed its 17 cases, on the same build. The generated files
were committed as 8acfb35.

Release run of 1.1
~~~~~~~~~~~~~~~~~~

With those files committed (8acfb35), ``make signoff SIGNOFF_FLAGS=--release
SIGNOFF_JOBS=12 THREADS=8`` ran in a fresh clone of commit 8acfb35 beside the
folder that holds the locked limits, with no uncommitted change and
``build/`` pointing to an empty folder. It rebuilt both levels from the RTL,
ran the sign-off command on each with ``--release`` in the default folders,
and then every project check. It took 48 minutes, with a CI trial on the
machine for 12 of them, and ended with exit 0:

.. code-block:: text

   signoff run signoff/lcs_part.toml -j 12 --release
   PASS  lock    3 of 3 items passed
   PASS  record  21 of 21 items passed
   SIGNOFF PASS lcs_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff run signoff/lcs_top.toml -j 12 --release
   PASS  lock    3 of 3 items passed
   PASS  levels  1 of 1 items passed
   PASS  record  22 of 22 items passed
   SIGNOFF PASS lcs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

   floorplan: PASS, 0 checks failed                 (check-final, both levels)
   netlist: PASS, 0 checks failed                   (check-final, both levels)
   37 passed, 0 failed                              (scan-sim, with its faulty cases)
   3 passed, 0 failed                               (xcheck, with its faulty case)
   flat timing: PASS, 14 s
   VDD at 1.25 times  1.25 x (0.886 + 0.495) = 1.727% (at most 3%)  ok
   VSS at 1.25 times  1.25 x (0.806 + 0.356) = 1.452% (at most 3%)  ok
   mbist: routed netlists: PASS, 0 checks failed    (power-mbist, and mbist-final with five faulty macros)
   views-check: PASS, 180 s

Every figure equals that of the recorded run. Afterwards ``git status``
showed no file changed: ``runs/signoff.csv``, ``doc/power_figures.rst`` and
``runs/worst-paths.rst`` came out byte for byte as committed.

The same command then ran in the project's own checkout with 8acfb35 checked
out and ``build/`` pointing to an empty folder. It took 43 minutes with
nothing else on the machine, ended with exit 0, and gave the same verdicts:
``lock`` and ``record`` passed at both levels (21 and 22 items), ``levels``
at the top, SIGNOFF PASS ``lcs_part`` (29 passed) and ``lcs_top`` (30
passed), and every project check passed (flat timing in 15 s, views-check in
178 s). ``git status`` again showed no file changed.

First build of release 1.1: clean make signoff with the record
---------------------------------------------------------------

These runs describe the layouts of d288adf, which commit 0ce53cd first
released as 1.1. That build missed two of the release's power aims, and
release 1.1 now has the top's tree of ac3dfc5 (above).

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12 THREADS=8`` ran in a
fresh clone of commit d288adf, beside the folder that holds the locked
limits, with an empty build. It rebuilt both levels from the RTL to GDS, ran
the sign-off command on each with ``--record`` in the default folders, and
then every project check. It took 68 minutes, with nothing else on the
machine, and every step passed:

.. code-block:: text

   SIGNOFF PASS lcs_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lcs_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

   PASS  lock    3 of 3 items passed
   N/A   record  19 figures were written to runs/signoff.csv, not compared      (lcs_part; 20 for lcs_top)
   PASS  ir      drop/VDD 0.88629 % (at most 1), 6.2 mV at u_block_buffer.u_mem (8.36, 58.224)             lcs_part
                 drop/VSS 0.80557 % (at most 1), 5.64 mV at clkbuf_leaf_6_core_clk (26.46, 82.08)
   PASS  ir      drop/VDD 0.49143 % (at most 1), 3.44 mV at clkbuf_leaf_66_core_clk (364.716, 137.97)      lcs_top
                 drop/VSS 0.37486 % (at most 1), 2.62 mV at clkbuf_leaf_9_core_clk (219.186, 118.8)
   PASS  goals   die_area_um2 20407 (at most 20979); bench_block_cycles 8514 (at most 9000)             lcs_part
   PASS  goals   bench_block_cycles 8514 (at most 9000); die_area_um2 1.1862e+05 (at most 1.218e+05)   lcs_top

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lcs_part``
     - ``lcs_top``
   * - Setup slack, worst mode and corner
     - +46.1 ps
     - +162.4 ps
   * - Hold slack, worst mode and corner
     - +8.4 ps
     - +8.8 ps
   * - Clock latency, skew, slew at the slow corner
     - 218.8 ps, 22.6 ps, 24.9 ps
     - 441.8 ps, 18.1 ps, 30.3 ps
   * - Port skew
     - 12.2 ps
     - 7.4 ps
   * - Cells placed, utilization
     - 24,596, 56.2%
     - 21,154, 81.5% with the partitions and SRAMs
   * - Power at the workload, SRAM counts included
     - 21.74 mW
     - 91.68 mW with the four partitions
   * - Static drop, VDD and VSS (share 1.0% each)
     - 0.886% and 0.806%
     - 0.491% and 0.375%
   * - Lines, branches covered
     - 98.8%, 98.3%
     - 99.3%, 99.2%
   * - Mutants caught, all and control logic
     - 28 of 30, 18 of 20
     - 27 of 30, 17 of 20
   * - Router markers, DRC markers judged
     - 0, 0
     - 0, 0
   * - Block cycles
     - 8,514
     - 8,514

The project's checks in the same run, in ``make signoff`` order:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-final``
     - pass: utilization 56.2%, channels 9.912 um, SLVT 11.7% and 11.1%,
       flops behind gates 97.8% and 94.3%
   * - ``equiv-final``
     - both routed netlists equivalent to the RTL (9 s and 6 s)
   * - ``scan-sim``, ``xcheck``
     - pass (37 and 3 cases), each with its faulty cases failing as they
       should
   * - ``flat-timing``
     - pass in both modes at both corners; ``core_clk`` setup +39.9 ps, hold
       +8.2 ps; registers of both levels 404.7 to 436.2 ps at SS
   * - ``power``
     - power-sram, power-cells, power-ir and power-mbist passed (idle 6.5%,
       half 53.5%, rails at 1.25 times 1.722% VDD and 1.476% VSS)
   * - ``mbist-final``
     - pass: each macro type's fault read exactly its ``BIST_RESULT`` bit,
       and the good case 000
   * - ``views``
     - pass: every hand-off SDC plain, and all 24 read-backs within 0.01 ps
       of the sign-off runs (271 s)
   * - ``power-figures``, ``worst-paths``
     - wrote ``doc/power_figures.rst`` and ``runs/worst-paths.rst``

``make records-test`` then passed its 17 cases on the same build.

Release run of the first build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the figures of the clean run committed in ``runs/signoff.csv``
(0ce53cd), ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12 THREADS=8``
ran in the project's own checkout at commit 0ce53cd, with no uncommitted
change and ``build/`` pointing to an empty folder. It rebuilt both levels from
the RTL, ran the sign-off command on each with ``--release`` in the default
folders, and then every project check. It took 72 minutes, with a CI trial
on the machine for 16 of them, and ended with exit 0:

.. code-block:: text

   signoff run signoff/lcs_part.toml -j 12 --release
   PASS  lock    3 of 3 items passed
   PASS  record  21 of 21 items passed
   SIGNOFF PASS lcs_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff run signoff/lcs_top.toml -j 12 --release
   PASS  lock    3 of 3 items passed
   PASS  levels  1 of 1 items passed
   PASS  record  22 of 22 items passed
   SIGNOFF PASS lcs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

   floorplan: PASS, 0 checks failed                 (check-final, both levels)
   netlist: PASS, 0 checks failed                   (check-final, both levels)
   37 passed, 0 failed                              (scan-sim, with its faulty cases)
   3 passed, 0 failed                               (xcheck, with its faulty case)
   flat timing: PASS, 23 s
   VDD at 1.25 times  1.25 x (0.886 + 0.491) = 1.722% (at most 3%)  ok
   VSS at 1.25 times  1.25 x (0.806 + 0.375) = 1.476% (at most 3%)  ok
   mbist: routed netlists: PASS, 0 checks failed    (power-mbist, and mbist-final with five faulty macros)
   views-check: PASS, 244 s

Every figure equals that of the recorded run: the flow rebuilt the same
routed DEFs (the same digests in both runs' reports). Afterwards ``git
status`` showed one file changed, ``doc/power_figures.rst``, in the two
layout digests of its source table only. The GDS holds the time it was
written, so its digest differs between any two builds. Commit ddfe571 names
the runs by the routed DEF's digest instead; ``make power-figures`` then
wrote the same file byte for byte from the record build and the release
build, and ``make records-test`` passed its 17 cases. The release run was
not repeated after that commit.

Earlier record runs of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* **e079f32**, stopped in the project checks. Both levels passed, but the
  top's hold read +4.4 ps at FF, under the release's +7 ps, on a scan link
  that the flow read at +11.6 ps (runs/top-hold-buffers.rst). Commit c6993bb
  set the top's last hold repair to 17 ps; its clean record run was stopped
  in the top's sign-off when the drop analysis of runs/rails-drop.rst
  led to a new top.
* **1624a23**, complete, every step passing: partition +48.9 ps and +9.1 ps,
  top +126.5 ps and +10.5 ps, drops 0.888%/0.790% and 0.643%/0.496%. Its
  ``make power`` put idle at 6.8% (3.17 mW) and the top's clock tree at
  2.474 mW, which led to d288adf (runs/part-hold-buffers.rst,
  runs/power-1.1.rst).

Release 1.0
-----------

Clean make signoff with the record
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12 THREADS=8`` ran in a
fresh clone of commit 5635132 with an empty build. It rebuilt both levels from
the RTL to GDS, ran the sign-off command on each with ``--record``, in the
default folders, and then every project check. It took 95 minutes in all,
with a CI trial on the machine for the first 23 of them. Both levels passed:

.. code-block:: text

   SIGNOFF PASS lcs_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lcs_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

   PASS  ir      drop/VDD 0.764 % (at most 1), 5.35 mV at clkbuf_leaf_3_core_clk (26.19, 74.25)       lcs_part
                 drop/VSS 0.86557 % (at most 1), 6.06 mV at clkbuf_leaf_11_core_clk (30.726, 44.28)
   PASS  ir      drop/VDD 0.713 % (at most 1), 4.99 mV at clkbuf_leaf_12_core_clk (413.532, 177.93)    lcs_top
                 drop/VSS 0.59386 % (at most 1), 4.16 mV at clkbuf_leaf_5_core_clk (213.894, 122.58)
   PASS  levels  lcs_part: build/signoff/lcs_part/report.json says PASS                              lcs_top
   PASS  goals   die_area_um2 20978 (at most 20979); bench_block_cycles 8514 (at most 9000)          lcs_part

``lock`` was not applicable in the clone, which stands outside the folder that
holds the locked limits ("there is no ../shared/lock, so nothing was
compared"). The release runs below ran in the project's own checkout, where it
compares the limits. ``record`` wrote the figures to ``runs/signoff.csv`` and
compares nothing in a recording run. ``levels`` of the partition has no
hardened block below it.

A first attempt gave ``--record`` and ``--release`` together, which the
command refuses ("CI and releases compare figures with the record; write it in
a run of your own"), so the clean run above was started again from an empty
build without ``--release``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lcs_part``
     - ``lcs_top``
   * - Setup slack, worst mode and corner
     - +31.0 ps
     - +122.5 ps
   * - Hold slack, worst mode and corner
     - +7.3 ps
     - +9.0 ps
   * - Clock latency, skew, slew at the slow corner
     - 222.9 ps, 24.6 ps, 30.4 ps
     - 469.5 ps, 17.4 ps, 24.8 ps
   * - Port skew
     - 11.6 ps
     - 6.8 ps
   * - Cells placed, utilization
     - 26,909, 55.6%
     - 20,966, 81.3% with the partitions and SRAMs
   * - Power at the workload, SRAM counts included
     - 21.71 mW
     - 91.54 mW with the four partitions
   * - Static drop, VDD and VSS (share 1.0% each)
     - 0.764% and 0.866%
     - 0.713% and 0.594%
   * - Lines, branches covered
     - 98.8%, 98.3%
     - 99.3%, 99.2%
   * - Mutants caught, all and control logic
     - 28 of 30, 18 of 20
     - 27 of 30, 17 of 20
   * - Router markers, DRC markers judged
     - 0, 0
     - 0, 0
   * - Block cycles
     - 8,514
     - 8,514

The partition's layout is the same as in the runs of 21 December (the same
final DEF), so its figures repeat; only its bench, which now holds the new
port tests, moved its bench times. The top's layout is new: acknowledged
crossings in the RTL, the hold fixes of runs/top-hold-buffers.rst and a buffer
on every port.

The project's checks in the same run, in ``make signoff`` order:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-final``
     - pass: utilization 55.6%, channels 9.936 um, SLVT 9.5% and 8.8%, flops
       behind gates 97.8% and 94.3%
   * - ``equiv-final``
     - both routed netlists equivalent to the RTL
   * - ``scan-sim``, ``xcheck``
     - pass, each with its faulty cases failing as they should
   * - ``flat-timing``
     - pass in both modes at both corners; ``core_clk`` setup +24.6 ps, hold
       +8.1 ps; registers of both levels 421.3 to 461.9 ps at SS
   * - ``power``
     - power-sram, power-cells and power-ir passed (idle 6.1%, half 53.3%,
       rails at 1.25 times 1.846% VDD and 1.824% VSS); power-mbist failed
   * - ``mbist-final``
     - failed
   * - ``views``
     - pass: every hand-off SDC plain, and all 24 read-backs within 0.01 ps of
       the sign-off runs
   * - ``power-figures``
     - wrote ``doc/power_figures.rst``

The two memory-test targets failed on their own script, not on the design.
The bench had come to print "memory test done N ns after its start", which the
script did not read, so it found no end to any test although every simulation
passed with ``BENCH PASS``. Commit a5d3a6e reads the present message. On the
same routed netlists, in the same clone, ``make mbist-final`` then passed all
six cases (each macro type's fault read exactly its ``BIST_RESULT`` bit, and
the good case 000), ``make power-mbist`` passed, and a case list with a wrong
expectation failed.

Release run
~~~~~~~~~~~

With the figures of the clean run committed in ``runs/signoff.csv`` (9f8a58e)
and the memory-test script mended, ``make signoff SIGNOFF_FLAGS=--release
SIGNOFF_JOBS=12 THREADS=8`` ran in the project's own checkout at commit
6039cbe, with no uncommitted change and ``build/`` pointing to an empty
folder. It rebuilt both levels from the RTL, ran the sign-off command on each
with ``--release``, in the default folders, and then every project check. It
took 95 minutes, with nothing else on the machine, and ended with exit 0:

.. code-block:: text

   signoff run signoff/lcs_part.toml -j 12 --release
   SIGNOFF PASS lcs_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff run signoff/lcs_top.toml -j 12 --release
   SIGNOFF PASS lcs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

   PASS  lock    files: 0 of 2 locked files are missing or changed
   PASS  record  bench_block_cycles: 8514, recorded as 8514 (within 170); 0 recorded figures were not measured
   PASS  levels  lcs_part: build/signoff/lcs_part/report.json says PASS

Here ``lock`` compared the limits with the locked ones, and ``record`` held
every figure to the recorded run within its 2%. Every figure equals that of
the recorded run: the flow rebuilt the same layouts at 8 threads. The project
checks all passed:

.. code-block:: text

   floorplan: PASS, 0 checks failed                 (check-final, both levels)
   netlist: PASS, 0 checks failed                   (check-final, both levels)
   equivalence: PASS in 9 s / in 7 s                (equiv-final)
   37 passed, 0 failed                              (scan-sim, with its faulty cases)
   3 passed, 0 failed                               (xcheck, with its faulty case)
   flat timing: PASS, 28 s
   VDD at 1.25 times  1.25 x (0.764 + 0.713) = 1.846% (at most 3%)  ok
   VSS at 1.25 times  1.25 x (0.866 + 0.594) = 1.824% (at most 3%)  ok
   mbist: routed netlists: PASS, 0 checks failed    (power-mbist, and mbist-final with five faulty macros)
   views-check: PASS, 395 s

This is the run that signs off both levels: one ``make signoff`` from a clean
checkout with SIGNOFF PASS at both levels and every project script passing.

Earlier recorded runs
~~~~~~~~~~~~~~~~~~~~~

The layouts of commit 6f715e9 were recorded on 21 December with the drop
shares then in force, 0.5% in the partition and 1.5% at the top. The
partition was open on its drop (0.765% and 0.867%) and the top on ``levels``,
with setup +31.0 ps and +113.4 ps and hold +7.3 ps and +5.6 ps. A clean
``make signoff`` of that commit took 183 minutes and repeated those figures.

Release 1.3 record run
----------------------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12 THREADS=8`` of commit
de23fa2 in a fresh clone beside the locked limits, with ``build/`` pointing
to an empty folder, on 22 December, about 50 minutes, exit 0. It wrote
``runs/signoff.csv``, ``runs/worst-paths.rst`` and ``doc/power_figures.rst``
(the last generated again from the same run's files by the generator of the
next commit, which gives the spares' leakage in uW). Excerpt of its log:

.. code-block:: text

   SIGNOFF PASS lcs_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lcs_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   floorplan: PASS, 0 checks failed        (both levels, routed)
   netlist: PASS, 0 checks failed          (both levels, routed)
   equivalence: PASS                       (both routed netlists)
   37 passed, 0 failed                     (scan-sim)
   3 passed, 0 failed                      (xcheck)
   flat timing: PASS, 14 s                 (core_clk setup +32.5 ps, hold +4.5 ps at FF)
   mbist: routed netlists: PASS, 0 checks failed
   2 passed, 0 failed                      (header-netlist)
   views-check: PASS, 185 s
   hold_gap: gap 2.03 ps

Figures: partition setup +41.97 ps, hold +7.298 ps, 21.85 mW, 24,903 cells;
top setup +162.71 ps, hold +9.288 ps, 91.74 mW, 20,562 cells. Flat hold at
FF (+4.5 ps) missed the +7 ps floor. The release run of f46cfe6 (README,
"Releases") repeated these figures; the second record run below supersedes
both.

Release 1.3 record run with the flat input margin
-------------------------------------------------

The same command on commit f2fe590, which gives the top's ``core_clk``
inputs 10 ps more hold in its last repair (runs/top-hold-r7.rst), in a fresh
clone beside the locked limits with ``build/`` pointing to an empty folder,
on 22 December from 17:21 to 18:12 (51 minutes), exit 0. It wrote
``runs/signoff.csv``, ``runs/worst-paths.rst`` and ``doc/power_figures.rst``;
``make picture`` drew ``doc/images/lcs_top.png`` from its routed GDS.
Excerpt of its log:

.. code-block:: text

   SIGNOFF PASS lcs_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lcs_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   floorplan: PASS, 0 checks failed        (both levels, routed)
   netlist: PASS, 0 checks failed          (both levels, routed)
   equivalence: PASS in 5 s / PASS in 4 s  (both routed netlists)
   37 passed, 0 failed                     (scan-sim)
   3 passed, 0 failed                      (xcheck)
   flat timing: PASS, 18 s                 (core_clk setup +32.5 ps at SS, hold +7.8 ps at FF)
   ir: PASS, 0 checks failed               (1.792% VDD, 1.423% VSS at 1.25 times)
   mbist: routed netlists: PASS, 0 checks failed
   2 passed, 0 failed                      (header-netlist)
   views-check: PASS, 220 s
   hold_gap: gap 0.07 ps

Figures: partition as in the run of de23fa2 (setup +41.97 ps, hold +7.298
ps, 21.85 mW, 24,903 cells, the same DEF); top setup +131.1 ps, hold +9.288
ps, 91.74 mW, 20,563 cells.

Release run of 764cf36
~~~~~~~~~~~~~~~~~~~~~~

``make signoff SIGNOFF_FLAGS=--release`` in a clean checkout of 764cf36
(the commit that records the run above) with ``build/`` pointing to an empty
folder, on 22 December, 3,288 s, exit 0. A CI trial ran beside it for its
first 13 minutes and a rebuild of a8817fc from its fifth minute on. Excerpt of its
log:

.. code-block:: text

   SIGNOFF PASS lcs_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lcs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  record       21 of 21 items passed   (lcs_part)
   PASS  record       22 of 22 items passed   (lcs_top)
   equivalence: PASS in 7 s / PASS in 4 s
   37 passed, 0 failed                     (scan-sim)
   3 passed, 0 failed                      (xcheck)
   flat timing: PASS, 21 s                 (core_clk setup +32.5 ps at SS, hold +7.8 ps at FF)
   mbist: routed netlists: PASS, 0 checks failed
   2 passed, 0 failed                      (header-netlist)
   views-check: PASS, 259 s
   hold_gap: gap 0.07 ps

Afterwards ``git status`` showed no file changed: the generated records
(``runs/signoff.csv``, ``runs/worst-paths.rst``, ``doc/power_figures.rst``)
came out as committed.

Release 1.4 record run of 4e3147a
---------------------------------

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of 4e3147a beside
the locked limits, ``build/`` pointing to an empty folder, on 23 December,
4,907 s, exit 0, with a CI trial beside it. The runs of 48e144c, 1e7749c and
4870a42 that came before it are in runs/top-mends-1.4.rst. Excerpt of its
log:

.. code-block:: text

   SIGNOFF PASS lcs_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lcs_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   flops behind gates       93.7% (4576 of 4885, at least 92%)   (lcs_top)
   equivalence: PASS in 7 s / PASS in 5 s
   37 passed, 0 failed                     (scan-sim)
   3 passed, 0 failed                      (xcheck)
   flat timing: PASS, 40 s                 (core_clk setup +32.5 ps at SS, hold +9.1 ps at FF)
   ir: PASS, 0 checks failed               (1.711% VDD, 1.351% VSS at 1.25 times)
   mbist: routed netlists: PASS, 0 checks failed
   views-check: PASS, 363 s
   hold_gap: gap 0.67 ps

Figures: partition as in release 1.3 (setup +41.97 ps, hold +7.298 ps,
21.85 mW, 24,903 cells); top setup +134.7 ps, hold +9.1 ps, 91.77 mW,
20,335 cells. The run wrote ``runs/signoff.csv``, ``runs/worst-paths.rst``
and ``doc/power_figures.rst``, committed in e9857ec.

Release run of 2a97a07
~~~~~~~~~~~~~~~~~~~~~~

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12 THREADS=8`` in a
fresh clone of 2a97a07 beside the locked limits (the record of the run
above, with release 1.2's ECO files kept in ``eco/group_exponents/``, which
no build reads), ``build/`` pointing to an empty folder, on 23 December,
5,616 s, exit 0, with nothing else running on the machine. Excerpt of its
log:

.. code-block:: text

   SIGNOFF PASS lcs_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lcs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  record       21 of 21 items passed   (lcs_part)
   PASS  record       22 of 22 items passed   (lcs_top)
   equivalence: PASS in 12 s / PASS in 10 s
   37 passed, 0 failed                     (scan-sim)
   3 passed, 0 failed                      (xcheck)
   flat timing: PASS, 56 s                 (core_clk setup +32.5 ps at SS, hold +9.1 ps at FF)
   ir: PASS, 0 checks failed               (1.711% VDD, 1.351% VSS at 1.25 times)
   mbist: routed netlists: PASS, 0 checks failed
   2 passed, 0 failed                      (header-netlist)
   views-check: PASS, 476 s
   hold_gap: gap 0.67 ps

Afterwards ``git status`` showed no file changed: the generated records
came out as committed, and the figures equal the record run's.
