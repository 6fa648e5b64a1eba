Integration notes
=================

``trona_dpd`` is a hard block of 341.28 x 170.64 um for one transmit channel, and the chip
holds eight of them. Samples enter on the west edge and leave on the east edge, and the clocks,
resets, APB and test pins are on the south edge. The block contains four placements of the
hardened partition ``dpd_phase`` and 27 memories, and has a 30 x 30 um hole for the chip's
thermal sensor. Signals use M1 to M7, and M8 and M9 carry power.

The timing budgets at the pins are derived in *Trona-DPD budgets*, and scan and MBIST are
described in *Scan and MBIST description*.

Floorplan
---------

The four partitions form a 2 x 2 block flush with the east edge, and a spine of top logic runs
east-west between the two rows. The rest of the top's logic and its three memories fill the
west region. All coordinates are in um from the block's lower-left corner.

=================== ===================================================================
Item                Placement
=================== ===================================================================
Outline             341.28 x 170.64 (2:1), long side east-west
``dpd_phase``       139.968 x 64.8, pins on its south edge in R0
``u_phase0``        lower-left corner (49.68, 105.3), R0
``u_phase1``        lower-left corner (201.312, 105.3), R0
``u_phase2``        lower-left corner (49.68, 0.81), MX
``u_phase3``        lower-left corner (201.312, 0.81), MX
Column channel      x = 189.648 to 201.312, a plain 11.664 um channel
Spine               y = 65.61 to 105.3, from the west region to the east pins
Thermal keep-out    x = 206.832 to 236.832, y = 70.32 to 100.32
West region         x = 0 to 49.68, with ``u_capture0`` and ``u_capture1`` stacked along
                    the west edge (MY), the input stage east of them, ``u_staging``
                    against the west partition column, and the APB, register, commit and
                    MBIST logic by the south pins
=================== ===================================================================

The partitions are flipped, never rotated. The top row is R0 and the bottom row MX, which turns
every partition's pin edge towards the spine. A partition's signal pins lie on M5 between 36 um
and 140 um from the west end of its pin edge, with ``clk`` near the middle. The first 36 um
carry no pin because the keep-out stands in front of them in the east column, from 5.5 um to
35.5 um along the pin edge, and the first pin is 37.1 um along.

The partitions use M1 to M5. The top routes M5 to M7 over its memories and M6 and M7 over the
partitions, where the 234-bit tap bus and the 24-way coefficient broadcast run side by side.

Pins
----

============ ======================================================== ====== ============
Side         Pins                                                     Count  Layers
============ ======================================================== ====== ============
West         ``in_valid``, ``in_data[127:0]``, at mid-height over the  129    M6
             capture memories
East         ``out_valid``, ``out_data[127:0]``, along the spine       129    M4, M6
South        ``clk``, ``rst_n``, ``pclk``, ``presetn``, ``apb_*``      88     M5, M7
South        ``test_se``, ``test_mode``, ``test_mbist``,               75     M5, M7
             ``test_si[35:0]``, ``test_so[35:0]``
============ ======================================================== ====== ============

The south pins all lie in the west region. The exact positions are in the LEF and DEF. The
sample pins face the crest reduction block on the west and the DAC interface on the east.
Lane 0 of each bus is the oldest sample, with I in bits [15:0] of the lane.

Thermal keep-out
----------------

The keep-out is 30 x 30 um, centred at 65% of the width and at mid-height, in the spine among
the four partitions' multipliers. The block puts no cells, no signal routing and no power
below M8 inside it, and its M8 and M9 straps cross it. The top's rows stop 2 um short of it
on every side.

The sensor may use M1 to M7 inside the hole. It may not use M8 or M9 there, because the
block's power straps cross the hole, and its wiring may not cross the block anywhere else on
M1 to M7, where the block's own cells and wires surround the hole on every side. No routing
channel reaches the hole. The sensor's connections must therefore be agreed with the block
before its floorplan is frozen.

Power
-----

The block has one supply, ``VDD``, and ground, ``VSS``. Each partition has M1 and M2 rails
and pairs of M5 straps every 2.7 um, and its M5 straps are its supply pins. The top adds M5
straps over its own logic, M6 and M7 pairs every 5.4 um over the whole block, which reach the
partitions' M5 pins, and an M8 and M9 mesh over the whole block, with a ``VDD`` and ``VSS`` pair
of 1.6 um straps every 5 um on each layer, close to two planes. M8 runs east-west and M9
north-south.

