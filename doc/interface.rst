Frigate-LCS interface
=====================

Frigate-LCS measures the leakage from each of the 16 transmit chains of a
16T16R full-duplex radio into each of its 16 receive chains. Every transmit
chain adds a QPSK Gold-code probe below the noise floor. The block delays a
copy of the probes to match the loop latency, correlates every receive stream
against every delayed probe over lags 0 to 31, and stores the result as a
16 x 16 x 32 complex matrix that you read over the matrix port. This page
gives everything that is seen at the ports and in the registers, to the
precision needed to verify the block from outside.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Reset (active low)
     - Ports
   * - ``core_clk``
     - 1.125 GHz
     - ``core_rst_n``
     - matrix port
   * - ``dfe_clk``
     - 491.52 MHz
     - ``dfe_rst_n``
     - receive stream, probe chips, slot trigger
   * - ``reg_clk``
     - 200 MHz
     - ``reg_rst_n``
     - register port

The three clocks are asynchronous to each other. During a run ``core_clk``
must be at least 2.2 times ``dfe_clk`` (Frigate-LCS plan, "Block schedule").
Register access, resets and the memory test work at any ratio, and
``reg_clk`` may be faster than ``dfe_clk`` or ``core_clk`` as well as far
slower. Every transfer between two domains is a request that waits for the
acknowledge of the far end, so none relies on one clock being faster than the
other. The crossing latency ``X`` is 8 cycles of the slower of the two clocks
involved: a transfer reaches the logic of the far domain within ``X``, and its
acknowledge is back within ``X`` more.

Each reset may be asserted and released at any time, independently of the
other two, and is synchronized inside the block. A reset must be held for at
least 4 cycles of its own clock while that clock runs. After its release, a
domain takes part in transfers only once both other domains have seen it in
reset, and then after 16 (DFE), 32 (core) or 4 (register) more cycles of its
own clock. Until then the other domains treat it as in reset.

The chip rate of 15.36 Mchip/s is one chip every 32 ``dfe_clk`` cycles. It is
kept by a free-running counter that starts when ``dfe_rst_n`` is released, so
the chip enable is always at the same phase of the counter and never depends
on when the slot trigger arrives.

In the ``shift`` mode every clock runs at 100 MHz, ``scan_en`` is high, and
the scan chains shift from ``scan_in`` to ``scan_out``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``rx_tdata``
     - in
     - 128
     - dfe
     - Receive samples, four antennas of 16-bit I and Q
   * - ``rx_tvalid``
     - in
     - 1
     - dfe
     - Beat valid
   * - ``rx_tlast``
     - in
     - 1
     - dfe
     - Last beat of a sample set
   * - ``rx_tready``
     - out
     - 1
     - dfe
     - Beat accepted when high with ``rx_tvalid``
   * - ``probe_chip``
     - out
     - 32
     - dfe
     - Current chip of each of the 16 probes, ``{q, i}`` at bits ``2t+1:2t``
   * - ``probe_valid``
     - out
     - 1
     - dfe
     - High for one cycle when a new chip is presented
   * - ``probe_start``
     - out
     - 1
     - dfe
     - High with ``probe_valid`` on chip 0 of each probe period
   * - ``slot_trigger``
     - in
     - 1
     - dfe
     - Starts an armed sounder
   * - ``csr_req``
     - in
     - 1
     - reg
     - Register request, held until ``csr_ack``
   * - ``csr_write``
     - in
     - 1
     - reg
     - 1 for a write, 0 for a read
   * - ``csr_addr``
     - in
     - 6
     - reg
     - Register word address
   * - ``csr_wdata``
     - in
     - 32
     - reg
     - Write data
   * - ``csr_ack``
     - out
     - 1
     - reg
     - High for one cycle when the request completes
   * - ``csr_rdata``
     - out
     - 32
     - reg
     - Read data, valid with ``csr_ack``, zero otherwise
   * - ``mat_data``
     - out
     - 64
     - core
     - Matrix header and data beats
   * - ``mat_valid``
     - out
     - 1
     - core
     - Beat valid
   * - ``mat_last``
     - out
     - 1
     - core
     - Last data beat of a matrix
   * - ``mat_ready``
     - in
     - 1
     - core
     - Beat accepted when high with ``mat_valid``
   * - ``scan_en``
     - in
     - 1
     - all
     - Scan shift enable, low in the functional mode
   * - ``scan_in``
     - in
     - 30
     - all
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 30
     - all
     - Scan chain outputs

