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

Release 1.3 is this repository's state after the top's layout run am1 and
the sign-off of both levels and both revisions on it (run release_1_3). It
makes four repairs to release 1.2:

- APB: a transfer that its requester holds through an APB reset completes
  after the reset, a read with its register's value and error flag, a write
  taking effect (MKE interface, Clocks and resets). The bench's `apb_reset`
  test holds reads and a write through the reset from both phases; it fails
  on release 1.2's RTL (run record Bench runs for transfers held through an
  APB reset and for the ingress rate).
- Constraints: the top derates its SRAMs' setup checks by 10%, as the slice
  does.
- Hand-off: `make handoff` writes the base top's constraints of both modes
  and copies the base slice's abstract and Liberty at SS, TT and FF.
- Bench: the interleaved ingress test fails below one beat a cycle.

The interface, specification, integration notes and this README were
corrected with them; the integration notes give the delivered layout's
figures.

The top keeps release 1.2's layout (nb1). The flow places and routes it from
the RTL and constraints before the APB mend, which `flow/mke_top/layout.patch`
gives back in a copy under the build folder, and the closing stage adds the
mend to the routed database by ECO (two cells, `flow/close/apb_mend.tcl`) and
times the top with the current constraints. The proofs hold the routed
netlist to the current RTL. Laid out whole on the mended RTL and derated
constraints (run ar1), the top missed setup by 70 ps at the spine's west edge
(run record The APB mend on the routed top).

release_1_3 ran the steps of `make signoff` one by one, in its order, from
an empty build folder on a new machine of 15 cores and 47 GB, at commits
b0c5dff (the slice) to 668c149 (revision B's ECO) (run record Top sign-off,
Release run (release_1_3)); it was not one `make signoff` from a clean
clone. It is declared not signed off: the top's static drop still misses
its share.

| Configuration | Verdict | Open items |
|---|---|---|
| `mke_slice` | SIGNOFF PASS, 28 checks pass (setup +49.0 ps, hold +13.1 ps) | none |
| `mke_slice_rev_a` | SIGNOFF PASS, 29 checks pass | none |
| `mke_top` | SIGNOFF OPEN, 28 checks pass (setup +5.4 ps, hold +9.6 ps) | static drop 4.47% VDD, 3.61% VSS against the top's 2.0% share (power) |
| `mke_top_rev_b` | SIGNOFF OPEN, 29 checks pass (rtl passes, setup +6.6 ps; 30 spare gates and 1 spare flop; XOR through M1 empty on 21 layers) | static drop, the base top's (power) |
| `mke_top_rev_a` | SIGNOFF OPEN, 28 checks pass (rtl passes, setup +5.4 ps; XOR through M1 empty on 19 and 21 layers) | static drop, the base top's (power) |

