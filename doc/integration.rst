Frigate-LCS integration notes
=============================

``lcs_top`` is the leakage-path sounder of the radio chip, delivered as one
hard macro of 493.56 x 246.78 um in ASAP7. It contains four copies of the
hardened partition ``lcs_part`` in a 2 x 2 cluster on its west side, 45 SRAM
macros and the top logic in the strip east of the cluster. It uses the metal
layers M1 to M7 and takes its supply on M7 straps. You place it as a block,
connect three clock domains, the receive and probe streams, the matrix port
and the register port, and feed its M7 straps from the bumps. What is seen at
the ports and in the registers is given in the interface specification, which
these notes do not repeat.

The design is not signed off yet. The figures below come from the recorded
sign-off runs of 21 Dec 2026 (``runs/signoff-record.rst``, ``runs/signoff.csv``)
and from the project's own checks made on the same layouts, and each table
names the run it comes from. The kit's SRAM views are typical-only, so every
figure that rests on them, or on a partition's abstract, is marked as an
estimate.

Hand-off views
--------------

``make views`` collects the views of both levels from the routed builds into
``build/handoff/lcs_top/`` and ``build/handoff/lcs_part/``. You need both
folders, because the top's netlist and parasitics stop at the four partition
instances.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - View
     - File
     - Contents
   * - Layout
     - ``final.gds``
     - Merged layout of the level. The top's holds the partitions' layout.
       The kit's SRAMs have no layout, so their cells are empty.
   * - Abstract
     - ``lcs_top.lef``, ``lcs_part.lef``
     - Outline, signal pins, supply pins, and obstructions over the whole
       outline on every layer the level uses (M1 to M7 for the top)
   * - Timing
     - ``NAME_slow.lib``, ``NAME_typical.lib``, ``NAME_fast.lib``
     - Timing models at the three corners, on the extracted parasitics, with
       the clock insertion delay inside. They hold no power data.
   * - Netlist
     - ``final.v``
     - Routed netlist of the level
   * - Parasitics
     - ``final.spef``
     - Parasitics of the level, one file for all corners
   * - Constraints
     - ``NAME.func.sdc``, ``NAME.shift.sdc``
     - The level's constraints of the functional and the scan shift mode, as
       signed off

The kit's extraction rules hold one model, so one SPEF serves the slow, the
typical and the fast corner alike. The sign-off runs note the same for their
corners.

The views were checked as follows.

* The recorded top run read the partition's LEF, GDS and three Liberty views,
  which are byte for byte the files in ``build/handoff/lcs_part/``. Its
  ``macros``, ``sdc`` and ``slack`` checks passed in both modes at the slow,
  typical and fast corners, timing the partitions through those Liberty views.
  Flat timing of both levels (``make flat-timing``) confirmed the sum, with
  setup +24.6 ps and hold +1.8 ps on ``core_clk``.
* The sign-off command's ``rebuilt`` check was not applicable in the recorded
  runs, because the project commits no views for it to compare. Instead, a
  clean rebuild from a fresh clone (``make signoff`` then ``make views``,
  ``runs/signoff-record.rst``) gave the same sign-off figures and final
  databases of the same size.
* ``make views-check`` reads each hand-off SDC back against the level's
  routed database and compares the slacks with those of the recorded sign-off
  runs. It is being added now, and its result is to be confirmed by its first
  run.

Pins
----

Signal pins sit on three edges of the top region, in the 50 um channel between
the two columns of matrix macros (x = 411.3 to 459.3 um) on the north and
south edges, and between the matrix macros (y = 88.0 to 158.8 um) on the east
edge. The west edge belongs to the partitions and carries no pins. The table
counts the pins of the routed layout (``build/lcs_top/final.def``) and agrees
with the placement script ``flow/lcs_top/floorplan.tcl``.

