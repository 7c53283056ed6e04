Group exponents as an ECO on release 1.1
========================================

.. note::

   This is the record of release 1.2 as it was built, from commits up to
   a8817fc. Release 1.3 folded the patches into ``rtl/``, ``tb/``, ``model/``
   and ``tests/`` and retired ``eco/group_exponents/``,
   ``signoff/lcs_top_eco.toml``, the patched copy and the ``*-eco`` make
   targets, so the commands below run only in a checkout of a8817fc (README,
   "Building earlier releases"). The figures below are release 1.2's.

Release 1.2 adds each antenna group's exponent ``e_p`` to the matrix header
(bits 32+8p+4 to 32+8p). It is a functional ECO on release 1.1's routed top:
release 1.1's RTL, bench, constraints and scripts stay as they are, the RTL
and test changes are patches in ``eco/group_exponents/``, and ``make
finish-top-eco`` runs ``flow/eco/group_exponents.tcl`` on
``build/lcs_top/final.odb``. The partition is not touched.

Runs
----

* **Stage:** ``make finish-top-eco`` on the layouts of release 1.1, rebuilt
  from the commits from ca49a88 on, whose sources for release 1.1 equal
  8acfb35's, writing ``build/lcs_top_eco/`` (``eco.log``,
  ``reports/eco_cells.txt``).
* **Sign-off:** ``signoff run signoff/lcs_top_eco.toml`` in parts while the
  stage was built (``--only`` the logic checks, then the rest without the
  bench, then the bench, gate simulation, coverage, mutants, power and drop
  once the test patch was in), whole in ``make signoff-eco`` on the same
  build, and whole in the clean ``make signoff --record`` of 1a5f142
  (``runs/signoff-record.rst``).
* **Project checks:** ``make signoff-eco`` runs them in the patched copy
  ``build/eco/group_exponents``, which sees the ECO'd top as its
  ``build/lcs_top``.

The change
----------

