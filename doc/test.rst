Scan and MBIST description
==========================

Trona-DPD is full scan with 36 chains, eight of the top's own flops and seven in each of the
four partitions, and one at-speed MBIST controller at the top tests all 27 memories with
March C-. Both are run from the pins of ``trona_dpd``. The registers named below are described
in *Trona-DPD interface*, section *Registers*.

Test pins
---------

.. list-table::
   :header-rows: 1
   :widths: 16 7 7 17 17 19 17

   * - Pin
     - Dir
     - Width
     - Functional
     - Scan shift
     - Scan capture
     - MBIST
   * - ``test_mode``
     - in
     - 1
     - 0
     - 1
     - 1
     - 0
   * - ``test_se``
     - in
     - 1
     - 0
     - 1
     - 0
     - 0
   * - ``test_mbist``
     - in
     - 1
     - 0
     - 0
     - 0
     - 1
   * - ``test_si``
     - in
     - 36
     - any
     - scan data
     - any
     - any
   * - ``test_so``
     - out
     - 36
     - last flop of its chain
     - scan data
     - last flop of its chain
     - last flop of its chain
   * - ``clk``
     - in
     - 1
     - 868 ps
     - 10 ns
     - 10 ns
     - 868 ps
   * - ``pclk``
     - in
     - 1
     - 10 ns
     - 10 ns, in phase with ``clk``
     - 10 ns, in phase with ``clk``
     - 10 ns
   * - ``rst_n``
     - in
     - 1
     - 1
     - 1
     - pattern
     - 1
   * - ``presetn``
     - in
     - 1
     - 1
     - 1
     - pattern
     - 1

``test_se`` is the shift enable of every scan flop and the test enable of every clock gate, so
every gated clock runs while shifting, and in capture the functional enables decide.
``test_mode`` replaces the outputs of the two reset synchronizers by the reset pins. In scan
mode ``rst_n`` and ``presetn`` therefore act as synchronous resets of every scan flop, and a
pattern may use them in capture. ``test_mbist`` reaches only a two-flop synchronizer in the
``clk`` domain. The MBIST controller registers the synchronized mode into one select flop,
which selects the BIST leg of every memory input mux (in the partitions through
``mbist_select``), and the rising edge of the synchronized mode starts an MBIST run. The
implementation flow bounds every path from the three mode pins to 868 ps. ``test_se`` and
``test_mode`` must change at least that long before the next rising clock edge, and at
100 MHz we change them at the falling edge.

Scan
----

Chains
~~~~~~

Chains 0 to 7 are the top's own. Chain 8 + 7p + k is chain k of partition p (``u_phase0`` to
``u_phase3``), which the top connects straight from its ``test_si`` pin to the partition's
``test_si[k]`` and from the partition's ``test_so[k]`` to its own ``test_so`` pin, through
buffers only.

.. list-table::
   :header-rows: 1
   :widths: 18 30 10 16 26

   * - Chains
     - Ports
     - Length
     - Clock
     - Lockup latch
   * - top 0
     - ``test_si[0]``, ``test_so[0]``
     - 236
     - ``pclk``, then ``clk``
     - ``scan_lockup_0`` (``DLLx1`` on ``pclk``) after the last ``pclk`` flop
   * - top 1 and 2
     - ``test_si[n]``, ``test_so[n]``
     - 236
     - ``clk``
     - none
   * - top 3 to 7
     - ``test_si[n]``, ``test_so[n]``
     - 235
     - ``clk``
     - none
   * - partition 0 to 3
     - partition ``test_si[k]``, ``test_so[k]``
     - 245
     - ``clk``
     - none
   * - partition 4 to 6
     - partition ``test_si[k]``, ``test_so[k]``
     - 244
     - ``clk``
     - none

The top pins of partition chain k are ``test_si`` and ``test_so`` 8 + k for ``u_phase0``,
15 + k for ``u_phase1``, 22 + k for ``u_phase2`` and 29 + k for ``u_phase3``. For example,
chain 2 of ``u_phase2`` is shifted in at ``test_si[24]`` and out at ``test_so[24]``, and
holds 245 flops.

The top has 1,883 scan flops, which its eight chains take as 236, 236, 236, 235, 235, 235, 235
and 235, and a partition has 1,712, which its seven chains take as 245, 245, 245, 245, 244, 244
and 244. That is 8,731 scan flops in all. The longest chain is 4.3% longer than the shortest,
inside the specification's 10%, and a pattern takes 245 shift cycles, 2.45 us at 100 MHz. The
four flops of the two reset synchronizers with an asynchronous clear, ``u_core_reset`` and
``u_apb_reset``, are the only flops on no chain, because the kit has no scan cell with an
asynchronous reset.

