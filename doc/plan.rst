Frigate-LCS plan
================

Frigate-LCS is the leakage-path sounder of a 16T16R full-duplex radio. It
sends a QPSK Gold-code probe on each of the 16 transmit chains, correlates
each of the 16 receive streams against each delayed probe over lags 0 to 31,
and stores a 16 x 16 x 32 complex matrix with a shared exponent for the
canceller. What is seen at the ports and in the registers is given in the
interface specification.

The design has two levels. The top ``lcs_top`` holds the register port, the
probe generator, the delay line, the receive ingest, the sequencer, the matrix
store and the memory test controller. The partition ``lcs_part`` is hardened
once and placed four times (``u_part0`` to ``u_part3``). Each instance serves
one group of four receive antennas against all 16 probes with ``LANES`` = 32
correlator lanes.

The kit's SRAM views are typical-only. Figures that rest on them are marked as
estimates.

Data flow
---------

The probe generator in the ``dfe_clk`` domain makes one chip for each of the 16
probes at every chip enable, which comes once in 32 cycles. The chips go out
on the probe port and into the delay line, a 256-word ring that is read ``D``
words back before it is written. Every delay from 1 to 256 chips therefore
works, including 256, where the word read is the one about to be replaced. The
receive ingest collects the four beats of a sample set, pairs set ``s`` with
delayed word ``s`` by count, and passes both to the ``core_clk`` domain through
held registers and a toggle synchronizer. It then sends each partition its
four antennas and the chip word as five 32-bit ``smp_`` beats.

A partition writes the samples into its block buffer and the chip words into
its chip buffer, both rings of two blocks. When a block of 128 sets is
complete it makes 64 passes over it. Pass ``p`` serves probe pair ``q = p mod
8`` and lag group ``g = 7 - p div 8``, and its 32 lanes are 4 antennas x 2
probes x 4 lags. Lane ``j`` of a pass sees sample ``n`` of the block with chip
``n - 4g - j``. It applies the sign and swap of the chip's rotation index to
the 12-bit sample and adds the result into 20-bit I and Q sums.

At the end of a pass the 32 lane sums are captured beside the banks. The
crossbar slice of bank ``b`` adds its four sums ``A + jB`` into 32-bit I/Q
accumulators at addresses ``4p`` to ``4p + 3``. The matrix value is the
accumulator times the common rotation ``(1 - j)``, that is ``V = (A + B) +
j(B - A)``. In the last block the slice tracks the peak as ``|A| + |B|``,
which equals the larger of ``|Re V|`` and ``|Im V|``. After the last block the
partition reports its exponent, receives the shared one, and sweeps its banks
into the top's matrix store, applying the rotation to each entry before it
rounds. The readout engine sends a stored matrix on the matrix port.

Every probe restarts at chip 0 of each period, and a period is a multiple of
128 chips, never of the 1,023-chip Gold period. The correlation between two
probes is therefore taken over a truncated sequence and is not held to the
periodic bound. The reference model finds at most 144 per component between
different probes or lags 1 to 31 apart at 512 chips, against 1,024 for a
matched path (17 dB below it), and 536 against 8,192 at 4,096 chips (24 dB
below). You can print the expected matrix of a stimulus with ``python3 -m
model.lcs_model``, whose ``--help`` lists the options.

Block schedule
--------------

A chip time is 1,125 MHz / 15.36 MHz = 73.24 ``core_clk`` cycles, and a block
of 128 sets arrives every 128 x 73.24 = 9,375 cycles. The passes of one block
must finish within the specification's 9,000 cycles.

.. list-table::
   :header-rows: 1

   * - Item
     - Cycles
   * - 64 passes x 128 chips
     - 8,192
   * - 64 passes x 3 cycles to prefill the chip register
     - 192
   * - One stall for each sample set written (128 sets)
     - 128
   * - Pipeline fill and the last read-modify-write
     - 16
   * - Total
     - 8,528
   * - Margin to the 9,000-cycle limit
     - 472
   * - Margin to the next block (9,375 cycles)
     - 847

The chip buffer is read in every cycle of a pass, and each incoming set needs
one cycle of its single port, hence the stall. You can read the largest
block time seen in ``BLOCK_CYCLES``, and it is checked against 9,000 in the
workload run.

Lag groups run in descending order. A pass of group ``g`` reads chip words up
to ``4g + 3`` sets back into the previous block, which the incoming block
overwrites in the other half of the ring. Incoming set ``k`` arrives about
``k`` x 73.24 cycles after the passes start, and every group finishes before
the oldest word it needs is overwritten.

.. list-table::
   :header-rows: 1

   * - Group
     - Passes end (8 (8 - g) x 133.25)
     - Oldest previous-block chip needed (125 - 4g)
     - Overwritten at cycle
   * - 7
     - 1,066
     - 97
     - 7,104
   * - 4
     - 4,264
     - 109
     - 7,983
   * - 1
     - 7,462
     - 121
     - 8,862
   * - 0
     - 8,528
     - 125
     - 9,155

The tightest case is group 0, with 627 cycles to spare. The testbench must
assert that no pass reads a chip-buffer word after it has been overwritten.

The schedule counts ``core_clk`` cycles, while the sets arrive on ``dfe_clk``,
one every 32 cycles. With ``core_clk`` at ``r`` times ``dfe_clk``, the set
that overwrites group 0's oldest word arrives 125 x 32 = 4,000 ``dfe_clk``
cycles, or 4,000 ``r`` ``core_clk`` cycles, after the passes start. Group 0
finishes in time when 8,528 <= 4,000 ``r``, that is for ``r`` of at least
2.13, and the block then also ends before the next one (8,528 <= 4,096
``r``). During a run ``core_clk`` must therefore be at least 2.2 times
``dfe_clk``, 3% above that bound. The rated clocks give 2.29.

