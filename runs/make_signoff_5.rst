make_signoff_5: one clean ``make signoff`` passes at every level, the ECO included
==================================================================================

``make signoff`` ran as one command, uninterrupted, on a fresh clone of 237f91d with an empty
``build/``, at 8 threads at both levels (the Makefile's defaults). The clone stood beside the
lock, so ``signoff`` compared it at all three levels. The command took 9,427 s (2:37:07) and
exited with status 0::

    SIGNOFF PASS dpd_phase: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS trona_dpd: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS trona_dpd-capture_on_commit: 31 passed; not applicable: antenna, rebuilt, faults

==========================  =============================================  ============
step                        result                                         ended
==========================  =============================================  ============
dpd_phase                   dpd_phase_route_8, the same final DEF as       08:51
                            dpd_phase_route_6 and its views
trona_dpd (release 1.2)     trona_dpd_route_15, the same final DEF and     09:37
                            netlist as trona_dpd_route_13
signoff, dpd_phase          SIGNOFF PASS, 29 passed                        09:43
                            (dpd_phase_signoff_12)
signoff, trona_dpd          SIGNOFF PASS, 30 passed                        09:59
                            (trona_dpd_signoff_15)
own scripts on 1.2          final checks at both levels, SCAN PASS and     10:15
                            RESET-X PASS at both levels, MBIST PASS (27
                            macros, 3,232 cycles), FLAT PASS
                            (trona_dpd_flat_12)
ECO                         trona_dpd_eco_22: synthesis of the patched     10:27
                            RTL, the plan, the patch and three repair
                            rounds (9 nets, then ``net5407`` twice); the
                            same final DEF as trona_dpd_eco_17 and the
                            same netlist as trona_dpd_eco_19
signoff, ECO's top          SIGNOFF PASS, 31 passed, ``frozen`` and
                            ``record`` included                            10:44
                            (capture_on_commit_signoff_6)
own scripts on the ECO      final checks, SCAN PASS through 36 chains,     11:03
                            RESET-X PASS, MBIST PASS (27 macros, 3,232
                            cycles), FLAT PASS (trona_dpd_flat_13)
==========================  =============================================  ============

The run started at 08:26. The partition took 25 minutes to its views and the top 46 minutes to
its final report. Sign-off took 6 minutes on the partition and 16 on the top, our scripts 16,
the ECO stage 12 with its synthesis, its sign-off 17 and our scripts on it 19.

Figures
-------

Every figure equals that of the earlier build of the same databases (make_signoff_4 and the
releases of 1.2 and 1.3).

==================  ====================  ====================  ==============================
figure              dpd_phase             trona_dpd (1.2)       ECO's top (1.3)
==================  ====================  ====================  ==============================
setup, SS           +65.2 ps              +30.8 ps              +21.8 ps
hold, FF            +6.7 ps               +6.7 ps               +7.1 ps
port skew, clk      15.0 ps               40.4 ps               41.2 ps, against 43.4 ps
clock slew, TT      50.8 ps               33.3 ps               33.3 ps
IR drop             0.59%                 1.75%                 1.75%
routing, DRC        0 violations          0 violations          0 violations
power               49.8 mW               221.7 mW              221.7 mW
frozen              not applicable        not applicable        0 moved, 101 added, 56
                                                                removed, 240 nets routed again
coverage            100% / 100%           97.9% / 99.1%         98.0% / 99.2% (lines/branches)
flat timing         not applicable        setup +30.8 ps, hold  setup +21.8 ps, hold +4.9 ps,
                                          +4.9 ps, boundary     boundary hold +14.0 ps
                                          hold +14.2 ps
==================  ====================  ====================  ==============================

The three final DEFs have the same SHA-1 as those of make_signoff_4 and of the project's own
build (``fe467a9b0efe``, ``36dd52d19629`` and ``0196f0857058`` for the partition, the top of
1.2 and the ECO's top).

The bench of this run is that of 237f91d. The commit after it, dcc92cc, changes only the ECO's
bench patch (review rows E1, E3 and E4) and documents. The patch is an input of the ECO's
synthesis stamp, so ``make eco-signoff`` at dcc92cc in the same build ran the ECO stage again;
that run is described below.

The ECO again at dcc92cc
------------------------

The clone was then fast-forwarded to dcc92cc and ``make eco-signoff`` ran in the same build.
Nothing of 1.2 was built again. The ECO's synthesis, plan, patch and the same three repair
rounds ran (trona_dpd_eco_23, 13 minutes) and wrote the same final DEF. Sign-off with the new
bench passed, with every figure equal to those above (capture_on_commit_signoff_7)::

    PASS  bench        16 of 16 items passed, 305 s
    PASS  gatesim      24 of 24 items passed, 449 s
    PASS  frozen       10 of 10 items passed, 54 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS trona_dpd-capture_on_commit: 31 passed; not applicable: antenna, rebuilt, faults

Our scripts passed on it: final checks, SCAN PASS, RESET-X PASS, MBIST PASS (27 macros, 3,232
cycles) and FLAT PASS (trona_dpd_flat_14, setup +21.8 ps, hold +4.9 ps). The command took
2,804 s and exited with status 0.

Hand-off
--------

``make handoff`` then ran in the same build at dcc92cc: HANDOFF PASS, 28 files in 218 s, with
the ECO's top of trona_dpd_eco_23 and the partition of dpd_phase_route_8.

``signoff run --release`` was not run again: capture_on_commit_release_4 compared the lock and
the record on the same DEF, and capture_on_commit_signoff_6 and _7 compared both here.

After this run, ae708fc merged a polling loop that the bench patch of dcc92cc had copied into
one task. The bench's ``capture_commit`` run printed the same log, and ``signoff run --only
lock,design,bench,coverage,mutants,gatesim`` on the ECO's database of the project's own build
passed all six checks (bench 16 of 16, gatesim 24 of 24, the same coverage and mutant figures).
The ECO's layout stages were not run again at that commit.
