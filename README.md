# Trona-DPD

Trona-DPD is the digital predistortion actuator of one transmit channel, in ASAP7 at 1.152 GHz.
Every core cycle it takes four complex 16-bit samples, predistorts each with a three-tap
lookup-table model (a gain table and a cross-term table per tap) and hands four samples to the
DAC interface 13 cycles later, so it carries 4.608 GSa/s with no bubbles. The four output lanes
are computed by one hardened partition, `dpd_phase`, placed four times under the top
`trona_dpd`. The top holds the amplitude and tap network, the coefficient staging memory and
the commit that switches all lanes on the same sample, two capture memories, the APB3
registers and one at-speed MBIST controller for all 27 SRAM macros. The design is full scan.

![trona_dpd final layout](doc/images/trona_dpd_final.png)

The top's final layout (run `trona_dpd_route_8`, `make signoff` at e7aa1c6): the four
partitions (red) in a 2 x 2 block flush with the east edge, the spine between their pin edges
with the top's own cells and the thermal keep-out (black), the capture and staging macros
(green) in the west region, and the clock wires.

**Version 1.0 (tag `v1.0`) is not signed off.** One `make signoff` from a clean checkout
(e7aa1c6, 6,662 s, run record `make_signoff_1`) gave `SIGNOFF PASS` for `dpd_phase` (28 checks,
`dpd_phase_signoff_8`) at the 53% outline, 139.968 x 64.8 um, and `SIGNOFF FAIL` for `trona_dpd`
(24 checks passed, `trona_dpd_signoff_8`) at 341.28 x 170.64 um. The top's open items stand in
`signoff/pending`: hold -2.0 ps at FF on one scan path, port skew 66.8 ps on three APB-side
registers against 43.4 ps, one M7 spacing violation at the keep-out, IR drop 2.03% against 2%,
and figures not yet recorded for the new outline. Flat timing misses by 1.7 ps (setup) and
2.0 ps (hold). Our own scripts pass: final checks at both levels, scan shift through all 36
chains, four-state reset and MBIST (27 macros, 3,232 cycles). Release notes are in
`doc/release.rst`. Figures rest on the typical-only Liberty of the SRAM macros.

The RTL is frozen at commit e085426 (*Trona-DPD specification*, section *RTL freeze*); after
it an RTL change needs a reason from a report, a review or a failing test.

## Targets

| Target | Limit | Measured | Run, commit | Status |
|---|---|---|---|---|
| Throughput | 4,000 samples per 1,000 cycles | 4,000 | bench `+test=workload`, sign-off bench check, 2d7df15 | met on RTL |
| Latency | at most 16 cycles, constant | 13 | same | met on RTL |
| Commit into all 24 tables | at most 256 cycles | 216 (from the APB select of the write, an upper bound) | same | met on RTL |
| MBIST of 27 macros | at most 40,000 cycles, also on the gate netlist | 3,232 core cycles on the final netlists of both levels, from the rise of `test_mbist` to the interrupt, with the per-macro status read over APB (`make top-mbist-gatesim`); 3,242 by the bench's own count on RTL | netlists of `dpd_phase_route_2` with `trona_dpd_route_2` (77abbaf) and `trona_dpd_route_6` | met |
| Setup at SS, 868 ps, partition | WNS >= 0 | +70.6 ps in sign-off (+16.5 ps in our flow SDC) | `dpd_phase_signoff_4`, 08f49a5 | met, signed off |
| Hold at FF, partition | WNS >= 0 | +8.1 ps, 1,113 hold buffers | `dpd_phase_signoff_4`, 08f49a5 | met, signed off |
| Setup and hold, top | WNS >= 0 | setup +14.4 ps (SS); hold +13.9 ps (SS), +10.0 ps (TT), -1.9 ps (FF) on one scan path | `trona_dpd_signoff_6`, f2fcc89 | hold missed by 1.9 ps, in `signoff/pending` |
| Port skew, top | 43.4 ps (5% of the period) | 72.1 ps (SS), 52.5 ps (FF) on 40 east output registers | `trona_dpd_signoff_6` | missed, in `signoff/pending` |
| Clock slew, top | 60 ps at TT | 31.5 ps | `trona_dpd_signoff_6` | met |
| Flat timing across both levels | closes in every mode at SS and FF | setup +13.9 ps (SS), hold +13.9 ps (SS) and -1.9 ps (FF) on the same scan path as the top's sign-off; every partition-boundary path closes (setup +13.9 ps at SS, hold +6.9 ps at FF) | `trona_dpd_flat_3`, f2fcc89 | FLAT FAIL on that one path |
| Static IR drop | 1% partition, 2% top | 0.59% partition; 1.72% at the top, fed by 16 um pads on a 50 um pitch | `dpd_phase_signoff_6`, `trona_dpd_signoff_6` | met at both levels |
| DRC, LVS | clean | partition clean in sign-off (deck on 36 of 98 windows); top clean in sign-off (126 of 630 windows), LVS clean and 0 of 12,566 signal nets open | same runs | met |
| Power | reported | 49.9 mW a partition; 220.6 mW for the block | same runs | reported |
| Partition cells | 24,000 planned | 24,205 synthesized, 22,430 on the final database | `dpd_phase_route_2` | near the plan |
| Top's own cells | 17,000 planned | 8,692 synthesized, 11,932 on the final database | `trona_dpd_route_6` | about half the estimate |
| All cells | 113,000 planned | 88,878 on all levels in sign-off | same runs | below the estimate; no logic is added to reach a size |
| SRAM macros | 27 | 24 `fakeregfile_64x64`, 1 `fakeram_256x64`, 2 `fakeram_256x128` | RTL | met |
| Partition utilization | 53% on the final database | 51.0% (139.968 x 67.5 um, 9,448 um2 die) | `dpd_phase_route_2` | 2 points under; 53% would need 139.968 x 65.34 um (9,146 um2), and the top 341.36 x 170.68 um (58,264 um2) against 350 x 175 um (61,250 um2) |
| SLVT share | at most 28% | 1.0% partition, 11.7% top | `make phase-final-checks`, `top-final-checks` | met |
| Scan chains | at most 600 flops, within 10%, at most 40 at the top | 5 x 342 to 343 per partition, 6 x 312 at the top, 26 chains, 9.9% apart; every chain shifts at its stitched length in simulation | `make phase-gatesim`, `top-gatesim` | met, one flop from the 10% rule |
| Read data to first flop | at most 8 gates | 3 in the partition, 6 at the top | `make phase-final-checks`, `top-final-checks` | met |
| Reset to known outputs | no control output unknown after reset (Icarus) | none unknown on RTL and on the netlists | `make rtl-reset-x`, `phase-gatesim`, `top-gatesim` | met |
| Coverage | 90% of lines and branches | 97.9% of lines, 99.1% of branches (top bench on RTL) | CI, 2d7df15 | met |

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, package `dpd_pkg` first |
| `tb/` | the self-checking testbench and our own behavioural models of the three SRAM macros |
| `model/` | the bit-exact Python reference model and its vector generator |
| `doc/` | specification, interface, design review, integration notes, scan and MBIST description |
| `constraints/` | SDC of each level, by mode (`func`, `shift`, `mbist`) and the one the flow reads |
| `flow/` | ORFS configurations and our own Tcl hooks of both levels, and scripts shared by them |
| `scripts/` | our own floorplan, placed and final-database checks with a shared chain tracer, flat timing, and the IR feed points |
| `signoff/` | sign-off configurations, the specification's limits and the list of open items |
| `tests/` | the CI driver, model tests, the TAPS range test, the observation fault test, the scan shift, four-state reset and MBIST simulations (`tests/gatesim`), bad inputs for our checks in `tests/cases/` |
| `runs/` | the table of runs (`runs.csv`), a record of each run that decided something, report excerpts |

