make_signoff_1: the whole build and sign-off from a clean checkout
=================================================================

``make signoff`` ran as one command on a fresh clone of commit 7115336, fast-forwarded to
e7aa1c6 while the top was building (the commits in between change the gate-level benches,
the hand-off script, CI and documents, none of them an input of a flow stage), with an empty
``build/`` and the default of 8 threads at both levels. It took 6,662 s (1 h 51 min) and
exited with status 2.

==========================  ==========================================================
step                        result
==========================  ==========================================================
dpd_phase to GDS and views  dpd_phase_route_4, the same result as dpd_phase_route_3
trona_dpd to GDS            trona_dpd_route_8, 1 router violation left
signoff, dpd_phase          SIGNOFF PASS, 28 passed (dpd_phase_signoff_8)
signoff, trona_dpd          SIGNOFF FAIL, 24 passed; open slack and clocks; failed
                            routing, ir and record (trona_dpd_signoff_8)
phase-final-checks          pass: utilization 53.33%, SLVT 0.9%, read depth 3, 7 chains
                            of 244 to 245 flops
top-final-checks            pass: SLVT 10.7%, read depth 6, 8 top and 7 partition
                            chains, 36 in all, 4.7% apart, keep-out, pins, orientation
phase-gatesim, top-gatesim  SCAN PASS and RESET-X PASS at both levels
top-mbist-gatesim           MBIST PASS, 27 macros, 3,232 core cycles
flat-timing                 FLAT FAIL (trona_dpd_flat_4)
==========================  ==========================================================

Top sign-off (trona_dpd_signoff_8)
----------------------------------

Setup at SS is +28.0 ps. The checks that did not pass::

    fail hold/func/FF: -0.001968 ns, u_commit.guarding$_SDFFE_PP0N_/QN to u_capture.count[9]$_SDFFE_PP0P_/SI
    fail port_skew/func/SS/clk: 0.066838 ns (at most 0.0434), u_core_regs.wdata[16]$_DFFE_PP_/CLK; 3 of 269 port registers over
    fail rules/Metal_Spacing/M7: 1, net3967 and the keep-out obstruction at 217.104 70.285 um
    fail drop/VDD: 2.031 % (at most 2), 14.2 mV at u_phase0 (120.154, 137.7)
    fail die_area_um2: 58236, recorded as 61250

The port skew of the east output registers, 72.1 ps in trona_dpd_signoff_6, is gone. At
global route those registers stood up to 85.9 ps from the mean on the tree stage's taps, and
``grt_port_clocks.tcl`` moved 13 groups to bring the worst to -26.2 ps; none of them is over
the limit in sign-off. The three registers still over it are on APB port paths
(``u_core_regs.wdata``), which that stage does not consider, since it walks only from the
``in_`` and ``out_`` ports. The die-area goals pass at both levels (9,069.9 and 58,236 um2).

The hold miss is a scan hop of the same kind as in trona_dpd_signoff_6, now on
``u_capture.count[9]/SI``. The incremental ECO of trona_dpd_eco_2 mended such a miss with three
rerouted nets, but it is not a stage of ``make signoff`` yet, and the shift in hold between
global route and extraction was not measured on this run. The IR drop is 0.03 points over,
on the smaller outline's feed points. Nothing was rerun after this run: these are the figures
of version 1.0.

Flat timing (trona_dpd_flat_4)
------------------------------

::

    mode   corner check       WNS   u_phase0  u_phase1  u_phase2  u_phase3
    func   slow   setup      -1.7      240.8      74.3     283.9      -1.7
    func   fast   hold       -2.0       11.7      50.6      17.9      44.8

The setup miss is a boundary path of ``u_phase3``, whose registers trail the top's by 63.9 ps
in the final check against 5.9 to 33.5 ps for the other copies. The hold miss is the top's
scan path.

Hand-off
--------

``make handoff`` in the same checkout, after the run: ``HANDOFF PASS``, 28 files with
``MANIFEST.sha1`` in ``build/handoff``, 198 s. Each mode's resolved SDC reloaded within 0.5 ps
of its source at both levels.
