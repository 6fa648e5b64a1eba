trona_dpd_place_3
=================

The top placed on the partition's own views (``build/dpd_phase/views``, LEF and slow and fast
Liberty written from the partition's placed database, 139.968 x 67.5 um). The interim
abstract is no longer read. The spine now runs from y = 67.77 to 107.46 um (39.7 um), and the
rows are cut in a 2 um ring round the thermal keep-out. Everything else is as in
trona_dpd_place_2.

Global routing of the placed database now ends without overflow after 3 minutes, against 20
overflowing tiles and 33 minutes before::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M6              644448         61938            9.61%             0 /  0 /  0
    Total          3945296        449651           11.40%             0 /  0 /  0

Setup is met at both corners. With the partition's real clock-to-output its scan outputs
are no longer critical, and the worst path is now the output register to ``out_valid`` at the
east edge. The worst path inside the top runs from the synchronized ``test_mbist``
(``u_mbist_mode_sync``) through seven gates and two buffers into the table march address in
``u_mbist``, with 124 ps to spare. Hold at the fast corner misses by 5.1 ps on the capture
macro inputs (``u_capture.ram_wdata`` into ``u_capture1``), with ideal clocks and before any
hold repair.

========================= ================= ================= ==================
Figure                    place_2, slow     place_3, slow     place_3, fast
========================= ================= ================= ==================
setup WNS (ps)            -8.8              +73.7             +195.7
setup TNS (ps)            -28.1             0                 0
hold WNS (ps)             39.4              40.2              -5.1
global route overflow     20                0                 0
cells of the top          9,873             9,589
========================= ================= ================= ==================

The 9,589 cells hold 1,942 scan flops, six reset synchronizer flops, one lockup latch and 1,417
buffers. SLVT cells are 12.6% of them. Cells, macros and partitions fill 70% of the core
(42,795 um2).

Still open after this run:

- 15 nets of the coefficient broadcast (``coef_gain``, ``coef_cross``), each driven by one
  INVx2 to all four partitions, leave the driver at 347 to 349 ps of slew against 320 ps. A
  second repair_design after setup repair found the same 15 and changed none of them, so we
  left it out. They need a buffer tree per net.
- The partition views come from its placed database before the clock tree, so the clock
  latency inside the partitions is not in these figures. They are estimates, as is every
  figure that rests on the typical-only fakeram views.
- The top's chains hold 485 or 486 flops, while the partition's hold 342 or 343, so the two
  levels are 42% apart against the 10% rule.
- Detailed routing, the clock tree and sign-off were not run on this database.