Scan chain ``k`` is clocked by one clock only. Chains 0 to 23 lie in the
partitions (six each, partition ``k/6``, ``core_clk``), chains 24 to 26 in the
top's ``core_clk`` logic, 27 and 28 in its ``dfe_clk`` logic and 29 in its
``reg_clk`` logic. Before scan insertion the RTL drives ``scan_out`` low.

Operation
---------

Normal operation is a run. You write the configuration registers, arm the
sounder with ``CONTROL.arm``, and the DFE logic then waits for a high
``slot_trigger``. From the trigger on, probe periods of ``L = 128 *
PROBE_BLOCKS`` chips follow each other back to back until you write
``CONTROL.stop``, which ends the run after the current probe period.

Chips
~~~~~

A trigger is taken in a ``dfe_clk`` cycle in which ``slot_trigger`` is high
and the sounder was already armed in the previous cycle. The first chip enable
after that cycle sends chip 0. At each chip enable of a run the block presents
the next chip on ``probe_chip`` with ``probe_valid`` high for one cycle, and
``probe_start`` high as well on the first chip of every probe period. Between
runs ``probe_valid`` and ``probe_start`` are low and ``probe_chip`` is zero.

Probe ``t`` (0 to 15) at chip index ``n`` (0 to ``L - 1``) within its probe
period has the bits ``i = g(2t, n)`` and ``q = g(2t + 1, n)``. Its complex
chip is ``c = (-1)^i + j(-1)^q``; the QPSK constellation point is ``c /
sqrt(2)``. The 32 Gold sequences ``g(k, n)`` come from one preferred pair of
10-stage shift registers:

* ``G1``: stages ``s1`` to ``s10``, all ones at ``n = 0``, feedback ``s3 xor
  s10`` into ``s1``, output ``s10``.
* ``G2`` copy ``k`` (32 copies): stages ``s1`` to ``s10`` loaded at ``n = 0``
  with the value ``k + 1``, bit ``s1`` being its least significant bit,
  feedback ``s2 xor s3 xor s6 xor s8 xor s9 xor s10`` into ``s1``, output
  ``s10``.
* ``g(k, n) = G1 output xor G2 copy k output`` at step ``n``. Each register
  advances by one step after each chip, and every register reloads its start
  value at chip 0 of every probe period.

Inside the block a chip is carried as its rotation index ``r = 2q + (i xor
q)``, so that ``c = sqrt(2) exp(j (45 + 90 r) degrees)`` and a product with the
conjugate chip is a swap and a sign change followed by one common rotation.

Sample sets and pairing
~~~~~~~~~~~~~~~~~~~~~~~

The receive stream carries one sample set per chip time as four beats of 128
bits, with ``rx_tlast`` on the fourth. Beat ``b`` of a set holds antennas
``4b`` to ``4b + 3``, antenna ``4b + a`` in bits ``32a + 31 : 32a``, with I in
the lower and Q in the upper 16 bits, both two's complement. The correlator
uses bits 15 to 4 of each component (12 bits, the lower four bits are
discarded).

``rx_tready`` is high whenever both the DFE and the core logic are out of
reset, except while a complete sample set waits for its delayed chip word (see
below). Beats accepted outside a run are discarded. A beat with ``rx_tlast``
ends a set at any time outside a run, so that framing is regained without
error.

In a run, set 0 is the first set whose first beat is accepted in or after the
cycle in which ``probe_valid`` and ``probe_start`` are high for chip 0. Sets
are then numbered 0, 1, 2 and so on in the order of acceptance, whatever gaps
``rx_tvalid`` has. Set ``s`` is paired with the delayed chip word ``s``, which
holds chip ``s - D`` of the run (``D`` is ``DELAY``). Words for ``s < D`` hold
no chip, and their terms count as zero. A set that is complete before its
word exists waits for it, with ``rx_tready`` low. A word waits until its set
is complete (its ``rx_tlast`` beat accepted). At most 8 words may wait for
their sets. A ninth ends the run at once with ``STATUS.fifo_error``, with the
effects of a misplaced ``rx_tlast``.

