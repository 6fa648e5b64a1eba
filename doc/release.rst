Trona-DPD releases
==================

Release 1.4
-----------

Release 1.4 is a respin of the top with capture on commit in ``rtl/`` and ``tb/``, the RTL
and bench of release 1.3 (*Trona-DPD integration notes*, section *Late changes*). It also
derives the top's hold margins again (*Trona-DPD budgets*, section *Hold margins*), writes the
partition's views so that the top never reads a boundary check better than flat timing does
(section *Partition views against flat timing*, run record trona_dpd_view_flat_1), and adds
two ECOs to the top's finishing stage, for the partitions' lag and for hold.

Release 1.4 also mends two asynchronous inputs, which changed both levels' RTL. ``test_mbist``
reaches only its synchronizer, every BIST mux follows a register of the synchronized mode
(``mbist_select`` at the partitions), and the output gate stays closed until every sample
whose table reads the BIST leg took has left (*Trona-DPD interface*, section *Sample
stream*). The APB slave takes the core reset through a plain two-flop synchronizer on
``pclk``. At 4173890 each partition trunk of the top ends in a repeater right at the ``clk``
pin, and the hold ECO reads the extraction before the SDC (run record trona_dpd_route_24).
Release 1.4 is signed off by one ``make signoff`` from a clean clone of e54b1b2
(``make_signoff_9``), which built both levels to GDS; its final DEFs are the same files as
those of dpd_phase_route_10 and trona_dpd_route_24.

=================== ============================ ==========================================
Level               Run                          Result
=================== ============================ ==========================================
Partition           dpd_phase_signoff_19         SIGNOFF PASS, 29 checks, lock compared;
                                                 final DEF 1380ffea3f9b
Top                 trona_dpd_signoff_28         SIGNOFF PASS, 30 checks, ``levels``
                                                 included; setup +52.8 ps (SS), hold
                                                 +2.0 ps (FF), port skew 35.1 ps,
                                                 221.7 mW, IR 1.75%; final DEF 3faf28d8583d
Own scripts         make_signoff_9               final checks, scan shift, four-state reset
                                                 and MBIST (3,232 cycles) pass at both
                                                 levels; 1,910 hold buffers at the top
                                                 (goal 2,000); partition lags -10.9 to
                                                 +11.4 ps (aim 12 ps)
Flat timing         trona_dpd_flat_20            FLAT PASS: setup +49.7 ps (SS), hold
                                                 +2.0 ps (FF), no judged boundary check
                                                 better on the views than flat
Release bars        dpd_phase_release_20,        SIGNOFF PASS with ``--release`` at both
                    trona_dpd_release_29         levels, on the same build at d6466cb
Hand-off            make handoff on the same     HANDOFF PASS, 28 files; the GDS files equal
                    build                        those written from trona_dpd_route_24
=================== ============================ ==========================================

The table compares the respin with release 1.3 on the same workload.

================================ ======================== ====================
Figure                           Release 1.3              trona_dpd_route_25
================================ ======================== ====================
Hold buffers at the top          4,386 (1.2)              1,910
Top's cell area                  1,849.4 um2              1,671.0 um2
Block power                      221.7 mW                 221.7 mW
Setup at SS, top                 +21.8 ps                 +52.8 ps
Hold at FF, top, sign-off        +7.1 ps                  +2.0 ps
Port skew, worst corner          41.2 ps                  35.1 ps
Routed wire length, top          253,747 um (1.2)         253,705 um
Partition lag at SS              -0.1 to +19.5 ps (1.2)   -10.1 to +11.4 ps
================================ ======================== ====================

Tag ``v1.4`` marks e54b1b2, the commit that ``make_signoff_9`` built.

Release 1.3
-----------

Release 1.3 is release 1.2 with one ECO on the routed top: capture on commit (*Trona-DPD
interface*, section *Capture*). ``CAPTURE_CTRL`` gains ``ON_COMMIT``, ``STATUS`` gains
``CAPTURE_WAIT`` and ``ID`` reads version 0x02. A capture armed on commit stores from the
output of the first valid cycle after the next coefficient switch, so the firmware captures
the output under a new set from its first sample. ``ARM`` without ``ON_COMMIT`` behaves as in
1.2. The partition is that of 1.2.

The RTL and bench of 1.2 stay in ``rtl/`` and ``tb/``, and ``make`` still builds 1.2's
databases. The change is made by patches in ``eco/capture_on_commit`` and by ``make top-eco``
on the routed top of 1.2 (*Trona-DPD integration notes*, section *Late changes*). The ECO's
top is signed off on its own configuration with the same locked limits.

=================== ============================ ==========================================
Level               Run                          Result
=================== ============================ ==========================================
ECO's top           capture_on_commit_record_3   SIGNOFF PASS, 30 checks, on trona_dpd_eco_17;
                                                 setup +21.8 ps (SS), hold +7.1 ps (FF),
                                                 port skew 41.2 ps at worst, IR 1.75%,
                                                 221.7 mW; frozen against the top of 1.2:
                                                 0 cells moved, 101 added, 56 removed,
                                                 240 nets routed again
