Partition clock tree and the SRAM clocks
========================================

The partition's ``core_clk`` tree was built from the placed block with
BUFx4, BUFx8 and BUFx12 (SLVT), a skew bound of 30 ps and clock wires
estimated on M5, and the SDC was read again so that the port budgets count
from the built tree. Each SRAM is clocked by the gate in its wrapper, so the
question was how to keep the ten SRAM clock pins on the register tree.

Stock tree
----------

The tree builder put every wrapper gate on a leaf of the register tree, next
to the registers' own gates, and added one buffer between the gate and the
SRAM pin. No separate macro tree appeared. The SRAM pins still came out a
little late, because the gate drives the buffer and a longer wire:

.. code-block:: text

   CTS-0901 Latency 226.3 - 248.0 ps, skew 21.7 ps, largest slew at a register 46.0 ps
   u_block_buffer.u_mem/wd_in[63] (fakeram_256x128)  212.4  195.4  -17.1 (VIOLATED)   (hold, fast)

Before repair, 20 hold ends missed at the fast corner, most of them on block
buffer inputs with the SRAM's 50 ps hold time. Setup missed by up to 17.5 ps,
mostly at the test enables of clock gates, a path that only the shift mode
uses.

Detached SRAM pins
------------------

In a second run the ten SRAM clock pins were detached before the tree and
joined again after it. The builder then took each wrapper gate for a
register, and the gate, an ICGx1, drove the SRAM pin over the whole wire
alone:

.. code-block:: text

   g_bank[0].u_bank.u_access.u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)  84.8 ps
   u_block_buffer.u_mem/wd_in[38] (fakeram_256x128)  502.6  341.9 -160.7 (VIOLATED)

That was rejected.

Result
------

The stage keeps the stock tree and then measures each SRAM clock against the
mean arrival of its clock's registers at the slow corner. Each wrapper gate
moves to the parent net of its leaf only where that brings the SRAM nearer
the registers. In the partition no gate moved: the SRAMs arrive 2 to 12 ps
after the registers' mean of 228.8 ps, and one tree level earlier would put
them 15 to 20 ps before it. The enable of scan shift is timed for hold with
the functional paths but has no setup check in the flow, since it switches
only in the shift mode at 100 MHz.

.. list-table::
   :header-rows: 1

   * - Run
     - SRAM clock against registers (slow)
     - Hold WNS before repair (fast)
     - After repair, setup (slow) and hold (fast)
   * - Stock tree
     - 2 to 12 ps late
     - -19.2 ps
     - +11.4 ps, +6.6 ps
   * - SRAM pins detached
     - up to 230 ps late
     - -160.7 ps
     - not repaired
   * - Stock tree, rebuilt from the final placement
     - 2 to 12 ps late
     - not recorded
     - +21.8 ps, +6.4 ps

Hold repair at a margin of 6 ps added 1,672 buffers at the tree and 817 more
at global routing. Of the 2,489 in the routed partition, 804 chains end at a
flop's scan input and about 600 at the test multiplexers in front of SRAM
inputs, whose hold time is 50 ps. The margin covers the 4 to 6 ps by which hold inside a block reads worse in flat
timing. The wrappers' gates were never moved, so no run checked the other
rule against sign-off.
