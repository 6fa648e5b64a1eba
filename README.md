# Trona-DPD

Trona-DPD is the digital predistortion actuator of one transmit channel, in ASAP7 at 1.152 GHz.
Every core cycle it takes four complex 16-bit samples, predistorts each with a three-tap
lookup-table model (a gain table and a cross-term table per tap) and hands four samples to the
DAC interface 13 cycles later, so it carries 4.608 GSa/s with no bubbles. The four output lanes
are computed by one hardened partition, `dpd_phase`, placed four times under the top
`trona_dpd`. The top holds the amplitude and tap network, the coefficient staging memory and
the commit that switches all lanes on the same sample, two capture memories, the APB3
registers and one at-speed MBIST controller for all 27 SRAM macros. The design is full scan.

![trona_dpd after global placement](doc/images/trona_dpd_place.png)

The top after global placement and repair (run `trona_dpd_place_4`): the four partitions
(red) in a 2 x 2 block flush with the east edge, the spine between their pin edges with the
thermal keep-out east of the column channel, and the capture and staging macros (green) in
the west region.

**The design is not signed off.** Both levels are placed at full size at the mission clock,
and the partition is also routed to GDS (run `dpd_phase_route_1`). The top's clock tree and
routing, flat timing and the hand-off views are not built yet. The first whole `signoff run`
of the partition (run `dpd_phase_signoff_1`, on 8f3bafe) passed 23 checks, setup (+71.7 ps) and
hold (+7.6 ps) among them, and failed five, which stand in `signoff/pending`: unread tap-bus
inputs, unbuffered scan outputs, the testbench's planted-fault hook on netlists, 1.29% IR drop
against 1%, and the missing record row. The top has had only its function, lock and early
checks.

## Targets

Figures come from the runs named, on the commit given. Placement figures have ideal clocks
and placement parasitics, and the partition's routed figures come from our own extraction
with the kit's rules. All rest on the typical-only Liberty of the SRAM macros, so they are
estimates.

