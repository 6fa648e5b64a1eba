make_signoff_4: release 1.2 rebuilt from a clean checkout, and the ECO of release 1.3
======================================================================================

``make signoff`` ran on a fresh clone of cfc1bd9 with an empty ``build/``, at 8 threads at
both levels (the Makefile's defaults). That commit adds the ECO's rules to the end of ``make
signoff`` and changes no stage input of release 1.2. The ECO's rules and scripts were written
while the clone built 1.2, so the recipe's shell was stopped (SIGSTOP) after the top's
sign-off, the clone was fast-forwarded to 4b42546, and the shell went on (SIGCONT) 88 minutes
later. No stage input of 1.2 differs between the two commits.

==========================  ==========================================================
step                        result
==========================  ==========================================================
dpd_phase                   the same final DEF as dpd_phase_route_6
signoff, dpd_phase          SIGNOFF PASS, 28 passed (dpd_phase_signoff_11)
trona_dpd                   the same final DEF as trona_dpd_route_13 (release 1.2)
signoff, trona_dpd          SIGNOFF PASS, 29 passed, setup +30.8 ps, hold +6.7 ps
                            (trona_dpd_signoff_14)
own scripts on 1.2          final checks at both levels, SCAN PASS and RESET-X PASS at
                            both levels, MBIST PASS (27 macros, 3,232 cycles), FLAT PASS
ECO, in ``make signoff``    stopped in the ECO's synthesis: ``ERROR: Design elaboration
                            failed``, with an empty file list
==========================  ==========================================================

The ECO's synthesis took its RTL list from a wildcard over the patched copy under
``build/eco``, which make expanded with the rest of the recipe, before the recipe's first line
made that copy. Every earlier run had an old copy in place, so only a clean checkout showed
it. From 9d8dcfa the list is that of ``rtl/`` with the copy's folder.

``make eco-signoff`` was then run in the same clone at 9d8dcfa. It built the ECO as before
(trona_dpd_eco_18: 101 cells, 181 nets and the same three repair rounds) and stopped at the
next step::

    cp .../capture_on_commit/5_route.sdc .../capture_on_commit/6_final.sdc
    cp: cannot stat '.../capture_on_commit/5_route.sdc': No such file or directory

The flow's ``do-6_final.sdc``, added in 403835a without a run, copies ``5_route.sdc``, which
the ECO's variant does not have; trona_dpd_eco_17 had got its ``6_final.sdc`` by hand. From
8506656 the stage copies its own ``6_1_fill.sdc``, and ``make eco-signoff`` ran again in the
clone at that commit (trona_dpd_eco_19); nothing of 1.2 was rebuilt. Its final DEF is the same
file as that of trona_dpd_eco_17, and sign-off read the same figures, to the last digit, as
capture_on_commit_record_3 (capture_on_commit_signoff_5)::

    SIGNOFF PASS trona_dpd-capture_on_commit: 30 passed; not applicable: lock, antenna, rebuilt, faults So the three levels passed in one clean build, but not in one uninterrupted
``make signoff``.

The lock check was not applicable in the clone, which has no lock beside it; the release runs
in the project's own checkout compared it.

Our own scripts on the ECO's database in the same ``make eco-signoff`` (2,528 s in all): final
checks all passed, SCAN PASS through 36 chains, RESET-X PASS, MBIST PASS (27 macros, 3,232
cycles) and flat timing (trona_dpd_flat_11)::

    mode   corner check       WNS         TNS failing  boundary failing
    func   slow   setup      21.8         0.0       0      85.8       0
    func   fast   hold        4.9         0.0       0      14.0       0
    FLAT PASS

``make eco-signoff`` exited with status 0.

After this run, 5811f3a merged two copies of a loop in ``scripts/eco_cones.py``, a stage input
of the ECO. The stage at that commit (trona_dpd_eco_20, in the project's own build) wrote the
same plan and the same final DEF as trona_dpd_eco_17 and trona_dpd_eco_19.
