# MKE

MKE is the map-column key lookup evaluator of a data-lake scan accelerator. It
takes batches of map-typed rows on a 512-bit AXI4-Stream ingress, looks up to 64
query keys in every row's map, tests each found value against an inclusive
range, and returns one record per row and pass on a 256-bit AXI4-Stream egress.
It also carries the column decoder's 544-bit credit link through two flop stages
each way. The block is built in ASAP7 at 1.4 GHz as a top level (`mke_top`) with
four copies of one hardened slice (`mke_slice`) and 46 SRAM macros.

![Routed top, overview: four slices around the spine, the macros, the spine's cells and the pin windows, with the supply grid left out](runs/mke_top_overview.png)

The overview is drawn by `make top-overview` from the routed top's DEF. The
full picture of the routed top, with every layer and the supply grid, is
`runs/mke_top_routed.png`, and the slice's is `runs/mke_slice_routed.png`.

Release 1.2 is this repository's state after the `make signoff` run
release_1_2, made from a clean clone at commit 4e11178 with an empty build
folder (4 h 57 min, 17,816 s, on one machine of 15 cores, beside the band runs of the
run record Top link band). It is declared not signed off: the top's static
drop still misses its share. No layout with the link band passes every
check but the drop yet (run record Top link band, Where the band stands),
so the top keeps release 1.1's layout (nb1), which the run rebuilt byte for
byte (the closed DEF's SHA-256 begins 6d737c7397fc8f43, as in nb1 and
release_1_1). It made both revisions again on it, ran every own check and
signed off every configuration; all 29 of its steps ended with exit 0,
revision B's mended equivalence self-test among them (the proof rejected
the rewired netlist, exit 1, as it must):

| Configuration | Verdict | Open items |
|---|---|---|
| `mke_slice` | SIGNOFF PASS, 27 checks pass | none |
| `mke_slice_rev_a` | SIGNOFF PASS, 28 checks pass | none |
| `mke_top` | SIGNOFF OPEN, 27 checks pass (setup +5.9 ps, hold +9.6 ps) | static drop 4.47% VDD, 3.61% VSS against the top's 2.0% share (power) |
| `mke_top_rev_b` | SIGNOFF OPEN, 28 checks pass (rtl passes, setup +5.6 ps; 30 spare gates and 1 spare flop; XOR through M1 empty on 21 layers) | static drop, the base top's (power) |
| `mke_top_rev_a` | SIGNOFF OPEN, 27 checks pass (rtl passes, setup +5.9 ps; XOR through M1 empty on 19 and 21 layers) | static drop, the base top's (power) |

The commits after 4e11178 add the band's trial scripts, a check of the
scan enable's nets in the closing stage and a second route of the nets of
any violation that detailed routing leaves. They are written to leave the
committed layout as it is: no band setting is on by default, the closing
stage's new check swaps nothing on nb1's nets, and the second route acts
only on a report with violations. The flow at the last commit of code
(3a9bfc3) was run through the closing stage at four threads (run dt): it
ran without error, routed clean and swapped no scan enable driver, but at
four threads its layout is not nb1's, and the committed twelve-thread
layout was not rebuilt at that commit.

Release 1.1 (run release_1_1 at commit f82ae88) had the same layouts and
verdicts; in it, revision B's equivalence self-test had stopped on an old
net name, which commit 056da48 mended and release_1_2 ran inside the whole
`make signoff`.

The top is not signed off: its static drop misses its share. The worst
cells are the link's own port cells at the north edge (an input buffer in
the north-west pocket, an output driver in the spine's top row), which draw
through 0.018 um rails and two-cut M5 to M6 vias beside them. Every other
check passes at both levels and on both revisions.

## Since release 1.1

