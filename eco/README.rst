ECOs
====

This folder holds the functional ECOs of released layouts, one folder each.
None is open now.

Release 1.2's ECO, ``group_exponents``, put each group's exponent into the
matrix header on release 1.1's routed top. Release 1.3 folded its patches
into the sources (``rtl/``, ``tb/``, the model and the unit benches), and
its configuration ``lcs_top_eco``, its patched copy and its make targets
left the build. Its files stay in ``eco/group_exponents/``, each under the
path it had in release 1.2's commit, a8817fc, and they run only at that
commit (README, section "Building earlier releases"):

* ``rtl.patch`` and ``test.patch``, the ECO's patches of the sources and
  the tests;
* ``eco.mk``, the make targets of the patched copy, the ECO stage and its
  sign-off, as they stand in a8817fc's Makefile;
* ``scripts/eco_source.py``, which makes the patched copy;
* ``flow/eco/group_exponents.tcl``, the ECO stage on the routed top, with
  ``flow/lcs_top/eco.tcl`` and ``flow/lcs_part/eco.tcl``, and
  ``flow/eco/image.tcl``, the picture of the ECO's cells;
* ``signoff/lcs_top_eco.toml``, the sign-off configuration of the ECO'd top.

Neither the build nor CI reads this folder.

A next ECO on release 1.4's layout
----------------------------------

Releases 1.3 and 1.4 carry spare cells at both levels (the plan, section
"Release 1.3: base-layer revision with spare cells", and the integration
notes, section "Spare cells"). A fix that fits in them changes metal only:

#. Write the fix as patches of the RTL and of the tests, ``rtl.patch`` and
   ``test.patch``, in a folder ``eco/NAME/``, and make the patched copy as
   release 1.2 did, so that the released sources stay as they are.
#. Synthesize the patched RTL and find the changed registers' cones, as
   release 1.2's ECO stage did by query from named registers.
#. Map each new gate, flop or clock gate onto the nearest free spare of its
   function in the spare map of the hand-off views, rewire it, and route
   only the changed nets on the routed database, as a scripted stage.
#. Sign the result off with a configuration whose ``[frozen]`` table keeps
   ``base_layers`` against the release's DEF.
