// Egress word queue and beat register
module mke_egress_queue #(
  parameter int DEPTH = 32
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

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

  // The tail runs on clk and the head on the beat clock, each with a wrap bit
  logic [POSITION_BITS:0] tail;
  logic [POSITION_BITS:0] head;
  logic [2:0] take;
  logic [2:0] first_end;
  logic end_seen;
  logic beat_done;
  logic beat_half;

  assign count = tail - head;

  // Gate the beat register's clock
  // The beat clock runs while the sink takes the beat, while the register is
  // empty and in reset, so tready reaches a single gate and the enable of the
  // clock gate, and a reset under backpressure still clears the valid flag.
  logic beat_open;
  logic beat_reset;
  logic beat_enable;
  logic beat_clk;

  always_ff @(posedge clk) begin
    beat_reset <= !rst_n;
  end

  assign beat_enable = egress_tready || beat_open || beat_reset;

  mke_clock_gate u_beat_gate (
    .clk(clk),
    .enable(beat_enable),
    .test_enable(scan_en),
    .gated_clk(beat_clk)
  );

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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= '0;
    end else if (in_valid) begin
      tail <= tail + (POSITION_BITS + 1)'(in_count);
    end
  end

  // Read the four words at the head through one-hot selects held in flops,
  // which keeps the head's decode off the path to the beat register
  logic [ENTRIES-1:0] entry_select [4];
  logic [3:0] lane_select;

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

  // Work out the selects of the next head
  logic [POSITION_BITS:0] head_taken;
  logic [ENTRIES-1:0] select_taken [4];
  logic [3:0] lane_taken;

  assign head_taken = head + (POSITION_BITS + 1)'(take);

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

  // Pop a beat at every edge of the beat clock
  always_ff @(posedge beat_clk) begin
    if (!rst_n) begin
      head <= '0;
      lane_select <= 4'b0001;
      for (int b = 0; b < 4; b++) begin
        entry_select[b] <= ENTRIES'(1);
      end
      egress_tvalid <= 1'b0;
      beat_open <= 1'b1;
    end else begin
      head <= head_taken;
      lane_select <= lane_taken;
      entry_select <= select_taken;
      egress_tvalid <= take != '0;
      beat_open <= take == '0;
    end
  end

  // Load the beat register; the words beyond tkeep are whatever the queue holds
  always_ff @(posedge beat_clk) begin
    for (int k = 0; k < 4; k++) begin
      egress_tdata[64*k +: 64] <= head_word[k].data;
      egress_tkeep[8*k +: 8] <= (3'(k) < take) ? 8'hFF : 8'h00;
    end
    egress_tlast <= end_seen;
    beat_done <= head_word[2'(take - 3'd1)].done;
    beat_half <= head_word[2'(take - 3'd1)].half;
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
