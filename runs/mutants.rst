Mutants of the RTL against the bench
====================================

The sign-off mutants check (``signoff run signoff/lcs_top.toml --only
bench,mutants``) draws 30 mutants over all modules and 20 more in control
logic and runs the twelve bench runs on each. The first run after the bench
passed caught 26 of 30 and 17 of 20, at the bars of 26 and 14. Each survivor
was then worked through on a copy of the RTL with the mutant applied by hand.

.. list-table::
   :header-rows: 1

   * - Run
     - All modules
     - Control logic
   * - First, bench as written
     - 26 of 30
     - 17 of 20
   * - After the peak and core-reset tests
     - 27 of 30
     - 17 of 20
   * - After the DFE-reset test
     - 28 of 30
     - 17 of 20
   * - RTL of this commit, bench before the shortest DFE resets
     - 26 of 30
     - 17 of 20

The last row is the ``--only bench,mutants`` check on the RTL of this
commit, run in the working tree and not kept as a recorded run. It followed
the RTL change that made every crossing acknowledged and independent of the
clock ratio. Its seven survivors are the five described below and two new
ones in the reset handshake between the domains. The ``mask`` run now
catches one of the two new ones (see Survivors of the reset handshake), but
the mutants check was not repeated after that change of the bench.

Two survivors got tests that now catch them. A fullscale period places the
entry that sets the exponent in the first bank of a group, which catches a
peak-tracking restart stuck at 1 (``lcs_accum_slice``). The ``reset_dfe``
run resets the DFE logic while queued register reads keep the port busy, so
that no configuration reload can cross during the reset, twice with a write
between them so that either toggle parity is met. With the command toggle
left unparked (``reg_dfe_link`` stuck at 1 in ``lcs_top``) the sounder then
re-arms itself from the stale command, and the run fails with ``STATUS
00000001``.

Five earlier survivors remain in the current draw. For each, port traces of
all twelve runs are identical with and without the mutant, and a directed
scratch case was tried. None of them changes a port or a register within
the specification's operating conditions, so the sign-off bench has nothing
to catch:

* ``lcs_seq`` ``dump_end[3]`` stuck at 1: the sequencer may go idle a few
  cycles early when partition 3 sweeps last, but that partition's own busy
  flag holds its clock and ``core_busy`` until its last entry. A mask of 9 in
  the second period (partition 3 about 7 cycles late) gave identical traces.
  Clock activity and memory accesses do not change either, because the
  matrix store waits for partition 3's own last entry and the next exponent
  request comes a probe period later (at least 37,500 ``core_clk`` cycles),
  long after the sweep of 2,048 entries.
* ``lcs_seq`` ``linger`` value stuck at 1: partition 0's clock gate stays on
  in idle (23,569 of 25,135 cycles against 105). This is a power regression
  that no port shows. The ``idle`` run now counts each partition's clock
  edges over its 20.5 us window and fails above 1% of the ``core_clk``
  cycles, since the specification stops the partition clocks in idle. The
  count reaches into the hierarchy (``dut.u_part0.core_clk``), which the
  sign-off command's mutant and netlist benches flatten, so only
  ``tb/run.sh`` turns it on (``LCS_PARTITION_CLOCK_PROBES``) and CI runs it
  as ``idle_clocks``. On a scratch copy of ``lcs_seq`` whose ``linger`` never
  counts down for partition 0, the run fails with ``partition 0 clock ran
  23062 edges in idle, at most 231``; the RTL as built gives 0 edges on all
  four. The sign-off mutants check still counts this mutant as a survivor.
  No legal way exists for the sign-off bench to see a partition clock. In
  idle every partition input is quiet (no sample sets outside a run, no
  exponent, no test start), so every partition register keeps its value
  whether its clock runs or not. Its outputs are registered, its SRAMs stay
  disabled, ``STATUS`` has no bit for clock activity, and ``scan_out`` is
  driven low before scan insertion. The count therefore stays in
  ``tb/run.sh`` and the CI step.
* ``lcs_pass_seq`` ``pend_age`` bit 2 inverted: the age only matters when a
  complete block waits for the previous one, which cannot happen at the
  specified clocks (blocks arrive at least 8,716 cycles apart, processing
  takes 8,514).
* ``lcs_matrix_store`` ``word_valid`` without reset: the readout clears it
  within 5 edges of any reset, and the specification requires a reset of at
  least 4 cycles, which the internal synchronizer lengthens by two. A reset of
  2 cycles shows it, outside the specification.
