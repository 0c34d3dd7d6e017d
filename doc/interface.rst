MKE interface
=============

MKE is the map-column key lookup evaluator. It takes batches of map-typed rows on
a 512-bit AXI4-Stream ingress, looks up to 64 query keys in every row's map, tests
each found value against an inclusive range, and returns one record per row and
pass on a 256-bit AXI4-Stream egress. It also carries the column decoder's 544-bit
credit link through to the aggregation block. This document gives what is seen at
the ports and registers, fully enough to verify the block from it. The design
itself is described in the specification (MKE specification).

``C`` stands for the number of comparator columns in a slice (the RTL constant
``mke_pkg::COLUMNS``), and ``PB`` for the width of the pass number,
``max(1, ceil(log2(ceil(64 / C))))``. The table below gives the values in use.

.. list-table::
   :header-rows: 1

   * - Constant
     - Value
     - Meaning
   * - ``C``
     - 11
     - comparator columns per slice
   * - ``PB``
     - 3
     - bits of the pass number
   * - passes
     - ``ceil(K / C)``
     - passes over a batch for a program of ``K`` keys

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk_core``
     - in
     - core clock, 1.4 GHz (714 ps); every port below but APB and ``irq`` is timed on it
   * - ``clk_apb``
     - in
     - APB clock, 250 MHz, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - core reset, active low, asserted asynchronously
   * - ``rst_apb_n``
     - in
     - APB reset, active low, asserted asynchronously

Each reset is released through a two-stage synchronizer in its own domain.
``rst_core_n`` must be held low for at least 16 cycles of ``clk_core`` and
``rst_apb_n`` for at least 8 cycles of ``clk_apb``, with the clock running.

From the cycle in which ``rst_core_n`` falls until two ``clk_core`` edges after it
rises, ``ingress_tready`` and ``egress_tvalid`` are low. After a core reset:

* no program is loaded in either half,
* the batch number restarts at 0 and every slice is empty,
* ERROR, IRQ_ENABLE and ERROR_BATCH keep their values, and an error that had not
  yet reached the APB clock is lost,
* the link keeps running: its stages have no reset, so a core reset alone loses
  no link transfer and no credit.

From the cycle in which ``rst_apb_n`` falls until two ``clk_apb`` edges after it
rises, ``apb_pready`` and ``irq`` are low. An APB reset clears the APB registers
and loses errors that are still on their way from the core clock. It does not
disturb the core: batches, programs and the link carry on. In revision B it
also clears CONTROL, so with EMPTY_AS_NULL at 1 the headers in flight at that
moment are undefined unless the block is idle (see APB).

The first transfer may be offered in the first cycle after the ready output rises.
A transfer in flight when ``rst_apb_n`` falls is held with ``apb_pready`` low and
completes after the reset: a read returns the register's value after the reset,
and a write takes effect.

The crossing bounds and the reset minimums hold at these two frequencies; other
frequencies are not supported in ``func``.

Ingress (west edge)
-------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``ingress_tvalid``
     - in
     - 1
     - AXI4-Stream valid
   * - ``ingress_tready``
     - out
     - 1
     - AXI4-Stream ready
   * - ``ingress_tdata``
     - in
     - 512
     - beat data
   * - ``ingress_tkeep``
     - in
     - 64
     - ignored; every beat is read whole
   * - ``ingress_tlast``
     - in
     - 1
     - last beat of a batch or program
   * - ``ingress_tdest``
     - in
     - 3
     - 0 to 3 a batch for that slice, 4 a program for half 0, 5 a program for half 1

A transfer takes place in a cycle with ``ingress_tvalid`` and ``ingress_tready``
both high. ``ingress_tready`` is registered and never depends on
``ingress_tvalid``, so a source may wait for ``ingress_tready`` before it raises
``ingress_tvalid``. The block raises ``ingress_tready`` only when its buffer of
three beats has room for three: the beat in its port register, one that may be
transferred in the current cycle, and the next. ``ingress_tready`` may therefore
stay low while the buffer lacks that room, even with no beat offered. While the
loader keeps up, ``ingress_tready`` stays high and the ingress takes one beat a
cycle. A slice writes one entry-table word and one value a cycle, so the
ingress takes one beat a cycle only with four batches interleaved (MKE,
Targets and results); batches sent one after another load one slice at a time.

Every beat of one batch or program carries the same ``tdest``. Beats
of batches with different ``tdest`` may be interleaved in any way. A program's
beats must not be interleaved with other beats. Every beat with a ``tdest`` of 6
or 7 is dropped and sets error BAD_DEST.

Batch numbers
~~~~~~~~~~~~~