ECO's top           capture_on_commit_release_4  SIGNOFF PASS with ``--release``, 31 checks,
                                                 lock compared, against the figures recorded
                                                 from the same database
Own scripts         trona_dpd_eco_17             final checks, scan shift through 36
                                                 chains, four-state reset and MBIST (3,232
                                                 cycles) pass
Flat timing         trona_dpd_flat_11            FLAT PASS: setup +21.8 ps, hold +4.9 ps;
                                                 boundary hold +14.0 ps at worst
Hand-off            make handoff                 HANDOFF PASS, 28 files, 188 s
Clean build         make_signoff_4               1.2 rebuilt with the same final DEFs, SIGNOFF
                                                 PASS at both levels, FLAT PASS; the ECO stage
                                                 stopped twice (fixed in 9d8dcfa and 8506656),
                                                 and ``make eco-signoff`` in the same build
                                                 then passed (capture_on_commit_signoff_5)
Clean build         make_signoff_5               one uninterrupted ``make signoff`` of 237f91d:
                                                 the same three final DEFs, SIGNOFF PASS for
                                                 the partition (29 checks), the top of 1.2 (30)
                                                 and the ECO's top (31, ``frozen`` included),
                                                 lock compared, and every own script passes
ECO, new bench      capture_on_commit_signoff_7  ``make eco-signoff`` at dcc92cc in the same
                                                 build: the same DEF, SIGNOFF PASS with 31
                                                 checks, own scripts pass; HANDOFF PASS
=================== ============================ ==========================================

The ECO adds 97 gates and the four flops of ``u_capture.wait_count``, which join the top's
chains 0 and 1 (237 and 235 flops), and removes 56 gates of 1.2 that drove only the replaced
logic. No hold buffer was needed. Setup fell from +30.8 ps to +21.8 ps on the path of 1.2's
worst setup, whose nets now also drive the ECO's gates, and port skew rose by 0.8 ps.

Tag ``v1.3`` is on 13c2d93, the commit whose ECO stage was signed off with ``--release``. The
commits from there to 237f91d merge a repeated loop of the ECO's plan script and mend
comments and names in its stage; they write the same plan and the same final DEF
(trona_dpd_eco_20 and trona_dpd_eco_21), and make_signoff_5 ran at 237f91d.

Open in 1.3
~~~~~~~~~~~

``signoff/pending`` was empty at 237f91d, and the README of that commit lists the weaknesses
that stood.

Rebuilding 1.3
~~~~~~~~~~~~~~

From a clean checkout of 237f91d, with the tools of its README installed:

.. code-block:: text

   make signoff PHASE_NUM_CORES=8 TOP_NUM_CORES=8
   make handoff

``make signoff`` builds and signs off release 1.2, then applies the ECO and signs off its top.
``make handoff`` writes the ECO's top with the partition of 1.2.

Release 1.2
-----------

Release 1.2 is the same design as 1.1, built and signed off from a clean checkout by one
``make signoff`` (run record make_signoff_3): a 341.28 x 170.64 um top, a 139.968 x 64.8 um
partition placed four times, and 36 scan chains. The databases are built at commit 0e7d7ac;
the commits after it up to the tag change no stage input. The hand-off views come from
dpd_phase_route_6 and trona_dpd_route_13.

=================== ======================= ===============================================
Level               Run                     Result
=================== ======================= ===============================================
``dpd_phase``       dpd_phase_signoff_10    SIGNOFF PASS in ``make signoff``, 28 checks;
                                            setup +65.2 ps (SS), hold +6.7 ps (FF), 53.33%
                                            utilization, 9,069.9 um2 die, 49.8 mW
``dpd_phase``       dpd_phase_release_10    SIGNOFF PASS with ``--release``, 29 checks,
                                            lock compared
``trona_dpd``       trona_dpd_signoff_13    SIGNOFF PASS in ``make signoff``, 29 checks,
                                            ``signoff/pending`` empty; setup +30.8 ps (SS),
                                            hold +6.7 ps (FF), port skew 40.4 ps at worst,
                                            IR 1.75%, 58,236 um2 die, 221.7 mW
``trona_dpd``       trona_dpd_release_13    SIGNOFF PASS with ``--release``, 30 checks,
                                            lock compared, against the figures recorded
                                            from the same databases
Flat timing         trona_dpd_flat_9        FLAT PASS: setup +30.8 ps, hold +4.9 ps;
                                            boundary hold +14.2 ps at worst
Own scripts         make_signoff_3          final checks, scan shift through 36 chains,
                                            four-state reset and MBIST (3,232 cycles) pass
Hand-off            make handoff            HANDOFF PASS, 28 files, 218 s; each mode's SDC
                                            within 0.01 ps of its source
=================== ======================= ===============================================

What changed since 1.1:

- The top's flow repeats exactly at a fixed thread count. The port registers were ordered by
  the text of their handles, an address that differs from run to run, so the port groups and
  everything after them came out differently in each run. They are now ordered by name, and
  the clean build's top has the same final DEF as a separate build of the same commit
  (trona_dpd_route_12).
