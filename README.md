# Trona-DPD

Trona-DPD is the digital predistortion actuator of one transmit channel, in ASAP7 at 1.152 GHz.
Every core cycle it takes four complex 16-bit samples, predistorts each with a three-tap
lookup-table model (a gain table and a cross-term table per tap) and hands four samples to the
DAC interface 13 cycles later, so it carries 4.608 GSa/s with no bubbles. The four output lanes
are computed by one hardened partition, `dpd_phase`, placed four times under the top
`trona_dpd`. The top holds the amplitude and tap network, the coefficient staging memory and
the commit that switches all lanes on the same sample, two capture memories (with capture on
commit), the APB3 registers and one at-speed MBIST controller for all 27 SRAM macros. The
design is full scan.

![trona_dpd final layout](doc/images/trona_dpd_final.png)

The top of trona_dpd_route_24: the four partitions (red) in a 2 x 2 block flush with the east
edge, the spine between their pin edges with the top's own cells and the thermal keep-out
(black), the capture and staging macros (green) in the west region, and the clock wires.

**State.** Release 1.4 (tag `v1.4`) is the signed-off release, after release 1.3 (tag
`v1.3`, rebuilt and signed off at 237f91d by `make_signoff_5`). It has capture on commit in
the RTL, the asynchronous inputs mended (`test_mbist` reaches only its synchronizer and every
BIST mux follows a registered select, and the APB slave takes the core reset through a plain
synchronizer), the hold margins derived again, partition views that read boundary checks as
flat timing does, two ECOs of the finishing stage, and a repeater right at each partition's
`clk` pin. One `make signoff` from a clean clone of e54b1b2 (`make_signoff_9`) built both
levels to GDS and gave SIGNOFF PASS at both, and our own final checks, scan shift, four-state
reset, MBIST and flat timing passed on what it built. On the same build, both levels also
give SIGNOFF PASS with the release bars (`dpd_phase_release_20`, `trona_dpd_release_29`), and
`make handoff` passes. *Trona-DPD releases* give the history of each release.

## Targets

Figures of `make_signoff_9`: one `make signoff` from a clean clone of e54b1b2, which built
the partition (dpd_phase_route_11) and the top (trona_dpd_route_25) to GDS and signed both off
(`dpd_phase_signoff_19`, `trona_dpd_signoff_28`). Both final DEFs are the same files as those
of dpd_phase_route_10 and trona_dpd_route_24, so the documents' figures for those runs hold
for it. Release 1.3's figures are in *Trona-DPD releases*.

