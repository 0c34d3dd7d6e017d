Revision B: empty map as null
=============================

Revision B adds CONTROL at 0x018 with bit 0 EMPTY_AS_NULL, read and write with
read-back and reset value 0. With the bit set, the merger's header stage ORs a
header's empty flag into its null-map flag and clears the empty flag, so the
stage's own expansion nulls every active column and passes none
(``eco/rev_b/rtl.patch``). The bench runs all twelve of its runs with
``+empty_as_null=1`` (``eco/rev_b/designs.patch``), which writes the bit before
the first batch and flips it between rounds where a test has rounds, and the
revision's bench patch (``eco/rev_b/tb.patch``) clears the bit in the model at
an APB reset (see Bench).
``make rev-b`` makes the change as a stage on the top's routed database
(``flow/eco/rev_b.tcl`` through ``flow/eco/stage.tcl``), on the base slice.

The base was the routed top of ``build/mke_top`` built from the RTL at f49c645
(run top_s2), copied to ``build/eco/base`` before the work began. Its
synthesized netlist equals that of the RTL at f49c645, and the equivalence
check proves its routed netlist equal to that RTL (exit 0 after 95 s). The
ingress and egress changes that landed since (2f58359) are not in this base,
so the runs below take the RTL from f49c645 with ``ECO_RTL_COMMIT`` and the
bench from the current commit. The patch applies to both.

Edits
-----

The stage finds every net it needs by what the net computes: each register,
port and macro output gets a random word of 256 patterns, each net's word
follows from the Liberty functions of its cells, and a net matches when its
word equals the target's or its complement. Registers are found by name.

.. list-table::
   :header-rows: 1

   * - Part
     - Spare cells
     - Nets found
   * - Control bit
     - ``spare_flop_0`` (SDFHx1); INVx2 for its true output; NAND2, INVx2,
       OAI22 and NOR2 for its next state, cleared by the APB reset through D
     - the write access of byte 0, the synchronized APB reset (inverted),
       ``apb_pwdata[0]``
   * - Decode of word 6
     - NOR2, NOR2, NAND3, NOR2, AND2
     - ``apb_paddr`` 2 to 5, 10 and 11 through their port buffers, and the OR
       of bits 9:6 that synthesis left in the word decodes
   * - Read-back and mapping
     - NAND3 (setup phase at word 6), NOR2 and AO21 into ``prdata[0]``, AND2
       into ``pslverr``
     - ``apb_psel``, the inverted ``apb_penable``, ``apb_pwrite``
   * - Header lanes, each of four
     - OR2 beside the empty flag (inverted bit, inverted empty flag); AND2
       or NAND2 beside the null-map flag into its header-side loads; AO21
       (bit, header, inverted empty flag) into the inverter that feeds the
       empty flag's output flop
     - the lane's header flag, just ahead of the output words; the empty
       flag's inverted output; the output flops of the empty flag and of
       the null-map flag's value-word pass
   * - Spine
     - three BUFx2 repeating the bit from the APB block to the header lanes,
       one INVx2 beside the empty flags for the inverted bit
     -

The upper address bits 11:5 have no zero test of their own in the netlist, so
two NOR2 gates join the four groups that exist. In the read-back the flop's
next state stands for the bit, since no write is under way in the setup phase
and the next state is already cleared while the APB reset is asserted. Before
routing, the stage checks its edits against the patched RTL with fresh
patterns (see Stage checks below for the checks as they stand).

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Revision B
   * - Cells added, moved, resized
     -
     - 0, 0, 0
   * - Spare gates (limit 30)
     -
     - 30 (14 in the APB block, 3 in each header lane, 3 repeaters and one
       inverter)
   * - Spare flops (limit 1)
     -
     - 1
   * - Nets rerouted
     -
     - 70
   * - APB scan chain (``scan_in[18]``), flops
     - 75
     - 76
   * - Router violations after the stage
     - 0
     - 0

The design review's L3 estimated under ten gates plus the write decode and the
read-back. The header stage handles four lanes, each of which may hold a
header, so the fold takes three gates a lane, twelve in all. The decode needs
five gates, because the upper address bits have no zero test to share, and
the bit needs three repeaters on its way down the spine (see Sign-off).

The control flop goes into the top's APB chain ahead of the nearest scan
flop on its own clock leaf, taking that flop's scan input and enable. On the
first base that was ``u_apb_regs.prdata[15]`` on ``clknet_leaf_2_clk_apb``,
and on the final base it is ``u_apb_regs.error_batch[5]`` on
``clknet_leaf_0_clk_apb``, 0.8 um away.

