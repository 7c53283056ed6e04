Frigate-LCS integration notes
=============================

``lcs_top`` is the leakage-path sounder of the radio chip, delivered as one
hard macro of 487.08 x 243.54 um in ASAP7. It contains four copies of the
hardened partition ``lcs_part`` in a 2 x 2 cluster on its west side, 45 SRAM
macros and the top logic in the strip east of the cluster. It uses the metal
layers M1 to M7 and takes its supply on M7 straps. You place it as a block,
connect three clock domains, the receive and probe streams, the matrix port
and the register port, and feed its M7 straps from the bumps. What is seen at
the ports and in the registers is given in the interface specification, and
these notes repeat only what you need to bring the block up.

These notes describe release 1.4. It mends three faults of release 1.3's
top and times ``scan_en`` in the shift mode, with the top laid out again and
the partition unchanged; release 1.3 was a base-layer revision of both
levels with release 1.2's group exponents in the sources and spare cells in
both levels for metal-only fixes. Release 1.4's figures come from the clean
``make signoff SIGNOFF_FLAGS=--record`` of commit 4e3147a in a fresh clone,
whose whole
sign-off runs gave SIGNOFF PASS for ``lcs_part`` and ``lcs_top`` and were
recorded (``runs/signoff-record.rst``, ``runs/signoff.csv``), and from the
project's power, scan, memory-test, flat-timing, hold-gap and hand-off checks
of the same run; the README gives the verdicts of the release run. Each
figure names its run. The kit's SRAM views are typical-only, so every figure
that rests on them, or on a partition's abstract, is an estimate.

Group exponents for the canceller
---------------------------------

