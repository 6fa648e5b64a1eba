Trona-DPD specification
=======================

Trona-DPD is the digital predistortion actuator of one transmit channel. Every core cycle it
takes four complex samples from crest reduction, predistorts each with a three-tap lookup-table
model and hands four samples to the DAC interface 13 cycles later. The core clock is 1.152 GHz,
so the block carries 4.608 GSa/s with no bubbles. One hardened partition, ``dpd_phase``,
computes one output lane and is placed four times (``u_phase0`` to ``u_phase3``). The top,
``trona_dpd``, holds the amplitude index and tap network, the coefficient staging memory and
its commit logic, the output capture memories, the APB3 registers and one MBIST controller for
all 27 macros.

The ports and registers, and what is seen at them, are specified in *Trona-DPD interface*. The
arithmetic below is implemented bit for bit by the reference model in ``model/dpd_model.py``.

Sample stream and datapath
--------------------------

Samples are signed 16-bit I and Q. Lane k of ``in_data`` carries sample n = 4c + k of cycle c,
so lane 0 is the oldest of the four. A cycle with ``in_valid`` low enters the pipeline as four
zero samples, which keeps the history of later samples well defined, and ``out_valid`` is
``in_valid`` delayed by the latency.

The top registers the samples at the west pins, computes a 6-bit amplitude index for each and
puts the current cycle's samples and indices and the previous cycle's upper lanes on one tap
bus. Phase 0 reaches furthest back: to x(n-2), lane 2 of the previous cycle, for its samples,
and to x(n-3), lane 1, for its last cross-term index. The previous cycle therefore carries
lanes 2 and 3 of the samples and lanes 1 to 3 of the indices, the only lanes that any window
reads. Every partition gets the same 234 bits (128 + 64 bits of samples, 24 + 18 bits of
indices) plus ``tap_valid``, ``tap_set`` and ``tap_loaded``, and picks its own window by its
``phase_id`` strap, which is tied at the top. A plan that carried both whole cycles (304 bits)
left 70 partition inputs unread by every phase.

In each partition, tap m reads its gain table at the index of x(n-m) and its cross-term table
at the index of the next older sample x(n-m-1). The two entries are added, the sum multiplies
x(n-m), and the three products are added, rounded and saturated to one output sample. The top
collects the four lanes and registers them at the east pins.

Datapath arithmetic
-------------------

The amplitude index of a sample is

.. code-block:: text

   a   = max(|I|, |Q|) + (min(|I|, |Q|) >> 2) + (min(|I|, |Q|) >> 3),  saturated to 32767
   idx = a[14:9]

where the magnitude of -32768 is 32768, so the magnitudes need 16 bits before the sum. The
output is

.. code-block:: text

   y(n) = sat16( round( sum over m = 0 .. TAPS-1 of x(n-m) * (G_m[idx(n-m)] + C_m[idx(n-m-1)]) ) )

with these widths and rules:

- Gains and cross terms are signed 16-bit I and Q in Q2.14, so unity is 0x4000.
- The gain sum G + C is 17 bits and is never saturated.
- Each complex product is 16 x 17 bits. The real and imaginary parts (34 bits) and the sum over
  the taps (36 bits) are kept at full width.
- The tap sum is rounded half up at bit 14, that is (s + 2^13) >> 14 with an arithmetic shift,
  and then saturated to -32768 .. 32767.
- History from before the last core reset, and every sample of an invalid cycle, is zero with
  index 0.

Rounding half up differs from rounding half away from zero on negative midpoints (-4096.5
becomes -4096), and the model vectors contain such cases.

Worked example
~~~~~~~~~~~~~~

Take x(n) = (12000, -5000), x(n-1) = (8000, 3000), x(n-2) = (-4000, 6000) and
x(n-3) = (2000, 1000). Their indices are:

============ ================================= ========= ========
Sample       a                                 a >> 9    idx
============ ================================= ========= ========
x(n)         12000 + 1250 + 625 = 13875        27.1      27
x(n-1)       8000 + 750 + 375 = 9125           17.8      17
x(n-2)       6000 + 1000 + 500 = 7500          14.6      14
x(n-3)       2000 + 250 + 125 = 2375           4.6       4
============ ================================= ========= ========

With G0[27] = (18000, -1200), C0[17] = (400, 250), G1[17] = (-1500, 800), C1[14] = (300, -100),
G2[14] = (600, -300) and C2[4] = (-200, 51), the taps give:

=== ============== =================== ================================
m   x(n-m)         G + C               product (I, Q)
=== ============== =================== ================================
0   (12000, -5000) (18400, -950)       (216,050,000, -103,400,000)
1   (8000, 3000)   (-1200, 700)        (-11,700,000, 2,000,000)
2   (-4000, 6000)  (400, -249)         (-106,000, 3,396,000)
=== ============== =================== ================================

