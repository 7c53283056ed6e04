Frigate-LCS design review
=========================

The plan was reviewed before design work by working concrete cases through it,
and the plan as specified was reviewed again for the hazards of the design
itself. Every finding below was shown with a failing case, and the plan and
the interface specification were corrected. The fixes describe the design as
it is now specified.

A finding is serious when its case gives a wrong matrix, a hang or a missed
budget, and minor when it costs margin or layout room. Bench runs are named by
their ``+test=`` argument.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - At power-up with no probe running, the partition clock gate stayed
       closed. The partitions' synchronous resets never saw an edge, and their
       flops were unknown at the first trigger. A memory test started with the
       sounder stopped never reached the 40 partition macros and never
       finished.
     - serious
     - The top-level gate is also on during ``core_rst_n`` and for 16 cycles
       after it, and during a memory test. Leaf gates are forced on in reset.
       ``bist_start`` is refused while the sounder is armed or running.
     - ``+test=reset_core``, ``+test=regs_bist`` (test with the sounder
       stopped), ``+test=idle``
   * - P2
     - A reset of one domain alone broke the toggle crossings. After a DFE
       reset its copy of ``DELAY`` fell back to 1 while the register still read
       the written value. A register reset flipped a toggle and stopped a run at
       an arbitrary point. ``rx_tready`` accepted beats while the core was in
       reset.
     - serious
     - Each domain's reset state is synchronized into the other two. A source
       holds its request while the far end is in reset, and a domain reloads
       its configuration when its reset ends. A DFE or core reset ends the run,
       and ``rx_tready`` is low while either is in reset.
     - ``+test=reset_reg``, ``+test=reset_dfe``, ``+test=reset_core``, each
       in mid-traffic with a non-default configuration and an access in the
       first cycle after the reset
   * - P3
     - A partition enabled in the middle of a probe resumed a frozen pass,
       skipped the first-block write and added later blocks to stale sums,
       which then set the shared exponent. With two partitions disabled, the
       top waited for four peaks and hung.
     - serious
     - ``ANT_MASK`` is taken at the start of each period and stored in the
       header, and the exponent combines only the groups enabled for that
       period. A rejoining group starts with a first block, and its terms that
       need chip words from before its first set count as zero.
     - ``+test=mask``, ``+test=half``,
       tests/model/test_alignment.py (rejoining group),
       tests/model/test_periods.py (disabled group)
   * - P4
     - Samples were paired with delayed chips by arrival time. A legal
       one-cycle gap in ``rx_tvalid`` moved a set onto the next chip, one lag
       off. A misplaced ``rx_tlast`` shifted the antennas of every partition.
       At a delay of 256 the ring's read raced the write of the next chip.
     - serious
     - Set ``s`` is paired with delayed word ``s`` by count, through a FIFO of
       at most 8 waiting words. The ring is read ``D`` words back before it is
       written. A misplaced ``rx_tlast`` ends the run with ``tlast_error``.
     - ``+test=delay_edges`` (random gaps and bursts at delays 1 and 256),
       ``+test=tlast``, tests/model/test_alignment.py (ring at delays 1, 2,
       255 and 256)
   * - P5
     - The first matrix after a start correlated against delay-line and
       chip-buffer words that had never been written. In four-state
       simulation every entry was unknown, and in hardware each lag summed
       chips left from an earlier run.
     - serious
     - Delayed words for ``s < D`` hold no chip, and a term whose chip lies
       before chip 0 counts as zero. In the first period lag ``l`` sums
       ``L - l - D`` terms.
     - ``+test=delay_edges`` (first matrix after a trigger at delays 1 and
       256), tests/model/test_alignment.py (first matrix term counts)
   * - P6
     - Taking a probe's two Gold bits directly as its rotation index made one
       component of every probe a shift of the same m-sequence. Two probes
       whose shifts differed by up to 31 chips coupled at half amplitude at
       that lag offset.
     - serious
     - The chip is ``((-1)^i + j(-1)^q) / sqrt(2)``, carried inside the block
       as rotation index ``r = 2q + (i xor q)``.
     - tests/model/test_gold.py (every probe pair and each probe's I against
       its Q within 65 over lags -31 to 31)
   * - P7
     - The sweep's reads of the previous probe's sums met the next probe's
       first-block writes on the single-port banks, about 32 times a probe.
     - serious
     - Slice writes have priority. The sweep reads all eight banks of an
       address in one cycle and waits, with ``dump_valid`` low, when it meets a
       write. It starts at least 800 cycles ahead of the writes and runs about
       four times faster.
     - ``+test=workload`` (back-to-back full load, every matrix compared
       with the model, assertion on every bank port)
   * - P8
     - Four reads and four writes on one port, in the order first planned,
       could not put the fourth lane sum in its bank by cycle 8.
     - minor
     - The port runs read, read, read, write, read, write, write, write. The
       first sum is written at cycle 5 and the fourth at cycle 9.
     - ``+test=workload`` (``BLOCK_CYCLES`` at most 9,000)
   * - P9
     - With passes numbered by lag, the first passes of a probe overwrote lags
       28 to 31 before the sweep had read them for the previous probe.
     - minor
     - Passes are numbered in execution order. Address ``4p + j`` holds lag
       ``4(7 - p div 8) + j``, which is also the beat order of the matrix
       port.
     - ``+test=workload``, tests/model/test_format.py (beat and dump order)
   * - P10
     - An IR split of 0.6% in the partition and 1.8% at the top reached the 3%
       limit at 1.25 times full load with nothing to spare. The sideways drop
       through the partition's M6 between bump columns fell in neither
       level's run.
     - serious
     - The split is 0.5% and 1.5% at workload power, 2.5% at 1.25 times. The
       partition's own run is fed only at 20 um windows on the bump pitch at
       the worst alignment.
     - runs/ records of the IR runs of both levels. The partition missed
       0.5% at 0.765% and 0.867% (runs/ir-sensitivity.rst), and the split was
       set again after layout (R1).
   * - P11
     - ``LANES`` of 24 or 40 broke the eight-slot bank map and the matrix
       store, whose partition share would grow from 65,536 to 81,920 bits at
       40 lanes.
     - serious
     - ``LANES`` sets the lane array, the bank count and the lag depth. Any
       value other than 32 sends the matrix store back to design and review.
     - runs/ record of the first synthesis (cell count and ``LANES``)
   * - P12
     - The partition outline was already 56.9% full at the synthesis
       estimate, before about 15% growth from SRAM hold buffers, repair and
       the clock tree.
     - minor
     - The outlines are sized for the routed design. The plan's 183 x 122 um
       for the partition and about 510 x 255 um for the die were set again
       from the first routed partition, to 177.39 x 118.26 um and
       493.56 x 246.78 um.
     - runs/ record of the routed partition's utilization
   * - P13
     - Scan ports placed on the die's west edge had no room. That edge belongs
       to the partitions, and M7 cannot leave westward.
     - minor
     - The scan ports are on the north edge of the top region.
     - runs/ record of the pin-side check

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A partition dropped from ``ANT_MASK`` at a period boundary had its
       clock stopped while its last block of the ending period was still in
       its passes and before its sums were swept. That matrix lost the group's
       entries, or the top waited for its peak and hung.
     - serious
     - A partition's clock runs while it is enabled for the current period and
       also while it still processes blocks or sweeps sums of an earlier period
       (``stat_busy``).
     - ``+test=mask``, ``+test=half``
   * - S2
     - Dropping a set with a misplaced ``rx_tlast`` discarded that probe's
       matrix but moved every later set one chip against the delayed stream.
       Every later probe then came out one lag off.
     - serious
     - A misplaced ``rx_tlast`` ends the run at once with ``tlast_error``, and a
       new run needs ``arm`` and a trigger. Matrices of periods that ended
       before the error are kept.
     - ``+test=tlast``
   * - S3
     - A lane that applies only the sign and swap of the rotation index forms
       ``x exp(-j 90r)``, which is ``x conj(c) / (1 - j)``. A path of coupling
       1 then appeared at 45 degrees instead of 0.
     - serious
     - The specification defines ``V`` with the exact conjugate chip. The
       sweep multiplies each accumulator by the common rotation ``(1 - j)``
       before rounding, and the peak is tracked as ``|A| + |B|``, which equals
       the larger component of the rotated entry.
     - tests/model/test_mapping.py (unit path at phase 0),
       ``+test=fullscale``
   * - S4
     - With the chip enable started by the trigger, or set 0 counted from the
       trigger, one loop gave lag ``l`` or ``l + 1`` depending on where within a
       chip time the trigger fell.
     - serious
     - The chip enable comes from a counter that runs from the release of
       ``dfe_rst_n``. Chip 0 is sent at the first enable after the trigger, and
       set 0 is the first set whose first beat is accepted in or after chip
       0's cycle.
     - tests/model/test_alignment.py (same lag at all 32 trigger phases),
       ``+test=delay_edges``, top unit case ``trigger_phase`` (every
       matrix at all 32 trigger phases)
   * - S5
     - A memory test started while a matrix waited to be read overwrote the
       matrix macros. A trigger during the test started a run on memories
       under test.
     - serious
     - ``bist_start`` is refused, with ``bist_refused``, while the sounder is
       armed or running, the core is busy, a matrix is unread, a test runs or
       a domain is in reset. During a test ``arm`` is refused and triggers are
       ignored, and the test leaves no matrix stored.
     - ``+test=regs_bist``, tests/bist_fault
   * - S6
     - A register-domain reset during a run cleared the source side of a
       toggle synchronizer. The DFE side read the changed parity as a new
       request and acted on a stop or a configuration change at an arbitrary
       point of the run.
     - serious
     - A register reset ends the run as ``tlast_error`` does, without the
       flag, and the period in progress gives no matrix. The DFE logic then
       takes the reset configuration. Sources hold their requests while the
       far end is in reset, and mirrored status reads zero until refreshed.
     - ``+test=reset_reg``, top unit case ``reset_skew`` (each domain's up
       flag falling one edge after the rest of the domain)

