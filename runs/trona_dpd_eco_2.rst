trona_dpd_eco_2: incremental hold ECO on a copy of trona_dpd_route_6
====================================================================

The hold ECO script (``flow/common/eco_hold.tcl``, commit 2383b5a) ran through ORFS's ``run``
target as the variant eco, on a copy of the final database of trona_dpd_route_6, with a 15 ps
margin and four threads. The slack before the change was read from sign-off's extraction of
trona_dpd_signoff_6, one SPEF for each corner (``ECO_SPEF_DIR``). The slack after it comes from
the script's own extraction with the same OpenRCX rules, which gave the same file as sign-off's
for the unchanged database, apart from its date line.

Why the router failed
---------------------

Incremental global routing is not the cause. On the freshly read database,
``global_route -start_incremental`` and ``-end_incremental`` without an edit rewrote no guide,
and with one buffer inserted they routed 2 nets, rewrote the guides of one existing net and
took down only that net's wire. Every other net kept its wire and the guides of the original
global route.

The detailed router fails on the routed database even with no edit at all. The smallest case is
``read_db 6_final.odb`` followed by ``detailed_route -droute_end_iter 3``. The router reads all
118,148 guides, assigns tracks for every net, sweeps the whole die in each pass (10.5 minutes a
pass at four threads, 14 GB) and then reports spacing errors in wiring that its own run left
clean::

    [INFO DRT-0199]   Number of violations = 80.
    Viol/Layer          M1     M2
    Metal Spacing       31     49
    ...
    [ERROR DRT-1231] Pin u_apb_slave.request_wdata\[28\]$_DFFE_PP_/SE does not have access point

All 80 markers lie between clock tree nets, which carry the double-spacing rule, and the VDD
and VSS rails. The wired nets are kept as routed in the first passes, but in the third pass the
router rips up nets beside its markers and stops on a pin that it gave no access point. With one
net's wire taken down, the same run ended the same way after 22 minutes (84 markers). This is a
fault of the installed router (OpenROAD 26Q2). The earlier ``checkConnectivity break`` on
apb_pwdata[13] (trona_dpd_eco_1, with 32 changed nets) was not reproduced here, but it too
broke a net that the ECO had not touched.

Fix
---

The stage now buffers only the endpoints under 0 ps, inserting BUFx2 cells at the endpoint's
cell until the estimated worst hold reaches the margin. Every existing cell is locked, so
detailed placement moves only the new buffers. Incremental global routing then gives guides to
the changed nets alone. For detailed routing, every unchanged net is shown to the router as a
special net that holds copies of its shapes. Its own wire is detached, its guides are set aside
and its cell pins are disconnected, and all of it is restored after routing. The script stops
if any held wire differs afterwards, or if a changed net is left open or with a violation.

Three more router faults were met on the way. Special nets that keep their guides stop it with
DRT-0218. With the pins of special signal nets still connected, it crashes while writing access
points (SIGSEGV in ``dbITerm::setAccessPoint``). It also clears the wire of every net it reads,
special nets included, which the held-wire check caught on the first full run::

    [ERROR FLW-0819] eco_hold: 12550 held nets changed in routing: _00000_ _00001_ ...

The run itself::

    [INFO FLW-0814] eco_hold: u_output_stage.out_data[37]$_SDFF_PN0_/SI, 2 buffers, estimated hold 20.5 ps
    [INFO FLW-0816] eco_hold: 3 nets to route: net5616 hold_eco_net6279 hold_eco_net6280
    [INFO FLW-0817] eco_hold: 12550 nets held as special
    [INFO FLW-0818] eco_hold: detailed route left 0 violations
    [INFO FLW-0821] eco_hold: u_output_stage.out_data[37]$_SDFF_PN0_/SI, extracted hold 21.2 ps

The two buffers moved at most 0.5 um in legalisation. The router had one short on M2 after its
first pass and none after the second, in 8 s. The whole stage took 62 s.

Results
-------

=================================  ==========  ==========
Figure                             Before      After
=================================  ==========  ==========
slow setup WNS                     9.3 ps      9.3 ps
slow hold WNS                      13.9 ps     13.9 ps
fast setup WNS                     177.7 ps    177.7 ps
fast hold WNS                      -1.9 ps     1.9 ps
fast hold failing endpoints        1           0
hold of out_data[37]/SI (fast)     -1.9 ps     21.2 ps
nets routed again                  n/a         3
standard cells                     11,932      11,934
utilization                        70.4%       70.4%
=================================  ==========  ==========

Every other figure that report_corners.tcl prints, the clock arrivals included, is unchanged.
The fast hold WNS of 1.9 ps after the change is another endpoint, which the stage leaves alone
because it does not fail.

Not checked
-----------

- The final report, GDS and sign-off were not run on the result, so DRC, LVS, antennas and the
  other modes (shift and MBIST) are not judged.
- The router saw the held clock nets without their double-spacing rule, and whether the
  18,354 patch rectangles in the held wires were among the copied shapes was not verified.
- The database grew from 46.7 to 54.1 MB, which was not explained.
- The top-eco rule passes no ``ECO_SPEF_DIR``, so there the slack before the change comes from
  the script's own extraction. It also still runs openroad with six threads.
