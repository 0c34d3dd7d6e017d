Bench runs for transfers held through an APB reset and for the ingress rate
=============================================================================

Transfers held through an APB reset
-----------------------------------

An APB4 requester cannot withdraw a transfer once its setup phase has begun,
and MKE integration notes, Resets, allow ``rst_apb_n`` at any time. The
bench's ``apb_reset`` test ends with ``held_through_reset``: the bench drives
the bus itself and holds a read of ID, of CONFIG and of an unmapped address
(0x040), and a write of IRQ_ENABLE, through an APB reset of eight cycles that
falls in the setup phase and then, in a second round, in the access phase. It
checks each read's data and error flag, the write's effect, and that
``apb_pready`` rises at the second edge after the release. Revision B's bench
adds a held read of CONTROL.

Each run is ``signoff run signoff/mke_top.toml --only bench`` on a scratch
checkout (runs ab_before and ab_after).

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Bench
     - Result
   * - ab_before
     - commit c3dcf48 (before the mend)
     - commit 8a7463e, with the ``interleave`` test's heap beats set to 0
     - ``test=apb_reset`` fails 6 checks: ID and CONFIG read 0x00000000 and
       the unmapped read has no ``apb_pslverr``, from both phases; the held
       writes take effect
   * - ab_after
     - commit c15df5c (the mend)
     - commit 8a7463e
     - every test passes; ``apb_reset`` notes that the held transfers
       completed

The mend: while the reset holds, ``mke_apb_regs`` registers the read data and
error flag of a selected transfer at every edge, so the access phase after the
reset sees the register's value. Ordinary transfers keep no wait state.

The ingress rate and its bound
------------------------------

The ``interleave`` test sends eight batches of 256 words and 64 heap beats to
the four slices in turn, beat by beat, and since commit 8a7463e fails when it
takes fewer beats than cycles from its first beat to its last. On the RTL it
takes 904 beats in 904 cycles (ab_after).

The scratch run ingress_h repeated the test with the heap beats of every
batch set to 0, 8, 24 and 64 (a plusarg in a scratch copy of the bench, not
committed), to see the bound fail and to measure the rate with fewer heap
beats. ab_before also ran the test with 0 heap beats.

.. list-table::
   :header-rows: 1

   * - Heap beats ``H``
     - Beats
     - Cycles
     - Beats a cycle
     - Bound
   * - 0
     - 392
     - 490
     - 0.800
     - fails
   * - 8
     - 456
     - 524
     - 0.870
     - fails
   * - 24
     - 584
     - 620
     - 0.942
     - fails
   * - 64
     - 904
     - 904
     - 1.000
     - passes

A slice drains an entry beat in 16 cycles and a value beat in 8 (MKE
specification, Batch loader), so once a batch's heap beats are spent its
entry, value, value groups go in at 0.75 beats a cycle over four slices; the
fewer the heap beats, the more of the batch goes in at that rate.
