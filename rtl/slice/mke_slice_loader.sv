// Slice batch loader
module mke_slice_loader
  import mke_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic beat_valid,
  input  logic [1:0] beat_kind,
  input  logic [511:0] beat_data,
  output logic credit,

  input  logic start_valid,
  input  logic start_half,
  input  logic release_valid,
  input  logic release_half,
  output logic [1:0] half_ready,
  output logic [1:0] half_present,
  output logic [1:0] half_occupied,
  output logic [7:0] half_words_last [2],
  output logic [1:0] half_program,
  output logic [1:0] half_rejected,

  output logic entry_write,
  output logic entry_write_half,
  output logic [7:0] entry_write_address,
  output logic [31:0] entry_write_data,
  output logic value_write,
  output logic value_write_half,
  output logic [7:0] value_write_address,
  output logic [63:0] value_write_data,
  output logic heap_write,
  output logic heap_write_half,
  output logic [5:0] heap_write_address,
  output logic [511:0] heap_write_data
);

  localparam int SLOT_BITS = $clog2(LOAD_SLOTS);
  localparam int OWED_BITS = $clog2(LOAD_SLOTS + 1);
  localparam logic [SLOT_BITS-1:0] LAST_SLOT = SLOT_BITS'(LOAD_SLOTS - 1);
  localparam logic [OWED_BITS-1:0] ALL_SLOTS = OWED_BITS'(LOAD_SLOTS);

  localparam logic [1:0] HALF_EMPTY = 2'd0;
  localparam logic [1:0] HALF_LOADING = 2'd1;
  localparam logic [1:0] HALF_READY = 2'd2;
  localparam logic [1:0] HALF_EVAL = 2'd3;

  // Beat buffer
  logic [511:0] slot_data [LOAD_SLOTS];
  logic [1:0] slot_kind [LOAD_SLOTS];
  logic [SLOT_BITS-1:0] write_slot;
  logic [SLOT_BITS-1:0] read_slot;
  logic [OWED_BITS-1:0] held;
  logic [OWED_BITS-1:0] owed;

  logic head_valid;
  logic [1:0] head_kind;
  logic [511:0] head_data;
  logic pop;

  // Half state
  logic [1:0] half_state [2];
  logic [1:0] entry_done;
  logic [1:0] value_done;
  logic [1:0] heap_done;
  logic load_half;

  // Batch being received
  logic current_half;
  logic [3:0] entry_beat;
  logic [4:0] value_beat;
  logic [5:0] heap_beat;
  logic [6:0] heap_beats;

  // Staging registers
  logic entry_staged;
  logic [511:0] entry_stage;
  logic entry_stage_half;
  logic [3:0] entry_stage_beat;
  logic [3:0] entry_stage_word;
  logic value_staged;
  logic [511:0] value_stage;
  logic value_stage_half;
  logic [4:0] value_stage_beat;
  logic [2:0] value_stage_word;

  logic entry_last_word;
  logic entry_drain_done;
  logic value_last_word;
  logic value_drain_done;

  logic header_pop;
  logic entry_pop;
  logic value_pop;
  logic heap_pop;
  logic [7:0] header_words;
  logic [7:0] header_heap_beats;
  logic header_program;
  logic header_rejected;

  // Read the head slot
  assign head_valid = (held != '0);

  always_comb begin
    head_kind = '0;
    head_data = '0;
    for (int i = 0; i < LOAD_SLOTS; i++) begin
      if (read_slot == SLOT_BITS'(i)) begin
        head_kind = slot_kind[i];
        head_data = slot_data[i];
      end
    end
  end

  assign header_words = head_data[7:0];
  assign header_heap_beats = head_data[23:16];
  assign header_program = head_data[24];
  assign header_rejected = head_data[25];

  // Drain the staging registers a word a cycle
  assign entry_write = entry_staged;
  assign entry_write_half = entry_stage_half;
  assign entry_write_address = {entry_stage_beat, entry_stage_word};
  assign entry_write_data = entry_stage[32 * entry_stage_word +: 32];
  assign entry_last_word = (entry_write_address == half_words_last[entry_stage_half]);
  assign entry_drain_done = entry_staged & (entry_last_word | (entry_stage_word == 4'd15));

  assign value_write = value_staged;
  assign value_write_half = value_stage_half;
  assign value_write_address = {value_stage_beat, value_stage_word};
  assign value_write_data = value_stage[64 * value_stage_word +: 64];
  assign value_last_word = (value_write_address == half_words_last[value_stage_half]);
  assign value_drain_done = value_staged & (value_last_word | (value_stage_word == 3'd7));

  // Pop the head when its destination is free
  assign header_pop = head_valid & (head_kind == LOAD_HEADER) & (half_state[load_half] == HALF_EMPTY);
  assign entry_pop = head_valid & (head_kind == LOAD_ENTRY) & (~entry_staged | entry_drain_done);
  assign value_pop = head_valid & (head_kind == LOAD_VALUE) & (~value_staged | value_drain_done);
  assign heap_pop = head_valid & (head_kind == LOAD_HEAP);
  assign pop = header_pop | entry_pop | value_pop | heap_pop;

  // Write heap beats straight into both banks
  assign heap_write = heap_pop;
  assign heap_write_half = current_half;
  assign heap_write_address = heap_beat;
  assign heap_write_data = head_data;

  // Store incoming beats
  always_ff @(posedge clk) begin
    if (beat_valid) begin
      slot_data[write_slot] <= beat_data;
      slot_kind[write_slot] <= beat_kind;
    end
  end

  // Move the buffer pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= '0;
      read_slot <= '0;
      held <= '0;
    end else begin
      if (beat_valid) begin
        write_slot <= (write_slot == LAST_SLOT) ? '0 : write_slot + 1'b1;
      end
      if (pop) begin
        read_slot <= (read_slot == LAST_SLOT) ? '0 : read_slot + 1'b1;
      end
      held <= held + OWED_BITS'(beat_valid) - OWED_BITS'(pop);
    end
  end

  // Return a credit for each freed slot, after one for each slot at reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed <= ALL_SLOTS;
      credit <= 1'b0;
    end else begin
      credit <= pop | (owed != '0);
      if ((owed != '0) && !pop) begin
        owed <= owed - 1'b1;
      end
    end
  end

  // Track the batch being received
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_half <= 1'b0;
      current_half <= 1'b0;
      entry_beat <= '0;
      value_beat <= '0;
      heap_beat <= '0;
      heap_beats <= '0;
    end else begin
      if (header_pop) begin
        load_half <= ~load_half;
        current_half <= load_half;
        entry_beat <= '0;
        value_beat <= '0;
        heap_beat <= '0;
        heap_beats <= header_heap_beats[6:0];
      end
      if (entry_pop) begin
        entry_beat <= entry_beat + 1'b1;
      end
      if (value_pop) begin
        value_beat <= value_beat + 1'b1;
      end
      if (heap_pop) begin
        heap_beat <= heap_beat + 1'b1;
      end
    end
  end

  // Load the staging registers
  always_ff @(posedge clk) begin
    if (entry_pop) begin
      entry_stage <= head_data;
    end
    if (value_pop) begin
      value_stage <= head_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_staged <= 1'b0;
      entry_stage_half <= 1'b0;
      entry_stage_beat <= '0;
      entry_stage_word <= '0;
      value_staged <= 1'b0;
      value_stage_half <= 1'b0;
      value_stage_beat <= '0;
      value_stage_word <= '0;
    end else begin
      if (entry_pop) begin
        entry_staged <= 1'b1;
        entry_stage_half <= current_half;
        entry_stage_beat <= entry_beat;
        entry_stage_word <= '0;
      end else if (entry_drain_done) begin
        entry_staged <= 1'b0;
      end else if (entry_staged) begin
        entry_stage_word <= entry_stage_word + 1'b1;
      end
      if (value_pop) begin
        value_staged <= 1'b1;
        value_stage_half <= current_half;
        value_stage_beat <= value_beat;
        value_stage_word <= '0;
      end else if (value_drain_done) begin
        value_staged <= 1'b0;
      end else if (value_staged) begin
        value_stage_word <= value_stage_word + 1'b1;
      end
    end
  end

  // Step each half from empty through loading, ready and evaluation
  for (genvar h = 0; h < 2; h++) begin : g_half
    logic header_here;
    logic heap_last_here;

    assign header_here = header_pop & (load_half == 1'(h));
    assign heap_last_here = heap_pop & (current_half == 1'(h)) & ({1'b0, heap_beat} + 7'd1 == heap_beats);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        half_state[h] <= HALF_EMPTY;
        entry_done[h] <= 1'b0;
        value_done[h] <= 1'b0;
        heap_done[h] <= 1'b0;
        half_words_last[h] <= '0;
        half_program[h] <= 1'b0;
        half_rejected[h] <= 1'b0;
      end else begin
        if (header_here) begin
          half_state[h] <= HALF_LOADING;
          half_words_last[h] <= header_words - 8'd1;
          half_program[h] <= header_program;
          half_rejected[h] <= header_rejected;
          entry_done[h] <= header_rejected;
          value_done[h] <= header_rejected;
          heap_done[h] <= header_rejected | (header_heap_beats == 8'd0);
        end else begin
          if (entry_write && entry_write_half == 1'(h) && entry_last_word) begin
            entry_done[h] <= 1'b1;
          end
          if (value_write && value_write_half == 1'(h) && value_last_word) begin
            value_done[h] <= 1'b1;
          end
          if (heap_last_here) begin
            heap_done[h] <= 1'b1;
          end
          if (half_state[h] == HALF_LOADING && entry_done[h] && value_done[h] && heap_done[h]) begin
            half_state[h] <= HALF_READY;
          end
          if (start_valid && start_half == 1'(h)) begin
            half_state[h] <= HALF_EVAL;
          end
          if (release_valid && release_half == 1'(h)) begin
            half_state[h] <= HALF_EMPTY;
          end
        end
      end
    end

    assign half_ready[h] = (half_state[h] == HALF_READY);
    assign half_present[h] = (half_state[h] == HALF_LOADING) | (half_state[h] == HALF_READY);
    assign half_occupied[h] = (half_state[h] != HALF_EMPTY);
  end

  // Check the credit protocol
  // A netlist around the slice can start from any state and reset it a few
  // cycles late, so the check waits until a reset has been seen.
`ifndef SYNTHESIS
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
                   beat_valid |-> (held < ALL_SLOTS) || pop);
`endif

endmodule