* ``lcs_mbist`` ``start`` stuck at 0 in ``u_core_mbist`` (control logic): the
  four matrix macros get no test access at all, which only a faulty macro
  shows. ``tests/bist_fault`` catches it (``BIST_RESULT`` 0x000 where 0x0F0
  is expected). The sign-off bench cannot swap macro models, and the length
  of the test does not give it away either. The March over the delay line
  runs at the same time on ``dfe_clk`` and takes 2,560 of its cycles
  (5.2 us), against 2,560 ``core_clk`` cycles (2.3 us) for the matrix and
  partition macros, so ``bist_done`` does not move. ``regs_bist`` now bounds
  the time from the ``bist_start`` acknowledge to ``bist_done`` from below by
  2,560 cycles of the slower clock, which catches a March that skips the
  delay line, but not this mutant (see the table under Partition mutants).

Survivors of the reset handshake
--------------------------------

A domain raises its up flag only after both other domains echo that they
have seen it in reset, and then after a few cycles of its own clock. Each
mutant was applied by hand to a scratch copy of the RTL and the twelve runs
were repeated.

* ``lcs_sync`` bit 0 of ``u_dfe_echo.q`` stuck at 0 (``lcs_top``): the DFE
  logic no longer waits for the register logic to see it in reset. After
  the shortest DFE reset (4 ``dfe_clk`` cycles) it is up again 46.8 ns after
  it went down. At the ``mask`` run's ``reg_clk`` of 20 ns the register logic
  still samples the reset, but it parks its command toggle 10 ns after the
  DFE logic is up, so the DFE logic takes the last command again. When that
  command was an arm, the sounder is armed after the reset, although a DFE
  reset disarms it, and the next trigger starts a run. At a ``reg_clk``
  period above about 47 ns the register logic can miss the reset altogether,
  with the same result. The ``mask`` run now ends with three shortest DFE
  resets while armed, the third after a configuration write so that the
  toggle meets either parity, and checks ``STATUS`` and a trigger after
  each. The mutant fails the second one::

     ERROR at 125561.937 ns: after a second shortest DFE reset while armed: STATUS 00000001, expected 00000000 in bits fffffc03
     ERROR at 125594.325 ns: a run started without a trigger while armed
     ERROR at 125687.912 ns: after a second shortest DFE reset while armed: a trigger started a run

  The ``reset_dfe`` run does not catch it, because at 5 ns the register logic
  parks its toggle within about 15 ns, long before the 16 settling cycles of
  the DFE logic end.

* ``lcs_domain_reset`` ``u_reg_reset.count[1]`` stuck at 1 in ``count ==
  COUNT_LAST``: the register logic raises its up flag two ``reg_clk`` cycles
  after the echoes show it down, instead of four. A domain parks its
  handshakes towards the register logic in the cycle in which it registers
  the view that it echoes, and the parked request or acknowledge crosses a
  synchronizer of the same depth as the echo. In simulation every parked
  value has therefore arrived a cycle before the up flag rises, with or
  without the mutant. At the ports only the first write after a register
  reset moves, together with the reload that it triggers. It is acknowledged
  two cycles sooner, which the specification allows, because it bounds that
  acknowledge only from above (5 cycles plus ``X``). With a write in the
  first cycle after the register reset, ``reset_reg`` passes with and without
  the mutant at a ``reg_clk`` of 1.6, 5 and 20 ns. The write is acknowledged
  10 ns sooner at 5 ns (45 ns after the release, against 35 ns) and 40 ns
  sooner at 20 ns, and the register port carries the same sequence of
  transfers. The two cycles lost are margin for a synchronizer that settles
  late in silicon, which a zero-delay simulation cannot show. The twelve
  runs as committed pass with the mutant.

The three resets add about 12 us of simulated time to ``mask``, which takes
about 2.1 s. Under the sign-off command (``--only design,bench``) the twelve
runs took 31.9 s together on a loaded machine, against 26.8 s in the bench
step of the mutants check before the change.

Partition mutants
-----------------

The partition's own check (``signoff run signoff/lcs_part.toml --only
bench,mutants``) draws its mutants in ``rtl/part`` and runs the same twelve
bench runs, so the four partitions are tested in place as ``u_part0`` to
``u_part3``. The first run caught 25 of 30 over all modules, under the bar of
26, and 17 of 20 in control logic. Each survivor was applied by hand to a
scratch copy of the RTL, and the affected run was repeated with and without
it.