Release 1.2 reports each antenna group's own exponent ``e_p`` in header bits
63:32 beside the shared exponent ``E`` (interface specification, "Matrix
port"). Release 1.1 sends zero there. Nothing else at the ports or in the
registers changes, so a canceller that reads ``E`` alone works with either
release.

A group's entries are stored as ``sat16((v + h) >> E)``, like every other
group's, but their largest component is only about ``2^(15 + e_p - E)``. The
canceller can read the state of each group from one header:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Header shows
     - Meaning for group ``p``
   * - mask bit ``8 + p`` clear
     - The group was disabled for the period. ``e_p`` is 0 and its 1,024
       data beats are zero.
   * - ``e_p = E``
     - The group holds the period's largest peak and uses the full 16 bits.
   * - ``0 < e_p < E``
     - The group's coupling is weaker by about ``E - e_p`` bits, and its
       entries keep ``15 + e_p - E`` bits of resolution above the rounding.
   * - ``e_p = 0`` with the mask bit set, ``E`` large
     - The group's peak lies below 2^15: a weak or blocked path. With ``E``
       of 15 or more its entries round to zero or one step, and should not be
       used to update the canceller.

To rescale a group to its own range, shift its entries left by ``E - e_p``
before use, or keep ``E - e_p`` as the group's confidence. Because ``E`` equals
the largest field whenever any group is enabled, a header with ``E > 0`` and
all four fields zero comes from release 1.1.

Hand-off views
--------------

``make views`` writes the views of both levels into ``build/handoff/lcs_top/``
and ``build/handoff/lcs_part/``. You need both folders, because the top's
netlist and parasitics stop at the four partition instances. In the table
``LEVEL`` is ``lcs_top`` or ``lcs_part``.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - View
     - File
     - Contents
   * - Layout
     - ``LEVEL.gds``
     - Merged layout of the level. The top's holds the partitions' layout.
       The kit's SRAMs have no layout, so their cells are empty.
   * - Netlist
     - ``LEVEL.v``
     - Routed netlist of the level
   * - Abstract
     - ``LEVEL.lef``
     - Outline, signal pins, supply pins, and obstructions over the whole
       outline on every layer the level uses (M1 to M7 for the top)
   * - Timing
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - Timing models at the three corners, on the flow's own extracted
       wires, with the clock insertion delay inside. They hold no power data.
   * - Parasitics
     - ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``
     - Parasitics of the routed level, the same values in all three files
   * - Constraints
     - ``LEVEL.MODE.CORNER.sdc`` for the modes ``func`` and ``shift`` at the
       corners ``slow``, ``typical`` and ``fast``, six files
     - The level's constraints as the timer holds them on the routed
       netlist
   * - Spare map
     - ``LEVEL.spares.csv``
     - Every spare cell of the level: name, cell, lower-left corner in um,
       orientation and the clock of its cluster's flop and clock gate
       (see "Metal-only fixes")

The SPEF is extracted by OpenROAD from the routed DEF with the kit's
extraction rules and the kit's via resistance, which its technology LEF
leaves out. For the partition it is the same, line for line, as the SPEF
that sign-off extracts for itself. The kit has one rule set, so the slow,
typical and fast files hold the same parasitics, and each begins with one
comment line that names its corner.

Each SDC file is self-contained. The timer reads the project's constraints
of the mode on the routed netlist and its parasitics and writes them back.
Every port delay then keeps its reference register (``-reference_pin``), the
register nearest the mean clock arrival at that corner. That register can
differ from one corner to the next, which is why there is one file for each
mode and corner. ``make views`` fails if a file sources
another one or holds anything but SDC commands on design objects. Times are
in picoseconds and loads in femtofarads, the units of the kit's Liberty.

``make views`` also writes copies of the kit's sequential libraries into
``build/handoff/liberty/`` (``scripts/kit_liberty.py``), which leave out only
the condition on the clock gates' falling clock arc. If you time the block
with the kit's own libraries, note that in the ``shift`` mode a timer that
cannot resolve that condition drops the arc and times the registers behind
the gates differently from sign-off, so use these copies or a timer that
resolves the condition.

The views were checked as follows.

* ``make views-check``, which ``make views`` runs last, reads each level in
  each mode at each corner back in a fresh session from the hand-off folder,
  the kit's libraries and the copies above. It fails if any driver with a
  load lacks parasitics, and it holds the worst setup and hold slack to
  those of the level's sign-off run within 1 ps. In the clean ``make
  signoff --record`` of 4e3147a all 12 comparisons of each level read back
  within 0.01 ps of their sign-off runs.
* The top's sign-off run times the partitions through the partition's GDS,
  LEF and three Liberty views in ``build/lcs_part/``, of which the hand-off
  files are copies. In the recorded top run its ``macros``, ``sdc`` and
  ``slack`` checks passed in both modes at the slow, typical and fast
  corners. Flat timing of both levels (``make flat-timing``) confirmed the
  sum on ``core_clk``, with setup +32.5 ps at the slow corner and hold
  +7.8 ps at the fast one (a scan link into ``u_seq.peak_exp_q[0][3]``).
* The sign-off command's ``rebuilt`` check was not applicable in the recorded
  runs, because the project commits no views for it to compare. Instead, a
  clean rebuild from a fresh clone (``make signoff`` then ``make views``,
  ``runs/signoff-record.rst``) gave the same sign-off figures and final
  databases of the same size.

Pins
----

Signal pins sit on three edges of the top region, in the 50 um channel between
the two columns of matrix macros on the north and south edges, and between the
matrix macros on the east edge. The west edge belongs to the partitions and
carries no pins. The floorplan (``flow/lcs_top/floorplan.tcl``) confines each
group to the range in the table. The position of each pin within its range
follows the netlist, so take the exact positions from the hand-off LEF.

.. list-table::
   :header-rows: 1
   :widths: 34 12 10 10 34

   * - Interface
     - Edge
     - Layer
     - Pins
     - Range (um)
   * - Receive stream (``rx_``)
     - south
     - M5
     - 131
     - x 411.3 to 459.3
   * - Probe chips (``probe_``)
     - south
     - M5
     - 34
     - x 411.3 to 459.3
   * - ``dfe_clk``, ``dfe_rst_n``
     - south
     - M5
     - 2
     - x 411.3 to 459.3
   * - Register port (``csr_``)
     - north
     - M5
     - 73
     - x 411.3 to 459.3
   * - Slot trigger
     - north
     - M5
     - 1
     - x 411.3 to 459.3
   * - ``reg_clk``, ``reg_rst_n``
     - north
     - M5
     - 2
     - x 411.3 to 459.3
   * - Scan (``scan_en``, ``scan_in``, ``scan_out``)
     - north
     - M5
     - 61
     - x 411.3 to 459.3
   * - Matrix port (``mat_``)
     - east
     - M4
     - 67
     - y 88.0 to 158.8
   * - ``core_clk``, ``core_rst_n``
     - east
     - M4
     - 2
     - y 88.0 to 158.8
   * - Total
     -
     -
     - 373
     -

The abstract obstructs M1 to M7 over the whole outline, so the chip routes
over the block on M8 and above only.

Supply connection
-----------------

The block's supply pins are its M7 straps. Each net has 90 straps, 0.544 um
wide, running the full height of the block on a 5.4 um pitch, with left
edges from x = 2.368 um (VDD) and x = 1.728 um (VSS).
The M1, M2, M5 and M6 shapes that the abstract also lists under VDD and VSS
are the ends of the block's own rails where they meet its outline. Your grid
meets the block on M7 only, through vias from M8.

The drop figures assume the package's bumps on a 50 um grid, offset 25 um
from the block's south-west corner, with VDD and VSS in a checkerboard. Each
bump feeds the M7 straps under a 20 um square centred on it, which gives
10 x 5 = 50 bumps over the block. The top's recorded sign-off run takes those
squares as ideal supplies (837 VDD and 846 VSS points). If your bumps or your
grid above M7 feed the straps at other places, the block's drop figures no
longer hold and must be run again on your feed points.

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

The shares are the plan's, and the last line is what they leave of the 3%.
At the 0.7 V typical supply, 0.5% is 3.5 mV. Both levels meet their shares on
the recorded layouts, and the measured drops and their sum at 1.25 times are
in `Static drop`_ below.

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

The three clocks are asynchronous to each other. During a run ``core_clk``
must be at least 2.2 times ``dfe_clk`` (Frigate-LCS plan, "Block schedule").
Register access, resets and the memory test work at any ratio. Every transfer between two domains is held until the far end
acknowledges it, so none relies on one clock being faster than another. The
crossing latency ``X`` is 8 cycles of the slower of the two clocks involved.
A transfer reaches the far domain within ``X``, and its acknowledge is back
within ``X`` more. The block is timed at the frequencies in the table, and
the correlator's block schedule is derived for them (Frigate-LCS plan, "Block
schedule").

The resets are active low and asynchronous at the pins, and each passes
through a reset synchronizer of its own domain. Each may be asserted and
released at any time and in any order, independently of the other two. A
reset must be held for at least 4 cycles of its own clock while that clock
runs. After its release, a domain takes part in transfers only once both
other domains have seen it in reset, and then after 16 (DFE), 32 (core) or 4
(register) more cycles of its own clock. Until then the other domains treat
it as in reset.

No start order is required. A sequence that works from power-up is:

#. Start all three clocks.
#. Assert all three resets, and hold each for at least 4 cycles of its clock.
#. Release the resets in any order. A register access may start in the first
   ``reg_clk`` cycle after ``reg_rst_n`` is released. The first write after a
   register reset can take up to ``X`` longer to be acknowledged, counted in
   cycles of the slowest clock.
#. Read ``STATUS`` until ``dfe_in_reset`` (bit 10) and ``core_in_reset`` (bit
   11) are both clear. Mirrored status bits read zero until they are
   refreshed, within ``3X`` after ``reg_rst_n`` is released (24 ``reg_clk``
   cycles at the frequencies above), so do not trust an earlier read.
