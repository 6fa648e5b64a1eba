Trona-DPD interface
===================

This page describes what is seen at the ports and registers of ``trona_dpd`` and of its
partition ``dpd_phase``. The testbench is written from it, so every rule that a test needs is
stated here once. Arithmetic is given in the specification (see *Trona-DPD specification*,
section *Datapath arithmetic*).

Top ports
---------

All ports are single-bit scalars or packed vectors. ``clk`` and ``pclk`` are asynchronous to
each other.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Core clock, 1.152 GHz (868 ps).
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, asynchronous assertion.
   * - ``in_valid``
     - in
     - 1
     - Four samples on ``in_data`` this cycle.
   * - ``in_data``
     - in
     - 128
     - Lane k (0 to 3) holds sample 4c + k: I in [32k+15:32k], Q in [32k+31:32k+16],
       signed. Lane 0 is the oldest.
   * - ``out_valid``
     - out
     - 1
     - ``in_valid`` delayed by the latency (13 cycles).
   * - ``out_data``
     - out
     - 128
     - Predistorted samples, lanes as ``in_data``. Zero when ``out_valid`` is low, and zero
       for samples read from a coefficient set that is not loaded.
   * - ``pclk``
     - in
     - 1
     - APB clock, 100 MHz.
   * - ``presetn``
     - in
     - 1
     - APB reset, active low, asynchronous assertion.
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - APB3 control.
   * - ``apb_paddr``
     - in
     - 14
     - Byte address. Bits [1:0] are ignored.
   * - ``apb_pwdata``
     - in
     - 32
     - Write data.
   * - ``apb_prdata``
     - out
     - 32
     - Read data, valid with ``apb_pready``. Zero for writes and for errors.
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - APB3 completion and error.
   * - ``apb_irq``
     - out
     - 1
     - Level interrupt in the ``pclk`` domain: any bit set in both ``IRQ_STATUS`` and
       ``IRQ_ENABLE``.
   * - ``test_se``
     - in
     - 1
     - Scan shift enable. Also the test enable of every clock gate.
   * - ``test_mode``
     - in
     - 1
     - Scan mode. Bypasses the reset synchronizers so that the reset pins control every flop.
   * - ``test_mbist``
     - in
     - 1
     - MBIST mode, asynchronous to both clocks. It reaches only a two-flop synchronizer in
       the ``clk`` domain, and the rising edge of the synchronized mode starts one MBIST run.
   * - ``test_si``
     - in
     - 36
     - Scan inputs. Chains 0 to 7 are the top's own, chain 8 + 7p + k is chain k of
       partition p.
   * - ``test_so``
     - out
     - 36
     - Scan outputs, same numbering. Each follows the last flop of its chain in every mode
       and carries no function outside scan shift.

Functional mode has ``test_se``, ``test_mode`` and ``test_mbist`` low.

Sample stream
-------------

Every rising edge of ``clk`` at which ``in_valid`` is high takes four samples. A cycle with
``in_valid`` low enters the pipeline as four zero samples, so it counts as history for the
following samples. The output of the samples taken at edge *k* is presented after edge
*k* + 12, which is a latency of 13 cycles: ``out_valid`` then equals the ``in_valid`` of edge
*k*. There is no backpressure and no bubble, so the block carries four samples every cycle.

Lane k of output cycle c is y(4c + k), computed from the samples and amplitude indices of the
current and previous input cycles. History samples from before the last core reset are zero.

Each output sample is computed from one coefficient set, the set that was active when its
input cycle passed the tap network. If that set is not loaded, the sample is zero while
``out_valid`` stays high.

The output is gated around an MBIST run. Let ``test_mbist`` rise after ``clk`` edge E - 1
and be stable before edge E, and let it fall after edge F - 1 and be stable before edge F.
Then ``out_valid`` is low and ``out_data`` is zero at every edge from E + 2 (the third edge
after the rise) through F + 10 (the eleventh edge after the fall). From edge F + 11 (the
twelfth after the fall) ``out_valid`` follows ``in_valid`` again with the latency of 13
cycles. The gate is held closed for nine cycles after the synchronized mode falls, so that
every sample whose table read took the BIST leg has left the block. The synchronized rising
edge clears both loaded bits, so the outputs with ``out_valid`` high after the gate opens are
zero until a commit has loaded a set and switched to it.

Partition ports
---------------