The own checks (layout, equivalence, scan, reset, flat timing, timing
targets, both revisions' proofs and scan, and every self-test) and the
hand-off all passed.

The worst cells of the drop are the link's own port cells at the north edge
(an input buffer in the north-west pocket, a cell in the spine's top row),
which draw through 0.018 um rails and two-cut M5 to M6 vias beside them.
Every other check passes at both levels and on both revisions.

The releases before, and the changes between them, are in
`runs/releases.md`.

## Revisions

Both revisions were made again on release 1.3's base layouts (the slice of
release 1.2 and the top of am1) by the same scripts, in run release_1_3.
Revision B's ECO decodes CONTROL's address where the base's read data load
enable and `apb_psel` are both high, so that a read of CONTROL held through
an APB reset answers without an error, and reads the control flop's value;
its spare count is unchanged (run record Revision B: empty map as null, On
the mended base (release_1_3)).

| Configuration | Change | Spares used | XOR through M1 | Proof | Verdict | Run |
|---|---|---|---|---|---|---|
| `mke_slice_rev_a` | duplicate keys last-wins | none | empty (19 layers) | equivalent | SIGNOFF PASS, 29 checks pass | release_1_3 |
| `mke_top_rev_a` | the base top with revision A's slice | none | empty (21 layers) | the slice's | SIGNOFF OPEN, 28 checks pass (rtl passes, setup +5.4 ps) | release_1_3 |
| `mke_top_rev_b` | CONTROL bit 0 at 0x018, empty map as null | 30 gates, 1 flop | empty (21 layers) | equivalent (self-test rejects the rewired netlist) | SIGNOFF OPEN, 29 checks pass (rtl passes, setup +6.6 ps) | release_1_3 |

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
checks passed on it in release_1_1. For release 1.3, `mke_apb_regs` loads
its read data and error flag at every edge of the APB reset while a transfer
is selected (commit c15df5c), so that a transfer held through the reset
completes with its register's value; the top's layout takes it by ECO (see
Release 1.3). The slice's RTL is unchanged since the freeze.

## Targets and results

Each figure names its run (see `runs/runs.csv` and the run records in `runs/`).
The figures are from the layouts that the committed flow rebuilds: the slice at
four threads and the top at twelve, signed off in release_1_3. The slice's
figures equal those of slice_s5, release_1 and release_1_2; the top is run
am1 (nb1's layout with the APB mend), whose own layout checks give the layout
figures. Timing is on extracted parasitics with 5% derate,
setup at SS and hold at FF. Every figure that rests on the SRAMs'
typical-only views is an estimate.

| Target | Limit | Slice | Top | Run |
|---|---|---|---|---|
| Core clock 714 ps, setup | slack at least 0 | +49.0 ps | +5.4 ps | release_1_3 |
| Hold, every corner and mode | slack at least 0 | +13.1 ps | +9.6 ps | release_1_3 |
| Flat timing, func SS / TT / FF | slack at least 0 | | setup +22.3 / +91.2 / +116.5 ps, hold +20.7 / +17.4 / +10.2 ps | flat timing in release_1_3 |
| Flat timing, shift SS / TT / FF | slack at least 0 | | setup +7,466.5 ps and more, hold +10.2 ps and more | flat timing in release_1_3 |
| Clock skew / insertion at SS | ports within 30 ps of the mean | 14.8 ps / 172.4 ps, ports within 7.0 ps | 18.7 ps / 347.6 ps, ports within 8.3 ps | release_1_3 |
| Die area | slice 31,200 um2, top 164,500 um2 | 30,867 um2 (175.608 x 175.770 um) | 163,731 um2 (410.292 x 399.060 um) | release_1_3 |
| Channels between slices | at most 12 um | | 11.88 um west and east | layout check, am1 |
| Starting utilization | slice 58%, top 62% | 57.9% | 57.85% with a 56 um spine (pending) | layout checks, am1 |
| SLVT share | at most 28% | 4.5% | 13.5% | layout checks, routed, am1 |
| Spare cells | at least 2%, groups at most 25 um apart | 2.36%, every cell within 14.6 um of a group | 2.55%, every cell within 16.8 um | layout checks, routed, am1 |
| Signal wire on M1 (review L4) | none | none | none, and no via landing beyond its pin | layout checks, routed, am1 |
| Link stages | two each way | | 2 and 2 | timing targets in release_1_3 |
| Link slack (review B1) | 380 ps budget | | +40.1 ps in, +42.6 ps out | timing targets in release_1_3 |
| Port registers and egress slack (review O3) | at least 0 | | ports within 5.5 ps of the mean at FF; egress +22.4 ps in, +31.0 ps out; sign-off +5.4 ps on `egress_tready` | timing targets in release_1_3 |
| Channel and margin overflow (reviews B3, R3) | none | | margins none; west channel's mouth 13 tracks in the flow's last global route and 3 in a fresh one, east channel's mouth 1 in a fresh one (pending) | layout checks, am1 |
| Slew, crossing receivers and every other pin (review R4) | 320 ps | | at most 306.9 ps (`receiver15064/A`) | release_1_3 |
| Lookup latency | 5 cycles | 5 | | timing targets |
| Static IR drop | slice 1.0%, top 2.0% | 0.61% | 4.47% VDD, 3.61% VSS (pending) | release_1_3 |
| DRC, LVS, router markers | none | pass, pass, 0 | pass, pass, 0 | release_1_3 |
| Throughput | 0.9 entries per slice per cycle | 0.946 (`test=workload`) | | bench |
| Ingress, four interleaved batches of W 256 and H 64 | one beat a cycle | 1.000 beats a cycle (904 beats in 904 cycles); with fewer heap beats 0.942 (H 24), 0.870 (H 8), 0.800 (H 0), since a group without heap beats goes in at 0.75 | | bench; ingress_h for H below 64 |
| Egress, one-entry rows | the egress's 4 words a cycle | 2.25 words a cycle, open | | bench |
| Coverage | 90% of lines and branches | 98.6% / 97.0% | 99.4% / 98.6% | release_1_3 |
| Mutants | 85% of 30, 70% of 20 in control | 96.7% / 95% | 96.7% / 100% | release_1_3 |
| Scan shift through every chain | all pass | 4 chains | 19 chains | scan simulation in CI |
| Four-state reset | no control output unknown | | pass | reset simulation |

## What is closed and open

Closed: the specification with the registered port structure, the testbench
with the second review's runs (R1, R2, R5) and transfers held through an APB
reset, both levels to GDS, the slice's whole sign-off with a 40% shorter
clock tree and every cell within reach of a spare group, the top's
floorplan with 12 um channels inside the die area goal, the top's setup,
hold and slew at sign-off with the SRAMs' setup checks derated, flat timing
at SS, TT and FF in both modes, the sign-off command's RTL comparison of all
three tops, the equivalence of both routed netlists with the RTL, the APB
mend on the routed top by ECO, the scan shift and reset simulations, the
review runs L4, B1, O3, R4 and R3 in the margins, both revisions made again
on the mended base with clean XORs and equivalence proofs, revision B's scan
shift on all 19 chains, the hand-off with the constraints of both modes and
the slice's views, and every own check and self-test (release_1_3).

Open, by class:

- Power: the top's static drop is 4.47% on VDD and 3.61% on VSS against its
  2.0% share (release_1_3; the revision tops keep the base's grid), limited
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
  levels (one of 30 at the top in release_1_3), and the run record Mutant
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
  (st_1 on release 1.1's revision B, and again in release_1_3).
- CI: 42.9 minutes from a clean clone beside another run (ci_3), and 35.6
  and 41.8 minutes in the CI runs on the landings of 4e11178 and c3dcf48,
  within 45 but not within the specification's aim of 30; the top's route
  stage at twelve threads is 20 to 24 minutes of it (nb1, ci_3).
- Layout: the top is placed and routed from the sources before the APB mend
  and takes the mend by ECO in its closing stage. Laid out whole on the
  current sources (ar1), it missed setup by up to 70.4 ps and the slew limit
  on 34 pins at the spine's west edge beside the west channel's mouth, the
  place where the band runs also routed badly, so the layout depends on
  nb1's placement there. The closing stage also stopped on ar1 when it
  tried to swap the flavor of a held driver; nb1's layout does not reach
  that branch, and it is not mended (run record The APB mend on the routed
  top).
- Release run: release_1_3 ran the steps of `make signoff` one by one on
  this state; one `make signoff` from a clean clone was not run on it.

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
| `make handoff` | the top's GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC of `func` and `shift`, and the slice's LEF and Liberty at SS, TT and FF, in `build/handoff/`; each revision's views in `build/handoff_revisions/` |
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
OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, KLayout, Verilator,
GNU patch (the top's layout sources and the revisions' patches) and the
synthesis, layout, simulation and equivalence tools named in the tools notes
in `tools/`, which also say which tool runs each step.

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
| `runs/` | run table, sign-off figures, run records, release history, layout pictures |
| `designs/` | design descriptions for the sign-off command |