.. list-table::
   :header-rows: 1

   * - Run
     - All modules
     - Control logic
   * - First, bench as written
     - 25 of 30
     - 17 of 20
   * - After the exponent, busy and block-time tests
     - 28 of 30
     - 18 of 20

Four survivors now fail a run:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Effect at the ports
     - Run and failure with the mutant
   * - ``lcs_dump`` ``peak_exponent`` constant bit 1 inverted for peak bit 18
     - A period with exponent 4 is stored with exponent 6. No run had such a
       period (the runs gave 0 to 3, 5 and 6).
     - ``fullscale``: ``period 4: exponent 6, expected 4``
   * - ``lcs_accum_slice`` ``peak_enable`` inverted in bank 7 (control logic)
     - The peak is sampled only between accumulator writes, so a final sum
       that the adder replaces at once (lag 18 of its pass here) is missed
       and the exponent can come out one short.
     - ``fullscale``: ``period 4: exponent 3, expected 4``
   * - ``lcs_part`` ``stat_busy`` stuck at 0
     - After a run ends on a misplaced ``rx_tlast``, the block still in its
       passes no longer holds ``STATUS.core_busy``, because the dropped
       period leaves nothing else pending.
     - ``tlast``: ``STATUS 00000100, expected 00000104``
   * - ``lcs_pass_seq`` ``act_age`` bit 9 stuck at 0
     - ``BLOCK_CYCLES`` wraps below 512 and reads 322 where the RTL gives
       8,514.
     - ``workload``: ``BLOCK_CYCLES reads 322``

The ``fullscale`` run has a fifth probe period for the first two. Its largest
entry lies just above 2^18, in bank 7 of partition 3 at lag 18, and the next
largest, in partition 0, gives exponent 3, so any loss of that one entry
shows in the header and in every data beat. The ``tlast`` run now expects
``core_busy`` after the missing ``rx_tlast`` at set 150, while block 0 is
still in its passes (until about set 240). The ``workload`` run bounds
``BLOCK_CYCLES`` from below by the 64 passes of 131 cycles (8,384), as well
as by the 9,375 cycles between blocks.

Four survivors remain. For each, a trace of every output port (register
port, matrix port, ``rx_tready``, probe outputs and ``scan_out``, at every
edge of its clock) is identical with and without the mutant in all twelve
runs:

* ``lcs_part_bist`` ``element <= 3'd4`` stuck at 0, and ``next_second`` stuck
  at 1 in the ``RUN`` branch (control logic): elements 1 to 4 of March C-
  lose their reads, so only the final read of zeros is compared. Fault-free
  macros give the same result, and the test at the top still waits for its
  own March over the matrix macros, so the top's done moves about three
  ``core_clk`` cycles earlier. No read resolves that, and ``STATUS`` may
  follow the event by up to 16 ``reg_clk`` cycles.
  With a scratch model of ``fakeram_256x64`` whose read bit 37 is stuck at
  zero, the RTL reports ``BIST_RESULT`` 0x00F and both mutants report 0x000.
  ``tests/bist_fault`` then gained that stuck-at-zero case
  (``fakeram_256x64_low.v``), which catches both mutants; the sign-off
  bench cannot swap macro models, so they stay survivors there.
* ``lcs_part_bist`` ``drain[1]`` inverted in ``drain == 2'd1``: the drain
  lasts one cycle instead of three, so ``bist_done`` rises two cycles early,
  but in the same cycle as the fail flag of the last compare. The result is
  unchanged, and the top's done moves by one ``core_clk`` cycle.
* ``lcs_pass_seq`` ``pend_age`` bit 2 stuck at 0 (control logic): as for the
  same counter in the top-level list, the age only grows while a complete
  block waits for the previous one, which does not happen at the specified
  clocks.

The three test mutants change only the accesses to the partition macros and
the cycle at which a partition reports its end. The first two drop the reads
of elements 1 to 4, and the drain mutant moves the partition's
``bist_done`` two cycles earlier. The top's done still waits for the March
over the matrix macros, and the test as a whole for the delay line's, so
the first ``STATUS`` read that shows ``bist_done`` comes at the same time in
every case (the reads run back to back, four ``reg_clk`` cycles apart). Each test mutant was applied by hand to a scratch copy of the
committed RTL, and ``regs_bist`` was run at the specified clocks:

.. list-table::
   :header-rows: 1

   * - RTL
     - ``regs_bist``
     - ``bist_done`` after the acknowledge
   * - As committed
     - pass
     - 5,285.0 ns
   * - ``lcs_mbist`` ``start`` stuck at 0 in ``u_core_mbist``
     - pass
     - 5,285.0 ns
   * - ``lcs_part_bist`` ``element <= 3'd4`` stuck at 0
     - pass
     - 5,285.0 ns
   * - ``lcs_part_bist`` ``next_second`` stuck at 1
     - pass
     - 5,285.0 ns
   * - ``lcs_part_bist`` ``drain[1]`` inverted
     - pass
     - 5,285.0 ns

The bound itself (5,208 ns at the specified clocks) follows from the test's
length as the specification now gives it under "Commands": 2,560 cycles of the
slower of ``core_clk`` and ``dfe_clk``.

The fifth probe period adds about 33 us of simulated time to ``fullscale``,
which now takes about 5 s where it took about 4 s. The twelve runs took
between 28 and 33 s together on a loaded machine.

Commands around resets and clock ratios
---------------------------------------

The bench now takes its clock periods from ``+reg_period_ps``,
``+dfe_period_ps`` and ``+core_period_ps`` (5000, 2034.5 and 888.9 ps by
default). Its waits and latency checks follow the crossing latency ``X`` of
the specification (8 cycles of the slowest clock): ``settle`` waits ``7X``,
a write that the DFE logic takes may be acknowledged within ``4X`` while two
such writes went before it within ``4X``, and the first write after a
register reset may wait ``X`` more. Reads after a register reset are held
to 2 to 5 cycles, as the register port section now states. ``mask`` runs
with ``reg_clk`` at 20,000 ps and ``regs_bist`` at 1,600 ps, faster than
``dfe_clk``.

``reset_dfe`` ends with an ``arm`` at every ``reg_clk`` cycle from 5 before
to 5 after the assertion and the release of ``dfe_rst_n``, and with
``stop`` and ``bist_start`` at three or four offsets each. A command passes
when ``STATUS`` shows it carried out (armed at some read, or a memory test
busy or done) or its refusal flag, and the sounder is quiet afterwards.
``idle`` ends with the two meetings with the trigger. The trigger is swept
over the ``dfe_clk`` cycles in which the command arrives, each point
starting at the same phase of the two clocks, and the outcome must change
exactly once. The stop that just misses the trigger is then followed until
it ends the run after one period. In the table below each character of an
``idle`` sweep is one trigger offset, ``R`` for a run and ``-`` for a
trigger that was ignored.

.. list-table::
   :header-rows: 1

   * - Run
     - Committed RTL
     - Reworked command crossing (working copy)
   * - ``reset_dfe``
     - FAIL: ``arm`` 0 to 5 cycles before the assertion and ``bist_start``
       2 and 4 cycles before it and in its cycle are neither carried out nor
       refused (``STATUS`` 00000000, only ``dfe_in_reset`` seen)
     - pass, every ``arm`` and ``bist_start`` in the window refused
   * - ``regs_bist`` at 1,600 ps
     - FAIL: an ``arm`` during the memory test sets no ``arm_refused``.
       Later the armed sounder ignores the trigger that follows a refused
       ``bist_start`` (``no chip 0 after the trigger``), and the run ends on
       its watchdog
     - pass
   * - ``idle``
     - pass (arm: ``-----RRRRRRRRRR``, stop: ``RRRR-----------``)
     - pass (arm: ``------RRRRRRRRR``, stop: ``RRRRR----------``)

The other nine runs pass on both. Under the sign-off command the twelve runs
took 27.0 s together on a loaded machine, against 22.6 s for the bench
before these cases on a quiet one. The mutants check was not repeated,
because the committed RTL fails two runs without a mutant.

The sweep cannot see a ``stop`` fail near a DFE reset, because the reset
disarms the sounder anyway. It checks only that the sounder is quiet
afterwards and that the next ``arm`` holds.

Release 1.2: the group-exponent ECO
-----------------------------------

``lcs_top_eco`` runs the mutants check on the patched copy, with the bench
and RTL of release 1.2. Its draw caught 27 of 30 and 17 of 20, at the bars of
26 and 14, in the sign-off run of the ECO'd top (``make signoff-eco``, and
again in the recorded run). Its six survivors are release 1.1's, described
above: ``dump_end[3]`` stuck at 1 in ``dump_got``, ``count[1]`` of the
register domain's reset stuck at 1, the reload of ``linger`` stuck at 1,
``pend_age[2]`` inverted in a partition, ``word_valid`` without its reset,
and ``start`` of the matrix memory test stuck at 0.

