dpd_phase_place_3: placed partition
===================================

This is the partition on the 139.968 x 67.5 um outline of dpd_phase_place_2, with the SLVT
reset and the supply fix. Synthesis took 1.5 minutes, floorplan and placement 5.4 minutes
on six threads, and the checks 19 seconds.

Results
-------

Clocks are ideal and parasitics come from placement. The flow SDC leaves ``test_se``,
``test_mode`` and ``test_mbist`` free, and the func row reads ``constraints/dpd_phase/func.sdc``.

=======================  =============  ==============
figure                   before (run 2)  after (run 3)
=======================  =============  ==============
setup WNS, slow, flow    +35.9 ps        +17.6 ps
setup WNS, slow, func    not measured    +103.2 ps
setup TNS, slow          0               0
hold WNS, slow           -9.2 ps         -7.8 ps
hold WNS, fast           -9.9 ps         -9.4 ps
hold TNS                 -63.2 ps        -60.8 ps
cells (without macros)   20,855          20,921
cells and macros         4,550 um2       4,562 um2
utilization              49.2%           49.4%
SLVT                     51.9%           0%
scan chains              5 x 342 to 343  5 x 342 to 343
=======================  =============  ==============

The worst flow path is the static mode pin ``test_mbist`` into the macro write masks::

    434.0  434.0 ^ input external delay
     52.4  488.3 ^ input1326/Y (BUFx2_ASAP7_75t_L)
     90.0  748.7 ^ u_tap0_gain/place2449/Y (BUFx24_ASAP7_75t_L)
     25.7  774.4 ^ u_tap0_gain/u_macro/wmask_in[63] (fakeregfile_64x64)
                              17.6   slack (MET)

Every mode SDC holds ``test_mbist`` by case analysis, so this path is timed only by the flow.
The worst functional path runs from the Booth encode register ``gain_stage[1].u_encode_i/two[5]``
through 16 gates of the partial product and carry-save tree of ``multiply_stage[1]`` to
``imag_carry_q[21]``, with 103 ps to spare. The hold misses are port inputs with a zero
minimum delay into SI and D pins, which the hold repair after the clock tree will take.

Not checked
-----------

No clock tree, global route or extraction was run, so overflow and DRC counts are not known
yet, and hold is shown only as it stands with ideal clocks. The macro figures rest on the
single typical Liberty view of ``fakeregfile_64x64`` and are estimates. The timing views in
``build/dpd_phase/views`` were written from this placed database with ideal clocks, so the
top must replace them once the partition has its tree.