The chip grid connects to the M9 straps from above. We model it, for the IR analysis, as a
16 um pad of each net every 50 um in x and y, in rows and columns centred on the block, and
each pad feeds the net's M9 straps under it at points 2 um apart. On this outline that is six
columns (x = 45.64 to 295.64 um) and three rows (y = 35.32, 85.32 and 135.32 um), 18 pads a
net. ``scripts/power_sources.tcl`` writes the points into the sign-off configuration
(``make top-power-sources``). Until run trona_dpd_ir_11 the configuration still held the points
of the earlier 350 x 175 um outline, seven columns and 21 pads a net, which read 1.59% on the
released database where the points of this outline read 1.75%. The chip grid must feed the
block at least this densely.

The specification allows 3% static drop per rail. The partition and top drops add, and we
give 1% to the partition and 2% to the top, counted from those feed points. Any drop in the
chip grid above M9 comes on top. The figures are for the activity of the testbench's
sustained workload run:

======================== ========= ================== =====================
Figure                   Limit     Measured           Run
======================== ========= ================== =====================
IR drop, partition       1%        0.59%              dpd_phase_signoff_10
IR drop, top             2%        1.75%              trona_dpd_signoff_13
Power, one partition               49.8 mW            dpd_phase_signoff_10
Power, whole block                 221.7 mW           trona_dpd_signoff_13
======================== ========= ================== =====================

The top's IR run loads each partition with its own measured power, which covers its cells,
its clock tree and its six memories.

Clocks
------

============ ========== ====================================================================
Clock        Period     Notes
============ ========== ====================================================================
``clk``      868 ps     Core clock, 1.152 GHz. 10 ns in scan, in phase with ``pclk``.
``pclk``     10 ns      APB clock, asynchronous to ``clk`` in functional and MBIST use.
============ ========== ====================================================================

The block's timing assumes a ``BUFx4_ASAP7_75t_R`` driving ``clk`` and no source latency at
the pin. Its own tree then clocks its registers late by its insertion delay, and its port
budgets count from the mean register arrival. The chip's clock tree should treat the ``clk``
pin as a sink with that insertion delay, so that the neighbours' registers and ours are
clocked together.

============ ============================= ==================================
Corner       Mean register arrival, views  Mean register arrival, sign-off
             (no driver on ``clk``)        (``BUFx4_ASAP7_75t_R`` on ``clk``)
============ ============================= ==================================
SS           454.7 ps                      469.8 ps
TT           352.9 ps                      362.5 ps
FF           296.0 ps                      302.7 ps
============ ============================= ==================================

The first column is what the Liberty views and ``views/trona_dpd_CORNER_latency.txt`` carry.
These are figures of the top of make_signoff_3, run trona_dpd_route_13, as ``make handoff``
wrote them. The second column is the top's sign-off view, from the report of run
trona_dpd_signoff_13. The clock to each partition is described in *Trona-DPD budgets*, section
*Clock arrival at the partitions*.

Resets
------

Both resets are active low. Each is asserted asynchronously in its own clock domain and
released there through a two-flop reset synchronizer, and the APB slave also sees ``rst_n``
through a plain two-flop synchronizer on ``pclk``. Both clocks must run during a reset, because
most flops reset synchronously. A reset of one domain alone is allowed.

=========== ============== =================================================================
Reset       Minimum length What it does alone
=========== ============== =================================================================
``rst_n``   30 ns          Clears the sample pipeline, selects set A, clears both loaded
                           bits, ends a copy, a capture or an MBIST run and clears the
                           interrupt state and MBIST results. Memory contents are kept. An
                           APB access in flight may end with ``apb_pslverr``.
``presetn`` 30 ns          Clears the APB slave and its side of the handshake. An access in
                           flight is dropped. The sample stream and the core domain go on.
=========== ============== =================================================================

The 30 ns of ``rst_n`` are three ``pclk`` periods, so the ``pclk`` domain always sees a core
reset. The full rules are in *Trona-DPD interface*, section *Resets*.

A start from power-up goes like this:

1. Start ``clk`` and ``pclk`` with ``rst_n`` and ``presetn`` low, and hold both low for at
   least 30 ns.