Layout XOR
----------

::

   xor: 21 frozen layers, 0 differences, 664 s, report build/eco/rev_b/xor_mke_top.txt

This XOR was made on the stage without the repeaters; the one with them is in
Sign-off.

Equivalence
-----------

``make rev-b-equiv`` proves the netlist written from the revision's final DEF
equal to the patched RTL, with the slices as boxes compared at their pins::

   equiv: the netlist's spare_flop_0 is named \u_apb_regs.empty_as_null$_DFFE_PP_, the register it holds
   equiv: Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace,
   with registers free (not paired one to one), assuming inputs held at constants: scan_en=0
   equiv: mke_top exit 0 after 176 s

That proof was made before the repeaters went in; the one after them is in
Sign-off.

The first proofs took the netlist as written and ended without an answer:

.. list-table::
   :header-rows: 1

   * - Job
     - Result
   * - as for the base
     - exit 2 after 552 s: no partner for ``spare_flop_0``, the RTL's
       ``empty_as_null`` taken for a constant
   * - with both resets named
     - exit 2 after 819 s, the same
   * - with ``crossings: best_effort``
     - exit 2 after 710 s, the same

eqcheck pairs registers by name before it searches, and the spare flop keeps
its layout name. The proof's copy of the netlist therefore names the flop after
the RTL register it holds, which changes no connection, and the job is
otherwise the base's. The base's own routed top proves equal to the RTL at
f49c645 with the same rules (exit 0 after 95 s).

Bench
-----

With ``+empty_as_null=1`` in all twelve runs, three runs failed on the
patched RTL::

   fail run/test=apb_reset,empty_as_null=1: BENCH FAIL test=apb_reset cycle 655: batch 2 pass 0 word 69:
   expected 00000000ffc00000, seen 0000000200000000, after: [615] apb_reset: APB reset
   fail run/test=reset_length,empty_as_null=1: ... expected 00000001ffc00000, seen 0000000200000000
   fail run/test=link,empty_as_null=1: ... expected 00000001ffc00000, seen 0000000200000000

Each of them resets the APB domain in mid-run. The reset clears CONTROL, as the
specification and the interface say, so the next empty row keeps its empty
flag, while the bench's model kept EMPTY_AS_NULL through the reset. The option
was then dropped from these three runs.

A header that is in flight when the bit changes may follow either setting, and
a change at a ``clk_apb`` edge can even split one header between them, so the
interface now leaves the pass mask, null mask and empty flag of every header
still due at such a change undefined unless the block is idle. The revision's
bench patch follows it:

* At an APB reset with the bit at 1 the model clears the bit. The batches
  whose first beat was taken and whose records have not all left are marked
  open, and in their headers the checker leaves those three fields out and
  compares every other bit and word. It also counts the open headers by the
  setting they follow.
* ``test=apb_reset`` reads CONTROL as 0 after the reset. Every APB reset in
  ``test=apb_reset``, ``test=reset_length`` and ``test=link`` is followed, once
  the block is idle, by a read of CONTROL as 0 and a write of the run's setting,
  so the later parts of each run have the bit at 1 again.
* At the end of ``test=corners`` a batch of 16 empty maps is held on the
  egress until STATUS reads 0 with its records still due, the part of the case
  that the base bench has. The bench then changes CONTROL with the batch open,
  lets the records go and sets the bit again.

With all twelve runs carrying the option, revision B's bench group passes on
the revision's RTL (run revbench_b2, ``signoff run
signoff/mke_top_rev_b.toml -D eco=build/eco_src_probe/rev_b --only bench``,
with the sources copied from the tree of this record's commit and patched as
``make rev-b-source`` does, but without the layout)::

   PASS  bench        16 of 16 items passed, 467 s

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After
   * - ``test=apb_reset``
     - without the option
     - passes, 12 batches open at the reset, 606 open headers left under the old setting and 27 under the new
   * - ``test=reset_length``
     - without the option
     - passes, 2 batches open at the APB reset alone, all 18 open headers under the old setting
   * - ``test=link``
     - without the option
     - passes
   * - ``test=corners``, CONTROL written with STATUS at 0
     - no such case
     - passes, STATUS 0x30 with the 16 records of batch 105 due, all of them left under the old setting