``dpd_phase`` computes lane ``phase_id`` of the output. Every input except ``clk`` and
``test_se`` is registered at the partition's edge, and every output comes straight from a
register. ``test_se`` is the scan enable. It is held constant by case analysis in every mode
and reaches the scan flops and clock gates directly.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Core clock.
   * - ``rst_n``
     - in
     - 1
     - Synchronized core reset from the top, active low, used synchronously.
   * - ``phase_id``
     - in
     - 2
     - Lane number, tied at the top.
   * - ``tap_valid``, ``tap_set``, ``tap_loaded``
     - in
     - 1
     - Valid, active set (0 = A, 1 = B) and loaded bit of the cycle on the tap bus.
   * - ``tap_sample_cur``
     - in
     - 128
     - Current cycle's four samples, lanes as ``in_data``.
   * - ``tap_sample_prev``
     - in
     - 64
     - Previous cycle's lanes 2 and 3 (lane 2 in [31:0]), the only ones that a window reads
       at ``TAPS`` = 3: (``TAPS`` - 1) x 32 bits.
   * - ``tap_index_cur``
     - in
     - 24
     - Amplitude indices of the current samples, lane k in [6k+5:6k].
   * - ``tap_index_prev``
     - in
     - 18
     - Previous cycle's indices of lanes 1 to 3 (lane 1 in [5:0]), one lane more than the
       samples for the cross-term tables: ``TAPS`` x 6 bits.
   * - ``coef_valid``
     - in
     - 1
     - Write one entry into the shadow set of tap ``coef_tap``.
   * - ``coef_tap``
     - in
     - 2
     - Tap number.
   * - ``coef_addr``
     - in
     - 6
     - Table entry.
   * - ``coef_half``
     - in
     - 1
     - Set written: 0 = A (word bits [31:0]), 1 = B (bits [63:32]).
   * - ``coef_gain``, ``coef_cross``
     - in
     - 32
     - Gain and cross-term entries, I in [15:0], Q in [31:16].
   * - ``mbist_clear``
     - in
     - 1
     - Clears the fail flags.
   * - ``mbist_write``, ``mbist_read``
     - in
     - 1
     - Write or read command to all six macros, at most one of them per cycle.
   * - ``mbist_addr``
     - in
     - 6
     - Command address.
   * - ``mbist_data``
     - in
     - 1
     - Background bit: every bit of the word written, or every bit of the word expected.
   * - ``mbist_select``
     - in
     - 1
     - Registered MBIST mode from the top. Its register at the partition's edge selects the
       BIST leg of the six table macros' input muxes and qualifies the BIST compare.
   * - ``mbist_fail``
     - out
     - 6
     - Sticky fail flags, bit 2t for the gain table of tap t, 2t + 1 for its cross-term table.
   * - ``out_valid``
     - out
     - 1
     - ``tap_valid`` delayed to the partition output register.
   * - ``out_data``
     - out
     - 32
     - Output sample y, I in [15:0], Q in [31:16]. Zero unless both the valid and the loaded
       bit of its cycle are set.
   * - ``test_se``
     - in
     - 1
     - As at the top. The partition takes no ``test_mode``: its reset is synchronous, taken
       from ``rst_n`` by a register, and no logic inside it differs in scan mode.
   * - ``test_si``, ``test_so``
     - in, out
     - 7
     - The partition's scan chains.

A coefficient write presented on the ``coef_`` ports in cycle T is in the macro after edge
T + 2, so a read whose address is registered by the macro at edge T + 3 or later returns it.
A ``mbist_read`` presented in cycle T has set its fail flag, if it fails, by the output
register of cycle T + 4. The partition accepts ``coef_`` and ``mbist_`` commands in every
cycle. A ``coef_`` write reaches the macros if ``mbist_select`` is low in the cycle in which
it is presented, and a ``mbist_write`` or ``mbist_read`` if it is high.

Registers
---------

APB reaches every register, the staging window and the capture window through the core
domain. Addresses are byte offsets from the block's base.