Chain 0 starts with the flops of the ``pclk`` domain (the APB slave with its side of the
handshake, the interrupt synchronizer and the core-reset synchronizer ``u_core_reset_pclk``, 87
flops in run trona_dpd_route_24), then the lockup latch, then ``clk`` flops. It is the only
place where a chain changes clock. The latch is transparent while ``pclk`` is
low. It holds the last ``pclk`` flop's value through the high phase, and the first ``clk``
flop takes it at the next rising edge. This needs both clocks in phase during shift.

The flow stitches the chains after global placement. In a partition the scan flops are cut
into seven strips of equal count from west to east, and each strip is walked north in its
west half and back south in its east half. At the top the ``clk`` flops are split by x from
west to east and walked in 10 um columns. ``make handoff`` writes a chain file with the
ordered flops of every chain, described in *Trona-DPD hand-off views*, section *Chain file*. The
pattern tool takes the order from it or from the netlist.

Cells and polarity
~~~~~~~~~~~~~~~~~~

Every flop on a chain is an ``SDFH`` cell (mux-D scan, rising edge), which has only an
inverting output ``QN``, and each ``QN`` drives the next ``SI``. A value therefore inverts at
every flop. At ``test_so`` the stream is the ``test_si`` stream delayed by the chain length,
inverted when the length is odd. Chains of 236 and 244 flops come out as shifted in, and
chains of 235 and 245 inverted. The pattern tool must take the polarity of each cell from the
netlist. Each ``test_so`` follows the last flop of its chain through a buffer in every mode,
so it is unknown until that flop is loaded.

Shift and capture
~~~~~~~~~~~~~~~~~

Shift runs at 100 MHz, with ``clk`` and ``pclk`` driven in phase at 10 ns. Stuck-at capture
runs at the same clock. The functional paths that it exercises are timed at 868 ps in
``func``, and capture needs no timing mode of its own. No at-speed capture mode is timed, and
the design offers no transition-delay patterns.

Paths between ``clk`` flops and ``pclk`` flops have no hold check in any mode, because the APB
handshake holds its data for several cycles of the receiving clock. The two clock trees do not
arrive together, and a capture that pulses both clocks must mask the flops that capture from
the other clock. The simpler way is to pulse only one of the two clocks in a capture cycle.

A scan test is applied in this order:

1. Start ``clk`` and ``pclk`` at 10 ns, in phase, with ``test_mbist`` low and both resets
   high.
2. Raise ``test_mode`` and keep it high for the whole scan test.
3. Raise ``test_se`` and shift 245 cycles.
4. Lower ``test_se`` and give the capture pulse or pulses. A pattern may drive ``rst_n`` and
   ``presetn`` during capture. They must be high again before the next shift.
5. Repeat from step 3.
6. To leave scan mode, lower ``test_se``, then ``test_mode``, and hold ``rst_n`` and
   ``presetn`` low for at least 30 ns.

Capture cycles may write the memories, and every flop holds pattern data afterwards. Both
coefficient sets must be loaded and committed again before traffic.

Chains as built
~~~~~~~~~~~~~~~

The first and last flops below were traced with the hand-off's chain tracer
(``scripts/handoff_chains.tcl``) on the final databases of runs trona_dpd_route_24 (top) and
dpd_phase_route_10 (partition). The scan shift simulation (``make top-gatesim``, ``make
phase-gatesim``) checks every chain at these lengths, with 236 and 244 flops coming out as
shifted in and 235 and 245 inverted. On those databases it passed for all 36 chains through
the top and for the seven chains of the partition alone. Instance names carry the suffix that
synthesis gave the flop (``$_DFF_P_`` and the like).

