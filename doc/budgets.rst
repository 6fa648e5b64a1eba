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
the budget to hold for each of them. Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every
output sees 10 fF. The core period is 868 ps with 26 ps of setup and 8 ps of hold
uncertainty, 5% OCV on cells and nets, and 10% on the memory arcs.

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

``rst_n`` and ``presetn`` are asynchronous at the pins and reach only the reset synchronizers,
except in scan mode, where they reach the flops directly. A bound of one core period keeps
both paths short without tying them to a clock. The three test mode pins are static in each
sign-off mode, and the implementation flow bounds every path from them to one core period, so
a mode pin must settle at least 868 ps before the next clock edge.

Partition ports
---------------

Every partition port except ``clk`` and the tied ``phase_id`` is registered on both sides,
with the partition's registers at its pin edge and the top's in the spine. We split the period
evenly between the two sides. The partition's SDC (``constraints/dpd_phase``) sets the same
budget on every port, in every mode:

.. list-table::
   :header-rows: 1
   :widths: 40 18 10 32

   * - Ports
     - Outside (max)
     - Min
     - Inside
   * - ``tap_*``, ``coef_*``, ``mbist_clear``, ``mbist_write``, ``mbist_read``,
       ``mbist_addr``, ``mbist_data``, ``rst_n``, ``phase_id``, ``test_se``,
       ``test_mbist``, ``test_si``
     - 434 ps
     - 0
     - 408 ps from the pin to the input register
   * - ``out_valid``, ``out_data``, ``mbist_fail``, ``test_so``
     - 434 ps
     - 0
     - 408 ps from the output register to the pin

The budgets count from the mean arrival at the partition's own registers. ``clk`` is 868 ps in
``func``, ``mbist`` and the flow, and 10 ns in ``shift``, with the same 434 ps at the ports.
The flow leaves ``test_se`` and ``test_mbist`` free, and repairs the shift and MBIST paths
together with the functional ones.

On the top's side the 434 ps cover the spine register's clock-to-output, about 91 ps with OCV
at the slow corner, and leave about 340 ps for wire and repeaters. The tap bus, coefficient
broadcast and MBIST stream registers sit in the spine near the column channel, so no
partition pin is more than about 170 um of route from its register. The bottom row is the
mirror image of the top row about the spine and sees the same distances. The same budget
therefore holds in all four placements. Flat timing checks this below.

A later change of ``dpd_phase`` must keep these budgets, the pin positions of its LEF, the
first 36 um of its pin edge free of signal pins, its seven scan chains within 10% of the
top's 234 flops, 1% static IR drop,
and the register clock latency in its timing views, because the top's clock tree is balanced
against that latency.

Clock arrival at the partitions
-------------------------------

The top feeds each partition's ``clk`` pin over a repeated trunk from the clock port, with
delay stages chosen so that the partition's registers are clocked together with the top's.
The arrival we aim for at a ``clk`` pin is the mean arrival at the top's registers less the
partition's own register latency, which its timing views record in
``views/dpd_phase_CORNER_latency.txt``. The top's mean arrival is taken under the top's
sign-off SDC, with a ``BUFx4_ASAP7_75t_R`` driving ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 14 16 18 14 38

   * - Corner
     - Top's registers, mean
     - Partition registers after its ``clk`` pin
     - Aimed at the ``clk`` pin
     - Measured at ``u_phase0`` to ``u_phase3``
   * - SS
     - 421.4 ps
     - 168.6 ps
     - 252.8 ps
     - 253.2, 262.8, 266.0, 281.3 ps
   * - FF
     - 268.1 ps
     - 103.7 ps
     - 164.4 ps
     - 163.3, 183.2, 167.3, 189.2 ps

These are figures of the final database of run trona_dpd_route_6 with its extracted
parasitics and the partition views of dpd_phase_route_2. At the slow corner ``make
top-final-checks`` reports the same numbers as the partitions' lag behind the top's registers
(+0.4, +10.0, +13.2 and +28.5 ps). The fast-corner arrivals were read in an OpenROAD session
on the same database with the fast partition view.

The views' latency is written without a driver on ``clk``, so it reads short. With a driver
the partition's own report gives 191 ps at the slow corner and 113 ps at the fast
(dpd_phase_route_2), and in flat timing the mean arrival over every register is 448.2 ps
against 421.3 ps over the top's own at the slow corner (trona_dpd_flat_3). The partitions'
registers therefore trail the top's by about 20 ps more than the table suggests at the slow
corner, and by about 10 ps more at the fast. Paths into a
partition gain that much setup and lose that much hold, and paths out of it the reverse.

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
     - +178.2
     - +116.4
     - +308.6
     - +13.9
   * - ``func``
     - SS
     - hold
     - +62.2
     - +31.0
     - +65.7
     - +51.0
   * - ``func``
     - FF
     - setup
     - +335.1
     - +323.1
     - +444.9
     - +231.7
   * - ``func``
     - FF
     - hold
     - +17.2
     - +6.9
     - +18.8
     - +11.0
   * - ``shift``
     - SS
     - setup
     - +7,509.3
     - +7,422.0
     - +7,614.2
     - +7,319.5
   * - ``shift``
     - SS
     - hold
     - +62.2
     - +31.0
     - +65.7
     - +51.0
   * - ``shift``
     - FF
     - setup
     - +7,640.7
     - +7,628.7
     - +7,750.5
     - +7,537.3
   * - ``shift``
     - FF
     - hold
     - +17.2
     - +6.9
     - +18.8
     - +11.0
   * - ``mbist``
     - SS
     - setup
     - +178.2
     - +116.4
     - +308.6
     - +13.9
   * - ``mbist``
     - SS
     - hold
     - +62.2
     - +31.0
     - +65.7
     - +51.0
   * - ``mbist``
     - FF
     - setup
     - +335.1
     - +323.1
     - +444.9
     - +231.7
   * - ``mbist``
     - FF
     - hold
     - +17.2
     - +6.9
     - +18.8
     - +11.0

These are figures of run trona_dpd_flat_3 (commit f2fcc89), taken from
``build/flat/flat_timing.tsv``, on the databases of trona_dpd_route_6 and dpd_phase_route_2.
Those databases have 26 scan chains, so the scan ports named below carry their old numbers.
Every boundary path closes in every mode at both corners.

The tightest figures come from the scan ends. At the slow corner in ``func`` and ``mbist``
the worst path through ``u_phase3`` is its last chain's flop to ``test_so[25]`` at the top's
pin, against the 173.6 ps scan end budget, and the worst into ``u_phase1`` is ``test_si[15]``
to its first flop. The worst functional path is a hold path at the fast corner, from the
round register of ``u_phase1`` to the top's output register (``out_data[51]``), with 6.9 ps.
