Slice cell counts by column count
=================================

The sizing parameter ``COLUMNS`` is set to the value whose synthesized slice
comes nearest 61,000 cells. Each count below is from the project's synthesis
script at the slow corner with RVT and LVT cells, registers kept as written, on
the slice RTL at commit 0399e92 with only the package constant changed
(``make slice-columns COLUMNS=N``). The counts are before the scan swap, spares
and layout buffering.

.. list-table::
   :header-rows: 1

   * - ``COLUMNS``
     - Cells
   * - 6
     - 43,061
   * - 8
     - 52,667
   * - 10
     - 58,582
   * - 12
     - 65,195
   * - 14
     - 78,855
   * - 16
     - 82,569
   * - 20
     - 100,266

``COLUMNS`` = 10 comes nearest 61,000 (2,418 under), ahead of 12 (4,195
over). The steps are uneven: 12 to 14 columns adds 13,660 cells and 14 to 16
only 3,714, where the pass number narrows from 3 to 2 bits. At 20 columns
synthesis takes 12,141 LVT cells against about 2,000 elsewhere, so the
comparator stage is near its limit there.

At the planned 16 columns the RTL of commit 0399e92 gives 82,569 cells. After
later changes (commit 537bb3a) the counts near the target are:

.. list-table::
   :header-rows: 1

   * - ``COLUMNS``
     - Cells
   * - 10
     - 58,889
   * - 11
     - 61,932
   * - 12
     - 66,010

``COLUMNS`` = 11 comes nearest, 932 over, and is the value that the package
now sets. The placed runs place_06 and route_03 use it.
