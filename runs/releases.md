# MKE release history

The state of each release as the README stated it when the release was made,
with the changes that led to it. Every figure names its run; the current
state is in the README.

## Release 1.2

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

## Changes from release 1.1 to release 1.2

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

## Changes from release 1.0 to release 1.1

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

