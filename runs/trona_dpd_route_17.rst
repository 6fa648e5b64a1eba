trona_dpd_route_17: hold buffers from the kit's delay cell
==========================================================

The top was built from synthesis at 8 threads at e4caa2a, with ``lag_eco.tcl`` of c9e36c7 in
place before its finishing stage ran. It read the new partition views of 6953022 and had no
hold uncertainty of its own at the partitions' pins. The global-route stage repaired hold with
HB4xp67, the kit's delay cell, which gives 42 ps at FF into 1.44 fF against 14 ps for a BUFx2.

Figures
-------

==========================  ==========================  ==========================
figure                      trona_dpd_route_16 (BUFx2)  trona_dpd_route_17 (HB4xp67)
==========================  ==========================  ==========================
hold buffers, global route  1,984                       920
cells, global route         12,148                      11,148
global route, SS setup      -3.3 ps, 3 endpoints        -69.9 ps, 15 endpoints
global route, hold left     none                        -72.5 ps (FF, 3 endpoints),
                                                        -40.6 ps (SS, 1)
hold ECO                    120 endpoints, 192 buffers  48 endpoints, 69 buffers
==========================  ==========================  ==========================

The repair stopped with ``RSZ-0064 Unable to repair all hold checks within margin``. The scan
path from ``u_tap_network.tap_index_prev[17]`` into the gated ``u_capture.east_data[84]``
started at -181.2 ps, since the capture memory's gated branch is clocked about 130 ps after
that part of the tree.

Sign-off (trona_dpd_signoff_17) was stopped after 17 checks, when the database was built
again. Of those, two failed::

  fail slew/func/SS: 12 pins over; worst eco_hold5560/A 0.4592 ns (at most 0.32)
  fail output_setup/func/SS: -0.002674 ns (at least 0), u_output_stage.out_data[91]$_SDFF_PN0_/QN
       to out_data[91]; 3 of 200 endpoints miss

On ``out_data[91]`` one delay cell took 108 ps at SS, and the hold ECO's buffers behind the
weak delay cells saw up to 459 ps of slew. ``clocks`` passed: no chain ends on a gated flop any
more, and port skew was inside its limit.

The partitions came out of extraction at +21.2 to +36.7 ps (SS) and +1.0 to +24.3 ps (FF).
The head of the top's tree drives a 29 fF net here, on which the lag ECO's candidates, BUFx2
to BUFx4, took 83 to 143 ps a stage, and none made the worst lag smaller.

Fix
---

f75c2f5 goes back to BUFx2 hold buffers, and the lag ECO tries drive strengths up to x12. A
delay cell can come back once the repair keeps a setup margin with it and the hold ECO holds
its buffers to the slew limit.
