The lane sum at a faster grade
==============================

In release 1.0 the partition's worst setup path was a lane sum, +31.0 ps at
sign-off (runs/worst-paths.rst gives the current worst paths of both
levels). It starts at ``g_bank[6].u_group.rotation[3][0]``, whose output
drives 27 loads and then an inverter that drives 25, one rotated sample bit
for every lane of the group. From there it runs through the sign-and-swap
gates into a ten-stage FAx1 carry ripple and ends at
``g_bank[6].u_group.g_lane[3].u_lane.sum_i[14]``. Its launch clock arrives
28.8 ps after its capture clock, since the rotation register sits one buffer
level deeper in its gated cluster than the lane's sum register.

.. list-table::
   :header-rows: 1

   * - Part of the path (sign-off, SS)
     - Delay
   * - Clock to output, 27 loads
     - 89.7 ps
   * - Inverter, 25 loads
     - 53.5 ps
   * - Sign and swap (AO32, INV, AO221)
     - 75.5 ps
   * - Ten FAx1 carry stages and an inverter, the FAx1 all LVT
     - 391.9 ps
   * - Sum bit and mux (INV, MAJ, XNOR, INV, AO332)
     - 178.8 ps
   * - Launch clock later than capture
     - 28.8 ps

A faster grade here is the SLVT flavor of the same cells. To see what it
would give, ``scripts/path_grade.tcl`` loads a level's routed database with
the flow's extraction at the slow corner, swaps every RVT or LVT cell of the
worst setup path for its SLVT twin of the same size, and times the same
endpoint again. It was run on the routed partition of release 1.0 and on
that of release 1.1 (commit 43b91fe):

.. code-block:: text

   grade: worst setup 24.6 ps at g_bank[6].u_group.g_lane[3].u_lane.sum_i[14]$_DFF_P_/D
   grade: 12 cells swapped to SLVT (11 L, 1 R)
   grade: setup at that endpoint 120.7 ps, +96.0 ps

   grade: worst setup 36.4 ps at g_bank[0].u_slice.total_i[30]$_DFFE_PP_/D
   grade: 12 cells swapped to SLVT (12 L)
   grade: setup at that endpoint 118.8 ps, +82.4 ps

The path gains 96 ps, most of it in the carry stages. The fanout of
the rotation register and the 28.8 ps of clock skew stay, because they come
from the structure and the tree, not the cells. The gain holds for one path
only: every lane has a 20-bit I and a 20-bit Q ripple of the same form, so
the whole lane array would take about 1,300 FAx1 and their neighbours in SLVT.
That would lift the partition's SLVT share from 9.5% to roughly 15%, still
under the 35% limit, and raise its leakage, which was not measured here.

In release 1.1 the lane sums are no longer the worst paths. The smaller
outline and the placement for routability moved the worst setup path to a
slice's 32-bit accumulate (``read_data`` into ``total_i``, nine FAx1 stages,
its launch clock 50 ps after its capture), at +49.0 ps at sign-off in the
trial of 43b91fe. The same swap would give it 82 ps.

Neither the RTL nor the cells' grade was changed for this. The numbers above
come from the flow's extraction, which reads setup a few picoseconds under
sign-off's.
