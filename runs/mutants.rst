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

Two survivors got tests that now catch them. A fullscale period places the
entry that sets the exponent in the first bank of a group, which catches a
peak-tracking restart stuck at 1 (``lcs_accum_slice``). The ``reset_dfe``
run resets the DFE logic while queued register reads keep the port busy, so
that no configuration reload can cross during the reset, twice with a write
between them so that either toggle parity is met. With the command toggle
left unparked (``reg_dfe_link`` stuck at 1 in ``lcs_top``) the sounder then
re-arms itself from the stale command, and the run fails with ``STATUS
00000001``.

Five survivors remain. For each, port traces of all twelve runs are identical
with and without the mutant, and a directed scratch case was tried:

* ``lcs_seq`` ``dump_end[3]`` stuck at 1: the sequencer may go idle a few
  cycles early when partition 3 sweeps last, but that partition's own busy
  flag holds its clock and ``core_busy`` until its last entry. A mask of 9 in
  the second period (partition 3 about 7 cycles late) gave identical traces.
* ``lcs_seq`` ``linger`` value stuck at 1: partition 0's clock gate stays on
  in idle (23,569 of 25,135 cycles against 105). This is a power regression
  that no port shows; the idle power figure is the check that would see it.
* ``lcs_pass_seq`` ``pend_age`` bit 2 inverted: the age only matters when a
  complete block waits for the previous one, which cannot happen at the
  specified clocks (blocks arrive at least 8,716 cycles apart, processing
  takes 8,514).
* ``lcs_matrix_store`` ``word_valid`` without reset: the readout clears it
  within 5 edges of any reset, and the specification requires a reset of at
  least 4 cycles, which the internal synchronizer lengthens by two. A reset of
  2 cycles shows it, outside the specification.
* ``lcs_mbist`` ``start`` stuck at 0: the matrix macros go untested, which only
  a faulty macro shows. ``tests/bist_fault`` catches it (``BIST_RESULT`` 0x000
  where 0x0F0 is expected); the sign-off bench cannot swap macro models.