| Target | Limit | Measured | Run | Status |
|---|---|---|---|---|
| Throughput | 4,000 samples per 1,000 cycles | 4,000 | bench `+test=workload`, sign-off bench check | met on RTL |
| Latency | at most 16 cycles, constant | 13 | same | met on RTL |
| Commit into all 24 tables | at most 256 cycles | 216 (from the APB select of the write) | same | met on RTL |
| Capture on commit | first stored cycle is the first output under the new set | exact in every case of *Requests that meet* | bench `+test=capture_commit`, gate simulation in sign-off | met |
| Output gate at `test_mbist` | every output gated, zero or the loaded set's value | gated from the third edge after the rise through the eleventh after the fall, for pulses of 1 to 8 cycles | bench `+test=mbist_abort` | met on RTL |
| MBIST of 27 macros | at most 40,000 cycles, also on the gate netlist | 3,232 core cycles on the final netlists, with the per-macro status read over APB; 3,242 by the bench's own count on RTL | `make top-mbist-gatesim` on trona_dpd_route_25 | met |
| Setup at SS, partition | WNS >= 0 | +71.3 ps | `dpd_phase_signoff_19` | met, signed off |
| Hold at FF, partition | WNS >= 0 | +9.3 ps | `dpd_phase_signoff_19` | met, signed off |
| Setup at SS, top | WNS >= 0 | +52.8 ps | `trona_dpd_signoff_28` | met, signed off |
| Hold at FF, top | WNS >= 0 | +2.0 ps | `trona_dpd_signoff_28` | met, signed off |
| Slew, top | 320 ps | no pin over | `trona_dpd_signoff_28` | met |
| Port skew, top | 43.4 ps (5% of the period) | 35.1 ps (42.6 ps in trona_dpd_signoff_22) | `trona_dpd_signoff_28` | met |
| Clock slew, top | 60 ps at TT | 25.2 ps | `trona_dpd_signoff_28` | met |
| Flat timing across both levels | closes in every mode at SS and FF, views no more than 1 ps optimistic | setup +49.7 ps (SS), hold +2.0 ps (FF), boundary hold +4.7 ps; no judged boundary check reads better on the views | `trona_dpd_flat_20` | met, FLAT PASS |
| Static IR drop | 1% partition, 2% top | 0.59% partition, 1.75% top | `dpd_phase_signoff_19`, `trona_dpd_signoff_28` | met |
| DRC, LVS, routing | clean | clean at both levels | same runs | met |
| Power | reported | 49.8 mW a partition; 221.7 mW for the block (221.7 mW in release 1.3) | same runs | reported |
| Top's cell area (project goal) | at most 1,700 um2 | 1,671.0 um2 (1,849.4 in release 1.3) | `trona_dpd_signoff_28` | met |
| Hold buffers at the top (project goal) | at most 2,000 | 1,910 (139.2 um2): 1,690 before the finishing stage and 220 from two passes of the hold ECO | `make top-final-checks` on trona_dpd_route_25 | met |
| Partition lag behind the top's registers | within 12 ps at SS and FF (*Trona-DPD budgets*) | -10.1 to +11.4 ps at SS, -10.9 to +3.7 ps at FF | `make top-clock-arrival` on trona_dpd_route_25 | met |
| Partition cells | 24,000 planned | 24,110 synthesized, 23,200 on the final database | `dpd_phase_signoff_19` | near the plan |
| Top's own cells | 8,700 planned | 8,658 synthesized, 12,199 on the final database | `trona_dpd_signoff_28` | as planned |
| SRAM macros | 27 | 24 `fakeregfile_64x64`, 1 `fakeram_256x64`, 2 `fakeram_256x128` | RTL | met |
| Partition utilization | 53% | 52.89% | `make phase-final-checks` in `make_signoff_9` | met |
| SLVT share | at most 28% | 0.3% partition, 12.8% top | final checks | met |
| Scan chains | at most 600 flops, within 10%, at most 40 at the top | 7 x 244 to 245 per partition, 3 x 236 and 5 x 235 at the top; 36 chains, 4.3% apart | final checks; scan shift of every chain on trona_dpd_route_25 | met |
| Read data to first flop | at most 8 gates | 3 in the partition, 6 at the top | final checks | met |
| Reset to known outputs | no control output unknown after reset (Icarus) | none unknown on the final netlists of both levels | `tests/gatesim/reset_x.sh` on trona_dpd_route_25 | met |
| Reset-domain crossings | no flop reads another domain's asynchronously cleared reset | 4 asynchronously cleared flops, 75 readers, all in their own domain | `make reset-crossing`, in CI | met on RTL |
| Coverage | 90% of lines and branches | 98.0% of lines, 99.2% of branches | `trona_dpd_signoff_28` | met |
| Mutants | 26 of 30, 14 of 20 control | 30 of 30, 19 of 20 (survivor `u_phase2.tap_valid_q` stuck at 1) | `trona_dpd_signoff_28` | met |

Every figure that touches a memory rests on the kit's typical-only SRAM views and is an
estimate.

## Building and testing

The machine needs OpenROAD, OpenSTA, Yosys 0.69 with `read_slang`, Verilator 5, Icarus
Verilog, KLayout, OpenROAD-flow-scripts at `$FLOW_HOME` with its ASAP7 platform, Python 3.11,
and the `signoff` command, which is the project's sign-off and is used as installed. The
project writes no copy, wrapper or test of its checks. `build/` holds all results; make it a
link to a folder with room, for example under `/var/cache`.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model tests, the TAPS range test, the observation fault test, the four-state reset
simulation and the reset-domain crossing check on RTL, `signoff run --only
lock,design,bench,coverage,mutants` at both levels, the partition through placement with our
checks, the bad inputs of our checks, the partition's placed views, the top's synthesis and
floorplan with its checks, and `signoff run --early` at both levels. Its last line counts the
steps that passed and failed. From a clean clone with an empty HOME it passed 21 of 21 steps on
c9eddac in 1,678 s, on bb949cb in 1,276 s, on f8d8d34 in 1,209 s and on e54b1b2 in 1,216 s,
each beside other runs of 8 threads, and on ecfb034 in 1,231 s and on 2ed0f5d in 1,300 s with
nothing else running, which is over the 20 minutes that CI aims at.

The whole build and sign-off is:

    make signoff PHASE_NUM_CORES=8 TOP_NUM_CORES=8

