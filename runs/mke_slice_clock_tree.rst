Slice clock tree and spare reach
================================

The top balances its own registers to the slice's insertion delay, and its
port budgets lose the 5% derate on that whole tree. The slice's tree was built
of RVT BUFx4, BUFx8 and BUFx12 and had a mean insertion delay of 286.5 ps at SS
in the signed-off slice (slice_s3). It is now built of SLVT BUFx8, BUFx12f,
BUFx16f and BUFx24 with a cluster span of 60 um, and the routed slice
(route_s4, in ``build/mke_slice_s4``) signs off with a mean insertion delay of
172.4 ps at SS (run slice_s4). Its outline, pins and power grid are those of
slice_s3.

Trials at the clock tree stage
------------------------------

Each idea was judged on the tree alone, built on the placement of slice_s3 and
timed with placement parasitics (trials cts_t1 to cts_t3). The figures are the
late clock arrival at SS and the early one at FF, both with the 5% derate, over
the 17,553 register clock pins. The last column is the worst of the 1,067
registers beside a signal port, against the mean at SS.

.. list-table::
   :header-rows: 1

   * - Tree
     - Buffers
     - SS mean (ps)
     - SS spread (ps)
     - FF mean (ps)
     - FF spread (ps)
     - Port register (ps)
   * - RVT x4 to x12 (slice_s3)
     - 635
     - 315.1
     - 8.1
     - 144.2
     - 14.0
     - 4.2
   * - SLVT x4 to x12
     - 583
     - 218.3
     - 10.7
     - 116.7
     - 11.7
     - 4.8
   * - SLVT x4 to x12, skew limit 20 ps
     - 1021
     - 225.2
     - 8.2
     - 118.9
     - 10.0
     - 4.5
   * - SLVT x8 to x24
     - 315
     - 196.4
     - 12.7
     - 111.7
     - 15.3
     - 7.4
   * - same, skew limit 15 ps
     - 402
     - 221.4
     - 5.5
     - 130.0
     - 8.5
     - 2.8
   * - same, clusters of 48
     - 546
     - 200.3
     - 10.1
     - 113.1
     - 11.8
     - 4.1
   * - same, slew aim 50 ps
     - 375
     - 196.9
     - 25.1
     - 106.5
     - 21.9
     - 13.5
   * - same, cluster span 30 um
     - 384
     - 191.6
     - 12.7
     - 109.0
     - 14.8
     - 6.6
   * - same, cluster span 60 um (chosen)
     - 385
     - 193.5
     - 10.6
     - 110.7
     - 11.9
     - 5.6

SLVT cells alone took 97 ps off the mean at SS, about 20 ps a level. Larger
cells took another 22 ps with half as many buffers, since a leaf then drives
up to 64 registers. A cluster span of 60 um took 3 ps off the mean and 2 ps
off the spread of that tree, where clusters of 48 gave a like spread at 4 ps
more insertion. A skew limit cost 7 to 25 ps of insertion for 2 to 7 ps of
spread, and a slower slew aim doubled the spread for no gain, so neither was
kept.

Two ideas did nothing here. The clock wires were already estimated on M5 by
``set_wire_rc -clock`` in the tree hook, and a trial without it gave the same
tree to the picosecond, because the estimate prices the tree's trunks by the
layers they will be routed on. The SRAM clock pins needed no move onto the
register tree, because the tree already balances them with the registers. In
the chosen tree they arrived at 190.5 to 200.3 ps against 188.8 to 199.4 ps
for the registers, and in the slice_s3 tree at most 8 ps after the latest
register.

Routed result
-------------

Before is the slice_s3 flow rebuilt on the same netlist (route_s4base), which
gives slice_s3's layout again (77,542 cells, 12,519.9 um2 of cells). After is
route_s4. The insertion, slack and port register figures come from the
project's slice timing sessions on the extracted parasitics of each routed
slice, in func mode (shift gives the same clock figures).

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (route_s4base)
     - After (route_s4)
   * - Tree buffers
     - 854
     - 383
   * - Latency at the tree stage, SS (ps)
     - 306.8 to 317.4
     - 181.9 to 193.1
   * - Hold buffers after the tree
     - 3,874
     - 2,954
   * - Mean insertion delay, SS (ps)
     - 285.7
     - 171.3
   * - Register arrival range, SS (ps)
     - 20.7
     - 13.8
   * - Mean insertion delay, FF (ps)
     - 151.3
     - 115.5
   * - Register arrival range, FF (ps)
     - 13.6
     - 15.0
   * - Worst port register off the mean, SS and FF (ps)
     - -6.9, -6.2
     - 7.3, 6.2
   * - Setup WNS, SS (ps)
     - 49.6
     - 41.9
   * - Hold WNS, FF (ps)
     - 6.2
     - 9.6
   * - Clock tree path in the SS view, rise (ps)
     - 272.7 to 344.4
     - 178.3 to 198.7
   * - Clock tree path in the FF view, rise (ps)
     - 151.5 to 188.0
     - 126.0 to 135.9

