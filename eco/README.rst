ECOs
====

Each folder holds the patches of one ECO on a released design, applied in
the order of their names by ``scripts/eco_source.py`` to a copy of the
repository under ``build/eco/``. The released RTL, bench and scripts stay as
they are.

.. list-table::
   :header-rows: 1

   * - ECO
     - Release
     - Patches
   * - ``group_exponents``
     - 1.2, on release 1.1's routed top
     - ``rtl.patch``: each group's exponent in the sequencer and the matrix
       store, and in header bits 63:32. ``test.patch``: the model, the
       bench, the unit benches and ``tests/header_netlist``.

``make eco-source`` makes the copy, ``make finish-top-eco`` runs the ECO
stage (``flow/eco/group_exponents.tcl``) on the routed top, and ``make
signoff-eco`` signs the result off with ``signoff/lcs_top_eco.toml`` and runs
the project's checks in the copy. To change a test, edit it in a checkout
with both patches applied and write the patch again with ``git diff``.
