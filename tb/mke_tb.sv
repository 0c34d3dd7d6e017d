// MKE top-level testbench
`timescale 1ns/1ps

module mke_tb;

  import mke_pkg::*;
  import mke_model_pkg::*;
  import mke_stimulus_pkg::*;

  // Clocks and resets
  logic clk_core;
  logic clk_apb;
  logic rst_core_n;
  logic rst_apb_n;

  // Ingress
  logic ingress_tvalid;
  logic ingress_tready;
  logic [511:0] ingress_tdata;
  logic [63:0] ingress_tkeep;
  logic ingress_tlast;
  logic [2:0] ingress_tdest;

  // Egress
  logic egress_tvalid;
  logic egress_tready;
  logic [255:0] egress_tdata;
  logic [31:0] egress_tkeep;
  logic egress_tlast;

  // Link
  logic link_in_valid;
  logic [543:0] link_in_data;
  logic link_in_credit;
  logic link_out_valid;
  logic [543:0] link_out_data;
  logic link_out_credit;

  // APB and interrupt
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [3:0] apb_pstrb;
  logic [2:0] apb_pprot;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic irq;

  // Scan, held off
  logic scan_en;
  logic scan_mode;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  mke_top dut (
    .clk_core(clk_core),
    .clk_apb(clk_apb),
    .rst_core_n(rst_core_n),
    .rst_apb_n(rst_apb_n),
    .ingress_tvalid(ingress_tvalid),
    .ingress_tready(ingress_tready),
    .ingress_tdata(ingress_tdata),
    .ingress_tkeep(ingress_tkeep),
    .ingress_tlast(ingress_tlast),
    .ingress_tdest(ingress_tdest),
    .egress_tvalid(egress_tvalid),
    .egress_tready(egress_tready),
    .egress_tdata(egress_tdata),
    .egress_tkeep(egress_tkeep),
    .egress_tlast(egress_tlast),
    .link_in_valid(link_in_valid),
    .link_in_data(link_in_data),
    .link_in_credit(link_in_credit),
    .link_out_valid(link_out_valid),
    .link_out_data(link_out_data),
    .link_out_credit(link_out_credit),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_pprot(apb_pprot),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .irq(irq),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings
  string test_name;
  int seed;
  real core_period;
  mke_random random;
  mke_random link_random;
  mke_random bus_random;

  // Bench state
  longint cycle;
  longint apb_cycle;
  longint watchdog_cycles;
  int failures;
  bit checks_on;

  // Traffic knobs
  int interleave_limit;
  int interleave_mode;
  int gap_percent;
  bit gap_after_transfer;
  bit source_waits;
  int egress_sink;
  int egress_ready_percent;
  int link_valid_percent;
  int link_credit_percent;

  // Measurements
  longint ingress_beats;
  longint ingress_first;
  longint ingress_last;
  longint egress_words;
  longint egress_beats;
  longint egress_first;
  longint egress_last;
  longint entry_passes;
  longint batches_checked;
  longint link_transfers;
  longint link_credits;

  // Respin options
  bit control_mapped;
  int control_setting;

  // Report a mismatch and stop after many
  function automatic void fail(string message);
    $display("BENCH FAIL test=%s cycle %0d: %s", test_name, cycle, message);
    failures++;
    if (failures >= 20) begin
      $display("BENCH FAIL test=%s: too many failures", test_name);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s: %s", cycle, test_name, message);
  endfunction

  // Generate clocks
  initial begin
    clk_core = 1'b0;
    #0.2;
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  // The APB clock starts at an odd phase, so its edges drift against the core clock
  initial begin
    clk_apb = 1'b0;
    #1.317;
    forever #2.0 clk_apb = ~clk_apb;
  end

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog after %0d cycles", cycle));
      $finish;
    end
  end

  always @(posedge clk_apb)
    apb_cycle <= apb_cycle + 1;

  // ---------------------------------------------------------------------------
  // Ingress driver

  tb_item send_list[$];
  tb_item presented;
  bit presenting;
  int reset_generation;
  int last_dest;

  // Bench view of the program halves when items are built and when headers are taken
  bit push_loaded[2];
  mke_program model_program[2];
  bit model_loaded[2];
  int next_number;

  // Expected errors as seen from APB
  logic [4:0] error_expected;
  logic [15:0] error_batch_expected;

  mke_expect expected[int];
  longint batch_done[int];

  function automatic int oldest_open_batch();
    foreach (send_list[i])
      if (send_list[i].kind == ITEM_BATCH)
        return send_list[i].number;
    return next_number;
  endfunction

  // Choose the item whose next beat goes out, keeping the rules of the send window
  function automatic tb_item choose_item();
    tb_item candidates[$];
    bit dest_seen[8];
    int started;
    int oldest;
    oldest = oldest_open_batch();
    started = 0;
    foreach (send_list[i])
      if (send_list[i].next > 0)
        started++;
    foreach (dest_seen[d])
      dest_seen[d] = 1'b0;
    foreach (send_list[i]) begin
      tb_item item;
      item = send_list[i];
      if (item.exclusive) begin
        if (i == 0)
          candidates.push_back(item);
        break;
      end
      if (dest_seen[item.tdest])
        continue;
      dest_seen[item.tdest] = 1'b1;
      if (item.next == 0) begin
        if (started >= interleave_limit)
          continue;
        if (item.kind == ITEM_BATCH && item.number >= oldest + 8)
          continue;
      end
      candidates.push_back(item);
    end
    if (candidates.size() == 0)
      return null;
    case (interleave_mode)
      1: begin
        // Round robin over destinations
        for (int step = 1; step <= 8; step++)
          foreach (candidates[i])
            if (candidates[i].tdest == (last_dest + step) % 8)
              return candidates[i];
        return candidates[0];
      end
      2: return candidates[bus_random.range(0, candidates.size() - 1)];
      default: return candidates[0];
    endcase
  endfunction

  always @(negedge clk_core) begin
    // Drop beats of traffic cut off by a core reset
    for (int i = send_list.size() - 1; i >= 0; i--)
      if (send_list[i].generation != reset_generation)
        send_list.delete(i);
    if (presenting && presented.generation != reset_generation)
      presenting = 1'b0;

    // A source may wait for ingress_tready before it raises ingress_tvalid, because the
    // block's ready never depends on valid
    if (!presenting && send_list.size() > 0 && (!source_waits || ingress_tready === 1'b1)
        && !(gap_after_transfer ? ingress_transfer : bus_random.chance(gap_percent))) begin
      presented = choose_item();
      if (presented != null)
        presenting = 1'b1;
    end

    if (presenting) begin
      ingress_tvalid = 1'b1;
      ingress_tdata = presented.beats[presented.next];
      ingress_tlast = presented.lasts[presented.next];
      ingress_tdest = 3'(presented.tdest);
      last_dest = presented.tdest;
    end else begin
      ingress_tvalid = 1'b0;
      ingress_tdata = bus_random.beat();
      ingress_tlast = bus_random.chance(50);
      ingress_tdest = 3'(bus_random.range(0, 7));
    end
    ingress_tkeep = bus_random.next();
  end

  // Record errors that a transfer raises
  function automatic void note_error(logic [4:0] bits, int number);
    if (number >= 0 && (bits[ERR_OVERSIZE] || bits[ERR_NO_PROGRAM])
        && !error_expected[ERR_OVERSIZE] && !error_expected[ERR_NO_PROGRAM])
      error_batch_expected = 16'(number);
    error_expected |= bits;
  endfunction

  // Apply the model when the first beat of an item is taken
  function automatic void item_started(tb_item item);
    logic [4:0] errors;
    if (item.framing)
      note_error(5'b1 << ERR_FRAMING, -1);
    case (item.kind)
      ITEM_BATCH: begin
        errors = batch_errors(item.batch, model_loaded);
        if (errors != 0) begin
          expected[item.number] = rejected(item.number);
          note_error(errors, item.number);
        end else begin
          expected[item.number] = evaluate(model_program[item.batch.half], item.batch, item.number);
          entry_passes += longint'(item.batch.words) * passes_for(model_program[item.batch.half].count);
        end
      end
      ITEM_PROGRAM: begin
        if (item.prog.valid()) begin
          model_program[item.half] = item.prog;
          model_loaded[item.half] = 1'b1;
        end else
          note_error(5'b1 << ERR_BAD_PROGRAM, -1);
      end
      default: note_error(5'b1 << ERR_BAD_DEST, -1);
    endcase
  endfunction

  // Take beats on the clock edge
  bit ingress_transfer;

  always @(posedge clk_core) begin
    ingress_transfer = 1'b0;
    if (presenting && ingress_tvalid && ingress_tready === 1'b1
        && presented.generation == reset_generation) begin
      ingress_transfer = 1'b1;
      if (presented.next == 0)
        item_started(presented);
      presented.next++;
      ingress_beats++;
      if (ingress_first < 0)
        ingress_first = cycle;
      ingress_last = cycle;
      if (presented.next >= presented.beats.size())
        foreach (send_list[i])
          if (send_list[i] == presented) begin
            send_list.delete(i);
            break;
          end
      presenting = 1'b0;
    end
  end

  // Queue a batch; its number follows the rotation of destinations
  function automatic tb_item push_batch(mke_batch batch, int framing = 0);
    tb_item item;
    item = new();
    item.kind = ITEM_BATCH;
    item.number = next_number;
    item.tdest = next_number % SLICES;
    item.generation = reset_generation;
    item.batch = batch;
    item.half = batch.half;
    next_number++;
    if (batch.oversize()) begin
      item.beats.push_back(batch.header_beat());
      item.beats.push_back(random.beat());
      item.beats.push_back(random.beat());
    end else
      batch.beats(item.beats);
    foreach (item.beats[i])
      item.lasts.push_back(i == item.beats.size() - 1);
    if (framing == 1)
      item.lasts[item.beats.size() - 1] = 1'b0;
    if (framing == 2) begin
      item.lasts[item.beats.size() - 1] = 1'b0;
      item.lasts[item.beats.size() - 2] = 1'b1;
    end
    item.framing = (framing != 0) && !batch.oversize() && push_loaded[batch.half];
    send_list.push_back(item);
    return item;
  endfunction

  function automatic void push_program(mke_program prog, int half, int framing = 0);
    tb_item item;
    item = new();
    item.kind = ITEM_PROGRAM;
    item.tdest = DEST_PROGRAM + half;
    item.half = half;
    item.exclusive = 1'b1;
    item.generation = reset_generation;
    item.prog = prog;
    item.beats.push_back(prog.header_beat());
    if (prog.valid()) begin
      for (int k = 0; k < prog.count; k++)
        item.beats.push_back(prog.key_beat(k));
      push_loaded[half] = 1'b1;
    end else begin
      item.beats.push_back(random.beat());
      item.beats.push_back(random.beat());
    end
    foreach (item.beats[i])
      item.lasts.push_back(i == item.beats.size() - 1);
    if (framing == 1 && prog.valid())
      item.lasts[item.beats.size() - 1] = 1'b0;
    if (framing == 2 && prog.valid() && prog.count >= 2) begin
      item.lasts[item.beats.size() - 1] = 1'b0;
      item.lasts[item.beats.size() - 2] = 1'b1;
    end
    item.framing = (framing != 0) && prog.valid();
    send_list.push_back(item);
  endfunction

  // Beats with a destination of 6 or 7
  function automatic void push_stray(int tdest, int beats);
    tb_item item;
    item = new();
    item.kind = ITEM_RAW;
    item.tdest = tdest;
    item.exclusive = 1'b1;
    item.generation = reset_generation;
    for (int i = 0; i < beats; i++) begin
      item.beats.push_back(random.beat());
      item.lasts.push_back(i == beats - 1);
    end
    send_list.push_back(item);
  endfunction

  // ---------------------------------------------------------------------------
  // Egress checker

  int egress_batch;
  int egress_pass;
  int egress_word;
  bit egress_held;
  logic [255:0] held_data;
  logic [31:0] held_keep;
  logic held_last;

  function automatic int keep_words(logic [31:0] keep);
    case (keep)
      32'h0000_00FF: return 1;
      32'h0000_FFFF: return 2;
      32'h00FF_FFFF: return 3;
      32'hFFFF_FFFF: return 4;
      default: return -1;
    endcase
  endfunction

  function automatic void skip_rejected();
    while (expected.exists(egress_batch) && expected[egress_batch].rejected) begin
      expected.delete(egress_batch);
      egress_batch++;
    end
  endfunction

  function automatic void check_egress_beat();
    int words;
    bit packet_end;
    mke_expect batch;
    mke_packet packet;

    words = keep_words(egress_tkeep);
    egress_beats++;
    if (egress_first < 0)
      egress_first = cycle;
    egress_last = cycle;
    if (words < 0) begin
      fail($sformatf("egress tkeep %h is not whole words from word 0", egress_tkeep));
      return;
    end
    egress_words += words;

    skip_rejected();
    if (!expected.exists(egress_batch)) begin
      fail($sformatf("egress beat while no record is due (next batch %0d): data %h", egress_batch,
                     egress_tdata));
      return;
    end
    batch = expected[egress_batch];
    packet = batch.packets[egress_pass];
    for (int w = 0; w < words; w++) begin
      if (egress_word >= packet.words.size()) begin
        fail($sformatf("batch %0d pass %0d: extra word %h past the packet's %0d words", egress_batch,
                       egress_pass, egress_tdata[64*w +: 64], packet.words.size()));
        break;
      end
      if (egress_tdata[64*w +: 64] !== packet.words[egress_word])
        fail($sformatf("batch %0d pass %0d word %0d: expected %h, seen %h", egress_batch, egress_pass,
                       egress_word, packet.words[egress_word], egress_tdata[64*w +: 64]));
      egress_word++;
    end
    packet_end = egress_word >= packet.words.size();
    if (egress_tlast !== packet_end)
      fail($sformatf("batch %0d pass %0d: tlast %b after word %0d of %0d", egress_batch, egress_pass,
                     egress_tlast, egress_word, packet.words.size()));
    if (!packet_end && words != 4)
      fail($sformatf("batch %0d pass %0d: partial beat of %0d words inside a packet", egress_batch,
                     egress_pass, words));

    // Resynchronize on the packet end, whichever side marks it
    if (packet_end || egress_tlast === 1'b1) begin
      egress_pass++;
      egress_word = 0;
      if (egress_pass >= batch.packets.size()) begin
        expected.delete(egress_batch);
        batch_done[egress_batch] = cycle;
        egress_batch++;
        egress_pass = 0;
        batches_checked++;
      end
    end
  endfunction

  bit egress_transfer;

  always @(posedge clk_core) begin
    egress_transfer = 1'b0;
    if (checks_on && rst_core_n) begin
      if (egress_held && (egress_tvalid !== 1'b1 || egress_tdata !== held_data
                          || egress_tkeep !== held_keep || egress_tlast !== held_last))
        fail("egress beat changed or withdrawn while egress_tready was low");
      if (egress_tvalid === 1'b1 && egress_tready) begin
        egress_transfer = 1'b1;
        check_egress_beat();
      end
      egress_held = egress_tvalid === 1'b1 && !egress_tready;
      held_data = egress_tdata;
      held_keep = egress_tkeep;
      held_last = egress_tlast;
    end else
      egress_held = 1'b0;
  end

  // Sink behaviours
  localparam int SINK_RANDOM = 0;
  localparam int SINK_WAIT = 1;
  localparam int SINK_TOGGLE = 2;
  localparam int SINK_HOLD = 3;

  int sink_delay;

  // The waiting sink raises egress_tready only after it has seen egress_tvalid high at an
  // edge, a random 0 to 3 cycles later, and lowers it after every transfer
  always @(negedge clk_core)
    case (egress_sink)
      SINK_WAIT: begin
        if (egress_transfer || egress_tvalid !== 1'b1)
          egress_tready = 1'b0;
        if (!egress_tready && egress_tvalid === 1'b1) begin
          if (sink_delay == 0) begin
            egress_tready = 1'b1;
            sink_delay = bus_random.range(0, 3);
          end else
            sink_delay--;
        end
      end
      SINK_TOGGLE: egress_tready = !egress_tready;
      SINK_HOLD: egress_tready = 1'b0;
      default: egress_tready = (egress_ready_percent >= 100) || bus_random.chance(egress_ready_percent);
    endcase

  // ---------------------------------------------------------------------------
  // Handshake coverage: cycles counted by valid and ready in the cycle before and in this one

  localparam int HS_IDLE = 0;
  localparam int HS_READY = 1;
  localparam int HS_WAIT = 2;
  localparam int HS_TRANSFER = 3;

  longint ingress_steps[4][4];
  longint egress_steps[4][4];
  int ingress_previous;
  int egress_previous;

  typedef int int_queue[$];

  function automatic void clear_steps();
    ingress_previous = -1;
    egress_previous = -1;
    foreach (ingress_steps[i, j]) begin
      ingress_steps[i][j] = 0;
      egress_steps[i][j] = 0;
    end
  endfunction

  always @(posedge clk_core) begin
    if (!checks_on || !rst_core_n || $isunknown({ingress_tvalid, ingress_tready, egress_tvalid, egress_tready})) begin
      ingress_previous = -1;
      egress_previous = -1;
    end else begin
      int ingress_now;
      int egress_now;
      ingress_now = 2 * int'(ingress_tvalid) + int'(ingress_tready);
      egress_now = 2 * int'(egress_tvalid) + int'(egress_tready);
      if (ingress_previous >= 0) begin
        ingress_steps[ingress_previous][ingress_now]++;
        if (ingress_previous == HS_WAIT && !ingress_tvalid)
          fail("the bench's source withdrew an ingress beat before its transfer");
      end
      if (egress_previous >= 0)
        egress_steps[egress_previous][egress_now]++;
      ingress_previous = ingress_now;
      egress_previous = egress_now;
    end
  end

  // Print the steps of one port, and fail for each named step that never occurred
  function automatic void report_steps(string where, string port, longint steps[4][4], int required[$]);
    string names[4] = '{"idle", "ready", "wait", "transfer"};
    string line;
    line = "";
    foreach (steps[i, j])
      if (steps[i][j] > 0)
        line = {line, $sformatf(" %s>%s %0d", names[i], names[j], steps[i][j])};
    note($sformatf("%s: %s valid/ready steps:%s", where, port, line));
    foreach (required[k])
      if (steps[required[k] / 4][required[k] % 4] == 0)
        fail($sformatf("%s: %s step %s>%s never occurred", where, port, names[required[k] / 4],
                       names[required[k] % 4]));
  endfunction

  // All records due have left
  function automatic bit egress_idle();
    foreach (expected[number])
      if (!expected[number].rejected)
        return 1'b0;
    return 1'b1;
  endfunction

  // ---------------------------------------------------------------------------
  // Reset windows and unknown outputs

  int core_release_edges;
  int apb_release_edges;
  int apb_reset_edges;
  bit core_in_window;
  bit apb_in_window;
  longint core_ready_cycle;
  longint core_release_cycle;

  always @(posedge clk_core) begin
    if (!rst_core_n)
      core_release_edges = 0;
    else if (core_release_edges < 1000)
      core_release_edges++;
    core_in_window = !rst_core_n || core_release_edges <= 2;
    if (checks_on) begin
      if (core_in_window && (ingress_tready !== 1'b0 || egress_tvalid !== 1'b0))
        fail($sformatf("ingress_tready %b, egress_tvalid %b inside the core reset window", ingress_tready,
                       egress_tvalid));
      if (!core_in_window && ($isunknown(ingress_tready) || $isunknown(egress_tvalid)))
        fail("ingress_tready or egress_tvalid unknown after reset");
      if (core_release_edges == 1)
        core_release_cycle = cycle;
      if (rst_core_n && core_ready_cycle < core_release_cycle && ingress_tready === 1'b1)
        core_ready_cycle = cycle;
    end
  end

  // Judge the APB outputs once the reset has reached the synchronizer
  // A reset held low from time zero has no falling edge, so a netlist that
  // starts from a random state clears the synchronizer only at a clock edge.
  always @(posedge clk_apb) begin
    if (!rst_apb_n) begin
      apb_release_edges = 0;
      if (apb_reset_edges < 1000)
        apb_reset_edges++;
    end else if (apb_release_edges < 1000)
      apb_release_edges++;
    apb_in_window = !rst_apb_n || apb_release_edges <= 2;
    if (checks_on && apb_reset_edges >= 2) begin
      if (apb_in_window && (apb_pready !== 1'b0 || irq !== 1'b0))
        fail($sformatf("apb_pready %b, irq %b inside the APB reset window", apb_pready, irq));
      if (!apb_in_window && $isunknown(irq))
        fail("irq unknown after reset");
    end
  end

  // ---------------------------------------------------------------------------
  // Link: two stages each way in every cycle

  logic link_valid_history[2];
  logic [543:0] link_data_history[2];
  logic link_credit_history[2];
  int link_history;

  always @(negedge clk_core) begin
    link_in_valid = link_random.chance(link_valid_percent);
    for (int i = 0; i < 17; i++)
      link_in_data[32*i +: 32] = link_random.word32();
    link_out_credit = link_random.chance(link_credit_percent);
  end

  always @(posedge clk_core) begin
    if (link_history >= 2) begin
      if (link_out_valid !== link_valid_history[1] || link_out_data !== link_data_history[1])
        fail($sformatf("link_out valid %b data %h, expected valid %b data %h from two cycles before",
                       link_out_valid, link_out_data[63:0], link_valid_history[1],
                       link_data_history[1][63:0]));
      if (link_in_credit !== link_credit_history[1])
        fail($sformatf("link_in_credit %b, expected %b from two cycles before", link_in_credit,
                       link_credit_history[1]));
      if (link_out_valid === 1'b1)
        link_transfers++;
      if (link_in_credit === 1'b1)
        link_credits++;
    end
    link_valid_history[1] = link_valid_history[0];
    link_data_history[1] = link_data_history[0];
    link_credit_history[1] = link_credit_history[0];
    link_valid_history[0] = link_in_valid;
    link_data_history[0] = link_in_data;
    link_credit_history[0] = link_out_credit;
    if (link_history < 2)
      link_history++;
  end

  // ---------------------------------------------------------------------------
  // APB master

  class apb_request;
    bit write;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
    logic [31:0] read_data;
    bit error;
    bit done;
    bit aborted;
    bit first;
  endclass

  apb_request apb_queue[$];
  apb_request apb_current;
  int apb_state;
  int apb_waits;
  bit apb_complete;
  bit apb_direct;

  // Drive the bus on the falling edge. The master resets with the block and starts its
  // first access one edge after the release, so that the access phase meets the third edge.
  always @(negedge clk_apb) begin
    if (!rst_apb_n) begin
      if (apb_current != null) begin
        apb_current.aborted = 1'b1;
        apb_current.done = 1'b1;
        apb_current = null;
      end
      // Drop queued accesses, but keep one meant for the first cycle after the reset
      for (int i = apb_queue.size() - 1; i >= 0; i--)
        if (!apb_queue[i].first) begin
          apb_queue[i].aborted = 1'b1;
          apb_queue[i].done = 1'b1;
          apb_queue.delete(i);
        end
      apb_state = 0;
      apb_complete = 1'b0;
    end else if (apb_complete) begin
      apb_state = 0;
      apb_complete = 1'b0;
    end

    case (apb_state)
      0: if (rst_apb_n && apb_release_edges >= 1 && apb_queue.size() > 0) begin
        apb_current = apb_queue.pop_front();
        apb_state = 1;
        apb_waits = 0;
      end
      1: apb_state = 2;
      default: ;
    endcase

    // A test that drives the bus itself leaves it alone
    if (!apb_direct) begin
      apb_psel = apb_state != 0;
      apb_penable = apb_state == 2;
      apb_pprot = 3'(bus_random.range(0, 7));
      if (apb_state != 0) begin
        apb_pwrite = apb_current.write;
        apb_paddr = apb_current.address;
        apb_pwdata = apb_current.data;
        apb_pstrb = apb_current.write ? apb_current.strobe : 4'h0;
      end else begin
        apb_pwrite = bus_random.chance(50);
        apb_paddr = 12'(bus_random.range(0, 4095));
        apb_pwdata = bus_random.word32();
        apb_pstrb = 4'(bus_random.range(0, 15));
      end
    end
  end

  // Complete transfers on the rising edge
  always @(posedge clk_apb) begin
    if (rst_apb_n && apb_state == 2 && apb_current != null) begin
      if (apb_pready === 1'b1) begin
        apb_current.read_data = apb_prdata;
        apb_current.error = apb_pslverr;
        apb_current.done = 1'b1;
        apb_current = null;
        apb_complete = 1'b1;
      end else begin
        apb_waits++;
        if (checks_on)
          fail($sformatf("apb_pready %b in the access phase at address %h", apb_pready, apb_current.address));
        if (apb_waits > 16) begin
          fail($sformatf("APB access at %h not completed after %0d wait states", apb_current.address,
                         apb_waits));
          apb_current.aborted = 1'b1;
          apb_current.done = 1'b1;
          apb_current = null;
          apb_complete = 1'b1;
        end
      end
    end
  end

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            input logic [3:0] strobe, output logic [31:0] read_data, output bit error,
                            input bit first = 1'b0);
    apb_request request;
    request = new();
    request.write = write;
    request.address = address;
    request.data = data;
    request.strobe = strobe;
    request.first = first;
    apb_queue.push_back(request);
    while (!request.done)
      @(posedge clk_apb);
    read_data = request.read_data;
    error = request.error;
    if (request.aborted)
      error = 1'b1;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    apb_access(1'b0, address, '0, 4'h0, data, error);
    if (error)
      fail($sformatf("pslverr on a read of mapped address %h", address));
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
    bit error;
    logic [31:0] unused;
    apb_access(1'b1, address, data, strobe, unused, error);
    if (error)
      fail($sformatf("pslverr on a write of mapped address %h", address));
    if (address == REG_ERROR)
      for (int b = 0; b < 5; b++)
        if (data[b] && strobe[0])
          error_expected[b] = 1'b0;
  endtask

  task automatic check_register(input logic [11:0] address, input logic [31:0] value, input string name);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== value)
      fail($sformatf("%s: expected %h, read %h", name, value, data));
  endtask

  function automatic string policy_name();
    if (last_match_wins)
      return "duplicate keys last-wins";
    return "duplicate keys first-wins";
  endfunction

  function automatic string empty_map_name();
    if (empty_as_null)
      return "empty maps reported as null";
    return "empty maps kept";
  endfunction

  // Change the respin's control bit, which software does only while the block is idle
  task automatic set_empty_as_null(input bit value);
    apb_write(REG_CONTROL, {31'b0, value});
    check_register(REG_CONTROL, {31'b0, value}, "CONTROL");
    mke_model_pkg::empty_as_null = value;
    note($sformatf("CONTROL bit 0 set to %0d: %s", value, empty_map_name()));
  endtask

  // Let a core event reach the APB registers
  task automatic apb_settle();
    repeat (6)
      @(posedge clk_apb);
  endtask

  // Read ERROR, ERROR_BATCH and irq against the bench's record
  task automatic check_errors(input string where, input logic [4:0] enable = 5'h00);
    logic [31:0] data;
    apb_settle();
    apb_read(REG_ERROR, data);
    if (data !== {27'b0, error_expected})
      fail($sformatf("%s: ERROR expected %h, read %h", where, error_expected, data));
    if (error_expected[ERR_OVERSIZE] || error_expected[ERR_NO_PROGRAM]) begin
      apb_read(REG_ERROR_BATCH, data);
      if (data !== {16'b0, error_batch_expected})
        fail($sformatf("%s: ERROR_BATCH expected %0d, read %0d", where, error_batch_expected, data));
    end
    apb_read(REG_IRQ_ENABLE, data);
    if (data !== {27'b0, enable})
      fail($sformatf("%s: IRQ_ENABLE expected %h, read %h", where, enable, data));
    @(posedge clk_apb);
    if (irq !== |(error_expected & enable))
      fail($sformatf("%s: irq %b with ERROR %h and IRQ_ENABLE %h", where, irq, error_expected, enable));
  endtask

  task automatic clear_errors();
    apb_write(REG_ERROR, 32'h1F);
    error_expected = '0;
  endtask

  // STATUS once every batch has left
  task automatic check_status_idle(input string where);
    logic [31:0] data;
    apb_settle();
    apb_read(REG_STATUS, data);
    if (data !== {26'b0, push_loaded[1], push_loaded[0], 4'b0})
      fail($sformatf("%s: STATUS expected %h, read %h", where, {26'b0, push_loaded[1], push_loaded[0], 4'b0},
                     data));
  endtask

  // ---------------------------------------------------------------------------
  // Sequencing

  task automatic wait_core(input int cycles);
    repeat (cycles)
      @(posedge clk_core);
  endtask

  // Wait until every queued beat is taken and every record due has left
  task automatic drain(input string where, input int limit = 20000);
    int waited;
    waited = 0;
    while (send_list.size() > 0 || presenting || !egress_idle()) begin
      @(posedge clk_core);
      waited++;
      if (waited % 2000 == 0)
        note($sformatf("%s: %0d batches checked, %0d items unsent", where, batches_checked, send_list.size()));
      if (waited > limit) begin
        fail($sformatf("%s: not drained after %0d cycles: %0d items unsent, next record batch %0d pass %0d word %0d",
                       where, limit, send_list.size(), egress_batch, egress_pass, egress_word));
        return;
      end
    end
  endtask

  // Wait until the header of a batch is taken
  task automatic wait_taken(input int number);
    int waited;
    waited = 0;
    while (!expected.exists(number) && number >= egress_batch) begin
      @(posedge clk_core);
      waited++;
      if (waited > 20000) begin
        fail($sformatf("header of batch %0d not taken", number));
        return;
      end
    end
  endtask

  task automatic wait_sent(input int limit = 20000);
    int waited;
    waited = 0;
    while (send_list.size() > 0 || presenting) begin
      @(posedge clk_core);
      waited++;
      if (waited > limit) begin
        fail($sformatf("ingress stalled for %0d cycles with %0d items unsent", limit, send_list.size()));
        return;
      end
    end
  endtask

  function automatic void measure_start();
    ingress_beats = 0;
    ingress_first = -1;
    ingress_last = -1;
    egress_words = 0;
    egress_beats = 0;
    egress_first = -1;
    egress_last = -1;
    entry_passes = 0;
  endfunction

  // Forget the core's state when its reset is asserted
  function automatic void core_state_lost();
    reset_generation++;
    expected.delete();
    next_number = 0;
    egress_batch = 0;
    egress_pass = 0;
    egress_word = 0;
    push_loaded[0] = 1'b0;
    push_loaded[1] = 1'b0;
    model_loaded[0] = 1'b0;
    model_loaded[1] = 1'b0;
    model_program[0] = null;
    model_program[1] = null;
  endfunction

  task automatic assert_core_reset();
    @(negedge clk_core);
    rst_core_n <= 1'b0;
    core_state_lost();
  endtask

  task automatic release_core_reset();
    @(negedge clk_core);
    rst_core_n <= 1'b1;
  endtask

  task automatic core_reset(input int cycles);
    assert_core_reset();
    repeat (cycles - 1)
      @(negedge clk_core);
    release_core_reset();
  endtask

  // Clear the bench's records of what an APB reset clears
  function automatic void apb_reset_records();
    error_expected = '0;
    error_batch_expected = '0;
  endfunction

  task automatic assert_apb_reset();
    @(negedge clk_apb);
    rst_apb_n <= 1'b0;
    apb_reset_records();
  endtask

  // Drive one transfer directly and hold it through an APB reset that falls
  // in its setup phase (phase 0) or in its access phase (phase 1) and stays
  // low for eight cycles. apb_pready must rise at the second edge after the
  // release, so the transfer ends at the third.
  task automatic apb_held(input int phase, input bit write, input logic [11:0] address,
                          input logic [31:0] data, output logic [31:0] read_data, output bit error);
    int edges;
    while (apb_state != 0 || apb_queue.size() > 0 || apb_current != null)
      @(posedge clk_apb);
    @(negedge clk_apb);
    apb_direct = 1'b1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    apb_pstrb = write ? 4'hF : 4'h0;
    if (phase == 0) begin
      #1.0;
      rst_apb_n <= 1'b0;
    end
    @(negedge clk_apb);
    apb_penable = 1'b1;
    if (phase != 0) begin
      #1.0;
      rst_apb_n <= 1'b0;
    end
    apb_reset_records();
    repeat (8)
      @(negedge clk_apb);
    rst_apb_n <= 1'b1;
    edges = 0;
    do begin
      @(posedge clk_apb);
      edges++;
    end while (apb_pready !== 1'b1 && edges < 20);
    read_data = apb_prdata;
    error = apb_pslverr;
    if (edges != 3)
      fail($sformatf("transfer held through an APB reset ended at edge %0d after the release", edges));
    @(negedge clk_apb);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_direct = 1'b0;
  endtask

  // Return once the master has seen the release, so that later accesses are not dropped
  task automatic release_apb_reset();
    @(negedge clk_apb);
    rst_apb_n <= 1'b1;
    @(posedge clk_apb);
  endtask

  task automatic apb_reset(input int cycles);
    assert_apb_reset();
    repeat (cycles - 1)
      @(negedge clk_apb);
    release_apb_reset();
  endtask

  function automatic mke_batch simple_batch(mke_program prog, bit half, int words, int heap_beats);
    return make_batch(random, prog, half, words, heap_beats, default_shape());
  endfunction

  // Heap beats that hold a program's keys with room to spare
  function automatic int heap_for(mke_program prog);
    int bytes;
    bytes = 0;
    for (int q = 0; q < prog.count; q++)
      bytes += int'(prog.keys[q].length) + 3;
    return (bytes + 63) / 64 + 1 > MAX_HEAP_BEATS ? MAX_HEAP_BEATS : (bytes + 63) / 64 + 1;
  endfunction

  function automatic void default_knobs();
    interleave_limit = 4;
    interleave_mode = 1;
    gap_percent = 0;
    gap_after_transfer = 1'b0;
    source_waits = 1'b0;
    egress_sink = SINK_RANDOM;
    egress_ready_percent = 100;
    link_valid_percent = 50;
    link_credit_percent = 50;
  endfunction

`include "mke_tb_tests.svh"

  // ---------------------------------------------------------------------------
  // Run

  initial begin
    string policy;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 0.714;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if ($value$plusargs("dup_policy=%s", policy))
      case (policy)
        "first": mke_model_pkg::last_match_wins = 1'b0;
        "last": mke_model_pkg::last_match_wins = 1'b1;
        default: fail($sformatf("unknown dup_policy %s", policy));
      endcase
    control_mapped = $value$plusargs("empty_as_null=%d", control_setting);
    random = new(seed);
    link_random = new(seed + 1000);
    bus_random = new(seed + 2000);

    cycle = 0;
    apb_cycle = 0;
    failures = 0;
    checks_on = 1'b0;
    watchdog_cycles = 60000;
    presenting = 1'b0;
    presented = null;
    reset_generation = 0;
    last_dest = 0;
    next_number = 0;
    error_expected = '0;
    error_batch_expected = '0;
    egress_batch = 0;
    egress_pass = 0;
    egress_word = 0;
    egress_held = 1'b0;
    egress_transfer = 1'b0;
    ingress_transfer = 1'b0;
    sink_delay = 0;
    clear_steps();
    core_release_edges = 0;
    apb_release_edges = 0;
    apb_reset_edges = 0;
    core_ready_cycle = 0;
    core_release_cycle = 0;
    link_history = 0;
    link_transfers = 0;
    link_credits = 0;
    batches_checked = 0;
    apb_state = 0;
    apb_complete = 1'b0;
    apb_current = null;
    push_loaded[0] = 1'b0;
    push_loaded[1] = 1'b0;
    model_loaded[0] = 1'b0;
    model_loaded[1] = 1'b0;
    default_knobs();
    measure_start();

    // Hold both resets, with every input known
    rst_core_n = 1'b0;
    rst_apb_n = 1'b0;
    ingress_tvalid = 1'b0;
    ingress_tdata = '0;
    ingress_tkeep = '0;
    ingress_tlast = 1'b0;
    ingress_tdest = '0;
    egress_tready = 1'b1;
    link_in_valid = 1'b0;
    link_in_data = '0;
    link_out_credit = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    apb_pstrb = '0;
    apb_pprot = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;

    $display("mke_tb: test=%s seed=%0d clk_core %0.3f ns, clk_apb 4.000 ns, COLUMNS %0d", test_name, seed,
             core_period, COLUMNS);
    if (control_mapped)
      $display("mke_tb: %s, CONTROL written with %0d", policy_name(), control_setting);
    else
      $display("mke_tb: %s, CONTROL not written", policy_name());

    // Judge outputs only once the resets have acted
    wait_core(4);
    checks_on = 1'b1;
    repeat (10)
      @(negedge clk_apb);
    rst_apb_n = 1'b1;
    wait_core(4);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    wait_core(8);

    // Software sets the respin's control bit before the first batch
    if (control_mapped)
      set_empty_as_null(control_setting[0]);

    case (test_name)
      "workload": test_workload();
      "interleave": test_interleave();
      "egress_rate": test_egress_rate();
      "short_runs": test_short_runs();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "reset_length": test_reset_length();
      "errors": test_errors();
      "corners": test_corners();
      "random": test_random();
      "link": test_link();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    $display("FIGURE cycles %0d", cycle);
    $display("%s: %0d core and %0d APB cycles in %0.3f ns", test_name, cycle, apb_cycle, $realtime);
    $display("%s: %0d batches checked, %0d link transfers and %0d credits passed", test_name,
             batches_checked, link_transfers, link_credits);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL test=%s: %0d failures", test_name, failures);
    $finish;
  end

endmodule
