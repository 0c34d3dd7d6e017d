Top sign-off
============

The routed top was signed off whole, in both modes, with
``signoff run signoff/mke_top.toml --record``, after the slice's run had
passed on the same GDS and RTL.

First run
---------

Run top_s1 was made on route_t15. It failed seven checks:

::

   FAIL  structure    5 of 6 items passed, 59 s
           fail unread_input: 99 unread inputs not listed under [[allow]] what = "unread_input": apb_paddr[0], ...
   FAIL  electrical   6 of 13 items passed, 230 s
           fail slew/func/SS: 57 pins over; worst receiver13319/A 0.376 ns (at most 0.32), ...
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[18]
   FAIL  slack        41 of 42 items passed, 234 s
           fail setup/func/SS: -0.029382 ns (at least 0), ingress_tvalid to u_loader.ready_flop$_DFF_P_/D; 7 of 33957 endpoints miss
   FAIL  crossings    1 of 2 items passed, 604 s
           fail unlisted/func: 721 crossings with no [[crossing]] entry: busy_flop[3] (clk_core) to u_status_sync.first[3] (clk_apb), ...
   FAIL  gatesim      0 of 24 items passed, 852 s
           fail synth/test=workload: fails from ones: %Error: mke_slice_loader.sv:315: Assertion failed ...
   FAIL  ir           0 of 2 items passed, 1006 s
           fail drop/VDD: 8.6699 % (at most 2), 60.7 mV at g_slice[3].u_slice (338.472, 93.036)
   FAIL  rtl          5 of 6 items passed, 1544 s
           fail registers: 8 of 14656 registers' next states differ from the RTL: request_half_flop[0], ...