A set whose ``rx_tlast`` comes on another beat than the fourth, or is missing
on the fourth, ends the run at once with ``STATUS.tlast_error``. The probe
period in progress gives no matrix, chip output stops, the sounder is disarmed,
and a new run needs ``CONTROL.arm`` and a trigger. Matrices of probe periods
that had ended before the error are stored and read as usual. A set whose
first beat was accepted before chip 0 is discarded up to its ``rx_tlast``,
whatever its length, without error.

Probe periods and blocks
~~~~~~~~~~~~~~~~~~~~~~~~

Probe period ``N`` (``N = 0, 1, 2`` from the trigger) consists of sets ``NL``
to ``NL + L - 1``. Its sets are grouped into blocks of 128 sets from set 0 on.
A stop that the DFE logic takes no later than the chip enable of chip ``NL +
L - 1`` of period ``N`` ends the run once that chip has been sent and set ``NL
+ L - 1`` has been accepted. A later stop ends the run after period ``N + 1``.

Antenna groups
~~~~~~~~~~~~~~

``ANT_MASK`` bit ``p`` enables antennas ``4p`` to ``4p + 3``. ``ANT_MASK`` is
taken when the first set of each probe period is complete and paired with its
delayed chip word, and it is stored in that period's matrix header. A change
of ``ANT_MASK`` during a period takes effect at the next period. The correlator of a disabled group does not run, and its part of the
matrix reads as zero.

A group that is enabled again after one or more periods without it has no
history of chip words from the periods that excluded it. In its first period
after rejoining, terms whose chip word belongs to a set before that period
count as zero, exactly as at the start of a run.

Matrix
~~~~~~

The matrix entry of probe period ``N`` for receive antenna ``m``, probe ``t``
and lag ``l`` (0 to 31) is the complex sum

``V(m, t, l) = sum over sets s of period N of x(m, s) * conj(c(t, s - l - D))``

where ``x(m, s)`` is the 12-bit sample of antenna ``m`` in set ``s`` (``I +
jQ``, bits 15 to 4), and ``c(t, k)`` is chip ``k`` of the run for probe
``t``, that is the chip at index ``k mod L`` of probe period ``k div L``. A
term is zero when ``s - l < D`` (no chip before chip 0), and when ``s - l``
lies before the first set sent to the antenna's group in its current
membership (see Antenna groups). With ``c`` unnormalized the sum is exact in
integers: ``x * conj(c) = (I + jQ)((-1)^i - j(-1)^q)``.

Each antenna group ``p`` enabled for period ``N`` finds its peak ``P_p``, the
largest of ``|Re V|`` and ``|Im V|`` over its 2,048 entries, and its exponent
``e_p = max(0, bitlength(P_p) - 15)``. The shared exponent is ``E = max e_p``
over the enabled groups, 0 to 16, and 0 when no group is enabled. Each
component ``v`` of an entry is stored as ``sat16((v + h) >> E)`` with an
arithmetic shift, ``h = 2^(E-1)`` for ``E > 0`` and 0 otherwise, and
``sat16`` limiting to -32,768 and 32,767. An entry is 32 bits, I in bits 15 to
0 and Q in bits 31 to 16.

Matrix port
~~~~~~~~~~~

A stored matrix is sent as one header beat and 4,096 data beats, with
``mat_last`` on the final data beat only. A beat moves in each cycle in which
``mat_valid`` and ``mat_ready`` are both high. Once high, ``mat_valid`` stays
high and ``mat_data`` holds until the beat moves.

.. list-table:: Header beat
   :header-rows: 1

   * - Bits
     - Field
   * - 4:0
     - Shared exponent ``E``
   * - 11:8
     - Antenna mask taken for this probe period
   * - 31:16
     - Frame number, the probe period ``N`` modulo 65,536
   * - 32+8p+4 : 32+8p, for ``p`` = 0 to 3
     - Exponent ``e_p`` of group ``p`` (0 to 16), 0 for a group outside the mask in bits 11:8
   * - 32+8p+7 : 32+8p+5, 15:12, 7:5
     - Zero

