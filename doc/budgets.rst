Trona-DPD budgets
=================

``trona_dpd`` is timed at two levels. The partition ``dpd_phase`` is signed off on its own
against budgets at its ports, and the top is signed off with the four partition copies as
timing views. Chip integration is held to the top's port budgets, and any later change of the
partition is held to the partition's budgets and to the clock latency that the top's tree was
balanced against.

Every budget counts from the mean clock arrival at the registers of its clock, the way
sign-off measures it, and not from the clock pin. A 347 ps input budget therefore means that
the data may arrive at the pin up to 347 ps after the edge reaches the block's own registers.
The registers on port paths must stand within 5% of the period (43.4 ps) of that mean, for
the budget to hold for each of them. The APB and scan ports count as well, so the first and
last flops of every scan chain are port registers too. Every input is driven by a
``BUFx4_ASAP7_75t_R`` and every output sees 10 fF. The core period is 868 ps with 26 ps of
setup and 8 ps of hold uncertainty, 5% OCV on cells and nets, and 10% on the memory arcs.

Top ports
---------

The specification sets the sample and APB budgets. We chose the scan end budgets and the bound
on the resets.

.. list-table::
   :header-rows: 1
   :widths: 22 10 16 12 40

   * - Ports
     - Clock
     - Outside the block (max)
     - Min
     - Left inside the block
   * - ``in_valid``, ``in_data``
     - ``clk``
     - 347 ps
     - 0
     - 868 - 347 - 26 = 495 ps to the input registers at the west pins
   * - ``out_valid``, ``out_data``
     - ``clk``
     - 434 ps
     - 0
     - 868 - 434 - 26 = 408 ps from the output registers at the east end of the spine
   * - ``apb_*`` inputs and outputs
     - ``pclk``
     - 4.5 ns
     - 0
     - 10 - 4.5 ns less 26 ps, about 5.5 ns
   * - ``test_si``, ``test_so``
     - ``clk``
     - 20% of the period, so 2.0 ns in ``shift`` and 173.6 ps in ``func`` and ``mbist``
     - 0
     - about 8.0 ns in ``shift``
   * - ``rst_n``, ``presetn``
     - none
     - at most 868 ps from the pin to any flop, without a hold check
     - none
     - a bound, not a budget
   * - ``test_se``, ``test_mode``, ``test_mbist``
     - none
     - fixed by case analysis in each mode
     - none
     - 868 ps from the pin in the implementation flow

The input budget is 40% of the period because the sample source is the adjacent crest
reduction block, and the output budget is 50% because the DAC interface sits across the die.
The APB budget is 45% of the 10 ns ``pclk`` cycle, in each direction. For the scan ends we
leave a fifth of the period outside for the tester's skew and the chip's wiring to the test
pins. Sign-off checks the same fifth in ``func`` and ``mbist``, where it is 173.6 ps.

The minimum delays of 0 mean that the chip's flop that drives an ``in_`` pin must not be
clocked earlier than our registers by more than its own clock-to-output and wire delay, and
the chip's flop that takes an ``out_`` pin must not be clocked later than our registers by
more than its wire delay less its hold time. The chip's clock tree meets both when it treats
the block's ``clk`` pin as a sink with the insertion delay given in *Integration notes*,
section *Clocks*.

``rst_n`` and ``presetn`` are asynchronous at the pins. Each pin clears its own domain's reset
synchronizer asynchronously, and the synchronizer's output then resets every flop of that
domain at once. ``rst_n`` also enters the ``pclk`` domain through a plain two-flop
synchronizer, which the APB slave reads. In scan mode both pins reach the flops directly. A
bound of one core period keeps these paths short without tying them to a clock. The three test
mode pins are static in each sign-off mode, and the implementation flow bounds every path from
them to one core period. ``test_se`` and ``test_mode`` must therefore settle at least 868 ps
before the next clock edge. ``test_mbist`` reaches only its synchronizer in the ``clk`` domain.

Partition ports
---------------

Every partition port except ``clk``, ``phase_id``, ``test_se`` and the scan ports is registered
on both sides, with the partition's registers at its pin edge and the top's in the spine.
``phase_id`` is tied at the top and registered inside the partition. ``test_se`` is the scan
enable, held constant by case analysis in every mode, and reaches the scan flops and clock
gates directly. The top connects ``test_si`` and ``test_so`` to its own pins through buffers
only. We split the period evenly between the two sides. The partition's SDC
(``constraints/dpd_phase``) sets the same budget on every port, in every mode:

.. list-table::
   :header-rows: 1
   :widths: 40 18 10 32

   * - Ports
     - Outside (max)
     - Min
     - Inside
   * - ``tap_*``, ``coef_*``, ``mbist_clear``, ``mbist_write``, ``mbist_read``,
       ``mbist_addr``, ``mbist_data``, ``mbist_select``, ``rst_n``, ``phase_id``,
       ``test_se``, ``test_si``
     - 434 ps
     - 0
     - 408 ps from the pin to the input register
   * - ``out_valid``, ``out_data``, ``mbist_fail``, ``test_so``
     - 434 ps
     - 0
     - 408 ps from the output register to the pin