- Port taps are kept as measured sets. A round moves only the groups without a tap or with a
  register over the limit, and the measured round with the best worst register is rebuilt.
  The pass that ended 53.8 ps off in make_signoff_2 can no longer end worse than it began.
- ``make top-hold-shift`` reads the extracted final database instead of the ECO's, and ``make
  top-clock-arrival`` gives the partitions' clock arrival against the top's registers.

The design, its constraints and the partition are those of 1.1. The top's port clock trunks
and hold buffers differ, and with them its figures: setup +30.8 ps against +42.8 ps in 1.1,
port skew 40.4 ps against 37.6 ps.

Open in 1.2
~~~~~~~~~~~

``signoff/pending`` was empty. Port skew was 3.0 ps inside its limit, set by a port register
behind a clock gate that the flow does not move. The ECO on the routed database was not part
of ``make signoff``.

Rebuilding 1.2
~~~~~~~~~~~~~~

From a clean checkout, with the tools of the README installed:

.. code-block:: text

   make signoff PHASE_NUM_CORES=8 TOP_NUM_CORES=8
   make handoff

``make signoff`` took 7,180 s on 8 threads. Every stage reruns when the hash of its inputs
changes, and both levels repeat exactly at a fixed thread count.

Release 1.1
-----------

Release 1.1 (tag ``v1.1``) is the four-phase predistortion actuator ``trona_dpd`` of one
transmit channel, with
its partition ``dpd_phase`` placed four times, in ASAP7 at 1.152 GHz: a 341.28 x 170.64 um top,
a 139.968 x 64.8 um partition and 36 scan chains. It is built from commit 6f914bc, and its
hand-off views come from the partition of dpd_phase_route_5 (the same database as
dpd_phase_route_4) and the top of trona_dpd_route_11.

Both levels are signed off on these databases:

=================== ======================= ===============================================
Level               Run                     Result
=================== ======================= ===============================================
``dpd_phase``       dpd_phase_release_9     SIGNOFF PASS with ``--release``, 29 checks;
                                            setup +65.2 ps (SS), hold +6.7 ps (FF), 53.33%
                                            utilization, 9,069.9 um2 die, 49.8 mW
``trona_dpd``       trona_dpd_release_11    SIGNOFF PASS with ``--release``; setup +42.8 ps
                                            (SS), hold +9.3 ps (FF), port skew 37.6 ps at
                                            worst, IR 1.75%, 58,236 um2 die, 221.7 mW
Flat timing         trona_dpd_flat_6        FLAT PASS: setup +42.8 ps, hold +0.8 ps
Own scripts         trona_dpd_route_11      final checks, scan shift through 36 chains,
                                            four-state reset and MBIST (3,232 cycles) pass
Hand-off            make handoff            HANDOFF PASS, 28 files
=================== ======================= ===============================================

The run records are ``runs/trona_dpd_route_11.rst`` and ``runs/make_signoff_2.rst``. What
changed since 1.0:

- The top's global-route stage measures each partition's register lag and corrects it with a
  delay stage ahead of the top's tree or pads ahead of a partition's trunk. The port registers
  now include those on APB paths and the scan chains' ends, except those behind a clock gate,
  and their taps are chosen in two passes.
- The top's M7 supply pairs repeat every 5.4 um, and the IR feed table matches the outline.
- Hold repair at global route aims 22 ps over the limit, with 12 ps more at the partitions'
  ``clk`` pins, from the measured shift to extraction and to flat timing.

Open in 1.1
~~~~~~~~~~~

The closing ``make signoff`` from a clean checkout of 6f914bc (make_signoff_2) did not
reproduce the released top. Its clock tree and port taps came out differently, and sign-off
failed on port skew (44.7 ps against 43.4 ps) and on the record band (setup +14.3 ps against
+42.8 ps recorded), while flat timing missed hold by 0.6 ps at FF. These stand in
``signoff/pending``. The top's release run read an empty pending list. The ECO on the routed
database is not part of ``make signoff``.

Rebuilding 1.1
~~~~~~~~~~~~~~

From a clean checkout, with the tools of the README installed:

.. code-block:: text

   make signoff PHASE_NUM_CORES=8 TOP_NUM_CORES=8
   make handoff

``make signoff`` builds the partition to GDS and its views, the top to GDS against them, runs
the sign-off on the partition and then the top, and then our own scripts. It took 7,137 s on
8 threads. Every stage reruns when the hash of its inputs changes. The partition repeats
exactly at a fixed thread count, and the top's clock tree and port taps do not, so a rebuild
can miss the port skew limit by a few ps as make_signoff_2 did.

Release 1.0
-----------

Release 1.0 (tag ``v1.0``, commit e7aa1c6, run record make_signoff_1) was not signed off. The
partition passed (dpd_phase_signoff_8). The top failed on hold (-2.0 ps at FF), port skew
(66.8 ps on three scan chain heads), one M7 spacing violation at the keep-out, IR (2.03%) and
the record, and flat timing missed by 1.7 ps (setup) and 2.0 ps (hold).
