Slice sign-off
==============

The routed slice was signed off whole, in both modes, with
``signoff run signoff/mke_slice.toml --record`` (run slice_s2). The layout is
the one that the commit "Put the slice's signal pins on M2 and M4 alone, join
its SRAMs' supply bars every 3.24 um, and move spare groups that fall on a
macro beside it" builds, on the RTL at 7ab6dc2. The run took 24 minutes.

::

   PASS  placement    4 of 4 items passed, 41 s
   PASS  lvs          7 of 7 items passed, 243 s
   PASS  equiv        6 of 6 items passed, 354 s
   PASS  crossings    2 of 2 items passed, 407 s
   PASS  electrical   13 of 13 items passed, 477 s
   PASS  slack        36 of 36 items passed, 480 s
   PASS  rtl          6 of 6 items passed, 500 s
   PASS  routing      6 of 6 items passed, 808 s
   PASS  coverage     3 of 3 items passed, 816 s
   PASS  drc          3 of 3 items passed, 837 s
   PASS  gatesim      24 of 24 items passed, 839 s
   PASS  mutants      2 of 2 items passed, 931 s
   PASS  power        3 of 3 items passed, 1263 s
   PASS  ir           2 of 2 items passed, 1336 s
   PASS  sdc          20 of 20 items passed, 1411 s
   N/A   antenna      the kit has no antenna rules
   SIGNOFF PASS mke_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Figures of the run: setup slack +56.9 ps and hold slack +8.5 ps over SS, TT
and FF in both modes, clock skew 19.9 ps at 286.5 ps of insertion delay,
114.2 mW in the workload, 0.61% static drop against the slice's 1.0% share,
lines 98.6% and branches 97.0% covered, 96.7% of the drawn mutants and 95% of
those in control logic caught.

First run and fixes
-------------------

The first whole run (slice_s1, on the slice with M6 pins and 6.48 um straps)
failed five checks:

::

   FAIL  equiv        4 of 6 items passed, 301 s
           fail outputs: 4 of 141 outputs differ from the synthesised netlist: scan_out[0], ...
   FAIL  gatesim      0 of 24 items passed, 979 s
           fail synth/test=egress_rate: ... BENCH FAIL test=egress_rate cycle 4: apb_pready 1, irq 0 inside the APB reset window
   FAIL  ir           0 of 2 items passed, 1575 s
           fail drop/VDD: 1.1079 % (at most 1), 7.75 mV at clkbuf_leaf_531_clk_core (36.396, 174.69)
   FAIL  rtl          4 of 6 items passed, 735 s
   FAIL  record       runs/signoff.csv has no row for mke_slice

.. list-table::
   :header-rows: 1

   * - Check
     - Cause
     - Fix
   * - equiv, rtl
     - The scan chains, stitched after global placement, were compared as
       function.
     - The configuration lists them as inserted in the layout, with
       ``scan_en`` held at 0.
   * - gatesim
     - A netlist that starts from a random state clears the APB reset
       synchronizer only at a clock edge, and the bench judged ``apb_pready``
       before that edge.
     - The bench judges the APB reset window after two APB edges in reset.
   * - ir
     - The thin M1 and M2 rails carried each cell's current up to 3.24 um to
       an M5 strap; with cell straps at 3.24 um the drop still read 1.040% at
       the result FIFO macro (trial slice_p2_ir).
     - M5 straps every 3.24 um over the cells and the SRAMs (trial
       slice_p3_ir: pass).
   * - record
     - No whole run had been recorded.
     - The run is made with ``--record``.

Not covered by the command and checked by the project's own scripts: the
scan shift through all four chains, spare reach (166 repair buffers near the
north edge lie over 17.7 um from a group, listed as pending) and the
five-cycle lookup latency.
