Slice routing trial: result FIFO orientation
============================================

The placed slice was taken on through the clock tree, global and detailed
routing (``make slice-route``) to try the flow's later stages before the top
uses the slice's views. The first trial ended with router violations, all at
one macro:

::

   Violations left: 168 Metal Spacing on M4, 72 Short on M4,
     47 Lef58EolKeepOut on M4, 4 Lef58EolKeepOut on M5, 1 Cut Spacing on V5.
   violation type: Lef58EolKeepOut
     srcs: net:_022133_ net:VDD
     bbox = (165.8880, 1.5840) - (165.9130, 1.5840) on Layer M4

Every marker lay at x = 165.84 to 165.91 um, the pin edge of the second result
FIFO bank, which stood in R0 to face the first bank across a 6 um channel. The
fakeregfile's M4 supply bars start 48 nm from its pin edge, and the router's
pin access wires met their ends there. The first bank, mirrored (MY), and the
tables, all mirrored, showed none. The heap macros in R0 showed none either,
since their bars start 96 nm from the edge.

Both FIFO banks are now mirrored, with their pins toward the east edge and the
result pins. The channel between them stays.

.. list-table::
   :header-rows: 1

   * - Run
     - FIFO banks
     - Router violations
     - Overflow after global routing
     - WNS after routing repair (ps)
   * - route_01
     - MY and R0, facing
     - 292
     - 2133
     - not read
   * - route_02
     - MY and MY, pins east
     - 0
     - 2133
     - 21.6
   * - route_03
     - MY and MY, ``COLUMNS`` = 11
     - 0
     - 2222
     - 23.2
   * - route_04
     - same, hold margin 20 ps
     - 0
     - 2341
     - 23.8

The clock tree of route_03 has 306 to 316 ps of latency and 10.2 ps of skew.
Global routing still ends with 2,222 tracks of overflow, 1,420 of them on M6,
where the supply straps take a share of the tracks, and its tightest spot is
next to the result FIFO at the south-east corner. The detailed router closed
it.

The WNS column is the flow's own estimate after global routing. For route_04
the routed slice was also timed with extracted parasitics, clocks propagated
and each mode's case analysis: 13.4 ps of setup slack at the slow corner and
8.2 ps of hold slack at the fast corner, in func and shift alike. A hold margin
of 10 ps in repair had left about 0.2 ps by the placement estimate, so the
margin is now 20 ps. The final report and sign-off were not run.
