// MKE reference model
package mke_model_pkg;

  import mke_pkg::*;

  localparam int C = COLUMNS;
  localparam int PB = PASS_BITS;
  localparam int HEAP_BYTES = 64 * MAX_HEAP_BEATS;

  typedef logic [511:0] beat_t;
  typedef logic [63:0] word_t;

  // ERROR register bits
  localparam int ERR_OVERSIZE = 0;
  localparam int ERR_FRAMING = 1;
  localparam int ERR_BAD_DEST = 2;
  localparam int ERR_BAD_PROGRAM = 3;
  localparam int ERR_NO_PROGRAM = 4;

  // Ingress destinations
  localparam int DEST_PROGRAM = 4;

  // Register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONFIG = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_ERROR = 12'h00C;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] REG_ERROR_BATCH = 12'h014;
  localparam logic [11:0] REG_CONTROL = 12'h018;

  localparam logic [31:0] ID_VALUE = 32'h4D4B_4501;

  // Respin behaviours, chosen by the testbench: duplicate keys last-wins (revision A)
  // and empty maps reported as null while CONTROL bit 0 is set (revision B)
  bit last_match_wins = 1'b0;
  bit empty_as_null = 1'b0;

  function automatic logic [31:0] config_value();
    logic [31:0] value;
    value = '0;
    value[4:0] = 5'(C);
    value[10:8] = 3'(PB);
    value[15:12] = 4'(SLICES);
    return value;
  endfunction

  function automatic int passes_for(int keys);
    return (keys + C - 1) / C;
  endfunction

  // Query key of a program
  typedef struct {
    logic [255:0] key;
    logic [5:0] length;
    logic [63:0] lower;
    logic [63:0] upper;
    logic is_signed;
  } query_key_t;

  // Query program as sent on ingress
  class mke_program;
    int count;
    query_key_t keys[$];
    beat_t header_fill;
    beat_t key_fill[$];

    function int valid();
      return count >= 1 && count <= MAX_KEYS && keys.size() >= count;
    endfunction

    function beat_t header_beat();
      beat_t beat;
      beat = header_fill;
      beat[6:0] = 7'(count);
      return beat;
    endfunction

    // Fill bytes at and above the length come from key_fill, which the block must ignore
    function beat_t key_beat(int index);
      beat_t beat;
      query_key_t entry;
      entry = keys[index];
      beat = (index < key_fill.size()) ? key_fill[index] : '0;
      for (int j = 0; j < 32; j++)
        if (j < int'(entry.length))
          beat[8*j +: 8] = entry.key[8*j +: 8];
      beat[319:256] = entry.lower;
      beat[383:320] = entry.upper;
      beat[389:384] = entry.length;
      beat[390] = entry.is_signed;
      return beat;
    endfunction

    function logic [255:0] masked_key(int index);
      logic [255:0] key;
      key = '0;
      for (int j = 0; j < 32; j++)
        if (j < int'(keys[index].length))
          key[8*j +: 8] = keys[index].key[8*j +: 8];
      return key;
    endfunction
  endclass

  // Batch as sent on ingress
  class mke_batch;
    int words;
    int heap_beats;
    bit half;
    logic [31:0] entry[$];
    logic [63:0] value[$];
    logic [7:0] heap[$];
    beat_t header_fill;
    logic [31:0] pad_word;

    function int oversize();
      return words == 0 || words > MAX_WORDS || heap_beats > MAX_HEAP_BEATS;
    endfunction

    function int entry_beats();
      return (words + 15) / 16;
    endfunction

    function int value_beats();
      return (words + 7) / 8;
    endfunction

    function int beat_count();
      return 1 + entry_beats() + value_beats() + heap_beats;
    endfunction

    function beat_t header_beat();
      beat_t beat;
      beat = header_fill;
      beat[15:0] = 16'(words);
      beat[23:16] = 8'(heap_beats);
      beat[24] = half;
      return beat;
    endfunction

    // Words past W are filled with a pattern that the block must ignore
    function beat_t entry_beat(int index);
      beat_t beat;
      for (int j = 0; j < 16; j++) begin
        int k = 16 * index + j;
        beat[32*j +: 32] = (k < words) ? entry[k] : pad_word ^ 32'(k);
      end
      return beat;
    endfunction

    function beat_t value_beat(int index);
      beat_t beat;
      for (int j = 0; j < 8; j++) begin
        int k = 8 * index + j;
        beat[64*j +: 64] = (k < words) ? value[k] : {pad_word, ~pad_word} ^ 64'(k);
      end
      return beat;
    endfunction

    function beat_t heap_beat(int index);
      beat_t beat;
      for (int j = 0; j < 64; j++)
        beat[8*j +: 8] = heap[64 * index + j];
      return beat;
    endfunction

    // Interleave entry, value and heap beats 1:2:4, skipping a kind once it is used up
    function void beats(ref beat_t beat_list[$]);
      int e;
      int v;
      int h;
      e = 0;
      v = 0;
      h = 0;
      beat_list.delete();
      beat_list.push_back(header_beat());
      while (e < entry_beats() || v < value_beats() || h < heap_beats) begin
        if (e < entry_beats()) begin
          beat_list.push_back(entry_beat(e));
          e++;
        end
        for (int i = 0; i < 2; i++)
          if (v < value_beats()) begin
            beat_list.push_back(value_beat(v));
            v++;
          end
        for (int i = 0; i < 4; i++)
          if (h < heap_beats) begin
            beat_list.push_back(heap_beat(h));
            h++;
          end
      end
    endfunction

    function logic [7:0] heap_byte(int address);
      int wrapped;
      wrapped = address % HEAP_BYTES;
      return (wrapped < heap.size()) ? heap[wrapped] : 8'h00;
    endfunction

    // Key of an entry word, zero at and above its length
    function logic [255:0] entry_key(int index);
      logic [255:0] key;
      int offset;
      int length;
      key = '0;
      offset = int'(entry[index][11:0]);
      length = int'(entry[index][24:12]);
      for (int j = 0; j < 32; j++)
        if (j < length)
          key[8*j +: 8] = heap_byte(offset + j);
      return key;
    endfunction
  endclass

  // Egress packet of one pass of one batch
  class mke_packet;
    int batch;
    int pass;
    word_t words[$];
  endclass

  // Expected outcome of one batch number
  class mke_expect;
    int number;
    bit rejected;
    int entries;
    mke_packet packets[$];
  endclass

  // Errors of a batch header against the loaded halves
  function automatic logic [4:0] batch_errors(mke_batch batch, bit loaded[2]);
    logic [4:0] errors;
    errors = '0;
    if (batch.oversize())
      errors[ERR_OVERSIZE] = 1'b1;
    else if (!loaded[batch.half])
      errors[ERR_NO_PROGRAM] = 1'b1;
    return errors;
  endfunction

  function automatic logic range_pass(query_key_t key, logic [63:0] value);
    if (key.is_signed)
      return $signed(key.lower) <= $signed(value) && $signed(value) <= $signed(key.upper);
    return key.lower <= value && value <= key.upper;
  endfunction

  function automatic word_t header_word(logic [C-1:0] found, logic [C-1:0] pass,
                                        logic [C-1:0] null_mask, logic empty, int pass_number);
    word_t word;
    word = '0;
    for (int c = 0; c < C; c++) begin
      word[c] = found[c];
      word[C + c] = pass[c];
      word[2*C + c] = null_mask[c];
    end
    word[3*C] = empty;
    for (int b = 0; b < PB; b++)
      word[3*C + 1 + b] = 1'((pass_number >> b) & 1);
    return word;
  endfunction

  // Records of an accepted batch, one packet per pass
  function automatic mke_expect evaluate(mke_program prog, mke_batch batch, int number);
    mke_expect result;
    logic [255:0] query[$];
    logic [255:0] key_of[$];
    int row_first[$];
    int row_last[$];
    int start;

    result = new();
    result.number = number;
    result.rejected = 1'b0;
    result.entries = batch.words;

    for (int q = 0; q < prog.count; q++)
      query.push_back(prog.masked_key(q));
    for (int i = 0; i < batch.words; i++)
      key_of.push_back(batch.entry_key(i));

    // Split the entry table into rows
    start = 0;
    for (int i = 0; i < batch.words; i++)
      if (batch.entry[i][25] || i == batch.words - 1) begin
        row_first.push_back(start);
        row_last.push_back(i);
        start = i + 1;
      end

    for (int p = 0; p < passes_for(prog.count); p++) begin
      mke_packet packet;
      packet = new();
      packet.batch = number;
      packet.pass = p;
      for (int r = 0; r < row_first.size(); r++) begin
        logic [C-1:0] found;
        logic [C-1:0] pass;
        logic [C-1:0] null_mask;
        logic [C-1:0] active;
        logic [63:0] found_value[C];
        logic found_null[C];
        logic null_map;
        logic empty;

        found = '0;
        pass = '0;
        null_mask = '0;
        active = '0;
        null_map = 1'b0;
        empty = 1'b0;
        for (int c = 0; c < C; c++) begin
          found_value[c] = '0;
          found_null[c] = 1'b0;
          active[c] = (p * C + c) < prog.count;
        end

        // Compare every map entry of the row with the pass's columns
        for (int i = row_first[r]; i <= row_last[r]; i++) begin
          logic [1:0] kind;
          int length;
          kind = batch.entry[i][27:26];
          length = int'(batch.entry[i][24:12]);
          if (kind == KIND_NULL_MAP)
            null_map = 1'b1;
          else if (kind == KIND_EMPTY_MAP)
            empty = 1'b1;
          else
            for (int c = 0; c < C; c++) begin
              int q;
              q = p * C + c;
              if (active[c] && (last_match_wins || !found[c]) && length <= 32
                  && length == int'(prog.keys[q].length) && key_of[i] == query[q]) begin
                found[c] = 1'b1;
                found_value[c] = batch.value[i];
                found_null[c] = batch.entry[i][28];
              end
            end
        end

        if (empty_as_null && empty) begin
          null_map = 1'b1;
          empty = 1'b0;
        end

        // Apply the predicates
        for (int c = 0; c < C; c++) begin
          if (found[c] && !found_null[c] && !null_map)
            pass[c] = range_pass(prog.keys[p * C + c], found_value[c]);
          null_mask[c] = (found[c] && found_null[c]) || (null_map && active[c]);
        end

        packet.words.push_back(header_word(found, pass, null_mask, empty, p));
        for (int c = 0; c < C; c++)
          if (found[c])
            packet.words.push_back(found_value[c]);
      end
      result.packets.push_back(packet);
    end
    return result;
  endfunction

  function automatic mke_expect rejected(int number);
    mke_expect result;
    result = new();
    result.number = number;
    result.rejected = 1'b1;
    result.entries = 0;
    return result;
  endfunction

endpackage
