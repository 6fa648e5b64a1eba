Design review
=============

The plan was reviewed against the requirements before design work started. Every finding below
came with a concrete failing case, and the plan was changed for each. Findings R1 to R10 are
from the first review, S1 and S2 from a second review of the plan, and E1 to E4 from a review
of the capture-on-commit change of release 1.3 against its specification (*Trona-DPD
interface*, section *Capture*), and F1 and F2 from a later reading of every asynchronous input
of the laid-out design. The last column
names the test that covers the fix and the run in ``runs/`` where it last passed. Tests and
runs are written as substitutions, so a renamed test or a newer run is changed once at the end
of this page. The testbench runs are part of the sign-off's bench check.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Firmware writes every low half of the staging window, then every high half. With one
       hold register for the low half, all 64 entries of a tap end up with the last low half
       written, without an error. Writing one half alone also corrupts the other.
     - high
     - Each staging write is a read-modify-write of the 64-bit entry in the core domain, so the
       halves are independent and their order is free.
     - |run_apb|: all low halves then all high halves, single-half updates, read-back before
       commit, in |top_signoff|
   * - R2
     - ``test_mbist`` rises 200 cycles into a capture or 100 cycles into a copy. The capture
       completes with March patterns in its first words, or the copy finishes into erased
       tables and switches sets, and both report success.
     - high
     - The synchronized rising edge of ``test_mbist`` aborts the copy and its guard, disarms
       capture and clears both loaded bits. While it is high, staging, capture, ``COMMIT`` and
       ``CAPTURE_CTRL`` accesses end with ``apb_pslverr``. Nothing resumes afterwards.
     - |run_mbist|: rising edge during a copy and during a capture, then status and outputs,
       in |top_signoff|
   * - R3
     - An APB write is in its access phase when ``rst_n`` falls. The core resets before the
       request crosses, ``apb_pready`` stays low for the whole reset and the write executes in
       the first cycle after it.
     - medium
     - When the core reset reaches the ``pclk`` side, an access in flight ends with
       ``apb_pslverr`` and its request is dropped. ``rst_n`` lasts at least 30 ns, three
       ``pclk`` periods.
     - |run_reset_core|: ``rst_n`` in each cycle of an APB transfer, and an access in the first
       cycle after reset, in |top_signoff|
   * - R4
     - First commit after reset with traffic running. The output gate opens at stage 13 when
       the switch happens at stage 4, so the nine cycles in flight, read from tables never
       written, reach the DAC with ``out_valid`` high.
     - medium
     - Each set has a loaded bit, cleared by reset and by MBIST entry. The bit of the sample's
       set is taken at stage 4 with ``tap_set`` and travels with the sample to the zero gate.
     - |run_commit|: commit right after reset with traffic, exactly the in-flight cycles are
       zero, in |top_signoff|. The four-state reset simulation on the netlists of
       |top_route| (``make top-gatesim``).
   * - R5
     - Capture is armed during a burst that stops after 300 valid cycles. It waits for 212
       more forever, and every capture read ends with ``apb_pslverr`` until a core reset,
       which also closes the output gate.
     - medium
     - ``CAPTURE_CTRL`` has an abort bit and ``CAPTURE_COUNT`` gives the number of stored
       cycles.
     - |run_capture|: stream stops mid-capture, abort, count and samples read back, in
       |top_signoff|
   * - R6
     - A 2 x 2 partition block (2 x 140 + 12 = 292 um) does not fit the east two thirds of a
       350 um top. With the block flush east, the keep-out lands in front of the east column's
       pin edge, where about 97 pins would reach the partition through 5 um strips, and the
       capture macros leave 7 um for the input path.
     - high
     - A 2:1 top with the block flush east and a west region beside it, now
       341.28 x 170.64 um with the block from x = 49.68 um. The master keeps the first 36 um
       of its pin edge free of signal pins. The capture macros stack along the west edge,
       flipped MY, with the ``in_`` pins over them.
     - floorplan check in CI (keep-out, pin sides, channel, orientation), trona_dpd_place_3
       (first placement with the real partition views), and the final checks of
       |top_route| and |phase_route| (keep-out, pins, orientation)
   * - R7
     - A partition holds about 1,700 flops and the top about 1,400. Four chains at each level
       give 425 and 350 flops, about 20% apart against the 10% limit.
     - medium
     - Chain counts are derived from both levels' flop counts at synthesis, and the 10% rule
       spans both levels. The design has seven chains a partition of 244 or 245 flops and
       eight at the top of 235 or 236, 36 in all.
     - the chain check of ``make top-final-checks`` over both levels and the scan shift
       simulation through every chain (``make phase-gatesim``, ``make top-gatesim``), on
       |phase_route| and |top_route|
   * - R8
     - Each table macro has 142 inputs, 852 a partition, and each needs about 63 ps of hold
       at the fast corner. At about five buffers an input that is about 4,300 cells and
       250 um2 a partition, missing from the cell estimate and the outline.
     - medium
     - Macro clocks run about 40 ps ahead of the register leaves, and hold buffers go once on
       each distinct net ahead of its fanout. What remains is counted before the outline is
       frozen.
     - hold buffer count and utilization: dpd_phase_cts_1 (1,059 hold buffers, macro clocks
       41 to 52 ps ahead), dpd_phase_route_1 (no macro-input hold buffers needed) and
       |phase_route| (1,308 hold buffers, 53.33%)
   * - R9
     - With ``TAPS = 4`` a commit needs 256 staging reads plus at least five pipeline cycles,
       over the 256-cycle limit, and 35 macros.
     - low
     - ``TAPS`` is legal from 2 to 3, and elaboration stops on any other value.
     - ``tests/taps_range.sh``: elaboration with ``TAPS = 4`` is seen to fail. It runs in CI
       on every landing and has no run record.
   * - R10
     - A constant tone reads index 19 in every phase during a commit. In copy cycle 64t + 19
       the copy writes entry 19 of tap t while all four partitions read it, about 24
       collisions a commit. If the whole word reads as undefined at a collision, each spoils
       one sample a partition.
     - medium
     - The macro model returns the stored value on unwritten bits and X on written bits at a
       same-address collision, and only the unwritten active half is used. The specification
       states this as an assumption, since the kit gives no collision data.
     - |run_commit|: commit while a constant tone reads the entry being written, with the
       X-on-collision model, in |top_signoff|
   * - S1
     - A stuck-at fault on the read address after the window select and BIST mux, or on the
       write address, data, mask or enables from the ``coef_`` registers, sits between the last
       flop and a macro pin. Scan has no flop to capture it and MBIST drives the other mux leg,
       so the fault ships.
     - high
     - Observation flops capture an XOR of each macro's input nets after the BIST mux and sit
       on the scan chains. They are counted in the chain and area figures and described for
       the test team.
     - the observation fault test (``tests/observe/run.sh``, in CI on every landing): ten
       stuck-at faults on these nets, each seen in the observation flops. It first showed that
       the two mask halves cancelled in one group, which was fixed. Branches beyond the fork to the parity
       stay unseen and are listed in the specification. The scan shift simulation
       (``tests/gatesim/scan_shift.sh``) shifts through every chain of the netlists and
       measured each at its stitched length on |phase_route| and |top_route|.
   * - S2
     - The top's IR run lists only the top's own macros, and at the top each partition is an
       abstract. The run would pass without the current of the four partitions, which is most
       of the block's power.
     - high
     - Each partition instance is loaded with its own measured workload power (cells, clock
       and its six macros), which is the sign-off tool's default for a hardened block. The top
       run fails if a partition has no load.
     - the top's ``ir`` check, which failed at 5.8% on a sparse grid in trona_dpd_signoff_1,
       passed first in trona_dpd_signoff_2 (1.71%, each partition at 49.9 mW) and last in
       trona_dpd_signoff_26 (1.75%)

   * - E1
     - A capture is armed on commit, the switch comes while ``in_valid`` is low, and no valid
       cycle enters before a second commit switches again. No output is ever computed with the
       first switch's set, so "the first output under the new set" has no answer.
     - low
     - The specification defines the first stored cycle as the output of the first valid cycle
       after the switch, and states that it is then the first valid one after the later
       switch.
     - |run_capture_commit|: two commits switch with the stream stopped between them, and the
       first stored cycle is the first valid output after the second, compared sample by
       sample with the model
   * - E2
     - ``ARM`` with ``ON_COMMIT`` "in the same cycle as the switch" is tied to no edge that a
       test can see, so an RTL that drops this case passes a bench that misses the cycle by one.
     - medium
     - The core cycle that ends with the switch counts, one cycle later waits for the next
       commit. The bench aligns ``pclk`` so that its writes execute a known number of core
       cycles after the ``COMMIT``, and asserts both outcomes at adjacent cycles.
     - |run_capture_commit| in |eco_signoff|
   * - E3
     - The specification gave no cycle at which ``CAPTURE_WAIT`` clears.
     - low
     - The first cycle is stored at the edge that ends the core cycle in which it leaves, and
       ``CAPTURE_WAIT`` clears and ``CAPTURE_COUNT`` becomes 1 at that edge. This follows the
       rule for ``ARM`` and a sample cycle in one core cycle.
     - |run_capture_commit|: reads of ``STATUS`` and ``CAPTURE_COUNT`` executed in that core
       cycle and in the next
   * - E4
     - A ``CAPTURE_CTRL`` write with both ``ARM`` and ``ABORT`` set was left open, here and
       in release 1.2.
     - low
     - ``ARM`` takes effect while idle and ``ABORT`` while armed, as the two bits already did
       alone.
     - |run_capture_commit|: both bits, with and without ``ON_COMMIT``, while idle, storing
       and waiting
   * - F1
     - A commit has loaded a set, ``in_valid`` is high every cycle, and ``test_mbist`` is high
       for two core cycles. The pin selected the BIST leg of every macro input directly, so two
       samples whose table reads it took, still tagged with the loaded set, left seven cycles
       later with ``out_valid`` high and wrong data, after the gate had opened again.
     - high
     - ``test_mbist`` reaches only its synchronizer. The BIST muxes follow one select flop that
       registers the synchronized mode, and the partitions register it again as
       ``mbist_select``. The output gate stays closed for nine cycles after the mode falls.
     - |run_mbist_pulse|: pulses of one to eight core cycles, every output compared with the
       model, in |top_signoff|
   * - F2
     - ``rst_n`` falls close to a ``pclk`` edge while a staging write waits for its
       acknowledge. The slave read the core reset from a flop cleared asynchronously, so its
       flops could take different branches at that edge: ``apb_pready`` from the reset branch
       and ``apb_pslverr`` low, an OKAY for a write that the core never executed.
     - high
     - The slave takes the core reset through a plain two-flop synchronizer on ``pclk``, so its
       view falls and rises at a ``pclk`` edge.
     - the reset crossing check (``make reset-crossing``, in CI on every landing), which follows
       every asynchronous clear to the flops that read it as data

.. |run_apb| replace:: ``+test=apb``
.. |run_mbist| replace:: ``+test=mbist_abort``
.. |run_reset_core| replace:: ``+test=resets``
.. |run_commit| replace:: ``+test=commit``
.. |run_capture| replace:: ``+test=capture``
.. |run_mbist_pulse| replace:: ``+test=mbist_abort``
.. |top_signoff| replace:: trona_dpd_signoff_26
.. |top_route| replace:: trona_dpd_route_24
.. |phase_route| replace:: dpd_phase_route_10
.. |run_capture_commit| replace:: ``+test=capture_commit``
.. |eco_signoff| replace:: capture_on_commit_release_4