The group fields (bits 36:32, 44:40, 52:48 and 60:56) are new in release 1.2, which adds them by an ECO on
release 1.1. Release 1.1 sends zero in bits 63:32. ``E`` equals the largest of the four fields, so a reader of
the shared exponent alone sees no change.

Data beat ``i`` (0 to 4,095, counted after the header) carries two entries of
antenna group ``p = i div 1024``. With ``A = (i div 4) mod 256`` and ``k = i
mod 4``, both entries are for antenna ``m = 4p + k`` and lag ``l = 4(7 - A div
32) + A mod 4``: bits 31 to 0 for probe ``2q`` and bits 63 to 32 for probe
``2q + 1``, with ``q = (A div 4) mod 8``. This is the order in which the
entries are stored, so the port reads each stored word once.

A matrix is stored only if the one before it has been read completely, up to
its ``mat_last`` beat, by the time period ``N``'s exponent is known. Otherwise
matrix ``N`` is discarded and ``OVERRUN_COUNT`` is incremented. The header of
a discarded or aborted period is never sent, so frame numbers skip.

Register port
-------------

A request is ``csr_req`` held high with ``csr_write``, ``csr_addr`` and
``csr_wdata`` stable until ``csr_ack`` is high for one cycle. ``csr_ack``
comes two to five cycles after the first cycle in which ``csr_req`` is high,
with two exceptions:

* The first write after a register reset can wait up to ``X`` longer (in
  cycles of the slowest clock) while the register logic learns the state of
  the other two domains. Reads are not delayed.
* Writes that the DFE logic must take (``PROBE_BLOCKS``, ``DELAY``,
  ``ANT_MASK``, and ``CONTROL`` with ``stop``, ``arm`` or ``bist_start``) are
  passed on one at a time, with one more waiting. A configuration write joins
  the waiting one, but a command waits while another command is waiting. Its
  ``csr_ack`` then comes within ``4X`` in cycles of the slowest clock.

Read data is valid in the ``csr_ack`` cycle of a read; on a write's acknowledge it
has no meaning. A new request may start in the cycle after ``csr_ack``. Reads
and writes of unlisted addresses complete, read zero and change nothing, and a
write to a read-only register completes and changes nothing.

.. list-table:: Registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - read
     - 0x4C435301
     - Identification
   * - 0x01
     - ``CONTROL``
     - write
     - 0
     - 0 ``arm``, 1 ``stop``, 2 ``bist_start``, 3 ``clear``; reads zero
   * - 0x02
     - ``STATUS``
     - read
     - see below
     - State and sticky flags
   * - 0x03
     - ``PROBE_BLOCKS``
     - read, write
     - 4
     - 11:0 blocks of 128 chips a probe period, 4 to 2,048
   * - 0x04
     - ``DELAY``
     - read, write
     - 1
     - 8:0 delay ``D`` in chips, 1 to 256
   * - 0x05
     - ``ANT_MASK``
     - read, write
     - 0xF
     - 3:0 enabled antenna groups
   * - 0x06
     - ``OVERRUN_COUNT``
     - read
     - 0
     - 15:0 matrices discarded for overrun, saturating
   * - 0x07
     - ``FRAME_COUNT``
     - read
     - 0
     - 15:0 matrices stored, wrapping
   * - 0x08
     - ``BLOCK_CYCLES``
     - read
     - 0
     - 13:0 largest ``core_clk`` cycle count from a block's last sample set
       to its last accumulator write, over all groups
   * - 0x09
     - ``BIST_RESULT``
     - read
     - 0
     - Bit ``p`` (3:0) a macro of partition ``p`` failed, bit ``4 + k``
       (7:4) the matrix macro of antenna group ``k`` failed, 8 the delay
       line failed

A written ``PROBE_BLOCKS`` below 4 is stored as 4, above 2,048 as 2,048. A
written ``DELAY`` of 0 is stored as 1, and values above 256 as 256. The whole
32-bit write data is compared, so a value with bits set above the field is
stored as the largest allowed. Unused bits read zero.

