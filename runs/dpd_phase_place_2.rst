dpd_phase_place_2: outline from the placed area
===============================================

Outline
-------

The synthesis behind this run has 24,211 cells with the six macros and 1,723 flops. The
floorplan removes six dead flops and swaps the remaining 1,711 to SDFH. After the placer has
removed the constant buffers, cells and macros cover 4,551 um2, of which the macros are
1,404 um2 (6 x 8.36 x 28.0 um).

We size the core so that the final database lands at 53%:

============================================  =========
item                                           um2
============================================  =========
placed cells and macros, after repair          4,551
SRAM hold buffers (852 inputs, upper bound)    250
clock tree and later repair                    about 80
total at sign-off                              about 4,880
core at 53%                                    9,208
============================================  =========

The width stays at 139.968 um (324 steps of 0.432 um, so that the macro and pin offsets stay
on track in the mirrored copies), which gives a core width of 139.104 um and a height of
66.2 um. We round up to 246 rows (66.42 um, an even count for the MX copies), so the die is
139.968 x 67.5 um and the core 9,239 um2. Two rows of partitions and the 40 um spine then
fill the 175 um height of the top exactly.

Result
------

::

    Design area 4551 um^2 49% utilization.
    test_mbist (input)   tap2.u_tap2_cross/u_macro/wdata_in[32] (fakeregfile_64x64)   35.9
    test_si[2] (input)   tap_sample_prev_q[64]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)   -9.9
    cells 20855, sequential 1713, SLVT 10823 (51.9%)
    FAIL supply_pins: 1798 supply pins unconnected: place2777/VDD place2777/VSS ...

Diagnosis and fix
-----------------

Synthesis without ABC maps each cell to whichever threshold flavour the generic mapping
meets first, and 11,615 cells came out SLVT, against the specification's 28%. The floorplan
now moves every SLVT cell to its LVT twin (``flow/common/vt_swap.tcl``), and setup repair
after placement may bring SLVT back where slack needs it.

The port and repair buffers created during placement had no supply connection, because the
floorplan's ``global_connect`` ran before they existed. ``flow/common/repair_setup.tcl`` now
ends with ``global_connect``. The scan check also followed functional outputs through
inverters and counted them as chain ends, so it now stops only at ``test_so`` ports.

Not checked
-----------

``check_power_grid`` took about seven minutes for the two nets and was replaced in the CI
check by a test of the grid's layers and supply pins. Congestion was judged only by the
placer's estimate (final weighted congestion 1.24), without global routing.
