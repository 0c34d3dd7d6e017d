MKE integration notes
=====================

MKE is a hard block for ASAP7 at 1.4 GHz. It sits on the data path between its
batch source (four DDR5 channels behind a 512-bit AXI4-Stream) and the result
writer (a 256-bit AXI4-Stream), and it carries the column decoder's credit link
on to the aggregation block. You receive it as one top-level macro
(``mke_top``) with four copies of a hardened slice inside. Its ports, formats and
registers are given in MKE interface, and its design in MKE specification.

The figures below were measured on the delivered top (run am1: the layout of
release 1.2 with the APB mend) and in its sign-off and own checks, and in the
slice's sign-off, both in run release_1_3, unless a row names another run. The
top is not signed off: its static drop misses its share. Its open items are
listed at the end.

Clocks
------

The block takes two clocks at the north edge. ``clk_core`` clocks every port but
APB, ``irq`` and scan chain 18, and ``clk_apb`` is asynchronous to it. Each
slice has its own tree, and the top's tree balances every top register, port
registers included, to the slices' insertion delay. The delivered SDC sets
20 ps of setup uncertainty on ``clk_core``, 120 ps on ``clk_apb`` and 8 ps of
hold uncertainty on both.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - ``clk_core`` mean arrival at the top's registers, SS
     - 347.6 ps
     - am1
   * - ``clk_core`` mean arrival at the top's registers, TT
     - 271.1 ps
     - am1
   * - ``clk_core`` mean arrival at the top's registers, FF
     - 228.8 ps
     - am1
   * - ``clk_core`` arrival range over the top's registers, SS
     - 19.7 ps
     - am1
   * - port registers from the mean arrival, worst of 1,902, SS
     - 8.1 ps (at most 30 ps)
     - am1
   * - slice's own mean arrival, SS and FF
     - 172.4 ps and 116.8 ps
     - release_1_3
   * - ``clk_apb`` mean arrival at the APB registers, SS and FF
     - 64.4 ps and 38.7 ps
     - am1

In scan shift both clocks run at 100 MHz with ``scan_en`` and ``scan_mode`` at 1.
Hold both scan inputs at 0 in functional operation.

Port budgets
------------

Every port budget is counted from the mean clock arrival at the block's port
registers, not from the clock pin. An input budget is the time after that edge
by which your side must bring the signal to the pin, and an output budget is
the time that your side needs from the pin to its own capturing edge. At SS the
``clk_core`` edge reaches the port registers 347.6 ps after it enters the pin
(am1). An ingress input must therefore be at its pin 647.6 ps after the edge
enters ``clk_core``. Every port register stands within 30 ps of the mean, and
you need not add skew for the block. The hold budget of every port is 0 ps
from the same edge. The budgets assume a ``BUFx4_ASAP7_75t_R`` driving each
input and 5 fF on each output.

The slacks below are the worst over each group in the sign-off timing of am1
in ``func``, setup at SS and hold at FF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget
     - Setup slack, SS
     - Hold slack, FF
   * - ingress inputs
     - ``clk_core``
     - 300 ps in
     - 6.3 ps (``ingress_tdata[176]``)
     - 20.0 ps
   * - ``ingress_tready``
     - ``clk_core``
     - 300 ps out
     - 53.3 ps
     - 147.5 ps
   * - ``egress_tready``
     - ``clk_core``
     - 330 ps in
     - 5.4 ps
     - 130.7 ps
   * - egress outputs
     - ``clk_core``
     - 330 ps out
     - 41.3 ps
     - 94.2 ps
   * - ``link_in_valid``, ``link_in_data``, ``link_out_credit``
     - ``clk_core``
     - 380 ps in
     - 18.9 ps
     - 31.2 ps
   * - ``link_out_valid``, ``link_out_data``, ``link_in_credit``
     - ``clk_core``
     - 380 ps out
     - 50.6 ps
     - 86.8 ps
   * - APB inputs
     - ``clk_apb``
     - 1.6 ns in
     - 1,651 ps
     - 25.4 ps
   * - APB outputs and ``irq``
     - ``clk_apb``
     - 1.6 ns out
     - 1,678 ps
     - 53.8 ps
   * - ``scan_in``, ``scan_out``
     - clock of the chain
     - a fifth of the period (2 ns in shift)
     - 42.1 ps in ``func`` (``scan_in[10]``)
     - 21.7 ps