On the base RTL the same bench fails the three runs at the first write of
0x018, which has no register there (run revbench_base_b)::

   BENCH FAIL test=apb_reset cycle 88: pslverr on a write of mapped address 018
   BENCH FAIL test=apb_reset cycle 105: pslverr on a read of mapped address 018
   BENCH FAIL test=reset_length cycle 88: pslverr on a write of mapped address 018
   BENCH FAIL test=link cycle 88: pslverr on a write of mapped address 018

Scan shift
----------

``make rev-b-scan-sim`` shifts every chain of the revision's routed netlist
with the base slice's::

   scan flops: mke_top: 14650 scan flops, 1 spare with a tied scan input: spare_flop_1
   scan: chain 18 PASS length 76
   scan: PASS, 19 chains, 84862 flops

The base's run gave chain 18 a length of 75 and 84,861 flops.

Sign-off
--------

The first whole run of ``signoff/mke_top_rev_b.toml`` found three faults of the
revision besides the base's own open items:

::

   FAIL  frozen       4 of 6 items passed, 399 s
           fail layer/M1: 1 changes: _018112_ (VIA12 new at 190.323 378.585)
           fail listed: 8 frozen.except names that match no change: net39, net47, spare_flop_low, ...
   FAIL  electrical   7 of 13 items passed, 1983 s
           fail slew/func/SS: 41 pins over; worst spare_0_5_560/A 0.7284 ns (at most 0.32), ...
   FAIL  slack        40 of 42 items passed, 1986 s
           fail setup/func/SS: -0.271 ns (at least 0), spare_flop_0/QN to
           u_merger.u_header_stage.out_words[11]$_DFF_P_/D; 411 of 33959 endpoints miss

.. list-table::
   :header-rows: 1

   * - Check
     - Cause
     - Fix
   * - frozen
     - The exceptions listed every rerouted net, and the check fails on one
       that matches no change. The router had also put a VIA12 on a
       neighbouring net, ``_018112_``.
     - ``flow/eco/frozen_except.py`` compares the M1 objects of every net in
       the base's and the revision's DEF and lists exactly the nets that own
       one that is gone or new. A frozen-only run then passed (6 of 6).
   * - electrical
     - One INVx2 beside the APB block drove the bit about 300 um to the four
       header lanes, 0.73 ns of slew at SS against 0.32 ns. The other 32
       pins over are the base's ingress crossings.
     - Three spare BUFx2 repeat the bit at most 100 um apart.
   * - slack
     - The top's constraints bound every path between the clocks to one core
       period, which suits the synchronized crossings, and the bit's paths
       into the header stage take about 0.99 ns.
     - ``eco/rev_b/control.sdc`` bounds the paths from the control flop to
       one APB period, with the quasi-static reason, in both modes of the
       revision's configuration.

The same run passed lock, design, size, structure, placement, grid,
crossings (with ``static/spare_flop_0`` listed with its reason), lvs, equiv,
parasitics and corners before it was stopped for the fix.

After the fix the revision's stage was made again, with 29 spare gates and 70
rerouted nets::

   eco: control bit repeated by 3 buffers over 314 um
   xor: 21 frozen layers, 0 differences, 259 s, report build/eco/rev_b/xor_mke_top.txt
   equiv: mke_top exit 0 after 92 s
   scan: chain 18 PASS length 76
   frozen_except: 66 nets changed their M1 objects, 1 of them beside the 70 rerouted nets: _018112_

Two whole runs of the revised top were ended by the machine running out of
memory, the second after these checks had passed::

   PASS  size         2 of 2 items passed, 35 s
   PASS  structure    7 of 7 items passed, 46 s
   PASS  grid         7 of 7 items passed, 101 s
   PASS  design       14 of 14 items passed, 118 s
   PASS  frozen       6 of 6 items passed, 147 s
   PASS  crossings    9 of 9 items passed, 759 s
   PASS  lvs          7 of 7 items passed, 898 s

Slack, electrical, the bench with ``+empty_as_null=1``, gate simulation,
mutants, DRC and drop have not been judged on the revised layout, so revision
B is not signed off. The base top's setup, slew and drop misses are listed
for it in ``signoff/pending``, since the revision reroutes none of those paths.

Remade on the final base
------------------------

The revision was made again on the closed top of run top_s4 with the same
stage: 188 pin edits, 69 nets rerouted in 33 s, 29 spare gates and one spare
flop, and the XOR through M1 found no difference on the 21 frozen layers.
``make rev-b-equiv`` ends EQUIVALENT in 15 s. ``make rev-b-scan-sim`` fails:
chain 16 flushes and keeps its length of 7,658, but the walking-one and
random patterns come out with 22 and 25 mismatches, where the base top's
chain 16 passes all four patterns. The revision's whole sign-off was not run.

