First synthesis and the lane count
==================================

Both levels were synthesized at full size from the first complete RTL, at
the slow corner with clock gating and kept registers (``make synth-part`` and
``make synth-top``), with ``LANES`` = 32.

.. list-table:: Cells at first synthesis
   :header-rows: 1

   * - Level
     - Cells
     - Registers
     - Clock gates
     - SLVT share
   * - ``lcs_part``
     - 22,406
     - 4,952
     - 639
     - 6.1%
   * - ``lcs_top`` (own logic)
     - 13,408
     - 4,756
     - 828
     - 0.2%

Of the partition's cells, the 32 lanes take 8,481, the eight accumulate slices
8,083, the sweep 1,592, the partition's own registers 1,106, the memory test
736, the eight bank wrappers 718, the lane groups 628, the pass sequencer 484
and the ingest 270. The parts that scale with the lane count (lanes, lane
groups, slices and bank wrappers) come to 17,910 cells, about 560 a lane.

.. list-table:: Partition size by lane count
   :header-rows: 1

   * - ``LANES``
     - At synthesis
     - As routed
   * - 24 (estimate)
     - about 17,900
     - about 21,800
   * - 32 (measured)
     - 22,406
     - 27,258
   * - 40 (estimate)
     - about 26,900
     - about 32,700

The routed figure for 32 lanes comes from the first finished partition
(placement 23,918 cells, 27,258 after the clock tree, hold repair and
routing, taps and fill not counted). The other rows scale the lane-dependent
part by the lane count and the whole by the same growth of 1.22.

Decision
--------

``LANES`` stays at 32. The requirements count the cells of a partition as
placed, and the routed partition at 32 lanes (27,258) is the one nearest the
estimate of 26,000. Counted at synthesis alone, 40 lanes would come nearer
(about 26,900 against 22,406), but that count leaves out the hold buffers,
the clock tree and repair, which add 22% here. Forty lanes would also make
the matrix 40 lags deep where the requirements ask for 32, and would not fit
the four 256x256 matrix macros (81,920 bits a partition against 65,536). The
matrix store and the count of 45 macros therefore stand as planned.