| Target | Limit | Measured | Run, commit | Status |
|---|---|---|---|---|
| Throughput | 4,000 samples per 1,000 cycles | 4,000 | bench `+test=workload`, e3324bd | met on RTL |
| Latency | at most 16 cycles, constant | 13 | bench `+test=workload`, e3324bd | met on RTL |
| Commit into all 24 tables | at most 256 cycles | 216 (from the APB select of the write, an upper bound) | bench `+test=commit`, e3324bd | met on RTL |
| MBIST of 27 macros | at most 40,000 cycles on the gate netlist | 3,242 on RTL | bench `+test=mbist`, e3324bd | gate netlist not run |
| Setup at SS, 868 ps, partition | WNS >= 0 | +6.3 ps routed and extracted (+17.6 ps placed) | `dpd_phase_route_1`, 07b96dd | met in our own report, not signed off |
| Setup at SS, 868 ps, top | WNS >= 0 | +15.3 ps | `trona_dpd_place_4`, 625c4b1 | placed only |
| Hold at FF, partition | WNS >= 0 | +7.6 ps routed, 1,076 hold buffers | `dpd_phase_route_1`, 07b96dd | met in our own report |
| Hold at FF, top | WNS >= 0 | -4.5 ps placed, ideal clocks | `trona_dpd_place_4` | clock tree not built |
| Partition routing | no overflow, no violations | 0 overflow, 0 router violations, GDS written | `dpd_phase_route_1`, 07b96dd | KLayout DRC and LVS not run |
| Partition cells | 24,000 planned | 24,211 synthesized, 20,921 placed | `dpd_phase_place_3` | near the plan |
| Top's own cells | 17,000 planned | 8,729 synthesized, 9,575 placed | `trona_dpd_place_4` | about half the estimate |
| All cells | 113,000 planned | 93,259 placed (4 x 20,921 + 9,575) | same runs | below the estimate |
| SRAM macros | 27 | 24 `fakeregfile_64x64`, 1 `fakeram_256x64`, 2 `fakeram_256x128` | RTL | met |
| Partition utilization | 53% on the final database | 50.9% on the final database (140 x 67.5 um) | `dpd_phase_route_1`, 07b96dd | 2 points under, since the hold buffers reserved for the macro inputs were not needed |
| SLVT share | at most 28% | 0% partition, 12.6% top | same runs | met at placement |
| Scan chains | at most 600 flops, within 10%, at most 40 at the top | 5 x 342 to 343 per partition, 6 x 323 to 324 at the top, 26 chains, 5.5% apart | `trona_dpd_place_4` | stitched; shift simulation not written |
| Read data to first flop | at most 8 gates | 2 to 3 in the partition, at most 6 at the top (read from the netlists) | RTL synthesis | own check not written |
| Static IR drop | 1% partition, 2% top | 1.29% VSS, 1.25% VDD in the partition | `dpd_phase_signoff_1`, 8f3bafe | partition over its share; top not routed |
| Flat timing across both levels | closes with extracted parasitics | not run | none | open |
| DRC, LVS | clean | partition passes both in sign-off (DRC on 36 of 98 windows) | `dpd_phase_signoff_1`, 8f3bafe | top not routed |

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, package `dpd_pkg` first |
| `tb/` | the self-checking testbench and our own behavioural models of the three SRAM macros |
| `model/` | the bit-exact Python reference model and its vector generator |
| `doc/` | specification, interface, design review, integration notes, scan and MBIST description |
| `constraints/` | SDC of each level, by mode (`func`, `shift`, `mbist`) and the one the flow reads |
| `flow/` | ORFS configurations and our own Tcl hooks of both levels, and scripts shared by them |
| `scripts/` | our own floorplan, scan and placed-database checks |
| `signoff/` | sign-off configurations, the specification's limits and the list of open items |
| `tests/` | the CI driver, model tests, the TAPS range test, the observation fault test, bad inputs for our checks in `tests/cases/` |
| `runs/` | the table of runs (`runs.csv`), a record of each run that decided something, report excerpts |

## Building and testing

The machine needs OpenROAD, OpenSTA, Yosys 0.69 with `read_slang`, Verilator 5, Icarus
Verilog, KLayout, OpenROAD-flow-scripts at `$FLOW_HOME` with its ASAP7 platform, Python 3.11,
and the `signoff` command, which is the project's sign-off and is used as installed. The
project writes no copy, wrapper or test of its checks. `build/` holds all results; make it a
link to a folder with room, for example under `/var/cache`.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model tests, the TAPS range test, the observation fault test, `signoff run --only lock,design,bench,mutants`
at both levels, the partition through global placement with our floorplan, scan and placed
checks (and their bad cases), the partition's timing views, the top's synthesis, and
`signoff run --early` at both levels. Its last line counts the steps that passed and failed.
A run from a clean clone took 12.5 minutes on e3324bd (6 threads for the flow).

Other targets: `make phase-synth`, `phase-floorplan`, `phase-place`, `phase-checks`,
`phase-views`, `phase-report`, `phase-image`, and for the top `top-synth`, `top-floorplan`,
`top-place`, `top-report`, `top-image`. Partition stages rerun when the hash of their inputs
changes. The top's targets still follow the flow's own file dates, which is open.

## Open items

- The top's clock tree, routing and GDS, the partition's timing views from its routed
  database, flat timing, IR drop, DRC and LVS, and the `make signoff` target that runs them.
- Our own scripts for the scan shift simulation, the four-state reset simulation, the read-path
  depth and the top's floorplan targets (keep-out, pin sides, orientation) are not written.
- Coverage is not in CI yet, because the RTL is not frozen.
- Nine coefficient and tap-bus nets at the top are over the slew limit after placement
  (`trona_dpd_place_4`), and the `out_valid` register sits far from its pin because it also
  feeds capture.
- The top's cell count is about half the plan's estimate, and the total is 93,000 against 113,000.
  No logic is added to reach a size.