Review of the drop shares
-------------------------

The power plan was reviewed again after the first routed runs, from the
routed outlines, grids and bump grid, by working cases by hand. Nothing was
run for the review itself.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Feeding the partition's run at every crossing of its M6 straps with
       the M7 straps under a bump column, in place of the 20 um windows,
       would leave most of the M7 drop beside the west-edge buffers in
       neither run. In ``u_part1`` the column at x = 225 um carries about
       10.6 mW, half the partition, through one or two straps per net fed
       from one end over up to 65 um, while the top's run draws the
       partition's current at all of its pins and sees only 12 to 25% of
       that current there.
     - serious
     - The windows-only partition run stays. It counts the north-south
       spread twice and errs on the safe side. The shares are 1.0% in the
       partition and 1.0% at the top at the workload's power, 2.5% together
       at 1.25 times against 3%, set from the first routed runs (0.87% and
       0.66% on the worse rail).
     - Sign-off ``ir`` at both levels, and ``make power-ir`` for the sum at
       1.25 times full load
   * - R2
     - The longest sideways span in the partition is not the 28 um to the
       west edge. For one rail the nearest fed strap lies 33 to 38.5 um from
       ``u_part1``'s west edge and 35 to 40.5 um from its east edge, because
       the span runs to a strap and not to the edge of the bump square.
     - minor
     - The span is quoted for each rail from the placed straps, and the
       partition's drop map is read at the east-edge port registers as well
       as at the west-edge buffers.
     - The partition's drop maps (``make drop-maps``)