#. Write the configuration, then ``CONTROL.arm``, and read ``STATUS`` until it
   shows ``armed`` (bit 0) or ``arm_refused`` (bit 12). An ``arm`` is refused
   while either of those domains is in reset.
#. Raise ``slot_trigger``. A trigger is taken only in a ``dfe_clk`` cycle
   after the first armed one, so a trigger in the cycle of the ``arm`` or in
   the first armed cycle is ignored. Once ``STATUS`` shows ``armed``, the next
   trigger starts the run.

A ``stop`` that meets a trigger wins if the DFE logic takes it no later than
the cycle after the one in which ``slot_trigger`` is high. No run starts
then. A later ``stop`` ends the run at the end of its first probe period.

A reset of any one domain later ends a run. Each domain holds its outputs
quiet while it is in reset: ``rx_tready`` is low while the DFE or the core
logic is in reset, ``probe_valid`` while the DFE logic is, ``mat_valid`` while
the core logic is, and ``csr_ack`` while the register logic is. Each falls
within 4 cycles of its own clock after the reset is asserted, and a beat
accepted in those cycles is discarded. A request in the first cycle after a
reset ends is served normally. After a register reset the DFE logic runs with
the reset configuration, so write yours again before you arm. A core reset
loses any stored matrix and a running memory test.