Word widths
-----------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Largest magnitude
     - Width
   * - Sample (bits 15:4)
     - 2,048
     - 12 bits
   * - Lane sum over one block
     - 2,048 x 128 = 2^18 < 2^19
     - 20 bits
   * - Accumulator at 2^18 chips
     - 2^11 x 2^18 = 2^29 < 2^31
     - 32 bits
   * - Rotated entry and group peak ``P_p``
     - 2 x 2^29 = 2^30
     - bit length 31
   * - Exponents ``e_p`` and ``E``
     - 31 - 15 = 16
     - 5 bits

The sign and swap keeps each component of a lane's product within 2,048, and
128 chips fit a 20-bit sum without overflow. The longest probe has 2,048 blocks
(2^18 chips), which brings an accumulator component to 2^29, and a 32-bit word
holds it with room to spare. The common rotation adds the two components in
the sweep, which brings an entry and the peak to 2^30 before rounding.

The exponent reaches 16 only when a peak is exactly 2^30. That needs every term
of the period to be 4,096 with one sign, that is, every chip of the period
alike. A Gold probe never has that, and the largest exponent a stimulus can
reach is 15 at 2^18 chips and 6 at 512 chips. The field still covers 0 to 16.

Sweep and readout
-----------------

After the last block of a probe the partition reports its exponent, and the
top returns the shared one once every partition enabled for that period has
reported. The round trip is budgeted at 32 cycles. The sweep then reads all
eight banks of one address into a 512-bit register and sends the eight entries
on ``dump_data`` in the next eight cycles.

.. list-table::
   :header-rows: 1

   * - Event, from the start of the last block's passes
     - Cycle
   * - Last accumulator write of the period
     - at most 8,528
   * - Shared exponent returned, sweep starts
     - at most 8,560
   * - Next period's first block complete, its passes start
     - 9,375
   * - First write of the next period (end of pass 0)
     - about 9,511

The sweep starts at least 815 cycles before the next period's passes begin
and about 950 cycles before their first write. It reads an address every 8
cycles, while the next period writes four addresses in each pass of 133.25
cycles, one every 33.3 cycles. The sweep is about four times faster, and its
margin grows with every address, so it reads each address before that address
is written again. A slice write has priority on a bank port and the sweep
waits one cycle when it meets one. The first block writes without reading,
four port cycles a pass, and the sweep loses at most about 64 cycles over its
2,048.

The top packs eight entries into each 256-bit word of the partition's matrix
macro. Storing a matrix takes 256 writes in each macro over about 2,100
cycles. At full load a period lasts 4 x 9,375 = 37,500 cycles. A matrix must
be read completely before the next period's exponent is known, and the reader
has about 35,400 cycles for 4,097 beats. It must accept a beat in at least 12%
of the cycles on average, or matrices are discarded as overruns.

One waiting period
~~~~~~~~~~~~~~~~~~

The sequencer holds one period at a time between the close of its last set and
the end of its sweep. It takes the period's mask and frame when the last set has
gone to the partitions, collects their peaks, returns the shared exponent, and
waits for every enabled partition to end its sweep. A second period that closed
in that time would overwrite the mask and the collected peaks, so the first
period would never get its exponent. This cannot happen, because the wait is
far shorter than the shortest period.

.. list-table::
   :header-rows: 1

   * - Step, from the close of period ``N``
     - Cycles
   * - Last set through the partition's input registers (3), then its hand-over
       and 64 passes (``BLOCK_CYCLES``, budget 8,528)
     - at most 8,531
   * - Peak report in the partition (2) and combine in the sequencer (3)
     - 5
   * - Exponent into the partition, first bank read, 2,048 entries and the
       rounding pipeline
     - 2,056
   * - Waits for the next period's first-block writes, 4 port cycles in each pass
     - at most 64
   * - Last entry to ``dump_end`` and the sequencer back to idle
     - 3
   * - Wait, at most
     - about 10,660
   * - Close of period ``N + 1``, 4 blocks x 9,375 less 8 chips of set lateness
     - at least 36,914

A period has at least 4 blocks, and a set is never sent before its delayed chip
word exists, which the delay line produces at the chip rate. A set can lag its
word by at most 8 chips (586 cycles), because a ninth waiting word ends the run.
Two closes are therefore at least 37,500 - 586 = 36,914 cycles apart, and the
crossing from the DFE domain adds only a few cycles of jitter to that. A stop or
a new run does not shorten this, since the first period of a run also has at
least 512 sets, and a reset of any domain ends the run without closing the
period in progress.

The wait leaves about 26,000 cycles of margin. It would have to grow by a
factor of 3.4 before a second period could close during it. In the workload run
the wait measured 10,585 cycles (8,522 to the exponent), with closes 37,499 to
37,500 cycles apart. An assertion in ``lcs_seq`` fails if a period closes while
another still waits.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Size (um)
     - Count
     - Clock
     - Full-load duty
     - Area (um2)
   * - Block buffer
     - ``fakeram_256x128``
     - 16.72 x 84
     - 1
     - core
     - at most 91%
     - 1,404.5
   * - Chip buffer
     - ``fakeram7_256x32``
     - 8.36 x 42
     - 1
     - core
     - 91%
     - 351.1
   * - Accumulator banks
     - ``fakeram_256x64``
     - 16.72 x 42
     - 8
     - core
     - 5.5%
     - 5,617.9
   * - Partition total
     -
     -
     - 10
     -
     -
     - 7,373.5
   * - Matrix store
     - ``fakeram7_256x256``
     - 33.25 x 84
     - 4
     - core
     - 1.4%
     - 11,172.0
   * - Delay line
     - ``fakeram7_256x32``
     - 8.36 x 42
     - 1
     - dfe
     - 6.3%
     - 351.1
   * - Top total
     -
     -
     - 5
     -
     -
     - 11,523.1