Review of the RTL after layout
------------------------------

The frozen RTL was read again after both levels were routed, and five
weaknesses were found by reasoning over it. None was shown by a test at the
time. Each reopened the freeze for the change below.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - An ``arm`` or ``bist_start`` written within about three ``reg_clk``
       cycles of ``dfe_rst_n`` falling toggled into synchronizers held in
       reset and was lost without a flag. A refusal waiting to be sent was
       also wiped by the reset.
     - serious
     - The command transfer is acknowledged. A command queued or unanswered
       when the DFE logic goes down is refused with ``arm_refused`` or
       ``bist_refused``, and the DFE logic holds each command until it is
       carried out or refused.
     - ``+test=reset_dfe`` (every ``reg_clk`` cycle from 5 before to 5 after
       each edge of ``dfe_rst_n``)
   * - W2
     - The command transfer had no acknowledge and relied on ``dfe_clk``
       being at least 2.4 times ``reg_clk``. With ``reg_clk`` at 1.6 ns an
       ``arm`` during the memory test set no ``arm_refused``, and a later
       trigger was ignored. The up flags relied on fixed settling counts.
     - serious
     - Every crossing is acknowledged, and a domain comes up only after the
       other two show that they saw it down. The crossing latency is stated
       in cycles of the slower clock.
     - ``+test=regs_bist`` with ``reg_clk`` at 1.6 ns, ``+test=mask`` at
       20 ns
   * - W3
     - A trigger in the cycle of its ``arm``, and a ``stop`` that meets a
       trigger, had no port test. A trigger was also dropped in any DFE cycle
       that took a configuration write.
     - minor
     - The specification and the model give both outcomes, and the trigger
       no longer depends on writes.
     - ``+test=idle`` (trigger swept across an arm and a stop),
       tests/model/test_run_control.py
   * - W4
     - Only exponents up to 6 were exercised, since 16 needs a period of 2^18
       chips.
     - minor
     - A unit bench drives the slices, the sweep and the sequencer with
       accumulators up to the 32-bit limit.
     - tests/exponent (every exponent from 0 to 16 against the model)
   * - W5
     - Only one period at a time can wait for its exponent, and a second
       close would overwrite the first one's mask and peaks.
     - minor
     - The plan derives that the wait (at most about 10,660 cycles) is far
       shorter than two closes apart (at least 36,914).
     - An assertion in ``lcs_seq``, active in every bench run


