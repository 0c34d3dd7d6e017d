MKE specification
=================

MKE is built as a top level (``mke_top``) that holds four copies of one hardened
slice (``mke_slice``). The top receives batches and query programs on the ingress,
hands each batch to one slice, serves the query keys to the slices, merges their
results into the egress in batch order, and carries the column decoder's credit
link through. Each slice buffers two batches, walks one of them an entry a cycle,
compares every key with a set of comparator columns, and writes one record per
row and pass. What you see at the ports and registers is given in MKE interface,
and the ports between the top and a slice in Slice boundary. This document gives
the design behind them, with its floorplan and clocking.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Cells
     - Macros
   * - slice
     - ``mke_slice``
     - 4, hardened once and placed four times
     - 61,932 from synthesis (plan 61,000)
     - 10
   * - top
     - ``mke_top``
     - 1
     - 46,532 of its own from synthesis (plan 25,000)
     - 6

The top's own logic came to nearly twice the plan, mostly in the merger's
receive buffers and egress queue and the loader's beat buffer (see the run
table). It stays under the limit of 1.5 times the 50,000 cells that the top's
sign-off allows. The
number of comparator columns in a slice is the RTL constant ``mke_pkg::COLUMNS``
(``C`` below). It is set once, from the first synthesis, to the value between 6
and 20 whose slice cell count comes nearest to 61,000. That is 11, at 61,932
cells, against 58,889 at 10 and 66,010 at 12.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - SDC period
     - Domain
   * - ``clk_core``
     - 1.4 GHz
     - 714 ps
     - every unit but the APB block, the slices included
   * - ``clk_apb``
     - 250 MHz, asynchronous to ``clk_core``
     - 4000 ps
     - APB registers and ``irq``

The block has two modes. In ``func`` the core and APB clocks run at their own
rates and ``scan_en`` and ``scan_mode`` are 0. In ``shift`` both clocks run at
100 MHz and both scan inputs are 1. Constraints are written for each mode.

Data flow
---------

A run starts with a query program of up to 64 keys, each with its length, an
inclusive range and a signed flag. Batches that name the program's half follow.
The top numbers the batches from reset and sends batch ``n`` to slice ``n mod 4``,
so beats of four batches can be interleaved on the ingress and all four slices
load at once. A slice evaluates a batch in ``ceil(K / C)`` passes for a program
of ``K`` keys, and a pass walks every entry-table word of the batch once. The
merger takes the slices' records in batch order, completes their headers, and
packs them four words to an egress beat. The formats of batches, programs,
records and headers are given in MKE interface (Batch format, Program format,
Egress) and in Slice boundary (Result words).

.. list-table::
   :header-rows: 1

   * - Unit
     - Level
     - Memories
   * - batch loader
     - top
     -
   * - program store and column fetch
     - top
     - query keys 2 x ``fakeram7_64x256``, bounds 2 x ``fakeram7_128x64``
   * - merger
     - top
     - egress reorder 2 x ``fakeram_256x128``
   * - link
     - top
     -
   * - APB registers and interrupt
     - top (``clk_apb``)
     -
   * - slice loader
     - slice
     - entry table 2 x ``fakeram7_256x32``, key heap 4 x ``fakeram7_64x256``,
       values 2 x ``fakeram_256x64``
   * - entry sequencer
     - slice
     -
   * - key aligner
     - slice
     -
   * - comparator array
     - slice
     -
   * - value predicates
     - slice
     -
   * - result assembler and result FIFO
     - slice
     - results 2 x ``fakeregfile_128x64`` (two-port)

Every macro sits behind a wrapper module of its own (``mke_sram_*`` and
``mke_regfile_128x64``). The kit ships empty stubs for some of the macros, so
the project has its own behavioral models of all six for simulation. The macros'
Liberty is typical only, so sign-off derates it by 10% and every SRAM timing
figure in this document is an estimate. The read is 218 ps typical (240 ps
derated) and the setup 50 ps.

Batch loader
------------

Every ingress input that the loader reads (``tdata``, ``tlast``, ``tdest`` and
``tvalid``) goes into a port register without an enable. A valid flop beside
them takes ``ingress_tvalid`` AND the registered ``ingress_tready`` that drives
the port, at the same edge as the beat, so a beat is written into the loader
exactly when it was transferred. At the next edge the beat moves into a buffer
of three beats, and the loader routes the beat at the buffer's head by
``ingress_tdest``. The port register thus adds one cycle between a transfer and
the loader.

``ingress_tready`` comes from a flop whose input is computed from the buffer's
count, the port valid flop and the head's removal, never from the current
``ingress_tvalid``. It rises only when the buffer has room for the beat in the
port register, a beat that may be transferred in the current cycle, and the
next one. While the head leaves every cycle the buffer holds one beat and
``ingress_tready`` stays high, so the ingress takes one beat a cycle. A head
that waits one cycle costs the ingress one cycle. ``ingress_tvalid`` passes
one gate between the west channel and its flop, and the other inputs none.

Beats with a destination of 0 to 3 belong to the next batch
for that slice, and beats with 6 or 7 are dropped one by one. The loader keeps a
batch counter for each slice, so the ``k``-th batch for slice ``s`` is batch
``4k + s`` (MKE interface, Batch numbers). The counters restart only with a core
reset, never with a new run or program, so short runs keep the four slices in
turn.

At a batch's header beat the loader checks the header and the named program
half. A rejected batch still goes to its slice as a header beat with the
rejected bit set (Slice boundary, ``load_data``), and the loader drops its other
beats up to its ``tlast``. The slice answers with a single token word, which ends
the batch's turn at the merger, and the batch number is reported in
ERROR_BATCH. An accepted batch's beats follow its header in the pattern entry,
value, value, heap, heap, heap, heap, with a kind skipped once its beats are all
sent. The loader counts the beats of each kind from the header, tags each beat
with its ``load_kind``, and checks ``tlast`` against that count for the FRAMING
error.

