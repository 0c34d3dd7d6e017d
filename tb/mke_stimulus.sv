// MKE stimulus generation
package mke_stimulus_pkg;

  import mke_pkg::*;
  import mke_model_pkg::*;

  // Seeded generator, so that every simulator draws the same stimulus
  class mke_random;
    logic [63:0] state;

    function new(longint seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);
      void'(next());
      void'(next());
    endfunction

    // Draw from xorshift64*
    function logic [63:0] next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function logic [31:0] word32();
      logic [63:0] value;
      value = next();
      return value[63:32];
    endfunction

    // Uniform integer in [low, high]
    function int range(int low, int high);
      logic [63:0] value;
      if (high <= low)
        return low;
      value = next();
      return low + int'(value[62:32] % 31'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function beat_t beat();
      beat_t value;
      for (int i = 0; i < 8; i++)
        value[64*i +: 64] = next();
      return value;
    endfunction
  endclass

  // Shape of the generated rows
  typedef struct {
    int row_min;
    int row_max;
    int hit_percent;
    int near_percent;
    int long_percent;
    int null_map_percent;
    int empty_percent;
    int value_null_percent;
    int duplicate_percent;
  } row_shape_t;

  function automatic row_shape_t default_shape();
    row_shape_t shape;
    shape.row_min = 1;
    shape.row_max = 6;
    shape.hit_percent = 50;
    shape.near_percent = 15;
    shape.long_percent = 5;
    shape.null_map_percent = 5;
    shape.empty_percent = 5;
    shape.value_null_percent = 10;
    shape.duplicate_percent = 10;
    return shape;
  endfunction

  // Query key of a given length with a range around random values
  function automatic query_key_t make_key(mke_random random, int length);
    query_key_t key;
    logic [63:0] a;
    logic [63:0] b;
    for (int i = 0; i < 8; i++)
      key.key[32*i +: 32] = random.word32();
    key.length = 6'(length);
    key.is_signed = random.chance(40);
    a = random.next();
    b = random.next();
    case (random.range(0, 5))
      0: begin
        a = 64'(random.range(0, 1000));
        b = a + 64'(random.range(0, 1000));
      end
      1: begin
        a = 64'h8000_0000_0000_0000;
        b = 64'h7FFF_FFFF_FFFF_FFFF;
      end
      2: begin
        a = 64'h0;
        b = 64'hFFFF_FFFF_FFFF_FFFF;
      end
      default: ;
    endcase
    if (key.is_signed ? ($signed(a) > $signed(b)) : (a > b)) begin
      logic [63:0] swap;
      swap = a;
      a = b;
      b = swap;
    end
    key.lower = a;
    key.upper = b;
    return key;
  endfunction

  function automatic int random_key_length(mke_random random);
    case (random.range(0, 9))
      0: return 0;
      1: return 1;
      2: return 32;
      3: return random.range(29, 32);
      default: return random.range(2, 24);
    endcase
  endfunction

  function automatic mke_program make_program(mke_random random, int count, int min_length = 0,
                                              int max_length = 32);
    mke_program prog;
    prog = new();
    prog.count = count;
    prog.header_fill = random.beat();
    for (int q = 0; q < count; q++) begin
      int length;
      length = random_key_length(random);
      if (length < min_length)
        length = min_length;
      if (length > max_length)
        length = max_length;
      prog.keys.push_back(make_key(random, length));
      prog.key_fill.push_back(random.beat());
    end
    // Repeat some keys, so that two columns can find the same entry
    if (count > 2 && random.chance(30)) begin
      int from;
      int to;
      from = random.range(0, count - 1);
      to = random.range(0, count - 1);
      prog.keys[to].key = prog.keys[from].key;
      prog.keys[to].length = prog.keys[from].length;
    end
    return prog;
  endfunction

  // Value inside, outside or at the edges of a key's range
  function automatic logic [63:0] make_value(mke_random random, query_key_t key);
    case (random.range(0, 7))
      0: return key.lower;
      1: return key.upper;
      2: return key.lower - 64'd1;
      3: return key.upper + 64'd1;
      4: return random.next();
      default: begin
        logic [63:0] span;
        span = key.upper - key.lower;
        if (span == '1)
          return random.next();
        return key.lower + (random.next() % (span + 64'd1));
      end
    endcase
  endfunction

  function automatic logic [31:0] make_entry(mke_random random, int offset, int length, int kind,
                                             bit row_end, bit value_null);
    logic [31:0] word;
    word = random.word32();
    word[11:0] = 12'(offset);
    word[24:12] = 13'(length);
    word[25] = row_end;
    word[27:26] = 2'(kind);
    word[28] = value_null;
    return word;
  endfunction

  // Heap builder: place key bytes in order and remember where each query key went
  class heap_builder;
    logic [7:0] bytes[$];
    int cursor;
    int limit;

    function new(mke_random random, int beats);
      limit = 64 * beats;
      for (int i = 0; i < limit; i++)
        bytes.push_back(8'(random.range(0, 255)));
      cursor = 0;
    endfunction

    // Return the offset of a copy of key, or -1 when the heap is full
    function int place(mke_random random, logic [255:0] key, int length);
      int offset;
      offset = cursor + random.range(0, 3);
      if (offset + length > limit)
        return -1;
      for (int j = 0; j < length; j++)
        bytes[offset + j] = key[8*j +: 8];
      cursor = offset + length;
      return offset;
    endfunction
  endclass

  // Batch with rows drawn from a shape against a program
  function automatic mke_batch make_batch(mke_random random, mke_program prog, bit half, int words,
                                          int heap_beats, row_shape_t shape);
    mke_batch batch;
    heap_builder heap;
    int placed[$];
    int row_left;
    int keys;

    batch = new();
    batch.words = words;
    batch.heap_beats = heap_beats;
    batch.half = half;
    batch.header_fill = random.beat();
    batch.pad_word = random.word32();
    heap = new(random, heap_beats);
    keys = (prog == null) ? 0 : prog.count;

    // Place each query key once
    for (int q = 0; q < keys; q++)
      placed.push_back(heap.place(random, prog.keys[q].key, int'(prog.keys[q].length)));

    row_left = 0;
    for (int i = 0; i < words; i++) begin
      int kind;
      int offset;
      int length;
      bit row_end;
      int value_key;
      query_key_t key;

      kind = KIND_ENTRY;
      offset = 0;
      length = 0;
      value_key = -1;

      // Start a row, now and then a lone marker
      if (row_left == 0) begin
        if (random.chance(shape.null_map_percent)) begin
          kind = KIND_NULL_MAP;
          row_left = 1;
        end else if (random.chance(shape.empty_percent)) begin
          kind = KIND_EMPTY_MAP;
          row_left = 1;
        end else
          row_left = random.range(shape.row_min, shape.row_max);
      end

      if (kind != KIND_ENTRY) begin
        offset = random.range(0, 4095);
        length = random.range(0, 40);
      end else if (keys > 0 && random.chance(shape.hit_percent)) begin
        int q;
        q = random.range(0, keys - 1);
        key = prog.keys[q];
        value_key = q;
        length = int'(key.length);
        offset = placed[q];
        if (length > 32 || offset < 0) begin
          offset = 0;
          length = 40;
        end
      end else if (keys > 0 && random.chance(shape.near_percent)) begin
        // Copy a key with one byte changed, or one byte shorter or longer
        int q;
        logic [255:0] bytes;
        q = random.range(0, keys - 1);
        key = prog.keys[q];
        length = int'(key.length);
        bytes = key.key;
        if (length > 32)
          length = 32;
        case (random.range(0, 2))
          0: if (length > 0) begin
            int position;
            position = random.range(0, length - 1);
            bytes[8 * position +: 8] = bytes[8 * position +: 8] ^ 8'(random.range(1, 255));
          end
          1: if (length > 0)
            length = length - 1;
          default: if (length < 32)
            length = length + 1;
        endcase
        offset = heap.place(random, bytes, length);
        if (offset < 0) begin
          offset = 0;
          length = 0;
        end
      end else if (random.chance(shape.long_percent)) begin
        offset = random.range(0, 4095);
        length = random.range(33, 4096);
      end else begin
        length = (heap_beats == 0) ? 0 : random.range(0, 32);
        if (64 * heap_beats >= length)
          offset = random.range(0, 64 * heap_beats - length);
        else begin
          offset = 0;
          length = 0;
        end
      end

      // An entry of at most 32 bytes must stay inside the heap
      if (kind == KIND_ENTRY && length <= 32 && offset + length > 64 * heap_beats) begin
        offset = 0;
        length = 0;
      end

      row_left--;
      row_end = (row_left == 0);
      batch.entry.push_back(make_entry(random, offset, length, kind, row_end,
                                       random.chance(shape.value_null_percent)));
      if (value_key >= 0)
        batch.value.push_back(make_value(random, prog.keys[value_key]));
      else if (keys > 0 && kind == KIND_ENTRY)
        batch.value.push_back(make_value(random, prog.keys[random.range(0, keys - 1)]));
      else
        batch.value.push_back(random.next());

      // Repeat the entry now and then, so that first-match capture is exercised
      if (kind == KIND_ENTRY && row_left > 0 && i + 1 < words && random.chance(shape.duplicate_percent)) begin
        i++;
        row_left--;
        row_end = (row_left == 0);
        batch.entry.push_back(make_entry(random, offset, length, kind, row_end,
                                         random.chance(shape.value_null_percent)));
        batch.value.push_back(random.next());
      end
    end

    batch.heap = heap.bytes;
    return batch;
  endfunction

  // Ingress transfer sequence: a batch, a program or stray beats
  localparam int ITEM_BATCH = 0;
  localparam int ITEM_PROGRAM = 1;
  localparam int ITEM_RAW = 2;

  class tb_item;
    int kind;
    int tdest;
    int number;
    int generation;
    bit exclusive;
    bit framing;
    int next;
    beat_t beats[$];
    bit lasts[$];
    mke_batch batch;
    mke_program prog;
    int half;
  endclass

endpackage
