Trona-DPD release 1.0
=====================

Release 1.0 is the first Trona-DPD that chip integration and the test team receive. It is the
four-phase predistortion actuator ``trona_dpd`` of one transmit channel, with its partition
``dpd_phase`` placed four times, in ASAP7 at 1.152 GHz. The design has a 341.28 x 170.64 um
top, a 139.968 x 64.8 um partition and 36 scan chains.

This draft gives the state of the last runs. Those runs were built on the earlier outlines
(350 x 175 um and 139.968 x 67.5 um) with 26 scan chains, and the runs of the release's own
build will replace every figure below.

Contents
--------

=============================== ==============================================================
Item                            Where
=============================== ==============================================================
RTL and its package             ``rtl/``
Testbench and memory models     ``tb/``, with the reference model in ``model/``
Constraints by mode             ``constraints/``
Flow and its hooks              ``flow/``, ``Makefile``
Our own checks and simulations  ``scripts/``, ``tests/``
Sign-off configuration          ``signoff/``, with the open items in ``signoff/pending``
Run records                     ``runs/``
Documents                       ``doc/``: specification, interface, budgets, integration
                                notes, scan and MBIST description, design review and this
                                page
Hand-off views                  ``build/handoff``, written by ``make handoff``: GDS, DEF, LEF,
                                Liberty at SS, TT and FF, netlists, chain file, SDC and a
                                SHA-1 manifest
=============================== ==============================================================

What the views are and what they lack is in *Integration notes*, section *Views*.

State
-----

.. list-table::
   :header-rows: 1
   :widths: 34 28 24 14

   * - Check
     - Result
     - Run
     - Commit
   * - Sign-off of ``dpd_phase``
     - SIGNOFF PASS, 27 checks
     - dpd_phase_signoff_6
     - 8b783c6
   * - Sign-off of ``trona_dpd``
     - SIGNOFF OPEN, 27 checks passed, slack and clocks open
     - trona_dpd_signoff_6
     - f2fcc89
   * - Flat timing of both levels
     - FLAT FAIL on one path
     - trona_dpd_flat_3
     - f2fcc89
   * - Target checks (``make phase-final-checks``, ``make top-final-checks``)
     - pass
     - dpd_phase_route_2, trona_dpd_route_6
     - 08f49a5, f2fcc89
   * - Scan shift and four-state reset simulations (``make phase-gatesim``, ``make top-gatesim``)
     - pass on every chain
     - dpd_phase_route_2, trona_dpd_route_6
     - 08f49a5, f2fcc89
   * - MBIST on the gate netlists (``make top-mbist-gatesim``)
     - pass, all 27 memories
     - trona_dpd_route_6
     - f2fcc89

The partition's database is that of commit 6a9517e, which rebuilt ``dpd_phase`` from its clock
tree with views byte for byte those of dpd_phase_route_2 (commit 08f49a5), and its sign-off ran
at 8b783c6. The top's figures all come from commit f2fcc89. The design is not signed off,
because the top is open.

Open items
----------

Each stands in ``signoff/pending`` with its figure.

.. list-table::
   :header-rows: 1
   :widths: 22 56 22

   * - Row
     - Figure and cause
     - Run
   * - ``trona_dpd:slack``
     - Hold misses by 1.9 ps at the fast corner in every mode on one scan path,
       ``u_capture.east_data[33]`` to ``u_output_stage.out_data[37]/SI``. Its capture
       register hangs on a port-register trunk that extraction reads later than global route.
     - trona_dpd_signoff_6
   * - ``trona_dpd:clocks``
     - 40 output registers at the east end of the spine stand up to 72.1 ps (SS) and 52.5 ps
       (FF) after the mean register arrival, against 43.4 ps. Their trunks run through the
       channel between the keep-out and the east partitions.
     - trona_dpd_signoff_6
   * - ``flat_timing``
     - The same scan path misses hold by 1.9 ps at the fast corner. Every partition-boundary
       path closes (*Trona-DPD budgets*, section *Boundary slack in flat timing*).
     - trona_dpd_flat_3
   * - ``utilization_dpd_phase``
     - 51.0% against the specification's 53% on the 139.968 x 67.5 um outline. The
       139.968 x 64.8 um outline of this release is sized for 53%.
     - dpd_phase_route_2
   * - ``limit_cells_dpd_phase``
     - The locked planned size (48,000 cells) is twice the specification's 24,000.
       Synthesis gives 24,205.
     - dpd_phase_signoff_3
   * - ``limit_cells_trona_dpd``
     - The locked planned size (34,000 cells) is twice the specification's 17,000 of the
       top's own. Synthesis gives 8,692.
     - trona_dpd_signoff_1

What was not run or is only partly checked:

- Sign-off checks DRC on a sample of 10 um windows, 126 of 630 at the top and 36 of 98 in the
  partition, and judged no marker in them.
- The hold ECO stage (``make top-eco``) is not part of the build, because its full reroute
  moved fast hold from -3.0 to -5.1 ps on its last trial (trona_dpd_eco_1).
- Every figure that rests on the typical-only memory views is an estimate, as listed in
  *Integration notes*, section *Estimates*.
- No at-speed capture mode is timed, so the design offers stuck-at patterns only.

Rebuilding
----------

From a clean checkout, with the tools of the README installed:

.. code-block:: text

   make signoff PHASE_NUM_CORES=8 TOP_NUM_CORES=8
   make handoff

``make signoff`` builds the partition to GDS and its views, the top to GDS against them, runs
the sign-off on the partition and then the top, and then our own scripts: the target checks
of both levels, the scan shift and four-state reset simulations, MBIST on the gate netlists
and flat timing. It takes several hours. Every stage reruns when the hash of its inputs
changes, and a run repeats exactly at a fixed thread count. ``make handoff`` then writes the
views of the top, one corner a session, and collects both levels' views in ``build/handoff``.
