make_signoff_3: the closing build from a clean checkout passes at both levels
==============================================================================

``make signoff`` ran as one command on a fresh clone of 0e7d7ac with an empty ``build/``, at 8
threads at both levels (the Makefile's defaults). It took 7,180 s (1:59:40) and exited with
status 0.

While the top's global-route stage ran, the clone was fast-forwarded to 0684035, which empties
``signoff/pending`` and adds the run rows of the trials before it. No stage input changed: the
commits between them touch ``README.md``, ``runs/``, ``signoff/pending``, ``scripts/`` files that
no stage reads and the ``top-hold-shift`` target. Without it the top's sign-off would have
failed on the three pending rows, because nothing failed under them any more.

A first start at c595c2c was stopped during the partition build, when the global-route stage
of the same commit stopped on a trunk name in use (trona_dpd_grt_2, fixed in 0e7d7ac).

==========================  ==========================================================
step                        result
==========================  ==========================================================
dpd_phase                   dpd_phase_route_6: its views are byte-identical to those
                            of dpd_phase_route_5
signoff, dpd_phase          SIGNOFF PASS, 28 passed (dpd_phase_signoff_10)
trona_dpd                   trona_dpd_route_13, no router violation; the same final
                            DEF and netlist as trona_dpd_route_12
signoff, trona_dpd          SIGNOFF PASS, 29 passed, ``signoff/pending`` empty
                            (trona_dpd_signoff_13)
final checks, both levels   all passed
scan shift, reset-X         SCAN PASS (7 partition chains; 36 chains through the top)
                            and RESET-X PASS at both levels
MBIST on the netlists       MBIST PASS, 27 macros, 3,232 core cycles
flat-timing                 FLAT PASS in 401 s (trona_dpd_flat_9)
==========================  ==========================================================

The lock check was not applicable in the clone, which has no lock beside it; the release runs
below compared it.

Figures
-------

==================  ======================================  ======================================
figure              dpd_phase (dpd_phase_signoff_10)        trona_dpd (trona_dpd_signoff_13)
==================  ======================================  ======================================
setup, SS           +65.2 ps                                +30.8 ps
hold, FF            +6.7 ps                                 +6.7 ps
port skew, clk      15.0 ps                                 35.4 ps (SS), 39.2 ps (TT),
                                                            40.4 ps (FF) against 43.4 ps
clock slew, TT      50.8 ps                                 33.3 ps
IR drop             0.59%                                   1.75%
routing, DRC        0 violations                            0 violations
power               49.8 mW                                 221.7 mW
record              equal to the recorded figures           setup +30.8 against +42.8 recorded,
                                                            hold +6.7 against +9.3, within the
                                                            17.4 ps band
==================  ======================================  ======================================

Repeatability
-------------

The stages were compared with the separate build of the same commit, trona_dpd_route_12, and
with the released build of 1.1:

- the top's placement equals that of trona_dpd_route_10 and trona_dpd_route_11 byte for byte;
- the tree stage's ``4_1_cts.odb`` equals that of trona_dpd_cts_4 and of trona_dpd_route_12;
- the global-route stage printed the same rounds and wrote the same guides, hold table and SDC
  as trona_dpd_route_12, and the final DEF and netlist are the same files. The global-route and
  routing database files and the SPEF differ in their bytes; the SPEF's header carries the
  date, and a DEF written from either global-route database is the same file. What else
  differs in the databases was not looked into.

Afterwards
----------

From the project's root, with ``build/`` pointed at this run's build folder:

- ``signoff run --record`` wrote the top's figures to ``runs/signoff.csv``
  (trona_dpd_record_13, committed in ccf913c): setup +30.8 ps against +42.8 ps before, hold
  +6.7 ps against +9.3 ps.
- ``signoff run --release`` passed at both levels with the lock compared: dpd_phase_release_10
  (29 checks) and trona_dpd_release_13 (30 checks, record equal to trona_dpd_record_13).
- ``make handoff``: HANDOFF PASS, 28 files in 218 s, each mode's SDC within 0.01 ps of its
  source.
- ``make top-clock-arrival`` and ``make top-hold-shift`` gave the figures in *Trona-DPD
  budgets* and in run record trona_dpd_route_12 again.