The load bus (``load_kind`` and ``load_data``) is shared by the four slices,
with a ``load_valid`` for each. Each slice has six beat slots behind its input
register. The loader holds a credit counter for every slice and sends a beat
only when that slice's counter is above zero. The slice returns one credit for
every slot that it frees and, after reset, one for each of its slots, so the
counters start at zero and need no knowledge of the slice's depth. For every
batch header that it sends, the loader also queues the batch's program half for
the merger, at most four batches deep for each slice. The head beat waits, and
the ingress buffer fills, while the beat cannot be sent. Because the
ingress carries one stream, a slice without credit holds every beat behind it,
which is why the source must keep the send window described under Source
obligations.

The pattern is chosen so that a slice writes its three memories at the same
time. A slice drains an entry beat at one 32-bit word a cycle (16 cycles) and a
value beat at one 64-bit word a cycle (8 cycles), and writes a heap beat at once.
One group of seven beats therefore takes a slice 16 cycles, and four slices
together take up to 1.75 beats a cycle, above the ingress rate of one beat a
cycle. A group without heap beats (entry, value, value) takes 0.75.

Program store and column fetch
------------------------------

Program beats (``tdest`` 4 and 5) load the half that the destination names. A
program beat is held until every batch that names that half has left the egress,
because the slices and the merger read the half until then. The key count is
kept in a register for each half, key ``k`` is written at address ``k`` of the
half's query key macro, and its bounds at address ``64h + k`` of the lower and
upper bound macros. The loader clears the key bytes at the key's length and
above before they are written. The key length and the signed flag are kept in
registers. At the program's header the loader clears the half's loaded flag, and
when the last key beat is written it sets the flag and pulses
``prog_invalidate`` for the half to every slice.

A slice asks for the columns of one pass with ``prog_request``. The fetch unit
serves one request at a time, taking the slices in turn, and reads one key and
its two bounds a cycle. It pauses while a program key is written, because the
write uses the same macros. It sends the ``C`` columns of the pass in rising
order to the slice that asked, and a column whose key number is at or above
``K`` is sent with length 63 so that it never hits. Keys are zero at ``length``
and above, as loaded, so the slice compares whole 256-bit words.

Slice loader
------------

The slice writes each batch into the idle half of its ping-pong buffers. Heap
beat ``i`` holds heap words ``2i`` and ``2i + 1`` and is written as it arrives,
one word to the even bank and one to the odd bank at address ``i``. Entry and
value beats are moved into a 512-bit staging register each and drain into the
entry and value tables a word a cycle. A half goes from empty to loading at its
header, to ready when its three memories are written, to evaluation when the
sequencer starts it, and back to empty when the last word of its last pass has
left the memories and reached the compare stage. The slice holds at most two
batches, one in each half. It has six beat slots, and a header waits in its slot
until the next half in turn is empty.

Entry sequencer and passes
--------------------------

The sequencer starts the batches of a slice in load order. It reads one
entry-table word a cycle, from word 0 to word ``W - 1``, and repeats the walk for
every pass. A row ends at a word with ``row_end`` set or at the batch's last
word. Null-map and empty-map markers pass through the pipeline like entries but
never hit.

The columns of a pass (key, length, bounds and signed flag for each of the ``C``
columns) are held in the active column registers. A second set, the shadow
column registers, receives the next pass's columns over the ``prog_`` bus while
the current pass runs. At a pass boundary the shadow set is copied into the
active set, so the next pass starts in the following cycle without a gap. The
sequencer asks for pass ``p + 1`` of the current batch while pass ``p`` runs,
and for pass 0 of the next batch during the last pass. When the active set
already holds the columns that are needed next, no request is made, so a program
that fits in one pass is fetched once for any number of batches. A
``prog_invalidate`` pulse for a half marks the active and shadow sets taken from
it as invalid, and a fetch from that half that is in progress is discarded. A
batch then waits for a fresh fetch, and never uses columns of a program that has
since been replaced.

Key aligner
-----------

Each key is cut from a 64-byte window made of two consecutive 32-byte heap
words. The heap of a half is split into two banks of 64 words, with even words
in one and odd words in the other, so the two words of any window are read in
the same cycle. For a key at byte offset ``a``, the window starts at word
``w = a div 32``. The even bank is read at ``(w + 1) div 2`` and the odd bank at
``w div 2``, both modulo 64, which also covers the window that wraps from word
127 to word 0. The aligner rotates the window right by ``a mod 32`` bytes, keeps
the low 32 bytes, and zeroes every byte at the key's length and above. The
key's length goes on as a 6-bit code, and a key longer than 32 bytes gets the
code 33, which no column holds. Row markers and the token of a rejected batch
carry a cleared keyed flag, which blocks every hit, because the active columns
hold no program until the first fetch after reset.

Comparator array
----------------

The comparator array holds ``C`` columns and compares the aligned key with all
of them in the same cycle. Because both the aligned key and the column key are
zero at their length and above, a hit is a plain 256-bit equality together with
equal length codes, and the column needs no byte mask. A column key over 32
bytes, and an inactive column, is stored with the length 63, which no entry's
code equals.

Each column has a found flag, a 64-bit value register and a null flag. The first
hit in a row sets the found flag and captures the entry's value and null flag.
The capture enable is ``hit & ~found``, built as a separate gate in each column
(the module ``mke_capture_enable``, which synthesis must keep as a separate
cell), because the metal-only respin rewires it (see Respin). In revision A the
enable is ``hit``, so the last hit in a row gives the value and null flag. At a
row's end the column registers are handed to the value predicates and cleared
for the next row.