Batches are numbered from 0 after a core reset. The ``k``-th batch sent with
``tdest`` ``s`` is batch ``4k + s``, so batch ``n`` is loaded and evaluated by slice
``n mod 4``. Records leave the egress in batch order, and within a batch in pass
order and then row order. A rejected batch keeps its number and produces no
record.

The source must keep to this send window, or ingress can stall for good: the first
beat of batch ``n + 8`` is sent only after the last beat of every batch up to
``n``.

Ingress also stalls, for a time, while the slice of a batch header already holds
four batches whose records have not all left the egress. Within the send window
this always clears.

Batch format
~~~~~~~~~~~~

A batch is a header beat followed by entry, value and heap beats. The header
beat is:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 15:0
     - ``words``
     - entry-table words ``W``, 1 to 256; row markers count
   * - 23:16
     - ``heap_beats``
     - heap beats ``H``, 0 to 64
   * - 24
     - ``half``
     - program half that the batch is evaluated against
   * - 511:25
     - reserved
     - ignored

A batch is rejected (error OVERSIZE) when ``W`` is 0 or over 256 or ``H`` is over
64, and otherwise (error NO_PROGRAM) when the named half holds no program. A
rejected batch's beats are dropped up to and including the first beat with
``tlast``, which may be the header itself.

An accepted batch has ``E = ceil(W / 16)`` entry beats, ``V = ceil(W / 8)`` value
beats and ``H`` heap beats after its header, ``1 + E + V + H`` beats in all. Their
order repeats the pattern entry, value, value, heap, heap, heap, heap, and a kind
whose beats are all sent is skipped from then on. For ``W`` = 20 and ``H`` = 3 the
kinds are E V V H H H E V (two entry beats, three value beats). The header's count is the batch's length. If a
beat's ``tlast`` differs from whether it is the last beat so counted, the header
included, error FRAMING is set and nothing else changes.

* Entry beat ``i`` holds entry-table words ``16i`` to ``16i + 15``, word ``16i + j`` in
  bits ``32j + 31 : 32j``. Words at ``W`` and above are ignored.
* Value beat ``i`` holds values ``8i`` to ``8i + 7``, value ``8i + j`` in bits
  ``64j + 63 : 64j``. Value ``k`` belongs to entry-table word ``k``.
* Heap beat ``i`` holds heap bytes ``64i`` to ``64i + 63``, byte ``64i + j`` in bits
  ``8j + 7 : 8j``.

Entry-table word:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 11:0
     - ``offset``
     - first byte of the key in the heap
   * - 24:12
     - ``length``
     - key length in bytes, 0 to 4096
   * - 25
     - ``row_end``
     - last word of its row
   * - 27:26
     - ``kind``
     - 0 map entry, 1 null-map marker, 2 empty-map marker, 3 reserved (read as a map entry)
   * - 28
     - ``value_null``
     - the entry's value is null
   * - 31:29
     - reserved
     - ignored

A row is a run of words ending with one that has ``row_end`` set; word ``W - 1``
ends a row whatever its ``row_end``. A row with a null map or an empty map should
be a single marker word. A marker in a row with other words sets its flag for the
row, and the row's entries are still compared. Key byte ``k`` of an entry is heap
byte ``offset + k``, and heap bytes past 4095 wrap to byte 0. For an entry of at
most 32 bytes, ``offset + length`` must not exceed ``64 H``, except that with
``H`` = 64 bytes past 4095 wrap to byte 0; otherwise its result is not defined.

Program format
~~~~~~~~~~~~~~

A program holds ``K`` query keys, 1 to 64. It is a header beat with ``K`` in bits
6:0 (bits 511:7 ignored), followed by ``K`` key beats, ``tlast`` on the last.
A program with ``K`` of 0 or over 64 is rejected (error BAD_PROGRAM) and its beats
are dropped up to and including the first beat with ``tlast``, which may be the
header itself. The half keeps its old program. If a beat's ``tlast`` differs from whether it
is key beat ``K``, the header included, error FRAMING is set and nothing else
changes: the count holds.

Key beat ``k`` (query key ``k``, column ``k mod C`` of pass ``k div C``):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 255:0
     - ``key``
     - key bytes, byte ``j`` in bits ``8j + 7 : 8j``; bytes at ``length`` and above are ignored
   * - 319:256
     - ``lower``
     - lower bound, inclusive
   * - 383:320
     - ``upper``
     - upper bound, inclusive
   * - 389:384
     - ``length``
     - key length, 0 to 32; a key over 32 bytes never matches
   * - 390
     - ``signed``
     - compare the value and bounds as two's-complement numbers
   * - 511:391
     - reserved
     - ignored

