trona_dpd_route_21: the hold ECO on each new extraction
=======================================================

The top of ``make_signoff_8`` (trona_dpd_route_20) missed hold by 4.2 ps at FF on 16 tap bus
inputs of ``u_phase0``. Its single hold ECO pass had read those endpoints above its 2 ps
margin, and the final report after the ECO's own reroutes and repair rounds put the worst of
them at -9.6 ps. 8a6970a runs the hold ECO again on each new final report's extraction, at
most three passes, and 7053004 makes ``rules.mk`` an input of the final stage's hash, so that a
change of the ECO order reruns it. This run repeated only the final stage of trona_dpd_route_20
on a copy of its build.

Passes of the hold ECO::

  pass 1: 141 endpoints under 2 ps, 201 buffers  (start: fast hold -27.8 ps, 113 failing)
  pass 2:  28 endpoints under 2 ps,  28 buffers  (start: fast hold  -4.2 ps,  18 failing)
  pass 3:  16 endpoints under 2 ps,  16 buffers  (start: fast hold  -2.8 ps,   3 failing)

The final DEF is c591bb2b3767. trona_dpd_route_22 then built the top from synthesis at
af75ef7, whose SDC gives ``rst_n`` and ``presetn`` an arrival, and wrote a byte-identical
routed database and the same final DEF. Only the GDS header's date differs.

================================ =================== ===================
Figure                           trona_dpd_route_20  trona_dpd_route_21
================================ =================== ===================
Setup at SS, sign-off            +73.2 ps            +71.3 ps
Hold at FF, sign-off             -4.2 ps             +2.0 ps
Hold buffers at the top          2,049               2,093
Flat timing, hold at FF          -1.5 ps             +2.4 ps
Partition lag, worst             not measured        +16.9 ps (FF)
================================ =================== ===================

Sign-off of this database (``trona_dpd_signoff_22``, at af75ef7 with the bench of 88677ca) ran
with ``--record`` and gave SIGNOFF PASS with 29 checks. Scan shift, four-state reset and MBIST
(3,232 cycles) pass on its netlists. What still misses is our own: 2,093 hold buffers against the project's goal
of 2,000, the views reading SS setup into ``u_phase1/tap_sample_cur[120]`` 1.5 ps better than
flat timing (tolerance 1 ps), and the partitions' lag. A fourth pass was not tried.