The 45 macros are 4 x 10 in the partitions and 5 at the top. Each sits behind
a wrapper (``lcs_sram_256x64`` and so on) that holds its memory-test
multiplexers and gates its clock with its enable, and a macro is clocked only
in cycles with an access.

The duties follow from the schedule. The chip buffer is read in each of the
8,384 pass and prefill cycles and written 128 times, (8,384 + 128) / 9,375 =
91%. The block buffer is enabled in at most the same cycles. The delay line is
read and written once in each 32-cycle chip time, 2 / 32 = 6.3%. A matrix
macro is written 256 times and read 256 times in a 37,500-cycle period, 512 /
37,500 = 1.4%. The bank duty is derived under Power.

Floorplan
---------

Partition
~~~~~~~~~

The outline is sized for the routed design. Utilization is counted as
standard-cell and macro area over core area. The first plan sized it from
the synthesis estimate with 15% growth. For release 1.1 it is derived from
the routed cell area once the hold buffers were cut at their causes
(runs/part-hold-buffers.rst, runs/outline.rst):

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - Macros
     - 7,373.5
   * - Standard cells routed, taps included
     - 4,104.9
   * - Routed total
     - 11,478.4
   * - Core area at 56% (11,478.4 / 0.56)
     - 20,497
   * - 1.5:1 rectangle, 175.34 x 116.89 um
     - 20,497
   * - Outline in whole row pairs and sites, 174.96 x 116.64 um (432 rows)
     - 20,406.3
   * - Routed utilization
     - 56.2%

The rows come in pairs (0.54 um) so that both edge rails belong to one net,
and at 1.5:1 a whole number of row pairs gives a whole number of sites. Of
the two nearest outlines, 174.96 x 116.64 um (56.25%) and 175.77 x 117.18 um
(55.73%), the smaller lies nearer 56%.

Growth after placement is small now. Of the 4,104.9 um2, 3,804 um2 is placed
and the rest is the clock tree, 171 hold buffers and repair. The SRAM
inputs, which first needed about 50 ps of hold buffering each, are met by
clocking each SRAM earlier (`Clocks`_), which spends setup at its inputs.

The banks stand in facing pairs that share a pin channel. Each pair sits
beside its two lane groups and crossbar slices, and a lane sum travels only a
short distance to its capture register and slice. The block and chip buffers
are placed west of the lane array. Their outputs are registered beside the
macros and again in each lane group, and no net spans the lane array in one
cycle. The partition routes on M1 to M6, and its supply pins are its M6
straps.

Top
~~~

The four partitions form a 2x2 cluster in the west of the die with 10 um
channels. ``u_part0`` is south-west and ``u_part1`` south-east, both R0.
``u_part2`` is north-west and ``u_part3`` north-east, both MX.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - Cluster width, 2 x 174.96 + 9.9
     - 359.8 um
   * - Cluster height, 2 x 116.64 + 10.26
     - 243.54 um
   * - Die at 2:1
     - 487.08 x 243.54 um, 118,623 um2
   * - Top region east of the cluster
     - 127.26 x 243.54 um
   * - Matrix macros across the region
     - 2 x 33.25 + 50 = 116.5 um
   * - Matrix macros along each column
     - 2 x 84 = 168 um
   * - Middle band between them
     - 75.5 um

The height of the die is set by the cluster and its width by the 2:1 outline,
which leaves the strip east of the cluster to the top. The die is therefore
bound by the partitions' outline and the channels, not by the top's macros,
which take 116.5 um of the 127.26 um strip. The matrix macros stand
in two columns with their pin edges facing a 50 um channel, two at the south
end and two at the north end. The middle band holds the partition interfaces,
the sequencer and the memory test controller, and faces the partitions'
interface pins. The delay line sits at the south side of the middle band,
toward the receive and probe pins. The top's macros and routed cells (about
15,000 um2) fill about 48% of the strip.

A partition's interface pins sit on its east edge near its north end. The MX
instances mirror that to their south end, and all four interfaces arrive at
the middle of the die. The eastern partitions face the top region directly.
The western ones reach it through the middle channel, 236 signals in a 10 um
channel that offers 208 M4 and 156 M6 tracks, about 65% of them. Their
repeaters are placed in the channel's rows.

Pins
----

The partition's pins, counted from the specification's partition interface:

.. list-table::
   :header-rows: 1

   * - Ports
     - In
     - Out
   * - ``core_clk``, ``core_rst_n``
     - 2
     - 0
   * - ``smp_data``, ``smp_valid``, ``smp_first``, ``smp_flags``
     - 38
     - 0
   * - ``exp_data``, ``exp_valid``
     - 6
     - 0
   * - ``peak_exp``, ``peak_valid``
     - 0
     - 6
   * - ``dump_data``, ``dump_valid``, ``dump_last``
     - 0
     - 34
   * - ``stat_busy``, ``stat_cycles``, ``stat_valid``
     - 0
     - 16
   * - ``bist_start``, ``bist_done``, ``bist_fail``
     - 1
     - 2
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 7
     - 6
   * - Total, 118 pins
     - 54
     - 64

At eight M4 tracks (0.384 um) apiece, the 118 pins take about 45 um of the
122 um east edge.

The top's pins:

.. list-table::
   :header-rows: 1

   * - Ports
     - Pins
     - Edge
   * - Receive stream (``rx_``)
     - 131
     - south
   * - Probe chips (``probe_``)
     - 34
     - south
   * - ``dfe_clk``, ``dfe_rst_n``
     - 2
     - south
   * - Slot trigger
     - 1
     - north
   * - Register port (``csr_``)
     - 73
     - north
   * - Scan (``scan_en``, 30 ``scan_in``, 30 ``scan_out``)
     - 61
     - north
   * - ``reg_clk``, ``reg_rst_n``
     - 2
     - north
   * - Matrix port (``mat_``)
     - 67
     - east
   * - ``core_clk``, ``core_rst_n``
     - 2
     - east
   * - Total
     - 373
     -

The south and north edges of the top region carry 167 and 137 pins on about
127 um, about 0.8 um apiece. The west edge of the die belongs to the
partitions and carries no pins.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Period
     - Uncertainty (setup, hold)
     - Logic
   * - ``core_clk``
     - 1.125 GHz
     - 888.9 ps
     - 27 ps, 8 ps
     - partitions, sequencer, matrix store and port
   * - ``dfe_clk``
     - 491.52 MHz
     - 2,034.5 ps
     - 60 ps, 8 ps
     - probe generator, delay line, receive ingest
   * - ``reg_clk``
     - 200 MHz
     - 5,000 ps
     - 150 ps, 8 ps
     - register port

The three clocks are asynchronous. The chip rate is an enable from a
free-running 5-bit counter in the ``dfe_clk`` domain, never a divided clock.
Data crosses between domains only as held registers qualified by a toggle
synchronizer, and each domain's reset state is synchronized into the other
two.

The top's ``core_clk`` tree feeds each partition's clock pin through a
top-level clock gate. Its enable is quasi-static and follows the
specification's power states. It is on while the partition is enabled for the
current period, while it still processes blocks or sweeps sums of an earlier
period (``stat_busy``), during a memory test, and during ``core_rst_n`` and for
16 cycles after it. In a run every gate is also on from a period's last set
to the next period's first set, and before the run's first set, because the
next period's mask is known only with its first set and that set must not
wait three gated edges while the crossing slots behind it fill. The DFE
logic's run state reaches the sequencer through a synchronizer for this.
Gates whose enables change at pass rate sit at the leaves,
never at the root. The top's tree is balanced against the partitions'
insertion delay, and flat timing across the hierarchy confirms it.

Most sinks of the top's ``core_clk`` tree are its own clock gates (411) and
few are registers (137). The tree builder's clusters held 7 sinks, so the
tree's leaf level had 90 buffers and the tree drew 2.40 mW, which in idle,
where the top's tree runs on, raised the power 6.6% over release 1.0. The
top's leaf buffers drive up to 14 sinks: the leaf level has 64 buffers and
the tree 2.09 mW (runs/power-1.1.rst). The partition keeps the builder's
own clusters, since 14 there took its setup in the flow from +39.9 to
+19.2 ps.

An SRAM holds its inputs for 50 ps after its clock (55 ps with the derate of
its typical-only view), longer than a register and a gate in front of it
take. Each SRAM is clocked through its wrapper's gate, and the flow moves
that gate up the tree while that raises the least of the SRAM's hold and
setup margins at its inputs and outputs: at most three levels at the top,
and one in the partition. In the partition three levels made every register
37 ps later, because the gates then hung on long nets high in the tree, and
the top delayed its own registers to match. One level spends at most 38.5 ps
of an SRAM's setup at SS, leaves each SRAM at least +128.8 ps, and leaves
176 hold buffers in the partition, against 2,524 in release 1.0
(runs/part-hold-buffers.rst).

Scan chains are ordered by clock arrival once the tree is built, so that a
link between two gated clusters never launches ahead of its capture clock
(`Clock gating and scan`_).

In the ``shift`` mode every clock port runs at 100 MHz.

Port budgets
------------

The top's port budgets are the specification's. The internal share is what is
left of the period after the external budget and the setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - External
     - Internal share
   * - Receive stream
     - dfe_clk
     - 900 ps
     - 1,074.5 ps
   * - Probe chips
     - dfe_clk
     - 800 ps
     - 1,174.5 ps
   * - Slot trigger
     - dfe_clk
     - 400 ps
     - 1,574.5 ps
   * - Register port
     - reg_clk
     - 2.0 ns
     - 2,850 ps
   * - Matrix port
     - core_clk
     - 400 ps
     - 461.9 ps
   * - Scan in ``shift``
     - 100 MHz
     - 3.0 ns
     - about 7 ns

Every partition port is registered inside the partition, and the top drives
each partition input from a flop and captures each output in a flop. A path
across the boundary is then one flop, a wire through the channel and one flop.
The partition is constrained with half the period on each side.

.. list-table::
   :header-rows: 1

   * - Constraint
     - Value
     - Left for the partition
   * - Input delay
     - 444 ps (50% of 888.9 ps)
     - 444 - 27 = 417 ps, pin to flop
   * - Output delay
     - 444 ps
     - 417 ps, flop to pin
   * - Minimum delays
     - 0 ps
     - hold is closed in flat timing

The split is even because neither side needs more than half. The top's half
covers its flop, up to about 200 um of buffered wire from the middle band to a
western partition, and the skew that the balanced tree leaves at the
partition's gate. The partition's half covers the run from its pins at the
north end of its east edge to a port register that may sit beside a bank (the
``dump_`` bus) or at the buffers (the ``smp_`` bus). With fixed budgets each
level closes on its own, and flat timing across the hierarchy checks the sum.

Power
-----

The specification's budgets are set against full load, which is all 16
probes at 512 chips with the readout running.

.. list-table::
   :header-rows: 1

   * - Budget
     - Limit
     - Plan
   * - Standard-cell power in idle
     - 15%
     - partition clocks stopped
   * - Standard-cell power with half the antennas
     - 60%
     - two partitions' clocks stopped
   * - SRAM enabled in idle
     - none
     - every wrapper gated by enable
   * - Accumulator bank enable duty at full load
     - 8%
     - 5.5%

