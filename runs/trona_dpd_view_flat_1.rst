trona_dpd_view_flat_1: the top on the partition views against flat timing
=========================================================================

The top's timing on the partition's views read hold into a partition better than flat timing
did. The flow covered this with 20 ps of hold uncertainty at ``u_phase*/clk`` in the top's
repair SDC. These runs found where the two readings part and moved the fix into the way the
views are written. Every run here used the databases of release 1.2 as built by
make_signoff_5 (dpd_phase_route_8 and trona_dpd_route_15) and read them only. The runs are:

=======================  ==================================================================
run                      what it did
=======================  ==================================================================
trona_dpd_view_flat_1    diagnosis at FF and SS in ``func``: path reports through the
                         worst boundary pins at both levels, the slews at every partition
                         pin, and models of the partition alone with and without derate and
                         clock slew
trona_dpd_view_flat_2    first run of the extended ``scripts/flat_timing.sh`` on the
                         release views, with the reset ports still counted
trona_dpd_view_flat_3    new views of the release partition, slew grid of 4 x 4 points
trona_dpd_view_flat_4    flat timing against the views of trona_dpd_view_flat_3
trona_dpd_view_flat_5    flat timing against the release views (the before figures)
trona_dpd_view_flat_6    views with a grid of 8 x 6 points, timed on the views only and
                         compared with the flat pin slacks of trona_dpd_view_flat_4
trona_dpd_view_flat_7    the views as committed, with 3 ps of guard
trona_dpd_view_flat_8    flat timing against the views of trona_dpd_view_flat_7 (the after
                         figures)
trona_dpd_view_flat_9    the bad case ``view_hold.sdc`` of ``make flat-timing-cases``
=======================  ==================================================================

Cause
-----

