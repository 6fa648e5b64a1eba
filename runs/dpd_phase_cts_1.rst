dpd_phase_cts_1: clock tree and hold repair
===========================================

This run takes the placed partition (``make phase-place`` at commit 916ee22, whose placed
figures equal those of dpd_phase_place_3) through ``make phase-cts`` at commit 07b96dd on six
threads. The stage took 1 minute 21 seconds, of which the tree builder took 6 seconds and
our ``cts_post.tcl`` 37.

Tree and macro clocks
---------------------

The tree is built from BUFx12 (LVT) with clock wires estimated on M5. Before the builder
runs, ``cts_pre.tcl`` takes the twelve macro clock pins (``rclk`` and ``wclk`` of the six
tables) off ``clk``, so the builder sees only registers and the two clock gates::

    [INFO CTS-0098] Clock net "clk_regs"
    [INFO CTS-0099]  Sinks 1720
    [INFO CTS-0100]  Leaf buffers 140
    [INFO CTS-0102]  Path depth 3 - 4

After the tree, ``cts_post.tcl`` gives each macro a BUFx12 of its own beside its clock pins,
fed from the tree net whose arrival is closest to 40 ps ahead of the mean register arrival,
and measures again with the buffer in place. A first attempt hung the macro pins straight on
the nearest leaf nets. The 100 fF of two macros then slowed those leaves so much that the
macros came 67 to 102 ps after the registers, the register skew rose to 145 ps at the slow
corner and 1,348 endpoints failed hold. We stopped that run before its repair finished. With a
buffer per macro the load stays off the tree.

The ``FLW-0515`` lines in the log compare against the mean measured before the macro buffers
were added. By the final report the mean register arrival had moved from 195.2 to 206.9 ps at
the slow corner, so the lead that holds is the one from ``report_corners.tcl``::

    cts slow clock: insertion mean 206.9 ps, registers 192.6 to 216.4 ps, skew 23.8 ps
    cts slow macro clocks: 41.1 to 51.6 ps ahead of the mean register arrival
    cts fast clock: insertion mean 118.9 ps, registers 108.2 to 125.7 ps, skew 17.6 ps
    cts fast macro clocks: 22.5 to 29.4 ps ahead of the mean register arrival

Repair
------

The flow SDC is read again with ``::clock_tree_built`` set, so every port budget now counts
from a register at the mean arrival (``-reference_pin`` in ``4_cts.sdc``). Setup and hold are
then repaired with 10 ps margins, legalized and reported again::

    [INFO RSZ-0046] Found 448 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1059 hold buffers.

=============================  =====================  ==============  ==============
figure                         placed (ideal clocks)   tree, before    tree, after
                                                       repair          repair
=============================  =====================  ==============  ==============
setup WNS, slow                +17.6 ps                -54.8 ps        +10.5 ps
setup TNS, slow                0                       -10,533.6 ps    0
setup WNS, fast                +152.1 ps               +113.7 ps       +127.9 ps
hold WNS, slow                 -7.8 ps                 -46.7 ps        +26.3 ps
hold WNS, fast                 -9.4 ps                 -30.8 ps        +10.0 ps
hold TNS, fast                 -60.8 ps                -5,974.4 ps     0
standard cells                 20,921                  21,247          22,310
hold buffers                   0                       0               1,059
tree buffers                   0                       185             185
cells and macros               4,562 um2               4,618 um2       4,696 um2
utilization                    49.4%                   50.0%           50.8%
SLVT share                     0%                      0.3%            0.4%
=============================  =====================  ==============  ==============

The review expected about 852 macro inputs to need 63 ps of hold each at the fast corner. With
the macro clocks ahead, no hold buffer drives a macro pin. The 1,059 buffers (BUFx2, RVT) sit
on 448 endpoints, and about 920 of them are on the paths from input ports. Those ports have a
minimum input delay of 0 from the mean clock arrival, so each path needs the register's skew,
its hold time, 8 ps of uncertainty and the 10 ps margin inside the partition. The largest
groups are ``tap_sample_cur`` (384 buffers), ``tap_sample_prev`` (192), ``tap_index_*`` (132)
and ``coef_gain``/``coef_cross`` (128). The other 141 start at flops. The HB delay cells stay
barred by the ``*xp*`` pattern in DONT_USE, so every hold buffer is a BUFx2.

The worst setup path after repair is the static mode pin ``test_mbist`` into a table write
input. The 40 ps lead costs it that much, and every mode SDC holds the pin by case analysis::

    Startpoint: test_mbist (input port clocked by clk)
    Endpoint: u_tap0_cross/u_macro (rising edge-triggered flip-flop clocked by clk)
     221.6  221.6   clock network delay (propagated)
     434.0  655.6 v input external delay
      ...
       9.0  931.9 v u_tap0_cross/u_macro/wdata_in[2] (fakeregfile_64x64)
     150.4 1018.4   clock network delay (propagated)
             10.5   slack (MET)

The worst hold path at the fast corner is a scan shift from ``coef_half_q`` into
``u_bist_compare/read_compared`` at +10.0 ps, exactly the margin. The full lines are in
``runs/excerpts/dpd_phase_cts_1_report.txt``.

Not checked
-----------

The stock ``4_cts`` metrics report is written before ``cts_post.tcl`` runs, so its slack is
from before the repair and is not used here. Parasitics are placement estimates. The macro
lead is aimed at the slow corner and reaches only 22 to 29 ps at the fast one, where the hold
is needed. No sign-off run was made on this database, and the mode SDCs (func, shift, mbist)
were not timed on it.
