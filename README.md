# Trona-DPD

Trona-DPD is the digital predistortion actuator of one transmit channel, in ASAP7 at 1.152 GHz.
Every core cycle it takes four complex 16-bit samples, predistorts each with a three-tap
lookup-table model (a gain table and a cross-term table per tap) and hands four samples to the
DAC interface 13 cycles later, so it carries 4.608 GSa/s with no bubbles. The four output lanes
are computed by one hardened partition, `dpd_phase`, placed four times under the top
`trona_dpd`. The top holds the amplitude and tap network, the coefficient staging memory and
the commit that switches all lanes on the same sample, two capture memories, the APB3
registers and one at-speed MBIST controller for all 27 SRAM macros. The design is full scan.

Release 1.3 adds capture on commit: the firmware can arm the capture so that it starts with the
first output computed with a newly committed coefficient set (*Trona-DPD interface*, section
*Capture*). The change was made the way a block owner changes a released block, as an ECO on
the routed top of release 1.2, with the RTL and scripts of 1.2 left as they are.

![trona_dpd final layout of release 1.3](doc/images/trona_dpd_capture_on_commit.png)

The top of release 1.3 (run `trona_dpd_eco_17`): the four partitions (red) in a 2 x 2 block
flush with the east edge, the spine between their pin edges with the top's own cells and the
thermal keep-out (black), the capture and staging macros (green) in the west region, and the
clock wires. The ECO's 101 cells stand in the west region among the capture logic;
`doc/images/trona_dpd_capture_on_commit_cells.png` shows them marked.

Capture on commit is now part of `rtl/` and `tb/`, and the top is being built again from that
RTL as release 1.4. Release 1.3's ECO layout, its patches and its sign-off configuration are
no longer on this branch: they build from commit 237f91d, where one uninterrupted `make
signoff` (`make_signoff_5`) rebuilt the partition, the top of release 1.2 and the ECO's top
with the same final DEFs as before and gave SIGNOFF PASS at all three levels with the lock
compared (*Trona-DPD release notes*, release 1.3). The partition's RTL and flow are unchanged
from release 1.2. Until the top of release 1.4 is signed off, the figures below are those of
release 1.3.

## Targets

The top's figures are those of release 1.3, the ECO's top (`capture_on_commit_record_3` on
`trona_dpd_eco_17`, commit 4b42546, the stage as committed in c0a1998); the partition is that
of release 1.2. The clean build `make_signoff_5` (commit 237f91d) read every one of these
figures again, at all three levels.

