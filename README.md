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

The top of `make_signoff_7`: the four partitions (red) in a 2 x 2 block flush with the east
edge, the spine between their pin edges with the top's own cells and the thermal keep-out
(black), the capture and staging macros (green) in the west region, and the clock wires.

**State.** Release 1.3 (tag `v1.3`, rebuilt and signed off at 237f91d by `make_signoff_5`) is
the signed-off release. This branch holds the respin of the top as release 1.4: capture on
commit in the RTL, the hold margins derived again, views of the partition that read boundary
checks as flat timing does, and two ECOs of the finishing stage. The partition is that of
release 1.2 and its final DEF is the same file. The top of release 1.4 is **not signed off**:
its clean build `make_signoff_7` (commit f75c2f5) fails the sign-off items listed under *Open
items*, and `v1.4` is not tagged. *Trona-DPD releases* give the history of each release.

## Targets

Figures of the clean build `make_signoff_7` at commit f75c2f5: the partition
(`dpd_phase_signoff_13`, the final DEF of release 1.2) and the respun top
(`trona_dpd_signoff_19`), with the lock compared. Release 1.3's figures are in *Trona-DPD
releases*.

| Target | Limit | Measured | Run | Status |
|---|---|---|---|---|
| Throughput | 4,000 samples per 1,000 cycles | 4,000 | bench `+test=workload`, sign-off bench check | met on RTL |
| Latency | at most 16 cycles, constant | 13 | same | met on RTL |
| Commit into all 24 tables | at most 256 cycles | 216 (from the APB select of the write) | same | met on RTL |
| Capture on commit | first stored cycle is the first output under the new set | exact in every case of *Requests that meet* | bench `+test=capture_commit`, gate simulation in sign-off | met |
| MBIST of 27 macros | at most 40,000 cycles, also on the gate netlist | 3,232 core cycles on the final netlists, with the per-macro status read over APB; 3,242 by the bench's own count on RTL | `make top-mbist-gatesim` in `make_signoff_7` | met |
| Setup at SS, partition | WNS >= 0 | +65.2 ps | `dpd_phase_signoff_13` | met, signed off |
| Hold at FF, partition | WNS >= 0 | +6.7 ps | `dpd_phase_signoff_13` | met, signed off |
| Setup at SS, top | WNS >= 0 | -69.5 ps into `u_phase2/tap_index_prev[0]`; -49.1 ps on `test_so[18]` (+21.8 ps in release 1.3) | `trona_dpd_signoff_19` | **missed**, in `signoff/pending` |
| Hold at FF, top | WNS >= 0 | -2.1 ps on three scan paths | `trona_dpd_signoff_19` | **missed**, in `signoff/pending` |
| Slew, top | 320 ps | 618 ps at 156 hold ECO buffer inputs (SS) | `trona_dpd_signoff_19` | **missed**, in `signoff/pending` |
| Port skew, top | 43.4 ps (5% of the period) | 24.4 ps, 19.0 ps inside the limit (41.2 ps in release 1.3) | `trona_dpd_signoff_19` | met |
| Clock slew, top | 60 ps at TT | 29.4 ps | `trona_dpd_signoff_19` | met |
| Flat timing across both levels | closes in every mode at SS and FF | setup -67.4 ps (SS), hold -2.1 ps (FF), the sign-off misses; the views read FF hold and SS setup at most 0.2 ps better than flat timing at every boundary pin | `trona_dpd_flat_15` in `make_signoff_7` | **FLAT FAIL**, in `signoff/pending` |
| Static IR drop | 1% partition, 2% top | 0.59% partition, 1.75% top | `dpd_phase_signoff_13`, `trona_dpd_signoff_19` | met |
| DRC, LVS, routing | clean | clean at both levels | same runs | met |
| Power | reported | 49.8 mW a partition; 221.4 mW for the block (221.7 mW in release 1.3) | same runs | reported |
| Top's cell area (project goal) | at most 1,700 um2 | 1,666.8 um2 (1,849.4 in release 1.3) | `trona_dpd_signoff_19` | met |
| Hold buffers at the top (project goal) | at most 2,000 | 1,942 (141.6 um2; 4,386 in release 1.2) | `make top-final-checks` on `make_signoff_7` | met |
| Partition lag behind the top's registers | within 12 ps at SS and FF (*Trona-DPD budgets*) | +37.3 to +60.5 ps at SS, +12.7 to +42.9 ps at FF | `make top-clock-arrival` on `trona_dpd_route_18` | **missed**, in `signoff/pending` |
| Partition cells | 24,000 planned | 24,207 synthesized, 22,647 on the final database | `dpd_phase_route_9` | near the plan |
| Top's own cells | 8,700 planned | 8,698 synthesized, 12,188 on the final database | `trona_dpd_signoff_19` | as planned |
| SRAM macros | 27 | 24 `fakeregfile_64x64`, 1 `fakeram_256x64`, 2 `fakeram_256x128` | RTL | met |
| Partition utilization | 53% | 53.33% | `make phase-final-checks` | met |
| SLVT share | at most 28% | 0.9% partition, 12.6% top | final checks | met |
| Scan chains | at most 600 flops, within 10%, at most 40 at the top | 7 x 244 to 245 per partition, 4 x 235 and 4 x 234 at the top; 36 chains, 4.7% apart | final checks; scan shift of every chain in `make_signoff_7` | met |
| Read data to first flop | at most 8 gates | 3 in the partition, 6 at the top | final checks | met |
| Reset to known outputs | no control output unknown after reset (Icarus) | none unknown on the final netlists of both levels | `tests/gatesim/reset_x.sh` in `make_signoff_7` | met |
| Coverage | 90% of lines and branches | 98.0% of lines, 99.2% of branches | `trona_dpd_signoff_19` | met |
| Mutants | 26 of 30, 14 of 20 control | 30 of 30, 19 of 20 (survivor `u_phase2.tap_valid_q` stuck at 1) | `trona_dpd_signoff_19` | met |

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
bb949cb in 1,276 s, beside a build of the top at 8 threads.