A program beat to a half is held (``ingress_tready`` low) until every batch that
names that half has left the egress, and the new program is used by every batch
accepted after its header. The source must therefore send a program for a half
only after the last beat of every earlier batch; with a batch still unsent ahead
of it in batch order the block stalls for good. After a program is loaded into a
half, no slice uses keys or bounds that it had fetched from that half before.

Evaluation
~~~~~~~~~~

For every pass ``p`` of a batch and every row, column ``c`` stands for query key
``q = pC + c``. The column is active when ``q < K``.

* The column is *found* when the row has a map entry whose length equals the
  key's length, is at most 32, and whose bytes equal the key's bytes. The first
  such entry in the row gives the column's value and null flag.
* The column *passes* when it is found, its value is not null, the row has no
  null-map marker, and ``lower <= value <= upper``, unsigned unless the key is
  signed.
* The column is *null* when it is found with a null value, or when the row has a
  null-map marker and the column is active.

A row that is a single null-map marker therefore finds and passes nothing and has
every active column null. A row that is a single empty-map marker finds, passes
and nulls nothing and sets the header's ``empty`` flag. In a row that mixes a
marker with map entries, the entries are found and their values sent as usual,
and the marker adds its flag as above.

Two metal-only revisions change this evaluation, each as an option of its own
level (MKE specification, Respin):

* In revision A of the slice, duplicate keys are last-wins. The last entry of
  the row whose key matches gives the column's value and null flag, and found,
  pass and null follow from that entry as above.
* In revision B of the top, CONTROL.EMPTY_AS_NULL set makes an empty-map marker
  count as a null-map marker. Such a row has ``empty`` at 0, every active
  column null and none passed, and a found column still sends its value. With
  the bit at 0 the header is as above.

Egress (east edge)
------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``egress_tvalid``
     - out
     - 1
     - AXI4-Stream valid
   * - ``egress_tready``
     - in
     - 1
     - AXI4-Stream ready
   * - ``egress_tdata``
     - out
     - 256
     - four 64-bit words, word 0 in bits 63:0
   * - ``egress_tkeep``
     - out
     - 32
     - 8 bytes set for each word that holds data, from word 0 up
   * - ``egress_tlast``
     - out
     - 1
     - last beat of a pass

Every pass of every accepted batch gives one packet, ended by ``egress_tlast``.
The packet holds, for every row of the batch in order, a header word followed by
the values of the found columns in column order. Words are packed four to a beat
with no gap, and only a packet's last beat can be partly filled. The value of a
found column whose value is null is sent as it was loaded. The data of words that
``egress_tkeep`` leaves out is not defined. ``egress_tvalid`` never depends on
``egress_tready``: a beat is offered without waiting for ``egress_tready``, and
how soon it follows its input is not specified; a sink may
hold ``egress_tready`` low until it sees ``egress_tvalid``. Once ``egress_tvalid`` is
high, the beat is held until ``egress_tready`` is high or a core reset begins. A
beat held when a core reset begins is dropped, whatever ``egress_tready`` does,
and the packet it belonged to is not completed.

Header word:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - ``C - 1 : 0``
     - ``found``
     - found mask, column ``c`` in bit ``c``
   * - ``2C - 1 : C``
     - ``pass``
     - pass mask
   * - ``3C - 1 : 2C``
     - ``null``
     - null mask
   * - ``3C``
     - ``empty``
     - the row is an empty map
   * - ``3C + PB : 3C + 1``
     - ``pass_number``
     - the pass, 0 for the first
   * - 63 : ``3C + PB + 1``
     - reserved
     - 0

Link
----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``link_in_valid``
     - in
     - 1
     - west to east valid
   * - ``link_in_data``
     - in
     - 544
     - west to east data
   * - ``link_in_credit``
     - out
     - 1
     - credit back to the west neighbour
   * - ``link_out_valid``
     - out
     - 1
     - valid to the east neighbour
   * - ``link_out_data``
     - out
     - 544
     - data to the east neighbour
   * - ``link_out_credit``
     - in
     - 1
     - credit from the east neighbour

``link_out_valid`` and ``link_out_data`` in cycle ``t + 2`` equal ``link_in_valid``
and ``link_in_data`` in cycle ``t``, and ``link_in_credit`` in cycle ``t + 2`` equals
``link_out_credit`` in cycle ``t``, in every cycle, through a core reset, an APB
reset and in any mode but scan shift. The link never stalls, drops or reorders a
transfer. Its stages have no reset: after power-up, or a reset of both
neighbours, the outputs are known two cycles after the inputs are.

