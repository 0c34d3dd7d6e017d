Top link band
=============

The link band sets the link's stage registers, span drivers, repeaters and
input port buffers down in 16 rows along the north margin's south edge,
over both columns, instead of in the spine's north end and the north-west
pocket. Its aim is the top's static drop, which the committed layout (nb1)
misses at exactly those cells (run record Top power grid and bumps). Each
band run below was built from the committed flow with its trial settings,

::

   make top MKE_LINK_BAND_ROWS=16 MKE_LINK_BUFFERS_IN_BAND=1
MKE_GRID_LOCAL=band

at twelve threads (the committed count) unless the table says otherwise.
band_11 and band_12 are the committed flow with these settings (band_12
also with ``DETAILED_ROUTE_END_ITERATION=16``). band_7 to band_10 ran
trial states of the same scripts that the committed flow no longer holds:
the strap copies drawn with the grid (band_7, band_8), the margin at 23.76
um (band_7, ``MKE_BAND_MARGIN=23.76`` now), the length bounds on every net
of the link's walk (band_7), the core gate stage moved alone (band_8,
band_9) or not at all (band_10), and no scan enable check in the closing
stage (band_7 to band_9). Each was judged on its routed top with
``signoff run signoff/mke_top.toml --only power,ir`` and
``--only slack,electrical``, each with its own ``--out`` and the slice's
report from its sign-off run. The band stays a trial, off by default: the
committed top is nb1 until a band layout passes every check but the drop.

The north margin's track count
------------------------------

Every x across the north margin is crossed by one horizontal wire per link
bit, 546 in all (a port wire, a span or an output wire), on M4 (0.048 um
pitch) and M6 (0.064 um pitch), 36.5 tracks per um together.
``flow/mke_top/margin_tracks.py DEF Y_LOW Y_HIGH X,...`` counts, at each x,
the M4 and M6 tracks in a height band, those that a supply wire covers, and
the signal wires on M4 and M6 that cross there (it stops with an error on a
DEF without tracks, seen on a cut-short DEF). Above the band (382.59 to
400.14 um) of band_5's routed layout:

.. list-table::
   :header-rows: 1

   * - x (um)
     - M4 tracks
     - M6 tracks
     - covered by supply
     - free
     - wires used
   * - 20 (west column, pocket side)
     - 365
     - 274
     - 0
     - 639
     - 443
   * - 90 (west column)
     - 365
     - 274
     - 0
     - 639
     - 432
   * - 160 (west column, spine side)
     - 365
     - 274
     - 0
     - 639
     - 375
   * - 205 (spine)
     - 365
     - 274
     - 38 (M6)
     - 601
     - 304
   * - 320 (east column)
     - 365
     - 274
     - 0
     - 639
     - 390

The link alone needs 85% of the 639 tracks above the band over the columns
and 91% of the 601 over the spine. The router used only 300 to 460 of them:
it kept most spans at their pins' height, in the band's own rows and beside
the spine's top rows, and 336 of the 544 spans came out longer than their
half perimeter (by 45 um on average). Over the whole margin, band included
(376.65 to 400.14 um), the wires used at x = 90 were 603 of 856 tracks. The
margin's height is therefore not what binds the spans; it keeps the band's
1.08 um (23.22 um), and ``MKE_BAND_MARGIN`` sets another height (the area
goal leaves two more rows, 23.76 um, 19 tracks). On band_9 the count reads
the same (379 to 455 wires used above the band over the columns, 313 over
the spine), and 347 of its 546 spans are still over a fifth longer than
their half perimeter, though none of their pins is over the slew limit.

Band runs
---------