The whole build and sign-off is:

    make signoff PHASE_NUM_CORES=8 TOP_NUM_CORES=8

It builds the partition to GDS and its views, and the top to GDS against them, then runs
`signoff run` on the partition and the top and our own scripts: final checks of both levels,
scan shift and four-state reset on the final netlists, MBIST of all 27 macros on them, and
flat timing of both netlists, which also compares the top's timing on the views with it.
`make handoff` collects the GDS, netlists, abstracts, Liberty, SPEF and resolved SDC of both
levels in `build/handoff`. Every stage reruns when the hash of its inputs changes, and runs
repeat exactly at a fixed thread count (trona_dpd_route_18 and `make_signoff_7` wrote the same
top DEF). The flow is described in *Trona-DPD integration notes*, the budgets and margins in
*Trona-DPD budgets*, and each run that decided something in `runs/`.

## Open items

`signoff/pending` lists what the clean build of release 1.4 missed: the top's setup, hold and
slew, the record band, and the partitions' lag. The top's placement in that build left its
register tree with 204 ps of skew at SS on global routes, against 145 ps in the first build of
the folded RTL (trona_dpd_route_16, which passed setup with +25.2 ps), and what caused that
difference was not found. Run records `trona_dpd_route_16`, `trona_dpd_route_17` and
`make_signoff_7` give the figures. Weaknesses that stand:

- The hold ECO does not check slew and may stack eight buffers on one endpoint.
- The lag ECO adds one stage ahead of the whole top tree, which cannot bring one partition
  that trails the others into line.
- The partition views' latency files are measured with an ideal clock at `clk`, so the lags
  that the flow aims with read about 10 ps short at the trunks' slew. The views' checks carry
  the slew.
- The views read hold out of a partition at SS and setup out of it at FF up to 63 and 40 ps
  better than flat timing, since one clock-to-output table serves both; only flat timing
  judges those two.
- Data slew at the partition pins reaches 824 ps at SS (release 1.2's top), and the view pins
  carry no slew limit, so sign-off does not judge those top wires.
- The top's view SDC still sets a 10 fF load on every output, which its hand-off views count
  on top of the chip's own load. The top's hand-off views were written on a copy of
  trona_dpd_route_16 only; 38 of its ports keep the model's checks without the derate.
- Writing the views takes about 3 minutes a corner, in CI too.
- The port tap search is coarse: moving one group's trunk can move the worst port register by
  20 to 40 ps on the global routes. The flow keeps the best set of taps that it measured.
- The global-route and routing stages' database files differ in their bytes between runs that
  write the same DEF.
- `eco_repair.tcl` grows its checking area with a conditional `lassign`, which is hard to read.
- The bench: `start_commit_aligned` repeats the
  bookkeeping of `start_commit`, the opening of `test_capture_commit` is repeated about 11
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
- Mutant survivors 90 and 97 (partition) and 100 (top) have no port-visible effect under legal
  stimulus.