Scan path through a hold buffer
-------------------------------

The stage's edit list showed the cause: in lane 1 the null-map flag's loads
that the stage moves to the new AND gate included ``hold19616/A``, a hold
buffer whose only load is the scan input of the next flop of chain 16. The
stage already left scan inputs on the flop's own output, but not a buffer in
front of one, so in shift that flop read the changed flag, which is the flag
ANDed with other flops of the chain. That explains mismatches only where
the patterns mix ones and zeros: the all-ones and all-zeros patterns passed.

The stage now follows each load that is a buffer or an inverter to the pins
it reaches: a load that reaches only scan inputs stays on the flop's output,
and one that reaches both scan inputs and logic stops the stage with an
error. Made again on the base built in this run's build folder (the same
closed top as top_s4)::

   eco: hold19616 leads only to scan inputs and stays on _008906_
   eco: lane 1: empty flag into u_merger.u_header_stage.out_words\[161\]$_DFF_P_, 1 null-map loads moved
   eco: 186 pin edits, 69 nets touched, 29 spare gates and 1 spare flops used
   21 frozen layers, 0 differences
   XOR PASS
   scan: chain 16 PASS length 7658
   scan: chain 18 PASS length 76
   scan: PASS, 19 chains, 85603 flops
   equiv: mke_top exit 0 after 22 s

Chain 18, the APB clock's chain, holds the spare flop and is one flop longer
than the base's (75).

Whole sign-off on the final base (top_rev_b_2)
----------------------------------------------

The configuration was run whole with ``-j 7`` on the revision made again
above. The run had not ended when this record was written; by then::

   PASS  lock, placement, size, structure, design, grid, crossings (9 of 9),
         frozen (6 of 6), lvs (7 of 7), parasitics, corners, rtl (6 of 6),
         equiv (6 of 6)
   FAIL  electrical   11 of 13 items passed, 3104 s
           fail slew/func/SS: 5 pins over; worst spare_0_8_1062/B 0.4226 ns (at most 0.32),
           spare_0_2_281/B 0.4152 ns (at most 0.32)
   FAIL  slack        40 of 42 items passed, 3109 s
           fail setup/func/SS: -0.37827 ns (at least 0), u_merger.p_count[2]$_DFF_P_/QN to
           u_merger.u_header_stage.out_words[77]$_DFF_P_/D; 96 of 35442 endpoints miss, by 26.03 ns in all
           fail setup/func/TT: -0.070413 ns (at least 0), same path; 49 of 35442 endpoints miss
   PASS  coverage, bench (16 of 16, with +empty_as_null=1), macros, power,
         routing, gatesim (24 of 24)
   OPEN  ir           0 of 2 items passed, 4422 s
           fail drop/VDD: 4.529 % (at most 2); fail drop/VSS: 3.7916 % (at most 2),
           both on the pending rows, the base top's figures

DRC, mutants and the exception, constraint and clock checks had not ended
when the session's time ran out, so the run has no verdict line; with the
slack and electrical failures it cannot pass.

Revision B is not signed off: it misses setup by 378 ps at SS and slew at
five spare-gate inputs. The worst path shows the cause. The header flag that
the stage finds is taken late in the header stage's critical path (0.82 ns
after the clock edge at SS), and goes through two RVT x1 spare gates, the
NAND3 ``spare_0_1_164`` (182 ps into 20 fF, 326 ps of slew) and the AND2
``spare_0_8_1073`` (107 ps), which stand apart from each other and from the
lane's logic, before the null-map flag reaches the output word's mux. The
base path has no margin for them. A fix needs the flag change off that
path, for example applied one register stage later where the flags have
slack, or made with spare gates of stronger drive beside the lanes; neither
was tried. The five slew misses are the spare gates'
inputs on the same long nets.

The base top's RTL comparison fault did not show in this run (rtl 6 of 6)
only because the configuration listed ``request_half_flop`` and
``u_program_store.waiting_half`` under ``[[retimed]]``, which keeps them out
of the comparison. Nothing retimes them, so that entry has been removed, and
the fault is listed for the revision in ``signoff/pending``.

The Edits table above describes the header lanes as they are made since the
next section. Where the table and the earlier sections differ, the earlier
sections describe the stage as it was then.

Header lanes off the header flag's path
---------------------------------------