.. list-table:: STATUS
   :header-rows: 1

   * - Bit
     - Name
     - Meaning
   * - 0
     - ``armed``
     - Armed and waiting for a trigger
   * - 1
     - ``running``
     - A run is in progress in the DFE logic
   * - 2
     - ``core_busy``
     - The core logic is still processing blocks or storing a matrix
   * - 3
     - ``matrix_ready``
     - A stored matrix has not been read completely
   * - 4
     - ``bist_busy``
     - The memory test is running
   * - 5
     - ``bist_done``
     - The last memory test has finished
   * - 6
     - ``bist_fail``
     - The last memory test found a fault (see ``BIST_RESULT``)
   * - 7
     - ``bist_refused``
     - Sticky: a ``bist_start`` was refused
   * - 8
     - ``tlast_error``
     - Sticky: a run ended on a misplaced ``rx_tlast``
   * - 9
     - ``fifo_error``
     - Sticky: a run ended because sets fell 9 words behind
   * - 10
     - ``dfe_in_reset``
     - The DFE logic is in reset
   * - 11
     - ``core_in_reset``
     - The core logic is in reset
   * - 12
     - ``arm_refused``
     - Sticky: an ``arm`` was refused

``CONTROL.clear`` clears the sticky flags and ``OVERRUN_COUNT``.
``FRAME_COUNT`` and ``BLOCK_CYCLES`` are cleared by a core reset and by the
trigger of a run.

Status bits from the DFE and core logic reach ``STATUS`` through
synchronizers, so they follow the event by up to ``2X`` (in cycles of the
slower of ``reg_clk`` and the clock of that logic). A write takes effect in
the DFE and core logic within ``3X`` after its ``csr_ack``, or ``5X`` in
cycles of the slowest clock when it waits behind a ``bist_start``, which
also waits for the core logic. The refusal flags of a command are set within
the same time. Writes take effect in the order they were made, and no
acknowledged write is lost: every ``arm`` and ``bist_start`` is carried out
or refused with its flag.

Commands
~~~~~~~~

* ``arm`` arms the sounder when it is neither armed, running nor testing
  memories, and both the DFE and the core logic are out of reset. Otherwise it
  is refused and sets ``arm_refused``. It is also refused when the DFE logic
  enters reset before it has answered the arm (see Resets of one domain).
* ``stop`` disarms an armed sounder at once, and ends a run at the end of the
  current probe period. It has no effect otherwise.
* ``bist_start`` starts the March C- test of all 45 memories. It is refused,
  setting ``bist_refused``, if the sounder is armed or running, the core logic
  is busy, a stored matrix has not been read completely, a test is already
  running, or the DFE or core logic is in reset or enters reset before the
  test has started. While the test runs, ``arm`` is refused and triggers are
  ignored. The test leaves no matrix stored. It runs March C- over every word
  of each memory, ten accesses to each of the 256 words, on the clock of the
  memory's own domain, with all memories at once. ``bist_done`` therefore
  rises no sooner than 2,560 cycles of the slower of ``core_clk`` and
  ``dfe_clk`` after the ``bist_start`` write is acknowledged.
* ``clear`` clears the sticky flags and the overrun count. It also clears a
  flag that an earlier command sets later, so a refusal that follows the
  clear belongs to a command written after it.

Several bits set in one write act in the order ``clear``, ``stop``,
``arm``, ``bist_start``.

Configuration during a run
~~~~~~~~~~~~~~~~~~~~~~~~~~

``PROBE_BLOCKS`` and ``DELAY`` are taken at the trigger. Writing them during a
run changes the registers at once and the run at its next trigger.
``ANT_MASK`` is taken when the first set of each probe period is complete and
paired with its delayed chip word. A trigger during a run is ignored.

Resets of one domain
--------------------

