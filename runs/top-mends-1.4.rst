Three faults of the top and the untimed scan enable (release 1.4)
=================================================================

Release 1.3 had three functional faults in the top's RTL and a shift mode
that held ``scan_en`` constant, so that no mode timed it. All four change the
top, so they were mended together and the top was laid out again from
synthesis. The partition's RTL and flow inputs did not change; its sign-off
changed with its shift-mode constraints.

Each fault got a case in the top unit bench (``tests/top/run.sh``), written
from the interface specification and the fault reports by a helper that did
not write the mends. Each case was run on release 1.3's RTL and failed, and
each was run again with only its own mend taken back and failed the same
way (23 December, the mended sources with one file restored):

.. code-block:: text

   trigger_phase, lcs_delay_line.sv of release 1.3:
     ERROR partition 0 set 0: chip_valid 1 with delay 2
     ERROR frame 0: 4096 of 4096 data beats differ from the model, first beat 0 081eebe00ccdfbcc, model 08f3ee300c60fe7d
     delay 2, phase 31: chip 0  1 cycles after the trigger, 4096 data beats off the model
   tready_burst, lcs_seq.sv and lcs_top.sv of release 1.3:
     ERROR run start, delay 1: rx_tready low in 2 cycles of the burst after chip 5, first 12 cycles after set 0 began
     ERROR groups 2 and 3 rejoin, delay 1: rx_tready low in 1 cycles of the burst after chip 517, first 12 cycles after set 512 began
   reset_skew, lcs_handshake.sv of release 1.3:
     ERROR lcs_top_tb.dut.u_control_handshake.u_monitor: far end took transfer 2 with 1 sent since the link came up
     ERROR FRAME_COUNT after a skewed DFE reset after a run: read 00000000, expected 00000001
     ERROR BLOCK_CYCLES after a skewed DFE reset after a run: 0, before it 8513

On the mended sources all 17 cases pass, and so do the testbench's twelve
runs (``bash tb/run.sh``).

Trigger one cycle before a chip enable
--------------------------------------

A trigger taken in the cycle of a chip enable (chip counter at 30 when
``slot_trigger`` is high) loaded the delay line's read pointer and wait
count with priority over the push of chip 0, and the read in that cycle used
the wait count left by the previous run. Word 0 came from a stale slot and
every later word was one chip late, so one run in 32 with random trigger
phases was wrong from its first matrix to its last. The push now acts on the
values that the start loads (read pointer ``1 - D``, wait count ``D - 1``, no
read). ``trigger_phase`` triggers at all 32 phases for delays 2 and 37 and
compares every data beat of each matrix with a model of the specification's
sum.

rx_tready in a burst
--------------------

A partition's clock gate opened only when its group's first set reached the
core logic, and the set then waited three gated edges while the three
crossing slots filled behind it. A sender that lagged four to seven chips
and then sent sets back to back saw ``rx_tready`` low for one or two cycles
with no set waiting, at a run's start and in a period in which a group
rejoins ``ANT_MASK``. The DFE logic's run state now crosses to the core
logic through a synchronizer, and the sequencer opens every gate while a run
is on and no period is open, and while a period's last set is presented.
Between runs the gates stay closed, and a group outside the mask closes
again within 16 cycles of the period's first set. ``tready_burst`` sends
eight such bursts and checks ``rx_tready`` in every cycle of each.

Reset order at the handshakes
-----------------------------

The up flag and each handshake's request took the asynchronously asserted
domain reset as a synchronous reset, with nothing to make them take it on
one edge. ``reset_skew`` forces a domain's up flag to fall one edge after
the rest of the domain. Request and acknowledge now park on the link alone,
which falls with the up flag. The first run of ``reset_skew`` on that mend
still failed at a register reset, the destination of both status crossings:

.. code-block:: text

   ERROR lcs_top_tb.dut.u_core_status_handshake.u_monitor: far end took transfer 8 with 7 sent since the link came up
   ERROR lcs_top_tb.dut.u_dfe_status_handshake.u_monitor: far end took transfer 6 with 5 sent since the link came up

The destination's ``request_late`` took the reset one edge before the up
flag and raised a pending transfer for one cycle. The late stages of request
and acknowledge now have no reset and clear from their synchronizers, no
earlier than the edge that drops the up flag. The bench's clocks are fixed
at the rated frequencies, so the case runs at one clock ratio only.

The scan enable in the shift mode
---------------------------------

