Runs
====

Every run that decided something, in the order it ran. Slacks are the flow's
own at the slow corner for setup and the fast corner for hold, on ``core_clk``,
extracted once a level is routed; sign-off rows give sign-off's worst figures.
Overflow is global routing's, after its own rounds. DRC counts the router's
markers at the end of the run, and area is the standard-cell area with taps
and without fillers, with the utilization of the core.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC count
     - Area
   * - ``part-cts-sram-clocks``, stock tree
     - ``lcs_part``
     - clock tree
     - +11.4 ps
     - 0
     - +6.6 ps
     -
     -
     - 4,224 um2, 51.9%
   * - ``part-cts-sram-clocks``, SRAM pins detached
     - ``lcs_part``
     - clock tree, not repaired
     - -16.6 ps
     - -123.3 ps
     - -160.7 ps
     -
     -
     -
   * - ``part-route``
     - ``lcs_part``
     - GDS
     - +32.0 ps
     - 0
     - +8.6 ps
     - 0
     - 0
     - 4,288 um2, 52.2%
   * - ``part-signoff``, first run
     - ``lcs_part``
     - sign-off
     - +33.0 ps
     - 0
     - +7.8 ps
     -
     - drc passed
     - 4,186 um2
   * - ``top-place-scan-enable``
     - ``lcs_top``
     - placement
     - -362.2 ps
     - -1,264.0 ps
     -
     -
     -
     - 3,060 um2, 80.0%
   * - ``top-finish-repair``, placement repair on routed wires
     - ``lcs_top``
     - finishing, stopped
     - not timed
     -
     - not timed
     - 0
     - 19,989
     -
   * - ``top-finish-repair``, repair only where needed
     - ``lcs_top``
     - GDS
     - +106.3 ps
     - 0
     - +6.3 ps
     - 0
     - 0
     - 3,796 um2, 80.5%
   * - ``top-signoff-first``
     - ``lcs_top``
     - sign-off, stopped at drc
     - +107.9 ps
     - 0
     - -53.2 ps (shift)
     -
     - not finished
     -
   * - ``part-ir-grid``, straps at 1.8 um
     - ``lcs_part``
     - GDS, trial
     - +16.2 ps
     - 0
     - +8.3 ps
     - 3,617
     - 0
     - 52.2%
   * - ``part-ir-grid``, straps at 2.7 um
     - ``lcs_part``
     - GDS, trial
     - +30.6 ps
     - 0
     - +9.4 ps
     - 53
     - 0
     - 52.2%
   * - ``part-ir-grid``, two via columns to the rails
     - ``lcs_part``
     - GDS
     - +15.3 ps
     - 0
     - +9.4 ps
     - 0
     - 0
     - 4,283 um2, 52.2%
   * - ``outline``, 437 rows
     - ``lcs_part``
     - detailed routing, stopped
     - +15.5 ps
     - 0
     - +8.7 ps
     - 0
     - 2
     - 4,239 um2, 55.6%
   * - ``outline``, 438 rows
     - ``lcs_part``
     - GDS
     - +22.2 ps
     - 0
     - +8.5 ps
     - 0
     - 0
     - 4,279 um2, 55.5%
   * - ``outline``, top
     - ``lcs_top``
     - GDS
     - +111.6 ps
     - 0
     - +6.1 ps
     - 0
     - 0
     - 3,698 um2, 81.4%
   * - ``part-signoff``, second run
     - ``lcs_part``
     - sign-off
     - +26.5 ps
     - 0
     - +8.3 ps
     -
     - 0 (drc passed)
     - 4,176 um2, 55.5%
   * - ``sram-pin-vias``, partition
     - ``lcs_part``
     - GDS
     - +24.6 ps
     - 0
     - +8.1 ps
     - 0
     - 0
     - 4,281 um2, 55.6%
   * - ``sram-pin-vias``, top
     - ``lcs_top``
     - GDS
     - +99.6 ps
     - 0
     - +5.7 ps
     - 0
     - 0
     - 3,758 um2, 81.4%
   * - ``part-signoff``, third run
     - ``lcs_part``
     - sign-off
     - +31.0 ps
     - 0
     - +7.3 ps
     -
     - 0 (drc passed)
     - 4,178 um2, 55.6%
   * - ``sram-pin-vias``, top sign-off
     - ``lcs_top``
     - sign-off
     - +113.4 ps
     - 0
     - +5.6 ps
     -
     - 0 (drc passed but for two stale pending rows)
     - 3,663 um2
   * - ``ir-sensitivity``, M5 and M6 at 1.35 um
     - ``lcs_part``
     - global route
     -
     -
     -
     - 2,245
     -
     -
   * - ``ir-sensitivity``, M5 0.984 um, M6 at 1.35 um
     - ``lcs_part``
     - global route
     - +16.2 ps (placement)
     - 0
     -
     - 367
     -
     - 53.8% at placement
   * - ``ir-sensitivity``, the same with signals to M5
     - ``lcs_part``
     - global route
     - +45.0 ps (placement)
     - 0
     -
     - 763
     -
     - 53.9% at placement
   * - ``signoff-record``, partition
     - ``lcs_part``
     - sign-off, recorded
     - +31.0 ps
     - 0
     - +7.3 ps
     -
     - 0 (drc passed)
     - 4,178 um2, 55.6%
   * - ``signoff-record``, top
     - ``lcs_top``
     - sign-off, recorded
     - +113.4 ps
     - 0
     - +5.6 ps
     -
     - 0 (drc passed)
     - 3,663 um2
   * - ``signoff-record``, clean rebuild of both levels
     - both
     - sign-off
     - +31.0 ps, +113.4 ps
     - 0
     - +7.3 ps, +5.6 ps
     -
     - 0 (drc passed)
     - as recorded
   * - ``top-hold-buffers``, trial of the three hold fixes on the earlier RTL
     - ``lcs_top``
     - finish
     - +119.1 ps
     - 0
     - +4.2 ps
     - 0
     - 0
     - 3,467 um2, 20,256 cells
   * - ``top-hold-buffers``, the same on the RTL with acknowledged crossings
     - ``lcs_top``
     - finish
     - +105.7 ps
     - 0
     - +10.9 ps
     - 0
     - 0
     - 3,520 um2, 20,483 cells
   * - Checks of that top, ``--only`` timing, crossings, equivalence and structure
     - ``lcs_top``
     - sign-off, partial
     - slack passed
     - 0
     - slack passed
     -
     -
     - electrical failed on ``reg_rst_n`` without a port buffer
   * - ``top-hold-buffers``, with the port buffers kept
     - ``lcs_top``
     - finish
     - +114.8 ps
     - 0
     - +9.3 ps
     - 0
     - 0
     - 3,585 um2, 20,966 cells
   * - ``signoff-record``, clean ``make signoff`` of 5635132 with ``--record``, partition
     - ``lcs_part``
     - sign-off, recorded, SIGNOFF PASS
     - +31.0 ps
     - 0
     - +7.3 ps
     -
     - 0 (drc passed)
     - 4,178 um2, 55.6%
   * - ``signoff-record``, the same run, top
     - ``lcs_top``
     - sign-off, recorded, SIGNOFF PASS
     - +122.5 ps
     - 0
     - +9.0 ps
     -
     - 0 (drc passed)
     - 3,490 um2, 20,966 cells
   * - ``signoff-record``, release: clean ``make signoff`` of 6039cbe with ``--release``, partition
     - ``lcs_part``
     - sign-off, release, SIGNOFF PASS
     - +31.0 ps
     - 0
     - +7.3 ps
     -
     - 0 (drc passed)
     - 4,178 um2, 55.6%
   * - ``signoff-record``, the same release run, top
     - ``lcs_top``
     - sign-off, release, SIGNOFF PASS
     - +122.5 ps
     - 0
     - +9.0 ps
     -
     - 0 (drc passed)
     - 3,490 um2, 20,966 cells
   * - ``part-hold-buffers``, chains reordered on the 1.0 outline
     - ``lcs_part``
     - clock tree, stopped in the reorder (link through an inverter pair)
     -
     -
     -
     -
     -
     -
   * - ``part-hold-buffers``, reorder and SRAM levels, 1.0 outline
     - ``lcs_part``
     - global route, stopped on overflow
     - +27.8 ps (tree)
     - 0
     - +6.3 ps (tree)
     - 1 edge (M4)
     -
     -
   * - ``part-hold-buffers``, SRAM output hold counted
     - ``lcs_part``
     - global route, stopped on overflow
     -
     -
     - +6.4 ps (tree)
     - 1 edge (M4)
     -
     -
   * - ``outline``, 174.96 x 116.64 um, placed for routability
     - ``lcs_part``
     - global route, stopped on overflow
     - +27.8 ps (tree)
     - 0
     - +6.2 ps (tree)
     - 2 edges (M4)
     -
     - 3,804 um2 placed
   * - ``outline``, M4 keeps back a fifth
     - ``lcs_part``
     - global route, stopped on overflow
     -
     -
     -
     - 1 edge (M4)
     -
     -
   * - ``outline``, placement density 0.55
     - ``lcs_part``
     - routed, finished
     - +36.3 ps
     - 0
     - +9.8 ps
     - 0
     - 0
     - 4,140 um2, 56.4%, 25,095 cells
   * - ``part-hold-buffers``, repair on extracted wires mends misses only (43b91fe)
     - ``lcs_part``
     - routed, finished
     - +36.4 ps
     - 0
     - +9.2 ps
     - 0
     - 0
     - 4,105 um2, 56.2%, 24,632 cells
   * - ``outline``, top on the 1.1 die, setup repair at 5 ps
     - ``lcs_top``
     - routed, finished
     - +106.4 ps
     - 0
     - +4.9 ps
     - 0
     - 0
     - 3,466 um2, 20,213 cells
   * - ``outline``, top setup repair at 115 ps, last hold repair at 9 ps (43b91fe)
     - ``lcs_top``
     - routed, finished
     - +165.2 ps
     - 0
     - +9.1 ps
     - 0
     - 0
     - 3,461 um2, 19,941 cells
   * - ``part-hold-buffers``, sign-off slack and electrical checks of 43b91fe
     - ``lcs_part``
     - sign-off, ``--only slack,electrical``
     - +49.0 ps
     - 0
     - +8.4 ps
     -
     -
     -
   * - ``signoff-record``, clean ``make signoff --record`` of e079f32, stopped in the project checks
     - ``lcs_part``
     - sign-off, PASS
     - +48.9 ps
     - 0
     - +9.1 ps
     -
     - drc passed
     - 4,009 um2, 56.3%, 24,689 cells
   * - ``signoff-record``, the same run
     - ``lcs_top``
     - sign-off, PASS
     - +127.4 ps
     - 0
     - +4.4 ps, under the +7 ps floor
     -
     - drc passed
     - 3,371 um2, 20,316 cells
   * - ``signoff-record``, top's last hold repair at 17 ps (c6993bb)
     - ``lcs_top``
     - sign-off, ``--only slack,electrical``
     - +127.9 ps
     - 0
     - +9.3 ps
     -
     -
     - 21,051 cells
   * - ``rails-drop``, top's M7 pairs every 5.4 um (1624a23)
     - ``lcs_top``
     - sign-off, ``--only slack,electrical,grid,routing`` and ``--only ir``
     - +126.5 ps
     - 0
     - +10.5 ps
     - 4 tracks on 4 edges after global routing's rounds, as at 10.8 um; 2 nets give up their wire rules
     - 0
     - 21,088 cells; VDD drop 0.643%
   * - ``signoff-record``, clean ``make signoff --record`` of 1624a23
     - ``lcs_part``
     - sign-off, PASS
     - +48.9 ps
     - 0
     - +9.1 ps
     -
     - drc passed
     - 4,009 um2, 56.3%, 24,689 cells
   * - ``signoff-record``, the same run
     - ``lcs_top``
     - sign-off, PASS
     - +126.5 ps
     - 0
     - +10.5 ps
     -
     - drc passed
     - 3,434 um2, 21,088 cells; VDD drop 0.643%
   * - ``part-hold-buffers``, no SRAM clock moved
     - ``lcs_part``
     - routed, finished
     - +34.8 ps
     - 0
     - +9.1 ps
     -
     -
     - 25,502 cells, 1,062 hold buffers
   * - ``part-hold-buffers``, SRAM clocks one level up
     - ``lcs_part``
     - routed, finished
     - +39.9 ps
     - 0
     - +9.1 ps
     -
     -
     - 24,596 cells, 176 hold buffers
   * - ``part-hold-buffers``, SRAM clocks up to two levels up
     - ``lcs_part``
     - routed, finished
     - +19.2 ps
     - 0
     - +9.2 ps
     -
     -
     - 24,655 cells, 201 hold buffers
   * - ``signoff-record``, clean ``make signoff --record`` of d288adf (first build of release 1.1)
     - ``lcs_part``
     - sign-off, PASS
     - +46.1 ps
     - 0
     - +8.4 ps
     - 0
     - drc passed
     - 4,000 um2, 56.2%, 24,596 cells
   * - ``signoff-record``, the same run
     - ``lcs_top``
     - sign-off, PASS
     - +162.4 ps
     - 0
     - +8.8 ps
     - 0
     - drc passed
     - 3,462 um2, 21,154 cells
   * - ``signoff-record``, release run of 0ce53cd (first build of release 1.1), ``--release``
     - ``lcs_part``
     - sign-off, PASS
     - +46.1 ps
     - 0
     - +8.4 ps
     - 0
     - drc passed
     - 4,000 um2, 56.2%, 24,596 cells
   * - ``signoff-record``, the same run
     - ``lcs_top``
     - sign-off, PASS
     - +162.4 ps
     - 0
     - +8.8 ps
     - 0
     - drc passed
     - 3,462 um2, 21,154 cells
   * - ``power-1.1``, probe: the top's tree leaves at up to 14 sinks, on the layouts of 0ce53cd
     - ``lcs_top``
     - routed, finished; sign-off slack, electrical, power and clocks pass (+156.5 ps, +14.9 ps)
     - +153.0 ps
     - 0
     - +16.5 ps
     -
     -
     - 20,836 cells, 64 leaf-level tree buffers; idle 2.815 mW, half 24.655 mW
   * - ``power-1.1``, probe: the partition's tree leaves at up to 14 sinks, left out
     - ``lcs_part``
     - routed, finished
     - +19.2 ps
     - 0
     - +9.1 ps
     -
     -
     - 24,689 cells; flow setup under the level's sign-off floor of +30 ps, sign-off not run
   * - ``signoff-record``, clean ``make signoff --record`` of ac3dfc5 (release 1.1 layouts)
     - ``lcs_part``
     - sign-off, PASS
     - +46.1 ps
     - 0
     - +8.4 ps
     - 0
     - drc passed
     - 4,000 um2, 56.2%, 24,596 cells
   * - ``signoff-record``, the same run
     - ``lcs_top``
     - sign-off, PASS
     - +156.5 ps
     - 0
     - +14.9 ps
     - 0
     - drc passed
     - 3,423 um2, 20,836 cells
   * - ``signoff-record``, release run of 8acfb35 (release 1.1), ``--release``
     - ``lcs_part``
     - sign-off, PASS
     - +46.1 ps
     - 0
     - +8.4 ps
     - 0
     - drc passed
     - 4,000 um2, 56.2%, 24,596 cells
   * - ``signoff-record``, the same run
     - ``lcs_top``
     - sign-off, PASS
     - +156.5 ps
     - 0
     - +14.9 ps
     - 0
     - drc passed
     - 3,423 um2, 20,836 cells
   * - ``signoff-record``, release run of 8acfb35 in the project's own checkout, ``--release``
     - ``lcs_part``
     - sign-off, PASS
     - +46.1 ps
     - 0
     - +8.4 ps
     - 0
     - drc passed
     - 4,000 um2, 56.2%, 24,596 cells
   * - ``signoff-record``, the same run
     - ``lcs_top``
     - sign-off, PASS
     - +156.5 ps
     - 0
     - +14.9 ps
     - 0
     - drc passed
     - 3,423 um2, 20,836 cells
   * - ``eco-group-exponents``, one new gate for the matrix store's 20 registers
     - ``lcs_top_eco``
     - ECO stage
     - +153.1 ps
     - 0
     - -46.2 ps at SS, -8.1 ps at FF
     - 0
     - 0
     - 21,143 cells, 157 of them repair; the gate drove its registers at 287 ps of slew
   * - ``eco-group-exponents``, one gate a group, the sequencer's four on one leaf
     - ``lcs_top_eco``
     - ECO stage
     - +152.9 ps
     - 0
     - +10.7 ps
     - 0
     - 0
     - 21,033 cells; the leaf slowed by 6 ps and an untouched path lost hold
   * - ``eco-group-exponents``, gates on the leaves with the fewest sinks, BUFx4 leaves allowed
     - ``lcs_top_eco``
     - ECO stage
     - +152.5 ps
     - 0
     - +12.6 ps
     - 0
     - 0
     - 104 repair cells; a lowest-level leaf slowed a neighbour's capture
   * - ``eco-group-exponents``, a leaf of its own for each gate, BUFx8 or BUFx12
     - ``lcs_top_eco``
     - ECO stage
     - +153.1 ps
     - 0
     - +15.0 ps
     - 0
     - 0
     - 3,544.7 um2 with taps, 21,040 cells, 203 added (50 repair); kept
   * - ``eco-group-exponents``, sign-off in parts on that stage
     - ``lcs_top_eco``
     - sign-off, every check passed
     - +155.2 ps
     - 0
     - +13.7 ps
     - 0
     - drc passed
     - frozen: 0 moved, 0 resized, 203 added, 285 nets rerouted
   * - ``signoff-record``, clean ``make signoff --record`` of 1a5f142 (release 1.2)
     - ``lcs_part``
     - sign-off, PASS
     - +46.1 ps
     - 0
     - +8.4 ps
     - 0
     - drc passed
     - 4,000 um2, 56.2%, 24,596 cells
   * - ``signoff-record``, the same run
     - ``lcs_top``
     - sign-off, PASS
     - +156.5 ps
     - 0
     - +14.9 ps
     - 0
     - drc passed
     - 3,423 um2, 20,836 cells
   * - ``signoff-record``, the same run
     - ``lcs_top_eco``
     - sign-off, PASS
     - +155.2 ps
     - 0
     - +13.7 ps
     - 0
     - drc passed
     - 3,451 um2, 21,039 cells; frozen: 0 moved, 0 resized, 203 added, 285 nets
   * - ``signoff-record``, release run of a8817fc (release 1.2) in the project's own checkout, ``--release``
     - ``lcs_part``
     - sign-off, PASS
     - +46.1 ps
     - 0
     - +8.4 ps
     - 0
     - drc passed
     - 4,000 um2, 56.2%, 24,596 cells
   * - ``signoff-record``, the same run
     - ``lcs_top``
     - sign-off, PASS
     - +156.5 ps
     - 0
     - +14.9 ps
     - 0
     - drc passed
     - 3,423 um2, 20,836 cells
   * - ``signoff-record``, the same run
     - ``lcs_top_eco``
     - sign-off, PASS
     - +155.2 ps
     - 0
     - +13.7 ps
     - 0
     - drc passed
     - 3,451 um2, 21,039 cells; frozen: 0 moved, 0 resized, 203 added, 285 nets
   * - ``signoff-record``, release 1.3 record run of de23fa2
     - ``lcs_part``
     - sign-off, PASS
     - +42.0 ps
     - 0
     - +7.3 ps
     - 0
     - drc passed
     - 24,903 cells, 240 spares
   * - ``signoff-record``, the same run
     - ``lcs_top``
     - sign-off, PASS
     - +162.7 ps
     - 0
     - +9.3 ps
     - 0
     - drc passed
     - 20,562 cells, 288 spares, 361 hold buffers (``top-hold-r7``)
   * - ``signoff-record``, release 1.3 record run of f2fe590
     - ``lcs_part``
     - sign-off, PASS
     - +42.0 ps
     - 0
     - +7.3 ps
     - 0
     - drc passed
     - 24,903 cells, 240 spares; the same DEF as de23fa2's
   * - ``signoff-record``, the same run
     - ``lcs_top``
     - sign-off, PASS
     - +131.1 ps
     - 0
     - +9.3 ps
     - 0
     - drc passed
     - 20,563 cells, 288 spares, 362 hold buffers; flat hold +7.8 ps (``top-hold-r7``)
   * - ``signoff-record``, release run of 764cf36 (release 1.3) in a clean checkout, ``--release``
     - ``lcs_part``
     - sign-off, PASS
     - +42.0 ps
     - 0
     - +7.3 ps
     - 0
     - drc passed
     - record 21 of 21 items passed
   * - ``signoff-record``, the same run
     - ``lcs_top``
     - sign-off, PASS
     - +131.1 ps
     - 0
     - +9.3 ps
     - 0
     - drc passed
     - record 22 of 22 items passed; flat hold +7.8 ps, hold gap 0.07 ps
   * - ``top-mends-1.4``, record run of 48e144c (``scan_en`` free in shift), stopped after the top's sign-off
     - ``lcs_top``
     - sign-off, FAIL: slack, crossings, sdc
     - -4.709 ns in ``shift`` at SS, ``scan_en`` to ``u_part0/scan_en``
     - -
     - -
     - -
     - -
     - 5,686 of 17,506 shift endpoints missed; the run's other figures were not kept
   * - ``top-mends-1.4``, record run of 1e7749c (``scan_en`` against each test clock, other launches cut)
     - ``lcs_top``
     - sign-off, FAIL: constrained, exceptions
     - -
     - -
     - -
     - -
     - -
     - cut launches read as unbounded crossings; one exception matched no path; the run's other figures were not kept
   * - ``top-mends-1.4``, record run of 4870a42 (``scan_en`` against the virtual ``scan_clk``)
     - ``lcs_part``
     - sign-off, PASS
     - +42.0 ps
     - 0
     - +7.3 ps
     - 0
     - drc passed
     - 24,903 cells; equal to release 1.3's figures in all 19
   * - ``top-mends-1.4``, the same run
     - ``lcs_top``
     - sign-off, PASS; check-final and flat timing FAIL
     - +138.1 ps
     - 0
     - +9.1 ps
     - 0
     - drc passed
     - 3,435 um2, 14,168 cells from synthesis; flops behind gates 79.7%; flat timing failed on the virtual clock
   * - ``top-mends-1.4``, record run of 4e3147a (release 1.4)
     - ``lcs_part``
     - sign-off, PASS
     - +42.0 ps
     - 0
     - +7.3 ps
     - 0
     - drc passed
     - 4,028 um2, 24,903 cells, 240 spares
   * - ``top-mends-1.4``, the same run
     - ``lcs_top``
     - sign-off, PASS
     - +134.7 ps
     - 0
     - +9.1 ps
     - 0
     - drc passed
     - 3,414 um2, 20,335 cells, 288 spares, 396 hold buffers; flat hold +9.1 ps, hold gap 0.67 ps
   * - ``signoff-record``, release run of 2a97a07 (release 1.4) in a clean checkout, ``--release``
     - ``lcs_part``
     - sign-off, PASS
     - +42.0 ps
     - 0
     - +7.3 ps
     - 0
     - drc passed
     - record 21 of 21 items passed
   * - ``signoff-record``, the same run
     - ``lcs_top``
     - sign-off, PASS
     - +134.7 ps
     - 0
     - +9.1 ps
     - 0
     - drc passed
     - record 22 of 22 items passed; flat hold +9.1 ps, hold gap 0.67 ps