It builds the partition to GDS and its views, and the top to GDS against them, then runs
`signoff run` on the partition and the top and our own scripts: final checks of both levels,
scan shift and four-state reset on the final netlists, MBIST of all 27 macros on them, and
flat timing of both netlists, which also compares the top's timing on the views with it.
`make handoff` collects the GDS, netlists, abstracts, Liberty, SPEF and resolved SDC of both
levels in `build/handoff`. On the build of `make_signoff_9` it gave HANDOFF PASS with 28
files; the GDS files equal those that it wrote from trona_dpd_route_24 (KLayout's `strmcmp`),
and the SPEF and chain files differ from them only in their date and path header lines.
`eco/capture_on_commit` keeps the patches and scripts of the release 1.3 ECO, which the flow
no longer runs since the change is in `rtl/`; they run at 237f91d. Every stage reruns when the hash of its inputs changes, and runs repeat exactly at a
fixed thread count (trona_dpd_route_18 and `make_signoff_7` wrote the same top DEF,
trona_dpd_route_22 the same as trona_dpd_route_21, and `make_signoff_9` the same DEFs as
dpd_phase_route_10 and trona_dpd_route_24). The flow is described in *Trona-DPD
integration notes*, the budgets and margins in *Trona-DPD budgets*, and each run that decided
something in `runs/`.

## Open items

`signoff/pending` is empty. Run records `make_signoff_9` and `trona_dpd_route_24` give the
figures of release 1.4. Weaknesses that stand:

- The hold ECO does not check slew and may stack eight buffers on one endpoint. Its own
  reroutes move the hold of endpoints that it left alone, so it runs again on each new
  extraction: trona_dpd_route_24 needed two (156 and 3 endpoints under 2 ps). The ECO judges
  both corners in one session, and sign-off each corner in its own, so the reference register
  of the port budgets can still differ between them.
- Every BIST mux is selected by a register, so both of its legs are timed in every mode. The
  modes' case analysis on `test_mbist` holds only the input of its synchronizer.
- Port skew at the top is 35.1 ps against its limit of 43.4 ps; it was 42.6 ps in
  trona_dpd_route_21 and 24.4 ps in make_signoff_7, so it moves by several ps with any change
  of the top's tree.
- The lag ECO adds one stage ahead of the whole top tree, which cannot bring one partition
  that trails the others into line. trona_dpd_route_24 needed no such correction: its lags
  spread over 21.5 ps at SS and 14.6 ps at FF.
- Setup at SS fell from +71.3 ps (trona_dpd_route_21) to +52.8 ps, on the output port
  `out_data[30]`, whose path holds three buffers that the repair at global route put in for
  hold.
- The repair at global route stops with 62 hold misses at FF (RSZ-0064) in the top's build
  (trona_dpd_route_23, and again in trona_dpd_route_25); the hold ECO then fixes them.
- Global routing keeps clock nets on M4 and above only where they drive clock buffers. The
  nets into the partitions' `clk` pins are routed as signals, so the trunks end in a repeater
  right at each pin (*Trona-DPD specification*, section *Clocking*); without it
  trona_dpd_route_21's pins saw up to 204 ps of slew (run record trona_dpd_route_24). The
  nets into the top's own register and macro clock pins are routed as signals too.
- The partition views' latency files are measured with an ideal clock at `clk`, so the lags
  that the flow aims with read short by the delay that the 17 to 20 ps of slew at the pins
  (SS, trona_dpd_route_24) adds inside the partition. The views' checks carry the slew.
- The views read hold out of a partition at SS and setup out of it at FF up to 63 and 40 ps
  better than flat timing, since one clock-to-output table serves both; only flat timing
  judges those two.
- Data slew at the partition pins reaches 824 ps at SS (release 1.2's top), and the view pins
  carry no slew limit, so sign-off does not judge those top wires.
- The top's view SDC still sets a 10 fF load on every output, which its hand-off views count
  on top of the chip's own load. 38 of the top's ports keep the model's checks without the
  derate (`make handoff` on trona_dpd_route_24).
- Writing the views takes about 3 minutes a corner, in CI too.
- The port tap search is coarse: moving one group's trunk can move the worst port register by
  20 to 40 ps on the global routes. The flow keeps the best set of taps that it measured.
- `eco_repair.tcl` grows its checking area with a conditional `lassign`, which is hard to read.
- The bench: its `test_mbist` pulses come only well after a commit has finished, in rising
  length with one seed, and no APB access is tried inside a short pulse. `start_commit_aligned`
  repeats the bookkeeping of `start_commit`, the opening of `test_capture_commit` is repeated about 11
  times, the bench's capture-on-commit run stretches one `pclk` low phase, and in the case of
  two switches with no valid input between (*Trona-DPD design review*, row E1) the read-back,
  count and switch-placement checks were not seen to fail on a fault of their own.
- The reset-domain crossing check (`make reset-crossing`) follows each asynchronously cleared
  flop through logic to the first flops only. A reset passed on by an ordinary flop (`rst_n_q`
  in each partition) and a reset pin that reaches flops with no such flop between, as in scan
  mode, are not judged.
- The memory models' `+mbist_fault` option crashes Icarus 13; the gate-level MBIST cases force
  the stuck bit directly.
- The keep-out has no signal access for the thermal sensor.
- Mutant survivors 90, 95 and 106 (partition) and 103 (top) have no port-visible effect under
  legal stimulus: a write enable stuck on rewrites the last copied entry with its own value,
  tap 2 is copied after the other taps, and a read enable or valid bit stuck on only reads
  tables in idle cycles.
- `eco/capture_on_commit` keeps code that the flow has since moved into `eco_route.tcl` and
  `hold_eco.tcl`, so the two copies overlap.
