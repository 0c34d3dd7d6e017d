Revision A: last-wins capture
=============================

Revision A makes duplicate keys in a map last-wins. Each column's capture
enable changes from ``hit & ~found`` to ``hit`` (``eco/rev_a/rtl.patch``), and
the bench runs every one of its twelve runs with ``+dup_policy=last``
(``eco/rev_a/designs.patch``). The change is made by ``make rev-a`` as a stage
on the slice's routed database (``flow/eco/rev_a.tcl`` through
``flow/eco/stage.tcl``), and the top takes the revised slice's abstract,
timing views and GDS on its own base layout.

The base was the routed slice of ``build/mke_slice`` built from the RTL at
f49c645 (run slice_s3), copied to ``build/eco/base`` before the work began,
since the closure work rebuilds the base folders. The runs below name it with
``ECO_SLICE_BASE`` and ``ECO_TOP_BASE``.

Edits
-----

Every capture enable is a kept ``AND2`` of ``hit`` and the inverted ``found``.
The stage finds each one by the net that the kept module names
(``*u_capture_enable.enable``), reads the cell's function from the Liberty and
checks that the cell passes ``hit`` once every input is on the hit net. It then
moves the ``found`` input to the hit net, so the cell computes
``hit & hit``. No spare gate is used, and the inverter of ``found`` is left
without a load.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Revision A
   * - Cells added, moved, resized
     -
     - 0, 0, 0
   * - Spare gates, spare flops
     -
     - 0, 0
   * - Pins moved
     -
     - 11 (one input of each column's capture cell)
   * - Nets rerouted
     -
     - 22 (11 hit nets, 11 inverted found nets)
   * - Router violations after the stage
     - 0
     - 0

Eleven cells changed, nine ``AND2x2`` and the two ``AND2x4`` of columns 7 and
10. The router kept every other net's wires and took about a second.

Layout XOR
----------

``flow/eco/xor.py`` compares every GDS layer but the free ones, M2 to M9 and V1
to V9 (GDS layers 20, 21, 25 and up), over the whole hierarchy. Both reports
are empty::

   xor: 19 frozen layers, 0 differences, 198 s, report build/eco/rev_a/xor_mke_slice.txt
   xor: 21 frozen layers, 0 differences, 821 s, report build/eco/rev_a/xor_mke_top.txt

The frozen layers include M1 (19), V0 (18), LIG, LISD, the gates, the
diffusion and well layers, the threshold implants and the cell boundaries.
``make eco-xor-selftest`` moves one standard cell of the base slice east by one
site (0.054 um) and expects a failing report with a difference on M1. It gave
88 differences on M1, SDT and the cell boundary, and ``XOR FAIL``.

Equivalence
-----------

``make rev-a-equiv`` proves the netlist written from the revision's final DEF
equal to the patched RTL::

   equiv: Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace,
   with registers free (not paired one to one), assuming inputs held at constants: scan_en=0
   equiv: mke_slice exit 0 after 33 s

As a control, the base slice's netlist against the same patched RTL ended
without a proof (exit 2 after 762 s). That shows only that the check does not
pass the base, not that it rejects it. ``make rev-a-equiv-selftest`` therefore
runs the same proof on a copy of the revision's netlist in which column 0's
capture cell takes the inverted found net on input B again, through the
inverter that the revision left without a load, and passes only on a
difference (exit 1). The rewiring was checked on the netlist of the layout
above (one pin of ``_086112_`` moved to ``_026968_``).

On the revision made on the final base the proof did not decide that copy:

============================================  =========  ===============================
Fault in the copy of the revision's netlist   Threads    Result
============================================  =========  ===============================
capture cell takes the inverted found net      2          no verdict after 535 s (exit 2)
the same                                       4          no verdict after 810 s (exit 2)
the same, with ``reset: {rst_core_n: 0}``      4          no verdict after 803 s (exit 2)
capture cell takes column 1's hit net          4          no verdict after 540 s (exit 2)
output buffer of ``res_valid`` inverted        4          NOT-EQUIVALENT after 71 s (exit 1)
============================================  =========  ===============================

The prover's diagnosis for the capture-cell faults was that runs made paired
registers differ but no port showed it: the registers are left free in this
mode, and a wrong capture enable reaches a port only cycles later, through
the result banks. The self-test now uses the inverted output, which the
proof rejects, so the check is seen to fail on a bad input. It is still not
seen to reject a layout that keeps the first-wins enable; that stays a
listed weakness of the check (review V9).

Sign-off
--------

The first whole run of ``signoff/mke_slice_rev_a.toml`` was made with the
bench from f49c645, which has no duplicate-key option, and was stopped once
the sign-off of the revision with its own bench was set up. Up to then:

::

   PASS  structure    6 of 6 items passed, 51 s
   FAIL  frozen       4 of 5 items passed, 204 s
           fail layer/M1: 20 changes: _023955_ (VIA12 gone from 92.043 27.855), ...
   PASS  lvs          7 of 7 items passed, 280 s
   PASS  grid         7 of 7 items passed, 367 s
   PASS  equiv        6 of 6 items passed, 632 s
   PASS  crossings    2 of 2 items passed, 1731 s
   PASS  rtl          6 of 6 items passed, 2734 s
   PASS  electrical   13 of 13 items passed, 2748 s
   PASS  slack        36 of 36 items passed, 2753 s

The frozen check counts a via between M1 and M2 as an M1 object. Every
rerouted net loses its VIA12 on the cell pin whose connection moves, so the
check fails on any reconnection, while the XOR shows that the M1 shapes are
unchanged, since each via's M1 enclosure lies within the cell's own pin. The
check also fails on an exception that matches no change: the column 8 hit net
took over the VIA12 that its inverted found net left at the same place, which
the check does not count. ``flow/eco/frozen_except.py`` therefore compares the
M1 objects of every net in the base's and the revision's DEF and writes
exactly the nets that own one that is gone or new (20 of the 22 rerouted nets)
into ``frozen_except.toml``, which the configuration includes with that
reason. A frozen-only run then passed::

   PASS  frozen       6 of 6 items passed, 143 s
           note: layer/M1: frozen.except allows 20 changes

The second whole run, with the revision's own bench (``+dup_policy=last`` in
every run) and the exceptions above, had passed every check that had ended
when this record was written::

   PASS  frozen       6 of 6 items passed, 232 s
   PASS  lvs          7 of 7 items passed, 300 s
   PASS  crossings    2 of 2 items passed, 937 s
   PASS  power        3 of 3 items passed, 2393 s
   PASS  equiv        6 of 6 items passed, 2754 s
   PASS  rtl          6 of 6 items passed, 2760 s
   PASS  electrical   13 of 13 items passed, 2884 s
   PASS  slack        36 of 36 items passed, 2889 s
   PASS  macros       19 of 19 items passed, 3291 s
   PASS  routing      6 of 6 items passed, 3386 s
   PASS  bench        15 of 15 items passed, 3424 s
   PASS  ir           2 of 2 items passed, 3424 s
   PASS  coverage     3 of 3 items passed, 3469 s

