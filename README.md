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

The top's final layout (run `trona_dpd_route_13` of `make_signoff_3`): the four partitions
(red) in a 2 x 2 block flush with the east edge, the spine between their pin edges with the
top's own cells and the thermal keep-out (black), the capture and staging macros (green) in
the west region, and the clock wires.

**One `make signoff` from a clean checkout passes at both levels.** The closing run
`make_signoff_3` built commit 0e7d7ac from an empty `build/` at 8 threads in 7,180 s, and
gave SIGNOFF PASS for `dpd_phase` (`dpd_phase_signoff_10`, 139.968 x 64.8 um, 53.33%) and
for `trona_dpd` (`trona_dpd_signoff_13`, 341.28 x 170.64 um) with `signoff/pending` empty,
FLAT PASS (`trona_dpd_flat_9`), and our own scripts passed: final checks at both levels, scan
shift through all 36 chains, four-state reset and MBIST (27 macros, 3,232 cycles). The
commits after 0e7d7ac change no stage input. The top's flow now repeats exactly at a fixed
thread count: the clean run's top is the same layout, DEF for DEF, as `trona_dpd_route_12`,
built separately from the same commit. `signoff run --release` then passed on the same
databases with the specification's lock compared (`dpd_phase_release_10`, 29 checks;
`trona_dpd_release_13`, 30 checks), `make handoff` gave HANDOFF PASS, and these databases are
release 1.2 (tag `v1.2`). Release notes are in `doc/release.rst`. Figures rest
on the typical-only Liberty of the SRAM macros.

The RTL is frozen at commit e085426 (*Trona-DPD specification*, section *RTL freeze*); after
it an RTL change needs a reason from a report, a review or a failing test.

## Targets

| Target | Limit | Measured | Run, commit | Status |
|---|---|---|---|---|
| Throughput | 4,000 samples per 1,000 cycles | 4,000 | bench `+test=workload`, sign-off bench check, 2d7df15 | met on RTL |
| Latency | at most 16 cycles, constant | 13 | same | met on RTL |
| Commit into all 24 tables | at most 256 cycles | 216 (from the APB select of the write, an upper bound) | same | met on RTL |
| MBIST of 27 macros | at most 40,000 cycles, also on the gate netlist | 3,232 core cycles on the final netlists of both levels, from the rise of `test_mbist` to the interrupt, with the per-macro status read over APB (`make top-mbist-gatesim`); 3,242 by the bench's own count on RTL | `make_signoff_3` (`trona_dpd_route_13`, `dpd_phase_route_6`), 0e7d7ac | met |
| Setup at SS, 868 ps, partition | WNS >= 0 | +65.2 ps | `dpd_phase_signoff_10`, 0e7d7ac | met, signed off |
| Hold at FF, partition | WNS >= 0 | +6.7 ps | `dpd_phase_signoff_10` | met, signed off |
| Setup and hold, top | WNS >= 0 | setup +30.8 ps (SS, `u_core_regs.addr[0]` to `response_rdata[14]`), hold +6.7 ps (FF, an MBIST compare register) | `trona_dpd_signoff_13`, 0e7d7ac | met, signed off |
| Port skew, top | 43.4 ps (5% of the period) | 35.4 ps (SS), 39.2 ps (TT), 40.4 ps (FF), all on `u_capture.ram_wdata[34]`, a port register behind a clock gate | `trona_dpd_signoff_13` | met, 3.0 ps inside the limit |
| Clock slew, top | 60 ps at TT | 33.3 ps | `trona_dpd_signoff_13` | met |
| Flat timing across both levels | closes in every mode at SS and FF | setup +30.8 ps, hold +4.9 ps; boundary setup +86.3 ps and hold +14.2 ps at worst | `trona_dpd_flat_9` | FLAT PASS |
| Static IR drop | 1% partition, 2% top | 0.59% partition; 1.75% at the top, fed by 16 um pads on a 50 um pitch | `dpd_phase_signoff_10`, `trona_dpd_signoff_13` | met at both levels |
| DRC, LVS | clean | clean at both levels in sign-off; 0 routing violations | `dpd_phase_signoff_10`, `trona_dpd_signoff_13` | met |
| Power | reported | 49.8 mW a partition; 221.7 mW for the block | same runs | reported |
| Partition cells | 24,000 planned | 24,207 synthesized, 22,647 on the final database | `dpd_phase_route_6` | near the plan |
| Top's own cells | 8,700 planned | 8,694 synthesized, 14,667 on the final database (4,386 hold buffers) | `trona_dpd_route_13` | as planned |
| All cells | 104,700 planned | 88,878 on all levels in sign-off | `trona_dpd_signoff_13` | below the plan; no logic is added to reach a size |
| SRAM macros | 27 | 24 `fakeregfile_64x64`, 1 `fakeram_256x64`, 2 `fakeram_256x128` | RTL | met |
| Partition utilization | 53% on the final database | 53.33% (139.968 x 64.8 um, 9,069.9 um2 die; top 58,236 um2) | `dpd_phase_route_6`, `make phase-final-checks` | met, both die-area goals met |
| SLVT share | at most 28% | 0.9% partition, 9.6% top | `make phase-final-checks`, `top-final-checks` in `make_signoff_3` | met |
| Scan chains | at most 600 flops, within 10%, at most 40 at the top | 7 x 244 to 245 per partition, 8 x 234 at the top, 36 chains, 4.7% apart; every chain shifts at its stitched length in simulation | `make phase-gatesim`, `top-gatesim` | met |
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
passed 19 of 19 steps on ccf913c in 1,332 s, beside a sign-off run on 8 threads.