2. Release both, in either order. The core takes its first samples at the third ``clk`` edge
   after ``rst_n`` rises, and APB accesses end with ``apb_pslverr`` for up to three ``pclk``
   cycles after it.
3. Write the coefficients into the staging window and write ``COMMIT``. Until this first
   commit has switched sets, ``out_data`` is zero while ``out_valid`` follows ``in_valid``
   13 cycles later.
4. Write the next coefficients and commit again to fill the second set.

APB and interrupt
-----------------

The block is an APB3 slave that decodes ``apb_paddr[13:0]``, so it needs a 16 KB window on a
16 KB boundary of the chip's APB map. The chip's decoder drives ``apb_psel`` for that window,
and the base is the chip's choice. Every access has wait states (about four ``pclk`` cycles)
while it crosses into the core domain. Unmapped addresses end with ``apb_pslverr``.

``apb_irq`` is a level interrupt, active high, driven from a flop in the ``pclk`` domain. It
stays high until firmware clears the cause in ``IRQ_STATUS``.

Views
-----

``make handoff`` writes the views of both levels into ``build/handoff`` with a SHA-1
manifest: GDS (the top with the four partitions merged), the LEF abstract, Liberty at the slow
(SS, 0.63 V, 100 C), typical (TT, 0.7 V, 25 C) and fast (FF, 0.77 V, 0 C) corners, the routed
netlist with the scan chains stitched, the routed DEF with the supply straps, SPEF at the three extraction corners, one resolved SDC
for each mode (``func``, ``shift``, ``mbist``) and a chain file. Their formats, how the SDC is
resolved and the checks that the hand-off makes are described in *Trona-DPD hand-off views*.
The top's LEF, as written from run trona_dpd_route_6, marks M1 to M9 as obstruction over the
whole outline, the keep-out included, and gives ``VDD`` and ``VSS`` only as short stubs on
the west edge. The M9 straps that the chip grid must reach are in the DEF and the GDS, so
until the abstract carries them the chip's power router must take them from the DEF. The
kit ships no layout for the three memory types, and the GDS holds them as cell references
without layout. The state of sign-off for each view is in *Trona-DPD releases*.

Late changes
------------

Release 1.3 added capture on commit (*Trona-DPD interface*, section *Capture*) as an ECO on
the routed top of release 1.2, with the RTL and scripts of 1.2 left as they were. Its patches,
ECO stage and sign-off configuration build from commit 237f91d. Release 1.4 has the change in
``rtl/`` and ``tb/`` and builds the top again from that RTL. Its asynchronous-input mends
changed the partition's RTL too, and the partition was built again (``make_signoff_8``).

The top's finishing stage makes two ECOs of its own on the extracted final database, each
with only the cells it needs:

#. The partitions' lag behind the top's registers is read at SS and at FF, one corner a
   session. While one trails by more than 12 ps, a delay stage goes in behind the head of
   the top's tree (``flow/trona_dpd/lag_eco.tcl``). Each candidate cell is tried in place and
   judged by how far it moves the top's mean register arrival at each corner, and the choice
   leaves the largest lag nearest zero.
#. Every endpoint under 2 ps of hold at SS or FF gets buffers next to it
   (``flow/trona_dpd/hold_eco.tcl``), as long as each leaves 20 ps of setup. It reads the
   extraction before the SDC, so that the port budgets count from a reference register
   chosen on the extracted clock, as at sign-off, and it runs again on each new extraction, at
   most three passes, since its own reroutes move endpoints that it left alone.

Both place their cells in free stretches of the rows, where no other cell stands and no other
net has an M1 or M2 wire, and every other cell stays where it is. Only the nets whose pins
changed are routed, and the router sees every other net as fixed shapes. Nets of the
checker's violations that involve a routed net are then routed again, a session a round
(``flow/trona_dpd/eco_repair.tcl``). The database is written before it is extracted again,
since extraction drops the router's patches.

Estimates
---------

The kit characterizes its memories at the typical corner only. Their arcs carry a 10% derate
at every corner, and the views' power is typical. These figures therefore rest on the typical
memory views and are estimates:

- every slack of a path into or out of a memory, at every corner, and so the at-speed margin
  of MBIST,
- the Liberty views of both levels, which contain such paths,
- the power of the memories, and with it the block's power and both IR drops, which add the
  specification's memory powers for IR (1.0 mW a table, 1.2 mW for staging, 2.0 mW a capture
  memory) to the Liberty's.