::

   timing: INFO slice func ss clk_core insertion delay at 17553 registers (mean) 171.3 ps (none)
   timing: INFO slice func ss clk_core arrival range over the registers 13.8 ps (none)
   timing: PASS slice func ss port registers against the mean arrival, worst of 1059 7.3 ps (within +-30 ps)
   timing: PASS slice func ff hold WNS 9.6 ps (>= 0 ps)

The tree itself takes 383 of the 76,664 cells, and SLVT stays at 4.5% of all
cells. The spread at FF is 1.4 ps wider than before, well inside the 30 ps
window for port registers.

Spare reach
-----------

The routed slice_s3 had 166 cells up to 45.9 um from a spare group, all in the
two heap pin channels below the north edge (pending item
``mke_slice_routed_spare_reach``). The grid was not the cause. At placement the groups whose grid points fell on
the heap macros stood in those channels, and no cell lay over 14.6 um from a
group. The timing repair after the clock tree then placed the cells again to
relieve its fullest routing tracks (115% of capacity), and moved all 121
groups, which were not fixed, by up to 53 um. The groups in the channels left
them: ``spare_7_10``, for example, went from x = 118.7 to 125.6 um to x =
163.6 to 166.2 um at the north-east corner, and ``spare_2_10`` from the west
channel to x = 22.4 um.

Spare cells are now fixed in place once placement is legal
(``flow/mke_slice/spares_hold.tcl``). The runs below separate the two changes.
The figures come from the routed layout check.

.. list-table::
   :header-rows: 1

   * - Run
     - Tree
     - Spares
     - Cells beyond 17.7 um
     - Farthest cell (um)
   * - route_s4base
     - RVT
     - free
     - 166
     - 45.9
   * - route_s4c
     - RVT
     - fixed
     - 0
     - 14.6
   * - route_s4b
     - SLVT
     - free
     - 0
     - 14.6
   * - route_s4
     - SLVT
     - fixed
     - 0
     - 14.6

With the SLVT tree the repair found no track that full, did not place the
cells again, and left the free groups where they were (route_s4b). Only fixing
them removes the dependence on the repair. In route_s4 the spares are 2.36% of the cell area in 121 groups, each
within 15.8 um of the next.

Other checks of route_s4
------------------------

The floorplan, placed, global-route and routed layout checks pass. The die is
175.608 x 175.770 um and the pin section of the routed DEF is unchanged from
route_s4base. The routed utilization is 63.3% (bound 67.0%), the router left no
violation, and no signal shape lies on M1 off the cell pins. Global routing
ended with 397 tracks of overflow, which detailed routing closed.

Sign-off
--------

The whole sign-off of route_s4 (run slice_s4, ``signoff run
signoff/mke_slice.toml -D build=build/mke_slice_s4``) ended with SIGNOFF PASS,
29 checks passed. It took 71 minutes on a loaded machine. A first attempt was
cut off after 31 minutes, when the shell that started it ended, with every
check up to the slack and corner checks passed.

::

   PASS  slack        36 of 36 items passed, 3001 s
   PASS  clocks       10 of 10 items passed, 3835 s
   PASS  ir           2 of 2 items passed, 3557 s
   PASS  drc          3 of 3 items passed, 4154 s
   SIGNOFF PASS mke_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - slice_s3
     - slice_s4
   * - Mean clock arrival at the registers, SS (ps)
     - 286.5
     - 172.4
   * - Mean clock arrival at the registers, TT (ps)
     - 200.6
     - 135.4
   * - Mean clock arrival at the registers, FF (ps)
     - 152.3
     - 116.8
   * - Clock skew (ps)
     - 19.9
     - 14.8
   * - Worst port register off the mean (ps)
     - 7.8
     - 7.0
   * - Clock slew (ps)
     - 29.2
     - 30.0
   * - Setup slack, worst of all modes and corners (ps)
     - 56.9
     - 49.0
   * - Hold slack, worst of all modes and corners (ps)
     - 8.5
     - 13.1
   * - Static drop (% of VDD)
     - 0.61
     - 0.61
   * - Power in the workload (mW)
     - 114.2
     - 114.3
   * - Clock power (mW)
     - 12.59
     - 12.94

Hold keeps 13.1 ps, above the 8 ps that the slice holds in hand because hold
inside a block reads 4 to 6 ps worse in flat timing at the top. The SLVT tree
costs 0.34 mW of clock power and 0.02 mW of leakage.

Not run here: flat timing of the top on these views, which waits for the top
to be rebuilt with them.
