Closing repair of the routed top
================================

The whole sign-off of the top of 12 um channels (run top_s3, layout f10)
missed setup at SS on four ends and the slew limit at eight pins, while the
flow's own routed check of the same layout passed with +5.5 ps:

::

   FAIL  slack  fail setup/func/SS: -16.8 ps, ingress_tdata[164] to u_loader.port_data[164]; 4 of 35440 endpoints miss
   FAIL  electrical  fail slew: 8 pins up to 500.6 ps (at most 320 ps)

Cause
-----

Both timers read the same DEF with the same extraction rules, but the kit's
technology LEF gives every cut layer a resistance of zero. The sign-off
command sets each cut layer's resistance before it extracts, and the flow did
not, so the flow's parasitics missed every via (17.2 ohm a cut on V1 to V3,
11.8 on V4 and V5). On the long port crossings that is worth 10 to 30 ps.
Timed with the sign-off command's own parasitics file, the flow's timer read
the same -16.5 ps on the same end, so the constraints and the libraries were
not the cause.

One more difference was found on the way: the router's extraction of the
same DEF, without the vias, read the ingress path 15 ps better than
OpenROAD's, which the sign-off command runs.

Fix
---

``make top-close`` runs after the routed top's final report, on its own flow
variant (``closed``), which every later step reads:

1. OpenROAD reads the routed DEF, gives each cut layer the platform's via
   resistance (``flow/cut_resistance.tcl``), extracts with the kit's rules and
   writes the parasitics.
2. In a session with the slow corner alone, the cells of each path that ends
   under 3 ps of slack are swapped to their SLVT flavor. The kit draws every
   flavor alike, so no wire moves and the parasitics stay exact.
3. Each pin over the slew limit gets a ``BUFx6f`` repeater halfway between it
   and its driver. Only the new cells are legalized, with every other cell
   locked, and only their nets are routed again.
4. The final report, with the vias' resistance in its extraction, and the GDS
   follow.

The routed repair of the flow's route stage now gives the vias their
resistance as well, so that the route stage sees the misses that sign-off
sees.

Trials
------

Each trial ran the stage on layout f10 at six threads and was judged with
``signoff run signoff/mke_top.toml --only slack,electrical,clocks``.

.. list-table::
   :header-rows: 1

   * - Trial
     - Repair
     - Result
   * - 1
     - the router's own routed repair with a setup margin of 8 ps, on the
       router's extraction, both corners loaded
     - stopped: the timer read +68.9 ps, since the session's extraction was
       not handed to it (wire loads near zero), and the repair put 4,034
       buffers behind the spare cells' tie cells, whose dont_touch the DEF
       had dropped
   * - 2
     - general ``repair_design`` and ``repair_timing``, on OpenROAD's
       extraction without vias, slow corner alone
     - 149 cells new or changed, 250 nets routed again, and the router left
       1,174 markers in the middle of the spine; no parasitics
   * - 3
     - as 2, with the vias' resistance and no cell moves
     - 161 buffers and 173 resized cells, 489 nets routed again, 12,359
       markers in the router's first pass; stopped
   * - 4
     - the stage as committed
     - 5 cells swapped, 8 repeaters, 16 nets routed again, no marker, 64 s;
       sign-off passes slack and electrical

The stage's timer, before the repair of trial 4, read -16.5, -13.95, -2.40
and -0.20 ps on the four ends that the sign-off command had read at -16.8,
-14.2, -2.2 and -0.5 ps, and the same eight pins over the slew limit.

.. list-table::
   :header-rows: 1

   * - Figure
     - top_s3 (f10)
     - trial 4 (f10 closed)
   * - Setup at SS
     - -16.8 ps, 4 ends
     - +8.4 ps (``egress_tready`` and ``ingress_tdata[164]``)
   * - Hold at FF
     - +8.0 ps
     - +8.0 ps
   * - Worst slew
     - 500.6 ps, 8 pins over 320 ps
     - 316.2 ps (``receiver15441/A``)

Notes
-----

- A trial of the stage on layout f14 (a grid with wider M5 straps, see Top
  power grid and bumps) found 13 ends under the margin and 32 pins over the
  slew limit, all at the mouth of the west channel, and its 32 repeaters left
  the router with 1,994 markers there. The stage suits a layout with a few
  misses, as the flow leaves them; it is not a repair of a layout that
  misses widely.
- The close-out figures above are those of trial 4 on layout f10. The figures
  of the committed flow's top are those of its whole sign-off run.
- A pin over the slew limit whose cell or net is held (``dont_touch``), such
  as a port crossing's receiver, gets no repeater: its driver is swapped to
  the fastest flavor instead, which keeps the held net's wires. A trial at
  twelve threads (gl2) had stopped on such a pin (``receiver15343/A``,
  324.7 ps). On release 1.1's layout (nb1) the stage read -7.1 ps on one end
  before the repair, swapped one cell, and found no pin over the limit, so
  the swap of a held driver was not exercised there.
