Vias on the SRAM supply pins
============================

The top's second whole run failed DRC inside the partitions, at the SRAM
supply pins, on two rules that stock blocks do not break:

.. code-block:: text

   fail rule/M4.S.2: 48 of 'Min. horizontal spacing between M4 : 40nm' at (276.57, 128.27) ...
   fail rule/M4.W.3: 124 of 'M4 vertical width may not be an even integer multiple of its minimum width' ...

Each SRAM's supply pins are M4 straps 96 nm tall that end 24 nm short of its
signal pins. Where an M5 strap of the grid crosses one, pdngen joined them
with an array of up to ten cuts whose M4 patch takes the pin's 96 nm height.
The SRAMs have no layout, so the deck sees the patch alone: its ends broke
the width rule at x = 16.2 and 16.672 um, and its end at the pin's end lay
24 nm from the router's wire on the neighbouring signal pin. The partition's
own whole runs had passed DRC, on a sample of 44 of its 216 windows.

Both levels now join the SRAM pins with arrays of the technology's single-cut
VIA45, two cuts to a crossing. pdngen then draws M4 patches 24 nm tall, and
centres each array in the crossing, away from the pin's end. Arrays of four
or more cuts went back to 96 nm patches. A scan of the partition's DEF for
patches of an even multiple of 24 nm, or within 40 nm of a signal pin, found
6,922 before and none after.

.. list-table::
   :header-rows: 1

   * - Run
     - SRAM via patches at fault (partition DEF)
     - Partition setup, hold
     - Top setup, hold
   * - pdngen's arrays
     - 6,922
     - +22.2 ps, +8.5 ps
     - +111.6 ps, +6.1 ps
   * - Two single cuts
     - 0
     - +24.6 ps, +8.1 ps
     - +99.6 ps, +5.7 ps

Fewer cuts raise the resistance into each SRAM. In the router's own drop
analysis, with every SRAM at 4 mW, the worst drop rose from 2.08% to 2.11%
on VDD and from 2.46% to 2.50% on VSS. The partition's next whole run read
0.76% on VDD and 0.87% on VSS at the workload (0.70% and 0.77% on the
layout before), with the worst drop at clock leaf buffers west of the lane
array rather than at an SRAM.

A run of the top's layout checks on the new vias (``--only
drc,lvs,routing,macros,grid,placement``, 250 of 1,250 windows) passed every
check it judged. Its DRC check failed only on the two pending rows for
M4.S.2 and M4.W.3, under which nothing fails any more.

The top's whole run on the final layout (``--out build/signoff_top_full``)
then passed 27 checks at +113.4 ps of setup and +5.6 ps of hold, with the
drop at 0.66% on VDD and 0.51% on VSS and 91.5 mW in all. It ended
``SIGNOFF FAIL`` only on those two stale pending rows, with the partition's
run (``levels``, still open on its drop) and the record open.