The sums are 204,244,000 and -98,004,000, that is 12466.06 and -5981.69 in units of 2^14, so
y(n) = (12466, -5982). The self-test in ``tests/model`` holds this case and others worked by
hand, and ``python3 model/dpd_model.py index 12000 -5000`` prints 27.

Pipeline
--------

====== ========== =========================================================================
Stage  Level      Work
====== ========== =========================================================================
1      top        input register at the west pins
2      top        absolute values, max and min
3      top        magnitude sum, saturation, index
4      top        tap bus register (current and previous cycle), ``tap_set``, loaded bit
5      partition  input register
6      partition  window select, BIST mux, table read address (registered by the macro)
7      partition  table read data, half select, read register
8      partition  gain plus cross-term sum
9, 10  partition  complex multiply, two stages
11     partition  sum over taps
12     partition  round, saturate, zero gate, output register
13     top        output assembly, MBIST gate, register at the east pins
====== ========== =========================================================================

The latency is 13 cycles against the specification's limit of 16. We keep the three spare
stages for timing fixes found at placement. They can't absorb a change to the read cycle or to
the same-sample switch, both of which are tied to fixed stages.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 30 28 14 8 20

   * - Instances
     - Macro
     - Size (um)
     - Count
     - Use
   * - ``u_tap{0..2}_gain``, ``u_tap{0..2}_cross``
     - ``fakeregfile_64x64``, two-port with write mask
     - 8.36 x 28.0
     - 24
     - gain and cross-term tables, six in each partition
   * - ``u_staging``
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - 1
     - coefficient staging
   * - ``u_capture0``, ``u_capture1``
     - ``fakeram_256x128``
     - 16.72 x 84.0
     - 2
     - output capture

Every table macro holds set A in word bits [31:0] and set B in [63:32], each entry as
{Q[15:0], I[15:0]}. All macro pins are on the west edge on M4, and M1 to M4 are blocked over
the macros. The kit's ``fakeregfile_64x64`` model has the wrong ports, so the project writes
its own model of it. None of the three macros has a GDS in the kit.

The kit characterizes the memories at the typical corner only. Their arcs carry a 10% derate
at every corner, and every figure below that rests on them is an estimate.

Table read cycle
~~~~~~~~~~~~~~~~

The read address leaves the stage 5 register, passes the window select and the BIST mux and is
registered by the macro at the end of stage 6. The data come out in stage 7, pass one 2:1 half
select and are registered. The specification allows at most 8 gates from any macro's read data
to its first flop, test muxes included. We use one. Figures are for the slow corner (the kit's
SS tables give about 60 ps for an AO22-class gate driving 2.7 fF, 87 ps clock-to-Q for
``DFFHQNx1`` and 11 ps setup).

============================================== ============= ===============
Read data side (macro clock to read register)  One gate      Eight gates
============================================== ============= ===============
Period less setup uncertainty (868 - 26)       842           842
Clock to data, 218 ps + 10%                    -240          -240
Gates, 60 ps + 5% OCV                          -63           -504
Register setup, 11 ps + 5%                     -12           -12
Slack before wire and clock skew               527           86
============================================== ============= ===============

So even a full 8-gate path leaves about 86 ps for wire and skew, and the planned path leaves
over 500 ps. The macro clocks run about 40 ps ahead of the register leaves, which adds 40 ps
here and takes it from the address side:

============================================== =============
Address side (stage 5 register to macro)       ps
============================================== =============
Period less setup uncertainty                  842
Macro clock 40 ps early                        -40
Address setup, 50 ps + 10%                     -55
Clock to Q, 87 ps + 5%                         -91
Window select and BIST mux, 3 gates            -189
Slack before wire                              467
============================================== =============

Both sides are estimates.

Coefficients and commit
-----------------------

Firmware writes the new coefficients into the 256 x 64 staging macro over APB, 32 bits at a
time. Staging entry {t[1:0], e[5:0]} holds table entry e of tap t, with the gain in bits
[31:0] and the cross term in [63:32]. With three taps, entries 0 to 191 are used. Word w of the
APB window is half w[0] of entry w[8:1].

The staging macro has no write mask, so every APB write is a read-modify-write of the 64-bit
entry in the core domain. It takes two core cycles, far inside one APB access, so the halves of
an entry can be written in any order and a read returns the last write at once. For example,
firmware may write all 192 gain halves and then all 192 cross-term halves.

A write of 1 to ``COMMIT`` starts the copy in the core domain. The copy reads one staging
entry a cycle and broadcasts it to all four partitions on the ``coef_`` bus (74 bits). Each
partition writes the gain and cross-term macros of that tap through the write port, with the
write mask selecting the shadow half, so 8 of the 24 macros are written each cycle. The active
half is never written, so sample reads go on without a stall.

When the last entry has been written, ``tap_set`` flips in stage 4 between two input cycles.
Every sample that enters stage 4 from then on uses the new set in all four phases, including
for its history taps, which is the same-sample switch. A write presented on the ``coef_``
ports in cycle T is in the macro after edge T + 2, and a sample that enters stage 4 at edge
T + 1 has its address registered at edge T + 3, so ``tap_set`` may flip at the edge after the
last write is presented to the partitions. The commit takes 192 staging reads plus about six
cycles of read, broadcast and write pipeline, about 200 cycles against the specification's
limit of 256.

