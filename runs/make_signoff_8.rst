make_signoff_8: the clean build of the mended asynchronous inputs
=================================================================

The RTL of 8985bfd makes ``test_mbist`` reach only its synchronizer, drives every BIST mux from
a register that follows the synchronized mode (``mbist_select`` into the partitions), holds the
output gate closed nine cycles after the mode falls, and gives the APB slave the core reset
through a plain two-flop synchronizer on ``pclk``. Both levels were built again from a clean
clone: the partition with ``make phase-final-views PHASE_NUM_CORES=8`` at 8985bfd, and the top
and the sign-off with ``make signoff PHASE_NUM_CORES=8 TOP_NUM_CORES=8`` at 99ac25a, which
changes no input of the partition (its stamps were kept). The bench and documents of 99cdb0f
were pulled in before the sign-off runs. The partition took 35 minutes to its views, the top
70 minutes to GDS, and the sign-off runs and scripts another 57.

Results
-------

===================  =========================================================================
step                 result
===================  =========================================================================
partition            dpd_phase_route_10, final DEF 1380ffea3f9b
partition sign-off   dpd_phase_signoff_16: SIGNOFF PASS, 29 checks, lock compared, figures
                     recorded by dpd_phase_signoff_15 (``--record``)
top                  trona_dpd_route_20, final DEF 33c3d950d58a
top sign-off         trona_dpd_signoff_20: SIGNOFF FAIL, 27 passed; hold at FF open, record
                     open, and electrical failed only because its pending row no longer had
                     anything under it
own scripts          scan shift and four-state reset at both levels and MBIST (3,232 cycles)
                     pass; the partition's final checks pass; the top's fail on 2,049 hold
                     buffers against 2,000
flat timing          trona_dpd_flat_16: FLAT FAIL on an unconstrained endpoint
                     (``u_core_reset_pclk.meta/D`` in func and mbist), hold -1.5 ps at FF into
                     ``u_phase0`` and -0.7 ps at SS out of ``u_phase1``, and the views reading
                     SS setup into ``u_phase1/tap_sample_cur[120]`` 1.8 ps better than flat
                     timing (judged within 1 ps)
===================  =========================================================================

The top's sign-off lines::

  fail hold/func/FF: -0.004245 ns (at least 0), u_tap_network.tap_sample_prev[41]$_DFF_P_/QN
       to u_phase0/tap_sample_prev[41]; 16 of 5438 endpoints miss, by 0.02769 ns in all
  fail cell_area_um2: 1679.4, recorded as 1843.7 (within 36.9)
  fail setup_slack_ns: 0.073173, recorded as 0.030808 (within 0.0174)
  fail excepted_endpoints: 1404, recorded as 1392 (within 0.02)

Diagnosis
---------

Setup closed at the top for the first time since release 1.3 (+73.2 ps at SS), and no slew
limit was broken. The hold ECO found 141 endpoints under 2 ps and added 201 buffers. Its own
reroutes then moved endpoints that it had left alone: the final report after it showed
``u_tap_network.tap_sample_prev[41]`` into ``u_phase0`` at -9.6 ps at FF, which the ECO had
read above 2 ps. 8a6970a runs the hold ECO again on each new report's extraction, at most
three times.

The unconstrained endpoint is the first stage of the new ``rst_n`` synchronizer on ``pclk``.
The SDC bounded paths from ``rst_n`` with ``set_max_delay``, but the pin had no arrival, so
the bound timed nothing. af75ef7 gives ``rst_n`` and ``presetn`` an arrival at zero on their
own clocks; on this build's database that gave +801 ps on the synchronizer's input and +288 ps
on the scan-mode reset paths at SS.

The sign-off's own bench check passed 16 of 16 and its mutant check kept survivors 92
(``u_phase3.rst_n_q`` stuck at 0 in the reset of ``mbist_select_q``, so that partition never
selects its BIST leg and passes MBIST untested) and 103 (``u_phase2.tap_valid_q`` stuck at 1,
with no effect at the ports). 92 got a better test: the first MBIST fault run plants its
stuck bit in ``u_tap1_gain`` of all four partitions.

Before and after
----------------

================================ ================== ==================
Figure                           make_signoff_7     make_signoff_8
================================ ================== ==================
Setup at SS, top                 -69.5 ps           +73.2 ps
Hold at FF, top, sign-off        -2.1 ps            -4.2 ps
Slew misses, top                 156                0
Hold buffers at the top          1,942              2,049
Top's cell area                  1,666.8 um2        1,679.4 um2
Block power                      221.4 mW           221.5 mW
Port skew, worst corner          24.4 ps            43.3 ps
Setup at SS, partition           +65.2 ps           +71.3 ps
Hold at FF, partition            +6.7 ps            +9.3 ps
Routed wire length, top          281,077 um         254,457 um
================================ ================== ==================

Not run: ``make handoff``, the top's ``--release`` run and ``--record``, since the top is not
signed off.
