make_signoff_9: the clean build and sign-off of release 1.4
===========================================================

One uninterrupted ``make signoff PHASE_NUM_CORES=8 TOP_NUM_CORES=8`` on a fresh clone of
e54b1b2, with an empty ``build/``, started at 13:08 and ended at 15:29 with exit 0 (141
minutes): the partition took 28 minutes to its views, the top 63 minutes to GDS, and the two
sign-off runs and our own scripts 50 minutes. A CI run of the same commit (21 of 21 steps)
ran beside it at low priority for its first 20 minutes. Against 4173890, e54b1b2
changes two inputs of the top's stages: it builds the repeater at each partition ``clk`` pin
with the shared ``insert_clock_buffer`` procedure in place of eight lines that repeated it, and
changes a comment of ``rules.mk``. The tree database and final DEF came out the same.

Results
-------

===================  =========================================================================
step                 result
===================  =========================================================================
partition            dpd_phase_route_11, final DEF 1380ffea3f9b, the same file as
                     dpd_phase_route_10
partition sign-off   dpd_phase_signoff_19: SIGNOFF PASS, 29 checks, lock compared, record
                     within its band
top                  trona_dpd_route_25, final DEF 3faf28d8583d, the same file as
                     trona_dpd_route_24; the tree database (``4_cts.odb``) is byte for byte
                     that of trona_dpd_route_23 and 24
top sign-off         trona_dpd_signoff_28: SIGNOFF PASS, 30 checks, ``levels`` against
                     dpd_phase_signoff_19, record within its band
own scripts          final checks of both levels, scan shift and four-state reset on both
                     final netlists, and MBIST of all 27 macros (3,232 core cycles) pass
flat timing          trona_dpd_flat_20: FLAT PASS
partition lag        ``make top-clock-arrival`` on the same build, after the run: -10.1 to
                     +11.4 ps at SS and -10.9 to +3.7 ps at FF (aim 12 ps)
release bars         after the run, on the same build at d6466cb (records only):
                     dpd_phase_release_20 and trona_dpd_release_29, SIGNOFF PASS with
                     ``--release``
hand-off             after the run, ``make handoff``: HANDOFF PASS, 28 files; the GDS files
                     equal those written from trona_dpd_route_24 (``strmcmp``), and the SPEF
                     and chain files differ from them only in one date or path header line
===================  =========================================================================

Figures of the top (trona_dpd_signoff_28) and of flat timing (trona_dpd_flat_20):

================================ ====================
Figure                           make_signoff_9
================================ ====================
Setup at SS, top                 +52.8 ps
Hold at FF, top                  +2.0 ps
Port skew, worst corner          35.1 ps (SS)
Clock slew at TT                 25.2 ps
Static IR drop                   1.75%
Block power                      221.7 mW
Top's cell area                  1,671.0 um2
Routed wire length, top          253,705 um
Hold buffers at the top          1,910 (139.2 um2)
Coverage                         98.0% of lines, 99.2% of branches
Mutants                          30 of 30, 19 of 20 control (survivor 103)
Flat setup at SS, hold at FF     +49.7 ps, +2.0 ps; boundary hold +4.7 ps
Setup at SS, partition           +71.3 ps
Hold at FF, partition            +9.3 ps
IR drop, partition               0.59%
================================ ====================

The hold ECO ran three passes (156, 3 and 0 endpoints under 2 ps, 220 buffers), and the lag
ECO put one ``BUFx5_ASAP7_75t_R`` ahead of the top's tree, as in trona_dpd_route_24. Since
both final DEFs equal those of dpd_phase_route_10 and trona_dpd_route_24, the figures that the
documents give for those runs hold for this build. The excerpt
``runs/excerpts/make_signoff_9_report.txt`` gives the ECO passes, the top's checks and the
verdicts of our scripts.
