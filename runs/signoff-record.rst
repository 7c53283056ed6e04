Recorded sign-off runs
======================

Both levels were run whole with ``--record`` on the layouts of the SRAM pin
vias (``runs/sram-pin-vias.rst``), unchanged since, so that
``runs/signoff.csv`` holds their figures:

.. code-block:: text

   signoff run signoff/lcs_part.toml -j 6 --record
   signoff run signoff/lcs_top.toml -j 4 --record

The two ran side by side in the default folders, ``build/signoff/lcs_part``
and ``build/signoff/lcs_top``, where the top's ``levels`` check looks for the
partition's run. The partition took 49 minutes and the top 111, most of it in
the top's DRC deck (250 of its 1,250 windows).

.. code-block:: text

   SIGNOFF OPEN lcs_part (not signed off): 27 passed; open: ir; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN lcs_top (not signed off): 28 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults, record

   OPEN  ir      fail drop/VDD: 0.76486 % (at most 0.5), 5.35 mV at clkbuf_leaf_3_core_clk (26.19, 74.25)
                 fail drop/VSS: 0.86671 % (at most 0.5), 6.07 mV at clkbuf_leaf_11_core_clk (30.726, 44.28)
   OPEN  levels  fail lcs_part: no run of its own has judged this GDS

Every other check passed at both levels, DRC and LVS included. The record
check writes the figures and compares nothing in a recording run, so it
shows as not applicable, and the two pending rows for it were removed. The
top's ``levels`` check stays open until the partition passes, which waits on
its drop share (``runs/ir-sensitivity.rst``).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lcs_part``
     - ``lcs_top``
   * - Setup slack, slowest corner
     - +31.0 ps
     - +113.4 ps
   * - Hold slack, fastest corner
     - +7.3 ps
     - +5.6 ps
   * - Clock latency, skew, slew at the slow corner
     - 222.9 ps, 24.6 ps, 30.4 ps
     - 403.4 ps, 24.0 ps, 31.4 ps
   * - Port skew
     - 11.6 ps
     - 8.5 ps
   * - Cells placed, utilization
     - 26,909, 55.6%
     - 23,904, 81.4% with the partitions and SRAMs
   * - Power at the workload, SRAM counts included
     - 21.73 mW
     - 91.49 mW with the four partitions
   * - Static drop, VDD and VSS
     - 0.765% and 0.867% (share 0.5%)
     - 0.660% and 0.514% (share 1.5%)
   * - Lines, branches, mutants caught (control)
     - 98.8%, 98.3%, 93.3% (90.0%)
     - 99.3%, 99.2%, 93.3% (85.0%)
   * - Router markers, DRC markers judged
     - 0, 0
     - 0, 0
   * - Block cycles
     - 8,514
     - 8,514

``make power-ir`` on the two runs gives the rails at 1.25 times full-load
power as 1.25 x (0.765 + 0.660) = 1.781% for VDD and 1.25 x (0.867 + 0.514)
= 1.726% for VSS, within the requirements' 3%.

Clean rebuild
-------------

``make signoff`` then ``make views`` ran in a fresh clone of commit 6f715e9,
the commit whose layouts were recorded, in a folder of its own with an empty
build. It took 183 minutes, with other runs on the machine. Both levels came
out with the same figures as the recorded runs and final databases of the
same size, so the flow repeats at 8 threads:

.. code-block:: text

   SIGNOFF OPEN lcs_part (not signed off): 27 passed; open: ir, record
   SIGNOFF OPEN lcs_top (not signed off): 28 passed; open: levels, record
   make[1]: *** [Makefile:191: flat-timing] Error 1

``record`` was open there because that commit had no ``runs/signoff.csv``
yet. Of the project's own checks, only flat timing failed, on the unconnected
full-adder output that commit d2496b2 then taught it to count as driving
nothing. After a pull to commit 24449ca, which changes no input of the flow,
``make flat-timing`` in the same clone passed all four mode and corner runs.
``make views`` wrote the hand-off set of both levels in 20 s.

Not run here: a sign-off of the flat design, which ``make flat-timing``
stands in for (setup +24.6 ps, hold +1.8 ps on ``core_clk``).