Value predicates
----------------

At the end of each row the column registers are copied into the row register,
and every column is tested against its range there while the next row is
compared. A column passes when it is found, its value is not null, the row has
no null-map marker, and the value lies between the lower and upper bounds
inclusive. The compare is unsigned, or two's complement when the key's signed
flag is set. The found, pass and null masks and the values are then registered
for the result assembler.

The bounds are copied from the shadow set into the active set at the end of the
first row of a pass, when that row enters the row register, while the keys are
copied when the pass's first word enters the compare stage. The shadow set is
free for the next fetch only after both copies.

Slice pipeline
--------------

A registered SRAM read counts as one cycle, with the address into the macro at
one edge and the data into a flop at the next.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Work
   * - 1
     - entry read
     - entry table read, entry register
   * - 2
     - heap address
     - word address and bank select to the four heap macros
   * - 3
     - heap read
     - both banks read, 512-bit window register
   * - 4
     - align
     - rotate by the key offset, mask by the length, 256-bit key register
   * - 5
     - compare
     - key against every column, length-masked compare, hit register

Entry read to column hit takes five cycles, which is the limit in the
requirements. The value table is read alongside, so the entry's value reaches
the columns in cycle 6, where the capture takes place. Stage 5 is the critical
stage. The aligned key fans out 256 bits to every column, so the columns are
placed as a compact array next to the aligner, and the key register is built as
four copies (``mke_pkg::KEY_COPIES``), each driving one group of columns.

Stall rule
----------

The pipeline from the entry table's address register to the capture registers
holds as one, and it holds in one case only. A row's last word would reach the
capture stage while the row register of the value predicates is still taken. The
row register is freed in the cycle in which the result assembler writes the last
words of the row before it, and the assembler writes only while the result FIFO
has room for two words. The stall is decided a cycle ahead, from the word that
will enter the hit register and the assembler's next state, and it is a
register. To limit its fanout it is built as twelve copies: one each for the
sequencer, the entry register, the pipeline control and the window register,
and one for each key copy and each column group.

Under a stall every macro is read again at the held address, so its output
still belongs to the held word when the stall ends. While the FIFO has room,
rows of at most one found column never stall, because the assembler writes the
header and the first value in the same cycle.

The sequencer also leaves gaps, without a stall, when the columns of the next
pass or batch have not yet arrived in the shadow set.

Result assembler and result FIFO
--------------------------------

The result assembler takes each row from the value predicates and writes the
row's header and the values of its found columns, in column order, into the
result FIFO. The first cycle writes the header and the first value, and each
further cycle two values, so a row of ``f`` found columns takes
``ceil((f + 1) / 2)`` cycles. The FIFO holds 256 words in two banks of 128 words,
two-port register files with even words in one and odd words in the other, so
it writes two words and reads two words in the same cycle. The assembler writes
only while at least two words are free.

The FIFO's output sends a pair of words when two are written, or a single word
when no more are on the way, against a credit counter that ``res_credit`` fills.
Its output is a register, as is every other slice output and every slice input,
so each boundary path has a flop at both ends. The slice's header word differs
from the egress header (Slice boundary, Result words). It carries a null-map
flag instead of the expanded null mask, and marks the last row of the pass and
of the batch. For a rejected batch the slice writes only a token word.

Merger
------

The merger takes the slices' words in batch order. Each slice's ``res_`` port is
captured in a register and fed into a receive buffer of eight lines of two words.
The receive buffer returns a credit for every line that leaves it and for every
single-word transfer that only half fills a line. The
batch whose turn it is is read straight from its slice's receive buffer at up to
two words a cycle. Meanwhile the rows of the next batch, and only of the next
batch, are moved a line a cycle into the egress reorder buffer, so that slice
keeps working while it waits. When the turn passes, the new current batch is
read from the reorder buffer first, at up to four words a cycle, and then from
its receive buffer. The slices of later batches wait, holding their records in
their result FIFOs.

The reorder buffer is a ring of 512 lines (1,024 words) in the two
``fakeram_256x128`` macros. Line ``r`` is at address ``r div 2`` of macro
``r mod 2``. The two macros are addressed separately, so one macro can be
written while the other is read, and a read of two lines takes both. The ends
of the packets in the ring are kept in a list of eight entries beside it.

The words then pass through five register stages and the egress queue.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - A
     - reorder macro inputs registered, or the direct words of the receive
       buffer
   * - M
     - reorder macros read, the direct words carried along
   * - X
     - macro output register
   * - P
     - align the words to lane 0, count the found columns of each word, build
       the active-column mask of the pass from the key count and pass number
   * - H
     - header stage
   * - queue
     - 32-word egress queue, packed four words to the egress beat register

Every header is rewritten in the header stage and nowhere else. The stage works
on four lanes, and it tells headers from values by counting the found columns
of the previous header. In a header lane the null-map flag becomes a null mask
over the active columns and clears the pass mask, an empty-map flag is kept,
with the masks as the slice sent them, the pass number is added, and the boundary-only bits are
cleared. A token word, which travels alone in lane 0, is dropped there, so a
rejected batch ends its turn and produces no output.

The egress queue takes four words, or fewer up to the end of a packet, so a beat
never holds words of two packets and only a packet's last beat can be partly
filled. The merger issues words only while the queue has room for every word in
the four stages. When a batch's last beat leaves the egress, the merger reports
it to the batch loader, which counts it against the batch's program half.