Setup, hold and slew are the sign-off command's (``--only slack,electrical``)
where it was run, else the flow's final report, as marked. Violations are
the detailed router's at the end of the flow's route.

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 8 14 8 10 10

   * - Run
     - Change (threads)
     - VDD
     - VSS
     - Setup (ps)
     - Hold (ps)
     - Slew pins
     - Router violations
   * - band_1
     - 12 band rows, input buffers in the pocket (8)
     - 4.11%
     - 2.90%
     - not run
     - -55.9
     - 536
     - 6 shorted nets
   * - band_2
     - input buffers beside their first stages (6)
     - 1.73%
     - 1.62%
     - -74.7
     - -37.9
     - 546
     - 0
   * - band_3
     - a repeater on each span (12)
     - no figure
     - no figure
     - not run
     - not run
     - not run
     - 45,362
   * - band_4
     - 18 rows (7)
     - no figure
     - no figure
     - -109.4 (flow, global route)
     - not run
     - not run
     - 1,306 (stopped)
   * - band_5
     - 16 rows (7)
     - 2.01%
     - 2.01%
     - -358.6
     - +58.2 (link first stages)
     - 148
     - 0
   * - band_6
     - the M6 pair above the band let in (12)
     - 1.72%
     - 1.47%
     - -156.8
     - passes
     - 98
     - 11,301
   * - band_7
     - margin 23.76 um from the track count; M5 and M7 strap copies over
       the band's rows, drawn with the grid; the link registers' clock nets
       on M4 to M7; length bounds on the link's nets (12)
     - no figure
     - no figure
     - -87.7 (flow, placement)
     - not run
     - not run
     - 720 at the 12th iteration (stopped)
   * - band_8
     - band_7 with the margin back at 23.22 um, the bounds on the link's
       own wires only, the core gate's last stage moved between its ports'
       drivers (12)
     - no figure
     - no figure
     - -57.6 (flow, placement)
     - not run
     - not run
     - stopped before detailed routing
   * - band_9
     - band_8 with the strap copies drawn after global placement (12)
     - 1.72%
     - 1.30%
     - -130.3 (egress_tvalid); -20.2 (scan_in[12])
     - +6.8
     - 73
     - 2,040 Rect Only on M3 at the strap copies' vias (VDD, VSS); no
       signal net
   * - band_10
     - band_9 without the core gate move; the closing stage swaps the
       drivers of slow scan enable nets (12)
     - no figure
     - no figure
     - -112.5 (flow, placement)
     - not run
     - not run
     - 838 at the 12th iteration (stopped)
   * - band_11
     - band_10 with the core gate stage and the cells of its paths to both
       ports' drivers set along the lines to those drivers (12)
     - no figure
     - no figure
     - +19.9 (flow, placement)
     - not run
     - not run
     - 414 from the 10th to the 16th iteration (stopped)
   * - band_12
     - band_11 with detailed routing ended at its 16th iteration
       (``DETAILED_ROUTE_END_ITERATION=16``) and the nets of the violations
       left routed again (``flow/route_eco.tcl``) (12)
     - not run
     - not run
     - -143.7 (7 ends, loader to slice 3)
     - +8.8
     - 4 (the closing stage's repeaters on one detoured net)
     - the M7 pair cleared; 2,040 Rect Only at the strap copies' vias

Cause and fix
-------------

band_5 (read again for band_7). The west band's first stages came 75 ps
late after routing at both corners (the mean register arrival was 230 ps at
FF and 355 ps at SS, the first stages up to 305 and 429 ps), where the
tree's own estimate had them 20 ps late. The router had taken the band's
clock along the rows on M2: the net feeding the west band's leaves ran 115
of its 163 um there. Hold repair then paid for the late capture on the
link's inputs with up to seven buffers (about 300 ps at SS), and the inputs
missed setup (-15 to -33 ps in the flow's final report). The worst of the
429 ends at the west channel's mouth (-349.0 ps in the flow's final report)
ran through two nets that the global route had sent about seven times their
half perimeter around the mouth, one of them from y 144 down to the south
margin and back up to y 193; 44 nets there were detoured so, and none in
nb1. band_7 kept the link
registers' clock nets on M4 to M7 and gave the band M5 and M7 strap copies
over its rows (the band's own drop was 2.01% with its rows fed by one M6
strap pair at their south edge).

band_7. Global placement moved about 400 of the merger's cells into the
spine's middle (against nb1, the spine's west half held 50 to 100 um2 more
cell area in every 20 um from y 160 to 260 um), and the global route's
overflow at the west channel's mouth after repair was 2,789 and 3,468
tracks (horizontal and vertical), against 67 and 55 in band_5. Detailed
routing stalled at about
700 violations, almost all at the mouth, and was stopped. Routing band_7's
placement again without the length bounds and the clock layers gave 2,556
and 2,903 tracks, so the placement was the cause, not the routing settings.

