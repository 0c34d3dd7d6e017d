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

The worst path of place_05 now runs from the predicates' result register to
the FIFO header register with 30.0 ps to spare:

::

   u_predicates.result_value[638] -> u_result_fifo.header_q[22]
   15 cells, 622.8 ps arrival, 652.8 ps required, slack 30.0 (MET)

Outline
-------

The floorplan hook derives the outline from the netlist of place_05:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - netlist cell area
     - 12,492.8 um2
   * - growth of 22,123 flops to their scan twins
     - 1,612.8 um2
   * - spares at 2.2%
     - 310.3 um2
   * - placed cell area
     - 14,415.9 um2
   * - macros with 1.5 um halos
     - 10,849.8 um2 (8,892.9 um2 bare)
   * - core at 58%: 14,415.9 / 0.58 + 10,849.8
     - 35,704.7 um2
   * - heap row: four 33.25 um macros, two 12 um channels, one 3 um gap
     - 160.0 um
   * - core (square, wider than the heap row)
     - 189.000 x 189.000 um
   * - die, with a 1.08 um margin
     - 191.160 x 191.160 um

The plan's estimate of 160 x 170 um rested on 9,600 um2 of cells. The RTL gives
12,493 um2 before the scan swap, most of it in 22,123 flops, so the square
outline is larger. After placement and repair the cells, spares included, come
to 15,579 um2, which is 61.5% of the core less the macros and halos.

Not checked
-----------

Nothing here was routed, so overflow, router DRC, clock tree latency and
extracted timing are open. Hold is at the fast corner with ideal clocks. The
SRAM timing is typical-only and derated, so every figure that passes through a
macro is an estimate.
