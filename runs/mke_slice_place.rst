Slice placement: setup repair and SLVT
======================================

The slice was synthesized at the slow corner with RVT and LVT cells, swapped to
scan flops, floorplanned and placed at full size (``make slice``). Placed timing
is taken at the slow corner (SS, 0.63 V, 100 C) with placement parasitics, ideal
clocks, 5% derates, 10% on the SRAMs and 20 ps of setup uncertainty. The aim
for this stage is a WNS no worse than -36 ps.

First runs
----------

The first placed run missed by 105 ps, and 127 endpoints failed. Three groups
of paths were the RTL's and went back to it with these paths:

* the value predicates into the result FIFO's header register, a 64-bit range
  compare and the header assembly in one cycle (24 cell levels):

  ::

     u_columns.active_lower[899]  ->  u_result_fifo.header_q[17]    -84.5 ps
       24 cells, AO331/OA331/OAI21 chain, 754.7 ps arrival, 670.2 required

* the loader's slot select into the heap macros' address pins, through a
  37-load select net and the write-or-read address mux (-77.1 ps),
* the sequencer's word register into the heap address (-105.2 ps in the first
  run).

The comparator stage (aligned key to column hit), which the specification
names as critical, missed by 44 ps: 8 levels of XOR and AND trees behind a key
flop that drives six loads.

The layout had no timing repair before the clock tree stage, and barred SLVT.

Fix
---

A setup repair after global placement was added (``flow/place_repair.tcl``).
With the RTL's paths far out of reach, the repair stopped early and left
reachable ends open, so it now closes every reachable end, not only the worst.
SLVT was allowed in the layout, where the stage report fails the run if SLVT
cells reach 28% of all cells. Synthesis still uses RVT and LVT only. The RTL
then shortened its three long paths (commit 0399e92: tree range compare, header
mux behind the write register, per-group load strobes).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - SLVT
   * - place_02
     - no repair after placement
     - -90.0
     - -4461.6
     - 2.8
     - 0%
   * - place_03
     - setup repair after placement
     - -84.5
     - -1472.3
     - 3.5
     - 0%
   * - place_04
     - SLVT allowed, all reachable ends repaired
     - 26.5
     - 0.0
     - 2.3
     - 7.5%
   * - place_05
     - committed RTL 0399e92, clean rebuild
     - 30.0
     - 0.0
     - 2.6
     - 4.6%
   * - place_06
     - ``COLUMNS`` = 11 (537bb3a), scan enable free in the flow
     - 36.2
     - 0.0
     - 3.2
     - 6.0%

The worst path of place_06 runs from the stall register into a heap macro's
address pins, with 36.2 ps to spare (602.8 ps arrival, 639.0 ps required,
55 ps of it the macro's derated setup time).

Scan enable in the flow
-----------------------

The constraints hold ``scan_en`` by case analysis in each mode, which hides the
chains' hold paths from repair in a flow that reads one mode. The flow now sets
``MKE_SCAN_FREE``, under which the constraints leave ``scan_en`` free with no
budget, so that hold repair covers the chains too. After the clock tree and
routing (run route_04 in the record Slice routing trial: result FIFO orientation), hold at the fast corner was
8.2 ps in both modes with the case analysis back on.

Outline
-------

The floorplan hook derives the outline from the netlist, here that of
place_06 (``COLUMNS`` = 11):

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - netlist cell area
     - 9,888.9 um2
   * - growth of 17,553 flops to their scan twins
     - 1,279.6 um2
   * - spares at 2.2%
     - 245.7 um2
   * - placed cell area
     - 11,414.2 um2
   * - macros with 1.5 um halos
     - 10,849.8 um2 (8,892.9 um2 bare)
   * - core at 58%: 11,414.2 / 0.58 + 10,849.8
     - 30,529.5 um2
   * - heap row: four 33.25 um macros, two 12 um channels, one 3 um gap
     - 160.0 um
   * - core (square, wider than the heap row)
     - 174.744 x 174.960 um
   * - die, with a 1.08 um margin
     - 176.904 x 177.120 um

The plan's estimate of 160 x 170 um rested on 9,600 um2 of cells. The RTL gives
9,889 um2 before the scan swap, and the swap adds 1,280 um2, so the square
outline is a little larger. After placement and repair the cells, spares
included, come to 12,196 um2, which is 60.5% of the core less the macros and
halos.

Not checked
-----------

Nothing here was routed, so overflow, router DRC, clock tree latency and
extracted timing are open. Hold is at the fast corner with ideal clocks. The
SRAM timing is typical-only and derated, so every figure that passes through a
macro is an estimate.