.. list-table::
   :header-rows: 1
   :widths: 12 20 10 58

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - [31:16] 0x5444, [15:8] version 0x02, [7:0] ``TAPS`` (3).
   * - 0x004
     - ``STATUS``
     - RO
     - [0] ``COPY_BUSY``, [1] ``ACTIVE_SET``, [2] ``LOADED_A``, [3] ``LOADED_B``,
       [4] ``CAPTURE_ARMED``, [5] ``MBIST_BUSY``, [6] ``MBIST_DONE``, [7] ``MBIST_MODE``,
       [8] ``CAPTURE_WAIT``.
   * - 0x008
     - ``COMMIT``
     - WO
     - Writing 1 to [0] starts a commit. A write with [0] clear has no effect and raises no
       ``COMMIT_IGNORED``.
   * - 0x00C
     - ``IRQ_STATUS``
     - RW1C
     - [0] ``COMMIT_DONE``, [1] ``CAPTURE_DONE``, [2] ``MBIST_DONE``, [3] ``COMMIT_IGNORED``.
       Writing 1 clears a bit.
   * - 0x010
     - ``IRQ_ENABLE``
     - RW
     - [3:0], as ``IRQ_STATUS``.
   * - 0x014
     - ``CAPTURE_CTRL``
     - WO
     - [0] ``ARM``, [1] ``ABORT``, [2] ``ON_COMMIT``.
   * - 0x018
     - ``CAPTURE_COUNT``
     - RO
     - [9:0] cycles stored since the last arm, 0 to 512.
   * - 0x01C
     - ``MBIST_FAIL_PHASE``
     - RO
     - [23:0], bit 6p + j is ``mbist_fail[j]`` of partition p.
   * - 0x020
     - ``MBIST_FAIL_TOP``
     - RO
     - [0] staging, [1] capture macro 0, [2] capture macro 1.
   * - 0x800 to 0xFFF
     - staging window
     - RW
     - 512 words. Word w is half w[0] of staging entry w[8:1]: half 0 is the gain entry
       (bits [31:0]), half 1 the cross-term entry (bits [63:32]). Entry {t[1:0], e[5:0]}
       holds table entry e of tap t, so taps 0 to 2 use entries 0 to 191.
   * - 0x2000 to 0x3FFF
     - capture window
     - RO
     - 2,048 samples. Sample s is lane s[1:0] of captured cycle s[10:2].

Bits not named read as zero, and writes to them are ignored. Reads of a write-only register
return zero, and writes to a read-only register are ignored. Neither is an error. Accesses to
other addresses end with ``apb_pslverr``. Release 1.2 reads version 0x01 and has no
``CAPTURE_WAIT`` or ``ON_COMMIT``.

APB timing and errors
---------------------

The slave follows APB3. Each access is carried to the core domain by a four-phase handshake,
so ``apb_pready`` is low for the first few access-phase cycles and rises once the core has
answered. With ``clk`` at 868 ps, ``apb_pready`` is high by the eighth access-phase cycle. The
bound does not hold for a slower ``clk``. With the 10 ns clock of scan shift, for example, an
access takes about ten access-phase cycles. ``apb_irq`` follows a change of ``IRQ_STATUS`` or
``IRQ_ENABLE`` within three ``pclk`` cycles. Accesses are executed in the order they complete
on APB.

An access ends with ``apb_pslverr`` and has no effect in these cases:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Access
     - When
   * - any
     - its setup phase ends at or after the third rising edge of ``pclk`` after ``rst_n``
       falls and at or before the second after ``rst_n`` rises (ended at once)
   * - any
     - its setup phase ends at or before the second rising edge of ``pclk`` after ``presetn``
       rises (ended at once)
   * - staging window, read or write
     - ``COPY_BUSY`` or ``MBIST_MODE`` is set
   * - capture window, read
     - ``CAPTURE_ARMED`` or ``MBIST_MODE`` is set
   * - capture window, write
     - always
   * - ``COMMIT`` or ``CAPTURE_CTRL`` write
     - ``MBIST_MODE`` is set
   * - unmapped address
     - always

A staging write is a read-modify-write of the 64-bit entry in the core domain, so the two
halves of an entry can be written in any order, and a read returns the last write at once.

Commit
------

A write of 1 to ``COMMIT`` starts a copy of staging entries 0 to 191 into the shadow set of
every table in all four partitions, one entry per cycle. When the last entry is written,
``ACTIVE_SET`` flips between two input cycles, and every sample that enters the tap network
from then on uses the new set in all four phases. The loaded bit of the new set is set at the
same time. The switch comes at most 256 cycles after the ``COMMIT`` write, counted in ``clk``
cycles from the start of the write's setup phase on APB.

``COPY_BUSY`` stays set for a guard after the switch, until no sample read from the old set is
still ahead of its table read. It clears at the fourth ``clk`` edge after the edge at which
``ACTIVE_SET`` flips, and ``COMMIT_DONE`` is raised at the same edge. A copy aborted by MBIST
raises no ``COMMIT_DONE``. A ``COMMIT`` write while ``COPY_BUSY`` is set is ignored and raises
``COMMIT_IGNORED``. After a core reset set A is active and neither set is loaded, so the
first commit fills set B.

Traffic never stalls during a commit. When a sample reads the entry that the copy writes in
the same cycle, the read returns the active set, which the copy does not write.

Capture
-------

