Static drop with every current counted
======================================

The first whole sign-off runs judged the drop on Liberty power alone. The
requirements count each SRAM for IR at 2 mW per 64 data bits at full access,
scaled by its enable duty, and the top's run counted each partition only by
its timing view, which carries no power, so both figures were low. The
configurations now add each SRAM's count at its full-load duty (``make
power-sram``: block buffer 88.75%, chip buffer 90.80%, banks 5.46%, matrix
store 1.37%, delay line 6.25%), and the top counts each partition at its own
run's 16.4 mW plus its SRAMs' 5.33 mW.

``signoff run signoff/lcs_part.toml --only power,ir`` and the same for the
top then gave:

.. code-block:: text

   lcs_part  power_mw=21.734
   FAIL ir   fail drop/VDD: 0.70129 % (at most 0.5), 4.91 mV at u_block_buffer.u_mem (8.36, 59.04)
             fail drop/VSS: 0.77014 % (at most 0.5), 5.39 mV at clkbuf_leaf_11_core_clk (30.726, 44.28)
   lcs_top   power_mw=91.652
   PASS ir   ir_drop_pct 0.619 (VDD), 0.514 (VSS)

.. list-table::
   :header-rows: 1

   * - Rail
     - Partition (share 0.5%)
     - Top (share 1.5%)
     - Both at 1.25 times (limit 3%)
   * - VDD, before
     - 0.50%
     - 0.44%
     - not valid
   * - VDD, every current counted
     - 0.70%
     - 0.62%
     - 1.65%
   * - VSS, before
     - 0.64%
     - 0.32%
     - not valid
   * - VSS, every current counted
     - 0.77%
     - 0.51%
     - 1.61%

The sum at 1.25 times comes from ``make power-ir`` on these two runs. The
rails meet the requirements' 3% with margin, but the partition missed the
specification's share of 0.5% on both rails, so it stayed pending. The shares
were later set again at 1.0% for each level (plan, "Power grid and IR drop";
review finding R1). Against them both levels meet their shares, with the
figures of the final layouts in runs/signoff-record.rst. Its worst
points lie between the bump windows west of the banks and at the block
buffer, where current from the two busiest macros spreads sideways through
M5 and M6 to the nearest window.

.. image:: ../doc/images/lcs_part_ir_vss.png
   :alt: Worst VSS drop per square micrometre of the partition, black 0, yellow 0.8%