Each set has a loaded bit, cleared by a core reset and by MBIST entry and set when a copy into
that set completes. The loaded bit of the sample's set is taken in stage 4 with ``tap_set``
and travels with the sample. Stage 12 forces the lane to zero unless both the valid and the
loaded bit are set. After a core reset set A is active and neither set is loaded, so the
output is zero, with ``out_valid`` high, until the first commit has filled set B and switched
to it. The first non-zero output is then exactly the first sample of set B.

``COPY_BUSY`` stays set for a guard after the switch, because the next copy overwrites the old
set. The last sample tagged with the old set has its table address registered by the macro at
the first ``clk`` edge after the switch, and ``COPY_BUSY`` clears at the fourth, which leaves
the next copy's first write well clear of that read. A ``COMMIT`` write while busy is ignored
and raises ``COMMIT_IGNORED``. Staging accesses during a copy get ``apb_pslverr`` and have no
effect.

Read and write collisions
~~~~~~~~~~~~~~~~~~~~~~~~~

A sample read and a copy write meet on one address whenever the signal sits at the index being
written. A constant tone at index 19, for example, collides in copy cycles 19, 83 and 147 on
both macros of the tap, 24 collisions a commit over the four partitions. The read uses the
active half and the write goes to the other half.

The kit gives no data on a same-address read and write of a two-port macro. Our macro model
returns the stored value on the bits that the write mask leaves alone and X on the written
bits, and the half select passes only the active half. This is an assumption of the model, not
a property of the kit. If the real memory corrupts the whole word at a collision, one sample
per collision and partition would be wrong.

Capture
-------

Writing ``ARM`` to ``CAPTURE_CTRL`` clears ``CAPTURE_COUNT``, and the next 512 cycles with
``out_valid`` high are stored as they leave stage 13, 256 cycles in ``u_capture0`` and then
256 in ``u_capture1``. Each word is one cycle of ``out_data`` (four samples). After the 512th
cycle the capture disarms and raises ``CAPTURE_DONE``. ``ABORT`` ends a capture that waits on
a stopped stream and keeps the count, so the stored samples can be read. Capture reads go
through the core domain one sample at a time and get ``apb_pslverr`` while armed.

From release 1.3 the firmware can also arm on commit (``ON_COMMIT``), so that the capture
starts with the first output computed with the new coefficient set. The switch loads the
tap register at stage 4 with the first new-set cycle, which reaches the output register at
stage 13 nine edges later, since the pipeline never stalls. So ``u_capture`` holds its stores
back from the arm until the switch, and then for those nine edges, with a 4-bit counter
(``wait_count``). The switch itself is taken at the top as ``set_next`` against
``active_set`` of ``u_commit``. Release 1.3 brought the change as an ECO on the routed top of
release 1.2. From release 1.4 it is part of the RTL.

APB and the clock crossing
--------------------------

The APB3 slave runs on ``pclk`` (100 MHz) and decodes ``apb_paddr[13:0]``: registers from
0x000, staging from 0x800 and capture from 0x2000. Every access, register or memory, is
carried to the core domain by a four-phase request and acknowledge handshake. The address,
write data and direction are held stable in the ``pclk`` domain from the request until the
acknowledge returns, so only the request and acknowledge bits cross, each through a two-flop
synchronizer. Read data are captured into a core-domain register before the acknowledge and
are stable when the ``pclk`` side takes them. ``apb_pready`` stays low until the acknowledge
has crossed back, which is about four ``pclk`` cycles.

The APB slave sees the core reset through a plain two-flop synchronizer on ``pclk``, without an
asynchronous clear. Its view of ``rst_n`` therefore falls and rises only at ``pclk`` edges, at
the second edge after the pin changes, which keeps an asynchronous fall of the pin out of the
slave's next-state logic. While the view shows the core in reset, an access ends at once with
``apb_pslverr``. When the view falls, an access in flight ends with ``apb_pslverr`` and its
request is dropped, because the core may have been reset before the request crossed. An access
that the slave answers before its view falls completes as usual.

``apb_irq`` is high while any bit is set in both ``IRQ_STATUS`` and ``IRQ_ENABLE``. It is
computed in the core domain, synchronized into the ``pclk`` domain and driven from a flop there.

Resets
------

Each clock domain has a reset synchronizer, two flops behind a wrapper. Its reset pin clears
the synchronizer asynchronously, and the synchronizer's output then resets every flop of that
domain at once. The output rises at the second rising edge of the domain's clock after the pin
rises. All other flops have a synchronous reset or none, because the kit has no scan flop with
an asynchronous reset. The core reset reaches the partitions as a registered, synchronized
signal, and the APB slave sees it through a plain two-flop synchronizer on ``pclk`` (section
*APB and the clock crossing*). In scan mode ``test_mode`` bypasses the two reset
synchronizers, so the reset pins control every flop.

