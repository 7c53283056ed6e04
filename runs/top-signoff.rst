Second whole sign-off run of the top
====================================

The top was judged again with ``signoff run signoff/lcs_top.toml --out
build/signoff_top_full`` after the shift-mode hold repair of the scan inputs,
the port buffers, the crossing list and the resized outlines. Every check it
had reached when this record was written passed:

.. code-block:: text

   PASS  structure    7 of 7       PASS  crossings   15 of 15
   PASS  placement    4 of 4       PASS  power        5 of 5
   PASS  grid         7 of 7       PASS  lvs          7 of 7
   PASS  equiv        6 of 6       PASS  bench       17 of 17
   PASS  electrical  13 of 13      PASS  rtl          6 of 6
   PASS  parasitics   3 of 3       PASS  macros      15 of 15
   PASS  slack       42 of 42      PASS  routing      6 of 6
   PASS  corners     11 of 11      PASS  ir           2 of 2
   PASS  clocks      22 of 22      PASS  coverage     3 of 3
   PASS  sdc         24 of 24      PASS  gatesim     24 of 24
   PASS  constrained 19 of 19      PASS  mutants      2 of 2
   PASS  exceptions   3 of 3

The shift-mode hold miss of the first run (``scan_in[25]`` to a matrix-store
flop, -53.2 ps) and its missing port buffer are gone. The run's drop figure
counted the partitions by their timing views only, which carry no power; the
drop with every current counted is in ``drop-count.rst`` (0.62% and 0.51%,
within the top's share). DRC had not finished when this record was written,
and the levels and record checks stay open until the partition passes and a
run with ``--record`` is committed.
