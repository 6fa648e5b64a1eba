dpd_phase_place_1: first placement and the outline
==================================================

The first placement ran on the synthesis of the RTL as it stood in the working tree
(27,014 cells with the six macros, 1,825 flops, 4,946 um2 by the synthesis report). The
outline was sized before placement from that netlist at 139.968 x 76.68 um, a core of
10,516 um2, with room for 8% repair growth and half of the SRAM hold buffer estimate.

Placement, repair and legalization ran through, and the tool reported::

    [INFO RSZ-0026] Removed 3825 buffers.
    Design area 4983 um^2 47% utilization.
    [INFO RSZ-0098] No setup violations found
    worst slack max 33.8

Diagnosis
---------

About 1,470 of the removed buffers were driven by tie cells. They come from constant
outputs at module boundaries, which hierarchical synthesis keeps, and the floorplan's
``repair_tie_fanout`` then gives each one a tie cell of its own. Both go when the timing-driven
placer removes buffers, so the synthesized area overstates the placed area by about 4%.
The outline was therefore too loose for the 53% target. The floorplan also dropped 108 flops
that drive nothing (``tap_sample_prev_q`` 64 bits, ``tap_index_prev_q`` 6, the low 13 bits of
``u_tap_sum/total_real`` and ``total_imag``, and 12 bits of ``u_observe/observed``).

Fix
---

The outline is now derived from the placed area rather than the synthesized one, which is
shown in dpd_phase_place_2. The dead flops are left for the RTL to remove.

Not checked
-----------

Hold, the SLVT share and the placed checks were not run on this database. A resynthesis of
the same working tree 17 minutes later gave 24,211 cells and 1,723 flops. The stage hash had
changed, so some synthesis input did change, but the file dates did not show which.