=========== ============== ==================================================================
Reset       Minimum length What it does alone
=========== ============== ==================================================================
``rst_n``   30 ns          Clears the pipeline's valid bits and history, selects set A,
                           clears both loaded bits, ends a copy, a capture or an MBIST run
                           and clears the interrupt state and the MBIST results. Memory
                           contents are kept, except the capture cycle stored at the last
                           ``clk`` edge before the fall. Once the ``pclk`` side sees the
                           reset, it ends an access in flight with ``apb_pslverr``.
``presetn`` 30 ns          Clears the APB slave and its side of the handshake. An access in
                           flight is dropped and may or may not have taken effect. The sample
                           stream and the core domain go on.
=========== ============== ==================================================================

The 30 ns of ``rst_n`` are three ``pclk`` periods and at least three ``clk`` periods (about 35
at 868 ps, three at the 10 ns shift clock). The plain synchronizer on ``pclk`` samples the pin
low at two edges at least, so its output falls at the second edge and stays low for two
``pclk`` cycles at least, and the APB slave sees every core reset. At 868 ps the 30 ns are far
more than the core's synchronizer and pipeline need. The 30 ns of ``presetn`` cover its
synchronizer and one edge of the flops behind it. The core leaves reset at the second rising
edge of ``clk`` after ``rst_n`` rises and takes its first samples at the third.

MBIST
-----

``test_mbist`` reaches only a two-flop synchronizer in the ``clk`` domain, and the
synchronized copy is the MBIST mode. The MBIST controller registers the mode into one select
flop. That flop drives the BIST mux selects of the three top macros (staging and both capture
macros) and goes to the partitions as ``mbist_select``, which is registered on both sides of
the boundary like the rest of the ``mbist_`` stream. Inside a partition the registered copy
selects the BIST leg of the six table macros' input muxes and qualifies the BIST compare. A
BIST access therefore never takes over a functional access that was accepted before the
synchronized mode rose, and each mode's case analysis on the ``test_mbist`` pin holds only the
synchronizer's input.

The rising edge of the synchronized mode starts one run of March C- over all 27 macros at the
core clock:

.. code-block:: text

   up-or-down(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); up-or-down(r0)

That is 10 operations per address. Data backgrounds are all zeros and all ones, and the write
mask is all ones. The controller sits at the top and sends one command stream (``mbist_*``)
that is registered on both sides of every partition boundary. Each partition compares its own
read data against the expected value that travels with the command, so no read data leave a
partition, and returns six sticky fail flags. The top macros are compared at the top.

The 24 tables run in parallel, then the three 256-word top macros in parallel:

====================================== ==============
Step                                   Core cycles
====================================== ==============
Tables, 10 x 64                        640
Staging and capture, 10 x 256          2,560
Pipeline drain, about 6 per element    about 72
Total                                  about 3,300
====================================== ==============

This is well inside the specification's 40,000 cycles. The same rising edge aborts a copy and
its guard, disarms capture, clears both loaded bits, the fail bits and ``MBIST_DONE``. While
the synchronized mode is high, APB accesses to staging and capture and writes to ``COMMIT`` and
``CAPTURE_CTRL`` get ``apb_pslverr``.

Stage 13 gates the output from the third ``clk`` edge after ``test_mbist`` rises through the
eleventh edge after it falls (*Trona-DPD interface*, section *Sample stream*). The gate stays
closed for nine cycles after the synchronized mode falls, so that every sample whose table
read took the BIST leg has left. Nothing resumes when ``test_mbist`` falls. The tables,
staging and capture then hold test patterns, and both loaded bits are clear, so the outputs
are zero until a commit has loaded a set and switched to it. Only a rising edge starts a run,
so a core reset with ``test_mbist`` held high does not start another.

Scan
----

The design is full scan, with the scan ports declared in the RTL and the chains stitched by the
flow. Flops are swapped for ``SDFH`` cells by an odb script, because ``scan_replace`` does not
work on ASAP7. Chains may hold at most 600 flops, every chain at both levels must lie within
10% of every other, and the top may have at most 40 chains.

The chain counts follow from both levels' flop counts. The first estimate is 1,700 flops in a
partition and 1,400 at the top, plus the observation flops described below (about 14 in a
partition and 20 at the top), so 1,714 and 1,420. The spread is the longest chain over the
shortest, less one:

======================= ============ ============ ============ ===========
Chains (partition, top) Partition    Top          Spread       Total
======================= ============ ============ ============ ===========
3, 3                    571          473          21%          15
4, 3                    429          473          10.3%        19
4, 4                    429          355          21%          20
5, 4                    343          355          3.5%         24
5, 5                    343          284          21%          28
======================= ============ ============ ============ ===========

