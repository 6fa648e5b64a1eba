dpd_phase_place_4: scan outputs gated by test_mode
==================================================

The testbench checks ``test_so`` low outside MBIST, which holds for the RTL (the outputs
are tied low) but not once the chains are stitched. This run put an ``AND2x2`` with
``test_mode`` in front of every ``test_so`` port. Setup repair then reported::

    [INFO RSZ-0094] Found 5 endpoints with setup violations.
    final | ... | -117.847 | -30497.8 | -555.7 | 5 | test_so[2]

The flow SDC leaves ``test_mode`` free, so each gate makes a port-to-port path with 434 ps
outside the partition on both ends, which cannot fit in 868 ps. Every mode SDC holds
``test_mode`` by case analysis, so the path exists only in the flow.

The gate was taken out again and the run-3 database rebuilt (same figures, all checks
pass). The gate needs a written false path from ``test_mode`` to ``test_so`` in the flow mode
of the SDC, since ``test_mode`` is a static pin that never launches data. The SDC is an input
of synthesis, so that change reruns the whole partition and was left for the next run.