APB
---

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - APB4 control
   * - ``apb_paddr``
     - in
     - 12
     - byte address; bits 1:0 ignored
   * - ``apb_pwdata``
     - in
     - 32
     - write data
   * - ``apb_pstrb``
     - in
     - 4
     - write byte strobes
   * - ``apb_pprot``
     - in
     - 3
     - ignored
   * - ``apb_prdata``
     - out
     - 32
     - read data, valid in the access phase
   * - ``apb_pready``
     - out
     - 1
     - high in the access phase of every transfer: no wait states outside an APB reset (see Clocks and resets)
   * - ``apb_pslverr``
     - out
     - 1
     - high for an address not in the register map
   * - ``irq``
     - out
     - 1
     - level, high while ``ERROR & IRQ_ENABLE`` is not 0

A write takes effect in the access phase, on the bytes that ``apb_pstrb``
selects. A write to a read-only register or an unmapped address changes nothing,
and an unmapped address also gives ``apb_pslverr``. Reads of unmapped addresses
return 0, and so do reserved bits of every register.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ID
     - RO
     - 0x4D4B4501
     - block identifier and revision
   * - 0x004
     - CONFIG
     - RO
     - 0x0000430B
     - bits 4:0 comparator columns ``C``, bits 10:8 ``PB``, bits 15:12 slices (4)
   * - 0x008
     - STATUS
     - RO
     - 0
     - bits 3:0 slice ``s`` holds a batch, from its header until it has passed the batch's last word to the merger, bits 5:4 program half ``h`` loaded
   * - 0x00C
     - ERROR
     - RW1C
     - 0
     - sticky error bits, see below; a 1 written clears the bit
   * - 0x010
     - IRQ_ENABLE
     - RW
     - 0
     - bits 4:0 enable ``irq`` for the ERROR bit of the same number
   * - 0x014
     - ERROR_BATCH
     - RO
     - 0
     - bits 15:0 the low 16 bits of the number of the batch whose rejection report reached the APB clock first while ERROR bits 0 and 4 were both 0
   * - 0x018
     - CONTROL
     - RW
     - 0
     - revision B only, unmapped before it: bit 0 EMPTY_AS_NULL reports an empty map as a null map (see Evaluation)

ERROR bits:

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Set when
   * - 0
     - OVERSIZE
     - a batch header gives ``W`` of 0 or over 256, or ``H`` over 64
   * - 1
     - FRAMING
     - a beat's ``tlast`` differs from whether it is the last beat that its header counts, the header included
   * - 2
     - BAD_DEST
     - a beat has ``tdest`` 6 or 7
   * - 3
     - BAD_PROGRAM
     - a program header gives ``K`` of 0 or over 64
   * - 4
     - NO_PROGRAM
     - a batch names a half that holds no program

The core clock reads CONTROL without a synchronizer, so software writes it only
while the block is idle, before the first batch or once every batch sent has
left the egress, up to the ``egress_tlast`` of its last packet. STATUS at 0 is
not enough. A slice's bit falls once the slice has passed every row to the
merger, and with ``egress_tready`` low the records of whole batches can still
wait in the merger after STATUS reads 0.

The APB reset clears CONTROL at the first ``clk_apb`` edge after ``rst_apb_n``
falls. When CONTROL changes while the block is not idle, by a write or by an
APB reset with EMPTY_AS_NULL at 1, every header that has not left the egress is
undefined in its pass mask, null mask and ``empty`` flag. Such a header may
follow either setting, or take these fields from different settings. Its found
mask and pass number, and every value word, are as Evaluation gives them, and
every batch whose first beat is transferred after the change follows the new
setting. After an APB reset alone, software writes CONTROL again once
the block is idle.

STATUS and the ERROR bits come from the core clock through synchronizers, so
they follow events by up to nine ``clk_apb`` cycles plus eight ``clk_core``
cycles, counted for an error from the ``clk_core`` edge at which the loader
takes the beat that causes it, two cycles after the beat's transfer when no
beat waits ahead of it. After an APB reset STATUS reads 0 until the core's
flags have crossed again, within the same bound. Software clears ERROR bits by writing ones; an error that arrives in the
same cycle as its clear stays set.

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``scan_en``
     - in
     - 1
     - shift enable; 0 in functional mode
   * - ``scan_mode``
     - in
     - 1
     - test mode; bypasses the reset synchronizers; 0 in functional mode
   * - ``scan_in``
     - in
     - 19
     - chain inputs: 4s to 4s + 3 for slice ``s``, 16 and 17 the top's core chains, 18 its APB chain
   * - ``scan_out``
     - out
     - 19
     - chain outputs, numbered as ``scan_in``

In scan shift both clocks run at 100 MHz with ``scan_en`` and ``scan_mode`` at 1.
