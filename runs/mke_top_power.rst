Top power grid and bumps
========================

The top's static drop was taken from the first pass's 5.22% (VDD) and 5.74%
(VSS) towards its 2.0% share. Every figure below is the sign-off command's,
from ``signoff run signoff/mke_top.toml -D build=FOLDER --only power,ir`` on a
routed top (``make top TOP_BUILD=FOLDER SPINE_WIDTH=72``) with each slice
drawing 114.2 mW. Run power_pN was built in ``build/mke_top_pN``. The routed tops of this record were built on the floorplan
with 12 um channels and a 72 um spine (die 426.3 x 400.1 um), with no
violation left by the router.

Cause
-----

The drop analysis draws a block's current at the centre of each of its pin
shapes. Each slice pin is a 173.4 um M6 strap, so each slice's 163 mA enters
27 points per net on its north-south centre line. In top_s2 the nearest VSS
M7 straps stood 4.8 and 6.0 um from that line, and 3 mA flowed along 0.288 um
of M6 pin from each side:

::

   M6,83.0000,93.4200,M6,87.8040,93.4200,2.966e-03
   M6,87.8040,93.4200,M6,93.8000,93.4200,2.426e-03

That is 19 mV in the pin alone (6.3 ohm). The rest came from M8 and M9 straps
1.2 um wide every 10.8 um per net (2.16 ohm a square) and from bumps 43.2 um
apart that fed one M9 strap each at three points.

The top's own cells add two hot spots at the north edge, which showed once the
slice current was fed well: the link stages and their receivers in the spine's
north end, and the link port buffers in the north-west pocket. In top_s2 the
spine's north-west corner already read 36.6 mV on VDD.

Attempts
--------

