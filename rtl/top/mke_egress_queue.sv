// Egress word queue and beat register
module mke_egress_queue #(
  parameter int DEPTH = 32
) (
  input  logic clk,
  input  logic rst_n,

  input  logic in_valid,
  input  logic [2:0] in_count,
  input  logic [63:0] in_words [4],
  input  logic in_end,
  input  logic in_done,
  input  logic in_half,
  output logic [$clog2(DEPTH):0] count,

  output logic egress_tvalid,
  input  logic egress_tready,
  output logic [255:0] egress_tdata,
  output logic [31:0] egress_tkeep,
  output logic egress_tlast,

  output logic batch_done,
  output logic batch_done_half
);

  localparam int POSITION_BITS = $clog2(DEPTH);
  localparam int ENTRIES = DEPTH / 4;
  localparam int SKID_COPIES = 4;

  // Each word carries its packet end, and the batch end with the batch's half
  typedef struct packed {
    logic [63:0] data;
    logic last;
    logic done;
    logic half;
  } slot_t;

  slot_t bank [4][ENTRIES];
  slot_t incoming [4];
  slot_t bank_out [4];
  slot_t head_word [4];

  logic [POSITION_BITS-1:0] tail;
  logic [POSITION_BITS-1:0] head;
  logic [2:0] take;
  logic [2:0] first_end;
  logic end_seen;
  logic load;
  logic advance;
  logic beat_done;
  logic beat_half;

  // Tag the arriving words
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      incoming[i].data = in_words[i];
      incoming[i].last = in_end && (3'(i + 1) == in_count);
      incoming[i].done = in_done && (3'(i + 1) == in_count);
      incoming[i].half = in_half;
    end
  end

  // Write lane i into bank (tail + i) mod 4
  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      logic [1:0] lane;
      logic [POSITION_BITS-3:0] entry;
      lane = 2'(b) - tail[1:0];
      entry = tail[POSITION_BITS-1:2] + (POSITION_BITS-2)'(2'(b) < tail[1:0]);
      if (in_valid && (3'(lane) < in_count)) begin
        bank[b][entry] <= incoming[lane];
      end
    end
  end

  // Read the four words at the head through one-hot selects held in flops,
  // which keeps the head's decode off the path to the beat register
  logic [ENTRIES-1:0] entry_select [4];
  logic [3:0] lane_select;
  logic [POSITION_BITS-1:0] head_next;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_out[b] = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        bank_out[b] = bank_out[b] | (entry_select[b][e] ? bank[b][e] : '0);
      end
    end
    for (int k = 0; k < 4; k++) begin
      head_word[k] = '0;
      for (int r = 0; r < 4; r++) begin
        logic [1:0] source;
        source = 2'(r) + 2'(k);
        head_word[k] = head_word[k] | (lane_select[r] ? bank_out[source] : '0);
      end
    end
  end

  logic [POSITION_BITS-1:0] head_taken;
  logic [ENTRIES-1:0] select_taken [4];
  logic [3:0] lane_taken;

  assign head_taken = head + POSITION_BITS'(take);
  assign head_next = load ? head_taken : head;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      lane_taken[r] = head_taken[1:0] == 2'(r);
    end
    for (int b = 0; b < 4; b++) begin
      logic [POSITION_BITS-3:0] entry;
      entry = head_taken[POSITION_BITS-1:2] + (POSITION_BITS-2)'(2'(b) < head_taken[1:0]);
      for (int e = 0; e < ENTRIES; e++) begin
        select_taken[b][e] = entry == (POSITION_BITS-2)'(e);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_select <= 4'b0001;
      for (int b = 0; b < 4; b++) begin
        entry_select[b] <= ENTRIES'(1);
      end
    end else if (load) begin
      lane_select <= lane_taken;
      entry_select <= select_taken;
    end
  end

  // Take four words, or fewer up to a packet end
  always_comb begin
    end_seen = 1'b0;
    first_end = 3'd4;
    for (int k = 3; k >= 0; k--) begin
      if ((32'(k) < 32'(count)) && head_word[k].last) begin
        end_seen = 1'b1;
        first_end = 3'(k);
      end
    end
    if (end_seen) begin
      take = first_end + 3'd1;
    end else if (count >= 4) begin
      take = 3'd4;
    end else begin
      take = '0;
    end
  end

  // Pop a beat whenever the skid entry is free, so the queue never waits for tready
  logic skid_valid;
  logic [SKID_COPIES-1:0] skid_select;
  logic [255:0] skid_data;
  logic [31:0] skid_keep;
  logic skid_last;
  logic skid_done;
  logic skid_half;

  assign load = (take != '0) && !skid_valid;

  logic [$clog2(DEPTH):0] count_kept;

  assign count_kept = count + ($clog2(DEPTH) + 1)'(in_valid ? in_count : 3'd0);
  assign advance = !egress_tvalid || egress_tready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= '0;
      head <= '0;
      count <= '0;
    end else begin
      if (in_valid) begin
        tail <= tail + POSITION_BITS'(in_count);
      end
      head <= head_next;
      count <= count_kept - ($clog2(DEPTH) + 1)'(load ? take : 3'd0);
    end
  end

  // Copy every popped beat into the skid entry; it counts only when the beat
  // register was busy in that cycle
  always_ff @(posedge clk) begin
    if (load) begin
      for (int k = 0; k < 4; k++) begin
        skid_data[64*k +: 64] <= head_word[k].data;
        skid_keep[8*k +: 8] <= (3'(k) < take) ? 8'hFF : 8'h00;
      end
      skid_last <= end_seen;
      skid_done <= head_word[2'(take - 3'd1)].done;
      skid_half <= head_word[2'(take - 3'd1)].half;
    end
  end

  // The skid flag has copies of its own for the wide beat mux
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      skid_select <= '0;
      egress_tvalid <= 1'b0;
    end else begin
      skid_valid <= (skid_valid || load) && !advance;
      skid_select <= {SKID_COPIES{(skid_valid || load) && !advance}};
      if (advance) begin
        egress_tvalid <= skid_valid || load;
      end
    end
  end

  // Fill the beat register from the skid entry first, else from the queue head,
  // whenever it is free, so that tready reaches only its enable; the words beyond
  // tkeep are whatever the queue holds
  always_ff @(posedge clk) begin
    if (advance) begin
      for (int k = 0; k < 4; k++) begin
        logic from_skid;
        from_skid = skid_select[k * SKID_COPIES / 4];
        egress_tdata[64*k +: 64] <= from_skid ? skid_data[64*k +: 64] : head_word[k].data;
        egress_tkeep[8*k +: 8] <= from_skid ? skid_keep[8*k +: 8] : ((3'(k) < take) ? 8'hFF : 8'h00);
      end
      egress_tlast <= skid_select[0] ? skid_last : end_seen;
      beat_done <= skid_select[0] ? skid_done : head_word[2'(take - 3'd1)].done;
      beat_half <= skid_select[0] ? skid_half : head_word[2'(take - 3'd1)].half;
    end
  end

  // Report a batch in the cycle after its last beat leaves
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      batch_done <= 1'b0;
    end else begin
      batch_done <= egress_tvalid && egress_tready && beat_done;
    end
  end

  always_ff @(posedge clk) begin
    batch_done_half <= beat_half;
  end

endmodule
