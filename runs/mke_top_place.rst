Top placement: spine width, port paths and scan order
=====================================================

The top was synthesized with its four slices as instances of their timing
views, floorplanned, placed and repaired at full size (``make top``). Placed
timing is taken at the slow corner (SS, 0.63 V, 100 C) with placement
parasitics, ideal clocks, 5% derates, 10% on the SRAMs and 20 ps of setup
uncertainty. The aim for this stage is a WNS no worse than -36 ps. Every
figure rests on the slice's placed abstract and on typical-only SRAM models,
so all are estimates.

First runs
----------

The first run (place_01, on a provisional 160 x 170 um slice outline) missed by
2.1 ns. Registers at the ports had followed their pins into the port buffer
pockets, so their logic stood at the far end of a 160 um channel:

::

   u_egress_queue.head[1] -> u_egress_queue.egress_tdata[159]     -2144.4 ps
     ... _059615_/Y (AO22x2) 50.1 fF, 316.6 ps on one net into the pocket

The pockets are now blocked while the cells spread and opened again for the
port buffers (``flow/mke_top/pockets.tcl``). A setup repair after placement was
added, and the ingress handshake pins moved from the south-west corner into the
west channel beside the data: ``ingress_tvalid`` ends in the loader's write
enable and ``ingress_tready`` is gated by the reset from the north edge, and
neither had time for the way round through the south margin.

Port paths and SLVT
-------------------

With the placed slice views (191.16 um square, later 176.904 x 177.12 um at 11
columns) the remaining misses were at the ports, and went back to the RTL:

::

   ingress_tvalid  -> u_loader.buffer_data[0][41]   -829.3 ps  (1,024-bit write enable)
   egress_tready   -> u_loader.in_flight[1][7]      -111.7 ps
   egress_tready   -> u_egress_queue.egress_tkeep   -123.1 ps  (339 ends)
   rst_core_n      -> egress_tvalid                  -90.0 ps  (reset gate at the far edge)

The RTL then took the late port inputs off the wide enables and gave the ready
and valid outputs a reset gate of their own. On the layout side the input port
buffers are sized to BUFx12f and held in their pockets, because repair had
removed them and left the outside driver with the whole channel wire, and SLVT
was allowed in the layout (11% of cells, under the 28% limit).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Spine (um)
     - WNS (ps)
     - TNS (ps)
     - Cell area (um2)
   * - place_01
     - provisional slice, no repair
     - 50
     - -2144.4
     - -1,509,575
     - 10,416
   * - place_03
     - pockets closed for placement, repair
     - 60
     - -119.6
     - -86,136
     - 10,817
   * - place_06
     - placed slice views, wider spine
     - 80
     - -98.5
     - -21,972
     - 10,218
   * - place_09
     - SLVT in the layout
     - 80
     - -18.7
     - -91
     - 10,502
   * - place_11
     - slice at 11 columns
     - 80
     - -49.6
     - -362
     - 10,834
   * - place_12
     - same, spine 64 um
     - 64
     - -28.9
     - -237
     - 11,116
   * - place_14
     - top RTL 7ab6dc2, same flow
     - 64
     - -19.7
     - -300
     - 10,897

place_14 is the committed flow on the latest RTL. Its worst path runs from the
reset gate copy to ``ingress_tready`` (-19.7 ps). In place_12 the worst path
was a link bit leaving by the north-east margin, where repair drove 190 um of
wire with a BUFx2:

::

   u_link.forward_data[1][482] -> link_out_data[482]
     rebuffer11676/Y (BUFx2) 36.0 fF, 106.0 ps wire; 342.9 arrival, 314.0 required, -28.9

Neighbouring widths on one netlist placed far apart: 72 um gave -111.6 ps
where 80 um gave -18.7 (place_10 and place_09), and 80 um gave -49.6 where
64 um gave -28.9 (place_11 and place_12). The spread is larger than the width's
own effect, so the width was chosen for utilization and a near-square die.

Congestion and scan order
-------------------------

A global route of place_12 without the unbuilt clock trees overflowed on every
layer, most of it on M3 and M5 in the 20 um of the spine beside slices 0 and 2:

::

   M3  1163430  1341359  115.29%   0 / 207 / 748298
   M5  1005032   955460   95.07%   0 /  71 / 424149
   Total                            187 / 363 / 1823206   wirelength 3,044,787 um

The longest nets there were scan connections. Flop to flop, the chains of
place_12 average 96 um a hop (1.41 m in all, 10,785 of 14,646 hops over 30 um).
The stitch script sorts its bands by the x coordinate where it means y
(``lsort -index 1`` on ``{inst x y}``), so each row of 200 flops spans the
whole height of the spine. With that one index changed, in a copy of the script
outside the repository, the same floorplan gave place_13:

.. list-table::
   :header-rows: 1

   * - Figure
     - place_12
     - place_13 (y-ordered chains)
   * - cells
     - 77,019
     - 60,833
   * - cell area (um2)
     - 11,116
     - 9,675
   * - plan utilization
     - 57.4%
     - 50.0%
   * - global route overflow (3 rounds)
     - 1,823,206
     - 22,641
   * - wirelength (um)
     - 3,044,787
     - 1,338,385
   * - WNS / TNS (ps)
     - -28.9 / -237
     - -37.2 / -198

The fix belongs to the shared stitch script, and the top's flow takes it from
there. place_13's worst path is ``egress_tready`` into the egress queue's keep
register (-37.2 ps, 3 ends), and 13 ends fail in all.

Port paths across the channels
------------------------------

A clean build after the scan stitch fix (place_15) placed at -220.6 ps. Its
113 worst ends run from ``ingress_tdata`` into the loader's buffer flops, and
each port net crossed the west channel up to three times:

::

   ingress_tdata[484] (0.0, 193.3)                  36.6   336.6
   load_slew14505 (178.5, 153.4) BUFx12f, held     218.5   555.0
   load_slew14506 ( 14.4, 192.0) BUFx6f, pocket    159.0   714.1
   input476       (182.4, 195.5) BUFx6f            115.8   829.9
   ... AO21 -> u_loader.buffer_data[1][484]                891.6   -220.6

The pockets were blocked during global placement, so the port buffers that
the flow adds before it were placed beside their loads in the spine. Once the
pockets opened, repair put its slew buffers at the pins and in the pockets,
and the port buffer script then held whichever buffer stood first on the
port net. Other cells were legalized into the pockets too: an egress keep
register's inverter stood in the east pocket, 165 um from its register and
its output driver.

The port buffers are now set after global placement
(``flow/mke_top/port_paths.tcl``). Each input of a channel or margin window
gets a BUFx6f fixed in its pocket at the pin (BUFx12f does not fit the west
pocket's 513 ingress pins), which drives the crossing alone into a BUFx12f
receiver at the spine edge. Each output there is driven across from a
BUFx12f at the spine edge. The crossing nets and their buffers are held, and
the free sites of the pockets are blocked, so no other cell is placed there.

.. list-table::
   :header-rows: 1

   * - Figure
     - place_15
     - place_16
   * - WNS / TNS (ps)
     - -220.6 / -6,200
     - -50.3 / -254
   * - failing ends
     - 140
     - 19
   * - overflow tracks, west channel / spine
     - 3,060 / 19,621
     - 181 / 12,903
   * - cell area (um2)
     - 9,616
     - 9,747

The crossing now costs about 85 ps of wire between the two buffers. The
remaining worst ends are the six ``u_loader.buffer_dest`` flops (-50.3 ps).
Their pins stand at the south-west corner, and the flops were placed in the
hub 328 um further north, so four repeaters carry the bit up the spine.
Moving every first register that stood over 100 um from its receiver to
that receiver (place_17, 405 registers) gave -40.7 ps but raised the spine's
overflow to 74,608 tracks, and was dropped. A register stage for the
sideband at the spine's south-west edge would take that distance out of the
port path.

Sideband through the channel and the spine width
-------------------------------------------------

The destination and last bits were moved from the south-west corner into the
west channel window beside the data (place_18), since both feed the loader's
beat decode in the hub; only the unread ``ingress_tkeep`` stays at the corner.
With that, and the slice's tighter outline (halos clipped to its core), the top
places at +16.5 ps with no failing end. The west channel needed a floor of
11.46 um: the north row's track alignment had pulled it down to 10.3 um, where
518 pins found only 475 tracks and the floorplan stopped.

At the 64 um spine the starting utilization is 48.3% against the
specification's 62%. Narrower spines were tried to reach it:

.. list-table::
   :header-rows: 1

   * - run
     - spine (um)
     - utilization, floorplan / placed
     - WNS / TNS (ps)
     - overflow tracks, spine
   * - place_18
     - 64
     - 48.3% / 53.8%
     - +16.5 / 0
     - 12,495
   * - place_20
     - 54
     - 61.6% / 69.0%
     - -43.8 / -522.6
     - 77,789
   * - place_19
     - 52
     - 65.2% / 73.0%
     - -24.9 / -1,179
     - 69,037

Both narrow spines lose the timing target and multiply the spine's overflow,
and the 52 um run also pushed edge cells into the south-east margin. The spine
stays at 64 um, and the utilization miss is listed in the pending list with
these figures. The top's own logic is nearly twice the plan (46,660 cells
against 25,000), which is the cause; the spine can narrow when it shrinks.

Not checked
-----------

No clock tree was built and nothing was routed, so hold (1.4 ps in place_14) is on ideal
clocks and the overflow figures come from the first rounds of global routing.
The two mirrored slice rows have 806 of 1,070 pins on routing tracks: a copy
mirrored about the x axis cannot have both its M4 and its M6 pins on track,
since the two layers' track offsets (12 nm of 48, 16 nm of 64) admit no common
mirror line. The early sign-off run passed (SIGNOFF PARTIAL) on the placed
DEFs of place_12 and place_14 with a configuration that adds the slice's views
and the scan, clock, reset and shift-mode port entries.