The budgets count from the mean arrival at the partition's own registers. ``clk`` is 868 ps in
``func``, ``mbist`` and the flow, and 10 ns in ``shift``, with the same 434 ps at the ports.
The flow leaves ``test_se`` free, and repairs the shift and MBIST paths together with the
functional ones.

On the top's side the 434 ps cover the spine register's clock-to-output, about 91 ps with OCV
at the slow corner, and leave about 340 ps for wire and repeaters. The tap bus, coefficient
broadcast and MBIST stream registers sit in the spine near the column channel, so no
partition pin is more than about 170 um of route from its register. The bottom row is the
mirror image of the top row about the spine and sees the same distances. The same budget
therefore holds in all four placements. Flat timing checks this below.

A later change of ``dpd_phase`` must keep these budgets, the pin positions of its LEF, the
first 36 um of its pin edge free of signal pins, its seven scan chains within 10% of the
top's 235 and 236 flops, 1% static IR drop,
and the register clock latency in its timing views, because the top's clock tree is balanced
against that latency.

Clock arrival at the partitions
-------------------------------

A partition that trails the top's registers gives the paths into it more setup and less hold,
and the paths out of it the reverse. At the boundary, setup has 86 ps or more at SS in every
copy and both directions, while hold at FF has 14 to 50 ps (section *Boundary slack in flat
timing*). So hold decides in both directions: the paths into a partition want it not to
trail, and the paths out of it want it not to lead. We aim for the partitions' registers to
stand within 12 ps of the top's mean at both SS and FF. That keeps either direction's hold
within the smallest boundary margin that flat timing has shown, with room left for the 8 ps
of uncertainty.

The top feeds each partition's ``clk`` pin over a repeated trunk from the clock port, with
delay stages chosen so that the partition's registers are clocked together with the top's.
The tree stage chooses them on estimated wires. The global-route stage measures each
partition's lag again on the global routes, and while one trails by more than 12 ps at SS it
puts a delay stage ahead of the top's own tree, and a partition that leads by as much gets a
pad ahead of its trunk. Global route reads the top's register tree slower than extraction
does, though, by 22.6 ps at SS in trona_dpd_route_15 and 32.3 ps in trona_dpd_route_16, and
the partitions' trunks by less. Balanced there, the partitions trailed by up to 30.2 ps at SS
once extracted (trona_dpd_route_16). The finishing stage therefore reads the lags once more on
the extracted database, at SS and at FF, and adds a delay stage behind the head of
the top's tree while one is over 12 ps (*Trona-DPD integration notes*, section *Late
changes*).

The arrival we aim for at a ``clk`` pin is the mean arrival at the top's registers less the
partition's own register latency, which its timing views record in
``views/dpd_phase_CORNER_latency.txt``. The top's mean arrival is taken under the top's
sign-off SDC, with a ``BUFx4_ASAP7_75t_R`` driving ``clk``. The latency is taken with an ideal
clock at the ``clk`` pin. The trunks' last repeaters deliver 17 to 20 ps of slew at SS and 10
to 12 ps at FF (trona_dpd_route_24). At the 60 to 125 ps that earlier trunks delivered, the
partitions' registers were clocked about 10 ps later than the ideal clock gives
(trona_dpd_view_flat_1). The views' checks carry the slew at the pin, so sign-off and flat
timing see it, but the lags in this section do not.

.. list-table::
   :header-rows: 1
   :widths: 14 16 18 14 38

   * - Corner
     - Top's registers, mean
     - Partition registers after its ``clk`` pin
     - Aimed at the ``clk`` pin
     - Measured at ``u_phase0`` to ``u_phase3``
   * - SS
     - 513.0 ps
     - 180.8 ps
     - 332.2 ps
     - 325.4, 322.1, 334.7, 343.6 ps
   * - FF
     - 324.8 ps
     - 112.3 ps
     - 212.5 ps
     - 201.6, 212.6, 203.2, 216.2 ps

These are figures of the final database of run trona_dpd_route_24, the release's top, read by
``make top-clock-arrival`` (``scripts/phase_clock_arrival.tcl``, one OpenROAD session a
corner). The partitions' registers stand at -6.8, -10.1, +2.5 and +11.4 ps against the top's at
SS, and at -10.9, +0.1, -9.3 and +3.7 ps at FF, inside the aim at every copy and both corners.
Each trunk ends in a repeater right at the partition's ``clk`` pin (*Trona-DPD
specification*, section *Clocking*), so the pins see about the same slew and the trunks scale
with the corner alike. Before that (trona_dpd_route_21) the last segments into ``u_phase1``
and ``u_phase3`` were routed as signals through the gaps beside the keep-out, their pins saw
204 and 162 ps of slew at SS, and those copies trailed 28 and 17 ps more at FF than at SS.

Boundary slack in flat timing
-----------------------------