Writing ``ARM`` clears ``CAPTURE_COUNT`` and sets ``CAPTURE_ARMED``. The next 512 cycles with
``out_valid`` high are then stored as they leave the block, with their ``out_data``. After the
512th, ``CAPTURE_ARMED`` clears and ``CAPTURE_DONE`` is raised. A capture disarmed by MBIST
raises no ``CAPTURE_DONE``. ``ABORT`` clears
``CAPTURE_ARMED`` at once and keeps the count, with no interrupt. ``ARM`` while armed and
``ABORT`` while idle have no effect. Stored samples can be read through the window while
``CAPTURE_ARMED`` is clear, and samples beyond the count hold older contents.

A capture can also start at a coefficient switch. Writing ``ARM`` with ``ON_COMMIT`` set clears
``CAPTURE_COUNT`` and sets ``CAPTURE_ARMED`` and ``CAPTURE_WAIT``, but stores nothing yet. The
first cycle stored is the output of the first valid cycle (``in_valid`` high) that enters the
tap network after the next switch of ``ACTIVE_SET``, so it is the first ``out_valid`` cycle
whose four samples were computed with the set that the switch selects. It leaves the block
ten core cycles after the switch at the earliest, because the latency is constant.
That cycle is stored at the clock edge that ends the core cycle in which it leaves, and at the
same edge ``CAPTURE_WAIT`` clears and ``CAPTURE_COUNT`` becomes 1. A read executed in that core
cycle still shows ``CAPTURE_WAIT`` set and a count of 0, and one a cycle later shows it clear
and a count of 1. From there the capture runs as above: 512 cycles, then ``CAPTURE_ARMED``
clears and ``CAPTURE_DONE`` is raised. Cycles that leave the block between the switch and that
cycle were computed with the old set and are not stored.
If no valid cycle enters between this switch and a later one, the first cycle stored is the
first valid one after the later switch.

The switch that the capture waits for is the next one after the ``ARM`` write. If a copy is
running and has not switched yet, it is that copy's switch, and a ``COMMIT`` ignored while it
runs changes nothing. A copy that has already switched and is in its guard has no switch left,
so the capture waits for the next commit. ``ON_COMMIT`` without ``ARM``, or with ``ARM`` while
armed, has no effect. ``ABORT`` while waiting clears ``CAPTURE_ARMED`` and ``CAPTURE_WAIT``,
leaves ``CAPTURE_COUNT`` at 0 and raises no interrupt. The capture waits with no time limit,
and the capture window answers with ``apb_pslverr`` meanwhile, as for any armed capture.

MBIST
-----

A rising edge of ``test_mbist``, synchronized in the core domain, starts one MBIST run. The
same edge aborts a copy and its guard (``COPY_BUSY`` clears and ``ACTIVE_SET`` stays),
clears ``CAPTURE_ARMED`` and ``CAPTURE_WAIT`` (the count is kept), clears both loaded bits and all fail bits,
clears ``MBIST_DONE`` and sets ``MBIST_BUSY``. The run applies March C- to all 24 partition
tables and to the staging and capture macros at the core clock. When it ends,
``MBIST_BUSY`` clears and ``MBIST_DONE`` and its interrupt are raised. It takes at most
40,000 core cycles from the edge. A fail bit is set for each macro that read a wrong value.

``test_mbist`` must stay high until ``MBIST_DONE`` is set. If it falls earlier, the run stops,
``MBIST_BUSY`` clears, ``MBIST_DONE`` stays clear and the fail bits keep what was found. A core
reset ends a run, and no new run starts until the next rising edge of ``test_mbist`` after the
reset. When it falls, nothing resumes.

Both loaded bits are clear after a run, so the outputs are zero until a commit has loaded a
set and switched to it. The other set holds test patterns until the next commit fills it.
The staging and capture contents are lost.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Reset
     - Minimum length
     - Effect of this reset alone
   * - ``rst_n``
     - 30 ns
     - Clears the pipeline's valid bits and history, sets ``ACTIVE_SET`` to A, clears both
       loaded bits, ends a copy, a capture or an MBIST run, and clears ``IRQ_STATUS``,
       ``IRQ_ENABLE``, ``CAPTURE_COUNT``, ``MBIST_DONE`` and the fail bits. ``out_valid`` and
       ``out_data`` are zero from the first ``clk`` edge after ``rst_n`` falls, and no cycle in
       flight leaves the block. Table, staging and capture contents are kept, except the
       capture cycle stored at the last ``clk`` edge before ``rst_n`` falls, which is lost. An
       APB access in flight ends with ``apb_pslverr`` unless the slave answered it before it
       saw the reset (see *Requests that meet*). ``apb_irq`` falls within three ``pclk``
       cycles.
   * - ``presetn``
     - 30 ns
     - Clears the APB slave and its side of the handshake. An access in flight is dropped on
       APB, and it has taken effect in the core or not. An access whose setup phase ends at or
       before the second rising edge of ``pclk`` after ``presetn`` rises ends at once with
       ``apb_pslverr`` and has no effect. The core domain and the sample stream are not
       affected.

