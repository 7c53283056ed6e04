Memory test on the routed netlists
==================================

``make mbist-final`` runs the March C- test over all 45 SRAMs in a simulation
of the routed netlists: the partition's ``build/lcs_part/final.v``, placed four
times inside the top's ``build/lcs_top/final.v`` (SHA-256 beginning
``f3641099a04d04bb`` and ``76759b4f810bbadc`` for this run). The standard
cells are the PDK's RVT models without timing, and the macros are the
testbench's models. The good case is the bench's ``regs_bist`` test. Each
faulty case swaps in a faulty model of one macro type and runs the bench's
``bist_fault`` test, which expects ``STATUS.bist_fail`` and the given
``BIST_RESULT``.

A faulty model puts one fault into the one instance whose hierarchical path
contains the text given with ``+fault_instance``, and prints that path, so you
can see which macro was hit. A wrapper around the testbench
(``tests/bist_fault/netlist/lcs_mbist_bench.sv``) prints every read of
``BIST_RESULT`` at the register port. The script compares the first read after
the test with the expected value, and the bench compares all 32 bits again.
A case fails when the test never finishes, when the read differs, when
``STATUS`` is wrong, when the fault lands in no instance or in more than one,
or when the bench fails or the simulator exits with an error. A case that
takes more than 900 s is stopped and fails, and so does a missing netlist.

Expected results
----------------

``BIST_RESULT`` sets bit ``p`` for a fault in any of partition ``p``'s ten
macros, bits 7:4 for the matrix macros and bit 8 for the delay line
(Frigate-LCS interface, "Register port"), bit ``4 + k`` for the matrix macro
that stores antenna group ``k`` (``u_matrix_store.g_ram[k]``). That numbering
was added to the specification after this run, from the RTL and these
cases.

.. list-table::
   :header-rows: 1

   * - Case
     - Macro
     - Instance
     - Fault
     - Expected
     - Measured
     - Memory test
     - Run
   * - ``good``
     - all 45
     - none
     - none
     - 000
     - 000
     - 5.3 us
     - 13 s
   * - ``block_buffer``
     - ``fakeram_256x128``
     - ``u_part1.u_block_buffer``
     - bit 77 of word 130 stuck at 0
     - 002
     - 002
     - 5.3 us
     - 4 s
   * - ``bank``
     - ``fakeram_256x64``
     - ``u_part2.g_bank[5]``
     - bit 37 of word 3 stuck at 1
     - 004
     - 004
     - 5.3 us
     - 6 s
   * - ``chip_buffer``
     - ``fakeram7_256x32``
     - ``u_part3.u_chip_buffer``
     - a falling write of bit 5 in word 201 inverts bit 5 of word 17
     - 008
     - 008
     - 5.3 us
     - 16 s
   * - ``matrix``
     - ``fakeram7_256x256``
     - ``u_matrix_store.g_ram[2]``
     - a rising write of bit 200 in word 40 clears bit 200 of word 41
     - 040
     - 040
     - 5.3 us
     - 5 s
   * - ``delay_line``
     - ``fakeram7_256x32``
     - ``u_delay_line``
     - as ``chip_buffer``
     - 100
     - 100
     - 5.3 us
     - 6 s

The memory test time runs from the ``bist_start`` write to the ``STATUS`` read
that shows it done. The delay line on ``dfe_clk`` sets it: ten accesses to
each of 256 words take at least 5.2 us. The whole target took 51 s with four
threads.

.. code-block:: text

   mbist: 6 cases in 51 s
   mbist: routed netlists: PASS, 0 checks failed

Checks on bad inputs
--------------------

With ``MBIST_CASES=tests/bist_fault/netlist/wrong.txt`` the bank fault of
partition 2 is expected in partition 3. The target fails as it must:

.. code-block:: text

   mbist: case bank on the routed netlists, expecting BIST_RESULT 008
     BIST_RESULT                        reads 004, expected 008                          FAIL
     bist_fault case                    failed, 1 errors                                 FAIL
   mbist: routed netlists: FAIL, 2 checks failed
   make: *** [Makefile:246: mbist-final] Error 1

The script, run alone, also failed on a fault aimed at ``u_part7``, which
matched no macro (``BIST_RESULT`` read 000 and ``faulty instances`` none), on a
time-out of 2 s, on a simulator command that exits with 3, and when started
where no netlist exists (``cannot check: no netlist at
build/lcs_part/final.v``).

What was not checked
--------------------

The faults live in the testbench's behavioural macro models, not in the PDK's
views, and the netlists run without timing, so the test is shown at the right
function but not at speed. March C- writes solid words of zeros and ones, so
coupling between bits of one word is not covered, and no such case was run.
Each case carries a single fault, and only one instance of each type was
faulted on the netlists, though the models target any instance. The same
models and case list also pass on the RTL (``--stage rtl``), but the RTL
cases of ``tests/bist_fault/run.sh`` still lack a ``fakeram_256x128`` model.