On these estimates five chains a partition and four at the top meet the 10% rule, with 24
chains in all. The top has more flops than the estimate: the final databases have 1,712 scan
flops in a partition and 1,883 at the top (runs dpd_phase_route_10 and trona_dpd_route_24).
Five chains a partition and six at the top would hold 342 or 343 and 313 or 314 flops, 9.6%
apart, so nine more partition flops would break the rule. We therefore use seven chains in each
partition and eight at the top:

======================= ============ ============ ============ ===========
Chains (partition, top) Partition    Top          Spread       Total
======================= ============ ============ ============ ===========
5, 6                    343          314          9.6%         26
6, 7                    286          269          6.3%         31
7, 8                    245          236          4.3%         36
======================= ============ ============ ============ ===========

Seven and eight leave more than five points to the 10% rule and 36 chains against the limit of
40, so the chains hold up to 245 flops and a full shift takes 245 cycles. The lengths on the
stitched netlists are measured by the chain check. The chain numbering, lockup latches and
test ports are described in *Scan and MBIST description*.

Observation of the macro inputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The logic between the last flops and each macro's inputs (the read address after the window
select and BIST mux, and the write address, data, mask and enables after the BIST mux) has no
flop that scan could capture it in, and MBIST drives the other mux leg. Each macro therefore
gets observation flops that capture the XOR of its input nets after the BIST mux. Each flop
takes a group of 8 to 16 nets of one port. Every distinct net enters exactly one group, even
where it drives pins of several macros, because an even number of copies of one net cancels
in an XOR. The two mask halves are complements in functional mode, so they sit in different
groups (the high half with the read port), or a fault on the half select would flip both and
cancel. The flops sit on the scan chains and are timed like every other flop. The directed
test in ``tests/observe`` forces stuck-at faults on these nets in one of two partition copies
and shows each one in the observation flops. It also shows that a fault on a branch beyond
the fork to the parity (a single macro pin of a shared net) is not seen, which is a known
limit of the compaction.

The six tables of a partition share most of their input nets: four read addresses
(idx(n) to idx(n-3)) and the read enable, one write address, two mask halves, three write
enables and 32 bits each of gain and cross-term write data, about 100 nets. In groups of 8
that is about 14 flops and 90 XOR2 cells, about 16 um2. At the top, the staging macro has 74
input nets and the two capture macros share about 140, which in groups of 16 gives about 20
flops and 200 XOR2 cells, about 35 um2. These figures are in the chain counts above and in
the area below.

Floorplan
---------

Partition
~~~~~~~~~

The partition's cells are estimated at about 2,900 um2, with the observation logic, and its
six macros take 6 x 8.36 x 28.0 = 1,405 um2. At the specification's 53% utilization (cells and
macros over the core area, on the final database) the core needs (2,900 + 1,405) / 0.53 =
8,120 um2. We take a 140 um pin edge, long enough for the three tap pairs along the far edge
(3 x 28.7 = 86 um) and for the pins beyond the pin-free stretch, which gives 8,120 / 140 =
58 um of depth. The outline is about 140 x 58 um. It is fixed at RTL freeze from the
synthesized area, with whatever hold buffers remain counted in.

The first placement ran on 139.968 x 67.5 um (9,448 um2). Its final database (run
dpd_phase_route_2) held 4,711 um2 of cells and macros (22,430 cells, 1,113 of them hold
buffers), 51.0% of the 139.104 x 66.42 um core. For 53% the core needs 4,711 / 0.53 = 8,889 um2,
which on the same pin edge is 63.9 um of core height. On whole row pairs that is an outline of
139.968 x 65.34 um (52.7%) or 139.968 x 64.8 um (53.2%). We use 139.968 x 64.8 um (9,070 um2),
since it lies nearer the middle of the half-point tolerance that the final database is held to.
The core is 139.104 x 63.72 um, and both sizes stay multiples of 0.432 um in x and of two rows
in y, so that the MX copies at the top keep the row pattern and the routing grid.

All signal pins are on the pin edge (south in R0), on M5, between 36 um and 140 um from its
west end, with ``clk`` near the middle of the edge. The partition has 377 signal pins (333
inputs, 44 outputs), about one every 0.28 um, on M5 tracks clear of the straps. The six macros stand
along the far edge in three tap pairs. In each pair the gain macro is flipped MY and the
cross-term macro is R0, so both face a logic column of about 12 um between them that holds the
read registers, half select, gain sum and BIST compare. The multipliers and the tap sum fill
the middle, and the input and output registers line the pin edge. Signals use M1 to M5.

Top
~~~

The four partitions form a 2 x 2 block flush with the east edge, 2 x 139.968 + 11.664 =
291.6 um wide, and a spine of top logic runs between the rows. The height is two partition rows
and the 40 um spine, 2 x 64.8 + 40 = 169.6 um, and at 2:1 the outline is 339.2 x 169.6 um. On
whole rows and 0.432 um columns the nearest 2:1 outline is 339.12 x 169.56 um, but there the
keep-out at 65% of the width would reach 36.3 um into the east column's pin edge, past its
36 um pin-free stretch. The next one, 341.28 x 170.64 um (58,236 um2), leaves the keep-out
35.5 um into the pin edge, so we use it. The spine is 39.69 um tall, and the macro placement
and the keep-out are derived from the outline in the flow, so the coordinates below follow
from it.

