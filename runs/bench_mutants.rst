Mutant survivors of the whole sign-off
======================================

The whole sign-off of both levels at commit 2863989 (runs slice_s3 and top_s2)
left three surviving mutants, two in the slice and one in the top:

::

   mke_slice 0,all,survived,,"rtl/slice/mke_slice_loader.sv:296: u_loader.entry_done[1] stuck at 1 in 'half_state[h] == HALF_LOADING && entry_done[h]', in the logic of u_loader.half_state"
   mke_slice 104,control,survived,,"rtl/slice/mke_slice.sv:212: 'stall[i] <= 1'b0' stuck at 0, in the logic of stall"
   mke_top 24,all,survived,,rtl/common/mke_sram_256x128.sv:11: u_merger.memory_enable[0] stuck at 1 at pin ce_in of u_merger.g_reorder[0].u_reorder.u_macro

The command's proof did not decide them within its minute, so they count as
survivors. Each was traced through the RTL below. None of them can change a
port or a register that the documents specify, in any mode or input sequence
that MKE interface allows, so no test can catch them and none was written for
them. The bench changes of this round (the waiting sink, the core reset under
backpressure, the toggling backpressure and the respin corner batches) were
run against them all the same, and they still survive, as the results below
show.

Slice 0: a half ready before its entry table is written
-------------------------------------------------------

The mutant lets buffer half 1 go from loading to ready as soon as its value
and heap memories are written, without waiting for the entry table. The entry
table is always finished before the value table, so the condition never
depends on ``entry_done`` and the mutant changes nothing.

A slice sees the beats of a batch in the order in which the source sends
them, because the top's loader forwards them in order and tags each with its
kind (MKE interface, Batch format). Entry beat ``i`` is followed by value
beats ``2i`` and ``2i + 1``, and a batch of ``W`` words has ``V = ceil(W / 8)``
value beats, never fewer than ``2E - 1`` for ``E = ceil(W / 16)`` entry beats.
So the last entry beat, which holds the last ``w`` of the ``W`` words, is
always followed by the value beats that hold the same ``w`` values: beat
``2E - 2`` with ``min(w, 8)`` of them and, for ``w`` over 8, beat ``2E - 1``
with the rest. The slice's beat buffer pops in order, at most one beat a
cycle, and each staging register drains a word a cycle without stalling. The
last value beat is therefore popped at least one cycle after the last entry
beat and has as many words left to write, so ``value_done`` is set at least
one cycle after ``entry_done``. A rejected batch sets all three flags at its
header, and a core reset clears them together. The proof takes the slice's
``load_`` inputs as free, where a value beat may arrive before its entry beat,
which is why it could not decide.

Slice 104: an entry stall copy that keeps its value in reset
------------------------------------------------------------

The mutant removes the reset of copy 1 of the stall register
(``stall[STALL_ENTRY]``), which only gates the sequencer's stage 0 and entry
registers. Every control flop of those two stages has its own synchronous
reset, which takes priority over the stall, so they clear whatever the copy
holds. The copy's input, ``stall_next``, is built from flops that are all in
reset, so it is 0 at the first edge after the slice's reset register rises,
and from then on the copy equals the others. For the one cycle in between, a
held stall keeps stage 0 and the entry registers at their reset values, which
are the values they would load from the sequencer's own reset state, and it
keeps the unreset entry word, which only feeds the heap macros' read address
while every valid flag behind it is 0. The outcome is the same for a reset at
the specification's minimum of 16 cycles and for any longer one, and a shorter
core reset is outside MKE interface (Clocks and resets).

Top 24: a reorder macro enabled in every cycle
----------------------------------------------

With its chip enable held at 1, reorder macro 0 reads the word at its held
address in every cycle, so its output no longer holds the last word read.
Writes are unchanged, because the write enable is separate and the merger
raises the chip enable with every write. The merger enables each macro whose
words a ring read uses (both macros when the read reaches lane 2 or 3), and
the output register takes the macro outputs at the next edge, so every word
within the read's count comes from a macro that was enabled. Only words past
the count differ, and neither the header stage, which finds headers among the
valid lanes only, nor the egress queue, which writes lanes below the count
only, passes them on. ``egress_tdata`` beyond ``egress_tkeep`` comes from the
queue's own storage, so even the words that MKE interface leaves undefined are
unchanged.

Results
-------

The mutant checks ran with ``signoff run signoff/NAME.toml --only
lock,design,bench,mutants`` on the RTL at commit 2f58359, whose new port
registers renumber the top's draw, so that mutant 24 is now 25.

.. list-table::
   :header-rows: 1

   * - Level, run
     - Bench at
     - All modules
     - Control logic
     - Survivors
   * - slice, slice_s3
     - 2863989
     - 29 of 30
     - 19 of 20
     - 0, 104
   * - top, top_s2
     - 2863989
     - 29 of 30
     - 20 of 20
     - 24
   * - slice, slice_mut2
     - f0adeaf
     - 29 of 30
     - 19 of 20
     - 0, 104
   * - top, top_mut
     - f0adeaf
     - 29 of 30
     - 20 of 20
     - 25 (the former 24)

The bars are 26 of 30 and 14 of 20, so both levels pass with these
survivors. The bench check in the same runs passed every run, with
``bench_entries_per_cycle`` at 0.946.