.. list-table::
   :header-rows: 1
   :widths: 34 12 10 10 34

   * - Interface
     - Edge
     - Layer
     - Pins
     - Span (um)
   * - Receive stream (``rx_``)
     - south
     - M5
     - 131
     - x 411.4 to 459.3
   * - Probe chips (``probe_``)
     - south
     - M5
     - 34
     - x 421.4 to 427.8
   * - ``dfe_clk``, ``dfe_rst_n``
     - south
     - M5
     - 2
     - x 421.2 to 421.3
   * - Register port (``csr_``)
     - north
     - M5
     - 73
     - x 414.5 to 422.0
   * - Slot trigger
     - north
     - M5
     - 1
     - x 424.2
   * - ``reg_clk``, ``reg_rst_n``
     - north
     - M5
     - 2
     - x 422.1 to 422.2
   * - Scan (``scan_en``, ``scan_in``, ``scan_out``)
     - north
     - M5
     - 61
     - x 411.4 to 459.3
   * - Matrix port (``mat_``)
     - east
     - M4
     - 67
     - y 140.1 to 158.7
   * - ``core_clk``, ``core_rst_n``
     - east
     - M4
     - 2
     - y 128.2 to 135.3
   * - Total
     -
     -
     - 373
     -

The abstract obstructs M1 to M7 over the whole outline, so the chip routes
over the block on M8 and above only.

Supply connection
-----------------

The block's supply pins are its M7 straps. Each net has 47 straps, 0.544 um
wide, running the full height of the block: 46 on a 10.8 um pitch (VDD from x
= 2.368 um, VSS from x = 1.728 um) and one pair in the channel between the
western and eastern partitions (VDD at x = 181.76 um, VSS at x = 182.40 um).
The M1, M2, M5 and M6 shapes that the abstract also lists under VDD and VSS
are the ends of the block's own rails where they meet its outline. Your grid
meets the block on M7 only, through vias from M8.

The drop figures assume the package's bumps on a 50 um grid, offset 25 um
from the block's south-west corner, with VDD and VSS in a checkerboard. Each
bump feeds the M7 straps under a 20 um square centred on it, which gives
10 x 5 = 50 bumps over the block. The top's sign-off run takes those squares
as ideal supplies (423 VDD and 450 VSS points). If your bumps or your grid
above M7 feed the straps at other places, the block's drop figures no longer
hold and must be run again on your feed points.

The static drop limit of 3% of the supply per rail at 1.25 times full-load
power is shared between the levels, because their drops add.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Part of the supply path
     - At full load
     - At 1.25 times full load
   * - Partition grid, M1 to M6
     - 1.0%
     - 1.25%
   * - Top grid, M7 and the top's own rails
     - 1.0%
     - 1.25%
   * - Both levels of the block
     - 2.0%
     - 2.5%
   * - Left for the bumps and your grid down to the M7 straps
     - 0.4%
     - 0.5%
   * - Limit
     -
     - 3%

The shares are the specification's, and the last line is what they leave of
the 3%. At the 0.7 V typical supply, 0.5% is 3.5 mV. The measured drops of
each level and their sum at 1.25 times are in `Static drop`_ below.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 14 12 14 46

   * - Clock
     - Frequency
     - Pin edge
     - Reset
     - Logic and ports
   * - ``core_clk``
     - 1.125 GHz
     - east
     - ``core_rst_n``
     - Partitions, sequencer, matrix store, matrix port
   * - ``dfe_clk``
     - 491.52 MHz
     - south
     - ``dfe_rst_n``
     - Probe generator, delay line, receive ingest, slot trigger
   * - ``reg_clk``
     - 200 MHz
     - north
     - ``reg_rst_n``
     - Register port

The three clocks are asynchronous to each other. Every crossing inside the
block is a held register behind a toggle synchronizer, and each domain's reset
state is synchronized into the other two.

.. The specification's "Clocks and resets" is being extended to allow any
   ratio of the three clocks. Bring the paragraph above in line with it once it
   says so, and drop the clock-ratio item under Known limits.

The resets are active low and asynchronous at the pins, and each passes
through a reset synchronizer of its own domain. Each may be asserted and
released at any time and in any order, independently of the other two. A
reset must be held for at least 4 cycles of its own clock while that clock
runs. Keep ``core_clk`` running through ``core_rst_n`` and for at least 16
cycles after it, because the partitions reset synchronously and their clock
gates open only in that time.

