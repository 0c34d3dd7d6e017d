# MKE

MKE is the map-column key lookup evaluator of a data-lake scan accelerator. It
takes batches of map-typed rows on a 512-bit AXI4-Stream ingress, looks up to 64
query keys in every row's map, tests each found value against an inclusive
range, and returns one record per row and pass on a 256-bit AXI4-Stream egress.
It also carries the column decoder's 544-bit credit link through two flop stages
each way. The block is built in ASAP7 at 1.4 GHz as a top level (`mke_top`) with
four copies of one hardened slice (`mke_slice`) and 46 SRAM macros.

![Placed top: four slices around the spine](runs/mke_top_placed.png)

The design is not signed off. It is placed at both levels; clock trees, routing
and the whole sign-off of both levels are still to come.

## Targets and results

Each figure names the run that made it (see `runs/runs.csv`) and the commit it
was built from. Layout figures rest on the slice's placed abstract and on
typical-only SRAM models, so they are estimates.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, slice | 714 ps, placed WNS within -36 ps | placed WNS +6.6 ps, TNS 0; hold -4.6 ps on ideal clocks (open) | slice place, e37c3e8 |
| Core clock, top | 714 ps, placed WNS within -36 ps | placed WNS +16.5 ps, TNS 0, hold +0.8 ps on ideal clocks | place_18, 9d46fd9 |
| Comparator columns | 6 to 20, nearest 61,000 slice cells | 11 columns, 61,932 cells | run record Slice cell counts by column count, 537bb3a |
| Top's own cells | plan 25,000, limit 75,000 | 46,660 | top synthesis, e37c3e8 |
| Throughput | 0.9 entries per slice per cycle | 0.946 (bench `test=workload`) | bench, deeb4e6 |
| Ingress with four interleaved batches | one beat a cycle | 1.000 beats a cycle (`test=interleave`) | bench, deeb4e6 |
| Egress, one-entry rows | limited by the egress (4 words a cycle) | 2.25 words a cycle (`test=egress_rate`); open | bench, deeb4e6 |
| Latency, entry read to hit | at most 5 cycles | 5, held by an assertion in the slice RTL | RTL |
| Starting utilization | slice 58%, top 62% | slice 57.9% (61.3% placed); top 48.3% (53.8% placed), open | layout checks, e37c3e8 |
| SLVT share | at most 28% per level | slice 2.9%, top 7.8% | layout checks, e37c3e8 |
| Spare cells | at least 2% of cell area, groups at most 25 um apart | slice 2.34%, 19.4 um; top 2.61%, 19.6 um | layout checks, e37c3e8 |
| Mutants | 85% of 30, 70% of 20 in control | top 96.7% and 100%; slice 90% and 95% | run record Sign-off command: function and early checks, e37c3e8 |
| Setup and hold at SS and FF, IR drop, DRC, LVS | sign-off | not run yet | |

## What is closed and open

Closed: the specification and interface, the reference model and the
self-checking testbench (12 runs, all passing), the whole RTL at `COLUMNS` = 11,
synthesis, scan insertion, floorplans, power grids and placement of both levels,
and the early sign-off checks of both placed levels.

Open, each with its figure in `signoff/pending` or `tb/pending`:

- The slice's hold after placement is -4.6 ps on ideal clocks; hold repair
  follows the clock tree, which the flow does not build yet.
- The top's starting utilization is 48.3% against 62%. Its own logic came to
  46,660 cells against the plan's 25,000, and spines narrow enough for 62% lost
  the placed timing target (run record Top placement: spine width, port paths and scan order, section
  Sideband through the channel and the spine width).
- Five mutants survive the bench (one at the top, four in the slice); none is
  caught by a test yet (run record Sign-off command: function and early
  checks, Function checks, gives each and why).
- The mirrored slices have 802 of 1,070 pins on the top's routing tracks.
- The merger sustains 2.25 words a cycle for one-entry rows against the egress's
  four; with the planned single-port reorder macros and a two-word result port
  no schedule passes three (MKE specification, Merger).
- Clock trees, routing (the slice was routed once as a trial, with no router
  violation), GDS, the whole sign-off, coverage, the scan shift simulation, the
  four-state reset simulation, flat timing and the IR drop of either level have
  not been run.

## Using the repository

The test command is `make ci`. It runs the sign-off command's design, bench
and mutant checks at both levels, builds both levels through placement, holds
the placed levels to the floorplan and scan targets, proves the last netlists
equal to the RTL, and runs the early sign-off checks. `.ci/run` installs what it
needs and calls it.

| Command | Result |
|---|---|
| `make slice` | slice synthesis, floorplan, placement, views and picture in `build/mke_slice/` |
| `make top` | top synthesis, floorplan and placement on the slice's views in `build/mke_top/` |
| `make slice-check top-check` | the floorplan and scan target checks |
| `make slice-equiv top-equiv` | equivalence of the placed netlists with the RTL |
| `make slice-early top-early` | early sign-off checks of the placed levels |
| `make ci` | all of the above and the function checks |

Make `build/` a link to a folder outside the checkout (for example under
`/var/cache`) before a long run. A stage reruns when the content of its inputs
changes.

The tools the project needs are the sign-off command `signoff` (configured in
`signoff/`, with the specification's locked limits in `signoff/*.limits.toml`),
OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Verilator and the
synthesis, layout, simulation and equivalence tools named in the tools notes in `tools/`,
which also says which tool runs each step.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file, with SRAM wrappers in `rtl/common/` and SRAM models in `rtl/models/` |
| `tb/` | reference model and self-checking testbench |
| `model/` | the merger's cycle model |
| `constraints/` | SDC for each level, both modes |
| `flow/` | layout settings and scripts for each level |
| `tools/` | tool settings, synthesis and equivalence scripts |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, slice boundary, design review, integration notes |
| `runs/` | run table, run records, layout pictures |
| `designs/` | design descriptions for the sign-off command |
