trona_dpd_route_12: the top with ordered port registers and measured tap sets
=============================================================================

The top was built from the tree stage on, at 8 threads, in a copy of the project at
c595c2c with the trunk-name fix of 0e7d7ac (the global-route hook ran inside a wrapper that
prints the Tcl stack on an error, and changes nothing else). It started from the placement of
trona_dpd_route_11, which the placement stages of 6f914bc, c595c2c and 0e7d7ac reproduce
byte for byte, and read the partition views of dpd_phase_route_5.

What changed
------------

- ``port_registers`` ordered the port registers by the text of their handles, an address that
  differs from run to run. The port groups therefore took different names and creation order
  in every run, and the legalizer placed them differently: trona_dpd_route_10 and
  trona_dpd_route_11, built from the same placement, first differ at the legalization after
  the groups form. The registers are now ordered by name.
- ``port_rounds`` moved every group to an untried tap in every round and in the end rebuilt
  each group's own best tap, a set that was never measured together. In make_signoff_2 the
  second global-route pass ended 53.8 ps off after starting at 25.9 ps. Now only groups
  without a tap or with a register over the limit move, and the measured round whose worst
  port register lies nearest the mean is rebuilt; the entry state counts too, with its worst
  register measured before the new groups take their registers off the tree.

Repeatability
-------------

Two tree stages from the same placement, side by side at 8 threads, wrote byte-identical
``4_1_cts.odb`` (trona_dpd_cts_4), and the tree stage of the clean build make_signoff_3 wrote
the same file again. The global-route stage of make_signoff_3 printed the same rounds and
wrote the same guides, hold table and SDC as this run; its database file differs in its bytes,
but a DEF written from either database is the same file.

Tree and global route
---------------------

=====================================  ======================================================
step                                   result
=====================================  ======================================================
tree stage, port taps                  42 groups; rounds at 43.5, 30.3, 33.7, 29.4, 26.1,
                                       18.3, 49.5 and 73.7 ps; round 5 kept (18.2 ps rebuilt)
partition lag, global routes           one delay stage ahead of the top's tree and five pads;
                                       -6.1 to +9.8 ps at SS, -16.6 to +3.8 ps at FF
port taps, first pass                  80.6 ps before, 26 groups; round 4 of 8 kept (27.6 ps
                                       measured, 26.7 ps rebuilt)
port taps, second pass                 8 groups; round 4 of 8 kept (19.0 ps measured,
                                       14.7 ps rebuilt)
global route                           setup +7.0 ps (SS), no overflow
detailed route                         no violation
=====================================  ======================================================

A round that moves one group can move the worst register by 20 to 40 ps, since a new trunk
reroutes others through the two gaps beside the keep-out. Keeping the best measured set is
what makes the passes end near their best.

Sign-off (trona_dpd_signoff_12)
-------------------------------

Every check passed but two: ``clocks`` and ``record`` failed only because the pending rows for
them no longer had anything under them. The rows were removed after this run.

==================  ==============================================================
figure              value
==================  ==============================================================
setup, SS           +30.8 ps (``u_core_regs.addr[0]`` to ``response_rdata[14]``)
hold, FF            +6.7 ps (``u_mbist.u_top_march.data`` to ``u_mbist.compare_data``)
port skew, clk      35.4 ps (SS), 39.2 ps (TT), 40.4 ps (FF) against 43.4 ps, all on
                    ``u_capture.ram_wdata[34]``, a register behind a clock gate that the
                    flow leaves on its gated branch
clock slew, TT      33.3 ps against 60 ps
IR drop             1.75% (VSS and VDD) at ``u_phase1``, against 2%
routing, DRC, LVS   0 violations
cells               14,684 placed, 4,386 hold buffers
power               221.7 mW
record              within the bands of the recorded trona_dpd_signoff_11
==================  ==============================================================

Hold shift from global route to extraction at FF (``scripts/extracted_hold.tcl`` and
``scripts/hold_shift.py``): 1,863 endpoints in both tables, mean -1.4 ps, median -0.9 ps,
worst -18.2 ps (``u_capture.count[8]``, 27.9 to 9.7 ps), within the 22 ps margin.

Flat timing (trona_dpd_flat_8)
------------------------------

FLAT PASS in 412 s. Setup +30.8 ps and hold +4.9 ps over all paths. Worst boundary slack in
ps of each copy in ``func``:

=========  ======  =========  ==========  =======  ========
copy       corner  setup in   setup out   hold in  hold out
=========  ======  =========  ==========  =======  ========
u_phase0   SS      263.4      266.1       63.1     75.0
u_phase0   FF      422.4      433.8       14.2     24.5
u_phase1   SS      86.3       116.0       183.6    112.9
u_phase1   FF      286.3      315.5       84.3     50.1
u_phase2   SS      261.3      275.3       66.8     77.7
u_phase2   FF      386.3      448.6       17.4     24.9
u_phase3   SS      155.9      146.1       165.6    61.6
u_phase3   FF      359.8      335.5       76.3     27.5
=========  ======  =========  ==========  =======  ========

Not done here
-------------

- The three port registers behind clock gates are not balanced by the flow. The worst of them
  sets the port skew, 3.0 ps inside the limit at FF. Read on the final database of
  make_signoff_3 (trona_dpd_route_13) in one session a corner, against the mean register
  arrival: ``u_capture.ram_wdata[34]`` -35.4 ps (SS) and -40.4 ps (FF) and
  ``u_capture.ram_wdata[32]`` -34.1 and -39.1 ps, both on leaves of the clock gate
  ``u_capture.u_west_gate``, and ``u_commit.mid_data[33]`` -10.4 and -23.4 ps on a leaf of
  ``u_commit.mid_clk``. The gated branches run early, so a delay ahead of those two gates'
  trees, or their leaves, would bring them towards the mean without dropping the gating.
- Sign-off ran in the copy without the specification's lock beside it, so the lock check was
  not applicable.