A reset of any one domain ends a run. Each domain holds its outputs quiet while
it is in reset: ``rx_tready`` is low while the DFE or the core logic is in
reset, ``probe_valid`` is low while the DFE logic is, ``mat_valid`` while the
core logic is, and ``csr_ack`` while the register logic is. An output falls
within 4 cycles of its own clock after the reset is asserted, and a beat
accepted in those cycles is discarded.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``reg_rst_n``
     - The configuration registers and the sticky flags return to their
       reset values. The run ends as for a ``tlast_error`` but without the
       flag: the period in progress gives no matrix. The DFE logic then takes
       the reset values of the configuration. Matrices already complete are stored and can still
       be read. ``OVERRUN_COUNT``, ``FRAME_COUNT`` and ``BLOCK_CYCLES`` are
       kept in the core logic, and like the mirrored status bits they read
       zero until refreshed, within ``3X`` after the reset ends.
   * - ``dfe_rst_n``
     - The run ends and the period in progress gives no matrix. The DFE logic
       forgets its configuration and reloads it from the registers when its
       reset ends, before it can be armed. The sounder is disarmed.
       ``rx_tready`` is low during the reset. A tlast or fifo error less than
       ``X`` before the reset may leave its flag clear.
   * - ``core_rst_n``
     - The core logic and the four partitions return to their reset state.
       Any stored matrix, the counts kept in the core logic and a running
       memory test are lost. The run ends, ``rx_tready`` is low during the
       reset, and ``mat_valid`` is low during the reset.

A period has ended once the core logic has its last set, up to ``X`` after
that set is complete and paired with its word. A reset in that time can lose
the period's matrix. A DFE reset clears ``bist_done``, ``bist_fail`` and
``BIST_RESULT``. A core or register reset keeps the result of a finished test.

A request presented in the first cycle after a reset ends is served normally.
An access to a register whose source domain is in reset completes: a read
returns the mirrored value (status bits show which domain is in reset), and a
write of a configuration register is passed on when that domain's reset ends.

Commands that meet a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

The register logic sees another domain enter reset within ``X`` of the
assertion of its reset, and sees it up again as given in Clocks and resets.
Whichever cycle a reset meets it in, every ``arm`` and ``bist_start`` that the
register port acknowledges is carried out or refused with its flag. The DFE
logic answers each command when it has carried it out or refused it, and a
``bist_start`` only once the core logic has accepted or refused the test.

.. list-table::
   :header-rows: 1

   * - Reset
     - Command not yet answered, or written while the domain is seen in reset
     - Command already carried out
   * - ``dfe_rst_n``
     - ``arm`` and ``bist_start`` are refused (``arm_refused``,
       ``bist_refused``). A ``stop`` is dropped, because the reset disarms
       the sounder. A configuration write is passed on when the reset ends.
     - The reset disarms the sounder or ends the run. A running test ends
       with ``bist_busy`` and ``bist_done`` low, but the core logic finishes
       its own part, and ``arm`` is refused until it has.
   * - ``core_rst_n``
     - ``arm`` and ``bist_start`` are refused. A ``clear`` still clears the
       sticky flags. Its overrun part is dropped, because the reset clears the
       overrun count.
     - The reset disarms the sounder or ends the run. A running test ends
       with ``bist_busy`` and ``bist_done`` low.
   * - ``reg_rst_n``
     - The reset clears the sticky flags and drops the queued writes.
     - The reset disarms the sounder or ends the run.

When the DFE logic enters reset after it has armed the sounder or started a
test but before its answer is back, the register logic counts the command as
refused, although ``STATUS`` may have shown ``armed`` or ``bist_busy`` for a
short time. The reset disarms the sounder and ends the test in either case.

Meeting requests
----------------

* A trigger in the same cycle as the ``arm`` that would enable it is ignored.
  The DFE logic takes the arm in one ``dfe_clk`` cycle and is armed from the
  next. A trigger is taken only if ``slot_trigger`` is high in a cycle after
  the first armed one, so a trigger in the arm's cycle or in the first armed
  cycle is ignored and ``STATUS`` shows ``armed`` 1 and ``running`` 0. The next
  trigger starts the run.
* A ``stop`` and a trigger that meet in the DFE logic: the stop wins. The DFE
  logic decides on a trigger in the ``dfe_clk`` cycle after the one in which
  ``slot_trigger`` is high. A stop that it takes in that cycle or earlier
  disarms the sounder and no run starts (``STATUS`` shows ``armed`` and
  ``running`` 0). A stop taken one cycle later or after ends the run at the
  end of its first probe period.
* A misplaced ``rx_tlast`` during a stop that is waiting for the end of the
  period ends the run at once with ``tlast_error``.
* Storing and reading never use the matrix memory at once: a matrix that is
  ready to be stored while another is being read is discarded.
* Inside a partition, accumulator writes of the next period have priority over
  the sweep that reads the previous period's sums; the sweep waits.

