# MKE

MKE is the map-column key lookup evaluator of a data-lake scan accelerator. It
takes batches of map-typed rows on a 512-bit AXI4-Stream ingress, looks up to 64
query keys in every row's map, tests each found value against an inclusive
range, and returns one record per row and pass on a 256-bit AXI4-Stream egress.
It also carries the column decoder's 544-bit credit link through two flop stages
each way. The block is built in ASAP7 at 1.4 GHz as a top level (`mke_top`) with
four copies of one hardened slice (`mke_slice`) and 46 SRAM macros.

![Routed top: four slices around the spine](runs/mke_top_routed.png)

Both levels are routed to GDS. The slice is signed off (SIGNOFF PASS, run
slice_s3). The top's whole sign-off (run top_s2) ends in SIGNOFF FAIL on
three checks, setup slack, slew and static drop. Each has a row in
`signoff/pending`, added after that run, with its figure and cause, and 26
checks pass, DRC, LVS, equivalence, gate-level simulation and the levels
check of the slices among them.

## RTL freeze

The RTL is frozen at commit f49c645, the last change to `rtl/`, with the top's
die at 426.276 x 395.820 um and the slice's at 175.608 x 175.770 um. That
change, recorded in the run record Top sign-off, only holds a simulation
assertion until reset, and leaves the synthesized netlists as they were. The
freeze is declared by the commit that adds this section. From here on an RTL
change needs a reason from a report, a review or a failing test, and that
reason is recorded in `runs/` with the change.

## Targets and results

Each figure names its run (see `runs/runs.csv` and the run records in `runs/`).
Timing figures are at the slow corner for setup and the fast corner for hold,
with 5% derate and 20 ps of setup uncertainty, on extracted parasitics.

| Target | Limit | Slice | Top | Run |
|---|---|---|---|---|
| Core clock 714 ps, setup | slack at least 0 | +56.9 ps | -40.9 ps at SS, 317 endpoints (pending) | slice_s3, top_s2 |
| Hold, every corner and mode | slack at least 0 | +8.5 ps | +6.8 ps | slice_s3, top_s2 |
| Flat timing, func SS / FF | slack at least 0 | | setup -17.6 ps (pending), hold +33.7 ps; FF setup +124.6 ps, hold +7.1 ps | flat timing on route_final |
| Flat timing, shift SS / FF | slack at least 0 | | setup +7,478 ps, hold +33.7 ps; FF hold +7.1 ps | flat timing on route_final |
| Clock skew / insertion | no limit; ports within 30 ps of the mean | 19.9 ps / 286.5 ps | 20.0 ps / 435.0 ps; port registers within 8.4 ps | slice_s3, timing targets on route_final |
| Starting utilization | slice 58%, top 62% | 57.9% (63.5% routed) | 40.3% (50.2% routed), pending | layout checks |
| SLVT share | at most 28% | 3.9% | 11.1% | layout checks, routed |
| Spare cells | at least 2%, every cell within 17.7 um of a group | 2.35%; 166 repair buffers beyond, pending | 2.32%; all within reach | layout checks, routed |
| Signal wire on M1 (review L4) | none | none | none | layout checks, routed |
| Link stages | two each way | | 2 and 2 | timing targets |
| Link layers and slack (review B1) | M4 and M6, 380 ps budget | | 5.7 um at most off M4 and M6; +4.1 ps in, +37.4 ps out | timing targets on route_final |
| Egress port slack (review O3) | at least 0 | | outputs +22.5 ps; inputs -17.6 ps on `egress_tready`, pending | timing targets on route_final |
| Channel overflow (review B3) | none | | 33 tracks at the west channel's mouth in the flow's last global route, 12 in a fresh route; pending | layout checks on route_final |
| Lookup latency | 5 cycles | 5 | | timing targets |
| Static IR drop | slice 1.0%, top 2.0% | 0.61% | 5.22% VDD, 5.74% VSS (pending) | slice_s3, top_s2 |
| DRC, LVS, router markers | none | pass, pass, 0 | pass, pass, 0 | slice_s3, top_s2 |
| Throughput | 0.9 entries per slice per cycle | 0.946 (`test=workload`) | | bench |
| Ingress, four interleaved batches | one beat a cycle | 1.000 beats a cycle | | bench |
| Egress, one-entry rows | the egress's 4 words a cycle | 2.25 words a cycle, open | | bench |
| Coverage | 90% of lines and branches | 98.6% / 97.0% | 99.4% / 98.7% | slice_s3, top_s2 |
| Mutants | 85% of 30, 70% of 20 in control | 96.7% / 95% | 96.7% / 100% | slice_s3, top_s2 |
| Scan shift through every chain | all pass | 4 chains, 17,553 flops | 19 chains, 84,861 flops | scan simulation |
| Four-state reset | no control output unknown | | pass | reset simulation |

