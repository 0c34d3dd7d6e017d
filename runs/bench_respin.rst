Bench runs for the respin revisions
===================================

The reference model has both respin behaviours, each chosen by a plusarg, so
that a revision is checked by the same twelve runs as the base with other
arguments. Without either plusarg the bench checks the base design.

.. list-table::
   :header-rows: 1

   * - Plusarg
     - Revision
     - What the bench does
   * - ``+dup_policy=last``
     - A (slice)
     - The model captures the value and null flag of the last entry in a row
       that finds a column, instead of the first (``+dup_policy=first``, the
       default).
   * - ``+empty_as_null=0`` or ``=1``
     - B (top)
     - Right after reset, before the first batch, the bench writes the value
       to CONTROL bit 0 (0x018) and reads it back. While the bit is 1 the model
       reports an empty map as a null map: the null-map flag is set, the null
       mask covers the active columns, the pass mask is 0 and the empty flag
       is cleared. ``test=errors`` treats 0x018 as mapped, checks that its
       reserved bits read 0 and that a write without byte 0 changes nothing,
       and ``test=corners`` changes the bit twice while the block is idle.
       Without the plusarg the bench never writes 0x018, and ``test=errors``
       expects it to be unmapped. Revision B's bench patch adds the APB reset
       and the change with records still due (see Revision B after the APB
       reset fix).

``test=corners`` has two batch sets for these options, each sent to all four
slices over a program of 25 keys, whose third pass has three active columns.
The duplicate batches find each key two to four times in a row, with the
value, the null flag or both changed between copies, sometimes with another
key, a near miss or a marker in between, and now and then with the same key at
the start of the next row. The marker batches mix ordinary rows, lone null-map
and empty-map markers, empty-map markers in rows with entries, and rows with
both markers. Before each batch is sent, the bench evaluates it under both
settings of its option and fails if the records are the same, so these
batches always tell the two behaviours apart.

Every run of a revision must carry its plusarg. The random, workload and
reset runs have duplicate keys in their rows, so revision A fails them under
first-wins. Revision B's CONTROL flop must be written before the first batch,
and 0x018 is mapped in every run. The table gives the plusargs of the runs
below. Revision B's design description now gives ``+empty_as_null=1`` to all
twelve runs.

.. list-table::
   :header-rows: 1

   * - Design
     - Plusargs added to every run
     - ``test=corners``
   * - base
     - none
     - ``+test=corners``
   * - revision A
     - ``+dup_policy=last``
     - ``+test=corners +dup_policy=last``
   * - revision B
     - ``+empty_as_null=0``
     - ``+test=corners +empty_as_null=1``
   * - A and B together
     - ``+dup_policy=last +empty_as_null=0``
     - ``+test=corners +dup_policy=last +empty_as_null=1``

Base design
-----------

On the RTL at commit 2f58359 with the bench at commit f0adeaf, built in
Verilator from the bench's file list (run respin_base), both options fail
``test=corners``, while all twelve base runs pass.

``+test=corners +dup_policy=last`` (20 failures, stopped):

::

   BENCH FAIL test=corners cycle 447: batch 0 pass 0 word 0: expected 00000000003c7fcf, seen 00000000003a7fcf
   BENCH FAIL test=corners cycle 449: batch 0 pass 0 word 5: expected 423f0ab5e5a63b1c, seen b3c310f92b866e69
   BENCH FAIL test=corners cycle 460: batch 0 pass 0 word 13: expected 0000000000002222, seen 0000000000001111
   BENCH FAIL test=corners: too many failures

``+test=corners +empty_as_null=1`` (20 failures, stopped):

::

   BENCH FAIL test=corners cycle 88: pslverr on a write of mapped address 018
   BENCH FAIL test=corners cycle 105: pslverr on a read of mapped address 018
   BENCH FAIL test=corners cycle 105: CONTROL: expected 00000001, read 00000000
   BENCH FAIL test=corners cycle 488: batch 0 pass 0 word 11: expected 00000001ffc00000, seen 0000000200000000
   BENCH FAIL test=corners: too many failures

The first batch of ``test=corners`` already has a row with a duplicate key and
a lone empty-map marker, so both runs stop before their own batch sets.

Revisions
---------

Each revision's RTL patch, as it stood at the time of these runs, was applied
to a copy of the RTL at commit 2f58359, and the twelve runs ran with the
plusargs of the table above (runs respin_a and respin_b), and for both
patches together (run respin_ab). All twelve pass for each revision and for
the two together. Without their plusargs, revision A fails ``test=corners`` on
the first duplicate key (run respin_a_plain), and revision B fails
``test=errors`` at once, because 0x018 is mapped (run respin_b_plain):

::

   BENCH FAIL test=corners cycle 447: batch 0 pass 0 word 0: expected 00000000003a7fcf, seen 00000000003c7fcf
   BENCH FAIL test=errors cycle 245: read of unmapped 018: pslverr 0, data 00000000
   BENCH FAIL test=errors cycle 262: write to unmapped 018 without pslverr

Revision B after the APB reset fix
----------------------------------

An APB reset clears CONTROL, and the three runs that reset the APB domain in
mid-run failed with ``+empty_as_null=1`` because the model kept the bit. The
revision's bench patch (``eco/rev_b/tb.patch``) now clears the bit in the
model at an APB reset, and in the headers of the batches still due it leaves
out the pass mask, null mask and empty flag, which the interface leaves
undefined, while every other field and word is compared. After each such reset
the bench reads CONTROL as 0 and sets it again once the block is idle. The
same open check covers a CONTROL write made when STATUS reads 0 with
``egress_tready`` held low, at the end of ``test=corners``. The STATUS part of
that case is in the base bench and runs on every design, and the CONTROL
write is in the patch. Without ``+empty_as_null`` the patched bench behaves as
the base bench.

The STATUS case took three tries. With one or two batches of about 120 words,
or a batch of 30 empty maps, the slice of the batch whose turn it was stayed
busy, since the merger reads that batch from its receive lines and takes only
the next batch into its ring. A batch of 16 empty maps fits the egress queue,
and the case now waits for ``egress_tvalid`` before it reads STATUS, since the
first try of it read STATUS before the slice's busy bit had crossed. In the
passing run all 16 headers had passed the header stage before the change, so
they left under the old setting.

All twelve runs with ``+empty_as_null=1`` pass on revision B's RTL (run
revbench_b2, the sign-off's bench group with the sources made from the
committed tree and revision B's patches). On the base RTL, built in Verilator
with the patched bench (run revbench_base_b), the three runs fail at the first
write of 0x018, as the base failed ``test=corners`` above::

   BENCH FAIL test=apb_reset cycle 88: pslverr on a write of mapped address 018
   BENCH FAIL test=apb_reset cycle 105: pslverr on a read of mapped address 018
   BENCH FAIL test=reset_length cycle 88: pslverr on a write of mapped address 018
   BENCH FAIL test=link cycle 88: pslverr on a write of mapped address 018

and ``test=corners`` without the plusarg passes there, the STATUS case
included::

   [12128] corners: STATUS 00000030 after 2 reads, with the records of batch 97 still due
   BENCH PASS

These are bench runs on the RTL only. The revisions' own sign-off
configurations run the bench on their netlists and are not covered here.
