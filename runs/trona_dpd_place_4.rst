trona_dpd_place_4
=================

The package now gives the top six scan chains (``SCAN_CHAINS_TOP = 6``, 26 chains in all),
because the four chains of trona_dpd_place_3 held 485 or 486 flops against the partition's
342 or 343. This run is the same flow on that RTL. The top's 1,942 scan flops now sit in chains
of 323 and 324, 5.5% short of the partition's chains, with the 85 ``pclk`` flops and the
lockup latch at the head of chain 0.

Setup still meets at both corners, but the slow-corner margin fell from 73.7 to 15.3 ps. The
worst path is the output register to its pin::

    Startpoint: u_output_stage.out_valid$_DFF_P_
    Endpoint: out_valid (output port clocked by clk)
         3   67.3   67.3 v u_output_stage.out_valid$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
         1   85.1  392.0 ^ place2214/Y (BUFx6f_ASAP7_75t_L)
                   15.3   slack (MET)

``out_valid`` and ``out_data`` also feed the capture logic next to the capture macros at the
west edge, so the placer holds the output registers away from the east pins and four
buffers carry the bit to the pin. A separate register for the capture copy in the RTL would
let the output register stand at the pins. We left the RTL as it is.

========================= ================= ================= ==================
Figure                    place_3, slow     place_4, slow     place_4, fast
========================= ================= ================= ==================
setup WNS (ps)            +73.7             +15.3             +163.3
setup TNS (ps)            0                 0                 0
hold WNS (ps)             40.2              40.6              -4.5
hold TNS (ps)             0                 0                 -39.2
cells of the top          9,589             9,575
slew violators            15                9
global route overflow     0                 0
========================= ================= ================= ==================

Global routing again ended without overflow, in 3 minutes.

The fast-corner hold misses are on the staging macro inputs (``u_commit.ram_wdata`` into
``u_staging``), with ideal clocks and no hold repair yet. Eight of the nine slew violators are
coefficient broadcast nets as in trona_dpd_place_3, and one is a tap bus bit
(``tap_sample_prev[25]``). The partition views still come from its placed
database, so all figures are estimates. Detailed routing, the clock tree and sign-off were not
run.
