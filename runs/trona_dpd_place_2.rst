trona_dpd_place_2
=================

Same database as trona_dpd_place_1, now with the top's four scan chains stitched after
global placement (486, 486, 485 and 485 flops, the 85 ``pclk`` flops at the head of chain 0
behind one lockup latch). Timing hardly moved: setup WNS -8.8 ps and TNS -28.1 ps at the slow
corner, hold WNS -7.3 ps at the fast corner, again on the partitions' scan outputs.

To read the congestion we ran global routing on the placed database. It needed all 50 extra
iterations and 33 minutes and still ended with overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M6              636403         65745           10.33%             1 /  0 / 11
    Total          3778544        466957           12.36%             3 /  3 / 20

Every overflowing tile lies at the east corners of the thermal keep-out (x = 238 to 243 um,
y = 66 to 72 and 100 to 107 um). With partitions 69.12 um tall the spine is 36.45 um, so only
3 um of spine are left above and below the keep-out, and the wires to the east column's pins
(from x = 246 um) turn in that gap among the cells placed right up to the keep-out.

The partition outline has since come down to 67.5 um, which leaves a 39.7 um spine and about
4.7 um on each side of the keep-out. We also cut the rows in a 2 um ring round the keep-out
so that no cells stand where those wires turn. Both go into trona_dpd_place_3.

The early sign-off run on this database (``signoff run --early``) passed lock and placement
and failed sdc and constrained. Those are listed as open in trona_dpd_place_3.
