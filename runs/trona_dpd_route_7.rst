trona_dpd_route_7: port register clocks chosen on global routes, at the 53% outline
===================================================================================

Why the east output registers came out late
-------------------------------------------

In trona_dpd_route_6 the tree stage had put the 40 east output registers within 14 ps of the
mean register arrival, and sign-off read them up to 72.1 ps late. We read that database three
ways with the same script: the tree stage's placement estimate (``set_wire_rc -clock -layer
M5``), the global-route estimate of ``5_1_grt.odb`` and sign-off's extraction (SS). The worst
register of each port group, in ps from the mean at SS:

================  =====  ===========  ============  ==========
leaf net          regs   tree stage   global route  extraction
================  =====  ===========  ============  ==========
clknet_port_0     8      +3.5         +1.3          +11.1
clknet_port_4     8      +3.2         +65.1         +72.1
clknet_port_7     8      +11.0        +39.7         +57.5
clknet_port_11    8      +11.5        +51.1         +63.0
clknet_port_13    8      +11.2        +11.5         +20.8
clknet_port_14    8      +7.8         +68.0         +69.6
clknet_port_15    8      +4.7         +37.1         +58.9
clknet_port_18    8      +10.9        +12.1         +31.8
================  =====  ===========  ============  ==========

The RC the tree stage assumed was not the problem. The wires were. Tracing the clock path of
``out_data[49]`` net by net, the trunk segments that turn round the keep-out had been routed
far longer than their span::

    clkport_165_net_1  hpwl 39.0 um: M5=66.1 M6=21.2 M7=48.1
    clkport_165_net_2  hpwl 37.8 um: M4=9.8 M5=2.1 M6=28.5 M7=94.3
    clkport_172_net_2  hpwl 49.1 um: M4=6.5 M5=48.7 M6=42.3 M7=48.6

A count of the nets with pins on both sides of the keep-out's centre line gave 508. Every
signal between the two ends of the spine (the tap bus and coefficient broadcast to the east
partitions, the west lanes' output data) passes through the two 5 um gaps beside the keep-out,
global routing started with overflow there and cleared it by detours over the partitions on
M5 to M7, and some of the detoured nets were clock trunks. Global route sees the detours, so
its estimate tracked extraction within 2 to 22 ps, where the tree stage was off by up to 61.

The fix
-------

``flow/trona_dpd/grt_port_clocks.tcl`` runs after global routing. It measures the port
registers on the global routes and moves each group with a register more than 15 ps from the
mean, and each tree leaf of such port registers, to a new tap, with incremental global routing
after each of eight rounds. Hold is then repaired with the 15 ps margin on the trunks that
stay, and the fast-corner hold slack of the closest endpoints is written for the comparison
with extraction. On a copy of route_6 the hook took the worst port register from 68.1 to 27 to
30 ps at global route. Repair stopped on EST-0104 after the trunks were rebuilt outside the
estimator, and a placement estimate ahead of the global-route one clears that.

The run
-------

``make top-final TOP_NUM_CORES=8`` at the new outline (341.28 x 170.64 um), with 8 top chains
of 234 flops and the partition of dpd_phase_signoff_7. The tree stage moved 41 leaf groups of
port registers (worst -19.5 ps from the mean). At global route::

    grt_port_clocks: worst port register u_output_stage.out_data\[59\]$_SDFF_PN0_ 42.2 ps from the mean on global routes
    grt_port_clocks: 9 groups more than 15 ps from the mean
    grt_port_clocks: worst port register u_output_stage.out_data\[91\]$_SDFF_PN0_ -13.4 ps from the mean after 9 groups moved
    grt slow setup: WNS 1.0 ps      grt fast hold: WNS 14.1 ps

Detailed routing then did not converge. It came down from 4,399 violations to 30 by the 30th
pass and stayed there into its stubborn-tile passes, all on M5 at y = 65.7 um, the pin edge of
``u_phase2``, at x = 86.76, 97.4, 102.96, 113.76 ... um, every 5.4 um::

    Viol/Layer          V4     M5     M6
    Metal Spacing        0     13      0
    Short                0      9      3
    eolKeepOut           0      4      0

Those are the columns of the top's M5 strap pairs. With the partition grid's halo at 0 the
straps ran to the partition's edge, and at this outline their columns cover some of that
copy's M5 pins, which then have no access. The run was stopped in pass 47. A 0.9 um halo on
the partitions' grid ends the straps inside the 1 um row halo (at y = 66.667 um over
``u_phase2`` in a pdngen trial on this floorplan), and the next run uses it. Nothing after
detailed routing was run on this database.