Review of release 1.0
---------------------

Release 1.0 was rebuilt from a clean checkout and its records were read
against what the build and the repository show. Four faults were found.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R3
     - The README and the sign-off record said that the release commit is
       tagged ``v1.0``, but a clone of ``main`` holds no tag.
     - minor
     - The README keeps a release table that names each release by its
       commit, with its verdicts and what changed, and says how to build an
       earlier release from its commit. No tag is claimed.
     - The README's release table, filled from the release run of 1.1
   * - R4
     - No worst path of a signed-off run was committed, so the limiting
       structure (the partition's ten-stage FAx1 carry ripple behind a
       fanout of 27) was visible only in a build.
     - minor
     - ``make worst-paths``, part of ``make signoff``, writes the worst setup
       and hold path of each level in ``func`` at SS and FF with what limits
       each. A record says what a faster grade would do with the lane sum.
     - runs/worst-paths.rst from the release run, runs/part-lane-sum.rst,
       ``make records-test``
   * - R5
     - The top's hold record left the partition's 2,524 hold buffers because
       the partition was near its planned size, which is not a cause, and
       the records called the router's crosstalk buffers noise cures.
     - minor
     - The partition's hold misses are taken to their causes, and every
       class of added cells is named by the repair that made it, the
       crosstalk repair included.
     - runs/part-hold-buffers.rst, ``scripts/cell_classes.py`` on the routed
       netlists of the recorded run
   * - R6
     - ``make signoff`` rewrote ``doc/power_figures.rst`` with the file times
       of its inputs, so every whole run left a committed file changed
       although no figure moved.
     - minor
     - The power tables name each source run by its figures and its routed
       DEF's digest, and the file depends on nothing else. The release run of
       1.1 showed that the GDS's digest, used first, changes with every
       build, since the GDS holds the time it was written; ddfe571 takes the
       DEF's.
     - ``make records-test`` (two runs on one build compared byte for byte);
       ``make power-figures`` on the record and release builds of 1.1, byte
       for byte the same (runs/signoff-record.rst)

Review of the area-recovery plan
--------------------------------

