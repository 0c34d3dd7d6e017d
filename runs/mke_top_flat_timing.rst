Flat timing of the routed top
=============================

The first routed top (flow at 1b69bce with the layout flow's working edits,
routed at 00:46 on 2026-12-23) was timed flat with ``make flat-timing`` and
``make timing-targets``. Each session links the top's routed netlist with the
routed slice's netlist under all four instances, reads the top's SPEF and the
slice's SPEF once under each copy, and times one mode at one corner with
propagated clocks: SS for setup, FF for hold, ``func`` and ``shift``. The
slice's SRAMs get the slice's 10% derate, since the top's constraints name
only the top's own SRAM types. A session takes 17 to 26 s and about 2 GB. The
SRAM figures rest on typical-only models and are estimates.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Result
   * - setup WNS, ``func`` at SS
     - >= 0 ps
     - -29.0 ps (TNS -2,803.9 ps), FAIL
   * - setup WNS at endpoints inside the copies, ``func`` at SS
     - >= 0 ps
     - 17.8 to 22.5 ps
   * - setup WNS across a slice boundary, ``func`` at SS
     - >= 0 ps
     - 17.8 ps
   * - hold WNS, ``func`` at FF (at SS)
     - >= 0 ps
     - 12.3 ps (43.5 ps)
   * - setup and hold, ``shift``
     - >= 0 ps
     - 7,448.4 ps and 12.3 ps
   * - slices' mean ``clk_core`` arrival against the top's, SS and FF
     - within 30 ps
     - 16.2 to 25.5 ps and -11.9 to -3.1 ps
   * - port registers against the top's mean (review item O3), SS
     - within 30 ps
     - 10.4 ps (``clk_core``), -0.5 ps (``clk_apb``)
   * - link and egress port slack (O3, B1), SS
     - >= 0 ps
     - link in 15.5, link out 68.2, egress in -21.5, egress out 45.9 ps
   * - link register stages, each way
     - exactly 2
     - 2 on all 545 bits east and on the credit west
   * - lookup from the entry-table read to the column hit
     - 5 cycles
     - 5
   * - link nets off M4 and M6 in global routing (B1)
     - at most 10 um a net
     - 182.6 um, FAIL

The slice alone meets 31.0 ps of setup and 12.5 ps of hold, with 283 ps of
insertion delay at SS and 16.7 ps between its earliest and latest register.

Failing paths
-------------

Every setup miss starts at a top input and ends in the top::

   ingress_tvalid -> u_loader.ready_flop                        -29.0 ps
   egress_tready  -> u_merger.u_egress_queue.egress_tkeep[6]    -21.5 ps
      461.90  clock network delay (reference register)
      300.00  input external delay
      122.35  receiver12902/Y (BUFx12f), 12.9 fF after a 48.0 fF channel wire
      388.24  clock network delay at u_loader.ready_flop

The input delay counts from the register nearest the mean clock arrival over
all registers, and flat that mean is mostly the slices'. At SS their registers
arrive 16 to 25 ps after the top's, so the top's input paths lose about 20 ps
here that a top-only run, where the slices are macros, does not take from
them. The top's tree is balanced to the slices' insertion delay within the
30 ps target at both corners, but the slow corner's offset is all spent on
these paths. The rest of each miss is the channel wire from the port pocket to
the spine.

Link layers
-----------

Global routing put 40.1 mm of the link nets' 220.8 mm on M2. Of the 1,090 nets
longer than 100 um, 497 run more than 10 um on M2, and several run the whole
183 um there. Detailed routing moved most of it up: 98 long nets keep more than
10 um on M2, the worst 179.6 um (``link_out_data[41]``). The link ports still
meet their 380 ps budgets with 15.5 ps (in) and 68.2 ps (out), so the review's
timing concern does not show at this placement, but the layer rule of review
item B1 is not kept. The router has no layer limit on the link nets yet.

Not checked
-----------

Typical-corner timing was not run. The B1 figure is judged on the global
route, as the review names it. The run table has no row for this run.

The slice was routed again at 00:50. Timed against the same top, which was
built on the earlier slice's views, the paths across the boundary into copies
0 and 2 missed by up to 3.3 ps, so the top must be rebuilt on the new views
before the next flat run.

Run on the signed-off layouts
-----------------------------

The same targets were run again on the slice of run slice_s2 and the top of
route_t15, built on that slice's views, with the link nets held to the upper
layers. Every figure of ``make timing-targets`` passes (57 of 57), B1
included (5.7 um at most off M4 and M6 on the link's 3,807 east nets, slack
+16.2 ps in and +37.3 ps out), and so does O3 (port registers within 10.0 ps
of the mean at SS, egress inputs +16.9 ps).

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - func, SS
     - -30.1 (top inputs, pending)
     - +39.8
   * - func, FF
     - +120.4
     - +8.8
   * - shift, SS
     - +7,503.5
     - +39.8
   * - shift, FF
     - +7,695.0
     - +8.8

Across a slice boundary the worst setup slack is +0.2 ps at SS (into copy
3) and the worst hold slack +28.7 ps at FF. The slices' mean clock arrival
is within 3 to 10 ps of the top's at SS and 11 to 20 ps early at FF. The
three setup figures at SS that miss are the top's input paths of the routed
top (``ingress_tvalid`` into the batch loader), and each has a row in the
pending list.

Top of 12 um channels, every corner
-----------------------------------

The flat run was repeated on the routed top of 12 um channels (f10) with the
slice of the SLVT clock tree (slice_s4), now at TT as well as SS and FF
(``make flat-timing TOP_BUILD=build/mke_top_f10 SLICE_BUILD=build/mke_slice_s4``,
run flat_f10). All 90 judged figures pass, with no pending row used.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - func, SS
     - +5.5
     - +22.5
   * - func, TT
     - +88.4
     - +15.1
   * - func, FF
     - +116.6
     - +8.2
   * - shift, SS
     - +7,441.8
     - +22.5
   * - shift, TT
     - +7,544.1
     - +15.1
   * - shift, FF
     - +7,605.4
     - +8.2

Across a slice boundary the worst setup slack is +6.2 ps at SS and the worst
hold slack +38.2 ps at FF. The slices' mean clock arrival is within 3.3 ps of
the top's at SS and 12.9 ps at FF. This timer reads the flow's extraction:
the sign-off command's own extraction of the same layout misses setup by
16.8 ps on four top input paths, which stay pending under the command's item.
