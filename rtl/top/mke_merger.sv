// Result merger
module mke_merger
  import mke_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic [SLICES-1:0] res_valid,
  input  logic [SLICES-1:0] res_count,
  input  logic [127:0] res_data [SLICES],
  output logic [SLICES-1:0] res_credit,
  input  logic slices_active,

  input  logic [SLICES-1:0] batch_half,
  output logic [SLICES-1:0] batch_taken,
  input  logic [6:0] keys [2],

  output logic egress_tvalid,
  input  logic egress_tready,
  output logic [255:0] egress_tdata,
  output logic [31:0] egress_tkeep,
  output logic egress_tlast,

  output logic batch_done,
  output logic batch_done_half
);

  localparam int RING_BITS = 9;
  localparam int RING_ROWS = 512;
  localparam int EVENTS = 8;
  localparam int QUEUE_DEPTH = 32;
  localparam int QUEUE_BITS = $clog2(QUEUE_DEPTH) + 1;

  // Capture the slice ports
  logic [SLICES-1:0] capture_valid;
  logic [SLICES-1:0] capture_count;
  logic [127:0] capture_data [SLICES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= '0;
    end else begin
      capture_valid <= res_valid;
    end
  end

  always_ff @(posedge clk) begin
    capture_count <= res_count;
    for (int s = 0; s < SLICES; s++) begin
      capture_data[s] <= res_data[s];
    end
  end

  // Receive rows from each slice
  logic head_valid [SLICES];
  logic [127:0] head_data [SLICES];
  logic [1:0] head_end [SLICES];
  logic [1:0] head_last [SLICES];
  logic skip [SLICES];
  logic pending_valid [SLICES];
  logic [63:0] pending_data [SLICES];
  logic pending_end [SLICES];
  logic pending_last [SLICES];
  logic [SLICES-1:0] receive_pop;
  logic [SLICES-1:0] receive_consume;

  for (genvar s = 0; s < SLICES; s++) begin : g_receive
    mke_merger_receive u_receive (
      .clk(clk),
      .rst_n(rst_n),
      .transfer_valid(capture_valid[s]),
      .transfer_count(capture_count[s]),
      .transfer_data(capture_data[s]),
      .credit(res_credit[s]),
      .credit_enable(slices_active),
      .head_valid(head_valid[s]),
      .head_data(head_data[s]),
      .head_end(head_end[s]),
      .head_last(head_last[s]),
      .skip(skip[s]),
      .pending_valid(pending_valid[s]),
      .pending_data(pending_data[s]),
      .pending_end(pending_end[s]),
      .pending_last(pending_last[s]),
      .pop(receive_pop[s]),
      .consume_first(receive_consume[s])
    );
  end

  // Turn and ring state
  logic [1:0] current;
  logic [1:0] writer;
  logic [PASS_BITS-1:0] pass;
  logic [RING_BITS-1:0] ring_read;
  logic [RING_BITS-1:0] ring_write;
  logic ring_skip;
  logic [RING_BITS:0] current_rows;
  logic [RING_BITS:0] next_rows;
  logic next_skip;
  logic next_done;

  logic [RING_BITS-1:0] event_row [EVENTS];
  logic event_word [EVENTS];
  logic event_last [EVENTS];
  logic [2:0] event_head;
  logic [RING_BITS-1:0] first_row;
  logic first_word;
  logic first_last;
  logic [RING_BITS-1:0] ring_read_next;
  logic event_pop;
  logic [2:0] head_after;
  logic [3:0] count_after;
  logic [2:0] event_tail;
  logic [3:0] event_count;

  // Pipeline state
  logic a_valid;
  logic [2:0] a_count;
  logic a_start;
  logic a_ring;
  logic a_swap;
  logic a_end;
  logic a_last;
  logic [PASS_BITS-1:0] a_pass;
  logic [6:0] a_keys;
  logic a_half;
  logic [63:0] a_direct [2];

  logic m_valid;
  logic [2:0] m_count;
  logic m_start;
  logic m_ring;
  logic m_swap;
  logic m_end;
  logic m_last;
  logic [PASS_BITS-1:0] m_pass;
  logic signed [7:0] m_left;
  logic m_half;
  logic [63:0] m_direct [2];

  logic x_valid;
  logic [2:0] x_count;
  logic x_start;
  logic [63:0] x_words [4];
  logic x_end;
  logic x_last;
  logic [PASS_BITS-1:0] x_pass;
  logic signed [7:0] x_left;
  logic x_half;

  logic p_valid;
  logic [2:0] p_count;
  logic [63:0] p_words [4];
  logic [4:0] p_ones [4];
  logic [COLUMNS-1:0] p_active;
  logic [PASS_BITS-1:0] p_pass;
  logic p_end;
  logic p_last;
  logic p_half;

  logic h_valid;
  logic [2:0] h_count;
  logic [63:0] h_words [4];
  logic h_end;
  logic h_done;
  logic h_half;

  logic [QUEUE_BITS-1:0] queue_count;

  // Reorder macros
  logic [1:0] memory_enable;
  logic [1:0] memory_write;
  logic [7:0] memory_address [2];
  logic [127:0] memory_write_data;
  logic [127:0] memory_read_data [2];

  // Choose the words of the current batch
  logic ring_mode;
  logic two_rows;
  logic source_valid;
  logic source_pending;
  logic start;
  logic [1:0] max_lane;
  logic end_found;
  logic [1:0] end_lane;
  logic end_last;
  logic [1:0] stop_lane;
  logic [2:0] count;
  logic group_end;
  logic room;
  logic issue;
  logic switch_turn;
  logic [1:0] rows_done;
  logic [1:0] read_macros;
  logic [1:0] reserved_macros;

  assign writer = current + 2'd1;
  assign ring_mode = current_rows != '0;
  assign two_rows = current_rows > 10'd1;
  assign source_pending = !head_valid[current] && pending_valid[current] && !skip[current];
  assign source_valid = ring_mode || head_valid[current] || source_pending;
  assign start = ring_mode ? ring_skip : (skip[current] && head_valid[current]);

  always_comb begin
    end_found = 1'b0;
    end_lane = 2'd3;
    end_last = 1'b0;
    if (ring_mode) begin
      max_lane = two_rows ? 2'd3 : 2'd1;
      if (event_count != '0) begin
        if (first_row == ring_read) begin
          end_found = 1'b1;
          end_lane = {1'b0, first_word};
        end else if (two_rows && (first_row == ring_read_next)) begin
          end_found = 1'b1;
          end_lane = {1'b1, first_word};
        end
      end
      end_last = first_last;
    end else if (source_pending) begin
      max_lane = 2'd0;
      end_found = pending_end[current];
      end_lane = 2'd0;
      end_last = pending_last[current];
    end else begin
      max_lane = 2'd1;
      if (head_end[current][0] && !start) begin
        end_found = 1'b1;
        end_lane = 2'd0;
        end_last = head_last[current][0];
      end else if (head_end[current][1]) begin
        end_found = 1'b1;
        end_lane = 2'd1;
        end_last = head_last[current][1];
      end
    end
  end

  // Take the words up to the first packet end; the queue splits beats there
  always_comb begin
    stop_lane = end_found ? end_lane : max_lane;
    group_end = end_found;
    count = 3'(stop_lane) - 3'(start) + 3'd1;
  end

  // Keep room in the queue for every word in flight
  assign room = (32'(queue_count) + 32'(a_count) + 32'(m_count) + 32'(x_count) + 32'(p_count) + 32'(h_count) + 4) <= QUEUE_DEPTH;
  assign issue = source_valid && room;
  assign switch_turn = issue && group_end && end_last;
  assign rows_done = 2'((3'(stop_lane) + 3'd1) >> 1);
  assign read_macros = !(issue && ring_mode) ? 2'b00 :
                       (stop_lane >= 2'd2) ? 2'b11 : (ring_read[0] ? 2'b10 : 2'b01);

  // Reserve the macros that the current batch may read, from registered state alone,
  // so that the move below does not wait for the read decision
  assign reserved_macros = !(ring_mode && room) ? 2'b00 : two_rows ? 2'b11 : (ring_read[0] ? 2'b10 : 2'b01);

  // Move rows of the next batch into the ring
  logic move;
  logic [1:0] move_ends;
  logic move_finishes;
  logic [1:0] head_last_word;

  assign move_ends = head_end[writer] & {1'b1, !skip[writer]};
  assign move_finishes = head_last[writer][1];
  assign head_last_word = head_last[writer];
  assign move = !next_done && head_valid[writer]
                && !(head_last[writer][0] && !skip[writer])
                && ((current_rows + next_rows) < 10'(RING_ROWS))
                && (event_count <= 4'(EVENTS - 2))
                && !reserved_macros[ring_write[0]];

  always_comb begin
    receive_pop = '0;
    receive_consume = '0;
    batch_taken = '0;
    if (issue && !ring_mode) begin
      if (!source_pending && stop_lane == 2'd1) begin
        receive_pop[current] = 1'b1;
      end else begin
        receive_consume[current] = 1'b1;
      end
    end
    if (move) begin
      receive_pop[writer] = 1'b1;
    end
    if (switch_turn) begin
      batch_taken[current] = 1'b1;
    end
  end

  // Advance the turn, the pass and the ring
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current <= '0;
      pass <= '0;
      ring_read <= '0;
      ring_read_next <= RING_BITS'(1);
      ring_write <= '0;
      ring_skip <= 1'b0;
      current_rows <= '0;
      next_rows <= '0;
      next_skip <= 1'b0;
      next_done <= 1'b0;
    end else begin
      if (issue) begin
        if (group_end) begin
          pass <= end_last ? '0 : pass + 1'b1;
        end
      end
      if (issue && ring_mode) begin
        ring_read <= ring_read + RING_BITS'(rows_done);
        ring_read_next <= ring_read + RING_BITS'(rows_done) + 1'b1;
        ring_skip <= !stop_lane[0];
      end
      if (move) begin
        ring_write <= ring_write + 1'b1;
        if (next_rows == '0) begin
          next_skip <= skip[writer];
        end
        if (move_finishes) begin
          next_done <= 1'b1;
        end
      end
      // A row moved in the switching cycle already belongs to the batch taking its turn
      if (switch_turn) begin
        current <= current + 2'd1;
        current_rows <= next_rows + 10'(move);
        ring_skip <= (move && next_rows == '0) ? skip[writer] : next_skip;
        next_rows <= '0;
        next_skip <= 1'b0;
        next_done <= 1'b0;
      end else begin
        current_rows <= current_rows - ((issue && ring_mode) ? 10'(rows_done) : 10'd0);
        next_rows <= next_rows + 10'(move);
      end
    end
  end

  // Record the packet ends of the rows in the ring
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_head <= '0;
      event_tail <= '0;
      event_count <= '0;
    end else begin
      event_head <= head_after;
      event_tail <= event_tail + 3'(move ? ($countones(move_ends)) : 0);
      event_count <= count_after + 4'(move ? ($countones(move_ends)) : 0);
    end
  end

  always_ff @(posedge clk) begin
    if (move) begin
      if (move_ends[0]) begin
        event_row[event_tail] <= ring_write;
        event_word[event_tail] <= 1'b0;
        event_last[event_tail] <= head_last_word[0];
      end
      if (move_ends[1]) begin
        event_row[event_tail + 3'(move_ends[0])] <= ring_write;
        event_word[event_tail + 3'(move_ends[0])] <= 1'b1;
        event_last[event_tail + 3'(move_ends[0])] <= head_last_word[1];
      end
    end
  end
  // Keep the head entry in flops; a push into an empty FIFO, or one right behind
  // a popped head, becomes the new head
  assign event_pop = issue && ring_mode && group_end;
  assign head_after = event_head + 3'(event_pop);
  assign count_after = event_count - 4'(event_pop);

  always_ff @(posedge clk) begin
    if (move && move_ends[0] && count_after == '0) begin
      first_row <= ring_write;
      first_word <= 1'b0;
      first_last <= head_last_word[0];
    end else if (move && move_ends[1] && count_after == '0) begin
      first_row <= ring_write;
      first_word <= 1'b1;
      first_last <= head_last_word[1];
    end else begin
      first_row <= event_row[head_after];
      first_word <= event_word[head_after];
      first_last <= event_last[head_after];
    end
  end


  // Drive the macros from flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      memory_enable <= '0;
      memory_write <= '0;
    end else begin
      for (int m = 0; m < 2; m++) begin
        memory_enable[m] <= read_macros[m] || (move && ring_write[0] == 1'(m));
        memory_write[m] <= move && ring_write[0] == 1'(m);
      end
    end
  end

  always_ff @(posedge clk) begin
    // Row r sits in macro r[0] at address r / 2, so a pair of rows reads both macros
    for (int m = 0; m < 2; m++) begin
      if (move && ring_write[0] == 1'(m)) begin
        memory_address[m] <= ring_write[RING_BITS-1:1];
      end else if (read_macros[m]) begin
        memory_address[m] <= ring_read[RING_BITS-1:1] + 8'(ring_read[0] && m == 0);
      end
    end
    memory_write_data <= head_data[writer];
  end

  for (genvar m = 0; m < 2; m++) begin : g_reorder
    mke_sram_256x128 u_reorder (
      .clk(clk),
      .enable(memory_enable[m]),
      .write(memory_write[m]),
      .address(memory_address[m]),
      .write_data(memory_write_data),
      .read_data(memory_read_data[m])
    );
  end

  // Stage A: macro inputs, or direct words
  // The wide stage registers load every cycle, since a_valid and the later valids mark what counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      a_count <= '0;
    end else begin
      a_valid <= issue;
      a_count <= issue ? count : '0;
    end
  end

  always_ff @(posedge clk) begin
    a_start <= start;
    a_ring <= ring_mode;
    a_swap <= ring_read[0];
    a_end <= group_end;
    a_last <= group_end && end_last;
    a_pass <= pass;
    a_keys <= keys[batch_half[current]];
    a_half <= batch_half[current];
    a_direct[0] <= source_pending ? pending_data[current] : head_data[current][63:0];
    a_direct[1] <= head_data[current][127:64];
  end

  // Stage M: the macros read, carry the rest along
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_valid <= 1'b0;
      m_count <= '0;
    end else begin
      m_valid <= a_valid;
      m_count <= a_count;
    end
  end

  always_ff @(posedge clk) begin
    m_start <= a_start;
    m_ring <= a_ring;
    m_swap <= a_swap;
    m_end <= a_end;
    m_last <= a_last;
    m_pass <= a_pass;
    // Count the keys from this pass on, two stages ahead of the active mask
    m_left <= 8'(a_keys) - 8'(a_pass) * 8'(COLUMNS);
    m_half <= a_half;
    m_direct <= a_direct;
  end

  // Stage X: register the macro outputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      x_valid <= 1'b0;
      x_count <= '0;
    end else begin
      x_valid <= m_valid;
      x_count <= m_count;
    end
  end

  always_ff @(posedge clk) begin
    if (m_ring) begin
      x_words[0] <= m_swap ? memory_read_data[1][63:0] : memory_read_data[0][63:0];
      x_words[1] <= m_swap ? memory_read_data[1][127:64] : memory_read_data[0][127:64];
      x_words[2] <= m_swap ? memory_read_data[0][63:0] : memory_read_data[1][63:0];
      x_words[3] <= m_swap ? memory_read_data[0][127:64] : memory_read_data[1][127:64];
    end else begin
      x_words[0] <= m_direct[0];
      x_words[1] <= m_direct[1];
      x_words[2] <= m_direct[1];
      x_words[3] <= m_direct[1];
    end
    x_start <= m_start;
    x_end <= m_end;
    x_last <= m_last;
    x_pass <= m_pass;
    x_left <= m_left;
    x_half <= m_half;
  end

  // Stage P: align to lane 0, count found columns, mark active columns
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p_valid <= 1'b0;
      p_count <= '0;
    end else begin
      p_valid <= x_valid;
      p_count <= x_count;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      logic [63:0] word;
      word = (x_start && i < 3) ? x_words[i + 1] : x_words[i];
      p_words[i] <= word;
      p_ones[i] <= 5'($countones(word[COLUMNS-1:0]));
    end
    for (int c = 0; c < COLUMNS; c++) begin
      p_active[c] <= x_left > $signed(8'(c));
    end
    p_pass <= x_pass;
    p_end <= x_end;
    p_last <= x_last;
    p_half <= x_half;
  end

  // Stage H: the single place where headers are rewritten
  mke_header_stage u_header_stage (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(p_valid),
    .in_count(p_count),
    .in_words(p_words),
    .in_ones(p_ones),
    .in_active(p_active),
    .in_pass(p_pass),
    .in_end(p_end),
    .in_last(p_last),
    .in_half(p_half),
    .out_valid(h_valid),
    .out_count(h_count),
    .out_words(h_words),
    .out_end(h_end),
    .out_done(h_done),
    .out_half(h_half)
  );

  // Pack words four to a beat
  mke_egress_queue #(.DEPTH(QUEUE_DEPTH)) u_egress_queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(h_valid),
    .in_count(h_count),
    .in_words(h_words),
    .in_end(h_end),
    .in_done(h_done),
    .in_half(h_half),
    .count(queue_count),
    .egress_tvalid(egress_tvalid),
    .egress_tready(egress_tready),
    .egress_tdata(egress_tdata),
    .egress_tkeep(egress_tkeep),
    .egress_tlast(egress_tlast),
    .batch_done(batch_done),
    .batch_done_half(batch_done_half)
  );

endmodule
