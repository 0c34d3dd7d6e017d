Top port registers after the freeze
===================================

The top's final sign-off run (top_s2, see Top sign-off) missed setup on two
port inputs:

::

   FAIL  slack        41 of 42 items passed, 676 s
           fail setup/func/SS: -0.040935 ns (at least 0), egress_tready to u_merger.u_egress_queue.egress_tkeep[26]$_DFFE_PP_/D; 317 of 33957 endpoints miss, by 9.059 ns in all

The other missing endpoints were reached from ``ingress_tvalid``, into
``u_loader.ready_flop`` (the worst path of the first run, top_s1).
``egress_tready`` was the data enable of the whole egress beat register and its
skid entry (about 300 flops), reached through an OR gate, a large buffer and
the enable multiplexer, all after the 175 um channel crossing.
``ingress_tvalid`` went through the buffer's count adder into the ready flop.
With 330 ps and 300 ps of the period spent outside the block, the crossing and
these gates left no room for the early capture clocks of the 435 ps tree. The
RTL was changed after the freeze for this reason, and the change
follows the specification's Batch loader and Merger sections as revised with
it.

Change
------

The ingress inputs now go into port registers without an enable. A valid flop
takes ``ingress_tvalid`` AND the registered ``ingress_tready`` at the same
edge, and the beat moves from the port register into the loader's buffer at
the next edge. The buffer grew from two beats to three, and ``ingress_tready``
is computed from the buffer's count, the port valid flop and the head's removal
without the current ``ingress_tvalid``. It rises only with room for the beat in
the port register, one in flight and the next.

The egress beat register, its valid flag and the queue's read pointer moved to
a gated clock. The gate is the kit's ``ICGx2_ASAP7_75t_R`` inside the new
wrapper ``mke_clock_gate``, with its test enable on ``scan_en``. Its enable is
``egress_tready`` OR an inverted copy of the valid flag OR a registered copy of
the core reset, so ``egress_tvalid`` never waits for ``egress_tready`` and a
core reset clears the register while the sink holds ``egress_tready`` low. The
skid entry is gone, because the queue now pops only at edges of the gated
clock. The queue's fill is the difference of its write pointer on ``clk_core``
and its read pointer on the gated clock. ``link_in_credit`` still comes
straight from the second link stage.

Results
-------

The bench ran with ``signoff run signoff/mke_top.toml --only
lock,design,bench`` at commit 2f58359 (run ports_bench) and passed all 16
items. The figures before the change are those of the sign-off checks' record
on the same bench. Synthesis is ``make top-synth`` on
the slice's signed-off views (run ports_synth), for the RTL before the change
at commit 2863989 and after it. Port path slack is from the static timing
analyzer on each synthesized netlist with ``constraints/mke_top.sdc``, ideal
clocks and no wire load (run ports_sta). Synthesis with several threads is not
repeatable to the cell, and two runs of the new RTL gave 46,672 and 46,680
cells.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (2863989)
     - After (2f58359)
   * - ``bench_entries_per_cycle`` (``test=workload``)
     - 0.946
     - 0.946
   * - ingress beats a cycle (``test=interleave``)
     - 1.000
     - 1.000
   * - egress words a cycle (``test=egress_rate``)
     - 2.251
     - 2.251
   * - top cells from synthesis
     - 46,622
     - 46,672 to 46,680
   * - flip-flops, clock gates
     - 14,655, 0
     - 15,396, 1
   * - gates and flops after ``egress_tready``
     - 3 gates, 298 flops
     - 1 gate (OR2), the clock gate and one flop (``batch_done``)
   * - ``egress_tready`` slack, ideal clocks
     - 88.5 ps into ``egress_tkeep[10]``
     - 274.5 ps into the clock gate's enable
   * - gates after ``ingress_tvalid``
     - 7 on the worst path
     - 1 (AND3 into the valid flop)
   * - ``ingress_tvalid`` slack, ideal clocks
     - 139.9 ps into ``buffer_count[1]``
     - 339.8 ps into ``port_valid``

The clock gate's setup is 52 ps at SS, against 17 to 30 ps for a flop, and its
clock pin leads the egress registers by the gated branch, so part of the gain
on ``egress_tready`` goes there once the tree is built.

Adding about 740 flops (the 516-bit port register and the third buffer entry,
less the 296-bit skid entry) left the cell count almost unchanged, because the
egress register lost its enable multiplexers.

The command's mutant check on the new RTL (``--only mutants``, run
ports_mutants) caught 29 of 30 drawn mutants and all 20 in control logic. Its
survivor is the one the sign-off runs already had, a reorder SRAM's chip enable
stuck at 1. The mutant that holds the clock gate's test enable at 1 was
caught. Its gate-level check on the synthesized netlist (``--only gatesim``
with the build folder of ports_synth, run ports_gatesim) passed all 12 bench
runs from three random starts and from all ones, with the clock gate modelled
from its Liberty. The same check on a final netlist could not run, because
there is no layout yet.

The four-state reset simulation (``make reset-sim``) reads the RTL without any
cell models, so it stops at the clock gate's kit cell. With the kit's cell
models (as the scan shift simulation builds them) added to its file list it
passes, and its self-test still reports ``ingress_tready`` unknown when the
buffer count loses its reset.

Not checked
-----------

The top has not been placed or routed with this RTL, so no routed slack,
clock tree or slew figure exists for it yet. The command's RTL comparison,
structure and crossing checks and the equivalence check were not run on it. The bench has no run yet whose sink waits for
``egress_tvalid`` before raising ``egress_tready``, nor one that resets the
core with ``egress_tready`` held low. Both cases were only run in a directed
simulation of the egress queue alone with the clock gate's model from its
Liberty, which also failed, as it should, with the enable reduced to
``egress_tready`` alone.
