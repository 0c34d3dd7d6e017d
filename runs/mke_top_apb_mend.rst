The APB mend on the routed top
==============================

The mend of ``mke_apb_regs`` (commit c15df5c: a transfer held through an APB
reset completes with its register's value) changes the top's RTL, and the
derate of the SRAMs' setup checks (commit b0c5dff) changes its constraints.
Two ways to lay the top out again were run, each with ``make top`` at twelve
threads on a machine of 15 cores and 47 GB, from an empty build folder.

ar1: the whole flow on the new RTL and constraints
--------------------------------------------------

The committed flow of release 1.2, run on the mended RTL and the derated
constraints. Synthesis changed with the constraints alone (timing-driven), and
the placement, the tree and the routes of the whole top followed:

.. list-table::
   :header-rows: 1

   * - Step
     - Figure
   * - route stage, final report
     - setup -61.55 ps, -1,146.4 ps total (``egress_tready`` to the egress
       beat gate's enable; ``load_data`` of slices 2 and 3)
   * - closing stage, before its repair (slow corner, extracted with vias)
     - setup -70.4 ps (``g_slice[3].u_slice/load_data[28]``), 44 ends under
       3 ps; 34 pins over the slew limit, up to 611 ps, all at the spine's
       west edge beside the west channel's mouth (x 176 to 181 um, y 175 to
       234 um)
   * - closing stage
     - stopped with ODB-0368: the held-pin branch swapped the flavor of a
       driver (``input1000``) that is itself held (``dont_touch``)

The spine's west edge beside the west channel's mouth is where the band runs
(run record Top link band) also routed badly; nb1 routes it well, and a small
change of the netlist moved every cell. The stop is a weakness of the closing
stage: its held-pin branch checks the held load and net but not the held
driver. It is listed, and not mended here, since nb1's layout does not reach
that branch.

am1: nb1's layout with the mend added by ECO
--------------------------------------------

The layout stays release 1.2's (nb1). ``flow/mke_top/layout.patch`` gives
back, in a copy under the build folder, the RTL and constraints that nb1 was
made from (the read data cleared in the APB reset; no derate on the SRAMs'
setup checks). The flow synthesizes that copy and places and routes it; the
closing stage then adds the mend to the routed database
(``flow/close/apb_mend.tcl``) and times the top with the current constraints.
The current RTL's own synthesis is the sign-off command's synthesized netlist,
and the proofs hold the routed netlist to it and to the RTL.

- The layout netlist equals nb1's synthesis byte for byte (a rebuild of nb1
  at commit c3dcf48 beside it), and so does the placed DEF.
- The closing stage read -7.1 ps on one end before its repair
  (``u_loader.port_data[176]``), as on nb1, and swapped one cell. The SRAMs'
  setup derate moved no end under its 3 ps margin.
- The mend found 128 cells in the data cones of the 33 read data and error
  flag flops, and two uses of the APB reset in them: the pair that gates the
  read data (``_050867_/B``, the asserted reset) and the error flag's gate
  (``_078663_/A3``, the released reset). 32 cells change function, none
  outside the cones. It added two cells (``mend_apb_x``, a NOR2 of the
  released reset and ``apb_psel``, and ``mend_apb_x_n``, its inverse), and the
  stage routed 6 nets again with no violation left.
- The final report of the closed top reads setup +19.58 ps. The closed
  DEF's SHA-256 begins 8341b7b8acf45e7b, that of the routed DEF before the
  closing stage 385f66efe72f286e.

The sign-off figures of am1 are in the run records Top sign-off and in
``runs/runs.csv``.
