make_signoff_7: the clean build of release 1.4
==============================================

One uninterrupted ``make signoff PHASE_NUM_CORES=8 TOP_NUM_CORES=8`` on a clean clone of
f75c2f5 beside the lock, started at 15:39 and run beside other builds. An earlier start at
e2fe334 (make_signoff_6) was stopped in the top's global route, when trona_dpd_route_17 showed
that the delay-cell hold buffers broke setup and slew.

Results
-------

===================  =========================================================================
step                 result
===================  =========================================================================
partition            dpd_phase_route_9, final DEF fe467a9b0efe, the same file as release 1.2
partition sign-off   dpd_phase_signoff_13: SIGNOFF PASS, 29 checks, lock compared
top                  trona_dpd_route_19, final DEF 94a9f3aa1a6b, the same file as
                     trona_dpd_route_18, which ran from the tree stage of trona_dpd_route_17
top sign-off         trona_dpd_signoff_19: SIGNOFF FAIL, 27 passed; slack, electrical and
                     record failed
own scripts          final checks (1,942 hold buffers), scan shift and four-state reset at both
                     levels and MBIST (3,232 cycles) pass
flat timing          trona_dpd_flat_15: FLAT FAIL on setup -67.4 ps (SS) and hold -2.1 ps (FF),
                     the sign-off misses; the views read FF hold and SS setup at most 0.2 ps
                     better than flat timing over every boundary pin (judged within 1 ps)
===================  =========================================================================

The top's sign-off lines::

  fail setup/func/SS: -0.069454 ns (at least 0), u_tap_network.tap_index_prev[0]$_DFF_P_/QN to
       u_phase2/tap_index_prev[0]; 1 of 5430 endpoints miss
  fail output_setup/func/SS: -0.049099 ns (at least 0), u_phase1/test_so[3] to test_so[18]
  fail hold/func/FF: -0.002132 ns (at least 0), u_input_stage.magnitude_samples[69]$_DFF_P_/QN
       to u_input_stage.magnitude_samples[67]$_DFF_P_/SI; 3 of 5423 endpoints miss
  fail slew/func/SS: 156 pins over; worst eco_hold6469/A 0.6177 ns (at most 0.32)
  fail cell_area_um2: 1666.8, recorded as 1843.7 (within 36.9)

Diagnosis
---------

The top of this build differs from the first build of the folded RTL (trona_dpd_route_16) in
its partition views, its chain ends and its global-route hook, and its placement differs with
them. Its tree was as balanced after the tree stage (133.5 ps of register skew at SS against
136.3 ps), but on global routes the skew was 203.9 ps against 145.1 ps, and the repair at global
route stopped with 13 setup endpoints (-58.1 ps) and 123 hold endpoints (-105.0 ps at FF) open
(``RSZ-0064 Unable to repair all hold checks within margin``). Most of the hold misses were
scan hops into registers on late leaves, -130 to -160 ps on placement estimates. After
extraction the hold ECO found 305 endpoints under 2 ps and added 458 buffers, up to eight on
one endpoint, and some of them stand far from their drivers, which gave the slew misses.
What made the global-route skew 59 ps larger was not found in this session.

The lag ECO of this build timed each candidate by its own delay. Behind the head of the top's
tree, which here drives a 29 fF net, a BUFx10 unloaded the head and made the top's registers
earlier, so the lags grew from +24.0 to +37.4 ps (SS) to +37.3 to +60.5 ps. cc2e38b judges a
candidate by the move of the mean register arrival, which predicted 28.8 ps and gave 28.6 ps
on a copy of this database (trona_dpd_eco_29).

Before and after
----------------

================================ ================== ==================
Figure                           Release 1.3        make_signoff_7
================================ ================== ==================
Hold buffers at the top          4,386 (1.2)        1,942
Top's cell area                  1,849.4 um2        1,666.8 um2
Block power                      221.7 mW           221.4 mW
Setup at SS, top                 +21.8 ps           -69.5 ps
Hold at FF, top, sign-off        +7.1 ps            -2.1 ps
Port skew, worst corner          41.2 ps            24.4 ps
Routed wire length, top          253,747 um (1.2)   281,077 um
================================ ================== ==================

Not run: ``make handoff``, the top's ``--release`` run and ``--record``, since the top is not
signed off.