The RTL reads a lane's null-map flag only inside a header, so the flag can
be ORed with the bit and the empty flag for every word, provided the one
load that passes the same bit of a value word keeps the flag as it is. The
stage now sorts the null-map flag's loads by the output flops they reach:
a load that reaches only the pass of that bit stays, an inverter or buffer
that reaches both is followed to its own loads, and any other load that
reaches both stops the stage. The header-side loads take the new flag from
registers early in the cycle, and the late header flag meets the bit in one
gate ahead of the empty flag's output flop. Three layouts were judged with
the sign-off command's slack and electrical checks alone
(``--only slack,electrical``, 3 min each) before the fourth was run whole.

.. list-table::
   :header-rows: 1

   * - Run
     - Header lanes
     - Setup at SS
     - Slew over 320 ps
   * - top_rev_b_2
     - NAND3 (bit, empty, header) into AND2 gates on the null-map loads
     - -378.3 ps, 96 endpoints
     - 5 pins, 422.6 ps
   * - rev_b_te1
     - NAND2 (bit, empty) and AND2 beside the null-map flag, the empty flag
       taken from a true copy beside the output flops
     - -381.8 ps, 88 endpoints
     - 12 pins, 1,054 ps
   * - rev_b_te2
     - as rev_b_te1 with the inverted empty flag (OR2 and AND2, or OAI22),
       AOI22 into the empty flag's output flop
     - +8.4 ps
     - 6 pins, 391.0 ps
   * - rev_b_te3
     - as rev_b_te2, with an AO21 into the inverter that feeds the empty
       flag's output flop in place of the AOI22
     - +8.4 ps
     - 4 pins, 357.5 ps
   * - rev_b_te4
     - OR2 beside the empty flag, AND2 or NAND2 beside the null-map flag,
       AO21 as rev_b_te3
     - +8.4 ps
     - none

rev_b_te1 showed why the empty flag must be taken where it is made. The
true copy that the stage found is driven by an INVxp33 beside the output
flops, about 100 um from the null-map flag, and the new wire gave it 0.98 ns
of slew and 459 ps of delay::

   u_merger.p_words[3][33]$_DFF_P_/QN    0.4867
   _064589_/Y (INVxp33_ASAP7_75t_R)      0.9459   slew 0.9797
   spare_0_8_1068/Y (NAND2x1)            1.1301
   ...
   slack (VIOLATED)                     -0.3818

The layout explains the rest. A lane's empty flag register stands beside
the output flops (``p_words[2][33]`` at 177.6, 27.0 um) and its null-map
flag register about 100 um north (``p_words[2][34]`` at 188.2, 126.6 um).
In rev_b_te2 and rev_b_te3 the gate beside the null-map flag read the empty
flag register's own QN, an SDFHx1 output that also drives a scan input, and
the 100 um wire put that pin over the limit. In rev_b_te4 the OR2 stands
beside the empty flag register and drives the 100 um itself (OR2x2), and
the register's QN keeps its short local loads. The bit runs down the spine
to the empty flags, where one inverter gives the inverted bit to the four
OR2 gates::

   eco: control bit repeated by 3 buffers over 394 um
   eco: lane 1: empty flag into u_merger.u_header_stage.out_words\[161\]$_DFF_P_ through _064728_,
        1 null-map loads moved (1), 2 kept on the pass into u_merger.u_header_stage.out_words\[162\]$_DFF_P_
   eco: 185 pin edits, 73 nets touched, 30 spare gates and 1 spare flops used
   xor: 21 frozen layers, 0 differences, 290 s
   equiv: mke_top exit 0 after 8 s
   scan: PASS, 19 chains, 85603 flops

rev_b_te4 with the command's slack and electrical checks::

   PASS  electrical   13 of 13 items passed, 184 s
   PASS  slack        42 of 42 items passed, 186 s
   figures: period_ns=0.714 setup_slack_ns=0.008373 hold_slack_ns=0.008027

The setup figure is the base top's own worst path (+8.4 ps in top_s4). The
revision now takes all 30 spare gates that the limit allows, so a later
change to it has no gate in hand.

Stage checks
------------

A review of the rework found that the stage's own check looked only at the
edited pins. A header-side load that the stage failed to move would have
passed it, with only the equivalence proof to catch it, and the read-back
term was true on about one pattern in a thousand. The stage now checks, on
two sets of 256 fresh patterns (one biased toward writes of 0x018, one
toward reads of it, both with headers, set control bits and empty flags
often), every edited pin and the output flop of every pass and null field
of the four header lanes, 103 checks in all. A check fails unless the term
on which the revision differs from the base is true on at least 3 patterns;
the least such count is now 9. The stage also stops on a null-map load that
reaches no output word within 8 cells, on more than 30 spare gates or one
spare flop, and on a control flop other than ``spare_flop_0``, which
``eco/rev_b/control.sdc`` names. The edit list is unchanged, so the
layout of rev_b_te4 stands.