The egress beat register, ``egress_tvalid`` and the queue's read pointer with its
word selects run on a gated branch of ``clk_core``. The clock gate
(``mke_clock_gate``, the kit's integrated clock gate with its test enable on
``scan_en``) opens when ``egress_tready`` is high, when the beat register is
empty, and while the core reset is asserted. Its enable is one OR gate of
``egress_tready`` and two flops (an inverted copy of the valid flag and a
registered copy of the reset), placed beside the ``egress_tready`` receiver, so
the input reaches no register enable. At every edge of the gated clock the beat
register takes the queue's head beat, or goes empty if the head holds no whole
beat. The queue's write side stays on ``clk_core``, and the queue's fill is the
difference of the write and read pointers. ``egress_tvalid`` therefore never
waits for ``egress_tready``, and a sink may hold ``egress_tready`` low until it
sees ``egress_tvalid``.

The merger's schedule was chosen with its cycle model
(``model/merger_schedule.py``) before its RTL was written. The model compares
four ways to use the reorder buffer. The RTL uses the one in which only the next
batch is buffered, with a ring of 1,024 words. The model assumes six receive
lines a slice where the RTL has eight, and with eight its figures rise by 0.01
to 0.02 words a cycle. For one-entry rows and a 40-key program at ``C`` = 16
(three passes), it gives the following sustained egress rates.

.. list-table::
   :header-rows: 1

   * - Rows a batch
     - Rows with a found key
     - Words a cycle
   * - 256
     - every row in every pass
     - 2.65
   * - 256
     - rows that find distinct keys
     - 2.23
   * - 64
     - every row in every pass
     - 2.66
   * - 64
     - rows that find distinct keys
     - 2.45

These rates are below the egress's four words a cycle. The bound is structural,
because the current batch gives at most two words a cycle directly and every
buffered word takes a write and a read of the two single-port macros, which
caps any schedule of this structure at three words a cycle. Output-heavy traffic
such as one-entry rows is therefore limited by the merger, not by the egress.
``test=egress_rate`` measures the rate on the RTL with twelve batches of 256
one-entry rows, each row finding one of the 40 keys, which is the model's case
of rows that find distinct keys. At ``C`` = 11 (four passes) it gives 2.249
words a cycle on the RTL at commit bbfc042, close to the model's 2.24 for three
passes with eight receive lines.

Link
----

The link is a pipeline of two flop stages each way on ``clk_core``, placed at the
north end of the spine. ``link_in_valid`` and ``link_in_data`` pass west to east
through two stages, and ``link_out_credit`` passes east to west through two
stages to ``link_in_credit``. The stages have no reset and no enable, so they run
through a core reset alone and never stall, drop or reorder a transfer. After a
reset of both neighbours their idle outputs flush the stages in two cycles.
``link_in_credit`` is the only ready or credit output that is not gated by the
core reset (see Resets).

APB registers and interrupt
---------------------------

The APB block runs on ``clk_apb`` and holds the registers of MKE interface, APB.
It has no wait states, and it registers the read data in the setup phase, so the
access phase drives ``apb_prdata`` from flops. While the APB reset holds, it
registers the read data of a selected transfer at every edge, so a transfer held
through the reset completes after it with its register's value. ``irq`` is a flop in the APB
domain, set while an ERROR bit and its IRQ_ENABLE bit are both 1. ERROR bits and
ERROR_BATCH are set from error events of the core domain, and STATUS is copied
from the core domain's slice and program flags. Both come through the crossings
described below. In revision B, CONTROL is read by the core
clock directly (see Respin).

Clock-domain crossings
----------------------

Every crossing uses two-flop synchronizers (``mke_sync``) and is listed below.
The constraints bound every crossing to one core period rather than cutting
it.

.. list-table::
   :header-rows: 1

   * - Signals
     - From, to
     - Crossing
   * - STATUS (program halves loaded, slices busy)
     - core, APB
     - one synchronizer a bit, from registered core flags. Each bit is a slow
       level and is read on its own.
   * - error request
     - core, APB
     - level request of a four-phase handshake. The error bits and the batch
       number are held in core flops from the request's rise to the
       acknowledge, so the APB side samples them as one word.
   * - error acknowledge
     - APB, core
     - level acknowledge of the same handshake
   * - synchronized APB reset
     - APB, core
     - tells the core side that the APB domain is in reset, so it drops its
       request and its collected errors
   * - ``rst_core_n``, ``rst_apb_n``
     - pin, own domain
     - reset synchronizer (``mke_reset_sync``), asserted asynchronously and
       released after two edges

The core side collects error events while a handshake is in progress and sends
them together in the next one, keeping the batch number of the first rejected
batch. An error that arrives while the crossing is idle reaches ERROR within
three ``clk_apb`` cycles plus three ``clk_core`` cycles. One that arrives just
after a request has risen waits for that handshake to finish, and reaches ERROR
within nine ``clk_apb`` cycles plus eight ``clk_core`` cycles. Both bounds count
from the ``clk_core`` edge at which the loader takes the beat that causes the
error, two cycles after the beat's transfer when no beat waits ahead of it.

After a reset of either side the handshake restarts from a known state. The
core side does not raise a request until it sees the acknowledge low, and the
APB side does not acknowledge until it has seen the request low, so a request
delivered before a reset is not taken twice. The APB side must see the request
low before the core side raises a new one. Otherwise both sides wait for each
other and no error is reported again.

The respin's control bit (Respin B) is an APB flop that the core reads. It is
quasi-static, because software changes it only while the block is idle, so it
has no synchronizer and its path carries a written exception.

Resets
------

Each domain has its own reset. ``rst_core_n`` and ``rst_apb_n`` are asserted
asynchronously and released through a two-stage synchronizer in their own
domain. ASAP7 has no scan flop with a reset, so every other flop takes a
synchronous reset from its domain's synchronizer. Under ``scan_mode`` the
synchronizers that reset the flops are bypassed, and their outputs follow the
reset pins.