Whichever cycle a reset meets it in, every ``arm`` and ``bist_start`` that the
register port acknowledges is carried out or refused with its flag. The table
gives the outcome (interface specification, "Commands that meet a reset").

.. list-table::
   :header-rows: 1
   :widths: 16 46 38

   * - Reset
     - Command not yet answered, or written while the domain is seen in reset
     - Command already carried out
   * - ``dfe_rst_n``
     - ``arm`` and ``bist_start`` are refused (``arm_refused``,
       ``bist_refused``). A ``stop`` is dropped, because the reset disarms the
       sounder. A configuration write is passed on when the reset ends.
     - The reset disarms the sounder or ends the run. A running test ends
       with ``bist_busy`` and ``bist_done`` low, but the core logic finishes
       its own part, and ``arm`` is refused until it has.
   * - ``core_rst_n``
     - ``arm`` and ``bist_start`` are refused. A ``clear`` still clears the
       sticky flags. Its overrun part is dropped, because the reset clears the
       overrun count.
     - The reset disarms the sounder or ends the run. A running test ends
       with ``bist_busy`` and ``bist_done`` low.
   * - ``reg_rst_n``
     - The reset clears the sticky flags and drops the queued writes.
     - The reset disarms the sounder or ends the run.

When the DFE logic enters reset after it has armed the sounder or started a
test but before its answer is back, the command counts as refused, although
``STATUS`` may show ``armed`` or ``bist_busy`` for a short time. After a reset
you should therefore judge a command by its refusal flag.