Both shift-mode constraint files held ``scan_en`` at 1 and both functional
files hold it at 0, while the layout flow cut the enable's setup on the
grounds that the shift mode timed it. The shift mode now leaves the enable
free with the scan ports' budget, 3.0 ns max and 0 min, against each test
clock. The first sign-off of that (record run of 48e144c, stopped after the
top's sign-off) failed three items at the top:

.. code-block:: text

   FAIL  slack        39 of 42 items passed
        fail setup/shift/SS: -4.709 ns (at least 0), scan_en to u_part0/scan_en; 5686 of 17506 endpoints miss
   FAIL  crossings    18 of 19 items passed
        fail unlisted/shift: 1508 crossings with no [[crossing]] entry: core_rst_n (asynchronous) to ...
   FAIL  sdc          23 of 24 items passed
        fail input_delay/shift: scan_en: no [[timing.port]] gives input_ns

The enable's delay counted from ``dfe_clk`` and ``reg_clk`` reached
``core_clk`` registers and fell under the crossings' 888 ps bounds. The
configuration gave the enable its 3.0 ns budget in shift, and the shift
mode's crossings were listed: the reset entries hold in both modes, and the
functional inputs, which the tester holds while the chains shift and
capture, have a shift-only entry. A first mend (11a8839) timed the enable at
each register against its own clock and cut the setup of the launches on the
other two clocks. The record run of 1e7749c then failed two items at the
top:

.. code-block:: text

   FAIL  constrained  18 of 19 items passed
        fail crossings/shift: core_clk to dfe_clk, reg_clk to dfe_clk: no bound on the paths to dfe_core_up_q$_DFF_P_/SE, dfe_reg_up_q$_DFF_P_/SE and 2564 more; ...
   FAIL  exceptions   2 of 3 items passed
        fail paths: 1 of 40 exceptions match no path in any mode: set_false_path at constraints/lcs_top.shift.sdc:78

A cut launch reads as an unbounded crossing, and no bound within the
specification's 2.0 ns limit on ``set_max_delay`` can hold a 3.0 ns input
budget. The tester drives the enable and the three clock ports from one
100 MHz clock, so the enable is now timed against a virtual clock for it
(``scan_clk``, 10 ns) at the mean arrival of ``core_clk`` at its registers,
with the same 3.0 ns max and 0 min (4870a42). No launch of the enable is
then a crossing, and no exception is needed. Sign-off of that build's top
with the new file passed slack (42 of 42), crossings (20), constrained (19),
clocks (22), sdc (24) and exceptions (3).

Gating and the record run
-------------------------

The record run of 4870a42 passed sign-off at both levels but failed make
check-final at the top: flops behind gates 79.7% (3,894 of 4,885). Removing
the reset of the handshakes' late stages had made synthesis take the
synchronized resets as data. The late stages now clear on the link
(6b35d5a), and synthesis names the top's reset inputs (4e3147a): 831 gates
for 4,576 bits. make flat-timing also failed there on the virtual clock
alone (9a2c5e0 mends the script).

The record run of 4e3147a (fresh clone, empty build, 4,907 s, exit 0):

.. code-block:: text

   SIGNOFF PASS lcs_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lcs_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   flops behind gates       93.7% (4576 of 4885, at least 92%)                         ok
   VDD at 1.25 times        1.25 x (0.927 + 0.441) = 1.711% (at most 3%)               ok

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (f2fe590)
     - Release 1.4 (4e3147a)
   * - Top setup, hold
     - +131.1 ps, +9.288 ps
     - +134.7 ps, +9.1 ps
   * - Top power at sign-off
     - 91.74 mW
     - 91.77 mW
   * - Top cells, gated flops
     - 20,563, 93.8%
     - 20,335, 93.7%
   * - Flat core_clk hold at FF
     - +7.8 ps
     - +9.1 ps

The scan enable's own slacks in this run, read from the sign-off command's
timing tables (``timing/shift/CORNER/sta.tsv`` of each level, the endpoints
whose path starts at ``scan_en``):

.. list-table::
   :header-rows: 1

   * - Level
     - Setup at SS
     - Hold at FF
   * - ``lcs_top``
     - +3.761 ns, ``u_part2/scan_en``
     - +38.1 ps, ``u_matrix_store.word_buffer[253]`` (SE)
   * - ``lcs_part``
     - +5.268 ns, a bank clock gate's SE
     - +12.4 ps, ``spare_19_icg`` (SE)

The mutant lists of this run were read in full (``runs/mutants.rst``,
"Release 1.4: the top's three mends").