.. list-table::
   :header-rows: 1

   * - Check
     - Cause
     - Fix
   * - structure
     - Inputs that the interface leaves unread (``ingress_tkeep``,
       ``apb_pprot``, ``apb_paddr`` bits 1:0, write data above bit 4 and
       its strobes) were not listed.
     - Listed under ``[[allow]]`` with the interface as the reason.
   * - electrical, slew
     - The channel crossings run 175 um from the pocket buffers to the
       receivers at the spine edge with no room for a repeater, and on M2
       their slew reached 376 ps against 320 ps.
     - The crossings are held to M4 to M7 at global route, and the pocket
       buffers are BUFx12f.
   * - electrical, port buffer
     - The top's APB scan chain ended on a flop whose output also feeds
       logic, and the stitch wired the port to that net.
     - Each of the top's scan outputs gets a buffer of its own.
   * - slack
     - The ingress paths into the batch loader (run record Top routing:
       program store, pin window and slice pins, Link layers).
     - Listed as pending.
   * - crossings
     - The configuration listed no crossing.
     - The synchronizers, reset synchronizers, the error report's held
       words and the raw resets' asynchronous assertion are listed.
   * - gatesim
     - From the all-ones start the top's netlist resets the slices a few
       cycles late, and the slice loader's credit assertion fired on the
       arbitrary state before that.
     - The assertion waits for a reset, outside synthesis (the slice's
       netlist is unchanged), and the slice was signed off again.
   * - ir
     - The slices draw 114 mW each through the top's grid to their M6 pins,
       and the M8 and M9 straps were 1.6 um wide every 21.6 um.
     - 2 um straps (the layers' widest) every 10.8 um.
   * - rtl
     - ``request_half_flop`` and ``u_program_store.waiting_half`` were found
       different from the RTL. The netlist is right: each
       ``request_half_flop[s]`` takes slice ``s``'s ``prog_request_half``. The
       comparison reads the RTL's ``request_half_flop``, an unpacked array
       assigned whole, as a packed vector with element 0 in the top bit and
       names its registers by bit, so ``request_half_flop[0]`` of the netlist
       is paired with the RTL's element 3. With the four flops' names
       reversed in a copy of the same layout the check passes on all 14,656
       registers (``--only rtl``, 181 s).
     - Listed in ``signoff/pending`` as a fault of the command under the
       command's own item. The equivalence proof of the routed top
       (``make top-equiv``) stands in.

Final run
---------

Run top_s2 was made on route_final, after the slice's second run (slice_s3)
had passed on the same GDS and on the RTL with the waiting assertion. It took
41 minutes.

::

   PASS  structure    7 of 7 items passed, 63 s
   PASS  equiv        6 of 6 items passed, 231 s
   PASS  crossings    8 of 8 items passed, 264 s
   FAIL  electrical   9 of 13 items passed, 660 s
           fail slew/func/SS: 32 pins over; worst receiver12964/A 0.3545 ns (at most 0.32), ...
   FAIL  slack        41 of 42 items passed, 676 s
           fail setup/func/SS: -0.040935 ns (at least 0), egress_tready to u_merger.u_egress_queue.egress_tkeep[26]$_DFFE_PP_/D; 317 of 33957 endpoints miss, by 9.059 ns in all
   PASS  gatesim      24 of 24 items passed, 901 s
   PASS  rtl          6 of 6 items passed, 1122 s
   PASS  routing      6 of 6 items passed, 1182 s
   PASS  mutants      2 of 2 items passed, 1427 s
   PASS  lvs          7 of 7 items passed, 1601 s
   PASS  power        4 of 4 items passed, 1707 s
   FAIL  ir           0 of 2 items passed, 1980 s
           fail drop/VDD: 5.2224 % (at most 2), 36.6 mV at receiver13919 (177.714, 395.55)
           fail drop/VSS: 5.7356 % (at most 2), 40.1 mV at g_slice[2].u_slice (87.804, 93.42)
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   SIGNOFF FAIL mke_top (not signed off): 26 passed; failed: ir, slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Figures of the run: hold slack +6.8 ps, clock skew 18.0 ps at 437.3 ps of
insertion delay, 556.8 mW with each slice at 114.2 mW, lines 99.4% and
branches 98.7% covered, 96.7% of the drawn mutants and all 20 in control
logic caught, 293,497 cells over all levels.

The three failed checks stand in the pending list with their figures. The
rows were added after this run started, so its verdict reads FAIL.

.. list-table::
   :header-rows: 1

   * - Check
     - Diagnosis
     - Next fix
   * - slack
     - The capture clocks of the ``egress_tready`` and ``ingress_tvalid``
       paths arrive before the mean arrival that the port budgets count from,
       and the 435 ps tree, which the slices' insertion delay sets, carries
       about 20 ps of derate. The project's routed check reads -9.8 ps and the
       flow's final report -5.3 ps on the flow's own extraction.
     - SLVT clock buffers in the slice, to shorten both trees, and a later
       clock on the loader's and egress queue's input flops where their own
       paths have slack.
   * - electrical
     - The ingress crossings run 175 um from the pocket buffers to the
       receivers with no room for a repeater.
     - A repeater pocket at the middle of the west channel.
   * - ir
     - Worst VDD at a receiver in the north margin, where the grid keeps its
       M6 straps out, and worst VSS under slice 2, fed from bumps 43.2 um
       apart at three points of one M9 strap each.
     - Points on every strap of the rail under each pad, M6 straps in the
       margins' pockets, and a bump pitch from the drop target.


Top of 12 um channels
---------------------

Run top_s3 is the whole sign-off of the routed top of 12 um channels
(layout run f10, which the committed flow rebuilds at six threads) with the
slice of the SLVT tree (``-D build=build/mke_top_f10 -D slice=build/mke_slice_s4
-D slice_report=build/mke_slice_s4_signoff/report.json``). It took 52 minutes
and was made without ``--record``.

::

   OPEN  electrical   7 of 13 items passed, 268 s
   OPEN  slack        41 of 42 items passed, 272 s
   OPEN  ir           0 of 2 items passed, 2444 s
           fail drop/VDD: 4.5294 % (at most 2), 31.7 mV at rebuffer3590 (0.594, 397.17)
           fail drop/VSS: 3.7913 % (at most 2), 26.5 mV at rebuffer14318 (230.634, 397.98)
   PASS  drc          3 of 3 items passed, 3088 s
   FAIL  record       17 of 23 items passed, 0 s
           fail die_area_um2: 1.6373e+05, recorded as 1.6873e+05 (within 3.37e+03)
   SIGNOFF FAIL mke_top (not signed off): 25 passed; failed: record; open: rtl, ir, slack, electrical

The record check fails because the figures moved from those of top_s2 that
``runs/signoff.csv`` holds (die area, cell area) and this run was not made
with ``--record``. Every other miss is on the pending list: setup -16.8 ps
at SS on 4 endpoints, slew at 8 pins up to 500.6 ps (no crossing receiver),
the RTL comparison's naming fault, and static drop 4.53% on VDD and 3.79% on
VSS. The drop is worse than the 4.15% and 2.37% that power_p1 read on the
72 um spine: on the 56 um spine the worst cells are again repair buffers at
the north edge (y = 397 um), beside the link's pin windows and the spine's
north end.

.. list-table::
   :header-rows: 1

   * - Figure
     - top_s2
     - top_s3
   * - setup slack at SS (ps, endpoints)
     - -40.9, 317
     - -16.8, 4
   * - hold slack (ps)
     - +6.8
     - +8.0
   * - slew pins over 320 ps
     - 32 (crossing receivers)
     - 8 (none a receiver)
   * - static drop VDD / VSS
     - 5.22% / 5.74%
     - 4.53% / 3.79%
   * - clock mean arrival / skew (ps)
     - 437 / 18.0
     - 336.9 / 22.2
   * - die area (um2)
     - 168,729
     - 163,731
   * - coverage lines / branches
     - 99.4% / 98.7%
     - 99.4% / 98.6%
   * - mutants all / control
     - 96.7% / 100%
     - 96.7% / 100%
   * - power in the workload (mW)
     - 556.8
     - 557.2


Closed top
----------

Run top_s4 is the whole sign-off of the top that the committed flow builds
(commit a031458), after the closing repair of its routed layout (run record
Closing repair of the routed top), with the slice of run slice_s5. The
routed layout before the repair equals layout f10. It was made with
``signoff run signoff/mke_top.toml --record`` in a clean clone, alone, after
the first attempt inside ``make signoff`` was killed by the machine for
memory beside revision A's slice run. It took 47 minutes.

::

   PASS  electrical   13 of 13 items passed, 410 s
   PASS  slack        42 of 42 items passed, 419 s
   OPEN  ir           0 of 2 items passed, 1397 s
           fail drop/VDD: 4.5291 % (at most 2), 31.7 mV at rebuffer3590 (0.594, 397.17)
           fail drop/VSS: 3.7913 % (at most 2), 26.5 mV at rebuffer14318 (230.634, 397.98)
   OPEN  rtl          5 of 6 items passed, 1811 s
   PASS  drc          3 of 3 items passed, 2772 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN mke_top (not signed off): 26 passed; open: rtl, ir; not applicable: lock, frozen, antenna, rebuilt, faults, record

Both open items are on the pending list: the static drop, unchanged by the
repair, and the RTL comparison's naming fault, which version 1.6d of the
command repeats. The lock check reads N/A in a clone outside the project's
usual place, where the locked limits of the specification are not beside it;
the copy in ``signoff/`` is the one compared in the project's own checkout.

.. list-table::
   :header-rows: 1

   * - Figure
     - top_s3
     - top_s4
   * - setup slack at SS (ps, endpoints)
     - -16.8, 4
     - +8.4, 0
   * - hold slack (ps)
     - +8.0
     - +8.0
   * - worst slew (ps)
     - 500.6, 8 pins over 320
     - 316.2
   * - static drop VDD / VSS
     - 4.53% / 3.79%
     - 4.53% / 3.79%
   * - clock mean arrival / skew / ports (ps)
     - 336.9 / 22.2 / 10.6
     - 336.6 / 32.1 / 18.4
   * - cell area (um2)
     - 11,258
     - 11,260
   * - coverage lines / branches
     - 99.4% / 98.6%
     - 99.4% / 98.6%
   * - mutants all / control
     - 96.7% / 100%
     - 96.7% / 100%
   * - power in the workload (mW)
     - 557.2
     - 557.2

Rebuilt from an empty build folder (2026-12-23)
-----------------------------------------------

The committed flow rebuilt the slice, the top and its closing repair from an
empty build folder. The slice's whole sign-off (slice_s6, not recorded) gave
SIGNOFF PASS with slice_s5's figures. A whole run of the top, beside revision
A's slice run, was killed by the machine for memory after 12 checks had
passed (slack 42 of 42, electrical, equiv, crossings, corners); the top's
verdict stays that of top_s4. The RTL comparison was run alone on the closed
top with ``--only rtl`` (sign-off command 1.6d) and gave the same fault::

   OPEN  rtl          5 of 6 items passed, 915 s
           fail registers: 8 of 15397 registers' next states differ from the RTL:
           request_half_flop[0], request_half_flop[1], request_half_flop[2],
           request_half_flop[3], u_program_store.waiting_half[0] and 3 more

The row ``mke_top:rtl:registers`` stays in ``signoff/pending``, and the
routed top's equivalence proof stands in for it.

Release run (release_1)
-----------------------

``make signoff`` ran whole from a clean clone at commit e41b866, with
``build/`` a link to an empty folder under ``/var/cache``, on a machine of 15
cores and 47 GB. It built the slice, made revision A's slice and signed off
both slices while the top was built, then built the hand-off views of the
base and both revisions, ran the own checks, and signed off the three tops
one after another. It took 3 h 5 min (11,085 s), and all 28 steps ended with exit 0.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - slice flow, top flow
     - 177 s, 1,847 s
     - GDS and views of both levels
   * - hand-off (views, both revisions, XORs)
     - 999 s
     - every XOR through M1 empty (19 and 21 layers)
   * - own checks (layout, equivalence, scan, reset, flat timing, targets,
       both revisions' proofs and scan, every self-test)
     - 20 steps, 1 s to 171 s each
     - all pass; flat timing 90 passed, targets 57 passed
   * - ``mke_slice``
     - 1,767 s
     - SIGNOFF PASS, 28 checks
   * - ``mke_slice_rev_a``
     - 1,869 s
     - SIGNOFF PASS, 29 checks
   * - ``mke_top``
     - 2,450 s
     - SIGNOFF OPEN, 27 checks pass; open ir and rtl
   * - ``mke_top_rev_b``
     - 2,483 s
     - SIGNOFF OPEN, 29 checks pass; open ir
   * - ``mke_top_rev_a``
     - 2,163 s
     - SIGNOFF OPEN, 28 checks pass; open ir

The base top::

   OPEN  rtl          5 of 6 items passed, 1485 s
           fail registers: 8 of 15397 registers' next states differ from the RTL:
           request_half_flop[0], ... [open: tool: ...]
   OPEN  ir           0 of 2 items passed, 1512 s
           fail drop/VDD: 4.5291 % (at most 2), 31.7 mV at rebuffer3590 (0.594, 397.17)
           fail drop/VSS: 3.7913 % (at most 2), 26.5 mV at rebuffer14318 (230.634, 397.98)
   figures: ... setup_slack_ns=0.00836 hold_slack_ns=0.008026 ... power_mw=557.22
   SIGNOFF OPEN mke_top (not signed off): 27 passed; open: rtl, ir;
   not applicable: frozen, antenna, rebuilt, faults, record

Revision B's top, on the stage of rev_b_te4 (run record Revision B)::

   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  frozen       6 of 6 items passed, 316 s
   PASS  rtl          6 of 6 items passed
   OPEN  ir           0 of 2 items passed, 1704 s
   figures: ... setup_slack_ns=0.008373 hold_slack_ns=0.008027 ... power_mw=557.24
   SIGNOFF OPEN mke_top_rev_b (not signed off): 29 passed; open: ir;
   not applicable: antenna, rebuilt, faults, record

Every figure of the slice and the base top equals that of slice_s5 and
top_s4. The RTL comparison failed on the base top and passed on both revision
tops, but the revision tops passed only because their configurations listed
``request_half_flop`` and ``u_program_store.waiting_half`` under
``[[retimed]]``, which keeps the eight registers out of the comparison.
Nothing retimes them, so the entry was wrong and has been removed. The
difference between the tops therefore says nothing about the fault.

Revision tops without the retimed entry (2026-12-24)
----------------------------------------------------

The configurations of both revision tops listed ``request_half_flop`` and
``u_program_store.waiting_half`` under ``[[retimed]]``, which keeps them out
of the RTL comparison, although nothing retimes them. With the entry removed,
the comparison alone (``--only rtl``) on release_1's builds fails both
revision tops on the base top's eight registers. Revision A's top (run
top_rev_a_rtl_1, 505 s) gives::

   FAIL  rtl          5 of 6 items passed, 505 s
           fail registers: 8 of 15397 registers' next states differ from the RTL:
           request_half_flop[0], request_half_flop[1], request_half_flop[2],
           request_half_flop[3], u_program_store.waiting_half[0] and 3 more

Revision B's top (top_rev_b_rtl_1, 499 s) gives the same eight of 15,398.
Both runs read ``signoff/pending`` before the revisions' rows were added. Run
again with the row, revision A's top reads ``OPEN rtl 5 of 6`` on the same
eight registers (top_rev_a_rtl_2, 313 s).

Packed request halves
---------------------

The comparison numbers the RTL's unpacked arrays ``request_half_flop`` and
``waiting_half`` in the order of a packed vector, so that element 0 is the
top bit, while synthesis names element 0 ``[0]``. The test declares both
registers, the top's ``prog_request_half`` and the program store's
``request_half`` input as packed vectors (``logic [SLICES-1:0]``). Every
access is by slice index or to the whole vector, so the behaviour does not
change. Synthesis of this RTL gives 46,700 cells (46,680 for the committed
RTL) and names the registers as before, and each ``request_half_flop[s]``
still takes slice ``s``'s ``prog_request_half``.

The rtl check reads the final netlist from the layout, so the closed top's
existing layout was compared with the packed RTL. Its register names are the
ones that the new synthesis gives. Run rtl_pack_1::

   PASS  rtl          6 of 6 items passed, 202 s
           note: nothing fails under the pending row mke_top:rtl:registers in
           signoff 1.6d: remove the row if its fault is mended

Revision B's top, with the revision's patch applied to the packed RTL and
its own routed layout, passes as well (rtl_pack_rev_b_1, 184 s).

.. list-table::
   :header-rows: 1

   * - Figure
     - Committed RTL
     - Packed RTL
   * - base top, registers
     - 8 of 15,397 differ (top_rtl_3, top_rtl_4)
     - all 15,397 proved (rtl_pack_1)
   * - base top, registers left to random runs
     - 301
     - 0
   * - revision B's top, registers
     - 8 of 15,398 differ (top_rev_b_rtl_1)
     - all 15,398 proved (rtl_pack_rev_b_1)
   * - routed top against the RTL (``make top-equiv``)
     - EQUIVALENT
     - EQUIVALENT, exit 0 after 7 s

On the packed RTL the function checks (``--only lock,design,bench,coverage,mutants``,
run rtl_pack_function_1) pass with top_s4's figures: bench 16 of 16, coverage
99.4% of lines and 98.6% of branches, mutants 96.7% and 100%. The four-state
reset simulation passes. The equivalence proof above reads the closed top's
layout with the packed RTL as the reference.

The top was not laid out again, and gate simulation and the whole sign-off
were not run on the packed RTL. Revision A's top was not compared with it,
since its top RTL is the base top's. The change is to go in with the top's
next layout, and the three rows of this fault are removed from
``signoff/pending`` with it. It went in with release 1.1's layout at twelve threads (commit
89e6603), and the rows were removed (commit f82ae88) after the comparison
passed on that layout (nb1, ``--only rtl``, 6 of 6 items, 296 s); see Release
run (release_1_1).

Release run (release_1_1)
-------------------------

``make signoff`` ran whole from a clean clone at commit f82ae88 (the packed
request halves, the top at twelve threads, the closing stage's flavor swap
for held pins, and ``signoff/pending`` without the three ``tool:`` rows),
with ``build/`` a link to an empty folder under ``/var/cache``, on a
machine of 15 cores and 47 GB. For most of its first hour the
sign-off runs of nb1 and, later, the clean-clone CI run ci_3 shared the
machine. It took 4 h 24 min (15,825 s). The top's closed DEF equals that
of nb1 byte for byte.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - slice flow, top flow
     - 289 s, 2,104 s
     - GDS and views of both levels; the top's route stage 1,560 s
   * - hand-off (views, both revisions, XORs)
     - 1,240 s
     - every XOR through M1 empty (19 and 21 layers); revision B takes 30
       spare gates and 1 spare flop, revision A none
   * - own checks (layout, equivalence, scan, reset, flat timing, targets,
       both revisions' proofs and scan, every self-test)
     - 20 steps, 0 s to 241 s each
     - 19 pass; revision B's equivalence self-test stopped (exit 2), see
       below; flat timing 90 passed, targets 57 passed
   * - ``mke_slice``
     - 2,781 s
     - SIGNOFF PASS, 27 checks pass
   * - ``mke_top``
     - 3,309 s
     - SIGNOFF OPEN, 27 checks pass; open ir (4.47% VDD, 3.61% VSS)
   * - ``mke_slice_rev_a``
     - 2,509 s
     - SIGNOFF PASS, 28 checks pass
   * - ``mke_top_rev_b``
     - 3,505 s
     - SIGNOFF OPEN, 28 checks pass (rtl passes, setup +5.6 ps)
   * - ``mke_top_rev_a``
     - 3,431 s
     - SIGNOFF OPEN, 27 checks pass (rtl passes, setup +5.9 ps)

The base top::

   PASS  rtl          6 of 6 items passed, 1014 s
   OPEN  ir           0 of 2 items passed, 1928 s
           fail drop/VDD: 4.4657 % (at most 2), 31.3 mV at input1051 (0.594, 397.17)
           fail drop/VSS: 3.6133 % (at most 2), 25.3 mV at rebuffer14175 (230.634, 397.44)
   SIGNOFF OPEN mke_top (not signed off): 27 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults, record

Setup is +5.9 ps (``egress_tready`` into the egress beat gate's enable),
hold +9.6 ps at FF, the worst slew 306.9 ps at ``receiver15064/A``, clock
skew 18.7 ps with the port registers within 8.3 ps of the mean at SS. With
the packed request halves the RTL comparison proves all 15,397 registers of
the base top, and of both revision tops (see the table), so the three rows
of that fault are gone from ``signoff/pending``.

Revision B's equivalence self-test found no moved load of
``eco_b_null_map_n0`` in the stage's edit list and stopped (exit 2) before
its proof. On this base the stage gives lane 0's null-map flag in the other
polarity, ``eco_b_null_map0``, as the base netlist's gate asks. The
self-test now matches either name (commit 056da48). Run on a copy of this
run's revision B build (run st_1, 186 s), it moved ``_064305_/B`` back from
``eco_b_null_map0`` to ``_032911_``, and the proof found the difference
(NOT-EQUIVALENT, exit 1), so the self-test passed. The mended step was not
run again inside a whole ``make signoff``.

Release run (release_1_2)
-------------------------

``make signoff`` ran whole from a clean clone at commit 4e11178 (release
1.1's flow with revision B's mended equivalence self-test), with ``build/``
a link to an empty folder under ``/var/cache``, on the same machine of 15
cores and 47 GB. The band runs band_9 to band_12 of the run record Top link
band and their sign-off checks shared the machine for most of it. It took
4 h 57 min (17,816 s). The top's closed DEF equals that of nb1 and release_1_1 byte for
byte (SHA-256 6d737c7397fc8f43...).

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - slice flow, top flow
     - 342 s, 2,223 s
     - GDS and views of both levels
   * - hand-off (views, both revisions, XORs)
     - 1,585 s
     - every XOR through M1 empty (19 and 21 layers); revision B takes 30
       spare gates and 1 spare flop, revision A none
   * - own checks (layout, equivalence, scan, reset, flat timing, targets,
       both revisions' proofs and scan, every self-test)
     - 20 steps, 0 s to 287 s each
     - all 20 pass; flat timing 90 passed, targets 57 passed; revision B's
       equivalence self-test passed (287 s: the proof rejected the
       rewired netlist, exit 1, as it must)
   * - ``mke_slice``
     - 2,664 s
     - SIGNOFF PASS, 27 checks pass
   * - ``mke_top``
     - 4,710 s
     - SIGNOFF OPEN, 27 checks pass; open ir (4.47% VDD, 3.61% VSS)
   * - ``mke_slice_rev_a``
     - 2,366 s
     - SIGNOFF PASS, 28 checks pass
   * - ``mke_top_rev_b``
     - 3,887 s
     - SIGNOFF OPEN, 28 checks pass (rtl passes, setup +5.6 ps)
   * - ``mke_top_rev_a``
     - 3,847 s
     - SIGNOFF OPEN, 27 checks pass (rtl passes, setup +5.9 ps)

Every figure of the base top equals release_1_1's: setup +5.9 ps, hold
+9.6 ps, the drop 4.4657% on VDD at input1051 and 3.6133% on VSS at
rebuffer14175, flat timing at SS setup +22.7 ps and hold +21.0 ps, the link
+40.4 ps in and +42.8 ps out. All 29 steps ended with exit 0, and ``runs/signoff.csv`` as the run
recorded it equals the committed one.

Release run (release_1_3)
-------------------------

release_1_3 ran the steps of ``make signoff`` one by one, in its order, on a
new machine of 15 cores and 47 GB with ``build/`` a link to an empty folder
under ``/var/cache``: the slice flow and its sign-off at commit b0c5dff (the
slice's RTL and constraints are release 1.2's), the top's layout am1 and its
sign-off at d360779 (run record The APB mend on the routed top), the
hand-off, the revisions and every own check at 668c149. It was not one
``make signoff`` from a clean clone. A sign-off of revision A's slice
started beside revision B's top was killed for memory (the machine ran out
at 47 GB) and was run again alone.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - slice flow, top flow (am1)
     - about 300 s; 1,531 s (route stage 1,119 s, closing stage 152 s, and
       123 s for the closing stage again at d360779)
     - GDS and views of both levels; the top's layout netlist and placed
       DEF equal nb1's
   * - own checks (layout, equivalence, scan, reset, flat timing, targets,
       both revisions' proofs and scan, every self-test) and the hand-off
     - 21 steps, 0 s to 170 s each
     - all pass; flat timing 90 passed, targets 57 passed; revision B's
       self-test rejects the rewired netlist (exit 1), as it must
   * - ``mke_slice``
     - 2,570 s
     - SIGNOFF PASS, 28 checks pass
   * - ``mke_top``
     - 2,648 s
     - SIGNOFF OPEN, 28 checks pass; open ir (4.47% VDD, 3.61% VSS)
   * - ``mke_slice_rev_a``
     - 1,765 s
     - SIGNOFF PASS, 29 checks pass
   * - ``mke_top_rev_b``
     - 3,565 s
     - SIGNOFF OPEN, 29 checks pass; open ir, the base's (rtl passes, setup
       +6.6 ps, hold +9.6 ps)
   * - ``mke_top_rev_a``
     - 2,490 s
     - SIGNOFF OPEN, 28 checks pass; open ir, the base's (rtl passes, setup
       +5.4 ps, hold +9.6 ps)

The base top's figures: setup +5.4 ps at SS (``egress_tready`` into the
egress beat gate; +5.9 ps in release_1_2, before the SRAMs' setup checks were
derated), hold +9.6 ps at FF, the worst slew 306.9 ps, the drop 4.4666% on
VDD at input1051 and 3.6133% on VSS at rebuffer14175 (as in nb1), flat
timing at SS setup +22.3 ps and hold +20.7 ps, the link +40.1 ps in and
+42.6 ps out. One mutant of 30 survives at the top (a memory enable of a
reorder SRAM stuck at 1), as before.