The plan to cut the hold buffers and shrink the outlines for release 1.1 was
reviewed before the work began, from the requirements, the plan, and the
build logs and reports of a clean rebuild of release 1.0. Nothing was run.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - J1
     - Cutting the partition's hold buffers to the planned count removes at
       least 139 um2 of cells from the frozen outline, taking the routed
       partition from 55.6% to about 54.9%, below the band of 55 to 57%.
     - serious
     - The partition's outline is derived again at 56% once its cells are
       known, and the top follows at 2:1 with channels of at most 10 um.
     - ``scripts/check_floorplan.py --routed`` on both levels, sign-off's
       goals on ``die_area_um2``
   * - J2
     - A power cut of 3% cannot come from the hold buffers, which carry 3.7%
       of the partition's combinational toggles, while the clock trees draw
       3.44 of 9.18 mW in the partition and 2.54 of 3.37 mW at the top.
     - serious
     - No power target. Power is reported before and after, by class, and
       may not get worse than release 1.0 by more than 1%.
     - ``make power`` on the recorded runs, ``scripts/cell_classes.py
       --power``
   * - J3
     - The partition's scan-link hold misses are crossings between clusters
       behind different clock gates, which no order by leaf removes.
     - serious
     - Each chain is ordered by clock arrival once the tree is built, so a
       crossing runs from the later-clocked flop to the earlier one. Shift
       mode keeps its hold check at SS and FF.
     - Sign-off's shift-mode hold at both corners, ``make scan-sim`` with its
       cut case, the chain checks of ``check_floorplan.py``
   * - J4
     - An own crosstalk screen would be blind where it matters: the
       partition's abstract blocks M1 to M6, so no parasitics hold the
       coupling between the top's M7 nets and the partition's wires, and the
       kit's Liberty has no noise data.
     - serious
     - No screen. The router's crosstalk buffers stay, named as such, and
       crosstalk is listed as not analysed.
     - The README's open items
   * - J5
     - Setup floors of +25 ps in the partition and +60 ps at the top would
       give away margin that no step of the job needs.
     - serious
     - Floors of +30 ps in the partition, +110 ps at the top and +24 ps flat,
       and hold of at least +7 ps at each level and flat. The top's setup
       repair and both levels' last hold repair aim past them.
     - Sign-off slack at both levels, ``make flat-timing``

Review of the group-exponent ECO plan
-------------------------------------

The plan to add each group's exponent to the matrix header as an ECO on
release 1.1 (release 1.2) was reviewed before the work began, from the
requirements, the plan and release 1.1's bench, benches and CI. Nothing was
run.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - A group exponent of 16 needs a peak of at least 2^30, that is periods
       of 2,048 blocks with every term at its corner value, about 19 M core
       cycles, far beyond the bench's time. The twelve top-level runs use 4-
       and 5-block periods, so every ``e_p`` stays at 7 or below, bits 3 and
       4 of each field are never set, and a mutant stuck there survives.
     - serious
     - Every value 0 to 16 and every field bit is tested in a unit bench on
       the patched copy. At the top, one existing run gets a period of at
       least 9 blocks with a different ``e_p`` in each group, one of them at
       least 8. The new checks are folded into the existing twelve runs,
       since the bench is at its run limit.
     - The patched exponent bench (every value 0 to 16 in each field) and
       top unit case ``fields`` (every field bit, masked groups, the held
       header's overrun); the bench runs ``fullscale`` (9-block period, ``e_p``
       of 8, 7, 4 and 1), ``mask``, ``overrun`` and ``reset_core``; ``make
       header-netlist-eco`` on release 1.1's netlists; the mutants of
       ``lcs_top_eco``
   * - K2
     - Listing the fillers that the ECO removes in the ``[frozen]`` table's
       ``except`` fails the check: its placement item compares only the
       start's connected cells, so fillers and taps never show as a change,
       and an ``except`` entry that matches no change fails.
     - serious
     - No filler or tap is listed. The ECO's run record gives the count of
       removed fillers, and the refilled ones need no allowance in
       ``cells_added``.
     - Sign-off's ``frozen`` check of ``lcs_top_eco``; runs/eco-group-exponents.rst
   * - K3
     - Running the ECO configuration's bench, coverage and mutants in CI
       beside release 1.1's takes CI to about 20 minutes before the patch
       step, and CI's model and unit checks would still read the unpatched
       tree, so the changed model and benches would never run in CI.
     - minor
     - CI runs release 1.1's top with lock and design only (its RTL is frozen
       and its bench locked), runs bench, coverage and mutants on the ECO
       configuration, and runs the model and unit checks on the patched copy
       as well.
     - ``tests/ci.sh``; CI trial time from a fresh clone (README)

Review of release 1.1
---------------------