The check was seen to fail once: with the OR2 gates given the true bit in
place of the inverted one, the stage stops with::

   eco: check FAIL null-map flag of lane 0 (inverted) on eco_b_null_map_n0
   eco: check FAIL pass field 0 of lane 0 on _033091_
   ...
   Error: stage.tcl, 25 eco: 184 checks of the edited pins failed

``make rev-b-equiv-selftest`` puts the load that the stage moved to lane 0's
new null-map flag back on the flop's own output in a copy of the netlist, as
a layout without that part of the change would have it. The proof rejects
it::

   equiv: _064475_/B goes back from eco_b_null_map_n0 to _008700_
   equiv: Verdict: NOT-EQUIVALENT (exit 1)
   equiv: mke_top exit 1 after 103 s
   equiv: self-test PASS, the proof rejects the load left on the old flag (exit 1)

Not checked by the stage: the distances between the repeaters as placed
(they are planned at most 100 um apart between ideal points, and the last
one stands about 105 um from the inverter beside the empty flags), and the
slew and slack of the new nets one by one; the sign-off command's slack and
electrical checks judge them with every other net.


On release 1.1's base (release_1_1)
-----------------------------------

The release run made the revision again, with the same stage and edit
script, on release 1.1's base top (layout nb1, at twelve threads, with the
packed request halves). It took all 30 spare gates and the spare flop
again, and its XOR against the base through M1 is empty on 21 layers (432
s). ``make rev-b-equiv`` ends EQUIVALENT, and the scan shift passes on all
19 chains.

On this base the stage gives lane 0's null-map flag as ``eco_b_null_map0``
(it gave ``eco_b_null_map_n0`` on release 1.0's base), since the polarity
follows the base netlist's gate. The self-test above named the net and so
stopped before its proof (exit 2). It now matches either name (commit
056da48); on a copy of the release run's revision B (run st_1)::

   equiv: self-test moves _064305_/B back from eco_b_null_map0 to _032911_
   equiv: Verdict: NOT-EQUIVALENT (exit 1)
   equiv: mke_top exit 1 after 172 s
   equiv: self-test PASS, the proof rejects the load left on the old flag (exit 1)

The whole sign-off (``signoff run signoff/mke_top_rev_b.toml``, 3,505 s in
the release run) ends SIGNOFF OPEN, 28 checks passing, on the base top's
static drop alone: 4.47% on VDD and 3.61% on VSS at the same two link cells
as the base. Setup is +5.6 ps (``egress_tready`` into the egress beat gate),
hold +9.6 ps, the worst slew 306.9 ps, and frozen finds no change to the
placement, the base layers or the pins. Without any ``[[retimed]]`` entry
the RTL comparison proves all 15,398 registers.

On the mended base (release_1_3)
--------------------------------

Release 1.3's base loads the read data and error flag at every edge of the
APB reset: its decode if a transfer is selected, 0 if not (run record The
APB mend on the routed top). The revision's RTL patch applies unchanged, and
its bench patch adds a read of CONTROL held through an APB reset from both
phases.

The first ECO on this base decoded word 6 with the base's read data load
enable, found by what it computes, in place of psel and not penable. Its own
check of the error response failed at once (it still expected the setup
phase alone); with the check brought up to the enable, the ECO routed, but
``make rev-b-equiv`` found it not equivalent to its RTL (exit 1 after
113 s). The cause was in the read of CONTROL: with the enable alone, a reset
with psel low would load CONTROL where the RTL clears the read data, and the
control flop's next state, which the read took, is already 0 at the reset's
first edge, where the RTL reads the flop's value. The committed ECO decodes
word 6 with a NAND3 of the enable, psel and the word, in place of the first
run's NAND2, and reads the flop's value, with the same 30 spare gates and
1 spare flop. On it, in release_1_3:

- the ECO's own checks pass, and its XOR through M1 is empty on 21 layers;
- ``make rev-b-equiv`` proves it equivalent to its RTL (exit 0), and the
  self-test's rewired netlist is rejected (exit 1), as it must be;
- the scan shift passes on all 19 chains.