Lock, design, size, structure, placement, grid, parasitics, corners and gate
simulation (24 of 24) passed as well. DRC (window 61) and the audit session
of shift mode at SS, which serves the sdc, exceptions, constrained and clocks
checks, ended with no output while the machine was out of memory, and the run
then stopped before mutants and the verdict. Those checks count as failed. A
run of them alone (``--only drc,sdc,exceptions,constrained,clocks``) was
started and had not ended when this record was written, and no run was made
with ``--record``, so ``runs/signoff.csv`` has no row for the revision yet.

Whole sign-off on the final base (slice_rev_a_2)
------------------------------------------------

The revision made on the final base was signed off whole with its own bench
(``+dup_policy=last`` in all twelve runs), recorded::

   PASS  frozen       6 of 6 items passed, 882 s
           note: layer/M1: frozen.except allows 20 changes
   PASS  lvs          7 of 7 items passed, 1021 s
   PASS  rtl          6 of 6 items passed, 1421 s
   PASS  bench        15 of 15 items passed, 2087 s
   PASS  coverage     3 of 3 items passed, 2127 s
   PASS  drc          3 of 3 items passed, 2406 s
   PASS  mutants      2 of 2 items passed, 2535 s
   PASS  gatesim      24 of 24 items passed, 2928 s
   PASS  exceptions   3 of 3 items passed, 3223 s
   PASS  sdc          20 of 20 items passed, 3227 s
   PASS  ir           2 of 2 items passed, 3404 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS mke_slice_rev_a: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup slack +49.0 ps, hold +13.1 ps and 114.26 mW are the base slice's
figures. It ran beside the base top's sign-off, which the machine killed for memory.

Top with revision A's slice
---------------------------

The top of revision A is the base top's layout, copied unchanged, with
revision A's slice abstract, views and GDS. Its configuration first had a
``[frozen]`` table with the base top's DEF as start, which the sign-off
command refuses (``frozen.start is the final layout itself``), since the
two are the same file content. The table and its three cell goals were
taken out: the slice's configuration freezes the change, and the XOR of
the top's GDS against the base top's (21 layers through M1, no difference)
holds the top.

The whole run of the configuration (top_rev_a_2, with ``-j 6``) went on
beside revision B's top run. A memory guard, which stops this run when the
machine's free memory falls under 3 GB so that the other can finish, ended
it after about 3,190 s, with these checks passed and none failed::

   PASS  placement, size, structure, grid, design, crossings (8 of 8), equiv,
         parasitics, electrical (13 of 13), slack (42 of 42), corners,
         lvs (7 of 7), coverage, bench (16 of 16), power (4 of 4)

DRC, routing, RTL comparison, gate simulation, mutants, drop and the
exception checks were not reached, so revision A's top has no verdict. The
base top's drop (4.53% VDD, 3.79% VSS in top_s4) and RTL comparison fault
are listed for it in ``signoff/pending``.


On release 1.1's base (release_1_1)
-----------------------------------

The release run made revision A again on the slice, which is unchanged since
release 1.0, and placed it in release 1.1's base top (layout nb1). The
slice's stage used no spare, and its XOR through M1 is empty on 19 layers;
the top's XOR against the base top is empty on 21 layers. ``make
rev-a-equiv`` ends EQUIVALENT, and its self-test passes. Revision A's slice
signs off (SIGNOFF PASS, 28 checks pass, 2,509 s). Revision A's top ends
SIGNOFF OPEN, 27 checks passing, on the base top's static drop alone (4.47%
VDD and 3.61% VSS at the same two link cells), with setup +5.9 ps, hold
+9.6 ps and the RTL comparison proving all 15,397 registers (3,431 s).