The top registers the synchronized core reset once (a flop without reset) and
sends it to the slices, and each slice registers it again at its port before it
reaches any other flop. The slices therefore enter and leave reset two cycles
after the top's own flops. The loader's credit counters start at zero and wait
for the slices' credits, so nothing is sent to a slice before it can take it.

Every ready or credit output of the block is gated by the asynchronously
asserted reset of its domain, so no port accepts a transfer while the logic
behind it is in reset. ``ingress_tready`` and ``egress_tvalid`` are gated by a
second copy of the core synchronizer, which drives nothing else, so the gate
reaches the ports quickly. That copy has no test-mode bypass, because the pin
clears it directly and a bypass multiplexer would sit in the port path.
``apb_pready`` and ``irq`` are gated by the APB synchronizer's output.
``link_in_credit`` is exempt. It is a stage of the link, and gating it would
destroy credits that the west neighbour is owed while the east neighbour keeps
returning them during a core reset alone.

A core reset alone
~~~~~~~~~~~~~~~~~~

A core reset clears every flop of the core domain except the link stages and
the datapath flops that a cleared valid guards. The memories keep their
contents but nothing refers to them afterwards, because the program halves are
marked empty, the key counts are cleared, the batch counters restart at 0, the
slices' halves are empty, and the merger waits for batch 0. The reset also
opens the egress clock gate, so a beat held under backpressure
(``egress_tready`` low) is dropped and ``egress_tvalid`` stays low after the
reset until the merger sends a new beat. Each slice
re-announces its load slots with credits, and the merger re-announces its
receive lines, one credit for each. The core side of the error crossing drops
its request and its collected errors, and it waits for the acknowledge to fall
before it sends again. The APB domain keeps ERROR, IRQ_ENABLE and ERROR_BATCH,
and STATUS falls to 0 once the cleared flags have crossed.

An APB reset alone
~~~~~~~~~~~~~~~~~~

An APB reset clears the APB registers and ``irq`` and holds ``apb_pready`` low.
The core side sees the synchronized APB reset and drops its request and its
collected errors, so errors that arise during the reset, or are still on their
way, are lost. Batches, programs and the link carry on. In revision B the reset
also clears CONTROL, which changes EMPTY_AS_NULL under the headers in flight
when the bit was 1 (see Respin).

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

Each minimum is counted in cycles of the reset's own clock, with the clock
running. It must cover every register stage between the reset pin and the last
flop that the reset clears, and every pipeline that clears by flushing rather
than by reset. The count starts at the pin, not at the synchronizer's output,
because ``scan_mode`` bypasses the synchronizer and the output is only
stretched by the synchronizer's two release edges in ``func``.

.. list-table::
   :header-rows: 1

   * - Core reset step
     - Cycles of ``clk_core``
   * - top's flops reset, and the top's slice reset register goes low
     - 1
   * - slice reset register goes low
     - 1
   * - slice flops reset
     - 1
   * - link stages flushed by the idle inputs of neighbours reset at the same
       time
     - 2
   * - total
     - 5

The core minimum given in MKE interface, Clocks and resets is more than three
times this total. The margin leaves the neighbours time to bring their own
link outputs to idle within the same reset.

.. list-table::
   :header-rows: 1

   * - APB reset step
     - Cycles of ``clk_apb``
   * - APB flops reset, synchronized APB reset low
     - 1
   * - core side sees the APB reset through two flops and drops its request
       (three ``clk_core`` cycles, under one ``clk_apb`` cycle)
     - 1
   * - total
     - 2

The APB minimum given in MKE interface, Clocks and resets is four times this
total.

Source obligations
------------------

The block relies on two rules that the source keeps (MKE interface, Batch
numbers and Program format). Both follow from one ingress stream that a beat
without a destination blocks.

The send window keeps ingress from stalling for good. A slice holds two
batches, so batch ``n + 8`` can load only after batch ``n`` has left its slice.
Batch ``n`` leaves once it has been evaluated, and its evaluation can wait for
every earlier batch to be merged, because the result FIFO drains in batch
order. If a beat of batch ``n + 8`` were sent before every batch up to ``n`` was
complete, it would wait at the ingress in front of the beats that the earlier
batch needs. With the window, every batch that blocks a beat has been sent in
full, so it completes and frees the slot.

A program waits until every batch that names its half has left the egress. A
batch that is not yet fully sent would wait behind the program, so the program
must follow every earlier batch. The destinations 4 and 5 name the half, so the
source always knows which half a batch must name.

Floorplan
---------

The top is a vertical spine between two columns of slices.

.. code-block:: text

    north edge: clocks, resets, APB, irq, scan
    +----------------------------------------------------+
    |  north margin: link crossing on M4 and M6, 22 um    |
    | +-----------+  +-------+  +-----------+             |
    | | slice 0   |  | spine |  | slice 1   |             |
    | | R0        |  |       |  | MY        |             |
    | +-----------+  |       |  +-----------+             |
    W  west channel    hub      east channel              E
    |  12 um                    12 um, no port            |
    | +-----------+  |       |  +-----------+             |
    | | slice 2   |  |       |  | slice 3   |             |
    | | MX        |  |       |  | R180      |             |
    | +-----------+  +-------+  +-----------+             |
    |  south margin: ingress high half, egress, 13 um     |
    +----------------------------------------------------+

The slice's pins sit on its spine-facing edge, near the corner that faces the
hub. Slice 0 is placed R0, slice 1 MY, slice 2 MX and slice 3 R180, so the four
sets of ``load_``, ``prog_`` and ``res_`` pins all meet at the middle of the
spine, where the hub is.