.. list-table::
   :header-rows: 1
   :widths: 14 9 39 38

   * - Chain
     - Length
     - First flop
     - Last flop
   * - top 0
     - 236
     - ``u_apb_slave.request_addr[0]$_DFFE_PP_`` (``pclk``)
     - ``u_mbist.u_top_march.address[6]$_SDFFE_PP0P_``
   * - top 1
     - 236
     - ``u_mbist_mode_sync.q$_DFF_P_``
     - ``u_core_regs.response_rdata[26]$_SDFFCE_PN0P_``
   * - top 2
     - 236
     - ``u_mbist.settle[2]$_SDFFE_PP0P_``
     - ``u_commit.mid_entry[4]$_DFF_P_``
   * - top 3
     - 235
     - ``u_mbist.phase_fail_sampled[16]$_DFF_P_``
     - ``u_input_stage.input_samples[124]$_SDFF_PP0_``
   * - top 4
     - 235
     - ``u_mbist.phase_fail_sampled[10]$_DFF_P_``
     - ``u_input_stage.input_samples[1]$_SDFF_PP0_``
   * - top 5
     - 235
     - ``u_tap_network.tap_valid$_SDFF_PN0_``
     - ``u_input_stage.index_samples[61]$_DFF_P_``
   * - top 6
     - 235
     - ``u_tap_network.tap_sample_prev[35]$_DFF_P_``
     - ``u_tap_network.tap_index_prev[12]$_DFF_P_``
   * - top 7
     - 235
     - ``u_tap_network.tap_index_prev[11]$_DFF_P_``
     - ``u_output_stage.out_data[127]$_SDFF_PN0_``
   * - partition 0
     - 245
     - ``multiply_stage[0].u_multiply/imag_sum_q[0]$_DFF_P_``
     - ``mbist_addr_q[3]$_DFF_P_``
   * - partition 1
     - 245
     - ``mbist_addr_q[1]$_DFF_P_``
     - ``coef_gain_q[21]$_DFF_P_``
   * - partition 2
     - 245
     - ``coef_cross_q[29]$_DFF_P_``
     - ``tap_sample_prev_q[33]$_DFF_P_``
   * - partition 3
     - 245
     - ``tap_sample_prev_q[37]$_DFF_P_``
     - ``tap_sample_cur_q[103]$_DFF_P_``
   * - partition 4
     - 244
     - ``tap_sample_prev_q[45]$_DFF_P_``
     - ``tap_sample_cur_q[111]$_DFF_P_``
   * - partition 5
     - 244
     - ``tap_sample_prev_q[54]$_DFF_P_``
     - ``tap_sample_prev_q[58]$_DFF_P_``
   * - partition 6
     - 244
     - ``tap_sample_cur_q[62]$_DFF_P_``
     - ``tap_index_prev_q[1]$_DFF_P_``

Top chain 0 holds 87 ``pclk`` flops, then ``scan_lockup_0``, then 149 ``clk`` flops. Every
other chain is on ``clk`` alone. Partition chain k of ``u_phase<p>`` has the same flops in every
copy, under the prefix ``u_phase<p>/``.

Observation flops
~~~~~~~~~~~~~~~~~

The logic between the last flops and the memory inputs (the read address after the window
select and BIST mux, and the write address, data, mask and enables after the BIST mux) has no
flop that a capture could load, and MBIST drives the other leg of the mux. Each memory
therefore has observation flops that capture the XOR of its input nets after the BIST mux,
which is what the memory itself sees in that cycle. In scan capture the mux selects come from
the select flop and the partitions' ``mbist_select`` registers, which are on the chains, so the
observation flops see the leg that the pattern selects. Each flop takes one group of nets, and
every distinct net enters exactly one group, even where it drives pins of several memories,
because a net taken twice would cancel in the XOR.

.. list-table::
   :header-rows: 1
   :widths: 70 15 15

   * - Memory inputs
     - Nets
     - Flops
   * - table read port in a partition: the four read addresses, the read enable and the high mask half
     - 26
     - 3
   * - table write control in a partition: the three write enables, the low mask half and the write address
     - 10
     - 1
   * - table write data in a partition: 32 bits of gain and 32 of cross-term data, in groups of 8
     - 64
     - 8
   * - ``u_staging`` chip enable, write enable and address
     - 10
     - 1
   * - ``u_staging`` write data, in groups of 16
     - 64
     - 4
   * - ``u_capture0`` chip enable, with the write enable and address that both capture memories share
     - 10
     - 1
   * - capture write data, common to both capture memories, in groups of 16
     - 128
     - 8
   * - ``u_capture1`` chip enable
     - 1
     - 1

That is 48 flops in the partitions and 15 at the top. The two mask halves are complements in
functional mode, so they sit in different groups, or a fault on the half select would flip
both and cancel. The top's observation flops are clocked through a clock gate enabled by
``test_mode`` and capture only in scan mode. All of them are on the chains, and a
stuck-at fault on an observed net is detected by any pattern that drives the net to the
other value, because it flips the parity of its group.

