trona_dpd_route_24: a repeater at each partition clk pin, and the hold ECO on sign-off's budgets
================================================================================================

In trona_dpd_route_21 the partitions' registers stood -11.6 to +13.3 ps from the top's at SS
and -12.8 to +16.9 ps at FF, against the 12 ps aim of *Trona-DPD budgets*, and no single delay
stage ahead of the top's tree could bring all four in. The clock paths to a partition input,
read with ``report_checks -format full_clock_expanded`` on its final SPEF, showed why:

=========== ============== ============== ================== =========================
Copy        Slew at clk,   Wire delay of  Last segment,      Wire of the last segment
            SS             last segment   distance           (global route, routed)
=========== ============== ============== ================== =========================
u_phase0    86.0 ps        23.8 ps        72 um              71 um on M4
u_phase1    203.6 ps       61.0 ps        74 um              148 um, 121 um on M2, M3
u_phase2    69.2 ps        18.4 ps        62 um              66 um, 60 um on M4
u_phase3    162.1 ps       48.0 ps        68 um              200 um on M4 to M7
=========== ============== ============== ================== =========================

Global routing keeps clock nets on the clock layers (M4 and up) only where they drive other
clock buffers; a net into a register's or a partition's clock pin is routed as a signal. The
last segments into ``u_phase1`` and ``u_phase3`` run beside the thermal keep-out, where the
spine's signals crowd the gaps, and were detoured. A fresh ``global_route`` of the same tree
database, with and without the clock layers set again in the session, gave the same
detours. The wire delay does not scale with the corner as the top's buffered tree does, so
those two copies trailed 28 and 17 ps more at FF than at SS.

Change 1, in ``cts_balance.tcl``: each trunk now ends in a repeater on the spine edge right
below the partition's ``clk`` pin, so that the signal-routed stub is about 1.5 um long.
trona_dpd_route_23 built the top again from its tree stage on a copy of trona_dpd_route_22's
build. At global route the FF lags stood within 17.5 ps of each other (47.0 ps in
trona_dpd_route_22), and at the end the lags were -9.2 to +11.6 ps at SS and -11.0 to +3.7 ps
at FF with 1,827 hold buffers. But sign-off (trona_dpd_signoff_24) failed hold on input
ports: -14.2 ps at FF on 46 endpoints (``in_data[81]`` into
``u_input_stage.input_samples[81]``) and -18.2 ps at SS on 12 (``test_si[3]``), which the hold
ECO had passed. The repair at global route had also stopped with 62 hold misses at FF
(RSZ-0064), and the port registers' clocks stood up to 28.8 ps from the mean on the global
routes.

The port budgets count from the register nearest the mean clock arrival, which the SDC
chooses when it is sourced. The hold ECO sourced the SDC before it read the SPEF, so it chose
that register without parasitics, and sign-off, which reads the SPEF first, chose another.
Change 2, in ``hold_eco.tcl``: the SPEF is read before the SDC and again after it.
trona_dpd_route_24 ran the final stage of trona_dpd_route_23 again with it:

Passes of the hold ECO::

  pass 1: 156 endpoints under 2 ps, 217 buffers  (start: fast hold -57.2 ps, 131 failing)
  pass 2:   3 endpoints under 2 ps,   3 buffers  (start: fast hold  +1.5 ps)
  pass 3:   0 endpoints under 2 ps               (start: fast hold  +2.0 ps)

================================ =================== ===================
Figure                           trona_dpd_route_21  trona_dpd_route_24
================================ =================== ===================
Setup at SS, sign-off            +71.3 ps            +52.8 ps
Hold at FF, sign-off             +2.0 ps             +2.0 ps
Port skew, worst corner          42.6 ps             35.1 ps
Clock slew at TT                 28.2 ps             25.2 ps
Hold buffers at the top          2,093               1,910
Partition lags at SS             -11.6 to +13.3 ps   -10.1 to +11.4 ps
Partition lags at FF             -12.8 to +16.9 ps   -10.9 to +3.7 ps
Slew at the clk pins, SS         69.2 to 203.6 ps    17.4 to 20.1 ps
Flat timing, views against flat  1.5 ps optimistic   none optimistic
Top's cell area                  1,682.6 um2         1,671.0 um2
Routed wire length, top          261,132 um          253,705 um
Block power                      221.6 mW            221.7 mW
================================ =================== ===================

The final DEF is 3faf28d8583d. Sign-off of this database without ``--record``
(trona_dpd_signoff_25) failed only ``record``, since setup and wire length moved out of the
bands of trona_dpd_route_21's recorded figures. Flat timing (trona_dpd_flat_19) passes, with
the views reading no judged boundary check better than flat timing. Final checks, scan shift
through all 36 chains, four-state reset and MBIST (3,232 cycles) pass on its netlists.

Setup at SS fell from +71.3 to +52.8 ps. The worst path is now the output port
``out_data[30]`` from its register, against the 434 ps budget outside, through three buffers
that the repair at global route put in for hold; in trona_dpd_route_21 it was
``u_mbist.select`` into ``u_capture1.u_macro``. The partition itself and the top's synthesis,
floorplan and placement are those of trona_dpd_route_22.
