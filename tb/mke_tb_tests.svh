// MKE testbench runs

  // ---------------------------------------------------------------------------
  // Helpers for hand-made batches

  function automatic mke_batch empty_batch(bit half, int heap_beats);
    mke_batch batch;
    batch = new();
    batch.words = 0;
    batch.heap_beats = heap_beats;
    batch.half = half;
    batch.header_fill = random.beat();
    batch.pad_word = random.word32();
    for (int i = 0; i < 64 * heap_beats; i++)
      batch.heap.push_back(8'(random.range(0, 255)));
    return batch;
  endfunction

  function automatic void put_key(mke_batch batch, int offset, logic [255:0] key, int length);
    for (int j = 0; j < length; j++)
      batch.heap[(offset + j) % (64 * batch.heap_beats)] = key[8*j +: 8];
  endfunction

  function automatic void add_entry(mke_batch batch, int offset, int length, int kind, bit row_end,
                                    bit value_null, logic [63:0] value);
    batch.entry.push_back(make_entry(random, offset, length, kind, row_end, value_null));
    batch.value.push_back(value);
    batch.words = batch.entry.size();
  endfunction

  // Batch that ends in a row finding every key of the program, followed by a tail of
  // one-entry rows that find keys of the last pass. Every key crosses a heap word edge.
  function automatic mke_batch stall_batch(mke_program prog, bit half, int filler_rows, int tail);
    mke_batch batch;
    int offset[$];
    int last_pass;
    batch = empty_batch(half, 12);
    for (int q = 0; q < prog.count; q++) begin
      offset.push_back(32 * (q + 1) - int'(prog.keys[q].length) / 2);
      put_key(batch, offset[q], prog.keys[q].key, int'(prog.keys[q].length));
    end

    // Rows of four random words, which as a rule find nothing
    for (int r = 0; r < filler_rows; r++)
      for (int i = 0; i < 4; i++)
        add_entry(batch, random.range(0, 700), random.range(1, 32), KIND_ENTRY, i == 3, 1'b0, random.next());

    for (int q = 0; q < prog.count; q++)
      add_entry(batch, offset[q], int'(prog.keys[q].length), KIND_ENTRY, q == prog.count - 1, 1'b0,
                make_value(random, prog.keys[q]));

    last_pass = (passes_for(prog.count) - 1) * COLUMNS;
    for (int i = 0; i < tail; i++) begin
      int q;
      q = random.range(last_pass, prog.count - 1);
      add_entry(batch, offset[q], int'(prog.keys[q].length), KIND_ENTRY, 1'b1, 1'b0,
                make_value(random, prog.keys[q]));
    end
    return batch;
  endfunction

  // Same keys in another column order with new ranges
  function automatic mke_program shuffle_program(mke_program previous);
    mke_program prog;
    int order[$];
    prog = new();
    prog.count = previous.count;
    prog.header_fill = random.beat();
    for (int q = 0; q < previous.count; q++)
      order.push_back(q);
    for (int q = previous.count - 1; q > 0; q--) begin
      int other;
      int swap;
      other = random.range(0, q);
      swap = order[q];
      order[q] = order[other];
      order[other] = swap;
    end
    for (int q = 0; q < previous.count; q++) begin
      query_key_t key;
      key = make_key(random, int'(previous.keys[order[q]].length));
      key.key = previous.keys[order[q]].key;
      prog.keys.push_back(key);
      prog.key_fill.push_back(random.beat());
    end
    return prog;
  endfunction

  // Program whose keys all fit a heap slot of 40 bytes, with a partial last pass
  function automatic mke_program slotted_program(int count);
    mke_program prog;
    prog = make_program(random, count, 1, 32);
    for (int q = 0; q < count; q++)
      prog.keys[q].key[7:0] = 8'(q);
    return prog;
  endfunction

  // Batch with key q of the program at heap byte 40 q
  function automatic mke_batch slotted_batch(mke_program prog, bit half);
    mke_batch batch;
    batch = empty_batch(half, 64);
    for (int q = 0; q < prog.count; q++)
      put_key(batch, 40 * q, prog.keys[q].key, int'(prog.keys[q].length));
    return batch;
  endfunction

  function automatic void add_key(mke_batch batch, mke_program prog, int q, bit row_end, bit value_null,
                                  logic [63:0] value);
    add_entry(batch, 40 * q, int'(prog.keys[q].length), KIND_ENTRY, row_end, value_null, value);
  endfunction

  // Rows that find a key two to four times with other values and null flags, so that
  // first-wins and last-wins give different records. Each key's copies differ in value,
  // null flag or both, and some rows have another key, a miss or a marker between them.
  function automatic mke_batch duplicate_batch(mke_program prog, bit half);
    mke_batch batch;
    batch = slotted_batch(prog, half);
    for (int q = 0; q < prog.count && batch.words < 230; q++) begin
      int copies;
      int other;
      bit value_null;
      logic [63:0] value;
      copies = random.range(2, 4);
      other = random.range(0, prog.count - 1);
      value_null = random.chance(50);
      value = make_value(random, prog.keys[q]);
      for (int k = 0; k < copies; k++) begin
        add_key(batch, prog, q, 1'b0, value_null, value);
        case (random.range(0, 3))
          0: add_key(batch, prog, other, 1'b0, random.chance(30), make_value(random, prog.keys[other]));
          1: add_entry(batch, 40 * q + 1, int'(prog.keys[q].length), KIND_ENTRY, 1'b0, 1'b0, random.next());
          default: ;
        endcase
        case (random.range(0, 2))
          0: value_null = !value_null;
          1: value = (value == prog.keys[q].lower) ? prog.keys[q].upper + 64'd1 : prog.keys[q].lower;
          default: begin
            value_null = !value_null;
            value = make_value(random, prog.keys[q]) ^ 64'h100;
          end
        endcase
      end
      if (random.chance(15))
        add_entry(batch, 0, 0, random.chance(50) ? KIND_NULL_MAP : KIND_EMPTY_MAP, 1'b0, 1'b0, random.next());
      batch.entry[batch.words - 1][25] = 1'b1;

      // The next row starts with the same key, which must not carry over
      if (random.chance(30))
        add_key(batch, prog, q, 1'b1, !value_null, value ^ 64'h1);
    end
    return batch;
  endfunction

  // Ordinary rows, lone null-map and empty-map markers, and markers in rows with entries
  function automatic mke_batch marker_batch(mke_program prog, bit half);
    mke_batch batch;
    batch = slotted_batch(prog, half);
    while (batch.words < 120) begin
      int q;
      q = random.range(0, prog.count - 1);
      case (random.range(0, 5))
        0: add_entry(batch, 0, 0, KIND_NULL_MAP, 1'b1, random.chance(50), random.next());
        1, 2: add_entry(batch, 0, 0, KIND_EMPTY_MAP, 1'b1, random.chance(50), random.next());
        3: begin
          add_key(batch, prog, q, 1'b0, random.chance(20), make_value(random, prog.keys[q]));
          add_entry(batch, 0, 0, KIND_EMPTY_MAP, 1'b0, 1'b0, random.next());
          add_key(batch, prog, random.range(0, prog.count - 1), 1'b1, 1'b0, make_value(random, prog.keys[q]));
        end
        4: begin
          add_entry(batch, 0, 0, KIND_EMPTY_MAP, 1'b0, 1'b0, random.next());
          add_entry(batch, 0, 0, KIND_NULL_MAP, 1'b1, 1'b0, random.next());
        end
        default: for (int i = random.range(1, 3); i > 0; i--)
          add_key(batch, prog, random.range(0, prog.count - 1), i == 1, random.chance(20),
                  make_value(random, prog.keys[q]));
      endcase
    end
    return batch;
  endfunction

  function automatic bit same_records(mke_expect a, mke_expect b);
    if (a.packets.size() != b.packets.size())
      return 1'b0;
    foreach (a.packets[p]) begin
      if (a.packets[p].words.size() != b.packets[p].words.size())
        return 1'b0;
      foreach (a.packets[p].words[w])
        if (a.packets[p].words[w] !== b.packets[p].words[w])
          return 1'b0;
    end
    return 1'b1;
  endfunction

  // A batch meant for a respin option must give other records under each setting of it
  function automatic void check_option_matters(mke_program prog, mke_batch batch, bit empty_option);
    mke_expect records[2];
    bit saved;
    saved = empty_option ? empty_as_null : last_match_wins;
    for (int setting = 0; setting < 2; setting++) begin
      if (empty_option)
        mke_model_pkg::empty_as_null = setting[0];
      else
        mke_model_pkg::last_match_wins = setting[0];
      records[setting] = evaluate(prog, batch, 0);
    end
    if (empty_option)
      mke_model_pkg::empty_as_null = saved;
    else
      mke_model_pkg::last_match_wins = saved;
    if (same_records(records[0], records[1]) && empty_option)
      fail("a batch for the empty-map setting gives the same records either way");
    if (same_records(records[0], records[1]) && !empty_option)
      fail("a batch for the duplicate-key policy gives the same records either way");
  endfunction

  // Cut the last queued item down to its header, with tlast
  function automatic void header_only();
    tb_item item;
    item = send_list[send_list.size() - 1];
    while (item.beats.size() > 1) begin
      void'(item.beats.pop_back());
      void'(item.lasts.pop_back());
    end
    item.lasts[0] = 1'b1;
  endfunction

  function automatic string source_name();
    if (gap_after_transfer)
      return "a gap after each transfer";
    if (source_waits)
      return $sformatf("gaps %0d%% and waiting for ready", gap_percent);
    return $sformatf("gaps %0d%%", gap_percent);
  endfunction

  function automatic string sink_name();
    case (egress_sink)
      SINK_WAIT: return ", sink waiting for valid";
      SINK_TOGGLE: return ", sink toggling";
      SINK_HOLD: return ", sink holding";
      default: return "";
    endcase
  endfunction

  // Draw the traffic of a phase. A phase number steps the source through sending back to
  // back, random gaps, waiting for ingress_tready with gaps and a gap after every transfer,
  // and the sink through random and full ready, waiting for egress_tvalid and toggling.
  function automatic void random_knobs(int phase = -1);
    int source;
    int sink;
    source = (phase < 0) ? random.range(0, 3) : phase % 4;
    sink = (phase < 0) ? random.range(0, 3) : (phase / 2) % 4;
    interleave_limit = random.range(1, 4);
    interleave_mode = random.range(0, 2);
    gap_percent = (source == 0) ? 0 : random.range(5, 40);
    source_waits = source == 2;
    gap_after_transfer = source == 3;
    egress_ready_percent = (sink == 1) ? 100 : random.range(30, 95);
    egress_sink = (sink >= 2) ? sink - 1 : SINK_RANDOM;
    link_valid_percent = random.range(0, 100);
    link_credit_percent = random.range(0, 100);
  endfunction

  // ---------------------------------------------------------------------------
  // Sustained workload: three passes over 128-entry batches on every slice

  task automatic test_workload();
    mke_program prog;
    row_shape_t shape;
    real figure;
    real steady;
    int heap;
    int first;

    measure_start();
    prog = make_program(random, 40, 1, 24);
    push_program(prog, 0);

    shape = default_shape();
    shape.row_min = 2;
    shape.row_max = 6;
    shape.hit_percent = 40;
    heap = heap_for(prog) + 6;
    note($sformatf("64 batches of 128 entries, %0d keys in %0d passes, %0d heap beats", prog.count,
                   passes_for(prog.count), heap));
    first = next_number;
    for (int b = 0; b < 64; b++)
      void'(push_batch(make_batch(random, prog, 0, 128, heap, shape)));
    wait_sent();
    note($sformatf("all batches sent, %0d checked", batches_checked));
    drain("workload");

    figure = real'(entry_passes) / (4.0 * real'(egress_last - ingress_first + 1));
    $display("FIGURE entries_per_cycle %0.3f", figure);
    note($sformatf("%0d entry passes from cycle %0d to %0d, %0d egress words", entry_passes, ingress_first,
                   egress_last, egress_words));
    if (figure < 0.9)
      fail($sformatf("entries_per_cycle %0.3f is under 0.9", figure));

    // Rate between the first and the last round of four batches, without fill and drain
    steady = real'(60 * 128 * passes_for(prog.count))
             / (4.0 * real'(batch_done[first + 63] - batch_done[first + 3]));
    $display("FIGURE entries_per_cycle_steady %0.3f", steady);
    check_status_idle("workload");
    check_errors("workload");
  endtask

  // ---------------------------------------------------------------------------
  // Four full batches interleaved beat by beat, twice

  task automatic test_interleave();
    mke_program prog;
    real figure;

    prog = make_program(random, 8);
    push_program(prog, 0);
    wait_sent();
    measure_start();
    interleave_mode = 1;
    interleave_limit = 4;
    for (int b = 0; b < 8; b++)
      void'(push_batch(simple_batch(prog, 0, 256, 64)));
    wait_sent();
    figure = real'(ingress_beats) / real'(ingress_last - ingress_first + 1);
    $display("FIGURE ingress_beats_per_cycle %0.3f", figure);
    note($sformatf("%0d beats from cycle %0d to %0d", ingress_beats, ingress_first, ingress_last));
    // Four batches of 256 words and 64 heap beats each go in at one beat a cycle
    if (ingress_beats < ingress_last - ingress_first + 1)
      fail($sformatf("interleaved ingress took %0d beats in %0d cycles, below one beat a cycle", ingress_beats,
                     ingress_last - ingress_first + 1));
    drain("interleave");
    check_status_idle("interleave");
    check_errors("interleave");
    toggling_backpressure();
  endtask

  // Steps of valid and ready that a run must show: a beat waiting and then taken, a wait
  // right after a transfer, back-to-back transfers, a gap after a transfer with ready high,
  // a beat offered while ready is low, and waits and gaps held for more than a cycle
  function automatic int_queue stall_steps();
    return '{4 * HS_WAIT + HS_TRANSFER, 4 * HS_TRANSFER + HS_WAIT, 4 * HS_TRANSFER + HS_TRANSFER,
             4 * HS_TRANSFER + HS_READY, 4 * HS_READY + HS_TRANSFER, 4 * HS_IDLE + HS_WAIT,
             4 * HS_WAIT + HS_WAIT, 4 * HS_READY + HS_READY};
  endfunction

  // Batches sent one at a time load a single slice, which takes seven beats in 16 cycles,
  // so ingress_tready falls and rises under beats that the source holds. The source sends
  // back to back, then idles a cycle after every transfer, then waits for ingress_tready,
  // and the sink toggles egress_tready every cycle. The records show every beat written exactly once.
  task automatic toggling_backpressure();
    mke_program prog;

    prog = make_program(random, COLUMNS + 3);
    push_program(prog, 1);
    wait_sent();
    clear_steps();
    interleave_limit = 1;
    egress_sink = SINK_TOGGLE;
    for (int round = 0; round < 3; round++) begin
      gap_after_transfer = round == 1;
      source_waits = round == 2;
      case (round)
        0: note("backpressure on both ports, the source sending back to back");
        1: note("backpressure on both ports, the source idle for a cycle after each transfer");
        default: note("backpressure on both ports, the source waiting for ingress_tready");
      endcase
      for (int b = 0; b < 4; b++)
        void'(push_batch(simple_batch(prog, 1, random.range(200, 256), random.range(40, 64))));
      drain("backpressure on both ports");
    end
    report_steps("backpressure", "ingress", ingress_steps, stall_steps());
    report_steps("backpressure", "egress", egress_steps,
                 '{4 * HS_WAIT + HS_TRANSFER, 4 * HS_TRANSFER + HS_WAIT, 4 * HS_READY + HS_WAIT});
    default_knobs();
    check_status_idle("backpressure");
    check_errors("backpressure");
  endtask

  // ---------------------------------------------------------------------------
  // One-entry rows with three passes: the egress binds

  task automatic test_egress_rate();
    mke_program prog;
    row_shape_t shape;
    real figure;

    prog = make_program(random, 40, 1, 12);
    push_program(prog, 1);
    wait_sent();
    measure_start();
    shape = default_shape();
    shape.row_min = 1;
    shape.row_max = 1;
    shape.hit_percent = 100;
    shape.null_map_percent = 0;
    shape.empty_percent = 0;
    shape.value_null_percent = 0;
    for (int b = 0; b < 12; b++)
      void'(push_batch(make_batch(random, prog, 1, 256, heap_for(prog), shape)));
    drain("egress_rate");
    figure = real'(egress_words) / real'(egress_last - egress_first + 1);
    $display("FIGURE egress_words_per_cycle %0.3f", figure);
    note($sformatf("%0d words in %0d beats from cycle %0d to %0d", egress_words, egress_beats, egress_first,
                   egress_last));
    check_status_idle("egress_rate");
    check_errors("egress_rate");

    // A sink that raises egress_tready only once it sees egress_tvalid must get every record
    note("sink that waits for egress_tvalid");
    waiting_sink(prog, 1, "waiting sink");
    check_status_idle("waiting sink");
    check_errors("waiting sink");
  endtask

  // Output-heavy batches to a sink that waits for egress_tvalid. A block whose egress_tvalid
  // waits for egress_tready never finishes, which the drain's limit and the watchdog report.
  task automatic waiting_sink(input mke_program prog, input bit half, input string where);
    row_shape_t shape;
    int required[$];
    shape = default_shape();
    shape.row_min = 1;
    shape.row_max = 2;
    shape.hit_percent = 90;
    @(negedge clk_core);
    egress_sink = SINK_WAIT;
    egress_tready = 1'b0;
    clear_steps();
    for (int b = 0; b < 6; b++)
      void'(push_batch(make_batch(random, prog, half, random.range(16, 64), heap_for(prog), shape)));
    drain(where);
    required = '{4 * HS_IDLE + HS_WAIT, 4 * HS_WAIT + HS_TRANSFER};
    report_steps(where, "egress", egress_steps, required);
    for (int i = 0; i < 4; i++)
      if (egress_steps[i][HS_READY] != 0)
        fail($sformatf("%s: the bench's sink raised egress_tready before egress_tvalid", where));
    egress_sink = SINK_RANDOM;
  endtask

  // ---------------------------------------------------------------------------
  // Short runs with programs replaced between them

  task automatic test_short_runs();
    int pattern[16] = '{0, 1, 0, 0, 1, 1, 0, 1, 0, 0, 0, 1, 1, 1, 0, 1};
    mke_program previous[2];
    real figure;
    int runs;

    measure_start();
    runs = 0;
    previous[0] = null;
    previous[1] = null;
    foreach (pattern[r]) begin
      mke_program prog;
      int half;
      int batches;
      half = pattern[r];
      if (previous[half] != null && random.chance(50))
        prog = shuffle_program(previous[half]);
      else
        prog = make_program(random, random.range(1, (COLUMNS < 6) ? COLUMNS : 6));
      push_program(prog, half);
      batches = random.chance(70) ? random.range(1, 3) : random.range(4, 5);
      for (int b = 0; b < batches; b++)
        void'(push_batch(simple_batch(prog, half, random.range(1, 48), heap_for(prog))));
      previous[half] = prog;
      runs++;
    end
    note($sformatf("%0d runs queued, %0d batches", runs, next_number));
    drain("short_runs");
    figure = real'(entry_passes) / (4.0 * real'(egress_last - ingress_first + 1));
    $display("FIGURE short_runs_entries_per_cycle %0.3f", figure);
    check_status_idle("short_runs");
    check_errors("short_runs");
    fetch_timing();
  endtask

  // Send a round of batches, one to each slice, and time it from its first ingress beat
  // to its last egress beat with the block otherwise idle
  task automatic timed_round(input mke_batch batches[SLICES], input string where, output longint cycles);
    measure_start();
    foreach (batches[s])
      void'(push_batch(batches[s]));
    drain(where);
    cycles = egress_last - ingress_first + 1;
    note($sformatf("%s: %0d cycles", where, cycles));
  endtask

  // The fetch unit serves one request at a time at one column a cycle, so a round in which
  // every slice fetches a pass spends at least 4 C cycles on the transfers. A round that
  // needs no fetch must come in at least 2 C cycles under it.
  task automatic fetch_timing();
    mke_program prog;
    mke_batch batches[SLICES];
    longint first;
    longint again[2];
    longint loaded[2];

    // A one-pass program is fetched once: the rounds after the first make no request
    note("column fetch of a one-pass program");
    prog = make_program(random, COLUMNS);
    push_program(prog, 0);
    foreach (batches[s])
      batches[s] = simple_batch(prog, 0, 2, 1);
    wait_sent();
    timed_round(batches, "first round, every slice fetching", first);
    timed_round(batches, "second round, in the other buffer halves", again[0]);
    timed_round(batches, "third round", again[1]);
    foreach (again[i])
      if (again[i] + 2 * COLUMNS > first)
        fail($sformatf("round %0d of a one-pass program took %0d cycles against %0d for the round that fetched",
                       i + 2, again[i], first));

    // Pass 0 of a two-pass program is fetched while each batch loads, in either buffer half,
    // so the same round takes the same time in both halves, within half a fetch. Tiny
    // batches first bring every slice to its buffer half 0.
    note("column fetch while batches load");
    while (next_number % (2 * SLICES) != 0)
      void'(push_batch(simple_batch(prog, 0, 1, 0)));
    drain("aligning the buffer halves");
    prog = make_program(random, COLUMNS + 1);
    push_program(prog, 1);
    foreach (batches[s])
      batches[s] = simple_batch(prog, 1, 128, heap_for(prog));
    wait_sent();
    timed_round(batches, "two passes, buffer half 0", loaded[0]);
    timed_round(batches, "two passes, buffer half 1", loaded[1]);
    if (loaded[0] > loaded[1] + COLUMNS / 2 || loaded[1] > loaded[0] + COLUMNS / 2)
      fail($sformatf("the same round took %0d cycles in buffer half 0 and %0d in half 1", loaded[0], loaded[1]));
    check_status_idle("column fetch");
    check_errors("column fetch");
  endtask

  // ---------------------------------------------------------------------------
  // Core reset alone with ingress, egress and link busy

  task automatic test_core_reset();
    mke_program prog[2];
    mke_batch batch;
    int number;
    longint transfers_before;
    longint credits_before;

    link_valid_percent = 90;
    link_credit_percent = 100;
    apb_write(REG_IRQ_ENABLE, 32'h11);
    prog[0] = make_program(random, 40);
    prog[1] = make_program(random, 20);
    push_program(prog[0], 0);
    push_program(prog[1], 1);

    // Record an error that the core reset must keep
    batch = simple_batch(prog[0], 0, 8, 1);
    batch.words = 0;
    number = push_batch(batch).number;
    for (int b = 0; b < 16; b++)
      void'(push_batch(simple_batch(prog[b % 2], b % 2, 128, 24)));
    wait_taken(number);
    check_errors("before the core reset", 5'h11);

    // Cut in while a batch is half sent and records are leaving
    while (egress_beats < 40 || !presenting || presented.next == 0)
      @(posedge clk_core);
    transfers_before = link_transfers;
    credits_before = link_credits;
    note($sformatf("core reset with %0d items unsent, %0d records out", send_list.size(), egress_beats));
    assert_core_reset();
    measure_start();

    // Offer the first transfer while the reset is still on
    prog[0] = make_program(random, 24);
    push_program(prog[0], 0);
    repeat (23)
      @(negedge clk_core);
    release_core_reset();
    while (ingress_first < 0)
      @(posedge clk_core);
    note($sformatf("ingress_tready rose %0d cycles after the reset; first beat taken in cycle %0d",
                   core_ready_cycle - core_release_cycle + 1, ingress_first));
    if (ingress_first != core_ready_cycle)
      fail($sformatf("first beat taken in cycle %0d, ingress_tready first high in cycle %0d", ingress_first,
                     core_ready_cycle));
    wait_sent();

    // Registers are kept, half 1 lost its program and numbering restarts at 0
    check_errors("after the core reset", 5'h11);
    check_status_idle("after the core reset");
    clear_errors();
    void'(push_batch(simple_batch(prog[0], 0, 64, 20)));
    void'(push_batch(simple_batch(prog[0], 1, 64, 20)));
    for (int b = 0; b < 6; b++)
      void'(push_batch(simple_batch(prog[0], 0, 100, 20)));
    drain("after the core reset");
    check_errors("no program in half 1 after the core reset", 5'h11);

    prog[1] = make_program(random, 33);
    push_program(prog[1], 1);
    for (int b = 0; b < 6; b++)
      void'(push_batch(simple_batch(prog[b % 2], b % 2, 90, 24)));
    drain("after reloading half 1");
    note($sformatf("link: %0d transfers and %0d credits before the reset, %0d and %0d in all",
                   transfers_before, credits_before, link_transfers, link_credits));
    check_status_idle("core_reset");
    reset_under_backpressure();
    check_errors("core_reset", 5'h11);
  endtask

  // Core reset alone at its minimum length while a beat waits on a sink that holds
  // egress_tready low. No beat of the aborted batches may follow, and a sink that waits
  // for egress_tvalid gets the records of the batches sent after the reset.
  task automatic reset_under_backpressure();
    mke_program prog;
    int waited;

    note("core reset with egress_tready held low");
    egress_sink = SINK_HOLD;
    prog = make_program(random, 15);
    push_program(prog, 0);
    for (int b = 0; b < 6; b++)
      void'(push_batch(simple_batch(prog, 0, 64, heap_for(prog))));
    waited = 0;
    while (egress_tvalid !== 1'b1 && waited < 5000) begin
      @(posedge clk_core);
      waited++;
    end
    if (egress_tvalid !== 1'b1)
      fail("no egress beat offered before the core reset");
    wait_core(random.range(20, 60));
    assert_core_reset();
    repeat (15)
      @(negedge clk_core);
    release_core_reset();

    // The sink keeps egress_tready low
    push_program(prog, 0);
    repeat (300) begin
      @(posedge clk_core);
      if (egress_tvalid === 1'b1) begin
        fail("egress_tvalid high after a core reset under backpressure, with no batch sent since");
        break;
      end
    end
    waiting_sink(prog, 0, "waiting sink after the core reset");
  endtask

  // ---------------------------------------------------------------------------
  // APB reset alone while the core runs

  bit apb_polling;

  task automatic poll_status();
    logic [31:0] data;
    bit error;
    while (apb_polling)
      apb_access(1'b0, REG_STATUS, '0, 4'h0, data, error);
  endtask

  task automatic test_apb_reset();
    mke_program prog[2];
    mke_batch batch;
    apb_request first;
    logic [31:0] data;
    int number;

    egress_ready_percent = 80;
    apb_write(REG_IRQ_ENABLE, 32'h1F);
    prog[0] = make_program(random, 20);
    prog[1] = make_program(random, 10);
    push_program(prog[0], 0);
    push_program(prog[1], 1);
    batch = simple_batch(prog[0], 0, 8, 1);
    batch.heap_beats = 70;
    number = push_batch(batch).number;
    for (int b = 0; b < 16; b++)
      void'(push_batch(simple_batch(prog[b % 2], b % 2, 128, 16)));
    wait_taken(number);
    check_errors("before the APB reset", 5'h1F);

    // Reset the APB side in the middle of a polling read
    apb_polling = 1'b1;
    fork
      poll_status();
    join_none
    while (egress_beats < 40)
      @(posedge clk_core);
    @(posedge clk_apb);
    note("APB reset");
    assert_apb_reset();
    apb_polling = 1'b0;
    repeat (9)
      @(negedge clk_apb);

    // Queue an access for the first cycle after the reset
    first = new();
    first.write = 1'b0;
    first.address = REG_ERROR;
    first.first = 1'b1;
    apb_queue.push_back(first);
    release_apb_reset();
    while (!first.done)
      @(posedge clk_apb);
    if (first.aborted || first.read_data !== 32'h0)
      fail($sformatf("first read after the APB reset: ERROR %h, aborted %b", first.read_data, first.aborted));
    note($sformatf("first access after the APB reset completed in APB cycle %0d", apb_cycle));
    check_errors("after the APB reset", 5'h00);
    apb_read(REG_ERROR_BATCH, data);
    if (data !== 32'h0)
      fail($sformatf("ERROR_BATCH %h after the APB reset", data));

    // The core carried on with its programs and numbering
    batch = simple_batch(prog[1], 1, 8, 1);
    batch.words = 300;
    void'(push_batch(batch));
    for (int b = 0; b < 8; b++)
      void'(push_batch(simple_batch(prog[b % 2], b % 2, 100, 16)));
    drain("apb_reset");
    check_errors("after an oversize batch", 5'h00);
    check_status_idle("apb_reset");
    held_through_reset();
  endtask

  // Transfers that the requester holds through an APB reset, which falls in
  // their setup phase or in their access phase: each completes after the
  // reset, a read with its register's value and error flag, a write taking
  // effect
  task automatic held_through_reset();
    logic [31:0] data;
    bit error;
    for (int phase = 0; phase < 2; phase++) begin
      apb_held(phase, 1'b0, REG_ID, '0, data, error);
      if (data !== ID_VALUE || error)
        fail($sformatf("ID read held through an APB reset from phase %0d: %h, pslverr %b", phase, data, error));
      apb_held(phase, 1'b0, REG_CONFIG, '0, data, error);
      if (data !== config_value() || error)
        fail($sformatf("CONFIG read held through an APB reset from phase %0d: %h, pslverr %b", phase, data,
                       error));
      apb_held(phase, 1'b0, 12'h040, '0, data, error);
      if (!error)
        fail($sformatf("unmapped read held through an APB reset from phase %0d: no pslverr", phase));
      apb_held(phase, 1'b1, REG_IRQ_ENABLE, 32'h15 + phase, data, error);
      if (error)
        fail($sformatf("IRQ_ENABLE write held through an APB reset from phase %0d: pslverr", phase));
      check_register(REG_IRQ_ENABLE, 32'h15 + phase, "IRQ_ENABLE after a write held through an APB reset");
      apb_write(REG_IRQ_ENABLE, 32'h0);
    end
    note("transfers held through APB resets completed");
  endtask

  // ---------------------------------------------------------------------------
  // Minimum reset lengths from random states and across clock crossings

  // Random traffic, cut off by the caller
  task automatic random_traffic(input int batches);
    mke_program prog[2];
    prog[0] = make_program(random, random.range(1, 64));
    prog[1] = make_program(random, random.range(1, 64));
    push_program(prog[0], 0);
    push_program(prog[1], 1);
    random_knobs();
    for (int b = 0; b < batches; b++) begin
      int half;
      half = random.range(0, 1);
      void'(push_batch(simple_batch(prog[half], half, random.range(1, 256), random.range(8, 40))));
    end
  endtask

  // A short run after a reset, with the records checked
  task automatic short_check(input string where);
    mke_program prog;
    default_knobs();
    prog = make_program(random, random.range(1, 40));
    push_program(prog, 0);
    for (int b = 0; b < 5; b++)
      void'(push_batch(simple_batch(prog, 0, random.range(1, 64), heap_for(prog))));
    drain(where, 8000);
  endtask

  task automatic read_error_outcome(input string where, input int number, output logic [31:0] error);
    logic [31:0] data;
    apb_settle();
    apb_read(REG_ERROR, error);
    if (error !== 32'h0 && error !== 32'h1)
      fail($sformatf("%s: ERROR %h, expected 0 or 1", where, error));
    if (error === 32'h1) begin
      apb_read(REG_ERROR_BATCH, data);
      if (data !== 32'(number))
        fail($sformatf("%s: ERROR_BATCH %0d, expected %0d", where, data, number));
    end
    apb_write(REG_ERROR, 32'h1F);
    error_expected = '0;
  endtask

  task automatic test_reset_length();
    logic [31:0] outcome;
    mke_program prog;
    mke_batch batch;
    int number;
    string where;

    // Both resets together at their minimum lengths
    for (int i = 0; i < 2; i++) begin
      random_traffic(12);
      wait_core(random.range(100, 900));
      note("both resets at their minimum lengths");
      fork
        core_reset(16);
        apb_reset(8);
      join
      default_knobs();
      wait_core(4);
      check_errors("after both resets");
      check_register(REG_ERROR_BATCH, 32'h0, "ERROR_BATCH after both resets");
      check_status_idle("after both resets");
      short_check("after both resets");
    end

    // Core reset alone
    random_traffic(10);
    wait_core(random.range(100, 900));
    note("core reset alone at its minimum length");
    core_reset(16);
    default_knobs();
    check_status_idle("after the core reset");
    short_check("after the core reset");

    // APB reset alone
    random_traffic(10);
    wait_core(random.range(100, 500));
    note("APB reset alone at its minimum length");
    apb_reset(8);
    check_errors("after the APB reset");
    drain("records across the APB reset");

    // Core reset in each cycle of an error report crossing to APB
    for (int k = 0; k < 10; k++) begin
      default_knobs();
      prog = make_program(random, 2);
      push_program(prog, 0);
      void'(push_batch(simple_batch(prog, 0, 4, 1)));
      void'(push_batch(simple_batch(prog, 0, 4, 1)));
      batch = simple_batch(prog, 0, 4, 1);
      batch.words = 0;
      number = push_batch(batch).number;
      wait_taken(number);
      repeat (k)
        @(posedge clk_core);
      core_reset(16);
      where = $sformatf("core reset %0d cycles after an error", k);
      read_error_outcome(where, number, outcome);
      note($sformatf("%s: ERROR %h", where, outcome));
      short_check(where);
    end

    // APB reset in each cycle of an error report crossing to APB
    for (int k = 0; k < 6; k++) begin
      batch = simple_batch(null, 0, 4, 1);
      batch.heap_beats = 65;
      number = push_batch(batch).number;
      wait_taken(number);
      repeat (k)
        @(posedge clk_apb);
      apb_reset(8);
      where = $sformatf("APB reset %0d cycles after an error", k);
      read_error_outcome(where, number, outcome);
      note($sformatf("%s: ERROR %h", where, outcome));
      short_check(where);
    end

    // APB reset in each cycle of a register write
    for (int k = 0; k < 4; k++) begin
      apb_request request;
      request = new();
      request.write = 1'b1;
      request.address = REG_IRQ_ENABLE;
      request.data = 32'h1F;
      request.strobe = 4'hF;
      apb_queue.push_back(request);
      repeat (k)
        @(negedge clk_apb);
      apb_reset(8);
      while (!request.done)
        @(posedge clk_apb);
      check_register(REG_IRQ_ENABLE, 32'h0, $sformatf("IRQ_ENABLE after an APB reset %0d cycles into its write", k));
      apb_write(REG_IRQ_ENABLE, 32'h0A);
      check_register(REG_IRQ_ENABLE, 32'h0A, "IRQ_ENABLE written after the APB reset");
      apb_write(REG_IRQ_ENABLE, 32'h00);
    end

    // Core reset while software clears ERROR
    batch = simple_batch(null, 0, 4, 1);
    batch.words = 0;
    void'(push_batch(batch));
    wait_sent();
    apb_settle();
    fork
      apb_write(REG_ERROR, 32'h1F);
      core_reset(16);
    join
    check_errors("ERROR cleared during a core reset");
    short_check("after clearing ERROR during a core reset");
    check_status_idle("reset_length");
  endtask

  // ---------------------------------------------------------------------------
  // Errors, rejected batches and registers

  task automatic test_errors();
    logic [31:0] data;
    logic [11:0] unmapped[6] = '{12'h018, 12'h01C, 12'h020, 12'h100, 12'h7FC, 12'hFFC};
    mke_program prog;
    mke_program other;
    mke_batch batch;
    row_shape_t shape;
    bit error;
    int number;
    int slice;

    // Identity, configuration and reset values
    check_register(REG_ID, ID_VALUE, "ID");
    check_register(REG_CONFIG, config_value(), "CONFIG");
    check_register(12'h007, config_value(), "CONFIG at 0x007");
    check_register(REG_STATUS, 32'h0, "STATUS after reset");
    check_register(REG_ERROR_BATCH, 32'h0, "ERROR_BATCH after reset");
    check_errors("after reset");

    // Unmapped addresses, and the respin's control register where it is mapped
    if (control_mapped) begin
      apb_write(REG_CONTROL, {31'h7FFF_FFFF, control_setting[0]});
      check_register(REG_CONTROL, {31'b0, control_setting[0]}, "CONTROL after a write of its reserved bits");
      apb_write(REG_CONTROL, {31'b0, !control_setting[0]}, 4'hE);
      check_register(REG_CONTROL, {31'b0, control_setting[0]}, "CONTROL after a write without byte 0");
    end
    foreach (unmapped[i]) begin
      if (control_mapped && unmapped[i] == REG_CONTROL)
        continue;
      apb_access(1'b0, unmapped[i], '0, 4'h0, data, error);
      if (!error || data !== 32'h0)
        fail($sformatf("read of unmapped %h: pslverr %b, data %h", unmapped[i], error, data));
      apb_access(1'b1, unmapped[i], 32'hFFFF_FFFF, 4'hF, data, error);
      if (!error)
        fail($sformatf("write to unmapped %h without pslverr", unmapped[i]));
    end

    // Read-only registers ignore writes
    apb_write(REG_ID, 32'h0);
    apb_write(REG_CONFIG, 32'h0);
    apb_write(REG_STATUS, 32'hFFFF_FFFF);
    apb_write(REG_ERROR_BATCH, 32'hFFFF_FFFF);
    check_register(REG_ID, ID_VALUE, "ID after a write");
    check_register(REG_CONFIG, config_value(), "CONFIG after a write");
    check_register(REG_STATUS, 32'h0, "STATUS after a write");
    check_register(REG_ERROR_BATCH, 32'h0, "ERROR_BATCH after a write");

    // Byte strobes on IRQ_ENABLE
    apb_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 4'hE);
    check_register(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after a write without byte 0");
    apb_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 4'h1);
    check_register(REG_IRQ_ENABLE, 32'h1F, "IRQ_ENABLE after a write of byte 0");
    apb_write(REG_IRQ_ENABLE, 32'h0);

    // NO_PROGRAM before any program
    note("NO_PROGRAM");
    void'(push_batch(simple_batch(null, 0, 10, 2)));
    wait_sent();
    check_errors("batch 0 without a program");
    apb_write(REG_IRQ_ENABLE, 32'h10);
    check_errors("irq from NO_PROGRAM", 5'h10);
    apb_write(REG_ERROR, 32'h0F);
    check_errors("ERROR after clearing other bits", 5'h10);
    apb_write(REG_ERROR, 32'h10, 4'h0);
    check_errors("ERROR after a write without strobes", 5'h10);
    apb_write(REG_ERROR, 32'h10);
    check_errors("ERROR after clearing NO_PROGRAM", 5'h10);
    apb_write(REG_IRQ_ENABLE, 32'h1F);

    // Rejected batches among accepted ones
    note("OVERSIZE");
    prog = make_program(random, 20);
    push_program(prog, 0);
    for (int b = 1; b <= 9; b++) begin
      batch = simple_batch(prog, (b == 7) ? 1 : 0, random.range(20, 120), heap_for(prog));
      if (b == 2)
        batch.words = 0;
      if (b == 4)
        batch.words = 257;
      if (b == 6)
        batch.heap_beats = 65;
      void'(push_batch(batch));
    end
    drain("rejected batches");
    check_errors("OVERSIZE and NO_PROGRAM", 5'h1F);

    // ERROR_BATCH holds while NO_PROGRAM is still set
    apb_write(REG_ERROR, 32'h01);
    batch = simple_batch(prog, 0, 8, 1);
    batch.words = 300;
    void'(push_batch(batch));
    void'(push_batch(simple_batch(prog, 0, 30, heap_for(prog))));
    drain("oversize with NO_PROGRAM set");
    check_errors("ERROR_BATCH kept", 5'h1F);
    clear_errors();
    batch = simple_batch(prog, 0, 8, 1);
    batch.heap_beats = 65;
    number = push_batch(batch).number;
    void'(push_batch(simple_batch(prog, 0, 30, heap_for(prog))));
    drain("oversize after clearing");
    check_errors("ERROR_BATCH after clearing", 5'h1F);
    clear_errors();

    // Reject batches back to back while an earlier error is still crossing to APB. The
    // first rejected batch waits for that report to finish, and its number must win over
    // the batches rejected behind it.
    note("rejections behind an error report");
    push_stray(6, 1);
    batch = simple_batch(prog, 0, 8, 1);
    batch.words = 0;
    void'(push_batch(batch));
    for (int b = 0; b < 3; b++) begin
      batch = simple_batch(prog, b % 2, 8, 1);
      batch.words = 257 + b;
      void'(push_batch(batch));
    end
    void'(push_batch(simple_batch(prog, 0, 30, heap_for(prog))));
    drain("rejections behind BAD_DEST");
    check_errors("ERROR_BATCH of the first rejection behind BAD_DEST", 5'h1F);
    clear_errors();

    other = make_program(random, 0);
    push_program(other, 1);
    for (int b = 0; b < 4; b++) begin
      batch = simple_batch(prog, 1, 8, 1);
      batch.heap_beats = 65 + b;
      void'(push_batch(batch));
    end
    void'(push_batch(simple_batch(prog, 0, 30, heap_for(prog))));
    drain("rejections behind BAD_PROGRAM");
    check_errors("ERROR_BATCH of the first rejection behind BAD_PROGRAM", 5'h1F);
    clear_errors();

    // BAD_PROGRAM keeps the half's old program
    note("BAD_PROGRAM");
    other = make_program(random, 0);
    push_program(other, 1);
    wait_sent();
    check_errors("program of 0 keys", 5'h1F);
    check_status_idle("after a program of 0 keys");
    other = make_program(random, 65);
    push_program(other, 0);
    other = make_program(random, 3);
    other.count = 127;
    push_program(other, 0);
    for (int b = 0; b < 4; b++)
      void'(push_batch(simple_batch(prog, 0, random.range(1, 100), heap_for(prog))));
    void'(push_batch(simple_batch(prog, 1, 10, 2)));
    drain("after rejected programs");
    check_errors("programs of 65 and 127 keys", 5'h1F);
    clear_errors();

    // Rejected headers that carry tlast themselves: nothing after them is dropped
    note("rejected headers with tlast");
    other = make_program(random, 0);
    push_program(other, 1);
    header_only();
    batch = simple_batch(prog, 0, 8, 1);
    batch.words = 0;
    void'(push_batch(batch));
    header_only();
    batch = simple_batch(prog, 1, 8, 1);
    batch.heap_beats = 65;
    void'(push_batch(batch));
    header_only();
    for (int b = 0; b < 3; b++)
      void'(push_batch(simple_batch(prog, 0, random.range(1, 100), heap_for(prog))));
    drain("after rejected headers with tlast");
    check_errors("rejected headers with tlast", 5'h1F);
    clear_errors();

    // BAD_DEST
    note("BAD_DEST");
    push_stray(6, 3);
    push_stray(7, 1);
    for (int b = 0; b < 4; b++)
      void'(push_batch(simple_batch(prog, 0, random.range(1, 100), heap_for(prog))));
    drain("after stray beats");
    check_errors("BAD_DEST", 5'h1F);
    clear_errors();

    // FRAMING on batches and programs
    note("FRAMING");
    void'(push_batch(simple_batch(prog, 0, 40, heap_for(prog)), 1));
    void'(push_batch(simple_batch(prog, 0, 40, heap_for(prog))));
    void'(push_batch(simple_batch(prog, 0, 70, heap_for(prog)), 2));
    for (int b = 0; b < 3; b++)
      void'(push_batch(simple_batch(prog, 0, random.range(1, 100), heap_for(prog))));
    drain("after framing errors on batches");
    check_errors("FRAMING on batches", 5'h1F);
    clear_errors();
    other = make_program(random, 18);
    push_program(other, 1, 1);
    for (int b = 0; b < 3; b++)
      void'(push_batch(simple_batch(other, 1, random.range(1, 100), heap_for(other))));
    prog = make_program(random, 5);
    push_program(prog, 0, 2);
    for (int b = 0; b < 3; b++)
      void'(push_batch(simple_batch(prog, 0, random.range(1, 100), heap_for(prog))));
    drain("after framing errors on programs");
    check_errors("FRAMING on programs", 5'h1F);

    // irq follows each enable bit
    for (int b = 0; b < 5; b++) begin
      apb_write(REG_IRQ_ENABLE, 32'(1 << b));
      check_errors($sformatf("irq with enable bit %0d", b), 5'(1 << b));
    end
    clear_errors();
    apb_write(REG_IRQ_ENABLE, 32'h0);
    check_errors("all cleared");

    // STATUS shows the slices that hold batches. With the egress held, three batches of
    // one-entry rows give more records than the first and third slices can pass on. The
    // second batch may move on into the merger's buffer, so its slice's bit is not judged.
    egress_ready_percent = 0;
    shape = default_shape();
    shape.row_min = 1;
    shape.row_max = 1;
    number = push_batch(make_batch(random, other, 1, 256, heap_for(other), shape)).number;
    void'(push_batch(make_batch(random, other, 1, 256, heap_for(other), shape)));
    void'(push_batch(make_batch(random, other, 1, 256, heap_for(other), shape)));
    slice = number % SLICES;
    wait_sent();
    wait_core(800);
    apb_settle();
    apb_read(REG_STATUS, data);
    data[(slice + 1) % SLICES] = 1'b0;
    if (data !== (32'h30 | (32'h1 << slice) | (32'h1 << ((slice + 2) % SLICES))))
      fail($sformatf("STATUS with batches %0d to %0d held: expected %h (bit %0d not judged), read %h", number,
                     number + 2, 32'h30 | (32'h1 << slice) | (32'h1 << ((slice + 2) % SLICES)),
                     (slice + 1) % SLICES, data));
    egress_ready_percent = 100;
    drain("after holding the egress");
    check_status_idle("errors");
  endtask

  // ---------------------------------------------------------------------------
  // STATUS while records wait on the egress

  // With egress_tready held low, the records of a batch of 16 empty maps fit the merger's
  // egress queue, so the slice goes idle and STATUS reads 0 while the records still wait.
  task automatic status_behind_egress(input bit half);
    mke_batch batch;
    logic [31:0] data;
    int reads;

    note("STATUS with the records of a batch held on the egress");
    @(negedge clk_core);
    egress_sink = SINK_HOLD;
    egress_tready = 1'b0;
    batch = empty_batch(half, 0);
    for (int r = 0; r < 16; r++)
      add_entry(batch, 0, 0, KIND_EMPTY_MAP, 1'b1, 1'b0, random.next());
    void'(push_batch(batch));
    wait_sent();
    while (egress_tvalid !== 1'b1)
      @(posedge clk_core);

    // Read STATUS until every slice is idle
    reads = 0;
    do begin
      apb_read(REG_STATUS, data);
      reads++;
    end while (data[3:0] != 4'h0 && reads < 100);
    if (data[3:0] != 4'h0)
      fail($sformatf("STATUS %h after %0d reads with egress_tready held low", data, reads));
    else if (egress_idle() || egress_tvalid !== 1'b1)
      fail($sformatf("STATUS %h with no record waiting on the egress", data));
    else
      note($sformatf("STATUS %h after %0d reads, with the records of batch %0d still due", data, reads,
                     egress_batch));

    egress_sink = SINK_RANDOM;
    drain("records held on the egress");
  endtask

  // ---------------------------------------------------------------------------
  // Corner cases of keys, rows, ranges and heap addresses

  task automatic test_corners();
    mke_program prog;
    mke_batch batch;
    int lengths[6] = '{0, 1, 31, 32, 33, 63};
    logic [63:0] bounds[COLUMNS];
    int offset[$];
    int cursor;
    query_key_t key;

    // Keys of edge lengths, repeated keys, edge ranges and a partial last pass
    prog = make_program(random, 40, 2, 20);
    foreach (lengths[i])
      prog.keys[i].length = 6'(lengths[i]);
    prog.keys[6].key = prog.keys[7].key;
    prog.keys[6].length = prog.keys[7].length;
    prog.keys[8].is_signed = 1'b1;
    prog.keys[8].lower = -64'sd5;
    prog.keys[8].upper = 64'sd5;
    prog.keys[9].is_signed = 1'b0;
    prog.keys[9].lower = 64'h0;
    prog.keys[9].upper = 64'h0;
    prog.keys[10].is_signed = 1'b0;
    prog.keys[10].lower = '1;
    prog.keys[10].upper = '1;
    prog.keys[11].is_signed = 1'b1;
    prog.keys[11].lower = 64'h8000_0000_0000_0000;
    prog.keys[11].upper = 64'h7FFF_FFFF_FFFF_FFFF;
    prog.keys[12].is_signed = 1'b1;
    prog.keys[12].lower = 64'h8000_0000_0000_0000;
    prog.keys[12].upper = 64'h8000_0000_0000_0000;
    prog.keys[13].is_signed = 1'b1;
    prog.keys[13].lower = 64'h7FFF_FFFF_FFFF_FFFF;
    prog.keys[13].upper = 64'h7FFF_FFFF_FFFF_FFFF;
    prog.keys[14].is_signed = 1'b0;
    prog.keys[14].lower = 64'h10;
    prog.keys[14].upper = 64'h0F;
    prog.keys[15].is_signed = 1'b0;
    prog.keys[15].lower = 64'h7FFF_FFFF_FFFF_FFFF;
    prog.keys[15].upper = 64'h8000_0000_0000_0000;
    push_program(prog, 0);

    // Full batch with keys on heap word edges and at the last heap byte
    batch = empty_batch(0, 64);
    cursor = 100;
    for (int q = 0; q < prog.count; q++) begin
      int length;
      length = int'(prog.keys[q].length) > 32 ? 32 : int'(prog.keys[q].length);
      case (q)
        1: offset.push_back(4095);
        2: offset.push_back(40);
        3: offset.push_back(4063);
        default: begin
          offset.push_back(cursor);
          cursor += length + random.range(1, 40);
        end
      endcase
      put_key(batch, offset[q], prog.keys[q].key, length);
    end

    // Every key hit once in a row, values at the bounds
    for (int q = 0; q < prog.count; q++) begin
      key = prog.keys[q];
      add_entry(batch, offset[q], int'(key.length), KIND_ENTRY, q == prog.count - 1, 1'b0,
                (q % 2) ? key.upper : key.lower);
    end

    // Marker rows
    add_entry(batch, 0, 0, KIND_NULL_MAP, 1'b1, 1'b0, random.next());
    add_entry(batch, 0, 0, KIND_EMPTY_MAP, 1'b1, 1'b1, random.next());

    // First match wins, also between two columns with one key
    add_entry(batch, offset[7], int'(prog.keys[7].length), KIND_ENTRY, 1'b0, 1'b1, 64'h1111);
    add_entry(batch, offset[7], int'(prog.keys[7].length), KIND_ENTRY, 1'b0, 1'b0, 64'h2222);
    add_entry(batch, offset[20], int'(prog.keys[20].length), KIND_ENTRY, 1'b0, 1'b0, prog.keys[20].lower);
    add_entry(batch, offset[20], int'(prog.keys[20].length), KIND_ENTRY, 1'b1, 1'b1, prog.keys[20].upper);

    // Over-long entries and a length of 4096 never match
    add_entry(batch, offset[4], 33, KIND_ENTRY, 1'b0, 1'b0, random.next());
    add_entry(batch, offset[5], 63, KIND_ENTRY, 1'b0, 1'b0, random.next());
    add_entry(batch, 0, 4096, KIND_ENTRY, 1'b0, 1'b0, random.next());
    add_entry(batch, offset[3], 31, KIND_ENTRY, 1'b1, 1'b0, random.next());

    // Signed and unsigned edges, one value each
    foreach (lengths[i]) begin
      logic [63:0] values[4] = '{64'h0, '1, 64'h8000_0000_0000_0000, 64'h7FFF_FFFF_FFFF_FFFF};
      foreach (values[v])
        for (int q = 8; q <= 15; q++)
          if (batch.words < 200)
            add_entry(batch, offset[q], int'(prog.keys[q].length), KIND_ENTRY, q == 15, 1'b0,
                      values[(v + i) % 4] + 64'(i) - 64'd2);
    end

    // Partial last pass, with markers
    for (int q = 32; q < prog.count; q++)
      add_entry(batch, offset[q], int'(prog.keys[q].length), KIND_ENTRY, 1'b0, q == 35,
                make_value(random, prog.keys[q]));
    add_entry(batch, 0, 0, KIND_ENTRY, 1'b1, 1'b0, random.next());
    add_entry(batch, 0, 0, KIND_NULL_MAP, 1'b1, 1'b0, random.next());
    add_entry(batch, 0, 0, KIND_EMPTY_MAP, 1'b1, 1'b0, random.next());

    // Near misses: one byte changed
    for (int q = 1; q < 8; q++) begin
      int length;
      logic [255:0] bytes;
      length = int'(prog.keys[q].length);
      if (length == 0 || length > 32)
        continue;
      bytes = prog.keys[q].key;
      bytes[8 * (length - 1) +: 8] ^= 8'h01;
      put_key(batch, 3000 + 40 * q, bytes, length);
      add_entry(batch, 3000 + 40 * q, length, KIND_ENTRY, 1'b1, 1'b0, random.next());
    end

    // Fill to 256 words; the last row has no row end
    while (batch.words < 256) begin
      int q;
      q = random.range(0, prog.count - 1);
      add_entry(batch, offset[q], int'(prog.keys[q].length) > 32 ? 40 : int'(prog.keys[q].length),
                random.chance(90) ? KIND_ENTRY : 3, random.chance(20) && batch.words < 255, random.chance(10),
                make_value(random, prog.keys[q]));
    end
    void'(push_batch(batch));

    // One word and no heap
    batch = empty_batch(0, 0);
    add_entry(batch, 0, 0, KIND_ENTRY, 1'b1, 1'b0, prog.keys[0].upper);
    void'(push_batch(batch));

    // Seventeen words in one heap beat, keys at its end
    batch = empty_batch(0, 1);
    put_key(batch, 63, prog.keys[1].key, 1);
    put_key(batch, 40, prog.keys[7].key, int'(prog.keys[7].length));
    for (int i = 0; i < 17; i++)
      add_entry(batch, (i % 2) ? 63 : 40, (i % 2) ? 1 : int'(prog.keys[7].length), KIND_ENTRY, i % 3 == 2,
                i % 5 == 0, random.next());
    void'(push_batch(batch));

    // Markers in rows with entries: the entries are still compared
    batch = empty_batch(0, 64);
    for (int q = 0; q < prog.count; q++)
      put_key(batch, offset[q], prog.keys[q].key, int'(prog.keys[q].length) > 32 ? 32 : int'(prog.keys[q].length));
    add_entry(batch, offset[7], int'(prog.keys[7].length), KIND_ENTRY, 1'b0, 1'b0, prog.keys[7].lower);
    add_entry(batch, 0, 0, KIND_NULL_MAP, 1'b0, 1'b0, random.next());
    add_entry(batch, offset[9], int'(prog.keys[9].length), KIND_ENTRY, 1'b1, 1'b0, 64'h0);
    add_entry(batch, offset[8], int'(prog.keys[8].length), KIND_ENTRY, 1'b0, 1'b0, 64'h1);
    add_entry(batch, 0, 0, KIND_EMPTY_MAP, 1'b0, 1'b0, random.next());
    add_entry(batch, offset[33], int'(prog.keys[33].length), KIND_ENTRY, 1'b1, 1'b0, 64'h0);
    void'(push_batch(batch));

    // Markers only
    batch = empty_batch(0, 0);
    add_entry(batch, 0, 0, KIND_NULL_MAP, 1'b1, 1'b0, random.next());
    add_entry(batch, 0, 0, KIND_EMPTY_MAP, 1'b1, 1'b0, random.next());
    add_entry(batch, 0, 0, KIND_NULL_MAP, 1'b0, 1'b0, random.next());
    void'(push_batch(batch));
    drain("corner batches");

    // Duplicate keys in rows, on all four slices, with a partial last pass
    note($sformatf("duplicate keys with other values and null flags, %s", policy_name()));
    prog = slotted_program(2 * COLUMNS + 3);
    push_program(prog, 1);
    for (int copy = 0; copy < SLICES; copy++) begin
      batch = duplicate_batch(prog, 1);
      check_option_matters(prog, batch, 1'b0);
      void'(push_batch(batch));
    end
    drain("duplicate keys");

    // Empty, null and ordinary maps, with the respin's control bit changed while idle
    for (int round = 0; round < (control_mapped ? 3 : 1); round++) begin
      if (control_mapped)
        set_empty_as_null(control_setting[0] ^ (round == 1));
      note($sformatf("empty and null maps, %s", empty_map_name()));
      for (int copy = 0; copy < SLICES; copy++) begin
        batch = marker_batch(prog, 1);
        check_option_matters(prog, batch, 1'b1);
        void'(push_batch(batch));
      end
      drain("empty and null maps");
    end

    // Full program of 64 keys, one exact pass and one spare column
    prog = make_program(random, 64);
    push_program(prog, 1);
    void'(push_batch(simple_batch(prog, 1, 200, heap_for(prog))));
    prog = make_program(random, COLUMNS);
    push_program(prog, 0);
    void'(push_batch(simple_batch(prog, 0, 100, heap_for(prog))));
    prog = make_program(random, COLUMNS + 1);
    push_program(prog, 1);
    void'(push_batch(simple_batch(prog, 1, 100, heap_for(prog))));
    prog = make_program(random, 1);
    push_program(prog, 0);
    void'(push_batch(simple_batch(prog, 0, 100, heap_for(prog))));
    drain("corner programs");

    // A row that finds every key stalls the row behind it. The tail after that row moves
    // the batch end through the pipeline stages, so that some stall holds one batch's last
    // words while the slice's next batch, in its other buffer half, is already being read.
    note("stalls at batch ends");
    prog = make_program(random, 2 * COLUMNS, 17, 32);
    push_program(prog, 0);
    for (int b = 0; b < 32; b++)
      void'(push_batch(stall_batch(prog, 0, 12, (next_number / SLICES) % 8)));
    drain("stalls at batch ends");

    // Values one bit away from a bound at every position, with the other bound at its
    // end of the number range, so that only the compare with the near bound decides.
    // Each bound and its complement give every bit position both ways, signed and unsigned,
    // and every batch goes to each of the four slices.
    note("values one bit from the bounds");
    foreach (bounds[c])
      bounds[c] = random.next();
    for (int setting = 0; setting < 4; setting++) begin
      prog = make_program(random, COLUMNS, 4, 8);
      for (int c = 0; c < COLUMNS; c++) begin
        logic [63:0] bound;
        logic [63:0] low_end;
        logic [63:0] high_end;
        prog.keys[c].key[7:0] = 8'(c);
        prog.keys[c].is_signed = (c + setting / 2) % 2;
        low_end = prog.keys[c].is_signed ? 64'h8000_0000_0000_0000 : 64'h0;
        high_end = prog.keys[c].is_signed ? 64'h7FFF_FFFF_FFFF_FFFF : '1;
        bound = (setting % 2) ? ~bounds[c] : bounds[c];
        prog.keys[c].lower = (setting < 2) ? bound : low_end;
        prog.keys[c].upper = (setting < 2) ? high_end : bound;
      end
      push_program(prog, setting % 2);
      for (int part = 0; part < 3; part++) begin
        batch = empty_batch(setting % 2, 2);
        for (int c = 0; c < COLUMNS; c++)
          put_key(batch, 8 * c, prog.keys[c].key, int'(prog.keys[c].length));
        for (int r = 0; r < 22; r++) begin
          int step;
          step = 22 * part + r;
          for (int c = 0; c < COLUMNS; c++) begin
            logic [63:0] bound;
            logic [63:0] value;
            bound = (setting < 2) ? prog.keys[c].lower : prog.keys[c].upper;
            if (step < 64)
              value = bound ^ (64'h1 << step);
            else
              value = (step == 64) ? bound - 64'd1 : bound + 64'd1;
            add_entry(batch, 8 * c, int'(prog.keys[c].length), KIND_ENTRY, c == COLUMNS - 1, 1'b0, value);
          end
        end
        for (int copy = 0; copy < SLICES; copy++)
          void'(push_batch(batch));
      end
    end
    drain("values one bit from the bounds");

    // STATUS at 0 with records still due
    prog = slotted_program(COLUMNS);
    push_program(prog, 0);
    status_behind_egress(0);
    check_status_idle("corners");
    check_errors("corners");
  endtask

  // ---------------------------------------------------------------------------
  // Random programs, batches, interleaving and backpressure

  task automatic test_random();
    mke_program prog[2];
    prog[0] = null;
    prog[1] = null;
    clear_steps();
    for (int phase = 0; phase < 8; phase++) begin
      int batches;

      // Let the last phase's beats go before its knobs change, while its records may still be leaving
      wait_sent();
      random_knobs(phase);
      for (int h = 0; h < 2; h++)
        if (prog[h] == null || random.chance(30)) begin
          prog[h] = make_program(random, random.range(1, 64));
          push_program(prog[h], h);
        end
      batches = random.range(2, 8);
      note($sformatf("phase %0d: %0d batches, interleave %0d mode %0d, %s, egress ready %0d%%%s", phase,
                     batches, interleave_limit, interleave_mode, source_name(), egress_ready_percent, sink_name()));
      for (int b = 0; b < batches; b++) begin
        int half;
        int heap;
        mke_batch batch;
        half = random.range(0, 1);
        heap = random.chance(70) ? heap_for(prog[half]) : random.range(0, 64);
        batch = simple_batch(prog[half], half, random.range(1, 256), heap);
        if (random.chance(4))
          batch.words = 257 + random.range(0, 100);
        void'(push_batch(batch));
      end
      if (random.chance(50))
        drain($sformatf("phase %0d", phase));
    end
    drain("random");
    default_knobs();

    report_steps("random", "ingress", ingress_steps, stall_steps());
    report_steps("random", "egress", egress_steps, stall_steps());
    check_status_idle("random");
    check_errors("random");
  endtask

  // ---------------------------------------------------------------------------
  // Link through traffic and resets

  task automatic test_link();
    mke_program prog;
    link_valid_percent = 50;
    link_credit_percent = 50;
    prog = make_program(random, 10);
    push_program(prog, 0);
    for (int b = 0; b < 4; b++)
      void'(push_batch(simple_batch(prog, 0, 64, heap_for(prog))));
    wait_core(400);
    link_valid_percent = 100;
    link_credit_percent = 100;
    fork
      core_reset(16);
      apb_reset(8);
    join
    wait_core(200);
    link_valid_percent = 0;
    link_credit_percent = 0;
    wait_core(100);
    link_valid_percent = 70;
    link_credit_percent = 30;
    core_reset(40);
    wait_core(300);

    // Test mode with shift off bypasses the reset synchronizers. The link must run on,
    // and the port gate, which has no bypass, still holds ready and valid low.
    note("core reset in test mode");
    scan_mode = 1'b1;
    core_reset(16);
    wait_core(100);
    scan_mode = 1'b0;
    $display("FIGURE link_transfers %0d", link_transfers);
    $display("FIGURE link_credits %0d", link_credits);
    short_check("link");
  endtask
