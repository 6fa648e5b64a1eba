Trona-DPD release 1.0
=====================

Release 1.0 is the first Trona-DPD that chip integration and the test team receive. It is the
four-phase predistortion actuator ``trona_dpd`` of one transmit channel, with its partition
``dpd_phase`` placed four times, in ASAP7 at 1.152 GHz. The design has a 341.28 x 170.64 um
top, a 139.968 x 64.8 um partition and 36 scan chains.

The figures below come from one ``make signoff`` from a clean checkout of commit e7aa1c6
(run record make_signoff_1, 6,662 s on 8 threads). Release 1.0 is not signed off.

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

=================== ======================= ===============================================
Level               Run                     Result
=================== ======================= ===============================================
``dpd_phase``       dpd_phase_signoff_8     SIGNOFF PASS, 28 checks; setup +65.2 ps (SS),
                                            hold +6.7 ps (FF), 53.33% utilization,
                                            9,069.9 um2 die
``trona_dpd``       trona_dpd_signoff_8     SIGNOFF FAIL, 24 checks passed; setup +28.0 ps
                                            (SS), hold -2.0 ps (FF), 58,236 um2 die,
                                            221.3 mW
Flat timing         trona_dpd_flat_4        FLAT FAIL: setup -1.7 ps (SS), hold -2.0 ps (FF)
Own scripts         make_signoff_1          final checks, scan shift through 36 chains,
                                            four-state reset and MBIST (3,232 cycles) pass
=================== ======================= ===============================================

Open items
----------

Each stands in ``signoff/pending`` with its figure and cause:

- hold at FF misses by 2.0 ps on one scan hop (``u_commit.guarding`` to
  ``u_capture.count[9]/SI``); the incremental hold ECO (trona_dpd_eco_2) mended a miss of the
  same kind on the earlier top but is not yet a stage of ``make signoff``;
- port skew of 66.8 ps on three APB-side port registers (``u_core_regs.wdata``) against
  43.4 ps; the 40 east output registers, 72.1 ps late in the earlier top, now pass;
- one M7 spacing violation at the keep-out's lower edge;
- static IR drop of 2.03% against 2% on the smaller outline;
- the top's recorded figures belong to the earlier outline;
- flat timing misses by 1.7 ps (setup, a ``u_phase3`` boundary path) and 2.0 ps (hold, the
  top's scan path).

``signoff run --release`` was not run on these databases, for lack of time in the session
that built them.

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