One further finding came from reading release 1.1's records.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R7
     - The top's last hold repair aims at 17 ps, 10 ps past the floor,
       because the router's extraction and sign-off's differ net by net on
       the clock tree. It inserts 862 of the top's 1,144 hold buffers, with
       757 ends under 17 ps at FF and one under 11 ps. Timing the last repair
       on the same extraction as sign-off would let the margin come down to
       the floor plus a measured gap.
     - minor
     - Closed in release 1.3. The last repair reads the flow's extraction of
       the routed top with sign-off's rules (``flow/stages/extract.tcl``),
       and its margin is 7 ps plus the measured gap of 2.03 ps, 9.1 ps. In
       the record run of de23fa2 it inserts 58 buffers for 66 ends, and the
       top holds 361 hold buffers against release 1.1's 1,144; sign-off
       reads the top's hold at +9.29 ps where the flow read +9.28 ps. With
       10 ps more at the ``core_clk`` inputs for flat timing, the record run
       of f2fe590 inserts 59 for 68 ends, the top holds 362, and the gap
       reads 0.07 ps.
       (Release 1.2, an ECO on release 1.1's routed top, kept the 17 ps.)
     - ``make hold-gap`` (run by ``make signoff``), runs/top-hold-r7.rst

Review of the base-layer revision plan for release 1.3
------------------------------------------------------

One reviewer read the requirements, the plan with its release 1.3 section,
the released project's scan, placement and finishing scripts, its run
records and the sign-off command's notes, and ran nothing. It found the
utilization, SLVT, power, drop and CI budgets sound with about 1% spares, and
the faults below, which were fixed in the plan before the work began. The
last column names what covers each fix in release 1.3, all of it run in the
record run of de23fa2 and again in that of f2fe590.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - A spare flop or clock gate with its clock pin tied has no clock. The
       scan stitcher traces no clock for it and stops, the placement stage's
       constraint report is no longer empty, and the early, ``constrained``
       and floorplan checks fail at both levels.
     - serious
     - Each cluster's flop and gate hang on the tree of the surrounding
       domain (the clock of most of the 20 nearest flops). The flop's data
       is tied low and it joins that domain's chain; the gate's enable is
       tied low, its test enable is on ``scan_en`` and its output is open.
       The flop is never behind the spare gate. Spare flops carry no
       don't-touch.
     - Placement constraint reports empty at both levels; sign-off's early
       checks on the placed partition and ``constrained`` at both levels
       pass; scan shift simulation (37 cases) and the floorplan check's
       chain tracing pass with the spare flops on the chains
   * - L2
     - With clusters kept out of pin channels the 25 um reach fails: the
       bottom of a bank channel is about 29 um from the nearest allowed
       site, and the top's 50 um matrix-macro channel up to 86 um.
     - serious
     - A cluster may stand on a channel's centre line at mid-depth, clear of
       the pin faces and halos; the top's grid covers its four standard-cell
       regions, which gives 24 clusters (1.40% of its cells).
     - The floorplan check's ``spare reach`` on both levels' placed and
       routed layouts: 24.04 and 24.58 um; its cases ``part_spare_far``,
       ``part_spare_incomplete`` and ``part_spare_share`` fail as they should
   * - L3
     - With a tied clock a spare can be used only by hanging it on an
       existing leaf, which slowed a leaf by 6 ps in release 1.2 and would
       leave a neighbour's hold under the floor once R7's margin is near it.
     - serious
     - Fixed by L1: spares are clocked from the start.
     - The spare map gives each spare's clock; a later metal-only fix's
       sign-off (none yet)
   * - L4
     - Release 1.0, 1.1 and 1.2 commits hold release 1.1's testbench, so
       beside the lock that holds release 1.2's their ``lock`` item fails.
     - minor
     - An earlier release is rebuilt in a clone without the locked limits
       beside it, where ``lock`` has nothing to compare; the README says so.
     - The README's rebuild recipe (not run whole in release 1.3)
   * - L5
     - The parasitics that sign-off extracts exist only after a sign-off run
       of the repaired layout, so a clean build has none for the last repair.
     - minor
     - The last repair reads the flow's own extraction of the routed layout
       with sign-off's rules.
     - ``build/lcs_top/route_signoff.spef`` in every build; runs/top-hold-r7.rst
   * - L6
     - If spares are added before the scan swap, the swap connects the spare
       gate's test enable to ``scan_en`` with the rest.
     - minor
     - Spares are added in the placement stage, after the swap, which never
       sees them; the spare script connects the gate's test enable itself.
       The plan and ``flow/stages/spares.tcl`` say so.
     - Scan shift simulation; the plan's section on release 1.3

