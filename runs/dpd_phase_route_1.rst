dpd_phase_route_1: global route, detailed route and final database
=====================================================================

This run continues from the tree of dpd_phase_cts_1 at commit 07b96dd, on six threads:
``make phase-grt`` (2 minutes 45 seconds), ``make phase-route`` (11 minutes 11 seconds, of
which the detailed router took 634 seconds), ``make phase-final`` (2 minutes, to
``6_final.odb`` and ``6_final.gds``) and the reports ``make phase-route-report`` and
``make phase-final-report`` (40 seconds each).

Global route
------------

The stock global route stage repairs setup and hold on its own parasitics against
``4_cts.sdc``, whose port budgets keep the reference pin chosen after the tree. Routing
converged without overflow after five extra iterations::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              208976         65560           31.37%             0 /  0 /  0
    M3              274971         77012           28.01%             0 /  0 /  0
    M4              213175         33126           15.54%             0 /  0 /  0
    M5              201930          9406            4.66%             0 /  0 /  0
    Total           899052        185104           20.59%             0 /  0 /  0

On global route parasitics the slow corner started at -89.9 ps on 605 endpoints, the
worst of them table inputs (``wdata_in``, ``raddr_in``, ``wmask_in``). Repair brought it to +1.6 ps, short of the 10 ps
margin on 9 endpoints (``RSZ-0062``), and added 17 hold buffers. With no overflow and setup
met, we started detailed routing.

Detailed route
--------------

The router needed seven iterations (4,091, 356, 148, 2, 1, 1 and then 0 violations) and
used M2 to M5 only. Antenna checks found no net and no pin violation. The stock final report gives
a worst slack of +6.26 ps and no slew or capacitance violation.

The figures below come from ``report_routed.tcl``, which extracts with the kit's rules and
reads the SPEF once for each corner. The final database gives the same figures as the routed
one.

==========================  ============  ============  =====================
figure                      after tree    global route  detailed route, final
==========================  ============  ============  =====================
setup WNS, slow             +10.5 ps      +1.5 ps       +6.3 ps
setup WNS, fast             +127.9 ps     +94.5 ps      +111.3 ps
setup TNS, both corners     0             0             0
hold WNS, slow              +26.3 ps      +21.2 ps      +18.0 ps
hold WNS, fast              +10.0 ps      +10.0 ps      +7.6 ps
hold TNS, both corners      0             0             0
insertion, slow / fast      207 / 119 ps  217 / 126 ps  190 / 112 ps
register skew, slow / fast  23.8 / 17.6   28.4 / 22.3   20.0 / 16.7 ps
macro lead, slow            41 to 52 ps   37 to 56 ps   38 to 46 ps
macro lead, fast            23 to 29 ps   18 to 33 ps   20 to 28 ps
standard cells              22,310        22,364        22,364
hold buffers                1,059         1,076         1,076
cells and macros            4,696 um2     4,707 um2     4,707 um2
utilization                 50.8%         50.9%         50.9%
global route overflow       not routed    0             0
router violations           not routed    not routed    0
==========================  ============  ============  =====================

Utilization counts cells and macros over the core and leaves fillers and decaps out. It ends
at 50.9%, about 2 points under the 53% that the outline was sized for, because the 250 um2
reserved for hold buffers at the macro inputs was not needed. The 1,076 hold buffers (BUFx2,
0.27 x 0.27 um) cover 78 um2.

The worst routed setup path is again ``test_mbist`` into a table write input. Its last wire
into the macro pin has a slew of 193 ps::

    Startpoint: test_mbist (input port clocked by clk)
    Endpoint: tap2.u_tap2_gain/u_macro
     4   42.4   49.2   21.6  838.6 v place2589/Y (BUFx6f_ASAP7_75t_SL)
                  192.9   85.5  924.1 v tap2.u_tap2_gain/u_macro/wdata_in[46] (fakeregfile_64x64)
                                6.3   slack (MET)

The worst fast-corner hold path is a scan shift from
``multiply_stage[2].u_multiply/real_carry_q[24]`` into ``u_tap_sum/total_imag[35]/SI`` at
+7.6 ps. More lines are in ``runs/excerpts/dpd_phase_route_1_report.txt``.

Not checked
-----------

The fast-corner hold of +7.6 ps is under the 10 ps margin. With the 4 to 6 ps that a flat top
can lose, it may come close to zero there. No sign-off run was made on the routed database,
so the mode SDCs (func, shift, mbist), the clock-pin slew limit, port skew and IR drop were
not checked. Sign-off holds the registers on port paths within a window of the mean clock
arrival (for ASAP7, 5% of the period or 30 ps). The macros sit on port paths 38 to 46 ps ahead
at the slow corner, so that check may flag them. The timing
views in ``build/dpd_phase/views`` still come from the placed database with ideal clocks, so
the top must not read hold from them yet. ``make phase-drc`` (the platform's KLayout deck on
the GDS) was stopped after 15 minutes, still in the ACTIVE width rules near line 186 of 561
while other DRC jobs shared the machine, so there is no DRC count from the GDS and the target
has not yet been seen to finish. The count of 0 is the detailed router's own. LVS was not run.