## Building and testing

The machine needs OpenROAD, OpenSTA, Yosys 0.69 with `read_slang`, Verilator 5, Icarus
Verilog, KLayout, OpenROAD-flow-scripts at `$FLOW_HOME` with its ASAP7 platform, Python 3.11,
and the `signoff` command, which is the project's sign-off and is used as installed. The
project writes no copy, wrapper or test of its checks. `build/` holds all results; make it a
link to a folder with room, for example under `/var/cache`.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model tests, the TAPS range test, the observation fault test, the four-state
reset simulation on RTL, `signoff run --only lock,design,bench,coverage,mutants` at both levels,
the partition through placement with our floorplan, scan and placed checks, the bad inputs of
our checks (floorplan, placed, final, gate-level and MBIST), the partition's placed views, the top's
synthesis and floorplan with its checks, and `signoff run --early` at both levels. Its last
line counts the steps that passed and failed. A run from a clean clone with an empty HOME
passed 18 of 18 steps on 47a86a7, f2fcc89 and ec051bc (about 16 to 22 minutes each).

The whole build and sign-off is:

    make signoff PHASE_NUM_CORES=8 TOP_NUM_CORES=8

It builds the partition to GDS and its views (one corner a session, from the extracted final
database), the top to GDS against them, runs `signoff run` on the partition and then the top, and then our own scripts:
`phase-final-checks`, `top-final-checks` (utilization, SLVT, read depth, chains, lockup latch,
pins, orientation, keep-out, macro clock lead), `phase-gatesim`, `top-gatesim` (scan shift
through every chain and the four-state reset run on the final netlists), `top-mbist-gatesim`
(MBIST of all 27 macros on the final netlists) and `flat-timing`
(both netlists, each partition copy's SPEF by `-path`, every mode at SS and FF). `make handoff`
collects the GDS, netlists, abstracts and per-corner Liberty views of both levels in
`build/handoff`. The hold ECO on the routed top (`make top-eco`, the variant `eco`) is a stage
of its own and not part of `make signoff`, since its full reroute moved hold the wrong way on
its last trial.
Every stage reruns when the hash of its inputs changes, and runs repeat
exactly at a fixed thread count.

The flat timing script reads a run-time copy of the kit's sequential Liberty in which the clock
gate's output arcs lose their conditions, because the installed OpenSTA drops the gate's clock
arc when its test enable is held at 1 and would leave every gated register untimed in shift.
The copy stays in the build folder.

## Open items

The open items of version 1.0 are the rows of `signoff/pending`, described with their causes in
`doc/release.rst` and `runs/make_signoff_1.rst`. The target table above still gives the
figures of the earlier outline (runs `trona_dpd_signoff_6` and `dpd_phase_signoff_6`) where the
release notes give newer ones; the release notes are the current state. Further weaknesses:

- The port clocks are chosen again on global routes only for the `in_` and `out_` port
  registers; the APB port registers are not, and three of them miss.
- The incremental hold ECO (`make top-eco`, run `trona_dpd_eco_2`) is not a stage of
  `make signoff`, and the shift of hold from global route to extraction was not measured on
  the final run.
- `signoff run --release` was not run on the final databases.
- The memory models' `+mbist_fault` option crashes Icarus 13; the gate-level MBIST cases force
  the stuck bit directly.
- The keep-out has no signal access for the thermal sensor.
- Mutant survivors 90 and 97 (partition) and 100 (top) have no port-visible effect under legal
  stimulus.