Every group meets its budget. The closest are ``egress_tready``, which ends at
the enable of the egress clock gate, timed at the gate's own clock pin ahead of
the registers' mean arrival, and the port register of ``ingress_tdata[176]``.
Neither reset has a budget on your side. The block
times each reset from its pin within one period of its own clock.

Resets
------

``rst_core_n`` and ``rst_apb_n`` are active low and asserted asynchronously. The
block releases each through its own two-stage synchronizer, so you can drive
them from any source without synchronizing them first. Hold ``rst_core_n`` low
for at least 16 ``clk_core`` cycles and ``rst_apb_n`` for at least 8 ``clk_apb``
cycles, with the clock running (MKE interface, Clocks and resets). The
derivation of those minimums is in MKE specification, Resets.

The two resets are independent. You can assert either alone at any time, in
mid-traffic, and in either order with the other. A core reset alone does not
stop the link, and an APB reset alone disturbs neither the core nor the link.
While a reset is asserted the ports behind it accept nothing, and the first
transfer may be offered in the first cycle after the ready output rises. An
APB transfer in flight when ``rst_apb_n`` falls is held with ``apb_pready`` low
and completes after the reset (MKE interface, Clocks and resets).

In scan mode the synchronizers that reset the flops are bypassed, so the reset
inputs reach the flops directly and the tester controls them.

Source obligations
------------------

The batch source must keep two rules, or the ingress can stall for good. Both
are stated in MKE interface, Batch numbers and Program format.

* Keep the send window. Start batch ``n + 8`` only after the last beat of every
  batch up to ``n`` has been sent.
* Send a program only after the last beat of every earlier batch, and never
  interleave a program's beats with others.

Batch numbers count from the last core reset, not from the start of a run. If
your source numbers batches per run, reset the block's core between runs or
carry the count on.

The result writer may hold ``egress_tready`` low as long as it needs. Note that
the block cannot drop results, so a stalled egress eventually holds the
ingress too.

Link
----

The link passes through the block on ``clk_core`` with exactly two flop stages
each way, at the north end of the spine. A transfer on ``link_in_valid`` and
``link_in_data`` in cycle ``t`` leaves on ``link_out_valid`` and ``link_out_data``
in cycle ``t + 2``, and a credit on ``link_out_credit`` in cycle ``t`` returns on
``link_in_credit`` in cycle ``t + 2``. The block therefore adds four ``clk_core``
cycles to the credit round trip between the column decoder and the aggregation
block, on top of their own registers at the pins, and both must size their
credits for it.

The stages have no reset, so they run through MKE's core reset alone and lose
no transfer or credit. After power-up, or a reset of both neighbours, the link
outputs are known two cycles after its inputs. The link does not run in scan
shift, so keep both neighbours idle, or in reset, while the block is shifted.

``link_in_data`` enters at the north-west corner and ``link_out_data`` leaves at
the north-east corner, in the same window on both edges. The link crosses the
slice columns on M4 and M6 in the north margin, and its pins are on M4 and M6,
so route your side of it on layers that reach those pins without detours.

Pins
----

The die is 410.292 x 399.060 um (am1). The slices stand flush with the west
and east edges, with a 56 um spine between the two columns. Between the slices
of each column runs a plain channel of 12 um (11.88 um between the facing
slice edges in am1), and above and below them run plain margins of 22.41 um
(north) and 13.23 um (south). Channels and margins carry no standard cells
apart from the port buffers at the pin windows.

The ingress is split between two windows. The high half of ``ingress_tdata``
and the unread ``ingress_tkeep`` enter at the south-west corner and cross the
south margin, and the low half with the handshake, ``ingress_tlast`` and
``ingress_tdest`` enter in the west channel. Every egress port leaves at the
south-east corner through the south margin. The east channel carries no port,
and the south edge has no pins.

The windows below were read from the pins of am1's routed layout. Offsets are pin centres, along
the west and east edges from the south edge and along the north edge from the
west edge. Within each window the buses run in bit order, lowest bit first.