- Link band (trial, off by default): six more band runs, each on a cause
  read from the run before (run record Top link band). The track count of
  the north margin is in the plan (`flow/mke_top/plan.tcl`, read by
  `flow/mke_top/margin_tracks.py`): 639 M4 and M6 tracks above the band for
  the link's 546 wires, of which the router used 300 to 460, so the
  margin's height was not what detoured the spans. What changed in the band
  runs: the band's rows got copies of the M5 and M7 straps (drawn once the
  cells are spread, since drawn with the grid they moved the merger into
  the west channel's mouth), the link registers' clock nets run on M4 to
  M7 (the first stages had come 75 ps late from M2), the link's own long
  wires have length bounds, and the core gate's last stage and its paths
  stand between the two ports that it times.

  | Run | VDD | VSS | Setup (ps) | Hold (ps) | Slew pins | Router violations |
  |---|---|---|---|---|---|---|
  | band_5 (before) | 2.01% | 2.01% | -358.6 | +58.2 | 148 | 0 |
  | band_9 | 1.72% | 1.30% | -130.3 | +6.8 | 73 | 2,040 Rect Only at the strap copies' vias, none on a signal net |
  | band_12 | not run | not run | -143.7 (7 ends) | +8.8 | 4 | the strap copies' 2,040; none on a signal net |
  | nb1 (committed, no band) | 4.47% | 3.61% | +5.9 | +9.6 | 0 | 0 |

  band_9 meets the top's 2.0% share on both nets with hold passing, on a
  layout whose misses were a core gate path moved without its gates (-130.3
  ps), 73 scan enable pins over the slew limit, -20.2 ps on one scan input
  and 2,040 Rect Only violations on M3 at the via stacks that the strap
  copies duplicate. band_10 to band_12 did not finish clean routing: detailed routing
  stalled on one or two pairs of nets on one M7 track over slice 0's east
  edge beside the west channel's mouth; band_12 cleared them by routing those
  nets again, and after the closing stage it missed setup only on 7
  endpoints from the loader to slice 3 behind one net detoured there
  (-143.7 ps), with hold, the output budgets and every scan enable net
  passing; its drop was not run.
  No band layout passes every check but the drop, so the committed top
  stays nb1, and the band stays a trial, off by default (`make top
  MKE_LINK_BAND_ROWS=16 MKE_LINK_BUFFERS_IN_BAND=1 MKE_GRID_LOCAL=band`).
- Closing stage: it now also checks the scan enable's nets, which the
  flow's constraints hold at 0 so that no repair sees their slew, and swaps
  each driver within a tenth of the limit to its fastest flavor (73 pins at
  358 ps in band_9; nothing to swap on nb1).
- Route stage: the nets of any violation left by detailed routing are
  routed again (`flow/route_eco.tcl`); nothing changes on a clean route.

## Since release 1.0

- Top layout: the top is now placed and routed at twelve threads, with the
  packed request halves in the RTL (run nb1). Its route stage took 1,182 s
  where six threads took 2,202 s. The release run rebuilt the same closed
  DEF byte for byte. Slack at sign-off is +5.9 ps setup and +9.6 ps hold,
  and no pin is over the slew limit. The closing stage now swaps the driver
  of a held pin over the slew limit to its fastest flavor; a 12-thread
  trial had stopped on such a pin (gl2).
- CI: `make ci` keeps the sign-off command's function checks, both flows
  through detailed routing, the routed checks, both equivalence proofs, both
  early runs and the scan and reset simulations. It runs independent steps
  side by side and prints each step's time. A clean clone passed all 15
  steps in 2,575 s (42.9 min) at 056da48 with the top at twelve threads,
  beside another sign-off run (ci_3; 55.6 min at six threads in ci_2), see
  record Continuous integration time. The hand-off views, flat timing, the
  timing targets, the self-tests and the revisions run in `make signoff`.
- Exceptions: the revision tops' configurations no longer list
  `request_half_flop` and `waiting_half` under `[[retimed]]`. With the
  packed declarations the command's comparison pairs every register of all
  three tops in release_1_1, so the three `tool:` rows are removed.