Along the spine, from north to south, you find a section of about 45 um for
the clock and reset entry, the APB block and the link stages, then the query
key macros stacked against the spine's east side with their pins facing west,
the two bound macros back to back, the hub (batch loader, column fetch and
merger) and the two reorder macros back to back at the south end. Macros that
face east are mirrored (MY).

Inside a slice (drawn for slice 0), the four heap macros stand along the outer
north edge in two facing pairs, each pair one buffer half with its even and odd
bank, and their pins toward each other. The value tables stand against the outer
west edge below the heap row, with the entry tables beside them, and the two
result FIFO banks stand side by side at the south-east corner, which faces the
hub, both mirrored so that their pins face the east edge. Every signal pin of
the slice is on its east edge, in windows that start at that corner, with the
``res_`` pins nearest the FIFO. The aligner sits under the heap pairs with the
comparator array beside it. The fakeram pins are on the macro's left edge in M4,
so macros are only mirrored, never turned by 90 degrees.

Channels and margins
~~~~~~~~~~~~~~~~~~~~

The top routes over the slices on M7 alone, which runs north to south, so every
east-west bus crosses a column of slices in a channel or a margin. The track
counts set their widths. The horizontal layers give 25.9 tracks per um on M2
(seven tracks a 0.27 um row), 20.8 on M4 (48 nm pitch) and 15.6 on M6 (64 nm
pitch). The router's layer adjustment of 0.25 leaves three quarters of them.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Nets
     - Layers
     - Tracks per um after adjustment
     - Width
   * - north margin (link)
     - 546 each side of the spine
     - M4, M6
     - 27.3
     - 20.0 um of tracks, 22.14 um (82 rows) with a 10% allowance for the pin
       windows
   * - west channel (ingress low half and handshake)
     - 262 (``ingress_tdata[255:0]``, ``tvalid``, ``tready``, ``tlast``, ``tdest``)
     - M4, M6
     - 27.3
     - 12 um, about 328 tracks (80% used)
   * - south margin under slice 2 (ingress high half)
     - 256 (``ingress_tdata[511:256]``), and the 64 unread ``tkeep`` pins
     - M4, M6
     - 27.3
     - 13.23 um, about 360 tracks
   * - south margin under slice 3 (egress)
     - 291
     - M4, M6
     - 27.3
     - 13.23 um, about 360 tracks (81% used)
   * - east channel
     - none
     - 
     - 
     - 12 um, kept equal to the west channel so both columns have the same height

The link runs on M4 and M6 only. On M2 a link bit from the north end of the
spine to the east pins (about 185 um) misses its port budget by about 40 ps,
while on M4 and M6 it arrives in about 265 ps of the 314 ps left after the
380 ps input delay and the setup uncertainty. These figures are for the plan's
185 um, and the placed slice makes the distance about 193 um.

Every crossing is held to M4 to M7 at global route, so no crossing net runs
on M2 across a column, and its receiver sees the slew of M4 or M6 over 175 um.
The ingress takes 518 routed nets. A 12 um channel holds about 328 of them,
so the high half of ``ingress_tdata`` crosses the south margin under slice 2
from a window at the south-west corner. The handshake, ``tlast`` and
``tdest`` stay in the channel with the low half. Each ingress input goes into a
port register beside its receiver, with no enable, so no input path has more
than one gate after its crossing.

Egress leaves whole through the south margin under slice 3, at the
south-east corner, and the east channel carries no port. The egress beat
register sits behind one clock gate whose enable, ``egress_tready``, is timed
at the gate's clock pin. Split between two windows 190 um apart, the gated
branch took 172 ps and the enable missed by 56 ps, while in one window the
branch takes about 120 ps. The ``egress_tready`` crossing runs on
double-width M6. Egress fills 81% of the margin's adjusted tracks.

The slices may move by up to 1 um from their nominal places so that their
pins land on the top's routing tracks. The channels then come to 11.88 um
between the facing slice edges, and never grow past 12 um, which the layout
check holds.

Channels and margins hold no standard cells. They carry a hard placement
blockage and have no rows, except for a pocket 15 um wide at the die edge of
each pin window, which holds the port buffers. They are left out of the
utilization measure.

Spine and slice sizes
~~~~~~~~~~~~~~~~~~~~~

Utilization is standard-cell area, spares included, over the core area less the
macros with their halos, the slices, and the channels and margins. It is
measured by the project's own floorplan check.

The slice outline comes from 58% utilization. The plan's estimate was 9,600 um2
of cells, which gave an outline of about 160 x 170 um. Synthesis at ``C`` = 11
gives 9,889 um2 of cells, most of it in 17,553 flops. With the scan swap
(1,280 um2) and 2.2% spares the placed cell area comes to 11,414 um2, which needs
19,680 um2 at 58%. The ten macros take 8,893 um2. With their 1.5 um halos,
less the strips that lie beyond the core edge the macros stand on, they take
about 10,390 um2, so the core needs 30,070 um2. That is wider than the heap row
(four 33.25 um macros, two 12 um pin channels and a 3 um gap, 160 um), so the
core is square at 173.448 x 173.610 um and the slice 175.608 x 175.770 um with
its 1.08 um margin. The floorplan check measures 57.9%.

The spine width comes from 62% utilization. The top's own cells are estimated at
3,600 um2, which needs 5,810 um2. Its six macros take 6,644 um2, or 8,010 um2 with
1.5 um halos. Spread over the height of a column of slices (two slices and a
channel, about 366 um), the 13,820 um2 give about 38 um, just above the query
key macro with its halos (36.25 um). Synthesis then gave the top about 46,700
cells, about 8,600 um2 at the floorplan and 11,300 um2 routed. The spine is
56 um, which gives 57.8% at the floorplan against 62%, an open item. About
2,500 nets cross the middle of the spine between the slices' pin zones, most
of them buses from one register to a slice above and a slice below, and a
narrower spine would cut the vertical tracks across them further.