========================== ===================================================================
Item                       Placement
========================== ===================================================================
Outline                    341.28 x 170.64 um (2:1), that is 291.6 um of block plus a
                           49.7 um west region
Partitions                 lower-left corners (49.68, 105.3) and (201.312, 105.3) in R0 for
                           ``u_phase0`` and ``u_phase1``, (49.68, 0.81) and (201.312, 0.81) in
                           MX for ``u_phase2`` and ``u_phase3``, so every pin edge faces the
                           spine
Column channel             x = 189.648 to 201.312 um, plain, 11.664 um
Spine                      y = 65.61 to 105.3 um, from the west region to the east pins
Thermal keep-out           30 x 30 um centred at (221.832, 85.32): x = 206.832 to 236.832,
                           y = 70.32 to 100.32, leaving gaps of 4.7 and 5.0 um to the
                           partition rows
West region                x = 0 to 49.68 um: ``u_capture0`` and ``u_capture1`` stacked along
                           the west edge, flipped MY so their pins face east, the input stage
                           east of them at mid-height, ``u_staging`` and the APB, register,
                           commit and MBIST logic near the south edge
Spine contents             tap bus register, coefficient broadcast and MBIST stream registers
                           around the keep-out, output assembly at the east end
========================== ===================================================================

The keep-out is at 65% of the width and mid-height, inside the spine and among the four
partitions' multipliers. It lies in front of the first 35.5 um of the east column's pin edges
(236.832 - 201.312). The master keeps the first 36 um of its pin edge free of signal pins, which
is those 35.5 um and a little room for pin access beside the keep-out. Because the stretch is part of the
master, every placement has the same pins in the same place. No cells, no signal routing and no
power grid below M8 enter the keep-out.

Top pins are on these sides:

========== =================================================== ===========================
Side       Pins                                                Layer
========== =================================================== ===========================
West       ``in_valid``, ``in_data`` (129)                      M6, over the capture macros
East       ``out_valid``, ``out_data`` (129), at the spine      M4 and M6
South      ``clk``, ``rst_n``, ``pclk``, ``presetn``, ``apb_``  M5 and M7
           (88 with the clocks and resets), ``test_`` (75)
========== =================================================== ===========================

The top routes signals on M1 to M7. M5 to M7 pass over the macros, and M6 and M7 pass over the
partitions, where the 234-bit tap bus and the 24-way coefficient broadcast run side by side.

Clocking
--------

``clk`` is 868 ps in ``func`` and ``mbist`` and 10 ns in ``shift``. ``pclk`` is 10 ns in every
mode and asynchronous to ``clk``. Each mode's SDC fixes the test pins by case analysis:

========== =========== ============= ============== ==================================
Mode       ``test_se`` ``test_mode`` ``test_mbist`` Clocks
========== =========== ============= ============== ==================================
``func``   0           0             0              ``clk`` 868 ps, ``pclk`` 10 ns
``shift``  1           1             0              ``clk`` 10 ns, ``pclk`` 10 ns
``mbist``  0           0             1              ``clk`` 868 ps, ``pclk`` 10 ns
========== =========== ============= ============== ==================================

Stuck-at capture runs at the shift clock on the functional paths, which are timed at 868 ps in
``func``, so it needs no mode of its own.

``clk`` enters on the south edge and runs up to the spine, where matched branches feed the four
partition clock pins and the spine flops. The top's tree is balanced against the partition's
insertion delay from its timing view. Inside the partition and at the top, the macro clock pins
hang on the register tree about 40 ps ahead of the register leaves, which helps the read data
and the macro input hold. ``pclk`` clocks only the APB slave near the south-west corner.

The top mends its tree after the tree builder in three places. The builder centres its buffers
on an H-tree, and the ones that fall into the keep-out are moved to its edge, so every leaf
buffer that stands more than 20 um from the centre of its registers is moved there, and a
clock pin that still sees more than 45 ps of slew at the slow corner gets a buffer of its own.

Each partition is fed from a buffer at the clock port over a trunk with a repeater every
80 um. The trunks leave the port westwards to the free column at x = 30 um, since the staging
macro and the south-west partition close the way north, and run along the spine's edge to a
last repeater right below the clk pin. A trunk that is mostly repeaters scales with the corner
as the top's register tree does. Left to the generic repair of long clock wires, the branches
were mostly wire, the partitions' registers ran 43 ps ahead of the top's at the slow corner and
level at the fast one, and the pins saw up to 194 ps of slew. The last repeater stands at the
pin because global routing keeps clock nets on M4 and above only where they drive clock
buffers, and routes a net into a clock pin as a signal: with the last repeater up to 74 um
away, the nets into ``u_phase1`` and ``u_phase3`` were detoured through the gaps beside the
keep-out onto 148 and 200 um of wire, partly on M2 and M3, and their pins saw 204 and 162 ps
of slew at the slow corner (run trona_dpd_route_21). Delay stages then go ahead of the top's register
tree while the partitions' registers would trail the top's, and ahead of each partition that
leads by more than 8 ps, which brings the four clk pins within about 15 ps of each other.