- Static drop of the top: attempts at its cause at the north edge (run
  record Top power grid and bumps, The north edge after release 1.0). Each
  was judged by `signoff run signoff/mke_top.toml --only power,ir` on a
  routed top:

  | Run | Kind | VDD | VSS | Worst place |
  |---|---|---|---|---|
  | release_1 | before (release 1.0's layout) | 4.53% | 3.79% | north-west pocket; spine top row |
  | bump_a | bumps at the north edge | 4.52% | 3.72% | the same cells |
  | band_1 | link band (placement) | 4.11% | 2.90% | link input buffers in the north-west pocket |
  | gl1 | grid strengthened at the two spots | 2.52% | 2.82% | north-west pocket; spine top row |
  | band_2 | band, input buffers beside their stages | 1.73% | 1.62% | south-west pocket edge; a clock buffer in the band |
  | band_5 | band_2 in 16 rows with a repeater on each span | 2.01% | 2.01% | the band over the west column |
  | band_6 | band_5 with the M6 pair above the band (grid) | 1.72% | 1.47% | south-west pocket edge; the band |
  | nb1 | release 1.1's layout (no trial change) | 4.47% | 3.61% | north-west pocket; spine top row |

  band_2 meets the top's share on both nets, but its layout misses hold on
  175 first stages (-37.9 ps) and has 515 span pins over the slew limit (up
  to 634 ps, design review N3). With a repeater on each span, the band did
  not route in 12 rows (band_3, 45,362 violations) and did not converge in
  18 rows (band_4). In 16 rows (band_5) it routed and passed hold, but read
  2.01% on both nets, with setup (-358.6 ps at the west channel's mouth) and
  slew (148 pins) open. Letting the M6 pair above the band into the margin
  (band_6) met the share again, but took the link's margin tracks, and
  detailed routing left 11,301 violations. Keeping large repair buffers out
  of the top rows was not run, since on nb1 every large buffer there but 8
  clock buffers is a held port cell. The band, the local grid and the band's
  grid stay in the flow as trials, off by default.
- Revisions: both were made again on the new base by the same scripts (see
  Revisions).
- Pictures: the README's picture is a small overview (`make top-overview`);
  the full pictures are in `runs/`.

## Revisions

Both revisions were made again on release 1.1's base layouts by the same
scripts, in run release_1_1, and again with the same results in release_1_2.

| Configuration | Change | Spares used | XOR through M1 | Proof | Verdict | Run |
|---|---|---|---|---|---|---|
| `mke_slice_rev_a` | duplicate keys last-wins | none | empty (19 layers) | equivalent | SIGNOFF PASS, 28 checks pass | release_1_1 |
| `mke_top_rev_a` | the base top with revision A's slice | none | empty (21 layers) | the slice's | SIGNOFF OPEN, 27 checks pass (rtl passes, setup +5.9 ps) | release_1_1 |
| `mke_top_rev_b` | CONTROL bit 0 at 0x018, empty map as null | 30 gates, 1 flop | empty (21 layers) | equivalent (self-test run st_1) | SIGNOFF OPEN, 28 checks pass (rtl passes, setup +5.6 ps) | release_1_1 |

## RTL freeze

The RTL was frozen at commit f49c645. After the freeze the top's port
structure was changed for the setup report of the first top sign-off
(top_s2): every ingress input now goes into a port register without an
enable, `ingress_tready` comes from the loader buffer's occupancy, and the
egress beat register sits on a clock gate, so that `egress_tvalid` never
waits for `egress_tready` (commits d1672f0 and 2f58359, run record Top port registers after the
freeze). For release 1.1 the top declares its request halves
(`request_half_flop`, `prog_request_half`, and the program store's
`request_half` and `waiting_half`) as packed vectors, so that the sign-off
command's RTL comparison pairs their registers with the netlist's (commit
89e6603); the behaviour is unchanged, and the bench, coverage and mutant
checks passed on it in release_1_1. The slice's RTL is unchanged since the
freeze.

## Targets and results

Each figure names its run (see `runs/runs.csv` and the run records in `runs/`).
The figures are from the layouts that the committed flow rebuilds: the slice at
four threads and the top at twelve, both rebuilt from a clean clone and
signed off in release_1_1 and again, with the same figures, in release_1_2. The slice's figures equal those of slice_s5 and
release_1; the top's layout is the one of run nb1, whose own layout checks
give the layout figures. Timing is on extracted parasitics with 5% derate,
setup at SS and hold at FF. Every figure that rests on the SRAMs'
typical-only views is an estimate.

| Target | Limit | Slice | Top | Run |
|---|---|---|---|---|
| Core clock 714 ps, setup | slack at least 0 | +49.0 ps | +5.9 ps | release_1_1 |
| Hold, every corner and mode | slack at least 0 | +13.1 ps | +9.6 ps | release_1_1 |
| Flat timing, func SS / TT / FF | slack at least 0 | | setup +22.7 / +91.2 / +116.4 ps, hold +21.0 / +17.4 / +10.2 ps | flat timing in release_1_1 |
| Flat timing, shift SS / TT / FF | slack at least 0 | | setup +7,466.8 ps and more, hold +10.2 ps and more | flat timing in release_1_1 |
| Clock skew / insertion at SS | ports within 30 ps of the mean | 14.8 ps / 172.4 ps, ports within 7.0 ps | 18.7 ps / 347.6 ps, ports within 8.3 ps | release_1_1 |
| Die area | slice 31,200 um2, top 164,500 um2 | 30,867 um2 (175.608 x 175.770 um) | 163,731 um2 (410.292 x 399.060 um) | release_1_1 |
| Channels between slices | at most 12 um | | 11.88 um west and east | layout check, nb1 |
| Starting utilization | slice 58%, top 62% | 57.9% | 57.85% with a 56 um spine (pending) | layout checks, nb1 |
| SLVT share | at most 28% | 4.5% | 13.5% | layout checks, routed, nb1 |
| Spare cells | at least 2%, groups at most 25 um apart | 2.36%, every cell within 14.6 um of a group | 2.55%, every cell within 16.8 um | layout checks, routed, nb1 |
| Signal wire on M1 (review L4) | none | none | none, and no via landing beyond its pin | layout checks, routed, nb1 |
| Link stages | two each way | | 2 and 2 | timing targets in release_1_1 |
| Link slack (review B1) | 380 ps budget | | +40.4 ps in, +42.8 ps out | timing targets in release_1_1 |
| Port registers and egress slack (review O3) | at least 0 | | ports within 5.5 ps of the mean at FF; egress +22.7 ps in, +31.2 ps out; sign-off +5.9 ps on `egress_tready` | timing targets in release_1_1 |
| Channel and margin overflow (reviews B3, R3) | none | | margins none; west channel's mouth 13 tracks in the flow's last global route and 3 in a fresh one, east channel's mouth 1 in a fresh one (pending) | layout checks, nb1 |
| Slew, crossing receivers and every other pin (review R4) | 320 ps | | at most 306.9 ps (`receiver15064/A`) | release_1_1 |
| Lookup latency | 5 cycles | 5 | | timing targets |
| Static IR drop | slice 1.0%, top 2.0% | 0.61% | 4.47% VDD, 3.61% VSS (pending) | release_1_1 |
| DRC, LVS, router markers | none | pass, pass, 0 | pass, pass, 0 | release_1_1 |
| Throughput | 0.9 entries per slice per cycle | 0.946 (`test=workload`) | | bench |
| Ingress, four interleaved batches | one beat a cycle | 1.000 beats a cycle | | bench |
| Egress, one-entry rows | the egress's 4 words a cycle | 2.25 words a cycle, open | | bench |
| Coverage | 90% of lines and branches | 98.6% / 97.0% | 99.4% / 98.6% | release_1_1 |
| Mutants | 85% of 30, 70% of 20 in control | 96.7% / 95% | 96.7% / 100% | release_1_1 |
| Scan shift through every chain | all pass | 4 chains | 19 chains | scan simulation in CI |
| Four-state reset | no control output unknown | | pass | reset simulation |

## What is closed and open

Closed: the specification with the registered port structure, the testbench
with the second review's runs (R1, R2, R5), both levels to GDS, the slice's
whole sign-off with a 40% shorter clock tree and every cell within reach of a
spare group, the top's floorplan with 12 um channels inside the die area
goal, the top's setup, hold and slew at sign-off on its layout at twelve
threads, flat timing at SS, TT and FF in both modes, the sign-off command's
RTL comparison of all three tops, the equivalence of both routed netlists
with the RTL, the scan shift and reset simulations, the review runs L4, B1,
O3, R4 and R3 in the margins, both revisions made again on release 1.1's
bases with clean XORs and equivalence proofs, revision B's scan shift on all
19 chains, both slices signed off and all three tops at SIGNOFF OPEN with
nothing open but the static drop, in one `make signoff` from a clean clone
with every step of the run ending with exit 0, revision B's mended
self-test among them (release_1_2).

Open, by class:

- Power: the top's static drop is 4.47% on VDD and 3.61% on VSS against its
  2.0% share (release_1_1; the revision tops keep the base's grid), limited
  by the link's port cells at the north edge, which draw through thin rails
  and two-cut M5 to M6 vias. Five grids over the whole die and, since
  release 1.0, attempts of three kinds at the north edge itself (bumps, a
  local grid, the link band) were tried (run record Top power grid and
  bumps). The link band meets the share: 1.72% and 1.30% with copies of
  the M5 and M7 straps over its rows (band_9), on a layout that still
  misses setup on two classes, slew on scan enable nets (which the closing
  stage now checks) and the Rect Only rule at the copies' vias, and whose
  routing beside the west channel's mouth did not converge on the runs
  after it (run record Top link band). It is not committed as the top's
  layout. Design review N1 to N3 stay open with it.
- Global route: 13 tracks of overflow at the west channel's mouth in the
  flow's last global route and 1 at the east channel's mouth in a fresh
  one; the global route accepts the overflow in the middle of the spine,
  and detailed routing ends clean.
- Floorplan: 57.85% starting utilization against 62%; all egress leaves at
  the south-east corner through the south margin and the east channel
  carries no port, a departure from the plan reviewed in Design review.
- Function: the merger sustains 2.25 words a cycle for one-entry rows against
  the egress's four (MKE specification, Merger). Mutants survive at both
  levels (one of 30 at the top in release_1_1), and the run record Mutant
  survivors of the whole sign-off argues for each that no port or register
  value that the interface allows to differ can show it.
- Respin: both revisions are made on the final bases (30 spare gates and
  one spare flop for B, none for A, every XOR through M1 empty), both prove
  equivalent to their RTL, and revision B's scan shift passes on all 19
  chains with the spare flop in the APB chain. Revision B takes all 30
  spare gates that its limit allows (review W5). Revision A's equivalence
  self-test rejects an inverted output, but the proof gave no verdict on
  faults at the capture cell itself, so it is not seen to reject a layout
  that keeps the first-wins enable (review V9, run record Revision A).
  Revision B's self-test rejects a layout without its header-side edit
  (st_1 on release 1.1's revision B).
- CI: 42.9 minutes from a clean clone beside another run (ci_3) and 35.6
  minutes in the CI run on the landing of 4e11178, within 45 but not within
  the specification's aim of 30; the top's route stage at twelve threads is
  20 to 24 minutes of it (nb1, ci_3).

## Using the repository

The test command is `make ci`. It runs the sign-off command's design, bench,
coverage and mutant checks at both levels, builds both levels through
detailed routing to GDS, holds the levels to the floorplan, scan and routing
targets, proves both routed netlists equal to the RTL, shifts every scan
chain, runs the four-state reset simulation, and runs the early sign-off
checks. `.ci/run` installs what it needs and calls it. The hand-off views,
flat timing, the timing targets, the own checks' self-tests and the
revisions are left to `make signoff`, which runs them beside the whole
sign-off command and the own checks.

| Command | Result |
|---|---|
| `make slice` | the slice to GDS, its views and picture in `build/mke_slice/` |
| `make top` | the top to GDS on the slice's views in `build/mke_top/` |
| `make handoff` | the top's GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC in `build/handoff/` |
| `make signoff` | both levels from a clean checkout to GDS, the sign-off command on the slice and then the top, both revisions and their sign-off, and every own check |
| `make eco` | revisions A and B as metal-only stages on the routed levels, with their layout XOR reports |
| `make slice-check top-check` | floorplan and placement targets |
| `make slice-check-routed top-check-routed` | global route overflow, utilization, spares, SLVT, M1, router markers and routed slack |
| `make slice-equiv top-equiv` | equivalence of the routed netlists with the RTL |
| `make slice-scan-sim top-scan-sim` | scan shift through every chain of the routed netlists |
| `make reset-sim` | four-state reset simulation of the RTL |
| `make flat-timing timing-targets` | flat timing in both modes at SS, TT and FF, and the clock, link, latency and review targets |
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
| `signoff/` | sign-off configurations of both levels and both revisions, locked limits and the pending list |
| `eco/` | the revisions' RTL, bench and constraint patches, which `make eco` applies to a copy |
| `doc/` | specification, interface, slice boundary, design review, integration notes |
| `runs/` | run table, sign-off figures, run records, layout pictures |
| `designs/` | design descriptions for the sign-off command |
