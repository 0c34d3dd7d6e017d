Top routing: program store, pin window and slice pins
=====================================================

The top was taken from placement through the clock tree, global and detailed
routing to GDS (``make top``) on the routed slice's views. Each change below
was judged at global route, and the layout only went on to detailed routing
once the global route ended without a congestion error.

Clock tree
----------

The slices' timing views carry their own tree as clock tree paths of 275 to
294 ps at SS, and the tree builder balances the top's registers to them. In
the first build the slices' clock pins were reached at 273 to 281 ps and the
top's registers at 555 to 567 ps, with the SRAMs' clock pins at 563 to 567 ps
on the same tree, so the SRAMs needed no separate handling. A 557 ps tree
under the 5% derate costs about 28 ps on every port path and about 37 ps on
long paths inside the top, whose clocks part at the second level. The tree
now uses SLVT buffers.

Global route
------------

::

   [INFO GRT-9011] Tightest area (206.3, 253.1) (208.6, 255.4) um: 143% of
     what detailed routing can fill; 2.8% of the die is above 100%.
   [ERROR GRT-0232] Routing congestion too high.

With the 64 um spine the overflow lay in the spine from y = 180 to 290 um,
beside the program store. Its SRAMs stood against the north slices' pins,
which occupy 77 um of each pin edge next to the middle channel, so the
program bus had to squeeze between the SRAMs and the pins. The query keys
now stand above the north slices' pins, and the bound SRAMs above the
reorder SRAMs, below the south slices' pins. A further 600 tracks of
overflow sat at the west edge, in the 12 um channel where 518 ingress pins
and their port buffers stand. The channel is now 17 um.

.. list-table::
   :header-rows: 1

   * - Run
     - Spine (um)
     - SRAMs
     - Channel (um)
     - Overflow after global route (tracks)
   * - route_t1
     - 64
     - beside the north pins
     - 12
     - 17,544, then 51,832 after repair (stopped)
   * - grt_vb
     - 64
     - clear of the pin zones
     - 12
     - 2,552
   * - grt_vc
     - 72
     - clear of the pin zones
     - 12
     - 1,147
   * - route_t5
     - 72
     - clear of the pin zones
     - 16.2
     - 69

Slice pin access
----------------

::

   [ERROR DRT-0073] No access point for g_slice\[1\].u_slice/prog_request_pass[0]
     (mke_slice). 536 pins have none

The slice had its signal pins on M2, M4 and M6, and each mirrored copy can
bring either its M4 or its M6 pins onto the top's tracks, never both: the
two layers' track origins differ by 8 nm modulo their common 16 nm step once
the copy is mirrored. The 268 M6 pins of each copy were then reached only by
vias from the one M7 track that crosses them, where an M7 supply strap
stood over one column, and detailed routing of the rest stalled at about
4,100 violations, most of them shorts on M7 and spacing on M6. The slice now
puts its signal pins on M2 and M4 alone, and every copy has all 1,070 pins
on track. Detailed routing then ended with no violation.

Timing after routing
--------------------

The routed top first read -17.7 ps (11 ends), at the ``egress_tready``,
``ingress_tvalid`` and merger control paths, whose capture clocks arrive
about 48 ps before the mean arrival that the port budgets count from. A
repair on the extracted layout after detailed routing, in the flow's route
stage, brought it to -5.7 ps with hold at +16.8 ps (route_t11).

Link layers
-----------

With the link free to use every layer, the timing targets found link nets
up to 174 um long on M2 (review B1), although the link's slack held. The
link's nets are now kept to the upper layers at global route, through the
port buffers and repeaters.

.. list-table::
   :header-rows: 1

   * - Run
     - Link nets held
     - Longest horizontal run off M4 and M6 (um)
     - WNS in the final report (ps)
   * - route_t13
     - 3,276 at the ports and registers, M4 to M6
     - 174.4
     - -4.1
   * - route_t14
     - 5,563 through buffers and repeaters, M4 to M6
     - not measured
     - -44.7
   * - route_t15
     - 5,563 through buffers and repeaters, M4 to M7
     - 5.7
     - -11.6

In route_t14 the other nets in the spine gave way to the link, and the
loader's capture clocks came another 23 ps early. route_t15 is the layout
that is signed off. Its worst paths run from ``ingress_tvalid`` and
``ingress_tdata`` to batch loader flops 260 to 280 um from the pins, whose
clocks arrive about 72 ps before the mean arrival, 20 ps of it the derate on
the 433 ps tree. The project's routed check reads -21.6 ps there, and the
item is pending.

Not yet done: a shorter tree. The slices' insertion delay sets the top's,
and SLVT clock buffers inside the slice would shorten both. The loader's
flops could also be clocked later on purpose where their own launch paths
have slack to give, which has not been measured.

Signed-off layout
-----------------

The first whole sign-off of the top (run record Top sign-off) brought three
more layout changes: the top's scan outputs are driven through buffers of
their own, the M8 and M9 straps are 2 um wide every 10.8 um, and the port
crossings were tried on the upper layers too, which raised the slew misses at
the spine's receivers from 32 to 126 pins and was dropped (route_r5a and
route_r5b). The signed-off top (route_final, built at eight threads as CI
builds it) reads -5.3 ps in the flow's final report and -9.8 ps in the
project's routed check, now on ``egress_tready`` into the egress queue as
well as on ``ingress_tvalid``. The west channel's mouth overflows by 33
tracks in the flow's last global route, and detailed routing ends clean.
