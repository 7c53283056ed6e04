ECOs
====

This folder holds the functional ECOs of a released layout, one folder each,
while they are open. None is open now.

Release 1.2's ECO, ``group_exponents``, put each group's exponent into the
matrix header on release 1.1's routed top. Release 1.3 folded its patches
into the sources (``rtl/``, ``tb/``, the model and the unit benches), so the
folder, its configuration ``lcs_top_eco``, its patched copy and its make
targets were retired with it. They stay in release 1.2's commit, a8817fc,
with ``scripts/eco_source.py`` (the patched copy) and
``flow/eco/group_exponents.tcl`` (the ECO stage).

A next ECO on release 1.3's layout
----------------------------------

Release 1.3 carries spare cells at both levels (the plan, section "Release
1.3: base-layer revision with spare cells", and the integration notes,
section "Spare cells"). A fix that fits in them changes metal only:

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