``rst_n`` must stay low for 30 ns at least, which is three ``pclk`` periods and at least three
``clk`` periods, so that the ``pclk`` domain always sees it. The core leaves reset at the
second rising edge of ``clk`` after ``rst_n`` rises. Samples taken before that edge are
dropped, and the first sample taken is at the third edge.

The APB slave sees the core reset through a two-flop synchronizer on ``pclk``. Its view falls
at the second rising edge of ``pclk`` after ``rst_n`` falls and rises at the second after
``rst_n`` rises, and the slave acts on it from the following edge. The accesses that it
refuses are given in *APB timing and errors*, and an access in flight when ``rst_n`` falls
ends as given in *Requests that meet*.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - Sample read and copy write on one table entry in the same cycle
     - The read returns the active set. The write lands in the shadow set.
   * - Two writes to the two halves of one staging entry, in either order
     - Both halves hold their last written values.
   * - Staging access during a copy
     - ``apb_pslverr``, no effect, the copy reads the contents from before.
   * - ``COMMIT`` while ``COPY_BUSY``
     - Ignored, ``COMMIT_IGNORED`` raised.
   * - Capture read while armed
     - ``apb_pslverr``.
   * - ``ARM`` and a sample cycle in the same core cycle
     - The capture starts with the next valid cycle after the register write.
   * - ``ABORT`` executed in the core cycle of the 512th store
     - That cycle is stored, ``CAPTURE_COUNT`` ends at 512, ``CAPTURE_ARMED`` is cleared and
       no ``CAPTURE_DONE`` is raised.
   * - ``ARM`` executed in the core cycle of the 512th store
     - The ``ARM`` has no effect, and the capture ends with ``CAPTURE_DONE``.
   * - ``ARM`` with ``ON_COMMIT`` while a copy runs, before its switch
     - The capture starts with the output of the first valid cycle after that copy's switch.
   * - ``ARM`` with ``ON_COMMIT`` executed in the core cycle that ends with the switch
     - The switch counts: the capture starts with the output of the first valid cycle after it.
       One core cycle later, the capture waits for the next commit.
   * - ``ARM`` and ``ABORT`` in one ``CAPTURE_CTRL`` write
     - ``ARM`` (with ``ON_COMMIT`` if set) takes effect while idle, ``ABORT`` while armed.
   * - ``ARM`` with ``ON_COMMIT`` during a copy's guard, after its switch
     - The capture waits for the switch of the next commit.
   * - ``COMMIT`` ignored while a capture waits on a running copy
     - No effect on the capture, which starts at the running copy's switch.
   * - ``test_mbist`` rising while a capture waits, with or without a copy
     - Copy aborted with no switch, ``CAPTURE_ARMED`` and ``CAPTURE_WAIT`` cleared,
       ``CAPTURE_COUNT`` stays 0, no ``CAPTURE_DONE``.
   * - ``ABORT`` while a capture waits
     - ``CAPTURE_ARMED`` and ``CAPTURE_WAIT`` cleared, ``CAPTURE_COUNT`` stays 0, no interrupt.
   * - ``rst_n`` while a capture waits
     - Capture ended, ``CAPTURE_ARMED``, ``CAPTURE_WAIT`` and ``CAPTURE_COUNT`` cleared.
   * - Capture read while a capture waits
     - ``apb_pslverr``, as while armed.
   * - ``test_mbist`` rising during a copy, a capture or a guard
     - Copy and guard aborted, capture disarmed (``CAPTURE_WAIT`` too), loaded bits cleared,
       MBIST runs.
   * - ``IRQ_STATUS`` write-1-to-clear and a new event on the same bit in the same cycle
     - The bit stays set.
   * - ``rst_n`` falling during an APB access
     - If ``apb_pready`` is still low at the third rising edge of ``pclk`` after the fall, the
       access ends with ``apb_pslverr`` in the next cycle. It has no effect unless the core
       executed it before the reset reached the core, and a staging write executed so is
       kept. An access whose ``apb_pready`` rose before that edge completes as usual.
   * - ``presetn`` during an APB access
     - The access is dropped and has taken effect or not.
