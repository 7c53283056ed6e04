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
within the top's share). The run then ended ``SIGNOFF FAIL`` with 27 checks passed and three failed:

.. code-block:: text

   FAIL  drc     fail rule/M4.S.2: 48 of 'Min. horizontal spacing between M4 : 40nm' at (276.57, 128.27) ...
                 fail rule/M4.W.3: 124 of 'M4 vertical width may not be an even integer multiple of its minimum width' ...
   FAIL  levels  fail lcs_part: no run of its own has judged this GDS
   ERROR record  runs/signoff.csv has no row for lcs_top

The DRC markers sit at the SRAM supply pins, where the grid's default via
arrays between M4 and M5 leave M4 patches 96 nm tall, an even multiple of the
minimum width, within 24 nm of the pins' signal wires. Single-cut vias, two
to a strap, are the fix planned for the next run; it has not been run. The
levels and record checks stay open until the partition passes and a run with
``--record`` is committed. Setup slack was +120 ps and hold +5.5 ps.