The comparison is made pin by pin. At each of the 1,332 inputs and 184 outputs of the four
copies, the slack of flat timing (the worst at the pin's loads inside the copy, or outside it
for an output) is set against the slack of the top on the views (the view's pin, or the
output's loads). Launch clocks and the top's own wires came out the same at both levels: the
launching register of ``u_phase0/tap_sample_prev[2]`` is clocked at 253.7 ps in both, the data
reach the pin at 316.9 ps flat and 317.0 ps on the views, and the wire from each output to its
load is 10.7 ps in both. The clock reaches the first buffer inside ``u_phase0`` 2.9 ps after
the view's ``clk`` pin, which the view holds inside its arcs. The difference lies entirely in
the view's arcs, for five reasons.

- ``write_timing_model`` sets the SDC's ``set_timing_derate`` aside while it writes. The
  model of the partition alone gave the same checks with and without the 5% derate. On
  ``tap_sample_prev[23]`` at FF the derate is worth 8.1 ps of hold (port slack -86.35 ps with
  it, -78.21 ps without), 5% of the internal clock and of the data path together.
- The views are written with an ideal ``clk``. The top's trunks deliver 60 to 118 ps of slew
  at the four pins at FF and 67 to 124 ps at SS. With 66.5 ps at ``clk`` every check and every
  clock-to-output delay of the model moved by 10.3 ps.
- Every check is a scalar taken at zero data slew. The top's wires reach the partition pins
  with a mean of 150 to 330 ps and up to 765 ps (FF) and 824 ps (SS) of slew, on the
  coefficient broadcast above all. Flat timing reads the first gate behind
  ``u_phase1/coef_cross[26]`` as 140.6 ps at 819.7 ps of slew at SS, where the view assumed
  about 20 ps. Setup into a partition at SS read up to 117.4 ps better on the views.
- The view's clock-to-output delays hold the partition SDC's 10 fF output load (12.0 ps at FF
  on ``mbist_fail[1]``), and the top then adds its own wire and pins. An OpenSTA session
  outside OpenROAD wrote the same model without it.
- The clock-to-output delays follow the late paths only, and the top reads them for hold too.

The worst hold path of each copy at FF, in ``func``, with the view's arc against the same
span in flat timing (the capture clock less the data from the view's pin, plus the library
hold time, or the launch from the ``clk`` pin to the output driver), before
(trona_dpd_view_flat_5) and after (trona_dpd_view_flat_8) the fix. ``shift`` gives the same
paths, except that the worst inward paths of ``u_phase1`` and ``u_phase3`` start elsewhere
there (-2.2 and -2.4 ps before). All figures in ps:

========  ===  ========================  =====  =====  =====  ======  =====  =====  =====  =====
copy      dir  pin                       clk    data   flat   views   views  arc    arc    arc
                                         slew   slew   slack  before  after  flat   before after
========  ===  ========================  =====  =====  =====  ======  =====  =====  =====  =====
u_phase0  in   ``tap_sample_prev[2]``    66.5   7.4    21.0   39.0    18.3   78.3   60.4   81.0
u_phase0  out  ``out_data[4]``           66.5          41.1   51.8    39.4   165.9  176.7  164.3
u_phase1  in   ``rst_n``                 103.8  43.5   285.6  297.7   283.1  67.5   55.5   70.0
u_phase1  out  ``out_data[4]``           103.8         93.3   101.5   91.7   168.5  176.8  167.1
u_phase2  in   ``tap_sample_cur[83]``    60.6   12.9   27.4   43.1    24.6   74.6   59.1   77.5
u_phase2  out  ``out_data[30]``          60.6          28.8   39.2    26.2   169.9  181.1  168.1
u_phase3  in   ``rst_n``                 118.2  42.1   278.4  291.5   275.8  68.5   55.5   71.1
u_phase3  out  ``out_data[4]``           118.2         27.5   35.0    26.2   169.1  176.7  167.9
========  ===  ========================  =====  =====  =====  ======  =====  =====  =====  =====

On ``u_phase0/tap_sample_prev[2]`` the 18.0 ps falls into about 9.7 ps of derate (5% of the
128 ps of clock and 65 ps of data inside the copy), about 8 ps of clock slew and 0.3 ps of the
clock net inside the copy. Out of ``u_phase0`` the 10.8 ps are the 10 fF load and the
early-late spread. The lines of the reports (trona_dpd_view_flat_1, FF, ``func``), flat timing
first and the release views below:

.. code-block:: text

             8.2    0.3  253.7 ^ u_tap_network.tap_sample_prev[2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
             7.0    0.3  316.9 v u_phase0/hold4683/A (BUFx2_ASAP7_75t_R)
             5.3    0.1  378.7 v u_phase0/tap_sample_prev_q[2]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
            74.7   24.5  212.6 ^ u_phase0/clkbuf_regs_0_clk/A (BUFx12_ASAP7_75t_L)
            11.7    0.6  344.6 ^ u_phase0/tap_sample_prev_q[2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                    5.1  357.7   library hold time
                          21.0   slack (MET)

             8.2    0.3  253.7 ^ u_tap_network.tap_sample_prev[2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
             7.4    0.2  317.0 v u_phase0/tap_sample_prev[2] (dpd_phase)
            66.5   21.6  209.7 ^ u_phase0/clk (dpd_phase)
                   60.4  278.1   library hold time
                          39.0   slack (MET)

At SS, the setup path into ``u_phase1/coef_cross[26]``:

.. code-block:: text

           819.7  273.5  902.9 ^ u_phase1/hold3589/A (BUFx2_ASAP7_75t_R)
      0.6   41.6  140.6 1043.6 ^ u_phase1/hold3589/Y (BUFx2_ASAP7_75t_R)
                  -23.8 1264.8   library setup time
                         169.1   slack (MET)

Fix
---

``flow/common/write_views.tcl`` now writes the model at every point of a grid of input slews
(data 5 to 1,100 ps at 8 points, ``clk`` 5 to 170 ps at 6 points) and puts together one view
whose checks are tables over the data and clock slews and whose clock-to-output delays are
tables over the clock slew and the load. The top then reads each arc at its own slews. Each
check is raised by the derate, taken as the difference of the port slacks without and with
the SDC's derates at the same grid point. Without the derates, a check plus its port slack
gave exactly -8.00 ps (hold) and 408.00 ps (setup) over all 10,656 arcs of each corner,
which shows that the slacks and the model count the same paths; the script stops if they
part. The fast view, where the top judges hold, takes the early clock-to-output paths. The
partition's view SDC sets no output load.

With the 4 x 4 grid (trona_dpd_view_flat_4) setup into a partition at SS still read 6.2 ps
better on the views, and with 8 x 6 points (trona_dpd_view_flat_6) 2.7 ps. The rest comes from
the interpolation and from the ``clk`` net, which the top sees as a pin load. Every check
therefore carries 3 ps of guard, the late clock-to-output delays 3 ps more and the early ones
3 ps less. The 20 ps hold uncertainty at ``u_phase*/clk`` is gone from the top's repair SDC.

Flat slack less the slack on the views, over every partition pin of the four copies, in ps.
Below zero the views read better than flat timing. ``mbist`` gave the same figures as
``func``.

============  =====  ===  ======================  ======================
mode, corner  check  dir  before: worst, 5%, mean  after: worst, 5%, mean
============  =====  ===  ======================  ======================
func FF       hold   in   -18.0, -13.1, +4.1      +0.7, +1.3, +2.9
func FF       hold   out  -38.0, -10.6, -8.9      +1.3, +1.8, +2.2
func SS       setup  in   -117.4, -74.8, -48.1    +0.3, +1.0, +1.6
func SS       setup  out  -4.0, +1.3, +6.1        +1.5, +2.3, +2.8
shift FF      hold   in   -18.0, -13.0, +4.2      +0.7, +1.3, +2.9
shift FF      hold   out  -38.0, -10.6, -8.9      +1.3, +1.8, +2.2
shift SS      setup  in   -117.4, -74.8, -48.2    +0.3, +1.0, +1.6
shift SS      setup  out  -9.3, -0.5, +6.0        +1.5, +2.3, +3.1
func FF       setup  in   -73.3, -44.9, -24.9     +0.9, +1.4, +1.8
func FF       setup  out  -3.2, -2.3, +1.0        -14.3, -12.2, -11.6
func SS       hold   in   -31.4, -21.9, +7.9      -0.3, +0.3, +2.6
func SS       hold   out  -64.9, -63.6, -19.5     -62.9, -61.2, -20.6
============  =====  ===  ======================  ======================

The first eight rows are judged, with 1 ps of tolerance, and the last four listed only. After
the fix every judged row is above zero, so the views read no boundary check better than flat
timing. They read it worse by 2.9 ps on average at most, and by up to 38.9 ps at single pins of
the tap control (hold into ``u_phase0/tap_loaded`` at FF, with 39 to 49 ps on the same pins
before), which was not traced further. trona_dpd_view_flat_8 ends with FLAT PASS in 441 s
at two sessions of two threads, against 337 s for flat timing alone in trona_dpd_flat_12. The bad case (trona_dpd_view_flat_9), which
halves the view's checks, fails as it must:

.. code-block:: text

    mode   corner check  dir    pins    worst       5%     mean      max  judged worst pin
    func   fast   hold   in     1316    -42.5    -36.8    -27.9      9.3  yes    u_phase0/tap_sample_prev[10]
    func   fast   hold   out     181      1.3      1.8      2.2      5.0  yes    u_phase3/out_data[4]
    FLAT ERROR: the views read func fast hold in 42.5 ps better than flat timing at u_phase0/tap_sample_prev[10]
    FLAT FAIL

What was not run or checked
---------------------------

- The typical view was not written, and neither were the top's hand-off views, so the
  script's handling of ports that a timing exception reaches (they keep the model's checks,
  with a warning) has not run. The top's view SDC still sets a 10 fF output load, so its views
  keep that load in their clock-to-output delays.
- ``signoff`` was not run on the top with the new views, and the top was not rebuilt without
  the 20 ps hold uncertainty. The new views read hold into a partition about 18 ps worse than
  the old ones, which the top's repair must now meet through the views, where the uncertainty
  gave it 20 ps.
- Hold out of a copy at SS and setup out of it at FF are listed and not judged. One
  clock-to-output table serves both checks, so the slow view reads hold out of a copy up to
  63 ps better than flat timing, and the fast view setup out of it up to 40 ps better. Flat
  timing itself judges both.
- Paths from ``rst_n`` and ``presetn`` are left out of the comparison, since their bound
  ignores the clock latency that a view's check holds. In trona_dpd_view_flat_2 they read
  200.9 ps apart in ``shift`` at SS.
- The partition pins see up to 824 ps of data slew at SS. No view pin carries a slew limit, so
  sign-off does not judge these wires.
- The views now take about 3 minutes a corner to write, 2.5 of them in the slew grid, and the
  placed views of CI as well.
