// Entry sequencer and column fetch
module mke_entry_sequencer
  import mke_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic stall,
  input  logic stall_entry,

  input  logic [1:0] half_ready,
  input  logic [1:0] half_present,
  input  logic [7:0] half_words_last [2],
  input  logic [1:0] half_program,
  input  logic [1:0] half_rejected,
  output logic start_valid,
  output logic start_half,

  output logic read_enable,
  output logic read_half,
  output logic [7:0] read_address,
  input  logic [31:0] read_data [2],

  output logic entry_valid,
  output logic entry_half,
  output logic [7:0] entry_address,
  output logic [11:0] entry_offset,
  output logic [12:0] entry_length,
  output logic entry_keyless,
  output logic [FLAG_BITS-1:0] entry_flags,

  input  logic fetch_valid,
  input  logic [4:0] fetch_column,
  input  logic [6:0] fetch_keys,
  input  logic [1:0] fetch_invalidate,
  output logic shadow_write,
  input  logic bounds_copied,
  output logic request,
  output logic request_half,
  output logic [PASS_BITS-1:0] request_pass
);

  localparam logic [2:0] SHADOW_EMPTY = 3'd0;
  localparam logic [2:0] SHADOW_FETCHING = 3'd1;
  localparam logic [2:0] SHADOW_STALE = 3'd2;
  localparam logic [2:0] SHADOW_FULL = 3'd3;
  localparam logic [2:0] SHADOW_BUSY = 3'd4;
  localparam logic [4:0] LAST_COLUMN = 5'(COLUMNS - 1);

  // Batch and pass being issued
  logic batch_active;
  logic issuing;
  logic batch_half;
  logic batch_program;
  logic batch_token;
  logic [6:0] batch_keys;
  logic [7:0] words_last;
  logic [7:0] words_left;
  logic [7:0] word;
  logic [PASS_BITS-1:0] pass;
  logic pass_copy;

  // Column sets held
  logic active_valid;
  logic active_half;
  logic [PASS_BITS-1:0] active_pass;
  logic [6:0] active_keys;
  logic [2:0] shadow_state;
  logic shadow_half;
  logic [PASS_BITS-1:0] shadow_pass;
  logic [6:0] shadow_keys;

  // Stage 0 register, beside the entry table's own address register
  logic s0_valid;
  logic s0_half;
  logic [7:0] s0_address;
  logic s0_last_word;
  logic s0_pass_end;
  logic s0_batch_end;
  logic s0_copy;
  logic s0_token;

  // Stage 1 entry register
  logic s1_valid;
  logic s1_half;
  logic [7:0] s1_address;
  logic [28:0] s1_word;
  logic s1_last_word;
  logic s1_pass_end;
  logic s1_batch_end;
  logic s1_copy;
  logic s1_token;

  logic last_word;
  logic last_pass;
  logic [7:0] pass_span;
  logic next_last_pass;
  logic [PASS_BITS-1:0] next_pass;
  logic next_pass_ready;
  logic advance;
  logic pass_done;
  logic batch_done;
  logic idle;
  // Half of the next batch in load order
  logic candidate_half;
  logic candidate_ready;
  logic candidate_program;
  logic candidate_rejected;
  logic candidate_invalid;
  logic [1:0] active_first;
  logic [1:0] shadow_first;
  logic active_match;
  logic shadow_match;
  logic start;
  logic [7:0] candidate_words_last;
  logic [6:0] candidate_keys;
  logic start_copy;
  logic continue_pass;

  logic target_valid;
  logic target_half;
  logic [PASS_BITS-1:0] target_pass;
  logic target_held;
  logic fetch;
  logic fetch_last;

  // Find the end of the pass and of the batch
  assign pass_span = 8'((int'(pass) + 2) * COLUMNS);
  assign next_last_pass = (pass_span >= {1'b0, batch_keys});
  assign next_pass = pass + 1'b1;
  assign next_pass_ready = (shadow_state == SHADOW_FULL) & (shadow_half == batch_program) & (shadow_pass == next_pass);

  assign advance = issuing & ~stall;
  assign pass_done = advance & last_word;
  assign batch_done = pass_done & last_pass;
  assign idle = ~batch_active | batch_done;

  // Start the next pass without a gap when its columns are in the shadow set
  assign continue_pass = batch_active & ~last_pass & next_pass_ready & (pass_done | ~issuing);

  // Start the next batch in load order
  assign candidate_ready = half_ready[candidate_half];
  assign candidate_program = half_program[candidate_half];
  assign candidate_rejected = half_rejected[candidate_half];
  assign candidate_invalid = fetch_invalidate[candidate_program];
  for (genvar h = 0; h < 2; h++) begin : g_first_pass
    assign active_first[h] = active_valid & (active_half == half_program[h]) & (active_pass == '0);
    assign shadow_first[h] = (shadow_state == SHADOW_FULL) & (shadow_half == half_program[h]) & (shadow_pass == '0);
  end

  assign active_match = active_first[candidate_half];
  assign shadow_match = shadow_first[candidate_half];
  assign start = idle & candidate_ready & (candidate_rejected | ((active_match | shadow_match) & ~candidate_invalid));
  assign start_copy = start & ~candidate_rejected & ~active_match;

  assign candidate_words_last = candidate_rejected ? 8'd0 : half_words_last[candidate_half];
  assign candidate_keys = active_match ? active_keys : shadow_keys;

  assign start_valid = start;
  assign start_half = candidate_half;

  // Issue one word a cycle, or hold the stage 0 register under a stall
  assign read_enable = stall ? s0_valid : issuing;
  assign read_half = stall ? s0_half : batch_half;
  assign read_address = stall ? s0_address : word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      batch_active <= 1'b0;
      issuing <= 1'b0;
      batch_half <= 1'b0;
      batch_program <= 1'b0;
      batch_token <= 1'b0;
      batch_keys <= '0;
      words_last <= '0;
      words_left <= '0;
      last_word <= 1'b0;
      last_pass <= 1'b0;
      word <= '0;
      pass <= '0;
      pass_copy <= 1'b0;
      candidate_half <= 1'b0;
    end else begin
      if (advance) begin
        word <= word + 1'b1;
        words_left <= words_left - 1'b1;
        last_word <= (words_left == 8'd1);
      end
      if (pass_done) begin
        issuing <= 1'b0;
      end
      if (batch_done) begin
        batch_active <= 1'b0;
      end
      if (continue_pass) begin
        issuing <= 1'b1;
        word <= '0;
        words_left <= words_last;
        last_word <= (words_last == 8'd0);
        last_pass <= next_last_pass;
        pass <= next_pass;
        pass_copy <= 1'b1;
      end
      // Load the next batch's figures whenever idle, so that only the flags below wait for the start
      if (idle) begin
        batch_half <= candidate_half;
        batch_program <= candidate_program;
        batch_token <= candidate_rejected;
        batch_keys <= candidate_keys;
        words_last <= candidate_words_last;
        words_left <= candidate_words_last;
        last_word <= (candidate_words_last == 8'd0);
        last_pass <= candidate_rejected | (candidate_keys <= 7'(COLUMNS));
        word <= '0;
        pass <= '0;
        pass_copy <= ~candidate_rejected & ~active_match;
      end
      if (start) begin
        batch_active <= 1'b1;
        issuing <= 1'b1;
        candidate_half <= ~candidate_half;
      end
    end
  end

  // Register stage 0
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
      s0_half <= 1'b0;
      s0_address <= '0;
      s0_last_word <= 1'b0;
      s0_pass_end <= 1'b0;
      s0_batch_end <= 1'b0;
      s0_copy <= 1'b0;
      s0_token <= 1'b0;
    end else if (!stall_entry) begin
      s0_valid <= issuing;
      s0_half <= batch_half;
      s0_address <= word;
      s0_last_word <= last_word;
      s0_pass_end <= last_word & ~batch_token;
      s0_batch_end <= last_word & last_pass;
      s0_copy <= pass_copy & (word == 8'd0);
      s0_token <= batch_token;
    end
  end

  // Register the entry word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_half <= 1'b0;
      s1_address <= '0;
      s1_last_word <= 1'b0;
      s1_pass_end <= 1'b0;
      s1_batch_end <= 1'b0;
      s1_copy <= 1'b0;
      s1_token <= 1'b0;
    end else if (!stall_entry) begin
      s1_valid <= s0_valid;
      s1_half <= s0_half;
      s1_address <= s0_address;
      s1_last_word <= s0_last_word;
      s1_pass_end <= s0_pass_end;
      s1_batch_end <= s0_batch_end;
      s1_copy <= s0_copy;
      s1_token <= s0_token;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall_entry) begin
      s1_word <= read_data[s0_half][28:0];
    end
  end

  // Decode the entry and mark the row end
  logic [1:0] s1_kind;
  assign s1_kind = s1_word[27:26];

  assign entry_valid = s1_valid;
  assign entry_half = s1_half;
  assign entry_address = s1_address;
  assign entry_offset = s1_word[11:0];
  assign entry_length = s1_word[24:12];
  assign entry_keyless = s1_token | (s1_kind == KIND_NULL_MAP) | (s1_kind == KIND_EMPTY_MAP);
  assign entry_flags[FLAG_ROW_END] = s1_token | s1_word[25] | s1_last_word;
  assign entry_flags[FLAG_NULL_MAP] = ~s1_token & (s1_kind == KIND_NULL_MAP);
  assign entry_flags[FLAG_EMPTY_MAP] = ~s1_token & (s1_kind == KIND_EMPTY_MAP);
  assign entry_flags[FLAG_VALUE_NULL] = ~s1_token & s1_word[28];
  assign entry_flags[FLAG_PASS_END] = s1_pass_end;
  assign entry_flags[FLAG_BATCH_END] = s1_batch_end;
  assign entry_flags[FLAG_COPY] = s1_copy;

  // Choose the columns needed next
  always_comb begin
    target_valid = 1'b0;
    target_half = batch_program;
    target_pass = next_pass;
    if (batch_active && !last_pass) begin
      target_valid = 1'b1;
    end else begin
      target_valid = half_present[candidate_half] & ~half_rejected[candidate_half];
      target_half = half_program[candidate_half];
      target_pass = '0;
    end
  end

  // Fetch them unless the active set already holds them
  assign target_held = active_valid & (active_half == target_half) & (active_pass == target_pass);
  assign fetch = target_valid & ~target_held & (shadow_state == SHADOW_EMPTY);
  assign fetch_last = fetch_valid & (fetch_column == LAST_COLUMN);
  assign shadow_write = fetch_valid & (shadow_state == SHADOW_FETCHING);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
      request_half <= 1'b0;
      request_pass <= '0;
    end else begin
      request <= fetch;
      if (fetch) begin
        request_half <= target_half;
        request_pass <= target_pass;
      end
    end
  end

  // Step the shadow set through fetch, use and release
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shadow_state <= SHADOW_EMPTY;
      shadow_half <= 1'b0;
      shadow_pass <= '0;
      shadow_keys <= '0;
    end else begin
      case (shadow_state)
        SHADOW_EMPTY: begin
          if (fetch) begin
            shadow_state <= fetch_invalidate[target_half] ? SHADOW_STALE : SHADOW_FETCHING;
            shadow_half <= target_half;
            shadow_pass <= target_pass;
          end
        end
        SHADOW_FETCHING: begin
          if (fetch_last) begin
            shadow_state <= fetch_invalidate[shadow_half] ? SHADOW_EMPTY : SHADOW_FULL;
            shadow_keys <= fetch_keys;
          end else if (fetch_invalidate[shadow_half]) begin
            shadow_state <= SHADOW_STALE;
          end
        end
        SHADOW_STALE: begin
          if (fetch_last) begin
            shadow_state <= SHADOW_EMPTY;
          end
        end
        SHADOW_FULL: begin
          if (start_copy || continue_pass) begin
            shadow_state <= SHADOW_BUSY;
          end else if (fetch_invalidate[shadow_half]) begin
            shadow_state <= SHADOW_EMPTY;
          end
        end
        SHADOW_BUSY: begin
          if (bounds_copied) begin
            shadow_state <= SHADOW_EMPTY;
          end
        end
        default: begin
          shadow_state <= SHADOW_EMPTY;
        end
      endcase
    end
  end

  // Name the columns that the active set holds once copies in flight land
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_valid <= 1'b0;
      active_half <= 1'b0;
      active_pass <= '0;
      active_keys <= '0;
    end else begin
      if (start_copy || continue_pass) begin
        active_valid <= 1'b1;
        active_half <= shadow_half;
        active_pass <= shadow_pass;
        active_keys <= shadow_keys;
      end else if (fetch_invalidate[active_half]) begin
        active_valid <= 1'b0;
      end
    end
  end

endmodule