Faults that stay unseen
~~~~~~~~~~~~~~~~~~~~~~~

The memories are black boxes to the pattern tool, and their contents are undefined after a
scan test. These faults are seen neither by scan nor by MBIST:

- a fault on a branch of a net beyond its fork to the parity, that is on one memory
  pin of a net that drives several memories (the observation fault test in
  ``tests/observe`` shows such a fault unseen),
- faults on the read data between the memory pins and the first functional flop (the half
  select of each table, and up to six gates after the capture memories), because scan can't
  set a black box's outputs and the MBIST compare reads each net on a branch of its own,
- the functional leg of the reset bypass muxes and the reset synchronizer flops, and the
  enable of the top's observation clock gates, all of which ``test_mode`` holds in scan.

The BIST leg of every memory input mux is covered by MBIST.

MBIST
-----

Algorithm and order
~~~~~~~~~~~~~~~~~~~

The run applies March C- at the core clock, 10 operations per address:

.. code-block:: text

   up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); up(r0)

Every bit of a written word takes the background (0 or 1), and every table write uses a full
write mask. The controller at the top sends one command a cycle. For the partitions it sends
``mbist_write`` or ``mbist_read`` with ``mbist_addr`` and ``mbist_data`` (the background
written, or the one expected) to all six tables of all four partitions at once, and
``mbist_select`` holds the tables' input muxes on the BIST leg. The stream is registered on
both sides of every partition boundary. Each partition compares the full 64-bit read word of
each table against the expected background at the memory pins and sets that table's sticky fail
flag on a mismatch. The staging and capture memories are driven and compared at the top.

The 24 tables are tested first, all together, and then the three top memories, all together.
The tables take 10 x 64 = 640 operations and the top memories 10 x 256 = 2,560. That is 3,200
cycles, plus the synchronizer of ``test_mbist``, eight cycles for the last partition flag to
arrive, and the crossing of the interrupt into the ``pclk`` domain.

Running it
~~~~~~~~~~

1. Run ``clk`` at 868 ps and ``pclk`` at 10 ns, with ``test_se`` and ``test_mode`` low and both
   resets released.
2. If an interrupt is wanted, set bit 2 of ``IRQ_ENABLE`` over APB.
3. Raise ``test_mbist`` and hold it high.
4. Wait for ``MBIST_DONE`` in ``STATUS`` or for ``apb_irq``. Time out after 40,000 ``clk``
   cycles, the specification's limit.
5. Read ``MBIST_FAIL_PHASE`` and ``MBIST_FAIL_TOP``, and clear bit 2 of ``IRQ_STATUS`` by
   writing 1.
6. Lower ``test_mbist``. Before traffic, write the coefficients into staging again and commit
   them.

A run may be started at any time, with any traffic, because the rising edge of ``test_mbist``
aborts a copy and its guard, disarms capture and clears both loaded bits, the fail bits and
``MBIST_DONE``. While ``MBIST_MODE`` is set, APB accesses to staging and capture and writes to
``COMMIT`` and ``CAPTURE_CTRL`` end with ``apb_pslverr``, and every register can still be
read. ``out_valid`` is low and ``out_data`` zero from the third ``clk`` edge after
``test_mbist`` rises through the eleventh edge after it falls (*Trona-DPD interface*, section
*Sample stream*). After the run the tables, staging and capture memories hold test patterns,
and the outputs are zero until a commit has loaded a set and switched to it.

On the gate netlists of runs trona_dpd_route_24 and dpd_phase_route_10, ``make
top-mbist-gatesim`` counted 3,232 ``clk`` cycles from the rise of ``test_mbist`` to
``apb_irq``, about 2.8 us, against the specification's 40,000. The interrupt lags the
controller's own done flag by the clock crossing, so the count is a bound from above. The
netlists carry no delays in that simulation. It checks function, and the at-speed timing
of the ``mbist`` mode comes from static timing, which rests on typical-only memory Liberty and
is an estimate.

Stopping a run
~~~~~~~~~~~~~~

``test_mbist`` must stay high until ``MBIST_DONE`` is set. If it falls earlier, the run stops
once the core sees the fall, two cycles later. ``MBIST_BUSY`` then clears and ``MBIST_DONE``
stays clear. The fail bits keep what the run had found, but with ``MBIST_DONE`` clear they are
no verdict. A run ended by ``rst_n`` leaves ``MBIST_DONE`` and every fail bit clear. Only a
rising edge starts a run. After either kind of stop ``test_mbist`` must fall, stay low until
``MBIST_MODE`` reads 0, and rise again.

