trona_dpd_route_16: the folded top with hold repaired once, and the finishing ECOs tried on it
============================================================================================

The top was built from synthesis at 8 threads from the folded RTL of 6e492d2, with the
working tree's first form of the new hold scheme: no hold repair after the tree, the stock
repair after global routing skipped, slew and load repaired in the global-route hook before
the clocks move, and setup and hold repaired after them with an 8 ps margin, BUFx2 buffers.
The 10 ps input minimum delay was gone; the 20 ps hold uncertainty at the partitions' ``clk``
pins was still in ``flow_hold.sdc``, and the partition views were those of release 1.2
(dpd_phase_route_8). The finishing stage was still the stock one.

Hold buffers and area
---------------------

Global route ended with 12,148 cells and 1,984 hold buffers, against 14,667 and 4,386 in
trona_dpd_route_15 (release 1.2). Sign-off on the final database (trona_dpd_signoff_16) read
1,661.0 um2 of cell area (1,843.7 in release 1.2 and 1,849.4 in release 1.3) and setup
+25.2 ps at SS (+21.8 in release 1.3). Its power and IR figures left out the partitions, since
the partition's sign-off report was not in that build folder.

The shift of fast-corner hold from global route to extraction over the 1,757 endpoints within
50 ps was -0.6 ps at the median, -7.9 ps at 95% and -24.0 ps at worst
(``make top-hold-shift``), close to trona_dpd_route_15. So the 8 ps margin covers the bulk, and
the tail comes out of extraction under the limit::

  fail hold/func/FF: -0.013901 ns (at least 0), u_commit.active_set$_SDFF_PN0_/QN to
       u_commit.loaded[1]$_SDFF_PN0_/D; 33 of 5423 endpoints miss, by 0.1658 ns in all
  fail hold/func/TT: 6 of 5423 endpoints miss    fail hold/func/SS: 1 of 5423 endpoints miss

Port skew
---------

::

  fail port_skew/func/SS/clk: 0.047362 ns (at most 0.0434), u_capture.east_data[90]$_DFF_P_/CLK
       at 0.5015, mean 0.4542; 1 of 268 port registers over

``u_capture.east_data[90]`` ended a scan chain, so it is a port register of ``test_so``, and
it sits behind the capture memory's clock gate, where the port clock stage must leave it. The
folded RTL's flops put it at a chain end; in release 1.2 the gated ``u_capture.ram_wdata[34]``
ended one too. ``scan_stitch.tcl`` now gives every chain end an ungated flop (8fa7e80).

Partition lag
-------------

==========  ===============================  ===============================
where       SS, ``u_phase0`` to ``u_phase3``  FF, ``u_phase0`` to ``u_phase3``
==========  ===============================  ===============================
global      +10.8, +4.0, +1.7, -3.8 ps       -12.1, -0.7, -19.4, +2.9 ps
route
extracted   +30.2, +19.1, +30.1, +24.0 ps    +2.9, +10.4, +1.1, +22.2 ps
==========  ===============================  ===============================

Global route read the top's mean register arrival at 486.5 ps (SS) and 318.1 ps (FF);
extraction read 454.2 and 298.5 ps. The partitions' ``clk`` pins moved by 4 to 17 ps only, so
the lags grew by 15 to 28 ps. A pad or a stage of the global-route stage is worth 25 ps at SS
and 12 ps at FF, so that stage cannot aim finer than its own window either.

ECOs tried on copies of the final database
------------------------------------------

The two ECOs of the finishing stage were developed on copies of this run's final database,
with the steps of the final recipe run one at a time. The hold ECO worked at its first trial;
the lag ECO took four:

==================  ==============================================  ===========================
run                 change                                          result
==================  ==============================================  ===========================
trona_dpd_eco_24    hold ECO: 120 endpoints under 2 ps at SS or FF  192 BUFx2, 312 nets routed,
                                                                    no router violation; sign-off
                                                                    ``slack`` 63 of 63, hold
                                                                    +2.8 ps
trona_dpd_eco_25    lag ECO, one BUFx4 on the clock port's net      SS -7.1 to +4.0, FF -13.9 to
                    next to the port                                +7.7 ps
trona_dpd_eco_26    lag ECO, six cells timed in place, next to the  BUFx3_L chosen for 11.4 ps;
                    port; then the hold ECO (206 buffers)           12.1 (SS) and 12.5 ps (FF)
trona_dpd_eco_27    the same, beside the head of the top's tree     BUFx2_L for 11.0 ps; 12.7 and
                                                                    12.5 ps
trona_dpd_eco_28    the same, behind the head of the top's tree     BUFx3_R for 11.0 ps; SS -2.3
                                                                    to +8.8, FF -9.8 to +11.3 ps
==================  ==============================================  ===========================

On the clock port's net the new stage rerouted that net, and the partitions' arrival moved by
4 to 4.5 ps at SS, which the prediction could not see. Behind the head only the head's own
output net is routed again, and the lags came out within 0.3 ps of the prediction.

What was not checked here: the top's full sign-off after the ECOs (only ``slack``, ``clocks``,
``routing`` and ``electrical`` were run on trona_dpd_eco_24), flat timing, and our own scripts.