Last, the port registers must stand within 5% of the period (43.4 ps) of the mean register
arrival, because the port budgets count from it. Those more than 15 ps off at the slow or the
fast corner are moved to a leaf buffer of their own. It is fed from the tree tap whose
measured arrival brings them nearest the mean, over a trunk with a repeater every 50 um that
runs beside the keep-out rather than through it. The output registers at the east end of the
spine need such a trunk, since they are 200 um from the nearest tap of the right arrival.

Flat timing links the partitions' registers too, and their mean arrival is not the top's, so
the flat run takes the port budgets from the top's own register nearest the mean, as the top's
sign-off does with the partitions as timing views.

Power and IR drop
-----------------

The specification allows 3% static drop per rail, shared as 1% inside the partition and 2% at
the top, because the two drops add.

The partition has M1 and M2 rails and M5 strap pairs every 2.7 um, and its M5 straps are its
supply pins. The top
adds M5 and M6 over its own logic, M6 and M7 over the partitions to reach their M5 pins, and an
M8 and M9 mesh over the whole block, with pairs of 1.6 um straps every 5 um, close to two
planes. The mesh is fed on M9 as the chip grid above it would feed it: a 16 um pad of each net
every 50 um in x and y, in rows and columns centred on the die, and each pad feeds the net's
M9 straps under it at points 2 um apart (``scripts/power_sources.tcl`` writes the points into
the sign-off configuration). Only M8 and M9 cross the keep-out.

The memories are loaded with the specification's powers for IR, which sign-off adds to the
power that the kit's Liberty views give them. For ``fakeregfile_64x64`` the views give about
6.3 mW a macro under the workload, so the partition's 49.9 mW (run dpd_phase_signoff_3) is
mostly its tables, and the whole block draws about 220 mW.

====================== ============= ==========================
Macro                  Power for IR  Total
====================== ============= ==========================
``fakeregfile_64x64``  1.0 mW        6.0 mW in each partition
``fakeram_256x64``     1.2 mW        1.2 mW at the top
``fakeram_256x128``    2.0 mW        4.0 mW at the top
====================== ============= ==========================

At the top the partition is an abstract, so the top's IR run must load each of the four
instances with its own measured workload power (cells, clock and its six macros). The sign-off
tool's ``[power] macro_mw`` defaults a hardened block to its own run's power, and the top's run
fails if a partition has no load.

Budgets
-------

=================================== =========================================================
Item                                Budget
=================================== =========================================================
Core period                         868 ps, setup uncertainty 26 ps, hold 8 ps, 5% OCV,
                                    10% on memory arcs
``in_`` input delay                 347 ps (40%, adjacent neighbour)
``out_`` output delay               434 ps (50%, DAC interface across the die)
``apb_`` input and output delay     4.5 ns of 10 ns
Partition ports (all except clk)    434 ps outside the partition and 434 ps inside
SLVT cells                          at most 28% at each level
Static IR drop                      1% partition, 2% top
=================================== =========================================================

Partition boundary
~~~~~~~~~~~~~~~~~~

Every partition port except ``clk``, ``phase_id``, ``test_se`` and the scan ports is registered
on both sides. ``phase_id`` is tied at the top and registered inside the partition. ``test_se``
is the scan enable, held constant by case analysis in every mode, and reaches the scan flops
and clock gates directly. The top connects ``test_si`` and ``test_so`` to its own pins through
buffers only. The partition's SDC sets 434 ps of input delay on every input and 434 ps of
output delay on every output, so inside the partition a port path has 868 - 434 - 26 = 408 ps.
At the top, the 434 ps outside cover the top register's clock-to-Q (about 91 ps with OCV) and
leave about 340 ps for wire and repeaters. The tap bus, broadcast and stream registers sit in
the spine near the column channel, so no partition pin is more than about 170 um of route from
its register in any of the four placements, and the MX rows see the same distances as the R0
rows. The same budget therefore holds in all four placements.

Memory hold
~~~~~~~~~~~

Each macro input needs 50 ps + 10% + 8 ps = 63 ps of hold at the fast corner, and a table
macro has 142 inputs, 852 in a partition. Without help that is about five buffers an input, or
about 4,300 cells and 250 um2 a partition. The macro clocks run about 40 ps ahead of the
register leaves, which leaves about 23 ps for clock-to-Q and wire to cover. Hold buffers that
are still needed go once on each distinct net, ahead of its fanout. The remainder is counted in
both levels' cell and area estimates before the outline is frozen. These are estimates on the
typical-only memory Liberty.

Number of taps
--------------