Flat timing (``make flat-timing``) links the top's netlist with the partition's netlist in all
four copies, reads each copy's SPEF by instance, and times every mode at the slow and fast
corners with the top's sign-off SDC. The table gives the worst slack of any path through a
partition's ports other than ``clk``, into or out of it, for each copy. Slack is in ps.

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 15 15 15 15

   * - Mode
     - Corner
     - Check
     - ``u_phase0``
     - ``u_phase1``
     - ``u_phase2``
     - ``u_phase3``
   * - ``func``
     - SS
     - setup
     - +263.4
     - +86.3
     - +261.3
     - +146.1
   * - ``func``
     - SS
     - hold
     - +63.1
     - +112.9
     - +66.8
     - +61.6
   * - ``func``
     - FF
     - setup
     - +422.4
     - +286.3
     - +386.3
     - +335.5
   * - ``func``
     - FF
     - hold
     - +14.2
     - +50.1
     - +17.4
     - +27.5
   * - ``shift``
     - SS
     - setup
     - +7,571.7
     - +7,391.9
     - +7,566.9
     - +7,451.7
   * - ``shift``
     - SS
     - hold
     - +63.1
     - +112.9
     - +66.8
     - +61.6
   * - ``shift``
     - FF
     - setup
     - +7,728.0
     - +7,591.9
     - +7,691.9
     - +7,641.1
   * - ``shift``
     - FF
     - hold
     - +14.2
     - +50.1
     - +17.4
     - +27.5
   * - ``mbist``
     - SS
     - setup
     - +263.4
     - +86.3
     - +261.3
     - +146.1
   * - ``mbist``
     - SS
     - hold
     - +63.1
     - +112.9
     - +66.8
     - +61.6
   * - ``mbist``
     - FF
     - setup
     - +422.4
     - +286.3
     - +386.3
     - +335.5
   * - ``mbist``
     - FF
     - hold
     - +14.2
     - +50.1
     - +17.4
     - +27.5

These are figures of run trona_dpd_flat_9 (make_signoff_3), on the databases of
trona_dpd_route_13 and dpd_phase_route_6, taken from ``build/flat/flat_timing.tsv``. Every
boundary path closes in every mode at both corners. The tightest is hold into ``u_phase0`` at
the fast corner (14.2 ps), which missed by 7.8 ps before the top's repair asked 12 ps
more at the partitions' ``clk`` pins (trona_dpd_flat_5). The worst boundary setup is
86.3 ps, into ``u_phase1`` at the slow corner.

Partition views against flat timing
-----------------------------------

The top is signed off on the partition's timing views, so each view must read a boundary check
no better than flat timing does. The views are written as tables over the slews that the top
delivers at the partition pins, with the partition's own 5% derate in the checks and 3 ps of
guard. The fast view carries the early clock-to-output paths and the slow view the late ones.
``make flat-timing`` times the top on the views as well and compares the slack at every
partition pin. On release 1.2 (trona_dpd_view_flat_8) flat timing read hold at FF and setup at
SS 1.6 to 2.9 ps better than the views on average, and never worse (0.3 ps better at the
closest pin).
Hold out of a partition at SS and setup out of it at FF are read up to 63 ps and 40 ps better
on the views, since one clock-to-output table serves both, and only flat timing judges them.
The 12 ps that the top's repair asked at the partitions' ``clk`` pins after trona_dpd_flat_5
was taken out with these views.

Hold margins
------------

Sign-off times hold with the specification's 8 ps of uncertainty and nothing more. The flow
asks for more only where a measured figure says that its own estimate reads hold better than
sign-off will, and it asks once, at the stage where the error arises.

After the clock tree the top repairs setup only. The global-route stage moves the port
registers and the partitions onto new taps, so hold buffers chosen before it would be chosen
against clocks that are about to change. Hold is repaired once, at the end of the global-route
stage, on the final trunks.

From global route to extraction, the fast-corner hold of an endpoint moves by a few ps either
way, since the global routes are estimates. The table gives that shift, extraction minus global
route, over the endpoints within 50 ps of the limit (``make top-hold-shift``).

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Run
     - Endpoints
     - Median
     - 90%
     - 95%
     - 99%
     - Worst
   * - trona_dpd_route_15
     - 1,863
     - -0.9 ps
     - -4.7 ps
     - -7.8 ps
     - -13.1 ps
     - -18.2 ps
   * - trona_dpd_route_16
     - 1,757
     - -0.6 ps
     - -3.6 ps
     - -7.9 ps
     - -20.3 ps
     - -24.0 ps

The repair at global route aims 8 ps over the limit, which covers 95% of the endpoints in both
runs. Aiming at the worst endpoint instead (22 ps until release 1.3) put that margin on every
one of about 1,800 endpoints for the sake of a few dozen. The endpoints that the shift still
takes under the limit are repaired on the extracted database by the hold ECO of the finishing
stage (``flow/trona_dpd/hold_eco.tcl``). It buffers every endpoint under 2 ps at the slow or
fast corner, places each buffer in a free stretch next to its endpoint, and routes only the
changed nets, with every other wire held. The 2 ps cover the new nets, which have only an
estimated load until the final report extracts them again.

The sample inputs and the partition boundaries get no margin of their own. The shift of the
sample input registers is part of the distribution above. The boundary paths are timed on the
partition's views, which read every boundary check no better than flat timing does (section
*Partition views against flat timing*).