Each enabled group's exponent is kept in the sequencer from its peak to the
close of the next period, copied into the matrix store when a store starts,
and ORed into the header beat's data while a store completes. The RTL patch
does the same in 31 lines. Every register of the top drives only QN (the
kit's scan flop has no Q), so the new logic is built from the complements of
the registers that it reads, which the stage finds by name, and from the
enables of two existing clock gates: ``period_closes`` on the gate of
``u_seq.pend_mask``, and ``store_start`` on the gate of
``u_matrix_store.matrix_exponent``.

.. list-table:: Cells added, by class
   :header-rows: 1

   * - Class
     - Cells
     - What
   * - Logic
     - 151
     - 40 scan flops named as synthesis of the patched RTL names them
       (``u_seq.group_exponent[p][b]``,
       ``u_matrix_store.matrix_group_exponent[p][b]``), 8 clock gates (one for
       each group in each unit), 20 data gates, 10 enable gates and a buffer
       of ``period_closes`` in the sequencer, 20 inverters in the matrix
       store, and 52 gates for the header: the rebuilt ``store_complete``
       and reset term, and a gate and an OR for each of the 20 port
       registers' data
   * - Scan
     - 2
     - Buffers of ``scan_en`` for the new registers and gates
   * - Repair
     - 50
     - Hold and slew buffers of the repair, on new nets only
   * - Total
     - 203
     - Sign-off's ``cells_added``

Of the 153 cells of the change, the 20 port-register gates stand beside
``mat_data`` on the east edge, the matrix store's registers near its shared
exponent at about (437, 179) um, and the sequencer's near ``pend_state`` at
about (370, 133) um. Each started at the mean place of the cells it is wired
to and moved at most 14.6 um to a free site. The 511,208 fillers were removed
first and the rows refilled after routing; sign-off compares neither fillers
nor taps, so no ``except`` entry names them.

Which register holds period N's values
--------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - From
     - To
     - Register
   * - Period N closes
     - Group ``p``'s peak arrives
     - ``u_seq.group_exponent[p]`` reads 0 (cleared on the close)
   * - Group ``p``'s peak (``peak_valid_q[p]``, in the mask)
     - Period N+1 closes
     - ``u_seq.group_exponent[p]`` holds ``e_p``
   * - ``store_start`` of N (the cycle after its exponent is decided)
     - ``store_start`` of the next stored period
     - ``u_matrix_store.matrix_group_exponent[p]``
   * - ``store_complete`` of N
     - The header beat moves (``mat_valid`` and ``mat_ready``)
     - ``u_matrix_store.mat_data[63:32]``, which holds while ``mat_ready`` is
       low

When period N+1 ends while header N is still held, ``keep`` is low at N+1's
decision, so ``store_start`` does not rise and N+1 is discarded (an overrun).
``u_seq.group_exponent`` then holds N+1's values, but neither
``matrix_group_exponent`` nor ``mat_data`` loads, so header N leaves with
N's fields. The bench's ``overrun`` run and the top unit case ``fields``
check this. A core reset clears ``mat_valid`` and ``mat_data``, so a held
header is lost, as in release 1.1 (``reset_core``).

What failed on the way
----------------------

* **One gate for the store's 20 registers.** The first stage put the matrix
  store's 20 registers behind one new gate. With no tree below it the gate
  drove them at a slew of 287 ps, its registers were clocked 143 ps late, and
  the scan link into them missed hold by 46.2 ps at the slow corner. Each
  group now has its own gate with five registers, as the shared exponent's
  gate has.
* **Gates on one leaf.** All four of the sequencer's gates hung on the leaf
  of ``pend_mask``'s gate (a BUFx8 with 11 sinks). It slowed by 6 ps, and the
  hold of ``period_frame`` to ``pend_frame`` fell from +17.1 to +10.7 ps at
  the fast corner, on a path that the ECO may not repair. A gate on a BUFx4
  leaf of the lowest level took a neighbour's hold to +12.6 ps. Each gate now
  hangs on a leaf of its own, a BUFx8 or BUFx12 that feeds only registers and
  gates, the one with the fewest sinks within 40 um.
* **Names.** A new cell and its output net had the same name, which the
  netlist reader of sign-off's structure check refused. Nets now take the
  cell's name and the output pin.

The frozen start
----------------

``signoff/lcs_top_eco.toml`` starts its ``[frozen]`` table from release
1.1's ``build/lcs_top/final.def`` and keeps placement, pins, pin order,
outline and ports, with no ``except`` entry.

.. list-table::
   :header-rows: 1

   * - Figure
     - Ceiling
     - Derived from
     - Measured
   * - ``cells_moved``
     - 0
     - every start cell is locked
     - 0
   * - ``cells_resized``
     - 0
     - the repair may not touch a start cell
     - 0
   * - ``cells_added``
     - 233
     - 153 of the change, and two repair buffers for each of the 40 new
       registers' data and scan paths at most
     - 203
   * - ``nets_rerouted``
     - 320
     - the change's 153 nets, up to 80 of the repair, the 75 start nets whose
       pins change, and up to 12 neighbours that the router may move
     - 285

The neighbours' allowance was set after the first whole stage, which moved 7.

Before and after
----------------

Both columns come from the clean ``make signoff --record`` of 1a5f142
(``runs/signoff-record.rst``): release 1.1's top as ``lcs_top`` and the ECO'd
top as ``lcs_top_eco``, with the project's checks of each. Release 1.1's
figures equal its own recorded run of ac3dfc5.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Setup, worst mode and corner (floor +110 ps)
     - +156.5 ps
     - +155.2 ps
   * - Hold, worst mode and corner (floor +7 ps)
     - +14.9 ps
     - +13.7 ps
   * - Flat setup and hold on ``core_clk`` (floors +24 and +7 ps)
     - +39.9 ps, +9.1 ps
     - +39.9 ps, +9.1 ps
   * - Clock latency, skew and slew
     - 399.7 ps, 23.5 ps, 32.3 ps
     - 400.2 ps, 29.4 ps, 43.5 ps
   * - Port skew
     - 9.2 ps
     - 9.0 ps
   * - Cells placed, SLVT share, flops behind gates
     - 20,836, 9.3%, 94.3%
     - 21,039, 9.2%, 94.3%
   * - Power in sign-off's run, with the partitions' abstracts
     - 91.38 mW
     - 91.40 mW
   * - Standard cells at full load, half, idle (``make power``)
     - 46.30, 24.65, 2.82 mW
     - 46.32, 24.68, 2.84 mW (+0.05%, +0.08%, +0.71%)
   * - Bank duty
     - 5.46%
     - 5.46%
   * - Static drop, VDD and VSS (share 1.0%)
     - 0.495%, 0.356%
     - 0.495%, 0.356%
   * - Rails at 1.25 times full load (3%)
     - 1.727%, 1.452%
     - 1.727%, 1.452%
   * - Lines and branches covered; mutants
     - 99.3%, 99.2%; 27 of 30, 17 of 20
     - 99.3%, 99.2%; 27 of 30, 17 of 20

The new slew of 43.5 ps is at the registers of one of the matrix store's new
gates, which drives its five registers with no tree below it, within the
limit of 60 ps. The skew grew by 5.9 ps for the same reason. The worst hold,
+13.7 ps at FF, is now a scan link of the start from ``linger`` to
``pend_mask``, whose gate hangs on the leaf that gained one of the
sequencer's new gates (release 1.1's worst, +14.9 ps, was a scan link in the
DFE domain). On the same leaf ``period_frame`` to ``pend_frame`` went from
+36.5 to +33.0 ps at SS. Idle power rose by 0.020 mW,
the clock power of the eight new gates on their leaves, which run in idle.

The project's checks of the ECO'd top all passed in the same run:
``check_floorplan.py`` on the routed DEF (six chains traced, chain 26 of 794
flops as its table says) and ``check_netlist.py``, equivalence of the ECO'd
netlist with the patched RTL, the scan shift of all 30 chains with the cut
case failing chain 2 alone, the four-state reset simulation, flat timing in
both modes, power, the memory test with one faulty macro of each type, the
hand-off views read back within 0.01 ps of sign-off in all 24 comparisons,
and ``header-netlist-eco``, in which the patched bench fails on release 1.1's
netlists on 12 and 15 group-exponent errors and nothing else.

Not checked
-----------

* Crosstalk, as for release 1.1.
* The store's copy of the fields cannot be seen at the ports, so the hand
  mutant that bypasses it survives every bench (``runs/mutants.rst``).
* The top bench reaches group exponents up to 8; 9 to 16 are covered by the
  unit benches only.