The slices stand flush with the west and east die edges, so the die is two
slices with their halos and the spine wide, and two slices, the channel and both
margins high: 410.292 x 399.060 um (163,731 um2, against the goal of at most
164,500 um2).

Pins
~~~~

Pins on the west and east edges are placed in the order of the bus on M2, M4
and M6, with the link and every output on M4 and M6 only. The north pins are on M5, on every
second track above the spine.

.. list-table::
   :header-rows: 1

   * - Edge
     - Window
     - Pins
   * - west
     - north margin
     - ``link_in_valid``, ``link_in_data``, ``link_in_credit`` (546)
   * - west
     - west channel
     - ``ingress_tdata[255:0]``, ``ingress_tvalid``, ``ingress_tready``, ``ingress_tlast``, ``ingress_tdest`` (262)
   * - west
     - south-west corner
     - ``ingress_tdata[511:256]``, ``ingress_tkeep`` (320)
   * - east
     - north margin
     - ``link_out_valid``, ``link_out_data``, ``link_out_credit`` (546)
   * - east
     - south-east corner
     - every ``egress_`` port (291)
   * - north
     - above the spine
     - clocks, resets, APB, ``irq``, ``scan_en``, ``scan_mode``, ``scan_in``,
       ``scan_out`` (133)

Routing layers
~~~~~~~~~~~~~~

Signal routing starts at M2 at both levels. M1 is used only inside cells and
for pin access, so the respin can leave it unchanged. The slice routes signals
on M2 to M6 and has its supply pins on M6. The top routes signals on M2 to M7,
and M8 and M9 carry power only.

Power grid
----------

The slice's grid has rails on M1 and M2 under the cell rows and straps on M5
and M6 at a 6.48 um pitch, and its supply pins are the M6 straps. The macros'
M4 supply bars are joined by M5 straps over each macro.

The top's grid has the same rails, with M5 and M6 straps at a 5.4 um pitch in
the spine and the pin pockets only, so they leave the channels and margins to
the buses. M7 joins the slices' M6 pins and the spine, and M8 and M9 carry
power only. Each net's straps are listed below, with their pitch from one
strap of the net to the next. The grid script finds the slices with their
orientation and pins by query, so it follows the floorplan.

.. list-table::
   :header-rows: 1

   * - Layer
     - Width (um)
     - Pitch (um)
     - Where
   * - M5, M6
     - 0.12, 0.288
     - 5.4
     - spine and pockets
   * - M7
     - 0.544
     - 10.8
     - spine, channels and margins
   * - M7 over a slice
     - 0.544
     - 10.8
     - each slice outside its band
   * - M7 band
     - 0.544
     - 1.232
     - 10 straps of each net centred on each slice's pin centre line
   * - M8
     - 2.0
     - 6.48
     - whole die, east to west, in phase with the slices' pin pairs
   * - M9
     - 2.0
     - 6.08
     - whole die, north to south

The die is covered by copper-pillar flip-chip bumps with 20 um pads. Rows
stand 40 um apart, the fine-pitch limit of such a package. Columns stand over
both slice centre lines and evenly between them, at 40 um or a little more
(41.78 um on a 426.3 um die and 46.94 um on a 410.3 um die). VDD and VSS
alternate like a checkerboard, and each bump feeds every M9 strap of its net
under its pad at points 2 um apart. The bump script writes these points as
``power.sources`` for sign-off.

The static drop limit of 3% per rail is shared out as 1.0% inside the slice and
2.0% at the top, because the drops of the two levels add. Macro power for the
analysis is 2 mW for each ``fakeram7_64x256`` and ``fakeram_256x128`` and 1 mW for
every other macro. The top's analysis must count each slice's full power,
macros and cells at the sustained workload's activity, as current drawn at
that slice's M6 supply pins. A placeholder of 1 mW per slice would leave out
nearly all of the current that flows through the top's grid.

Drop budget at the top
~~~~~~~~~~~~~~~~~~~~~~

The four slices draw 114.2 mW each and the top's own cells and SRAMs about
100 mW, so each rail carries about 0.80 A at 0.7 V. The top's share of 2.0%
is 14 mV.

The drop analysis draws a block's current at the centre of each of its pin
shapes. A slice has 27 pins of each net, each 173.4 um long, so 6.0 mA enters
each pin on the slice's north-south centre line, 163 mA in all or 0.93 mA per
um of line. The grid is sized for that line.

The last connection into each pin is the V6 array (28 cuts of 8.2 ohm, so
0.29 ohm) and the M6 pin itself, 0.288 um wide at 0.38 ohm a square, or
1.32 ohm per um. The band's nearest strap stands 0.308 um from the centre
(0.41 ohm), and with the band's other straps of the net the connection comes
to about 0.5 ohm, or 3 mV. M8 repeats at the pin pitch and places the pin
pairs in the gaps between a strap of each net, so that the M7 between a pin
and its M8 strap is short. One phase serves all four slices, and the grid
script reports how far a pair lies from the middle of its gap.

M8 and M9 have 0.4 ohm a square. Their straps are 2 um wide, the widest the
deck allows, with the 1 um that it asks between long edges, so each net has
2 um of metal in every 6.08 um on M9 and 6.48 um on M8: 1.22 and 1.30 ohm a
square. Within 6 um of a centre line the M7 band adds 0.91 ohm a square north
to south, so that direction comes to 0.52 ohm a square there.