``TAPS`` sets the number of memory taps per phase and is a package parameter, never overridden
at instantiation. Two to four taps are acceptable, and we plan 3, which meets the planned 27 macros
and the 24,000-cell partition estimate. The RTL accepts 2 and 3 and stops at elaboration on any
other value. Four taps would need 256 staging reads plus the pipeline, over the commit limit of
256 cycles, and 4 x 8 + 3 = 35 macros. Throughput is the same for every legal value.

Sizes
-----

The partition's planned size is 24,000 cells at ``TAPS = 3``, and synthesis gives 24,205. The
top's own logic was first estimated at 17,000 cells. Synthesis gives 8,701 (run
trona_dpd_route_7), so its planned size is corrected to 8,700, and the planned total to
4 x 24,000 + 8,700 = 104,700 cells. The limits' cell figures (48,000 and 34,000) are twice the
first estimates. They are the base of the size check, which bounds growth only, and they do
not state the planned size. No logic is added to reach a size.

The top's units, from a synthesis of the top's RTL that keeps the hierarchy
(``scripts/unit_cells.sh``, mapped by ABC to the RVT cells, so its total of 6,058 is lower than
the flow's 8,701):

======================= ============================ =======
Instance                Unit                         Cells
======================= ============================ =======
``u_input_stage``       input stage and amplitude    1,678
``u_capture``           capture control              839
``u_mbist``             MBIST controller             692
``u_core_regs``         core registers               676
``u_capture0``          capture memory wrapper       428
``u_commit``            coefficient commit           427
``u_capture1``          capture memory wrapper       290
``u_apb_slave``         APB3 slave                   268
``u_output_stage``      output assembly              259
``u_tap_network``       tap network                  242
``u_staging``           staging memory wrapper       236
reset and synchronizers ``dpd_reset_sync``,          19
                        ``dpd_sync``
======================= ============================ =======

Every unit of the block diagram is there. The two capture wrappers differ because only
``u_capture0`` carries the observation logic of the shared capture inputs.

Verification plan
-----------------

The reference model comes first and is checked by ``python3 -m unittest`` against cases worked
by hand. Its vectors (``tests/cases/model_vectors``, regenerated by ``model/make_vectors.py``)
cover full-scale and -32768 inputs, saturation, rounding midpoints and ``in_valid`` gaps.

The self-checking testbench drives ``trona_dpd`` from *Trona-DPD interface* and compares every
output with the model. Its runs are:

=============================== ==============================================================
Run                             What it covers
=============================== ==============================================================
``+test=workload``              staging loaded as all low halves and then all high halves, the
                                first commit with traffic, the model vectors bit for bit, then
                                sustained traffic: four samples a cycle, latency, activity for
                                power
``+test=commit`` (two seeds)    commits in mid-traffic with the same-sample switch in all four
                                lanes, staging access and ``COMMIT`` during a copy, the constant
                                tone on the entry being written, ``rst_n`` in mid-traffic and a
                                commit right after it with exactly the in-flight cycles zero
``+test=capture``               arm, 512 cycles, full-scale and -32768 samples, abort on a
                                stopped stream, count and read-back
``+test=apb``                   register map, staging read-modify-write in any half order,
                                read-back, errors, write-1-to-clear against ``apb_irq``
``+test=resets`` (two seeds)    ``rst_n``, ``presetn`` and both at 30 ns in each cycle of an APB
                                transfer, and an access in the first cycle after each
``+test=mbist``                 a full run with all 27 macros passing, status and protected
                                accesses
``+test=mbist_fault`` (two)     a planted fault in ``u_tap1_gain`` of all four partitions and
                                in ``u_capture1``, each seen in exactly its own fail bits
``+test=mbist_abort``           ``test_mbist`` rising during a capture and during a copy, then
                                pulses of one to eight cycles on a loaded set with traffic,
                                every output against the model
=============================== ==============================================================

The project's own scripts add:

- a four-state reset simulation in Icarus, in which no control output is X after reset,
- a scan shift simulation through every chain on the netlist,
- the MBIST run on the gate netlist, within 40,000 cycles,
- flat timing of both levels with extracted parasitics,
- a floorplan and scan check of the placed design (utilization, keep-out, pin sides, macro
  orientation, chain count and lengths, routing layers, SLVT share, read-path depth),
- the elaboration check that refuses ``TAPS = 4``,
- the reset crossing check, which follows every asynchronous clear to the flops that read
  it as data and fails where they are clocked outside that reset's domain.

Coverage of lines and branches is measured on the RTL by every bench run together and must
reach 90% of each. It runs in CI with the function checks at both levels, and the top reached
97.9% of lines and 99.1% of branches on the RTL at RTL freeze.

RTL freeze
----------

The RTL is frozen at commit e085426. Its last changes came from the partition's first sign-off
run: the tap bus carries only the lanes that a window reads, and the partition has no
``test_mode`` pin, since no logic inside it used either. After the freeze an RTL change needs a
reason from a report, a review or a failing test, and the change names it.