.. list-table::
   :header-rows: 1

   * - Edge
     - Window (um)
     - Ports, from the low end
     - Layers
     - Pins
   * - west
     - 0.204 to 12.972
     - ``ingress_tdata[511:256]`` (0.204 to 10.413), ``ingress_tkeep`` (10.448 to
       12.972)
     - M2, M4, M6
     - 320
   * - west
     - 189.324 to 200.528
     - ``ingress_tvalid``, ``ingress_tready``, ``ingress_tlast``, ``ingress_tdest``
       (189.324 to 189.516), ``ingress_tdata[255:0]`` (189.564 to 200.528)
     - M2, M4, M6
     - 262
   * - west
     - 377.168 to 398.544
     - ``link_in_valid``, ``link_in_data`` (377.196 to 398.508), ``link_in_credit``
     - M4, M6
     - 546
   * - east
     - 0.204 to 13.008
     - ``egress_tvalid``, ``egress_tready``, ``egress_tlast``, ``egress_tkeep``
       (0.300 to 1.680), ``egress_tdata`` (1.740 to 13.008)
     - M4, M6
     - 291
   * - east
     - 377.168 to 398.544
     - ``link_out_valid``, ``link_out_data`` (377.196 to 398.508),
       ``link_out_credit``
     - M4, M6
     - 546
   * - north
     - 178.140 to 231.708
     - ``scan_in`` (178.140 to 185.436), every ``apb_`` port and ``irq``
       (185.820 to 221.532), ``clk_apb`` (222.012), ``rst_apb_n`` (222.396),
       ``clk_core`` (222.780), ``rst_core_n`` (223.164), ``scan_en``,
       ``scan_mode``, ``scan_out`` (224.412 to 231.708)
     - M5
     - 133

Inputs in the west windows use M2, M4 and M6, and every output, the link and
the whole egress use M4 and M6 only. ``egress_tready`` crosses on double-width
M6. The exact pin shapes are in the delivered LEF.

Power
-----

The block has one supply pair, VDD and VSS. Its grid climbs to M8 and M9, which
carry power only, and its supply pins are the M9 straps, 2 um wide and 6.08 um
apart for each net. The block's signals use every layer up to M7 and its grid
M8 and M9, so keep your own routing off the block.

The block is fed from copper-pillar flip-chip bumps with 20 um pads, which
must stand over it as below (the array that the layout flow writes for am1).
Each bump feeds every M9 strap of its net under its pad.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - array
     - 8 columns by 10 rows, 40 bumps of each net
   * - rows
     - 40 um apart, from y = 19.53 um to 379.53 um
   * - columns
     - 46.94 um apart, from x = 40.87 um to 369.42 um, with the columns at
       87.80 um and 322.49 um over the slices' supply pin centre lines
   * - nets
     - VSS at the south-west bump, then VDD and VSS alternating like a
       checkerboard

Each bump on a slice centre line carries about 74 mA (MKE specification, Drop
budget at the top), and the package must rate its pillars for that.

The static drop budget of 3% per rail is shared out as 1.0% inside each slice
and 2.0% in the block's own grid, measured from the bumps. None of it is left
for your grid above the bumps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - power at the sustained workload, TT, each slice
     - 114.3 mW
     - release_1_3
   * - power at the sustained workload, TT, the whole block
     - 557.1 mW, of it 490.5 mW in the slices and SRAMs as their views give it
     - release_1_3
   * - leakage, TT, each slice and the top's own cells
     - 1.36 mW and 0.92 mW
     - release_1_3
   * - worst static drop inside a slice
     - 0.61% (4.3 mV), against 1.0%
     - release_1_3
   * - worst static drop of the top's grid, VDD and VSS
     - 4.47% (31.3 mV) and 3.61% (25.3 mV), against 2.0%
     - release_1_3

The top's share is not met. Its worst drop is at the link's own port cells at
the north edge, not at the slices: on VDD an input buffer of the link at the
die's west edge in the north-west pocket (``input1051``, at 0.594, 397.17 um),
on VSS a link cell in the top row of the spine's north end (``rebuffer14175``,
at 230.634, 397.44 um). Both draw through 0.018 um rails and two-cut M5 to M6
vias beside them.

