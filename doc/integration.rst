MKE integration notes
=====================

MKE is a hard block for ASAP7 at 1.4 GHz. It sits on the data path between its
batch source (four DDR5 channels behind a 512-bit AXI4-Stream) and the result
writer (a 256-bit AXI4-Stream), and it carries the column decoder's credit link
on to the aggregation block. You receive it as one top-level macro
(``mke_top``) with four copies of a hardened slice inside. Its ports, formats and
registers are given in MKE interface, and its design in MKE specification.

Clocks
------

The block takes two clocks at the north edge. ``clk_core`` clocks every port but
APB and ``irq``, and ``clk_apb`` is asynchronous to it. The delivered SDC defines
both clocks for the ``func`` and ``shift`` modes and sets every port's budget
against its clock.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - ``clk_core`` insertion delay, slow corner
     - to be filled from the sign-off run
   * - ``clk_core`` insertion delay, fast corner
     - to be filled from the sign-off run
   * - ``clk_apb`` insertion delay, slow corner
     - to be filled from the sign-off run
   * - clock pin capacitance
     - to be filled from the sign-off run

Port budgets are counted from the mean clock arrival at the block's port
registers, and the block keeps every port register within 30 ps of that mean.
Your side of each path therefore sees the block's clock as arriving at its
insertion delay, with no further skew to account for.

In scan shift both clocks run at 100 MHz with ``scan_en`` and ``scan_mode`` at 1.
Hold both scan inputs at 0 in functional operation.

Resets
------

``rst_core_n`` and ``rst_apb_n`` are active low and asserted asynchronously. The
block releases each through its own two-stage synchronizer, so you can drive
them from any source without synchronizing them first. Hold each low for at
least its minimum length, with its clock running, as given in MKE interface,
Clocks and resets. The derivation of those minimums is in MKE specification,
Resets.

The two resets are independent. You can assert either alone at any time, in
mid-traffic, and in either order with the other. A core reset alone does not
stop the link, and an APB reset alone disturbs neither the core nor the link.
While a reset is asserted the ports behind it accept nothing, and the first
transfer may be offered in the first cycle after the ready output rises.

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
each way. Both neighbours must size their credits for the round trip that
these four stages add to their own. The stages have no reset, so they run
through MKE's core reset alone and lose no transfer or credit. After power-up,
or a reset of both neighbours, the link outputs are known two cycles after its
inputs. The link does not run in scan shift, so keep both neighbours idle, or
in reset, while the block is shifted.

``link_in_data`` enters at the north-west corner and ``link_out_data`` leaves at
the north-east corner. Inside the block the link runs on M4 and M6 only, so
route your side of it on layers that reach those pins without detours.

Pin sides
---------

.. list-table::
   :header-rows: 1

   * - Edge
     - Window
     - Ports
   * - west
     - north end
     - ``link_in_valid``, ``link_in_data``, ``link_in_credit``
   * - west
     - middle, between the slices
     - ``ingress_tdata``, ``ingress_tvalid``, ``ingress_tready``, ``ingress_tlast``, ``ingress_tdest``
   * - west
     - south end
     - ``ingress_tkeep``
   * - east
     - north end
     - ``link_out_valid``, ``link_out_data``, ``link_out_credit``
   * - east
     - middle, between the slices
     - every ``egress_`` port
   * - north
     - middle, above the spine
     - ``clk_core``, ``clk_apb``, ``rst_core_n``, ``rst_apb_n``, every ``apb_`` port,
       ``irq``, ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``

Pins on the west and east edges are on M2, M4 and M6, with the link on M4 and
M6 only, and the north pins are on M5. The south edge has no pins. The exact pin positions
are in the delivered LEF.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - die size
     - to be filled from the sign-off run
   * - pin windows (offsets along each edge)
     - to be filled from the sign-off run

Power
-----

The block has one supply pair, VDD and VSS. Its grid climbs to M8 and M9, which
carry power only, and it is fed from bumps above the block at a 43.2 um pitch.
The bump array that the block was signed off against is part of the delivered
views, and your bump plan must cover at least that array. The block's signals
use every layer up to M7 and its grid M8 and M9, so keep your own routing off
the block.

The static drop budget of 3% per rail is shared out as 1.0% inside each slice
and 2.0% in the block's own grid, measured from the bumps. None of it is left
for your grid above the bumps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - power at the sustained workload, slow corner
     - to be filled from the sign-off run
   * - leakage, slow corner
     - to be filled from the sign-off run
   * - worst static drop, top
     - to be filled from the sign-off run
   * - worst static drop, slice
     - to be filled from the sign-off run

Views delivered
---------------

Two revisions are delivered, the base and the metal-only respin, which share
every layer through M1. For each revision you receive the following views.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - the block's layout, slices merged
   * - LEF
     - the block's abstract, with pins and blockages
   * - Liberty
     - timing models at the slow and fast corners
   * - netlist
     - the routed netlist, scan chains stitched
   * - SPEF
     - extracted parasitics of the routed block
   * - SDC
     - constraints for ``func`` and ``shift``
   * - bumps
     - the bump array used for the drop analysis
   * - ECO scripts and XOR report
     - respin only, the change on the routed database and the layout XOR
       against the base

The slice's own abstract and timing model are delivered as well, for flat
timing across the hierarchy. SRAM timing rests on typical-only macro models
derated by 10%, so every figure that involves a macro is an estimate.

Scan
----

The block has one chain for each ``scan_in`` and ``scan_out`` pair, numbered as
in MKE interface, Scan. The APB chain is clocked by ``clk_apb`` and every other
chain by ``clk_core``. Chain lengths are to be filled from the sign-off run.
