trona_dpd_place_1
=================

First placement of the whole top at 868 ps: synthesis, scan flop swap, floorplan, power grid,
global placement, repair_design, detailed placement and setup repair. The partitions are
the interim abstract (139.968 x 69.12 um, pins on M5 along the south edge from 36 um on,
408 ps of setup and clock-to-output at the slow corner). The top's own scan chains were not
stitched yet.

Synthesis gave 8,773 cells of the top's own, 1,963 of them flops (1,957 scan flops and the six
reset synchronizer flops) and nine clock gates. That is about half of the 17,000 cells of the
estimate. After placement and repair the top has 9,852 cells, 1,639 of them buffers.

The worst setup paths all run from a partition's scan output to a ``test_so`` pin in the
south-west corner::

    Startpoint: u_phase1 (rising edge-triggered flip-flop clocked by clk)
    Endpoint: test_so[13] (output port clocked by clk)
                   678.2   data arrival time
                    -9.8   slack (VIOLATED)

Here the abstract's 408 ps clock-to-output, the 174 ps budget of the scan ports and about
250 um of wire meet. In shift mode the same path has 10 ns, so this is a flow-mode figure on
an interim view, and we made no change for it. Paths inside the top, from the ``in_`` pins and
to the ``out_`` pins all met.

======================== =========== ===========
Figure                   slow        fast
======================== =========== ===========
setup WNS (ps)           -9.8        179.4
setup TNS (ps)           -26.8       0
hold WNS (ps)            30.8        -12.0
hold TNS (ps)            0           -483.1
======================== =========== ===========

Hold is not repaired before the clock tree, so the fast-corner hold figure is for ideal
clocks. Global routing, detailed routing and sign-off were not run.