Each bank port serves one slice. In a block that reads, a pass takes four
reads and four writes on each bank, and in the first block of a probe only
four writes. The sweep reads each address once per probe.

.. list-table::
   :header-rows: 1

   * - Part of a 512-chip probe (37,500 cycles)
     - Enabled cycles
     - Duty
   * - First block, 64 passes x 4 writes
     - 256
     -
   * - Three blocks, 64 passes x 8 accesses
     - 1,536
     -
   * - Sweep, 256 reads
     - 256
     -
   * - Total
     - 2,048
     - 5.5%

Longer probes tend to 512 / 9,375 = 5.5% as well.

In idle the sounder is armed, every partition clock is stopped at its
top-level gate and no macro is enabled. What remains is the leakage of all
cells, the top's clock trees up to their gates, the chip counter and the
synchronizers. The partitions hold about 104,000 of the 119,000 cells and
nearly all the logic that switches in every cycle at full load (lanes, buffers
and slices), and the idle figure is set mainly by leakage.

With two partitions stopped, power falls by their dynamic power and keeps
their leakage. The 60% budget holds if the four partitions' dynamic power is
at least 80% of full load, since the two stopped ones then remove at least
40%. This is the tighter of the two budgets, and the ``half`` run measures it.
The macros' own share rests on the typical-only power views (estimate).

Power grid and IR drop
----------------------

Bumps lie on a 50 um grid offset 25 um from the die's corner, VDD and VSS in a
checkerboard, which gives 10 x 5 = 50 bumps on the die (the planned
510 x 255 um and the routed 493.56 x 246.78 um alike). Each feeds
the M7 straps under a 20 um square. M7 runs only north and south, and current
reaches the M7 straps between bump columns sideways through the partitions'
M6.