## What is closed and open

Closed: the RTL (frozen), the specification, the testbench with 12 runs, both
levels to GDS with clock trees, routing and routed repair, the slice's whole
sign-off, the equivalence of both routed netlists with the RTL, the scan
shift and reset simulations, and the review runs L4 and B1. The review runs
O3, B2 and B3 have been made and miss as listed below.

Open, by class:

- Timing: the top misses setup by 40.9 ps at SS (317 endpoints) on
  `egress_tready` into the egress queue and `ingress_tvalid` into the batch
  loader. Their capture clocks arrive before the mean arrival that the port
  budgets count from, partly the derate on the 435 ps tree that the slices'
  286 ps insertion delay sets (run record Top routing: program store, pin
  window and slice pins). The flat run misses by 17.6 ps on the same
  `egress_tready` paths.
- Electrical: 32 receivers at the spine's west edge see up to 354.5 ps of slew
  against 320 ps at SS, at the end of 175 um channel crossings that have no
  room for a repeater.
- Power: the top's static drop is 5.22% on VDD and 5.74% on VSS against its
  2.0% share, with each slice counted at its own run's 114 mW. The bumps
  stand 43.2 um apart and feed one M9 strap each.
- Global route: the west channel's mouth overflows by 33 tracks in the flow's
  last global route (review B3); detailed routing ends there with no
  violation.
- Floorplan: the top's starting utilization is 40.3% against 62%, since its
  own logic came to nearly twice the plan and a 64 um spine overflowed global
  routing.
- Spares: in the slice, 166 repair buffers between the heap SRAMs and the north
  edge lie up to 45.9 um from a spare group.
- Function: the merger sustains 2.25 words a cycle for one-entry rows against
  the egress's four (MKE specification, Merger). Three mutants survive with no
  test that the documents allow (slice 0 and 104, top 24); each is explained
  in the run record Sign-off command: function and early checks.

## Using the repository

The test command is `make ci`. It runs the sign-off command's design, bench,
coverage and mutant checks at both levels, builds both levels through
detailed routing to GDS and the top's hand-off views, holds the levels to the
floorplan, scan and routing targets, proves both routed netlists equal to the
RTL, shifts every scan chain, runs the four-state reset simulation, times the
top flat and against its targets, runs every own check's self-test, and runs
the early sign-off checks. `.ci/run` installs what it needs and calls it.

| Command | Result |
|---|---|
| `make slice` | the slice to GDS, its views and picture in `build/mke_slice/` |
| `make top` | the top to GDS on the slice's views in `build/mke_top/` |
| `make handoff` | the top's GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC in `build/handoff/` |
| `make signoff` | both levels from a clean checkout to GDS, the sign-off command on the slice and then the top, and every own check |
| `make slice-check top-check` | floorplan and placement targets |
| `make slice-check-routed top-check-routed` | global route overflow, utilization, spares, SLVT, M1, router markers and routed slack |
| `make slice-equiv top-equiv` | equivalence of the routed netlists with the RTL |
| `make slice-scan-sim top-scan-sim` | scan shift through every chain of the routed netlists |
| `make reset-sim` | four-state reset simulation of the RTL |
| `make flat-timing timing-targets` | flat timing in both modes at SS and FF, and the clock, link, latency and review targets |
| `make checks-selftest scan-sim-selftest reset-sim-selftest timing-selftest` | each own check fails on a planted fault |

Make `build/` a link to a folder outside the checkout (for example under
`/var/cache`) before a long run. A stage reruns when the content of its inputs
changes. A missed figure of the own checks passes only where `signoff/pending`
has a row for it.

The tools the project needs are the sign-off command `signoff` (configured in
`signoff/`, with the specification's locked limits in `signoff/*.limits.toml`),
OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, KLayout, Verilator
and the synthesis, layout, simulation and equivalence tools named in the
tools notes in `tools/`, which also say which tool runs each step.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file, with SRAM wrappers in `rtl/common/` and SRAM models in `rtl/models/` |
| `tb/` | reference model and self-checking testbench |
| `tests/` | the scan shift and reset benches, and the planted faults of the own checks' self-tests |
| `model/` | the merger's cycle model |
| `constraints/` | SDC for each level, both modes, and for the timing views |
| `flow/` | layout settings and scripts for each level, the layout and timing checks |
| `tools/` | tool settings, synthesis, equivalence and simulation rules, the router's own hooks |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, slice boundary, design review, integration notes |
| `runs/` | run table, sign-off figures, run records, layout pictures |
| `designs/` | design descriptions for the sign-off command |