Scan
----

The block has one chain for each ``scan_in`` and ``scan_out`` pair, numbered as
in MKE interface, Scan. Chain 18 is clocked by ``clk_apb`` and every other chain
by ``clk_core``. The longest chain needs 7,658 shift cycles, 76.6 us at
100 MHz.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops in each
     - Run
   * - ``4s`` to ``4s + 2`` of slice ``s``
     - ``clk_core``
     - 4,389
     - release_1_3
   * - ``4s + 3`` of slice ``s``
     - ``clk_core``
     - 4,386
     - release_1_3
   * - 16
     - ``clk_core``
     - 7,658
     - am1
   * - 17
     - ``clk_core``
     - 7,657
     - am1
   * - 18
     - ``clk_apb``
     - 75, and 76 in revision B
     - am1, revision B

The shift simulation passed every chain of am1's routed netlist, 85,602 flops
in all (release_1_3).

Revisions
---------

Two metal-only revisions are delivered beside the base. They change no layer
through M1, add no cell and move no pin, and each keeps the abstract and the
pin windows of the base it is made on.

.. list-table::
   :header-rows: 1

   * - Revision
     - Level
     - Change seen at the ports
   * - A
     - slice
     - Duplicate keys in a map are last-wins. No register or port changes.
   * - B
     - top
     - CONTROL at 0x018, bit 0 EMPTY_AS_NULL, reports an empty map as a null
       map (MKE interface, APB and Evaluation). An APB reset clears it, and
       with the bit at 0 the output equals the base's.

The core clock reads EMPTY_AS_NULL without a synchronizer. Software must
therefore write it only while the block is idle, before the first batch or
between batches with no row in flight. The ID register reads
the same in every revision, and software can tell revision B apart because an
access to 0x018 gives ``apb_pslverr`` in the base and revision A. The bit's flop
joins the APB chain, which grows by one flop.

Views delivered
---------------

``make handoff`` writes the base views of the routed top, and then each
revision's folder.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - the block's layout, slices merged
   * - LEF
     - the block's abstract, with pins and blockages
   * - Liberty
     - timing models at SS, TT and FF, written from the routed block with its
       extracted parasitics and built tree, without driving cells at the inputs
   * - netlist
     - the routed netlist, scan chains stitched
   * - SPEF
     - extracted parasitics of the routed block
   * - SDC
     - the constraints of ``func`` and of ``shift``, written flat, with
       ``scan_en`` held as the sign-off holds it
   * - slice views
     - the base slice's abstract and Liberty at SS, TT and FF, for flat timing
       across the hierarchy
   * - revision A
     - the revised slice's database, DEF, GDS, netlist, SPEF, SDC for ``func``
       and ``shift``, abstract and Liberty at SS, TT and FF, the top's GDS with
       that slice, the RTL patch, the ECO scripts and the layout XOR of both
       levels against the base
   * - revision B
     - the revised top's database, DEF, GDS, netlist, SPEF, SDC for ``func`` and
       ``shift``, the RTL patch, the ECO scripts and the layout XOR against the
       base

The bump array is not among the views. The layout flow writes it beside the
routed top as the supply points of the drop analysis, and the table in Power
gives it.

Estimates and open items
------------------------

The SRAMs have typical-only timing views, whose delays and setup checks
sign-off derates by 10% at both corners. Every timing figure of a path through an SRAM, at either level,
is therefore an estimate, and so is the SRAMs' share of the power figures
(61.7 mW of each slice's 114.3 mW in release_1_3). The drop analysis draws each macro at the specification's fixed
figure of 2 mW or 1 mW.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Run
   * - static drop of the top's grid
     - 4.47% VDD and 3.61% VSS against 2.0%
     - release_1_3
   * - global route at the west channel's mouth
     - 13 tracks of overflow in the flow's last global route and 3 in a fresh
       one, cleared by detailed routing
     - am1
   * - egress rate for one-entry rows
     - 2.25 words a cycle against the egress's four
     - bench

am1 went through the whole sign-off command in release_1_3: every check but
the static drop passes, with setup +5.4 ps at SS and hold +9.6 ps at FF.