.. list-table::
   :header-rows: 1

   * - Share of static IR drop
     - At workload
     - At 1.25 times
   * - Partition grid (M1 to M6)
     - 1.0%
     - 1.25%
   * - Top grid (M7 and the top's own rails)
     - 1.0%
     - 1.25%
   * - Total
     - 2.0%
     - 2.5%
   * - Limit
     -
     - 3%

Static drop scales with current, and the shares checked at workload power are
multiplied by 1.25, which leaves 0.5% of the 3% limit unused. The partition's
own run is fed only at 20 um windows on the 50 um pitch at the worst
alignment, and the sideways drop through its M6 falls in its share.

The shares were first 0.5% and 1.5%, set before layout. The first routed runs
gave 0.87% in the partition and 0.66% at the top on the worse rail, and the
split was then set again at 1.0% each (review findings R1 and R2). Note that
the windows-only partition run counts the north-south spread twice, once in
the partition's M5 and again along the top's M7, because the top's run draws
each partition's current at all of its pins. Feeding the partition's run at
every crossing of its M6 straps with the M7 straps under a bump column instead
would leave most of the M7 drop beside the west-edge buffers in neither run,
so the windows-only model stays, and it errs on the safe side.

For IR, each SRAM adds 2 mW per 64 data bits times its enable duty to its
Liberty power (estimate, typical-only views).

.. list-table::
   :header-rows: 1

   * - Macro
     - Full access
     - Duty
     - Added
     - Count
   * - Block buffer
     - 4 mW
     - 91%
     - 3.6 mW
     - 4
   * - Chip buffer
     - 1 mW
     - 91%
     - 0.9 mW
     - 4
   * - Accumulator bank
     - 2 mW
     - 5.5%
     - 0.11 mW
     - 32
   * - Matrix store
     - 8 mW
     - 1.4%
     - 0.11 mW
     - 4
   * - Delay line
     - 1 mW
     - 6.3%
     - 0.06 mW
     - 1

A partition adds about 5.4 mW and the top about 0.5 mW.

Clock gating and scan
---------------------

At least 92% of the flops at each level must sit behind clock gates. Every
register group with an enable gets a leaf gate, and only the state registers
that run whenever the clock runs stay ungated. The table counts the
partition's flops ahead of the first synthesis (estimate).

.. list-table::
   :header-rows: 1

   * - Register group
     - Flops
     - Gate enable
   * - Lane sums, 32 x 2 x 20
     - 1,280
     - pass active
   * - Dump capture beside the banks
     - 1,280
     - end of pass
   * - Slice pipelines, 8 x about 170
     - 1,360
     - slice busy
   * - Sweep register and rounding
     - about 580
     - sweep active
   * - Lane-group and buffer output registers
     - about 420
     - pass active
   * - Ingest and port registers
     - about 280
     - beat valid
   * - Control, counters and memory test
     - about 400
     - partly ungated
   * - Total
     - about 5,600
     -

Even with all 400 control flops ungated the share is 93%, which meets the
target with a small margin. The first synthesis replaces these counts.

Scan uses mux-D flops in chains of one clock domain each, at most 2,000 flops
long, stitched by location. No chain ends on a synchronizer's first stage,
and clock gates take ``scan_en`` as their test enable.

Flops behind different clock gates never share a leaf, so a chain stitched by
location alone crosses between clusters whose clocks arrive up to the tree's
30 ps skew apart. In the partition each chain is therefore ordered again once
its tree is built. It keeps its flops, but visits them from the latest clock
arrival at the slow corner to the earliest, in 5 ps bins that keep the order
by location. A link between bins then launches later than it captures, and a
link within a bin captures at most 5 ps after it launches, which the flop's
clock-to-output covers in most cases. Each chain changes bin only four to six
times, so the order costs little wire. The top's chains keep their order by
location, where 24 links missed at the tree.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Ports
     - Capacity
   * - Partition
     - 6 on ``core_clk``
     - 0 to 23
     - 12,000, about 5,600 used
   * - Top
     - 3 on ``core_clk``
     - 24 to 26
     - 6,000
   * - Top
     - 2 on ``dfe_clk``
     - 27 and 28
     - 4,000
   * - Top
     - 1 on ``reg_clk``
     - 29
     - 2,000

At 100 MHz a 2,000-flop chain shifts in 20 us.

Special cases
-------------

A mask change takes effect at the next period. A partition that leaves the
mask keeps its clock until it has processed its last block and swept its sums,
and one that rejoins starts with a first block that writes without reading.
The terms of a rejoining group that need chip words from before its first set
count as zero.

A misplaced ``rx_tlast`` ends the run at once. No set is ever dropped, and the
pairing by count of later sets never slips.

A reset of one domain ends a run. The register domain's reset gives no matrix
for the period in progress and sends the reset configuration to the other
domains. A DFE or core reset holds ``rx_tready`` low, and each domain reloads
its configuration copy when its reset ends.

A matrix whose predecessor has not been read when its exponent is known is
discarded and counted in ``OVERRUN_COUNT``. Storing and reading never share a
macro.

The memory test is refused while the sounder is armed or running, while the
core logic is busy or a matrix is unread, and while a domain is in reset.
While it runs, arming is refused and triggers are ignored.

Layout results
--------------

The figures of both levels come from the runs recorded in runs/, and the
README's table of targets gives the latest of them with the run that made
each.

The first routed partition filled only 52.2% of the planned 183 x 122 um,
because the cells came to about 4,280 um2 routed against the 4,500 um2 at
synthesis that the outline was sized for. Both outlines were sized again from
the routed area for release 1.0, and again for release 1.1 once the hold
buffers were cut at their causes (runs/outline.rst):

.. list-table::
   :header-rows: 1

   * - Level
     - Release 1.0
     - Release 1.1
     - Routed utilization (1.1)
   * - ``lcs_part``
     - 177.39 x 118.26 um (438 rows)
     - 174.96 x 116.64 um (432 rows)
     - 56.2%
   * - ``lcs_top``
     - 493.56 x 246.78 um, 121,800.7 um2
     - 487.08 x 243.54 um, 118,623.5 um2
     - partitions and macros 78.5%, own cells 2.9%

The requirements estimate 26,000 cells for a partition and 15,000 for the
top, counting the synthesized logic alone. Routed, the levels hold the cells
below, counted by the layout step that added them (``scripts/cell_classes.py``
on the routed netlists, runs/part-hold-buffers.rst and
runs/top-hold-buffers.rst). Each step's cells are named by the repair that
made them.

.. list-table::
   :header-rows: 1

   * - Step
     - Partition
     - Top
   * - Synthesis, some cells resized or merged later
     - 22,231
     - 13,469
   * - Clock trees
     - 766
     - 847
   * - Hold repair (1.0: 2,524 and 671)
     - 176
     - 1,144
   * - Repair of slew, load and setup
     - 1,325
     - 2,193
   * - The router's crosstalk repair, on nets over and into the partitions at
       the top
     - 10
     - 2,876
   * - Port buffers
     - 79
     - 295
   * - Scan chain ends
     - 9
     - 12
   * - Total
     - 24,596
     - 20,836

The whole design holds 4 x 24,596 + 20,836 = 119,220 cells (release 1.0:
128,602), counted on the release 1.1 layouts (commit ac3dfc5; the
partition's is that of d288adf). Scan adds few
cells, because the flops are swapped for their scan twins in place. The
partition's hold repair leaves few cells once their causes are cured: scan
links ordered by clock arrival, SRAMs clocked one tree level earlier, and
hold repair that mends only the ends under its margin. The top's last hold
repair aims at 17 ps to cover the gap between the flow's extraction and
sign-off's, and inserts most of the top's 1,144 (runs/top-hold-buffers.rst).

The channels between the partitions are asked at 9.9 um, because the mirrored
northern pair moves onto the routing tracks by up to 0.06 um when it is
placed; they measure 9.912 um on the release 1.1 outline (9.936 um on 1.0's).

Both drop shares are met on the release 1.1 layouts (recorded sign-off runs
of ac3dfc5, runs/rails-drop.rst). The partition drops 0.886% (VDD) and
0.806% (VSS), the top 0.495% and 0.356%, each against its 1.0%, so the rails
together reach 1.727% and 1.452% at 1.25 times full load against the 3%
limit (release 1.0: 1.846% and 1.824%). The top's M7 pairs repeat every
5.4 um, since at 10.8 um the drop run's one load node of a partition could
lie 2 um of M6 from the nearest strap of its net. The partition's worst cells
lie around the block and chip buffers on its west edge, which draw 9.5 of
its 21.7 mW with their SRAM counts and lie far from the nearest window of
each net. The east edge of the eastern partitions is as far from a fed strap
for one rail (33 to 40 um), so the drop maps are read at the east-edge port
registers as well. Under the first split of 0.5% the partition missed its
share, and no grid that still routed on the 1.0 outline met it
(runs/ir-sensitivity.rst).

RTL freeze
----------

The RTL is frozen at the commit that adds this section, with the outlines
above. From here on an RTL change needs a reason from a report, a review or a
failing test, and is recorded in runs/ with that reason.

Release 1.2: group exponents by ECO
-----------------------------------

Release 1.2 reports each enabled group's exponent ``e_p`` in header bits
63:32 (interface specification, "Matrix port"), so that the canceller's
tracking loop sees a weak or blocked group without a second readout. The
change is confined to the top's sequencer and matrix store and is made as a
functional ECO on release 1.1's routed top. Release 1.1's RTL, bench,
constraints and scripts stay as they are, and ``make`` still builds and signs
off its databases.

* The sequencer keeps ``group_exponent[p]``: cleared when a period closes,
  loaded from ``peak_exp_q[p]`` when group ``p``'s peak arrives while the
  period waits for peaks and ``p`` is in the period's mask. It holds until the
  next close, at least 36,914 cycles later (One waiting period).
* The matrix store copies the four fields into ``matrix_group_exponent`` at
  ``store_start``, beside the shared exponent, and puts them into the header
  beat at ``store_complete``. A store takes about 2,100 cycles, so the
  sequencer's copy would still hold at the header, but the store keeps its
  own, as it does for the exponent, mask and frame.
* An overrun leaves the header of the held matrix as it is, because a
  discarded period never raises ``store_start``.

Release 1.2 kept the RTL and test changes as patches, applied to a copy of
the sources, and the ECO stage (``flow/eco/group_exponents.tcl``, kept in
``eco/group_exponents/`` and run at a8817fc) added the change's cells to the routed top:
40 scan registers named as synthesis of the patched RTL names them, 8 clock
gates, so that the new registers stay behind gates, and 103 gates, with every
start cell locked. The registers join the end of scan chain 26 (754 to 794
flops, within the limit of 2,000). Repair may touch only the new nets. The
configuration ``lcs_top_eco`` signs the result off with the top's limits, a
``[frozen]`` table from release 1.1's routed top and the ECO's own goals
(runs/eco-group-exponents.rst). The partition is not touched. The ECO adds
203 cells to the top, 50 of them repair buffers, so release 1.2 holds 4 x
24,596 + 21,039 = 119,423 cells, and its outlines, drop and layout results
above are release 1.1's (recorded run of 1a5f142).

Release 1.3: base-layer revision with spare cells
-------------------------------------------------

Release 1.3 lays both levels out again from sources that hold release 1.2's
header change, with spare cells in both levels so that a later fix can be
made in the metal layers alone, and with the top's last hold repair timed
on sign-off's extraction (finding R7). No function changes beyond release
1.2.

* **Sources.** Release 1.2's RTL and test patches are applied to ``rtl/``,
  ``tb/``, the model and the unit benches, and the ECO's patches, stage,
  configuration and targets leave the build; they stay in
  ``eco/group_exponents/``, which neither the build nor CI reads, and run at
  a8817fc. ``eco/README.rst`` says how the next ECO is laid out. The locked testbench is release 1.2's. An earlier release
  is rebuilt from its commit in a clone without the locked limits beside it
  (README, "Releases").
* **Layout.** Every floorplan, tree, grid and scan rule of release 1.1
  stands, with the release 1.1 outlines.

Spare cells
~~~~~~~~~~~

*Grid.* Clusters stand on a square grid over each level's standard-cell
rows. A site inside a square of pitch p lies at most p / sqrt(2) from the
square's centre, so every site is within 25 um of a cluster if p is at most
25 x sqrt(2) = 35.36 um and every square holds a cluster near its centre.
The pitch is 35 um (``spare_pitch``), giving 24.7 um in an open square and
0.3 um for a cluster that cannot stand on its grid point. Each grid point
takes the free place nearest to it within its own square. A row piece
narrower than 25 um is a pin channel: its cluster stands on the channel's
centre line at mid-depth, clear of the pin faces, one a channel. Macro halos
hold no rows, so no cluster stands in one.

* ``lcs_part``: 5 x 4 squares of 34.99 x 29.16 um over the 174.96 x
  116.64 um die, farthest site 22.8 um from a square's centre on paper. The
  squares over macros have no rows, and the clusters of the bank channels
  sit on their centre lines, which gives 20 clusters, and 24.04 um measured
  on the placed layout.
* ``lcs_top``: one grid over the whole die gives 30 clusters, 1.7% of the
  top's cells, because most squares hold only the rows that skirt the
  partitions and macros. The grid is laid over the four regions that hold
  the top's standard cells instead: the band east of the partitions
  (359.82 to 487.08 x 84 to 159.54 um, 4 x 2 squares of 31.8 x 37.8 um), the
  matrix macros' channels south and north of it (50 x 84 um each, 2 x 2 of
  25 x 42 um) and the channel between the partition rows (359.82 x 9.9 um,
  8 x 1 of 45.0 x 9.9 um, 23.0 um to a corner). That gives 24 clusters,
  1.40% of the cells, and 24.58 um measured.

The floorplan check holds the placed and routed layouts to this: every
cluster complete and fixed, every standard-cell site within 25 um of a
cluster's centre, and spares at most 1.5% of the level's cells.

*Mix.* A cluster holds the functions that a fix most often needs, from the
cells that synthesis uses most (counts of release 1.3's synthesized
netlists, partition and top) and from release 1.2's change, which took 40
scan flops, 8 clock gates, 20 inverters and about 80 small gates:

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Reason
   * - ``INVx1``
     - 2
     - The most used logic cell (4,965 in the partition, 2,510 at the top);
       release 1.2 needed 20 for the complements of registers whose scan
       flops have no Q
   * - ``BUFx2``, ``BUFx4``
     - 1 each
     - Delay and drive for a hold or slew fix on a changed net, the drives
       that repair uses most at the top
   * - ``NAND2x1``, ``NOR2x1``
     - 1 each
     - The universal two-input gates (162 and 298 in the partition, 167 and
       442 at the top), from which any small function is built
   * - ``AOI21x1``, ``OAI21x1``
     - 1 each
     - An AND-OR and an OR-AND in one cell, as release 1.2's 20 port-register
       gates needed; ``AO21x1`` is the top's most used complex cell (1,123)
   * - ``XOR2x2``
     - 1
     - Compare and parity terms (357 in the partition), which take three or
       four two-input gates otherwise
   * - ``SDFHx1``
     - 1
     - The netlists' register cell, a scan flop, so that it sits on a chain
   * - ``ICGx1``
     - 1
     - The clock gate of every gated register (639 and 841); release 1.2
       needed 8
   * - ``TIELOx1``
     - 1
     - Ties the gates' inputs, the flop's data and the gate's enable

A cluster is 12 cells of about 1.5 um2, all RVT. The partition takes 20
clusters (240 cells, 0.96% of 24,903) and the top 24 (288 cells, 1.40% of
20,563 in the record run of f2fe590), within the 1% aim and the 1.5% bound, and the partition stays at
56.4% routed utilization with the spares counted.

*Flow.* ``flow/stages/spares.tcl`` adds the clusters in the placement stage,
before the first global placement, named ``spare_NN_FUNCTION`` at the
level's root and placed ``FIRM``, so they are fixed before the clock tree.
The floorplan stage's scan swap has run by then, so it never sees a spare:
the spare flop is a scan flop from the start, and the script itself puts the
spare gate's test enable on ``scan_en`` (finding L6). Gates, tie cells and
tie nets are don't-touch, which keeps them out of timing repair; the flop
and the clock gate are not, since a don't-touch sink stops the tree builder.
After the first global placement the script hangs each cluster's flop and
clock gate on the clock that most of the 20 nearest flops use, so that the
tree builder gives them a leaf of the surrounding domain and the scan
stitcher, which runs next, chains the flop into that domain's chain. The
flop's data is tied low; the gate's enable is tied low and its output is
open, and the flop is never behind it. A spare gate's output is open.

*Counting.* Spares count in utilization, cell counts, power, the SLVT share
and the flop-gating figure; the floorplan check, the netlist check and the
power figures give them a line of their own. The flow writes a spare map
(name, cell, place, orientation, clock) into the hand-off views.

Hold repair on sign-off's extraction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's last hold repair reads the routed layout as extracted by
``flow/stages/extract.tcl``, with the kit's rules and via resistance that
sign-off uses, instead of the router's own extraction. Its margin is the
+7 ps floor plus the gap that ``make hold-gap`` measures between the flow's
and sign-off's timing of the same extraction: 2.03 ps on the first build,
so 9.1 ps (runs/top-hold-r7.rst).

The same repair gives the inputs timed on ``core_clk`` (``mat_ready`` and
the scan inputs of chains 0 to 26) 10 ps more hold. Port budgets count from
the mean clock arrival at the registers, and flat timing sees the
partitions' registers as well as the top's. ``core_clk`` reaches the
partitions' registers earlier, so flat timing moves these ports' reference
9.3 ps earlier at FF than the top's own sign-off does. The record run of
de23fa2, made without this margin, read ``mat_ready``'s hold +4.5 ps flat,
where the top's sign-off read +12.95 ps.

Layout results of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Cells by the layout step that added them, on the routed netlists of the
record run of f2fe590 (``scripts/cell_classes.py``):

.. list-table::
   :header-rows: 1

   * - Step
     - Partition
     - Top
   * - Synthesis, some cells resized or merged later
     - 22,267
     - 13,572
   * - Spare cells
     - 240
     - 288
   * - Clock trees
     - 785
     - 1,048
   * - Hold repair (1.1: 176 and 1,144)
     - 132
     - 362
   * - Repair of slew, load and setup
     - 1,386
     - 2,091
   * - The router's crosstalk repair
     - 11
     - 2,897
   * - Port buffers
     - 75
     - 293
   * - Scan chain ends
     - 7
     - 12
   * - Total
     - 24,903
     - 20,563

The whole design holds 4 x 24,903 + 20,563 = 120,175 cells, 1,248 of them
spares (4 x 240 + 288).
The outlines are release 1.1's: 174.96 x 116.64 um at 56.4% routed, and
487.08 x 243.54 um with channels of 9.912 um.


Release 1.4: three mends of the top and a timed scan enable
-----------------------------------------------------------

Release 1.4 changes the top's RTL in three places and the shift mode's
constraints of both levels (runs/top-mends-1.4.rst):

* the delay line's push in the cycle of a run's start acts on the values
  that the start loads;
* the DFE logic's run state crosses to the core logic, and the sequencer
  opens every partition gate while a run is on and no period is open
  (Power);
* the handshakes' request, acknowledge and late stages park or clear on the
  link alone;
* ``scan_en`` is an input of the shift mode with the scan ports' 3.0 ns
  budget, against ``core_clk`` in the partition and against a virtual test
  clock at ``core_clk``'s mean arrival at the top.

The partition's RTL, floorplan and flow inputs did not change, and it was
rebuilt with the same cells. The top was laid out again with release 1.3's
floorplan, spare grid, tree, grid and repair steps, including the last hold
repair on sign-off's extraction with its 10 ps at the ``core_clk`` inputs.
Flat timing now places the partitions' mean ``core_clk`` arrival 13.4 ps
before the top's at FF (277.3 against 290.7 ps), and flat hold is +9.1 ps.

Layout results of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Cells of the top by the layout step that added them, on the routed netlist
of the record run of 4e3147a (``scripts/cell_classes.py``); the partition's
are release 1.3's above.

.. list-table::
   :header-rows: 1

   * - Step
     - Top
   * - Synthesis, some cells resized or merged later
     - 13,513
   * - Spare cells
     - 288
   * - Clock trees
     - 875
   * - Hold repair
     - 396
   * - Repair of slew, load and setup
     - 2,172
   * - The router's crosstalk repair
     - 2,789
   * - Port buffers
     - 290
   * - Scan chain ends
     - 12
   * - Total
     - 20,335

The whole design holds 4 x 24,903 + 20,335 = 119,947 cells, 1,248 of them
spares (4 x 240 + 288, the top's 1.42% of its cells). The outlines are
release 1.1's.
