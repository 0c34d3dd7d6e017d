Sign-off command: function and early checks
===========================================

These are the runs that CI makes at every change: the function checks
(``--only lock,design,bench,mutants``) and the early checks of the placed
layouts (``--early``), at both levels. The lines below are from the run on
commit e37c3e8, with the design descriptions as corrected in 017519c (the
slice's bench instance and the top's list of macros, which that run failed on
as shown). The lock check was not applicable there because the run was made
from a copy of the repository without the locked limits beside it; CI compares
them.

Function checks
---------------

::

   mke_top
   PASS  bench        16 of 16 items passed, 239 s
   PASS  mutants      2 of 2 items passed, 556 s
           note: survivor 24 (all): rtl/common/mke_sram_256x128.sv:11: u_merger.memory_enable[0] stuck at 1 at pin ce_in of u_merger.g_reorder[0].u_reorder.u_macro
   FAIL  design       13 of 14 items passed, 1 s
           fail macros: 1 macros of the RTL are missing from "macros": mke_slice
   figures: bench_entries_per_cycle=0.946 bench_ingress_beats_per_cycle=1 bench_egress_words_per_cycle=2.251

   mke_slice
   PASS  design       14 of 14 items passed, 1 s
   FAIL  bench        14 of 15 items passed, 236 s
           fail dut: mke_slice must stand as mke_tb.dut.u_slice0; found: mke_tb.dut.g_slice[0].u_slice, ...
   PASS  mutants      2 of 2 items passed, 355 s
           note: survivor 0 (all): rtl/slice/mke_slice_loader.sv:296: u_loader.entry_done[1] stuck at 1 ...
           note: survivor 13 (all): rtl/slice/mke_slice_loader.sv:310: bit 0 of a constant inverted in 'half_state[h]' ...
           note: survivor 19 (all): rtl/slice/mke_entry_sequencer.sv:385: ... stuck at 0, in the logic of u_sequencer.active_valid
           note: survivor 104 (control): rtl/slice/mke_slice.sv:212: 'stall[i] <= 1'b0' stuck at 0, in the logic of stall

The mutant scores are 96.7% of 30 and 100% of 20 in control logic at the top,
and 90% and 95% at the slice, against bars of 85% and 70%.

The survivors still want better tests. The reorder macro's enable stuck at 1
only adds reads whose data lands in egress words that ``egress_tkeep`` leaves
out, so no port shows it. The loader's ``entry_done[1]`` never decides, because
the fixed beat order writes the last value word after the last entry word. The
stall flop's lost reset is hidden because its input is 0 one cycle into any
reset, and the shortest reset is 16 cycles. The ``half_present`` and
``active_valid`` mutants only slow the fetch of the next columns (short runs
drop from 0.201 to 0.187 entries a cycle); the specification states no
throughput for short one-pass runs that a test could hold them to.

Early checks
------------

::

   mke_slice (build/mke_slice/placed.def)
   PASS  placement    2 of 2 items passed, 8 s
   PASS  exceptions   3 of 3 items passed, 116 s
   PASS  constrained  19 of 19 items passed, 117 s
   PASS  sdc          20 of 20 items passed, 118 s
   SIGNOFF PARTIAL mke_slice (not signed off): 4 passed

   mke_top (build/mke_top/placed.def)
   PASS  placement    2 of 2 items passed, 8 s
   PASS  exceptions   3 of 3 items passed, 107 s
   PASS  constrained  19 of 19 items passed, 107 s
   PASS  sdc          21 of 21 items passed, 108 s
   SIGNOFF PARTIAL mke_top (not signed off): 4 passed

An earlier early run of the top (on 614610c) failed ``constrained`` on its two
spare flops, whose clock pins were tied low with their inputs; they are now
clocked from the APB clock. No whole sign-off run has been made at either level.
