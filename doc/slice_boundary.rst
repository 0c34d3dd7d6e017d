Slice boundary
==============

``mke_slice`` is hardened once and placed four times. Every port below is driven
by a flop and captured by a flop on both sides, and each side's logic gets half
the period. Flow control uses credits, never a ready that crosses the boundary
in the same cycle. All ports are on ``clk_core``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk_core``
     - in
     - 1
     - core clock
   * - ``rst_core_n``
     - in
     - 1
     - synchronous reset, active low, registered by the top from its reset synchronizer
   * - ``load_valid``
     - in
     - 1
     - a batch beat is on ``load_kind`` and ``load_data``
   * - ``load_kind``
     - in
     - 2
     - 0 header, 1 entry, 2 value, 3 heap
   * - ``load_data``
     - in
     - 512
     - the beat; for a header, bits 15:0 ``W``, 23:16 ``H``, 24 half, 25 rejected
   * - ``load_credit``
     - out
     - 1
     - one pulse for each beat slot that the slice frees, and one for each of its slots after reset
   * - ``prog_request``
     - out
     - 1
     - one-cycle pulse: fetch the columns of ``prog_request_half`` and ``prog_request_pass``
   * - ``prog_request_half``
     - out
     - 1
     - program half
   * - ``prog_request_pass``
     - out
     - PB
     - pass number
   * - ``prog_valid``
     - in
     - 1
     - one column of the requested pass is on the ``prog_`` bus
   * - ``prog_column``
     - in
     - 5
     - column number, 0 to ``C - 1``, in rising order; the last is ``C - 1``
   * - ``prog_key``
     - in
     - 256
     - key bytes, zero at ``length`` and above
   * - ``prog_length``
     - in
     - 6
     - key length; 63 for an inactive column, which never hits
   * - ``prog_lower``, ``prog_upper``
     - in
     - 64 each
     - inclusive bounds
   * - ``prog_signed``
     - in
     - 1
     - signed compare
   * - ``prog_keys``
     - in
     - 7
     - the program's key count ``K``, 1 to 64
   * - ``prog_invalidate``
     - in
     - 2
     - one-cycle pulse: half ``h`` has a new program, so columns held from it are stale
   * - ``res_valid``
     - out
     - 1
     - one or two result words are on ``res_data``
   * - ``res_count``
     - out
     - 1
     - 0 one word (in bits 63:0), 1 two words
   * - ``res_data``
     - out
     - 128
     - result words, the earlier in bits 63:0
   * - ``res_credit``
     - in
     - 1
     - one pulse for each transfer slot that the merger frees, and one for each slot after reset
   * - ``stat_busy``
     - out
     - 1
     - the slice holds a batch, loaded or in evaluation
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - the slice's four scan chains

Result words
------------

The slice sends, for each accepted batch, pass by pass and row by row, a header
word followed by the values of the found columns in column order. The header at
the boundary differs from the egress header:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``C - 1 : 0``
     - found mask
   * - ``2C - 1 : C``
     - pass mask
   * - ``3C - 1 : 2C``
     - null mask, from null values only
   * - ``3C``
     - empty flag
   * - ``3C + 1``
     - null-map flag
   * - ``3C + 2``
     - last row of the pass
   * - ``3C + 3``
     - last row of the batch (also set for a rejected batch's token)
   * - 63 : ``3C + 4``
     - 0

For a rejected batch the slice sends a single token word with only bit
``3C + 3`` set, which the merger consumes without output. The merger counts
passes itself and adds the pass number, expands the null-map flag into the null
mask of the active columns, and clears the boundary-only bits.
