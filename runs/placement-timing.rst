Timing at placement
===================

Both levels were judged at global placement at the slow corner, with scan
flops, clock gates, 5% derates and the specification's uncertainty, and ideal
clocks. The target for this stage was a ``core_clk`` WNS no worse than -44 ps
(5% of the period) and the other clocks met.

.. list-table::
   :header-rows: 1

   * - Placement
     - ``lcs_part`` ``core_clk``
     - ``lcs_top`` ``core_clk``
     - ``lcs_top`` ``dfe_clk``
     - ``lcs_top`` ``reg_clk``
   * - First, 183.06 x 122.04 um partition, 50.6%
     - +9.5 ps
     - +105.4 ps
     - +368.4 ps
     - +2,529 ps
   * - After the outlines were resized, 177.39 x 118.26 um, 53.8%
     - +21.9 ps
     - +97.1 ps
     - +569.0 ps
     - +2,561 ps

No RTL change was needed: the first placement already met the target. The
worst partition paths were then, and stay, the lane and the slice adders:

.. code-block:: text

   first   +9.5 ps  g_bank[0].u_group.rotation[2][0] -> g_bank[0].u_group.g_lane[2].u_lane.sum_q[19]
                    sign and swap, then the 20-bit ripple add of the lane (19 cells, 813 ps)
           +13.0 ps g_bank[0].u_slice.read_data[52] -> total_q[30], the slice's 32-bit add after the bank read
   resized +21.9 ps g_bank[2].u_group.rotation[2][0] -> g_bank[2].u_group.g_lane[2].u_lane.sum_i[16]
           next     g_bank[0].u_slice.total_q[31] -> peak[27], the peak tracker behind the slice add

At the top the worst functional path at the first placement was the matrix
macro's read into the memory test's 256-bit compare (``g_ram[3]`` to
``u_core_mbist.mem_fail[3]``, +105 ps), which the macro's 10% derate on a
typical-only view dominates. The other clocks have wide margins: the receive
port's ``rx_tlast`` into ``rx_tready`` at ``dfe_clk``, and the ``csr_ack``
output at ``reg_clk``.

A later top placement against the routed partition's views failed at four
ends, the partitions' ``scan_en`` pins; that run and its fix are recorded in
``top-place-scan-enable.rst``.