None of the 50 drawn mutants falls in the new logic, so the draw says nothing
about it. The new logic was mutated by hand on a copy of the patched RTL and
run against the patched benches:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Top bench
     - Exponent bench
     - Top unit bench
   * - Bit 4 of group 2's field stuck at 0
     - pass
     - pass
     - ``fields`` fails
   * - Bit 3 of group 0's field stuck at 0
     - ``fullscale`` fails
     - pass
     - ``fields`` fails
   * - The fields not cleared when a period closes
     - ``mask`` and ``reset_core`` fail
     - fails
     - fails
   * - The mask guard left out
     - pass
     - fails (on reports of partitions outside the mask)
     - pass
   * - The fields of groups 1 and 2 swapped
     - six runs fail
     - pass
     - fails
   * - Bit 0 of group 3's field stuck at 1
     - eleven runs fail
     - pass
     - fails
   * - The header reading the sequencer's fields, without the store's copy
     - pass
     - pass
     - pass

The last mutant survives every bench, and no test at the ports can catch it.
The sequencer holds the fields until the next period closes, at least 36,914
cycles after the last one, while a store takes about 2,100, so the store's
copy never changes what the port shows. It is kept as the store keeps its
shared exponent, mask and frame (the plan, "Release 1.2: group exponents by
ECO"), and it is listed as a survivor.

Release 1.3: the folded sources
-------------------------------

Release 1.3 carries release 1.2's RTL and bench in the sources, so
``lcs_top`` draws its mutants from the folded RTL, and no ``lcs_top_eco``
configuration is left. The mutants check ran inside the whole sign-off run of
3bb274f on 22 December (``make signoff``, working tree, not a recorded run);
its lists of mutants were read in full:

.. list-table::
   :header-rows: 1

   * - Level
     - All modules
     - Control logic
     - Survivors
   * - ``lcs_part``
     - 28 of 30 (one more proved equivalent)
     - 18 of 20
     - ``lcs_part_bist`` ``element <= 3'd4`` stuck at 0, ``drain[1]``
       inverted and ``next_second`` stuck at 1; ``lcs_pass_seq``
       ``pend_age[2]`` stuck at 0
   * - ``lcs_top``
     - 27 of 30 (one more proved equivalent, one set aside)
     - 17 of 20
     - ``dump_end[3]`` stuck at 1 in ``dump_got``, ``count[1]`` of the
       register domain's reset stuck at 1, the reload of ``linger`` stuck at
       1, ``pend_age[2]`` inverted in ``u_part1``, ``word_valid`` without
       its reset, ``start`` of the matrix memory test stuck at 0

The bars are 85% and 70% (the specification's limits), so both levels pass.
Every survivor is one that this record already describes: the partition's
four under "Partition mutants", the top's six under "Release 1.2: the
group-exponent ECO" and the sections it points to. No new survivor came up,
and none of the 50 drawn at the top falls in release 1.2's logic, whose
hand-made mutants are in the table of that section. The survivors' earlier
reasons were not tried again on the folded sources.

Release 1.4: the top's three mends
----------------------------------

The mutants check ran inside the record run of 4e3147a (fresh clone, empty
build, ``make signoff SIGNOFF_FLAGS=--record``, 23 December). Its lists of
mutants (``mutants.csv`` of each level) were read in full:

.. list-table::
   :header-rows: 1

   * - Level
     - All modules
     - Control logic
     - Survivors
   * - ``lcs_part``
     - 28 of 30 (one more proved equivalent)
     - 18 of 20
     - the same four as in release 1.3
   * - ``lcs_top``
     - 27 of 30 (one more proved equivalent, one set aside)
     - 17 of 20
     - the same six as in release 1.3

Three of the top's 50 mutants fall in modules that release 1.4 changed, and
the bench catches all three: in the delay line's new wait count on a start
with a push (``run_delay - {8'd0, chip_push}``, bit 6 stuck at 0, caught by
``reset_dfe``), in the control handshake's request register, whose reset
changed (``~request`` stuck at 1, caught by ``regs_bist``), and in its
unchanged source-busy term (``!src_link`` inverted, caught by
``regs_bist``). None falls in the sequencer's gate demand between periods
or in the synchronizer of the DFE logic's run state. The survivors' earlier
reasons were not tried again on release 1.4's sources. The mutants check
runs the twelve testbench runs, not the top unit bench, so the new unit
cases (``trigger_phase``, ``tready_burst``, ``reset_skew``) play no part in
these counts.
