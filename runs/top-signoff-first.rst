First sign-off run of the top
=============================

The top was signed off once on its first complete layout (510.03 x 254.88
um, stock partition grid), with ``-j 4``. The run was stopped after 73
minutes, while the DRC deck and the mutants were still running, because the
partition's grid and both outlines had changed by then and the layout it
judged was no longer the current one.

.. code-block:: text

   FAIL  structure    fail unread_input: 32 unread inputs not listed under [[allow]] what = "unread_input": rx_tdata[0], ...
   FAIL  crossings    fail unlisted/func: 1740 crossings with no [[crossing]] entry: core_rst_n (asynchronous) to ...
   FAIL  electrical   fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[25]
   FAIL  slack        fail hold/shift/SS: -0.053161 ns (at least 0), scan_in[25] to u_matrix_store.pack_entry[2][2][8]$_DFFE_PP_/SI
   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
          note: static, with ideal supplies: VDD at the 405 points of power.sources; VSS at the 423 points of power.sources

The unread inputs and the crossings are settled in the configuration. The two
faults at ``scan_in[25]`` were the flow's. Stitching joins each scan input to
the first flop of its chain after the ports were buffered, and only a repair
buffer had by chance come between the others and their flops. The functional
constraints bound the scan ports like asynchronous inputs with no hold check,
so no stage repaired hold on them, while the shift mode gives them one.

The placement stage now buffers every scan input that reaches a flop
directly, and every stage from placement on takes back the hold exceptions on
the scan ports, so that hold repair covers them as the shift mode times them.
On the next top the six scan inputs of the top's own chains were buffered at
placement.

The drop check passed at 0.46% on VDD, but with only 4.25 mW in the top: the
partitions, which draw most of the power, counted nothing, because no signed
off partition run was there to give their power. The figure says nothing yet
about the top's share of 1.5%.