| Target | Limit | Measured | Run, commit | Status |
|---|---|---|---|---|
| Throughput | 4,000 samples per 1,000 cycles | 4,000 | bench `+test=workload` on the patched RTL, sign-off bench check | met on RTL |
| Latency | at most 16 cycles, constant | 13 | same | met on RTL |
| Commit into all 24 tables | at most 256 cycles | 216 (from the APB select of the write, an upper bound) | same | met on RTL |
| Capture on commit | first stored cycle is the first output under the new set | exact in every case of *Requests that meet* | bench `+test=capture_commit`, `capture_on_commit_record_3` | met on RTL and on both netlists (gate simulation) |
| MBIST of 27 macros | at most 40,000 cycles, also on the gate netlist | 3,232 core cycles on the final netlists of the ECO's top and the partition, from the rise of `test_mbist` to the interrupt, with the per-macro status read over APB (`tests/gatesim/mbist.sh`); 3,242 by the bench's own count on RTL | `trona_dpd_eco_17`, `dpd_phase_route_6` | met |
| Setup at SS, 868 ps, partition | WNS >= 0 | +65.2 ps | `dpd_phase_signoff_10`, 0e7d7ac | met, signed off |
| Hold at FF, partition | WNS >= 0 | +6.7 ps | `dpd_phase_signoff_10` | met, signed off |
| Setup and hold, top | WNS >= 0 | setup +21.8 ps (SS, `u_core_regs.addr[0]` to `response_rdata[14]`, +30.8 ps in 1.2), hold +7.1 ps (FF) | `capture_on_commit_record_3` | met, signed off |
| Port skew, top | 43.4 ps (5% of the period) | 36.4 ps (SS), 40.0 ps (TT), 41.2 ps (FF), all on `u_capture.ram_wdata[34]`, a port register behind a clock gate | `capture_on_commit_record_3` | met, 2.2 ps inside the limit |
| Clock slew, top | 60 ps at TT | 33.3 ps | `capture_on_commit_record_3` | met |
| ECO held to release 1.2 | ports, pins, pin order, outline, placement, clock tree and M8/M9 unchanged; cells moved 0, added at most 163, removed at most 56, nets routed again at most 299 (goals from the patch) | all unchanged but the listed exceptions; 0 moved, 101 added, 56 removed, 240 nets | `capture_on_commit_record_3` | met |
| Flat timing across both levels | closes in every mode at SS and FF | setup +21.8 ps, hold +4.9 ps; boundary setup +85.8 ps and hold +14.0 ps at worst (ECO's top with the four partitions) | `trona_dpd_flat_13` in `make_signoff_5` (the same figures as `trona_dpd_flat_11`) | FLAT PASS |
| Static IR drop | 1% partition, 2% top | 0.59% partition; 1.75% at the top, fed by 16 um pads on a 50 um pitch | `dpd_phase_signoff_10`, `capture_on_commit_record_3` | met at both levels |
| DRC, LVS | clean | clean at both levels in sign-off; 0 routing violations | `dpd_phase_signoff_10`, `capture_on_commit_record_3` | met |
| Power | reported | 49.8 mW a partition; 221.7 mW for the block | same runs | reported |
| Partition cells | 24,000 planned | 24,207 synthesized, 22,647 on the final database | `dpd_phase_route_6` | near the plan |
| Top's own cells | 8,700 planned | 8,698 synthesized, 14,729 on the final database | `trona_dpd_eco_17` | as planned |
| All cells | 104,700 planned | 88,876 on all levels in sign-off | `capture_on_commit_record_3` | below the plan; no logic is added to reach a size |
| SRAM macros | 27 | 24 `fakeregfile_64x64`, 1 `fakeram_256x64`, 2 `fakeram_256x128` | RTL | met |
| Partition utilization | 53% on the final database | 53.33% (139.968 x 64.8 um, 9,069.9 um2 die; top 58,236 um2) | `dpd_phase_route_6`, `make phase-final-checks` | met, both die-area goals met |
| SLVT share | at most 28% | 0.9% partition, 9.7% top | final checks on `dpd_phase_route_6` and `trona_dpd_eco_17` | met |
| Scan chains | at most 600 flops, within 10%, at most 40 at the top | 7 x 244 to 245 per partition; 237, 235 and 6 x 234 at the top, with the 4 new flops; 36 chains, 4.7% apart; every chain shifts at its length in simulation | `tests/gatesim/scan_shift.sh` on `trona_dpd_eco_17` | met |
| Read data to first flop | at most 8 gates | 3 in the partition, 6 at the top | final checks | met |
| Reset to known outputs | no control output unknown after reset (Icarus) | none unknown on the final netlists of the ECO's top and the partition (the RTL run, `make rtl-reset-x`, reads the RTL of 1.2) | `tests/gatesim/reset_x.sh` on `trona_dpd_eco_17` | met |
| Coverage | 90% of lines and branches | 98.0% of lines, 99.2% of branches (the ECO's bench on the patched RTL) | `capture_on_commit_record_3` | met |
| Mutants | 26 of 30, 14 of 20 control | 30 of 30, 19 of 20 (the survivor `u_phase2.tap_valid_q` stuck at 1, as in 1.2) | `capture_on_commit_record_3` | met |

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
reset simulation on RTL, `signoff run --only lock,design,bench,coverage,mutants` at both levels
(beside the partition's placement, which shares nothing with them), the partition through
placement with our floorplan, scan and placed checks, the bad inputs of our checks (floorplan,
placed, final, gate-level and MBIST), the partition's placed views, the top's synthesis and
floorplan with its checks, and `signoff run --early` at both levels. Its last line counts the
steps that passed and failed.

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
collects the GDS, netlists, abstracts and per-corner Liberty views of the top and the
partition in `build/handoff`. Every stage reruns when the hash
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

- Port skew is 2.2 ps inside its limit at FF on the ECO's top (3.0 ps in 1.2). The worst port
  register, `u_capture.ram_wdata[34]`, is one of three behind a clock gate, which the flow
  leaves on their gated branch; the flow moves the other 266 port registers. The two behind
  `u_capture.u_west_gate` run 34 to 40 ps early (run record `trona_dpd_route_12`). The ECO's
  four new registers raise the mean arrival by 0.8 ps.
- The ECO's top has 21.8 ps of setup against 30.8 ps in 1.2, on the same path
  (`u_core_regs.addr[0]` to `response_rdata[14]`), whose nets now also drive the ECO's gates.
- The port tap search is coarse: moving one group's trunk can move the worst port register by
  20 to 40 ps on the global routes, since trunks share the two gaps beside the keep-out. The
  flow keeps the best set of taps that it measured.
- Two partitions trail the top's registers at SS by more than the 12 ps that the global-route
  stage aims for (+19.5 and +14.4 ps after extraction; *Trona-DPD budgets*, section *Clock
  arrival at the partitions*).
- The global-route and routing stages' database files differ in their bytes between two runs
  that wrote the same guides, hold table, SDC and final DEF. A DEF written from either
  global-route database is the same file; what else differs was not looked into.
- The ECO's changed registers and reused signals are found by simulation and proved by SAT;
  the plan holds only while the proof finishes (it took three rounds and 31 s here), and a
  proof that does not finish stops the stage.
- The ECO places its cells only where no other net has an M1 or M2 wire, so a larger patch in
  a crowded region could find no stretch near its logic (here 12.2 um at most) and would stop
  the stage.
- The ECO's repair rounds routed `net5407` twice more for a single-net end-of-line marker of
  the router's checker that came back each time; sign-off's routing check passed.
- In the bench's case of two switches with no valid input between (*Trona-DPD design review*,
  row E1), the sample read-back, the count and the switch-placement checks were not seen to
  fail on a fault of their own, because the fault that stores from the first switch is caught
  earlier, by the `STATUS` read between the switches. The read-back is the routine that the
  other captures use.
- The bench's ECO run aligns `pclk` by stretching one of its low phases, so that run's `pclk` is
  not strictly 100 MHz for that cycle.
- The memory models' `+mbist_fault` option crashes Icarus 13; the gate-level MBIST cases force
  the stuck bit directly.
- The keep-out has no signal access for the thermal sensor.
- Mutant survivors 90 and 97 (partition) and 100 (top) have no port-visible effect under legal
  stimulus.
