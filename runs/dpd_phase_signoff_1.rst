dpd_phase_signoff_1: first whole sign-off run of the partition
===============================================================

``signoff run signoff/dpd_phase.toml`` ran on the routed database of dpd_phase_route_1
(commit 8f3bafe, ``6_final.odb`` and ``6_final.gds``) in about 4 minutes. The verdict was
``SIGNOFF FAIL`` with 23 checks passed and 5 failed::

    FAIL  structure    fail unread_input: 71 unread inputs not listed under [[allow]] ...: tap_index_prev[0] ...
    FAIL  electrical   fail port_buffers: 5 ports meet logic with no buffer or pad between: test_so[0] ...
    FAIL  gatesim      fail synth/test=mbist_fault,...u_phase2.u_tap1_gain: ... read 00000000 at 0x001c, expected 00004000
    FAIL  ir           fail drop/VSS: 1.2884 % (at most 1), 9.02 mV at clkbuf_macro_0 (119.664, 64.8)
    ERROR record       runs/signoff.csv has no row for dpd_phase

Setup, hold, clocks, sdc, constrained, exceptions, equiv, rtl, crossings, coverage, mutants,
routing, placement, grid, macros, drc and lvs passed. The main figures were::

    setup_slack_ns=0.071685 hold_slack_ns=0.007595 power_mw=49.829 synth_cells=24205
    die_area_um2=9447.8 core_area_um2=9239.3 cell_area_um2=3238.7

The sign-off setup slack (+71.7 ps) is better than our own report's +6.3 ps because the mode
SDCs hold ``test_mbist`` by case analysis, while the flow SDC times it. The gatesim miss is a
fault of the testbench's planted-fault hook on netlists, not of the design: the table model
matches its instance name as text, and the netlist's escaped names do not contain
``u_phase2.u_tap1_gain``. The five misses stand in ``signoff/pending`` with these figures.