No start order is required. A sequence that works from power-up is:

#. Start all three clocks.
#. Assert all three resets, and hold each for at least 4 cycles of its clock.
#. Release the resets in any order. A register access may start in the first
   ``reg_clk`` cycle after ``reg_rst_n`` is released.
#. Read ``STATUS`` until ``dfe_in_reset`` (bit 10) and ``core_in_reset`` (bit
   11) are both clear. An ``arm`` before that is refused and sets
   ``arm_refused``.
#. Write the configuration, then ``CONTROL.arm``, and raise ``slot_trigger``.

A reset of any one domain later ends a run, and the block holds the ports of
that domain quiet, as the specification's "Resets of one domain" gives in
full. The timing views carry the clock insertion delay of each pin. For
``core_clk`` it is 403.4 ps at the slow corner, with 24.0 ps of skew (recorded
sign-off run of 21 Dec, ``runs/signoff-record.rst``).

Port budgets
------------

The budgets are the external delays that the signed-off constraints allow at
each port (``constraints/lcs_top.func.sdc``). An input budget is the time after
the clock edge by which your logic must present the input. An output budget
is the time that the block leaves to your logic before the next edge. Both
count from the mean arrival of the clock at the block's registers, and every
minimum is 0 ps, so the block itself closes hold at its ports.

.. list-table::
   :header-rows: 1
   :widths: 26 16 10 16 16 16

   * - Interface
     - Clock
     - Edge
     - Input budget
     - Output budget
     - Mode
   * - Receive stream
     - ``dfe_clk``
     - south
     - 900 ps
     - 900 ps (``rx_tready``)
     - ``func``
   * - Probe chips
     - ``dfe_clk``
     - south
     -
     - 800 ps
     - ``func``
   * - Slot trigger
     - ``dfe_clk``
     - north
     - 400 ps
     -
     - ``func``
   * - Register port
     - ``reg_clk``
     - north
     - 2.0 ns
     - 2.0 ns
     - ``func``
   * - Matrix port
     - ``core_clk``
     - east
     - 400 ps (``mat_ready``)
     - 400 ps
     - ``func``
   * - Scan data
     - clock of each chain, 100 MHz
     - north
     - 3.0 ns
     - 3.0 ns
     - ``shift``

In the recorded sign-off run the top met every budget in ``func`` at the slow,
typical and fast corners. The worst output path was ``mat_last``, with
+329.7 ps of setup slack at the slow corner (recorded sign-off run of 21 Dec,
``runs/signoff-record.rst``). ``scan_en`` is held low in ``func``. The three
resets are bounded to 888 ps (``core_rst_n``) and 2 ns (the other two) from
the pin to their synchronizers and have no hold check.