band_8. With the margin back at 23.22 um the merger moved the same way
(1,041 merger cells from y 200 to 220 um, against 864 in band_5), so
the margin's height was not the cause either; the one change that both
runs had before global placement was the strap copies, which take routing
room from the band's rows that routability-driven placement counts. The
run was stopped at the start of detailed routing.

band_9. Drawn after global placement, the copies left the spreading as in
band_5 (862 merger cells from y 200 to 220 um, 864 in band_5), the
mouth's overflow was 924 and 724 tracks, and detailed routing converged in
seven iterations
with no violation on a signal net. Its report still lists 2,040 Rect Only
violations on M3, all on VDD and VSS at the via stacks of the strap copies
in the band's rows (x 19 to 392 um, y 378.25 to 382.57 um): a copied stack's
M3 shapes do not merge into rectangles. The local grid at the north edge
(gl1) had 2,244 of the same kind. The copies are drawn by
``flow/mke_top/grid_local.tcl``, which copies the straps' existing via
stacks; drawing them as a grid of their own, whose vias the grid generator
makes, is the fix this points to, and it was not run. The drop meets the
share on both nets: 1.72% (12.1 mV) at
input471 (0.594, 8.37) at the south-west pocket's die edge, and 1.30%
(9.1 mV) at _050566_ (142.371, 382.32) in the band. With the clock nets on
M4 to M7 the first stages came 30 ps late at FF (255 against 225 ps), and
hold passed at +6.8 ps. Three classes missed:

- egress_tvalid -130.3 ps: the core gate's last stage had been moved alone
  to the middle of the spine, and its gates stayed at the north end (-253.5
  ps at placement); band_10 took the move out.
- 73 pins over the slew limit, all on scan enable nets (358 ps against 320
  on a BUFx2 driving 40 scan enables). The flow's constraints hold scan_en
  low, so no repair of the flow saw these nets. The closing stage now lifts
  the case for a check of its own and swaps each such driver whose net
  comes within a tenth of the limit to its fastest flavor; on band_9's
  nets that took the five slow nets to 212 to 272 ps, and on nb1 it swaps
  nothing.
- scan_in[12] to slice 3's scan_in[0]: -20.2 ps on 2 ends.

band_10. Without the move, the core gate's stage stood at the spine's north
end again, and its chain to ingress_tready ran down the spine's west edge
to the mouth; detailed routing stalled at 838 shorts, all on M7 over slice
0's east edge from y 200 to 380 um between two pairs of nets of that
corridor (from y 195 to 276 um) that the global route had sent over the
slice. It was stopped. band_11 sets the stage and the cells of both of its
paths along the lines to the two ports' drivers.

band_11. With the stage and its paths between the two drivers, the placed
top met setup (+19.9 ps in the flow's placement report, against -112.5 ps
in band_10 and -2.1 ps in nb1), and the mouth's overflow after repair was
46 and 139 tracks. Detailed routing still stalled, at 414 violations from
its 10th iteration: 341 shorts between one pair of nets on one M7 track
over slice 0's east edge (x 169.79 um, y 200 to 360 um), net4862 and
net6636, both of which end on slice 0's east pins at y 244 and 251 um
beside the west channel's mouth. It was stopped at its 16th iteration.