The whole build and sign-off is:

    make signoff PHASE_NUM_CORES=8 TOP_NUM_CORES=8

It builds the partition to GDS and its views (one corner a session, from the extracted final
database) and the top to GDS against them. The top's global-route stage measures the
partitions' register lag and the port registers' clock arrival on the global routes and
corrects both before hold repair. Then it runs `signoff run` on the partition and then the
top, and then our own scripts:
`phase-final-checks`, `top-final-checks` (utilization, SLVT, read depth, chains, lockup latch,
pins, orientation, keep-out, macro clock lead), `phase-gatesim`, `top-gatesim` (scan shift
through every chain and the four-state reset run on the final netlists), `top-mbist-gatesim`
(MBIST of all 27 macros on the final netlists) and `flat-timing`
(both netlists, each partition copy's SPEF by `-path`, every mode at SS and FF). `make handoff`
collects the GDS, netlists, abstracts and per-corner Liberty views of both levels in
`build/handoff`. The ECO on the routed top (`make top-eco`, the variant `eco`) is a stage of
its own and not part of `make signoff`: it buffers hold misses and routes again only the nets
that change, but the nets it holds come back with wires that the router rebuilt without their
patches (13,533 routing violations in `trona_dpd_signoff_9`). Every stage reruns when the hash
of its inputs changes, and runs repeat exactly at a fixed thread count (`make_signoff_3` and
`trona_dpd_route_12` wrote the same top DEF). `make top-clock-arrival` reads the partitions'
clock arrival against the top's registers, and `make top-hold-shift` the hold shift from
global route to extraction, on the final database.

The flat timing script reads a run-time copy of the kit's sequential Liberty in which the clock
gate's output arcs lose their conditions, because the installed OpenSTA drops the gate's clock
arc when its test enable is held at 1 and would leave every gated register untimed in shift.
The copy stays in the build folder.

## Open items

`signoff/pending` is empty. Weaknesses that stand:

- Port skew is 3.0 ps inside its limit at FF. The worst port register,
  `u_capture.ram_wdata[34]`, is one of three behind a clock gate, which the flow leaves on
  their gated branch; the flow moves the other 266 port registers. The two behind
  `u_capture.u_west_gate` run 34 to 40 ps early (run record `trona_dpd_route_12`).
- The port tap search is coarse: moving one group's trunk can move the worst port register by
  20 to 40 ps on the global routes, since trunks share the two gaps beside the keep-out. The
  flow keeps the best set of taps that it measured.
- Two partitions trail the top's registers at SS by more than the 12 ps that the global-route
  stage aims for (+19.5 and +14.4 ps after extraction; *Trona-DPD budgets*, section *Clock
  arrival at the partitions*).
- The global-route and routing stages' database files differ in their bytes between two runs
  that wrote the same guides, hold table, SDC and final DEF. A DEF written from either
  global-route database is the same file; what else differs was not looked into.
- The ECO on the routed top (`make top-eco`) is not part of `make signoff`; the nets that it
  holds come back with rebuilt wires (run record `trona_dpd_route_9`).
- The memory models' `+mbist_fault` option crashes Icarus 13; the gate-level MBIST cases force
  the stuck bit directly.
- The keep-out has no signal access for the thermal sensor.
- Mutant survivors 90 and 97 (partition) and 100 (top) have no port-visible effect under legal
  stimulus.