Registers
~~~~~~~~~

============================== ======== ===== ===============================================
Register                       Offset   Bits  Use
============================== ======== ===== ===============================================
``STATUS``                     0x004    5     ``MBIST_BUSY``, set while a run is going
``STATUS``                     0x004    6     ``MBIST_DONE``, set when a run has ended
``STATUS``                     0x004    7     ``MBIST_MODE``, ``test_mbist`` as the core sees it
``IRQ_STATUS``                 0x00C    2     ``MBIST_DONE`` event, write 1 to clear
``IRQ_ENABLE``                 0x010    2     enables ``apb_irq`` for that event
``MBIST_FAIL_PHASE``           0x01C    23:0  one fail bit a partition table, below
``MBIST_FAIL_TOP``             0x020    2:0   ``u_staging``, ``u_capture0``, ``u_capture1``
============================== ======== ===== ===============================================

Bit 6p + 2t of ``MBIST_FAIL_PHASE`` is the gain table of tap t in partition p, and bit
6p + 2t + 1 its cross-term table.

=============================== ===== ========================================================
Register                        Bit   Memory
=============================== ===== ========================================================
``MBIST_FAIL_PHASE``            6p    ``u_phase<p>/u_tap0_gain``
``MBIST_FAIL_PHASE``            6p+1  ``u_phase<p>/u_tap0_cross``
``MBIST_FAIL_PHASE``            6p+2  ``u_phase<p>/u_tap1_gain``
``MBIST_FAIL_PHASE``            6p+3  ``u_phase<p>/u_tap1_cross``
``MBIST_FAIL_PHASE``            6p+4  ``u_phase<p>/u_tap2_gain``
``MBIST_FAIL_PHASE``            6p+5  ``u_phase<p>/u_tap2_cross``
``MBIST_FAIL_TOP``              0     ``u_staging``
``MBIST_FAIL_TOP``              1     ``u_capture0``
``MBIST_FAIL_TOP``              2     ``u_capture1``
=============================== ===== ========================================================

Reading the results
~~~~~~~~~~~~~~~~~~~

A passing run, as the gate-level simulation read it after a core reset:

================================ ============== ==============================================
Read                             Value          Meaning
================================ ============== ==============================================
``STATUS`` while running         0x000000A0     ``MBIST_MODE`` and ``MBIST_BUSY``
``STATUS`` at the end            0x000000C0     ``MBIST_MODE`` and ``MBIST_DONE``
``IRQ_STATUS``                   0x00000004     the ``MBIST_DONE`` event alone
``MBIST_FAIL_PHASE``             0x00000000     all 24 tables passed
``MBIST_FAIL_TOP``               0x00000000     all three top memories passed
================================ ============== ==============================================

``ACTIVE_SET`` (bit 1 of ``STATUS``) keeps its value from before the run, which was 0 here.

Now take a stuck bit in the gain table of tap 1 in ``u_phase2``, the case that ``make
mbist-cases`` plants. The run still ends with ``STATUS`` at 0x000000C0, but
``MBIST_FAIL_PHASE`` reads 0x00004000. Bit 14 is set, and 14 = 6 x 2 + 2 x 1 points at
``u_phase2/u_tap1_gain``. A stuck bit in ``u_capture1`` instead leaves
``MBIST_FAIL_PHASE`` at zero and sets ``MBIST_FAIL_TOP`` to 0x00000004.

``MBIST_DONE`` with all 27 fail bits clear means that every memory passed March C- at the core
clock, together with the BIST leg of its input muxes and its read data up to the compare. A
set bit means that its memory returned a wrong value at least once. The flags are sticky and
carry no address. A pattern across bits points further. All six bits of one partition suggest
that partition's command stream or clock rather than six memories, the same bit in all four
partitions suggests the common stream at the top, and ``MBIST_FAIL_TOP`` alone points at the
top memories or their muxes.

``make mbist-cases`` also shows that a cycle limit one below the clean count fails the
simulation, and with the netlists given it plants stuck bits in ``u_phase3/u_tap2_cross``
and ``u_staging`` of the gate netlist. The planted fault forces the memory model's stuck bit
directly, because the models' own fault option stops Icarus with a crash.