band_12. Detailed routing, ended at its 16th iteration, left the same pair;
routed again alone, the two nets found their way, and the route's report
then held only the 2,040 Rect Only violations of the strap copies. The
routed repair hook read setup -126.8 ps (-283.8 ps at slice 3's
``load_data`` from the loader before its first round, a class that no
earlier band run had), hold +10.2 ps and 231 pins at or over a limit; its
rounds were routing again with about 96,000 violations in a pass when the
run was stopped to leave the machine to the release run. Its route stage
was then run again to the same point without the routed repair (the same
ECO at the same thread count; 2,251 s), and that routed layout was timed in
a session of its own at the slow corner alone, on OpenROAD's extraction
with the kit's rules and the vias' resistance, as the closing stage
extracts: worst setup -31.6 ps (TNS -330.1 ps), all at the link's first
stages at the west end (``link_in_data[2]`` through eight hold buffers
into its first stage), no pin over the slew or capacitance limit with
scan_en held low as in the flow, and the
two nets routed again 463 and 349 um long. That session's clock arrivals
(215 ps mean at SS) are not sign-off's, and the routed repair's -283.8 ps
at slice 3's ``load_data`` did not show in it; neither reading was taken to
sign-off, so the class after routing is not settled.

band_12 was then finished as a layout of its own (band_12f): the same
route, without the routed repair, through the final report and the closing
stage (1,643 cells swapped to SLVT, 35 repeaters, one scan enable driver
swapped), and judged with ``--only slack,electrical``. Setup missed by
-143.7 ps on 7 of 35,440 endpoints, all from the loader to slice 3's
``load_data``; hold passed at +8.8 ps; the output budgets passed, so the
core gate's paths met (egress_tvalid had missed by 130.3 ps in band_9); no
scan enable pin was over the slew limit, and the 4 slow pins were the
closing stage's own repeaters on the same path. Its cause is one detoured
net: ``net17397`` runs 472.7 um for a 42.8 um half perimeter along slice 0's
east edge (x 175.6 to 177.9 um, y 202 to 243 um), beside the west channel's
mouth, and its BUFx3 driver sees 72.8 fF and 604 ps of slew. The drop was
not run on it: the release run's top sign-offs held the machine's memory,
and two top runs side by side had run out of it before. band_12 holds
6,498 hold buffers against nb1's 3,751, and 366 of them stand in that
corridor (x 175 to 190 um, y 190 to 280 um) against nb1's 130; whether
they are what crowds it was not tried.

Where the band stands
---------------------

The band meets the top's static drop share where the committed layout does
not: 1.72% and 1.30% in band_9 against 4.47% and 3.61% in nb1. No band
layout yet passes every other check, so the committed top stays nb1 and
design review N1 to N3 stay open. Open, with what each run showed:

- The strap copies over the band's rows duplicate the straps' via stacks,
  whose M3 shapes then break the Rect Only rule (2,040 in band_9 and
  band_12, 2,244 in gl1). A grid of their own, with the grid generator's
  vias, was not run.
- The west edge of the spine beside the west channel's mouth is where the
  band layouts' routing turns: 26 to 48 nets detoured there in band_2,
  band_5 and band_6, band_7 and band_8 overflowed there, and band_10 to
  band_12 stalled on nets of slice 0's pins beside it. band_9 routed clean
  there.
- Timing after routing: band_9 missed only on its own core gate move, one
  scan input (-20.2 ps) and the scan enable nets that the closing stage now
  checks; band_12, with the core gate fixed, missed only on 7 endpoints
  behind one net detoured at slice 0's east edge (-143.7 ps), and passed
  hold and the output budgets.
- Every band run since band_7 was built at twelve threads, the committed
  count.

Picture
-------

``runs/mke_top_band_9_routed.png`` is band_9's routed top as the flow's
picture stage (``make top-picture``, ``flow/picture.tcl``) drew it: the band
is the strip along the north margin over both columns.