Along a centre line the bumps of one net stand T = 80 um apart, so each feeds
I = 74 mA into 80 um of line. From a pad of radius a = 10 um to the point
midway between two pads, a sheet of resistance R drops

.. math::

   \Delta V = \frac{I R}{2 \pi} \ln \frac{1}{\sin(\pi a / T)}

With R = 0.82 ohm a square, the geometric mean of 1.30 and 0.52, that is
9.3 mV. With the 3 mV of the last connection the slices see about 12 mV
(1.8%). Each bump on a centre line carries about 74 mA, which the package must
rate its pillars for.

The top's own cells are densest in the spine's north end, where the link
stages and their receivers draw about 18 mA in the top 28 um, and in the
north-west pocket, where the link's input buffers draw about 6 mA. Their
current reaches M6 through the 0.018 um rails and the 0.12 um M5 straps, whose
vias to M6 have two cuts, so these corners drop more than the slices do. The
sign-off figures are in the run table.

Clock plan
----------

``clk_core`` enters at the north edge above the spine. Each slice has its own
tree, built when the slice is hardened, and its insertion delay is taken from
the slice's timing views. The top's tree balances every top register, port
registers included, to the slices' insertion delay, so a path between a top
flop and a slice flop sees little skew. Port budgets count from the mean clock
arrival at the registers, and every port register stays within 30 ps of that
mean. The gated branch of the egress beat register is part of this tree and
is balanced like any other. Its clock gate's enable is timed at the gate's own
clock pin, which leads the registers by the gated branch, so the
``egress_tready`` path has that much less time than a path into a register.
``clk_apb`` has a small tree of its own in the APB block at the north end
of the spine.

SLVT cells are held to 28% of the cells at each level.

Spare cells
-----------

Every level has groups of spare cells that add up to at least 2% of its cell
area, with no two neighbouring groups more than 25 um apart. The groups hold
gates of the common functions, and the top also places spare scan flops next to
the APB registers. They are placed after global placement, with their inputs
tied on M2, so a metal-only change can use them without touching M1.

Scan
----

Every flop is replaced by a scan flop after the floorplan, and the chains are
stitched by location after a first global placement, one clock domain to a
chain. Each slice has four chains on ``clk_core``. The top has three of its own,
two on ``clk_core`` and one on ``clk_apb``, and brings every slice chain and its
own to ``scan_in`` and ``scan_out`` (MKE interface, Scan). The link stages are in
the top's core chains. Scan shift runs at 100 MHz, and a simulation shifts a
pattern through every chain.

Respin
------

The next stepping changes two behaviours with metal only. Every layer through
M1 stays frozen, which an empty layout XOR against the base shows. No cell is
added, moved or resized, and at most 30 spare gates and one spare flop are used.
Each change is a script on the routed database, proved equivalent to the
patched RTL and signed off again at both levels.

Each revision is an option of its level. The base and revision A of the top
are the same layout, and revision B keeps the base slice.

Revision A: last-wins capture
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Revision A, in the slice, makes duplicate keys in a map last-wins, the
customer's query-engine policy. Each column's capture enable becomes ``hit``
instead of ``hit & ~found``, so the last entry of a row whose key matches
leaves its value and null flag in the column. The found mask, the pass mask and
the null mask then follow from that entry, and rows without a duplicate key are
unchanged. The kept capture gate of every column takes the hit net on both of
its inputs, a rewire that needs no spare gate (run record Revision A).

Revision B: empty map as null
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Revision B, at the top, adds CONTROL at 0x018 (MKE interface, APB). With bit 0,
EMPTY_AS_NULL, set the merger reports an empty map as a null map, which is the
Hive convention. In each of the header stage's four lanes a header's empty flag
is ORed into its null-map flag and the empty flag is cleared, so the stage's
existing expansion nulls every active column and passes none. Value words and
rows that are not empty are unchanged, and with the bit at 0 the output equals
the base's.

The fold takes three spare gates a lane: an OR2 beside the empty flag's
register, an AND2 or NAND2 beside the null-map flag's register for the
header-side loads, and an AO21 that joins the bit and the late header flag
just ahead of the empty flag's output flop. The null-map flag's pass into
value words keeps the flag as it is. The bit's write decode and next state
take ten gates, and the read-back and the mapping of 0x018 four. Three spare
buffers repeat the bit over the 400 um from the APB block to the header
lanes, to keep its slew within the limit, and one inverter there gives the
inverted bit, which makes 30 gates in all, the limit (run record Revision B).
The bit is held in one of the spare scan flops next to the APB registers, which
joins an existing APB clock leaf and the top's APB scan chain. The flop has no
reset pin, and the APB reset clears it through its data input as it clears
every other APB register. The core clock reads the bit without a synchronizer,
because it is quasi-static: software changes it only while the block is idle,
and writes it before the first batch.

Idle means that every batch sent has left the egress. STATUS at 0 does not
show it, because a slice's busy bit falls once the slice has passed its rows
to the merger, and with ``egress_tready`` low the reorder ring and the egress
queue can still hold the records of whole batches. The header stage reads the
bit as each header passes, so a change at any other time splits the waiting
headers: those already in the egress queue keep the old setting and those
still in the ring take the new one. A change at a ``clk_apb`` edge close to a
``clk_core`` edge can also leave one header with its pass mask, null mask and
empty flag from different settings. The interface therefore leaves these three
fields undefined in every header that has not left the egress at the change.

An APB reset alone is such a change when the bit is 1, since it clears the
flop at the first ``clk_apb`` edge after ``rst_apb_n`` falls, whatever the core
is doing. The reset stays, because the bit needs a known value after power-up
and the APB reset is the only reset of its domain. The interface states the
outcome, and software writes CONTROL again once the block is idle.