The matrix port needs no backpressure inside the block, but a matrix is stored
only after the previous one has been read to its ``mat_last`` beat. At full
load your reader must accept a beat in at least 12% of the ``core_clk`` cycles
on average, or matrices are discarded and counted in ``OVERRUN_COUNT`` (the
plan's "Sweep and readout").

Power states and figures
------------------------

The block has three power states that you choose through the register port.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - State
     - How you reach it
     - What runs
   * - Idle
     - ``CONTROL.arm``, no trigger yet
     - Top clock trees up to their gates, the chip counter and the
       synchronizers. Partition clocks stopped, no SRAM enabled.
   * - Half
     - ``ANT_MASK`` with two groups enabled (for example 0x3), during a run
     - Two partitions and the top. The other two partitions' clocks are
       stopped from the next probe period on.
   * - Full load
     - All four groups, all 16 probes at 512 chips, readout running
     - Everything

The specification limits standard-cell power to 15% of full load in idle and
60% with half the antennas, with no SRAM enabled in idle and the accumulator
banks enabled in at most 8% of full-load cycles. The figures below are
generated from the recorded runs by ``scripts/power_figures.py``.

.. include:: power_figures.rst

Memory test
-----------

A March C- test covers all 45 SRAMs. You start and read it over the register
port.

#. Make sure that the sounder is neither armed nor running, the core logic is
   idle, every stored matrix has been read, and no domain is in reset.
   Otherwise the start is refused and sets ``STATUS.bist_refused`` (bit 7).
#. Write 0x4 (``bist_start``) to ``CONTROL`` (0x01).
#. Poll ``STATUS`` (0x02). ``bist_busy`` (bit 4) is set while the test runs,
   and ``bist_done`` (bit 5) when it has finished.
#. Read ``bist_fail`` (bit 6) and then ``BIST_RESULT`` (0x09).

.. list-table:: ``BIST_RESULT``
   :header-rows: 1
   :widths: 20 80

   * - Bit
     - Set when
   * - 3:0
     - Bit ``p`` set: a macro of partition ``p`` failed
   * - 7:4
     - Bit ``4 + k`` set: matrix macro ``k`` failed
   * - 8
     - The delay line failed

While the test runs, ``arm`` is refused and triggers are ignored. The test
leaves no matrix stored, and a run can be armed as usual after it. On the
routed netlists the test finished 6.1 us after the testbench began to poll
``STATUS``, which it does every 2 us, so this is a coarse figure (``make
power-mbist``, ``build/power/mbist/final/sim.log``).

Scan
----

The block has 30 mux-D scan chains. Each chain is clocked by one clock only,
is stitched by location, and never ends on a synchronizer's first stage. The
lengths below are those traced in the routed netlists by ``make scan-sim``
(``build/scan_sim/top/trace.log``).

.. list-table::
   :header-rows: 1
   :widths: 18 22 18 18 24

   * - Chains
     - Logic
     - Clock
     - Flops each
     - Polarity
   * - 0 to 23
     - Partition ``k/6``, six chains each
     - ``core_clk``
     - 826, and 822 for 5, 11, 17, 23
     - not inverting
   * - 24, 25
     - Top
     - ``core_clk``
     - 753
     - inverting
   * - 26
     - Top
     - ``core_clk``
     - 752
     - not inverting
   * - 27, 28
     - Top
     - ``dfe_clk``
     - 1,122
     - not inverting
   * - 29
     - Top
     - ``reg_clk``
     - 204
     - not inverting

The chains hold 24,514 flops. An inverting chain delivers the complement of
the bits shifted in. In the ``shift`` mode ``scan_en`` is high, every clock
runs at 100 MHz and the resets are released. The longest chain then loads in
1,122 cycles, 11.2 us. Clock gates take ``scan_en`` as their test enable, so
every flop shifts. ``make scan-sim`` shifts a 128-bit pattern through all 30
chains of the routed netlists at once, with all three clock pins on one 100 MHz
clock, and all 30 chains passed. It also cuts one link of partition chain 2
and checks that exactly that chain fails.

Known limits
------------

This section lists what you must allow for. The open items of the README give
the current state.

* Neither level is signed off yet. The partition's recorded run judged its
  drop against the share that held then (0.5%). The top's ``levels`` check
  waits for a passing run of the partition.
* SRAM timing, power and drop rest on the kit's typical-only views and are
  estimates. Constraints derate SRAM delays by 10% instead of 5% for this. The
  SRAM cells of the GDS are empty.
* The Liberty views hold no power data. Use the figures above.
* The hand-off SDC files source ``/opt/signoff/sdc.tcl`` for the procedure
  ``at_mean_arrival``, which places each budget at the mean clock arrival at
  the registers. Outside the sign-off installation you must replace those
  lines with your own reference clocks.
* A command that meets a DFE reset within about three register cycles can be
  lost without a refusal flag.
* The command crossing relies on a clock ratio of at least 2.4.
* Only one probe period at a time can wait for its exponent.
* A trigger in the same cycle as its ``arm``, and a stop that meets a trigger,
  are not tested from the ports.
* Only exponents up to 6 have been exercised, since 16 needs a period of 2^18
  chips.