Each attempt was routed and judged on its own. Figures are the worst drop on
each net (the top's share is 2.0%, 14 mV), with the worst place and the
slices' own drop at their pin centres.

.. list-table::
   :header-rows: 1

   * - Run
     - Grid
     - VDD
     - VSS
     - Slices VDD, VSS
     - Worst place
   * - top_s2
     - first pass: M8 and M9 2 um every 10.8 um, 43.2 um bumps, one strap
       fed at three points
     - 5.22% (36.6 mV)
     - 5.74% (40.1 mV)
     - 27 to 29, 39 to 40 mV
     - spine north-west corner (VDD), slice 2 centre (VSS)
   * - power_p1
     - M7 band at each slice centre, M8 at the pin pitch, M8 and M9 with 1 um
       gaps, 40 um bumps over the centre lines feeding every strap under the
       pad
     - 4.15% (29.1 mV)
     - 2.37% (16.6 mV)
     - 5.3, 6.9 mV
     - top rows of the spine's north end
   * - power_p2
     - as power_p1, with M8 over each slice in its own grid, aligned to its
       pin pairs
     - 4.76% (33.3 mV)
     - 3.39% (23.7 mV)
     - 6.3, 6.3 mV
     - north-west pocket at the die edge
   * - power_p3
     - as power_p2, with M7 fitted to the spine at 9.45 um and M6 centred
       between the north and south edges
     - 4.21% (29.4 mV)
     - 4.22% (29.5 mV)
     - 6.3, 6.3 mV
     - north-west pocket at the die edge
   * - power_p7
     - as power_p1, with M7 in the spine, channels and margins at 5.67 um,
       fitted to the spine edges, M5 centred between the west and east edges
       and the last M6 pair at the north edge
     - 3.73% (26.1 mV)
     - 6.34% (44.4 mV)
     - 5.3, 6.8 mV
     - spine north-east corner, top row

Run power_p1 gave the lowest worst drop, and its grid is the one kept:

::

   OPEN  ir           0 of 2 items passed, 918 s
           fail drop/VDD: 4.151 % (at most 2), 29.1 mV at load_slew24214 (177.336, 398.79)
           fail drop/VSS: 2.3726 % (at most 2), 16.6 mV at rebuffer11518 (241.704, 399.06)

The slice feed works. Every slice reads 5.3 to 6.9 mV (0.76 to 0.99%) at its
pin centres, against 27 to 40 mV in top_s2, and the hand estimate of the
specification (about 12 mV) was conservative. Below the north margin no cell
of the top drops more than 11.3 mV (VDD) or 8.4 mV (VSS).

What is left is the top's own current at two north corners: the spine's north
end, where the link stages and the receivers and repair buffers beside them
draw about 18 mA in the top 28 um, and the north-west pocket, where the link's
input buffers draw about 6 mA. With the slices drawing nothing (an earlier
pass of the same layout, when the slice's own sign-off run no longer matched
its rebuilt layout) the spine's north-west corner already read 29.0 mV, so
that drop is local. The current there climbs through the 0.018 um rails and
the 0.12 um M5 straps, whose vias to M6 have two cuts (5.9 ohm):

::

   M5,245.6340,393.1200,M6,245.6340,393.3160,1.257e-03

Runs power_p2, power_p3, power_p7 and f14 moved that worst place but did not
lower it. Aligning M8 over each slice in a grid of its own left gaps at the slice
edges that the north-west pocket paid for. Denser M7 and M5 and M6 moved to
the die edges lowered the VDD corner to 26.1 mV, but the VSS corner, where
repair buffers had landed in that run, rose to 44.4 mV. Each run places the
top anew, so the corners follow where the large buffers land.

A fifth grid was tried on the top of 12 um channels and the 56 um spine
(run f14, ``signoff run signoff/mke_top.toml --only power,ir`` on its routed
layout before the closing repair). It widened the M5 straps from 0.12 to
0.216 um, the next width that the kit allows, so that each M5 to M6 crossing
takes twice the cuts and the straps carry the north edge's current with half
the resistance:

::

   fail drop/VDD: 9.0621 % (at most 2), 63.4 mV at receiver15272 (177.714, 398.79)
   fail drop/VSS: 6.9823 % (at most 2), 48.9 mV at u_link.forward_data[0][531]$_DFF_P_ (177.903, 399.06)

The wider straps took M5 tracks from the spine's west edge, so the placement
and routing changed with them: the worst place moved to the spine's
north-west corner, beside the link stage registers, and the routed layout
had 13 ends under 3 ps of setup slack and 32 pins over the slew limit at the
west channel's mouth, against 4 and 8 on layout f10. The grid of top_s3 is
kept.

The north edge after release 1.0
--------------------------------

Release 1.0's top (run release_1, the layout of top_s3) read 4.53% on VDD
(31.7 mV at rebuffer3590, 0.594, 397.17, the north-west pocket at the die's
west edge) and 3.79% on VSS (26.5 mV at rebuffer14318, 230.634, 397.98, the
top row of the spine's north end). The drop map of that layout showed two
local spots: in the pocket every cell read at least 9 to 13 mV (the upstream
grid there has only two M7 straps per net, and M5 at 5.64 and 11.04 um), and
the link's input buffers at the die edge added up to 18 mV over up to 5 um of
0.018 um rail to the first M5 strap; in the spine's north end, whose cells
draw 9.5 mW (6.6 mW of it the link's BUFx12f receivers and output drivers at
x 184 and 231 um), the drop rose steeply in the rows above the last M6 strap.

Each attempt below was built as a routed top and judged with
``signoff run signoff/mke_top.toml --only power,ir`` (its own ``--out``),
with the slice drawing its 114.26 mW from the slice's sign-off run of this
session (SIGNOFF PASS, the same layout and figures as release_1). Attempts
that stopped before the closing stage were judged on the base routed layout,
written to DEF; that is said in each row. "Local" is the worst cell's drop
less the least drop of any cell within 12 um, read from the sign-off
command's voltage and current files.

.. list-table::
   :header-rows: 1
   :widths: 10 30 12 12 36

   * - Run
     - Change (kind)
     - VDD
     - VSS
     - Worst places and the resistance that dominates
   * - release_1
     - none (before)
     - 4.53% (31.7 mV)
     - 3.79% (26.5 mV)
     - rebuffer3590 (0.594, 397.17), north-west pocket; rebuffer14318
       (230.634, 397.98), spine top row
   * - bump_a
     - bumps: the bump array's top row moved to the north edge, over both
       hot spots, on the same layout (bumps)
     - 4.52% (31.6 mV)
     - 3.72% (26.0 mV)
     - the same two cells. The bumps barely matter: the drop is in the
       rails, M5 and the M5 to M6 vias beside the cells
   * - band_1
     - link band: 12 rows along the north margin's south edge, each
       direction's first stage over the column at its input edge, one
       INVx11 per span; link input buffers in the pocket (placement)
     - 4.11% (28.8 mV)
     - 2.90% (20.3 mV)
     - input1075 (0.594, 399.33) and input1055 (2.538, 398.52), both link
       input buffers in the north-west pocket. The spine's north end fell
       from 24.5 and 26.5 mV to 5.3 and 3.9 mV, the band read at most 11.2
       mV. Base routed layout (the final report stopped on 6 shorted nets)
   * - gl1
     - local grid: in the spine's north end (top 28 um) and the north-west
       pocket only, a copy of every M5 strap pair half a pitch aside and of
       every M7 strap a quarter pitch aside, with their vias; the packed
       request halves in the RTL (grid)
     - 2.52% (17.6 mV)
     - 2.82% (19.7 mV)
     - input1051 (0.594, 397.17), pocket die edge: least 8.8 mV around it,
       8.8 mV local, M5 to M6 vias of the pocket (up to 1.0 mA each) and the
       rail to the new strap at 3.0 um; rebuffer14219 (225.558, 399.06),
       spine top row: least 6.7 mV around it, 13.0 mV local, the rows above
       the last VSS M6 strap (395.10 um) fed only along M5. Base routed
       layout; three of the north edge's M5 pins were shorted by copies
       (fixed for the next run)
   * - band_2
     - band_1 with the link's input buffers beside their first stages, so
       the pocket holds no link cell (placement)
     - 1.73% (12.1 mV)
     - 1.62% (11.3 mV)
     - rebuffer11911 (0.594, 4.59), south-west pocket at the die edge:
       least 3.0 mV around it, 9.1 mV local along about 5 um of rail to the
       first M5 strap (5.70 um); clkbuf_7_0__f_clk_core (78.678, 380.7) in
       the band: least 6.1 mV around it, upstream through M7 (83.0 um, 1.1
       mA) and M8. Both within the share. Base routed layout: 515 span pins
       over the slew limit and 175 first stages short of hold (design
       review N2, N3)

   * - band_3
     - band_2 with a BUFx8 repeater halfway along each span and the input
       buffers' short nets free for hold repair, at 12 threads (placement)
     - no figure
     - no figure
     - detailed routing left 45,362 violations (shorts and end-of-line
       spacing on M2 to M6) in the band over the west column, where each bit
       now has its first stage, span inverter, input buffer, hold buffers
       and a third of the repeaters in about 3.5 um of 12 rows, and at the
       west channel's mouth; not judged

   * - band_4
     - band_3 with 18 band rows, at 7 threads (placement)
     - no figure
     - no figure
     - global route left 950 tracks of overflow; detailed routing still had
       1,306 violations at its 11th iteration after 35 minutes and was
       stopped
   * - band_5
     - band_3 with 16 band rows, at 7 threads (placement)
     - 2.01% (14.1 mV)
     - 2.01% (14.1 mV)
     - rebuffer3505 (90.72, 381.51) and load_slew22401 (62.586, 382.32), both
       in the band over the west column: least 6.6 and 6.9 mV around them,
       7.2 to 7.5 mV local. The band's 16 rows have M6 only at their south
       edge (378.51 and 378.90 um): the next M6 pair (383.91 um) falls in
       the plain margin, whose M6 is steered out, so the band's current runs
       up to 4 um down M5 to one M6 strap and its vias to M7 (1.1 to 1.2 mA
       each). Base routed layout, clean; the closing stage's ECO route left
       2,507 shorts

   * - band_6
     - band_5 with the M6 pair just above the band let into the margin
       (``MKE_BAND_GRID=1``), at 12 threads (grid)
     - 1.72% (12.1 mV)
     - 1.47% (10.3 mV)
     - input426 (0.594, 6.75), south-west pocket edge (rails to the first
       M5 strap, as in band_2); load_slew22798 (62.532, 382.32) in the band,
       3.8 mV below band_5 there. Global routing left 41 tracks of overflow, but detailed
       routing ended with 11,301 violations, on M6 and M4 in the margin over
       the west column: the full-length M6 pair took the tracks that the
       link's port wires run on, as design review N1 warned. Base routed
       layout with those shorts; its slack run read setup -156.8 ps (41
       ends) and 98 slew pins, hold passing

The grid attempt (gl1) took a third off the pocket's VDD drop and a quarter
off the spine's VSS drop, but the worst cells still draw through the rails
and the top 4 um above the last M6 strap. The band with the input buffers
beside their stages (band_2) took the current out of both places and is the
first layout whose drop meets the top's share on both nets; what it still
needs is timing and a band that routes. With a repeater on every span the
band no longer routed at 12 rows (band_3) and converged too slowly at 18
(band_4); at 16 rows (band_5) it routed clean, passed hold and brought the span
slew failures from 515 pins to 38, but the extra cells raised the band's own
drop to 2.01% on both nets, and setup at the west channel's mouth fell to
-358.6 ps. Letting the M6 pair above the band into the margin (band_6) took
the tracks of the link's port wires and the layout no longer routed. What
this record points to next is strengthening the band with M5 alone, a copy
of each M5 strap pair half a pitch aside over the band's rows as gl1 did at
the hot spots, which takes no M4 or M6 track of the margin, and the input
wires of the link, whose setup from the port to the first stage is -111.1 ps
when the outside driver takes the whole wire.

The top's layout at twelve threads (nb1)
----------------------------------------

The committed flow now routes the top at twelve threads, with the packed
request halves in the RTL; its closed layout (run nb1, the same layout that
release 1.1's run rebuilds) has none of the trial changes above. Judged
the same way, with the slice's sign-off run of the session before:

- VDD 4.47% (31.3 mV) at input1051 (0.594, 397.17), the input buffer of
  ``link_in_data[510]`` at the die's west edge in the north-west pocket. The
  least drop within 12 um is 14.5 mV, so 16.8 mV is local: the pocket's
  input buffers feed through about 5 um of rail to the M5 strap at
  5.70 um, whose two-cut via to M6 at (5.70, 394.71) carries 1.37 mA.
- VSS 3.61% (25.3 mV) at rebuffer14175 (230.634, 397.44), the output driver
  of ``link_out_data[502]`` in the top row of the spine's north end. The
  least drop within 12 um is 11.0 mV, 14.3 mV local: the rows above the
  last VSS M6 strap (395.10 um) reach it only through M5, and the M5 to M6
  via at (227.29, 395.10) carries 0.90 mA.

These are the same two places, and the same kinds of cell, as in release_1.

Keeping the large repair buffers that are not on link nets out of the top
rows was not run as an attempt: in nb1's spine north end (y above 388 um,
x from 170 to 245 um) 531 of the 3,479 placed cells are BUFx12 to BUFx24,
and 523 of them are held port cells (262 output drivers of
``link_out_data``, 232 receivers of input ports, 29 input buffers of the
APB, scan, reset and credit ports); the other 8 are clock tree buffers.
There is no repair buffer to move, so the attempt could not change the drop
there.

Not met, and why
----------------

The band runs after release 1.1 (band_7 to band_12) are in the run record
Top link band: with copies of the M5 and M7 straps over the band's rows,
band_9 read 1.72% (VDD) and 1.30% (VSS), within the share on both nets, on
a layout that is not closed.

The committed top's share is not met: 4.47% (VDD) and 3.61% (VSS) on the
layout at twelve threads (nb1), 4.53% and 3.79% in release_1, and 4.52% and
3.72% with the committed bumps on release 1.0's layout (bump_a), against
2.0%. The row ``mke_top:ir:drop/*`` stays in the pending list. Wider M5 straps
across the whole grid (f14) cost the spine's routing more than they gained;
the grid strengthened only at the two hot spots (gl1) brought both nets under
2.9% but not under 2.0%. The link band with the input buffers beside their
first stages (band_2) meets the share on both nets, and is the layout to
close: it still misses hold at the link's first stages and slew on the spans.
A repeater on every span made the band of 12 rows too dense to route
(band_3), and in 16 rows (band_5) it routed but raised the band's own drop to
2.01% on both nets and left setup and slew open.
Padding the large repair buffers that are not on link nets out of the top
rows was not tried as a run of its own: on the band layouts the spine's north
end already reads under 5.3 mV, and on nb1 only 8 of the 531 large buffers
there are not held port cells, and those 8 are clock tree buffers.

Notes
-----

- Each slice counts with the 114.2 mW of its sign-off run (slice_s3), set in
  the top's configuration, because the slice was rebuilt during this work and
  its own run no longer matched its layout. An IR run without that setting
  drew no slice current.
- The routed tops used the 12 um channels and a 72 um spine, since the 56 um
  spine of the new floorplan overflowed global routing in the spine (2,939
  tracks) before the grid mattered. The grid script also built a clean grid
  on the 56 um spine (die 410.3 um wide), with no drop figure.
- The M8 phase left some pin pairs 0.73 um from the middle of their gap on
  this floorplan, because the north and south slices' pairs are not in phase.
- Runs power_p4, power_p5 and power_p6 were stopped before they finished and
  gave no figure.
- DRC and LVS of these grids were not run by sign-off, only the router's own
  check (no violation). The straps keep the deck's 1 um between long M8 and
  M9 edges and the cut pitches of the first pass.
