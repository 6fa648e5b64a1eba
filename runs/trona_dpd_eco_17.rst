trona_dpd_eco_6 to trona_dpd_eco_17: the capture-on-commit ECO on the routed top of release 1.2
================================================================================================

All runs took the final top database of make_signoff_3 (trona_dpd_route_13, the layout of
release 1.2) and the patched RTL of ``eco/capture_on_commit`` (made by ``make eco-sources``),
at 8 threads unless noted. The stage is ``make top-eco``: it synthesizes the patched RTL into
the flow variant ``capture_on_commit``, compares the patched netlist with the released one
(``scripts/eco_cones.py``), edits the routed database (``flow/trona_dpd/eco_patch.tcl``),
repairs the checker's violations (``eco_repair.tcl``) and writes the final report and GDS.

Why the ECO of release 1.1 failed
---------------------------------

The hold ECO of trona_dpd_route_9 left 13,533 routing violations and two wire ends missing
from the GDS (trona_dpd_signoff_9). Its script extracted parasitics for its own report before
it wrote the database, and ``extract_parasitics`` rewrites every wire. On the final database
of trona_dpd_route_13, a session that only counted wire items before and after extraction
read::

    before: 606577 items, 20866 rectangles (the router's patches)
    after:  111839 items, 0 rectangles
    net _00000_: 76 items before, 13 after

ORFS's own final report writes the database before it extracts, so 1.2 was not affected. The
ECO stage now reads the start's SPEF instead of extracting, and writes its database before
any extraction.

The patch as netlist changes
----------------------------

The changed registers are found by function, not by structure, because the flat synthesis
restructures logic far from the change. A structural comparison of the two netlists
flagged 524 register inputs in every module of the top (3,043 gates to copy). Random
simulation of both netlists with shared register, port and constant values found 14, and
missed ``response_rdata[8]`` and ``[9]``, whose change shows only when the address selects
``STATUS`` or ``ID``. So every register input and every reused signal that simulation calls
equal is then proved equal by SAT (Yosys ``sat`` on a miter, six parts in parallel), and each
counterexample becomes 64 more samples. Three rounds gave the plan (``plan.txt``)::

    eco_cones: round 0: 14 changed roots, 63 gates, 3847 pairs, 6 counterexamples
    eco_cones: round 1: 17 changed roots, 87 gates, 3870 pairs, 2 counterexamples
    eco_cones: round 2: 19 changed roots, 97 gates, 3890 pairs, 0 counterexamples

The 19 changed register inputs are exactly those that the RTL change reaches:
``u_capture.armed``, ``count[9:0]``, ``write_pending`` (the east valid), the four new
``wait_count`` registers, ``u_core_regs.irq_status[1]`` (``CAPTURE_DONE``) and
``response_rdata[8]`` and ``[9]`` (``CAPTURE_WAIT`` and the version). The other 3,890 register
inputs and reused signals were proved unchanged. The plan adds 97 gates and 4 registers, and
56 gates of release 1.2 (hold buffers among them) drove only the replaced cones and are swept.

Placement and routing
---------------------

=================  ===========================================  ============================
run                change                                       outcome
=================  ===========================================  ============================
trona_dpd_eco_6    a test patch (the ID version alone), wires   0 violations, but 1,116 other
                   within 1 um of new cells routed again        nets routed again
trona_dpd_eco_7    the real plan, legalizer placement, only     14 M2 shorts left after 7
                   changed nets routed, 64 router iterations    iterations, stopped
trona_dpd_eco_8    10 router iterations, then the violations'   11 M2 shorts between new nets
                   nets routed again in the same session        and held wires over new cells;
                                                                the second route stopped on
                                                                DRT-0218
trona_dpd_eco_9    nets with M1 or M2 wires over new cells      248 more nets (457), 733
                   routed again                                 violations at first; stopped
trona_dpd_eco_10   new cells only in free row stretches (no     215 nets, 0 violations, 4.5
                   cell, no M1 or M2 wire over them)            minutes
trona_dpd_eco_11   ``make top-eco``, hold buffers to 22 ps      setup -109.4 ps at SS and 4
                   from an estimate without the new wires       corner-spacing violations in
                                                                sign-off
trona_dpd_eco_12   a setup guard on the same estimate           superseded before sign-off
trona_dpd_eco_13   the checker over the routed area, and a      1,980 violations in the
                   second route in the same session             second route: stopped
trona_dpd_eco_14   the repair in sessions of their own          stopped for eco_15's change
trona_dpd_eco_15   every net estimated from the placement       the start's hold 84 ps off at
                                                                ``response_rdata[8]``, and the
                                                                stage stopped on EST-0104
trona_dpd_eco_16   the new nets loaded with their bounding      no hold buffer needed; 181
                   box's wire, SPEF for the rest                nets, then 3 repair rounds
trona_dpd_eco_17   the same stage again (the files of eco_16    the same figures as eco_16
                   were removed by a rebuild)
=================  ===========================================  ============================

In trona_dpd_eco_7 and eco_8 the router could not move the held wires that ran over the new
cells on M2, and shorted the new nets' pin access to them::

    violation type: Short
        srcs: net:staging_rdata\[2\] net:eco_net_55
        bbox = (34.5190, 68.7600) - (34.6190, 68.7780) on Layer M2

Routing those wires again (eco_9) breaks the rule that every other net keeps its wires, so
the new cells now go only where no cell stands and no other net has a wire on M1 or M2
(``flow/common/eco_place.tcl``). The farthest cell stands 12.2 um from the mean of the cells
it connects to, and the router left no violation.

Sign-off on trona_dpd_eco_11 then found setup at -109.4 ps on ``u_core_regs.irq_status[1]``
behind five hold buffers (217 ps), which an estimate with the new nets at zero wire had put at
+205 ps. Estimating every net from the placement (eco_15) put the start's own hold 84 ps off,
because its clock nets lose their extracted parasitics. The stage now keeps the start's SPEF
and gives each new net the wire capacitance of its pins' bounding box, with a fifth more for
detours. With that load no endpoint needed a hold buffer.

Sign-off's checker also found four corner-spacing violations between routed and held wires
in eco_11, which the router does not see while it holds the other nets as special wires. The
stage now runs the checker over the routed nets' area, and routes the nets of each violation
that involves a routed net again, held neighbours too, in a session of its own: a second
detailed route in the first session read stale data (eco_13). In eco_16 the first round took
9 nets and cleared them. Rounds 2 and 3 routed ``net5407`` again for a single-net
end-of-line marker that came back each time; sign-off's routing check, which leaves out such
markers at the checker's tile edges, passed.

The hold ECO of release 1.1 (``flow/common/eco_hold.tcl``) is gone: its hold repair and held
routing live on in ``eco_patch.tcl`` and ``flow/common/eco_route.tcl``. The run of
trona_dpd_eco_17 was made before the stage copied ``6_1_fill.sdc`` to ``6_final.sdc``
(403835a), so that file was copied by hand before the final checks read it.

Result
------

Sign-off on trona_dpd_eco_17 (capture_on_commit_record_3, commit 4b42546 with the database
of c0a1998)::

    PASS  frozen       10 of 10 items passed, 53 s
            note: placement: frozen.except allows 56 changes
            note: clock_tree: frozen.except allows 4 changes
    SIGNOFF PASS trona_dpd-capture_on_commit: 30 passed; not applicable: antenna, rebuilt, faults, record

=====================  ===========================  ===========================
figure                 release 1.2                  ECO (trona_dpd_eco_17)
                       (trona_dpd_signoff_13)       (capture_on_commit_record_3)
=====================  ===========================  ===========================
cells added, moved     (start)                      101 added (97 gates, 4 flops),
                                                    0 moved, 56 removed
nets routed again      (start)                      240 by sign-off's count
setup, SS              +30.8 ps                     +21.8 ps (same path,
                                                    ``addr[0]`` to
                                                    ``response_rdata[14]``)
setup, FF              not recorded                 +198.1 ps
hold, FF               +6.7 ps                      +7.1 ps
hold, SS               not recorded                 +33.2 ps
port skew SS, TT, FF   35.4, 39.2, 40.4 ps          36.4, 40.0, 41.2 ps
                                                    (limit 43.4 ps)
IR drop                1.75%                        1.75%
routing violations     0                            0
DRC, LVS               pass                         pass
chains (top)           8 x 234                      237, 235, 6 x 234; 36 chains
                                                    4.7% apart
power                  221.7 mW                     221.7 mW
=====================  ===========================  ===========================

Our own scripts on trona_dpd_eco_17: final checks all pass (SLVT 9.7%, read depth 6, chains
4.7% apart), scan shift through all 36 chains (SCAN PASS), four-state reset (RESET-X PASS)
and MBIST of 27 macros in 3,232 cycles (MBIST PASS). Flat timing was not run on this database;
it runs in ``make signoff`` (run record make_signoff_4).