Power states
------------

Idle means armed and waiting for the trigger. In idle, and whenever no run or
memory test is in progress and all matrices are processed, no memory is
enabled and the partition clocks are stopped. A partition's clock runs while it
is enabled for the current probe period, while it still processes blocks or
sweeps sums of an earlier period, during a memory test, and during
``core_rst_n`` and 16 cycles after it. In a run every partition's clock also
runs from a few cycles after the trigger to the run's first set, and from the
last set of each probe period to the first set of the next, so that no set
waits for a clock to start. A partition outside the mask stops again within
16 ``core_clk`` cycles after that first set.

Partition interface
-------------------

The partition ``lcs_part`` is hardened once and placed four times. Its ports
are internal to the block but are a boundary of the layout, so they are given
here. Every partition input and output is registered inside the partition.
All partition ports are on ``core_clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``core_clk``
     - in
     - 1
     - Gated clock from the top
   * - ``core_rst_n``
     - in
     - 1
     - Synchronous reset, active low, from the top's synchronizer
   * - ``smp_data``
     - in
     - 32
     - Sample set beats
   * - ``smp_valid``
     - in
     - 1
     - Beat valid
   * - ``smp_first``
     - in
     - 1
     - First beat of a set
   * - ``smp_flags``
     - in
     - 4
     - Set flags, the same on all five beats
   * - ``peak_exp``
     - out
     - 5
     - Exponent ``e_p`` of the period just finished
   * - ``peak_valid``
     - out
     - 1
     - High for one cycle with ``peak_exp``
   * - ``exp_data``
     - in
     - 5
     - Shared exponent ``E``
   * - ``exp_valid``
     - in
     - 1
     - High for one cycle with ``exp_data``; starts the sweep
   * - ``dump_data``
     - out
     - 32
     - Rounded matrix entry, I in bits 15:0
   * - ``dump_valid``
     - out
     - 1
     - Entry valid
   * - ``dump_last``
     - out
     - 1
     - Last entry of the sweep
   * - ``stat_busy``
     - out
     - 1
     - Blocks to process or a sweep to finish
   * - ``stat_cycles``
     - out
     - 14
     - Cycles of the block just finished
   * - ``stat_valid``
     - out
     - 1
     - High for one cycle with ``stat_cycles``
   * - ``bist_start``
     - in
     - 1
     - Held high to run the memory test
   * - ``bist_done``
     - out
     - 1
     - High when the test has finished, until ``bist_start`` falls
   * - ``bist_fail``
     - out
     - 1
     - The test found a fault, valid with ``bist_done``
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable
   * - ``scan_in``
     - in
     - 6
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 6
     - Scan chain outputs

A set is five beats on consecutive or separate cycles: antennas 0 to 3 of the
group (I in bits 15:0, Q in bits 31:16), then the chip word, with probe ``t``'s
rotation index in bits ``2t+1:2t``. ``smp_first`` marks the first beat.

.. list-table:: smp_flags
   :header-rows: 1

   * - Bit
     - Meaning
   * - 0
     - ``start``: the first set after a trigger, or after the group rejoins.
       Its block is block 0 of the partition's history.
   * - 1
     - ``first_block``: the set belongs to the first block of a probe period;
       accumulators are written without reading.
   * - 2
     - ``last_block``: the set belongs to the last block of a probe period; the
       peak is tracked and reported after the block.
   * - 3
     - ``chip_valid``: the chip word holds a chip of the run (``s >= D``).

A partition reports ``peak_exp`` after the last accumulator write of a last
block. The top answers with ``exp_valid`` once the peaks of all groups enabled
for that period are in, and the partition then sweeps its banks and sends its
2,048 entries on ``dump_data`` in stored order: for each address ``A`` from 0
to 255, banks 0 to 7. Bank ``b`` holds antenna ``b div 2`` of the group and
probe ``2q + b mod 2``, with ``q`` and the lag given by ``A`` as for the
matrix port. ``dump_valid`` may be low between entries.

The memory test is started by a rising ``bist_start``. The partition answers
with ``bist_done`` and ``bist_fail``, holds them while ``bist_start`` is high,
and drops ``bist_done`` within two cycles after ``bist_start`` falls.