The timing views carry the clock insertion delay of each pin. For
``core_clk`` the top's recorded sign-off run (4e3147a) gave a clock arrival
of 467.8 ps at the slow corner (its figure
``clock_arrival_core_clk_func_SS_ns``) with 16.7 ps of skew, and the
partition's 217.2 ps with 24.0 ps (release 1.3, f2fe590: 449.9 ps and 19.9
ps at the top). Flat timing of the same run puts the top's registers at
438.4 to 454.1 ps at the slow corner, and the partitions' means 3.7 to 18.0
ps before the top's mean of 445.9 ps. At the fast corner the partitions'
means lie 9.3 to 21.1 ps before the top's, and the mean over both levels
13.4 ps before it, so flat timing, which counts port budgets from the mean
over both levels, reads the ``core_clk`` inputs' hold up to about 13 ps
tighter than the top's own sign-off. The top keeps 10 ps more hold at those
inputs for that reason (the plan's "Hold repair on sign-off's extraction"),
and flat hold at the fast corner is +9.1 ps in that run.

Port budgets
------------

The budgets are the external delays that the sign-off constraints allow at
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
   * - Scan enable
     - ``scan_clk``, 100 MHz
     - north
     - 3.0 ns
     -
     - ``shift``

In release 1.4's recorded sign-off run (4e3147a) the top met every
budget in ``func`` at the slow, typical and fast corners. The worst input
path was ``mat_ready`` into a clock gate's enable in ``u_matrix_store``,
with +134.7 ps of setup slack at the slow corner; the worst output path was
``mat_valid``, with +307.3 ps. The least input hold at the fast corner was
+10.8 ps on ``csr_addr[0]``, and the least output hold +38.1 ps on
``mat_data[58]`` (release 1.3: ``mat_last`` +308.2 ps and ``mat_data[37]``
+38.5 ps). ``scan_en`` is held low in ``func``. In ``shift`` it is timed
with the scan ports' 3.0 ns at every scan flop and clock gate of both
levels, against ``scan_clk`` at the top, a virtual clock for the tester's
100 MHz clock at the mean arrival of ``core_clk`` at the block's registers,
since your tester drives the enable and all three clock pins from that one
clock. In the same run the enable's setup slack was +3.761 ns at the top
(at ``u_part2/scan_en``) and +5.268 ns in the partition at the slow corner,
and its hold +38.1 ps and +12.4 ps at the fast corner (the sign-off
command's timing tables of each level). The three resets are bounded to 888 ps (``core_rst_n``) and 2 ns (the
other two) from the pin to their synchronizers and have no hold check.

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
banks enabled in at most 8% of full-load cycles. The figures below are those
of release 1.4, generated by ``scripts/power_figures.py`` from the recorded
runs of 4e3147a (``make power-figures``), and ``make signoff`` generates
them again from its own runs.

.. include:: power_figures.rst

Memory test
-----------

A March C- test covers all 45 SRAMs. You start and read it over the register
port.

#. Make sure that the sounder is neither armed nor running, the core logic is
   not busy, every stored matrix has been read, no test is running, and no
   domain is in reset. Otherwise the start is refused and sets
   ``STATUS.bist_refused`` (bit 7). It is also refused if the DFE or core
   logic enters reset before the test has started.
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
     - Bit ``p``: a macro of partition ``p`` failed
   * - 7:4
     - Bit ``4 + k``: the matrix macro of antenna group ``k`` failed
   * - 8
     - The delay line failed

The test makes ten accesses to each of the 256 words of every memory, on the
clock of the memory's own domain, with all memories at once. ``bist_done``
therefore rises no sooner than 2,560 cycles of the slower of ``core_clk`` and
``dfe_clk`` after the ``bist_start`` write is acknowledged, 5.21 us at the
frequencies above. While the test runs, ``arm`` is refused and triggers are
ignored. The test leaves no matrix stored, and a run can be armed as usual
after it.

``make mbist-final`` runs the test on the routed netlists of both levels,
once with good macros and then in five cases with one faulty macro each,
which cover every macro type (``runs/mbist-final.rst``). Every case read the
expected ``BIST_RESULT``, and the test took 5.3 us from the ``bist_start``
write to the ``STATUS`` read that showed it done.

.. list-table::
   :header-rows: 1
   :widths: 26 30 22 22

   * - Case
     - Faulty instance
     - Expected
     - Read
   * - Good
     - none
     - 0x000
     - 0x000
   * - Block buffer
     - ``u_part1.u_block_buffer``
     - 0x002
     - 0x002
   * - Accumulator bank
     - ``u_part2.g_bank[5]``
     - 0x004
     - 0x004
   * - Chip buffer
     - ``u_part3.u_chip_buffer``
     - 0x008
     - 0x008
   * - Matrix macro
     - ``u_matrix_store.g_ram[2]``
     - 0x040
     - 0x040
   * - Delay line
     - ``u_delay_line``
     - 0x100
     - 0x100

The netlists ran without timing and the faults lie in the testbench's macro
models, so the test is shown at the right function but not at speed.

Scan
----

The block has 30 mux-D scan chains. Each chain is clocked by one clock only,
is stitched by location, and never ends on a synchronizer's first stage. The
lengths and polarities below are those that ``make scan-sim`` traced in the
routed netlists of the record run of 4e3147a.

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
     - 829, and 827 for 5, 11, 17, 23
     - inverting
   * - 24, 25
     - Top
     - ``core_clk``
     - 774
     - not inverting
   * - 26
     - Top
     - ``core_clk``
     - 773
     - inverting
   * - 27
     - Top
     - ``dfe_clk``
     - 1,128
     - not inverting
   * - 28
     - Top
     - ``dfe_clk``
     - 1,127
     - inverting
   * - 29
     - Top
     - ``reg_clk``
     - 241
     - inverting

These are the lengths and polarities of release 1.4's record run of
4e3147a; a new layout stitches the chains again, and both may change. The
partition chains hold 19,888 flops and the top's 4,817, spare flops
included. An inverting chain delivers the
complement of the bits shifted in. In the ``shift`` mode ``scan_en`` is high,
every clock runs at 100 MHz and the resets are released. A chain loads in one
10 ns cycle per flop, so a chain of the most allowed 2,000 flops loads in
20 us. Clock gates take ``scan_en`` as their test enable, so every flop
shifts.
``make scan-sim`` shifts a 128-bit pattern through all 30 chains of the routed
netlists at once, with all three clock pins on one 100 MHz clock, and in the record run of 4e3147a all 30 chains passed, spare flops included, and a cut link in partition chain 2 failed exactly
that chain.

Metal-only fixes
----------------

Both levels carry spare cells for a fix in the metal layers alone: 20
clusters in each partition and 24 at the top, each of two ``INVx1``, a
``BUFx2``, a ``BUFx4``, ``NAND2x1``, ``NOR2x1``, ``AOI21x1``, ``OAI21x1``,
``XOR2x2``, a scan flop ``SDFHx1``, a clock gate ``ICGx1`` and a tie cell,
with every standard-cell site within 25 um of a cluster. ``LEVEL.spares.csv``
in the hand-off views lists each spare's cell, place and clock.

* Take the spares nearest the logic to be changed from the map. Disconnect a
  spare gate's inputs from its cluster's tie net and wire them to the new
  signals, and wire its output, which is open, to the new loads. The tie
  cell and its net stay for the inputs left unused.
* A spare flop is already clocked by the leaf of its cluster's domain and on
  that domain's scan chain, so a fix that uses it needs no new clock or scan
  wiring: rewire only its D (tied low) and its Q or QN. Take a flop whose
  clock in the map is the domain of the logic it joins.
* A spare clock gate is clocked the same way; its enable is tied low, its
  test enable is on ``scan_en`` and its output is open. To gate new
  registers, wire its enable and its output to them. Never put the spare
  flop behind the spare gate of its own cluster unless the gate's enable is
  rewired first.
* Spare gates and tie cells are marked don't-touch in the layout database,
  and spare flops and clock gates are not. Extract and sign off again after
  the change, as for any ECO (``eco/README.rst``).

Known limits
------------

This section lists what you must allow for. The open items of the README give
the current state.

* SRAM timing, power and drop rest on the kit's typical-only views and are
  estimates. Constraints derate SRAM delays by 10% instead of 5% for this. The
  SRAM cells of the GDS are empty.
* The Liberty views hold no power data. Use the figures above.
* The router's crosstalk repair adds 2,876 buffers on nets that run
  over or into the partitions (``runs/top-hold-buffers.rst``). Crosstalk is
  not analysed. The partition's abstract blocks M1 to M6, so no parasitics
  here hold the coupling between the top's M7 nets and the partition's own
  wires, and the kit's Liberty has no noise data. Nothing therefore shows
  whether these buffers are needed or enough, and your chip-level crosstalk
  analysis should include the nets over the partitions.
* The exponent fields cover 0 to 16, as the specification does. A larger
  exponent lies outside it, and the sweep then caps its shift at 16. The
  whole-block testbench reaches exponents up to 8 (a period of 9 blocks), and
  the unit benches cover 0 to 16 in the shared exponent and in each group
  field (``tests/exponent``, and the top unit case ``fields``).
* The memory test writes solid words, so coupling between bits of one word is
  not covered.
* Three mutants of the top's draw of 30, and three of its 20 in control
  logic, survive the sign-off bench, as do two and two of the partition's.
  None changes anything at a port within the specification, and three of
  them are caught by the project's own tests (``runs/mutants.rst``). No
  drawn mutant falls in release 1.2's group-exponent logic. Of the hand
  mutants run on it, one survives: the header reading the sequencer's fields
  without the matrix store's copy, which no port can show.
